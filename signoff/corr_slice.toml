include = "signoff/corr_slice.limits.toml"
design = "designs/corr_slice.json"

[files]
synth = "build/corr_slice/synth.v"
def = "build/corr_slice/final.def"
gds = "build/corr_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_slice_shift.sdc"]

# every pin gives half the period to the top in both directions
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# the slice driven at its own ports, because the top never gives it a ctl_reset of one cycle
[[extra_bench]]
top = "corr_slice_tb"
files = ["tb/corr_slice_tb.sv"]
inc = ["rtl"]
plusargs = ["+slice=2"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after the first global placement"
