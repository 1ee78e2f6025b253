include = "signoff/hwange_txa.limits.toml"
design = "design.json"
patience = 3

[vars]
synth = "build/synth"
pnr = "build/pnr"

[files]
synth = "$synth/hwange_txa.v"
def = "$pnr/7_eco.def"
gds = "$pnr/7_eco.gds"

# The layout uses run-time copies of the SRAM abstracts with a gate area on every input pin,
# so that antenna repair protects the nets into the macros.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$pnr/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$pnr/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view allows 0.04 ns of slew on its address and mask pins, which no cell meets at any corner; the SDC holds them to its own limit"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned, no register holds these data bits, and the bridge starts an access from apb_psel and holds apb_pready low until done"

# The specification budgets the functional ports in func only. In shift the tester holds the inputs,
# which take the scan ports' budget against scan_clk.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "res_ready"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "presetn"]
reason = "outside resets, asserted asynchronously and released through their own synchronizers"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_clkrst.u_core_reset_sync.sync_stage2", "u_clkrst.u_apb_reset_sync.sync_stage2"]
reason = "a domain's synchronized reset, released into the other domains through their synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_apb_core_half.acknowledge", "u_regs.u_apb_pclk_half.request", "u_smp_if.overflow_toggle", "u_smp_if.read_gray", "u_smp_if.write_gray"]
reason = "four-phase APB handshake, the overflow toggle and the sample FIFO's Gray pointers"

[[crossing]]
scheme = "qualified"
from = ["u_smp_if.fifo_word"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_pclk_half.access_wdata", "u_regs.u_apb_pclk_half.access_addr", "u_regs.u_apb_pclk_half.access_write"]
reason = "address and data held by the pclk half until the synchronized acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_apb_core_half.response_data", "u_regs.u_apb_core_half.response_error"]
reason = "read data and error held by the core half until the synchronized request falls"
