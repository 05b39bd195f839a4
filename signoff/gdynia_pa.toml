# Gdynia-PA sign-off configuration
include = "signoff/gdynia_pa.limits.toml"
design = "design.json"

[files]
synth = "build/synth/gdynia_pa.v"
def = "build/finish/gdynia_pa.def"
gds = "build/finish/gdynia_pa.gds"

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
