include = ["signoff/tse_power.limits.toml", "signoff/power_sources.toml"]
design = "$power/design.json"
patience = 3

[vars]
power = "build/power"

[files]
synth = "$power/synth/tse.v"
def = "$power/id_edit/results/6_final.def"
gds = "$power/id_edit/results/6_final.gds"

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

# FROZEN RELEASE
# The edit sets another release number on a copy of the 1.3 layout. Every
# cell keeps its master, place and orientation, and only M1, V1 and M2 may
# change.
[frozen]
start = "$power/results/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

# METAL-ONLY BOUNDS
# A release number changes at most the 16 nets of its bits.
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
max = 16
