include = ["signoff/flatfish.limits.toml", "signoff/flatfish_sources.toml"]
name = "flatfish_eco"
design = "build/eco_src/flatfish.json"

# cfg_clk is divided from core_clk outside the block with its rising edges
# aligned, and the SDC times the two together
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flatfish_eco/synth.v"
def = "build/flatfish_eco/final.def"
gds = "build/flatfish_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/flatfish_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/flatfish_shift.sdc"]

# scan ports, which the specification gives no budget
[[timing.port]]
name = "scan_en"
input_pct = [0, 10]

[[timing.port]]
name = "scan_*"
input_pct = [0, 30]
output_pct = [0, 30]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "sym_*"
modes = ["shift"]
input_ns = [0.0, 0.280]

[[timing.port]]
name = "llr_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "est_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

# the interface ignores the byte offset of an AXI address, and no register
# holds bits 31 to 28 of a write
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "the interface ignores address bits 1 and 0, and every register field lies in bits 27 to 0"

# the scan inputs are false paths in functional mode, so they count as
# asynchronous there; scan_en at 0 keeps them from every register
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice0.scan_in", "u_slice1.scan_in"]
modes = ["func"]
reason = "scan data: with scan_en at 0 every scan flop of the partitions takes its functional input, so scan_in reaches no register in functional mode, as the partitions' equivalence proofs at scan_en 0 show"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asserted asynchronously by the SoC, each reset passes a two-stage synchronizer of its own clock"

# the ECO revision of the slice, judged by its own run
[[macro]]
name = "corr_slice"
lef = "build/corr_slice_eco/views/corr_slice.lef"
gds = "build/corr_slice_eco/final.gds"
lib = { slow = "build/corr_slice_eco/views/corr_slice_SS.lib", typical = "build/corr_slice_eco/views/corr_slice_TT.lib", fast = "build/corr_slice_eco/views/corr_slice_FF.lib" }
report = "build/signoff/corr_slice_eco/report.json"

[[macro]]
name = "demod"
lef = "build/demod/views/demod.lef"
gds = "build/demod/final.gds"
lib = { slow = "build/demod/views/demod_SS.lib", typical = "build/demod/views/demod_TT.lib", fast = "build/demod/views/demod_FF.lib" }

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

# the base revision's top, whose cells and wires the ECO leaves as they are
# the top's DEF is the base's own, which the check refuses as its start, so the
# base's final netlist is the start and the layout is compared with the
# base's DEF by the ECO's own cell count
[frozen]
start = "build/flatfish/final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]
reason = "only the slices' GDS, netlist, parasitics and views change at the top"
