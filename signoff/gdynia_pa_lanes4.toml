# Gdynia-PA release 4.0 sign-off configuration: the four-lane derivative of the 1.2 GHz grade, release 3.0's block with four butterfly lanes
include = "signoff/gdynia_pa_lanes4.limits.toml"
design = "$build/lanes4/src/design.json"

# Build folder of the releases (make passes its BUILD); release 4.0 is built
# in the folder lanes4 beside the other releases
[vars]
build = "build"

# Release 3.0's RTL at four lanes, synthesized for the grade's clock, and
# release 4.0's layout
[files]
synth = "$build/lanes4/synth/gdynia_pa.v"
def = "$build/lanes4/finish/gdynia_pa.def"
gds = "$build/lanes4/finish/gdynia_pa.gds"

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
sdc = ["constraints/gdynia_pa_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdynia_pa_1200_shift.sdc"]

# Port drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode, a fifth of each clock's period (833 ps / 5 on
# the clk chains, the enable and the test mode)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1666]
output_ns = [0.0, 0.1666]

# Scan ports in shift, 30% of the 5 ns period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into chains by location after global placement"

# The register file's held take, cleared at once by the fabric reset pin
[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_regs.u_take_held"]
reason = "the pin clears the flop asynchronously and no data change can meet its release: the AHB master leaves reset with the same pin, so the flop's data is its cleared value at the first edge after the release; the release is also timed from the pin's input delay"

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

# Drop-in: release 4.0 keeps release 3.0's outline, pins and pin order; its
# placement, clock tree and routing are new, for the two added lanes
[frozen]
start = "$build/lp/finish/gdynia_pa.def"
keep = ["pins", "pin_order", "outline"]
reason = "release 4.0 drops into release 3.0's place in the chip floorplan, so its outline, pins and pin order are release 3.0's; the two added lanes, their factor generators and the crossbar's lane side take sites in the central region, so placement, the clock tree and routing are built anew"
