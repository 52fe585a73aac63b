include = ["signoff/tse_power.limits.toml", "signoff/power_sources.toml"]
design = "build/power/design.json"
patience = 3

[vars]
flow = "build/flow"
metal = "build/metal"
power = "build/power"

[files]
synth = "$power/synth/tse.v"
def = "$power/results/6_final.def"
gds = "$power/results/6_final.gds"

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
model = ["$power/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$power/src/rtl/models/fakeram7_64x256.sv"]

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

# FROZEN OUTLINE AND PINS
# Release 1.3 is a new layout of the 1.2 function that drops into the place
# of the 1.2 macro, so it keeps that layout's ports, pin shapes, pin order and
# outline.
[frozen]
start = "$metal/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

# FULL-LOAD POWER
# The quarter-load target is the power-ratio script's bound. Sign-off's
# full-load figure may only not rise above that of release 1.2.
[[goal]]
figure = "power_mw"
max = 62.33

# FAULTS
# The own scripts run on the 1.3 copy and layout.
[[fault]]
name = "scan_chain_cut"
needs = ["$power/results/6_final.v"]
build = "python3 tests/faults/cut_scan_chain.py $power/results/6_final.v"
command = "make power-scan-flush"
says = "bits shifted out wrong"

[[fault]]
name = "cor_valid_reset"
patch = "tests/faults/cor_valid_reset.patch"
command = "make power-reset-check"
says = "a control output was wrong in"

[[fault]]
name = "lane_gate_open"
needs = ["$power/results/6_final.v", "$power/results/6_final.def", "$power/results/6_final.spef"]
build = "python3 tests/faults/open_lane_gate.py $power/results/6_final.v"
command = "make power-power-ratios"
says = "of full load, over 15%"

[[fault]]
name = "sram_clock_chain"
needs = ["$power/results/6_final.def", "$power/results/6_final.spef"]
build = "TSE_DEF=$power/results/6_final.def openroad -exit -no_splash tests/faults/sram_clock_chain.tcl"
command = "make power-clock-check"
says = "MISS: clk skew"

[[fault]]
name = "lane_gate_bypassed"
needs = ["$power/results/6_final.def", "$power/results/6_final.spef"]
build = "python3 tests/faults/bypass_lane_gate.py $power/results/6_final.def"
command = "make power-clock-check"
says = "MISS: gated flops"

[[fault]]
name = "table_turned"
needs = ["$power/results/3_place.def"]
build = "python3 tests/faults/turn_table_macro.py $power/results/3_place.def"
command = "make power-floorplan-check-placed"
says = "is R0 or MY (R180)"
