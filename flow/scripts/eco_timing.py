import os

env = os.environ

# A mode's SDC takes the reference register of its port budgets from the clock arrival at every scene defined by
# then. The fast corner reads first, so that its hold budgets count from the register that sign-off takes at FF. The
# slow and typical modes take a register that suits several corners, which moved their port slacks by up to 1.9 ps
# from sign-off's on run r13's B0 database. A session of the slow corner alone times SS as sign-off does.
CORNERS = ("fast", "slow", "typical")
MODE = "func"


def libraries(corner):
    cells = env[{"slow": "SLOW_LIBS", "fast": "FAST_LIBS", "typical": "TYPICAL_LIBS"}[corner]].split()
    return cells + env["MACRO_LIBS"].split()


def timing(tcl, spef, corners=CORNERS):
    """Each corner as a scene of its own mode, every mode with its own copy of the func SDC."""
    read_libraries(tcl, corners)
    constrain(tcl, spef, corners)


def read_libraries(tcl, corners=CORNERS):
    tcl(f"source {env['PLATFORM_DIR']}/liberty_suppressions.tcl")
    for path in dict.fromkeys(path for corner in corners for path in libraries(corner)):
        tcl(f"read_liberty {path}")
    tcl(f"set_dont_use {{{env['DONT_USE']}}}")


def constrain(tcl, spef, corners=CORNERS):
    tcl("set ::clock_tree_built 1")

    # the SDC measures the clock arrival at the registers, so each corner has its wires before it reads it
    for corner in corners:
        tcl(f"set_mode {MODE}_{corner}")
        tcl(f"define_scene {corner} -mode {MODE}_{corner} -liberty {{{' '.join(libraries(corner))}}}")
        tcl(f"read_spef -corner {corner} {spef}")

        # The SDC helper refuses a second input delay with a reference pin on a port, which is meant for one mode.
        # Every mode here has its own constraints, so the list of referenced ports starts empty for each.
        tcl("if {[namespace exists ::clock_arrival]} { set ::clock_arrival::referenced {} }")
        tcl(f"read_sdc {env['FUNC_SDC']}")
        tcl("foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }")

    # the estimator keeps wire values for each scene that exists when they are set
    tcl(f"source {env['PLATFORM_DIR']}/setRC.tcl")
    tcl("set_wire_rc -clock -layer M5")

    tcl("sta::set_analysis_type_cmd on_chip_variation")
    tcl("sta::set_recovery_removal_checks_enabled 1")
    tcl("sta::set_gated_clk_checks_enabled 1")

    # a net's reduced model is kept from the arrivals that the SDC asked for, so the loads set since need the SPEF again
    for corner in corners:
        tcl(f"read_spef -corner {corner} {spef}")


def parasitics(tcl, spef, nets, corners=CORNERS):
    """Extracted parasitics, and placement estimates for the nets that the ECO changed."""
    # a whole estimate first, without which the estimate of a single net crashes
    tcl("estimate_parasitics -placement")
    for corner in corners:
        tcl(f"read_spef -corner {corner} {spef}")
    tcl("est::set_parasitics_src placement")
    for name in sorted(nets):
        tcl(f"est::estimate_parasitic_net [get_nets {{{name}}}]")


def extract(tcl, spef):
    """The database's own parasitics, with the platform's via resistances, written to spef after read_libraries."""
    # extraction drops the router's patches from the database in memory, so that database must not be written after it
    tcl(f"source {env['PLATFORM_DIR']}/setRC.tcl")
    tcl("define_process_corner -ext_model_index 0 X")
    tcl(f"extract_parasitics -ext_model_file {env['PLATFORM_DIR']}/rcx_patterns.rules")
    tcl(f"write_spef {spef}")
