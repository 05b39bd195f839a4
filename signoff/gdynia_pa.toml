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
