include = "signoff/acc_slice_compact.limits.toml"
name = "acc_slice_compact_metal"
design = "design_metal.json"

[files]
synth = "build/spare/metal/synth/acc_slice.v"
def = "build/spare/metal/final.def"
gds = "build/spare/metal/final.gds"

# Metal-only ECO on the base: spare cells are rewired, and no cell is added, removed, moved, resized or swapped
[frozen]
start = "build/spare/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = """BF16 zero drains as +0, built from each lane's spare gates at the drain output registers. The changed nets \
are routed on M2 to M4 in a scratch session where every other net is fixed, and the nets that only gain a load keep \
their wiring, so the masks from V4 up (and V0) are unchanged"""

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The bench holds twelve runs at most, so the directed test of the BF16 zero rule runs as a bench of its own
[[extra_bench]]
top = "acc_slice_tb"
files = ["build/spare/metal/src/tb/acc_ref_pkg.sv", "build/spare/metal/src/tb/acc_model.sv", "build/spare/metal/src/tb/acc_stimulus.sv", "build/spare/metal/src/tb/acc_slice_tb.sv"]
plusargs = ["+test=bf16_zero"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
[[allow]]
what = "unread_input"
names = ["cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[59]"]
reason = "no packet format uses command bits 55 to 22 or bit 59, and the slice ignores them (interface specification, Packet formats)"
