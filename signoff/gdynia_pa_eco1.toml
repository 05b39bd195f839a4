# Gdynia-PA release 1.1 sign-off configuration
include = "signoff/gdynia_pa.limits.toml"
name = "gdynia_pa_eco1"
design = "$build/eco1/src/design.json"

# Build folder of the layout under judgement (make passes its BUILD)
[vars]
build = "build"

# Patched RTL synthesized as the reference, and the ECO's layout
[files]
synth = "$build/eco1/synth/gdynia_pa.v"
def = "$build/eco1/finish/gdynia_pa.def"
gds = "$build/eco1/finish/gdynia_pa.gds"

# Strip banks
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

# Twiddle tables, whose shipped model is an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# Row buffers, whose shipped model has the wrong ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/gdynia_pa_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdynia_pa_shift.sdc"]

# Port drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode, a fifth of each clock's period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.19]
output_ns = [0.0, 0.19]

# Scan ports in shift, 30% of the 5 ns period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Functional ports keep their budgets in shift
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 1.0]

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains by location after global placement"

# Resets, released through two-flop synchronizers with asynchronous set
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
reason = "each reset is asserted asynchronously at its pin and released through its own two-flop synchronizer"

# Toggles and levels between the core and the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req_toggle", "u_regs.fabric_in_reset", "u_link.done_toggle", "u_link.core_in_reset", "u_link.core_busy"]
reason = "the start and done toggles, the in-reset levels and the busy level each cross through a two-flop synchronizer"

# Held words behind the toggles
[[crossing]]
scheme = "qualified"
from = ["u_regs.logk", "u_regs.rlen", "u_regs.key_base", "u_regs.seed_base", "u_regs.w0_base", "u_regs.w1_base", "u_regs.s_base", "u_regs.out_base"]
reason = "the configuration is held in the register file from START until done and captured by the core on the synchronized start toggle"

[[crossing]]
scheme = "qualified"
from = ["u_link.held_cycles", "u_link.held_axi_error"]
reason = "the status word is loaded before the done toggle changes and taken by the register file on the synchronized done toggle"

# Ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["axi_arlen"]
reason = "every read is a single beat, so the burst length is always 0; the port stays for the NoC's AXI4 interface"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "ahb_htrans[0]"]
reason = "single-beat reads make every beat the last one, and NONSEQ and SEQ transfers are handled alike"

# The change starts from the finished 1.0 layout
[frozen]
start = "$build/finish/gdynia_pa.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.irq_en[2]$_SDFF_PP0_", "u_regs.irq_status[2]$_SDFF_PP0_"]
reason = "the two ERROR flops are new sinks of the hclk tree, hung on the existing leaves of IRQ_EN.ABORT and IRQ_STATUS.ABORT; no tree cell is added, moved or resized"

# Size of the change: 39 gates and 2 flops, 41 new nets and 37 existing nets that gain or lose a pin
# The router may also jog neighbouring nets to clear the new wires, so the
# rerouted nets are allowed 10% over the 78 that the change touches.
[[goal]]
figure = "cells_added"
max = 41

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
max = 86
