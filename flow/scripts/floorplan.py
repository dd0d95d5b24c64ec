import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from openroad import Design, Tech  # noqa: E402

import macros  # noqa: E402
import pins  # noqa: E402
import scan  # noqa: E402

env = os.environ


def number(name):
    return float(env[name])


# netlist
tech = Tech()
for lef in [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split():
    tech.readLef(lef)
design = Design(tech)
# timing views are not needed to shape the floorplan
design.evalTclString("suppress_message ORD 2011")
design.readVerilog(env["SYNTH_NETLIST"])
design.link(env["DESIGN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# scan flops before sizing, since they are larger
swapped = scan.swap(block, env["SCAN_EXCLUDE"].split(), "scan_en")
print(f"floorplan: {swapped} flops replaced by scan flops")

# core from utilization; height in steps that keep rows and M4 tracks on one grid
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
step_y = 2.16
step_x = 0.432
# taps and end caps take about 0.4% of the core
tap_share = 0.004
core_area = (cell_area + macro_area) / (number("UTILIZATION") / 100 - tap_share)
height = number("CORE_HEIGHT") if env.get("CORE_HEIGHT") else math.sqrt(core_area / number("ASPECT_RATIO"))
height = math.ceil(height / step_y - 1e-9) * step_y
width = number("CORE_WIDTH") if env.get("CORE_WIDTH") else core_area / height

# the macro columns, channels, queue column and east strip set a least width; a narrower core grows taller
sram = tech.getDB().findMaster(macros.SRAM)
regfile = tech.getDB().findMaster(macros.REGFILE)
least = (number("WEST_MARGIN") + 8 * sram.getWidth() / dbu + 4 * number("CHANNEL_WIDTH") + regfile.getWidth() / dbu
         + number("QUEUE_LOGIC_WIDTH") + number("STRIP_WIDTH") + 12 * step_x)
if width < least:
    if env.get("CORE_WIDTH"):
        raise SystemExit(f"floorplan: CORE_WIDTH {width} is below the {least:.1f} um that the macro rows need")
    width = least
    if not env.get("CORE_HEIGHT"):
        height = math.ceil(core_area / width / step_y - 1e-9) * step_y
width = math.ceil(width / step_x - 1e-9) * step_x
margin = number("CORE_MARGIN")
print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {width:.3f} x {height:.3f} um")

design.evalTclString(
    f"initialize_floorplan -site {env['SITE']}"
    f" -die_area {{0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}}}"
    f" -core_area {{{margin:.3f} {margin:.3f} {width + margin:.3f} {height + margin:.3f}}}")
design.evalTclString(f"source {env['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# macros
settings = {
    "x_grid": int(round(step_x * dbu)),
    "halo": number("MACRO_HALO"),
    "channel": number("CHANNEL_WIDTH"),
    "west_margin": number("WEST_MARGIN"),
}
queue_east = macros.place(block, settings)

# pins
settings = {
    "strip": number("STRIP_WIDTH"),
    "fabric_pin_pitch": number("FABRIC_PIN_PITCH"),
    "layers": {side: env[f"PIN_LAYERS_{side.upper()}"].split() for side in ("west", "east", "north", "south")},
}
pins.place(block, settings, queue_east)

# taps, with rows cut around the macros
design.evalTclString(
    f"tapcell -distance {env['TAP_DISTANCE']} -tapcell_master {env['TAP_CELL']} -endcap_master {env['TAP_CELL']}"
    f" -halo_width_x {env['MACRO_HALO']} -halo_width_y {env['MACRO_HALO']}")

design.writeDb(sys.argv[1])
