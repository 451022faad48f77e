include = "signoff/acc_slice_compact_lp.limits.toml"
name = "acc_slice_compact_lp_eco"
design = "design_lp.json"

[files]
synth = "build/lp/flow/synth/acc_slice.v"
def = "build/lp/eco/final.def"
gds = "build/lp/eco/final.gds"

# The Vt recovery changes cell masters only, on the routed closed database
[frozen]
start = "build/lp/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "LVT and SLVT cells other than the spares are swapped to RVT, which shares their footprint, so no cell moves and no wire changes"

# The bench holds twelve runs at most, so the directed test of the BF16 zero rule runs as a bench of its own
[[extra_bench]]
top = "acc_slice_tb"
files = ["build/lp/src/tb/acc_ref_pkg.sv", "build/lp/src/tb/acc_model.sv", "build/lp/src/tb/acc_stimulus.sv", "build/lp/src/tb/acc_slice_tb.sv"]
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
