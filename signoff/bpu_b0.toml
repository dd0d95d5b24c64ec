include = "signoff/bpu.limits.toml"
name = "bpu_b0"
design = "designs/bpu_b0.json"

# make passes the A0 build and the B0 netlist that the ECO used
[vars]
a0_build = "build/bpu"
b0_netlist = "build/b0/synth/b0/1_synth.v"

[files]
synth = "$b0_netlist"
odb = "build/bpu_b0/6_final.odb"
gds = "build/bpu_b0/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after synthesis, by odb"

# clock and reset ports, driven like the signal ports
[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "fabric_rst_n"
driver = "BUFx4_ASAP7_75t_R"

# crossings between core_clk and fabric_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.ctrl[*]_reg", "u_ahb.request_reg", "u_ahb.link_reg", "u_core.u_table_port.running_reg", "u_csr.acknowledge_reg", "u_csr.settle[3]_reg"]
reason = "CTRL bits are static enables; the request, the acknowledge, the links of both sides and the running flag are single bits that each change once per handshake phase or reset"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_row[*]_reg", "u_ahb.request_macro[*]_reg", "u_ahb.request_event[*]_reg", "u_ahb.request_counter_reg", "u_ahb.request_clear_reg"]
reason = "the request is held while no operation is outstanding and is loaded in the core domain only after the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response[*]_reg"]
reason = "the response is held until the next request and is loaded in the fabric domain only after the synchronized acknowledge has risen"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset port reaches only its reset synchronizers, one in each domain; the AHB subordinate reads the fabric one through a further two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["fabric_rst_n"]
modes = ["func"]
reason = "the fabric reset port reaches only its reset synchronizers, one in each domain; the core half of the handshake reads the core one through a further two-stage synchronizer"

# inputs that no register reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "sequential and non-sequential transfers are handled alike, so only htrans[1] is read"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has bits above 11"

# the B0 stepping is an ECO on the routed A0 database
[frozen]
start = "$a0_build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_core.u_commit.alternate_count*", "u_core.u_commit.weak_provider_c3_reg", "u_core.u_commit.provider_right_c3_reg", "u_core.u_commit.alternate_right_c3_reg"]
reason = "The seven new flops of the counter and its training are new sinks on existing core_clk leaves."

[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_moved"
max = 800
