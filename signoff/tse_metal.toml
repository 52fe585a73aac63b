include = ["signoff/tse.limits.toml", "signoff/power_sources.toml"]
design = "build/metal/design.json"
patience = 3

[vars]
flow = "build/flow"
eco = "build/eco"
metal = "build/metal"

[files]
synth = "$metal/synth/tse.v"
def = "$metal/results/6_final.def"
gds = "$metal/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["$metal/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$metal/src/rtl/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "CTRL holds bits 0, 1 and 12 to 8 only, and a slave needs only htrans[1] to tell a transfer from IDLE or BUSY"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack_q", "u_cfg_cdc.req_q", "u_read_cdc.ack_q", "u_read_cdc.req_q"]
reason = "four-phase request and acknowledge levels of the configuration and read handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_crst_sync.stage1_q"]
modes = ["func"]
reason = "the compute reset is brought into hclk for the fabric side of the handshakes"

[[crossing]]
scheme = "reset"
from = ["hrst_q"]
modes = ["func"]
reason = "the registered fabric reset is brought into clk for the configuration copy and the handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_q"]
to = ["u_cfg_cdc.cfg_content", "u_cfg_cdc.cfg_enable", "u_cfg_cdc.cfg_w"]
reason = "held configuration, loaded when the synchronized request is seen and unchanged while it is outstanding"

[[crossing]]
scheme = "qualified"
from = ["u_read_cdc.held_q"]
to = ["u_read_cdc.addr_q"]
reason = "held read address, taken when the synchronized request is seen and unchanged while it is outstanding"

[[crossing]]
scheme = "qualified"
from = ["u_read_cdc.response_q"]
to = ["u_ahb.hrdata_q"]
reason = "held read response, taken when the synchronized acknowledge is seen and unchanged until the request falls"

# FROZEN RELEASE
# Release 1.2 changes only metal and vias. Every cell of the 1.1 layout,
# spares, ties and fill included, keeps its master, place and orientation.
[frozen]
start = "$eco/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# METAL-ONLY BOUNDS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30

# FAULTS
# The own scripts run on the patched copy and the ECO layout.
[[fault]]
name = "scan_chain_cut"
needs = ["$metal/results/6_final.v"]
build = "python3 tests/faults/cut_scan_chain.py $metal/results/6_final.v"
command = "make metal-scan-flush"
says = "bits shifted out wrong"

[[fault]]
name = "cor_valid_reset"
patch = "tests/faults/cor_valid_reset.patch"
command = "make metal-reset-check"
says = "a control output was wrong in"

[[fault]]
name = "lane_gate_open"
needs = ["$metal/results/6_final.v", "$metal/results/6_final.def", "$metal/results/6_final.spef"]
build = "python3 tests/faults/open_lane_gate.py $metal/results/6_final.v"
command = "make metal-power-ratios"
says = "of full load, over 15%"

[[fault]]
name = "sram_clock_chain"
needs = ["$metal/results/6_final.def", "$metal/results/6_final.spef"]
build = "TSE_DEF=$metal/results/6_final.def openroad -exit -no_splash tests/faults/sram_clock_chain.tcl"
command = "make metal-clock-check"
says = "MISS: clk skew"

[[fault]]
name = "lane_gate_bypassed"
needs = ["$metal/results/6_final.def", "$metal/results/6_final.spef"]
build = "python3 tests/faults/bypass_lane_gate.py $metal/results/6_final.def"
command = "make metal-clock-check"
says = "MISS: gated flops"

[[fault]]
name = "table_turned"
needs = ["$metal/results/unfilled.def"]
build = "python3 tests/faults/turn_table_macro.py $metal/results/unfilled.def"
command = "make metal-floorplan-check-placed"
says = "is R0 or MY (R180)"
