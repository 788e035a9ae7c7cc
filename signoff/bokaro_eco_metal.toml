include = "signoff/bokaro.limits.toml"
name = "bokaro_eco_metal"
design = "design.json"

# The metal-only revision has the RTL, bench and cases of the ECO revision
# and is signed off from the same patched copy. Its gates are the base's
# spare cells, so the netlist of the copy's synthesis is the reference.
[files]
synth = "build/synth/bokaro.v"
def = "build/pnr/6_metal.def"
gds = "build/pnr/6_metal.gds"

# Only wires and vias change. The spare flops that the new registers take
# keep their places, clock leaves and scan chains and are renamed to the
# registers that they hold, which the checks see as one cell gone and one
# come. The layers listed are the routing layers that a layer-by-layer
# comparison of the two GDS files found unchanged. The M1 mask is unchanged
# too, but the new VIA12s land on M1 pins, which this check counts as M1
# changes.
[frozen]
start = "build/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["u_copy.g_ctx*.fault_q*", "spare_27_SDFHx1_core", "spare_64_SDFHx1_core", "spare_70_SDFHx1_core", "spare_73_SDFHx1_core", "spare_76_SDFHx1_core", "spare_79_SDFHx1_core", "spare_88_SDFHx1_core", "spare_91_SDFHx1_core"]
reason = "the eight new registers take these spare flops, which are renamed in place (the metal-only stage lists them)"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The Liberty copies drop the kit views' placeholder internal and leakage
# power, so that each macro counts in power and IR with exactly the power
# that the specification assumes for it (macro_mw), and keep every arc.
# Turned fakerams are reached only by a V4 from M5, whose M4 enclosure lands in
# the stock LEF's full M4 obstruction and near the M4 supply rails. The flow
# uses a copy in which both start 0.1 um in from the pin edge.
[[macro]]
name = "fakeram7_2048x39"
lef = "build/lef/fakeram7_2048x39.lef"
lib = { typical = "build/lib/fakeram7_2048x39.lib" }
model = ["rtl/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
lef = "build/lef/fakeram_256x128.lef"
lib = { typical = "build/lib/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "build/lef/fakeregfile_128x64.lef"
lib = { typical = "build/lib/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Ports that the functional budgets of the specification leave out. Scan ports
# carry nothing in functional mode and keep the budget of their chain's
# interface there, and clocks and resets are driven like every other input.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fabric.wr_gray*", "u_input_core.g_ctx*.rd_gray*"]
reason = "Gray-coded staging pointers, one bit into each two-flop bk_sync"

# The staging RAM words cross inside the two-clock macros, which the search
# does not see. The flags beside them are read under the same pointers.
[[crossing]]
scheme = "qualified"
from = ["u_input_fabric.entry_last*", "u_input_fabric.entry_err*"]
reason = "entry flags are read only between the read pointer and the synchronized write pointer"

# ASAP7 has no scan flop with an asynchronous reset, so every flop resets
# synchronously from bk_reset_sync. A reset pin clears the first two flops of
# each bk_reset_sync that it reaches, and two plain flops take their output
# again before any other flop sees it, so a reset arrives at clock edges both
# when it falls and when it rises. The test-mode bypass is one AO22 cell,
# whose reset input test_mode blocks.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each reset pin clears the first two flops of a bk_reset_sync in each clock that it reaches, and two plain flops take their output again before any other flop"

# Feed points stand for the chip grid's bumps on the M9 straps: every other
# strap of each net (43.2 um apart) at three heights 42 um apart, for the
# frozen outline.
[power]
sources.VDD = [
  ["M9", 8.76, 22.0], ["M9", 51.96, 22.0], ["M9", 95.16, 22.0], ["M9", 138.36, 22.0], ["M9", 181.56, 22.0], ["M9", 224.76, 22.0], ["M9", 267.96, 22.0], ["M9", 311.16, 22.0], ["M9", 354.36, 22.0], ["M9", 397.56, 22.0], ["M9", 440.76, 22.0], ["M9", 483.96, 22.0],
  ["M9", 8.76, 64.0], ["M9", 51.96, 64.0], ["M9", 95.16, 64.0], ["M9", 138.36, 64.0], ["M9", 181.56, 64.0], ["M9", 224.76, 64.0], ["M9", 267.96, 64.0], ["M9", 311.16, 64.0], ["M9", 354.36, 64.0], ["M9", 397.56, 64.0], ["M9", 440.76, 64.0], ["M9", 483.96, 64.0],
  ["M9", 8.76, 106.0], ["M9", 51.96, 106.0], ["M9", 95.16, 106.0], ["M9", 138.36, 106.0], ["M9", 181.56, 106.0], ["M9", 224.76, 106.0], ["M9", 267.96, 106.0], ["M9", 311.16, 106.0], ["M9", 354.36, 106.0], ["M9", 397.56, 106.0], ["M9", 440.76, 106.0], ["M9", 483.96, 106.0],
]
sources.VSS = [
  ["M9", 27.76, 22.0], ["M9", 70.96, 22.0], ["M9", 114.16, 22.0], ["M9", 157.36, 22.0], ["M9", 200.56, 22.0], ["M9", 243.76, 22.0], ["M9", 286.96, 22.0], ["M9", 330.16, 22.0], ["M9", 373.36, 22.0], ["M9", 416.56, 22.0], ["M9", 459.76, 22.0],
  ["M9", 27.76, 64.0], ["M9", 70.96, 64.0], ["M9", 114.16, 64.0], ["M9", 157.36, 64.0], ["M9", 200.56, 64.0], ["M9", 243.76, 64.0], ["M9", 286.96, 64.0], ["M9", 330.16, 64.0], ["M9", 373.36, 64.0], ["M9", 416.56, 64.0], ["M9", 459.76, 64.0],
  ["M9", 27.76, 106.0], ["M9", 70.96, 106.0], ["M9", 114.16, 106.0], ["M9", 157.36, 106.0], ["M9", 200.56, 106.0], ["M9", 243.76, 106.0], ["M9", 286.96, 106.0], ["M9", 330.16, 106.0], ["M9", 373.36, 106.0], ["M9", 416.56, 106.0], ["M9", 459.76, 106.0],
]

# The outline frozen with the RTL: 489.0 x 122.0 um of core, sized from the
# frozen netlist at 54% starting utilization (doc/plan.rst, Floorplan).
[[goal]]
figure = "core_area_um2"
max = 59700
