include = "signoff/corr_slice.limits.toml"
name = "corr_slice_eco"
design = "build/eco_src/corr_slice.json"

[files]
synth = "build/corr_slice_eco/synth.v"
def = "build/corr_slice_eco/final.def"
gds = "build/corr_slice_eco/final.gds"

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

# the slice driven at its own ports, with the ECO revision's arithmetic in the patched copy
[[extra_bench]]
top = "corr_slice_tb"
files = ["build/eco_src/tb/corr_slice_tb.sv"]
inc = ["build/eco_src/rtl"]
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

# the base revision's routed slice, which the ECO changes only beside the sum macro
[frozen]
start = "build/corr_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_sum_update.round_carry_i*", "u_sum_update.round_carry_q*"]
reason = "the two rounding carry flops join existing leaf nets of the value register's clock gate and a scan chain beside them"

[[goal]]
figure = "eco_cells_touched"
value = "cells_added + cells_moved"
max = 300
