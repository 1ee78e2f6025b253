include = "signoff/hwange_txa.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/hwange_txa.v"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
reason = "the chains are stitched after the first global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where chain 7 changes clock tree"
