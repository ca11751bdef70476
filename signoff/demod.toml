include = "signoff/demod.limits.toml"
design = "designs/demod.json"

[files]
synth = "build/demod/synth.v"
def = "build/demod/final.def"
gds = "build/demod/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/demod_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/demod_shift.sdc"]

# every pin gives half the period to the top in both directions
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the slices' sum macro, which the top's testbench needs around the demod
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after the first global placement"
