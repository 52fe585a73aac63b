include = ["signoff/tse_compact.limits.toml", "signoff/power_sources_compact.toml"]
design = "build/compact/design.json"
patience = 3

[vars]
flow = "build/flow"
metal = "build/metal"
compact = "build/compact"

[files]
synth = "$compact/synth/tse.v"
def = "$compact/results/6_final.def"
gds = "$compact/results/6_final.gds"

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
model = ["$compact/src/rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["$compact/src/rtl/models/fakeram7_64x256.sv"]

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

# FROZEN PORTS AND PIN ORDER
# The derivative is a new layout of the 1.2 RTL in a smaller outline for
# another package. It keeps the ports of release 1.2 and their order along
# each edge, while pin positions and the outline are new.
[frozen]
start = "$metal/results/6_final.def"
keep = ["ports", "pin_order"]

# FAULTS
# The own scripts run on the derivative's copy and layout.
[[fault]]
name = "scan_chain_cut"
needs = ["$compact/results/6_final.v"]
build = "python3 tests/faults/cut_scan_chain.py $compact/results/6_final.v"
command = "make compact-scan-flush"
says = "bits shifted out wrong"

[[fault]]
name = "cor_valid_reset"
patch = "tests/faults/cor_valid_reset.patch"
command = "make compact-reset-check"
says = "a control output was wrong in"

[[fault]]
name = "lane_gate_open"
needs = ["$compact/results/6_final.v", "$compact/results/6_final.def", "$compact/results/6_final.spef"]
build = "python3 tests/faults/open_lane_gate.py $compact/results/6_final.v"
command = "make compact-power-ratios"
says = "of full load, over 15%"

[[fault]]
name = "sram_clock_chain"
needs = ["$compact/results/6_final.def", "$compact/results/6_final.spef"]
build = "TSE_DEF=$compact/results/6_final.def openroad -exit -no_splash tests/faults/sram_clock_chain.tcl"
command = "make compact-clock-check"
says = "MISS: clk skew"

[[fault]]
name = "lane_gate_bypassed"
needs = ["$compact/results/6_final.def", "$compact/results/6_final.spef"]
build = "python3 tests/faults/bypass_lane_gate.py $compact/results/6_final.def"
command = "make compact-clock-check"
says = "MISS: gated flops"

[[fault]]
name = "table_turned"
needs = ["$compact/results/3_place.def"]
build = "python3 tests/faults/turn_table_macro.py $compact/results/3_place.def"
command = "make compact-floorplan-check-placed"
says = "is R0 or MY (R180)"
