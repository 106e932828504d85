include = ["signoff/pangolin.limits.toml", "signoff/pangolin_power.toml"]
design = "designs/pangolin_eco.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/pangolin/synth.v"
odb = "build/eco/pangolin/final.odb"
gds = "build/eco/pangolin/final.gds"

# BASE DATABASE
[frozen]
start = "build/pangolin/final.odb"
keep = ["ports", "logic", "pins", "outline", "clock_tree"]
reason = "the 1.0 GHz ECO only sizes, swaps thresholds and adds buffers, so the base's ports, logic, pins, outline and clock tree stay"

[[mode]]
name = "func"
sdc = ["constraints/pangolin_func.sdc"]
vars = { eco_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/pangolin_shift.sdc"]

# The partitions stand in by the views and GDS of their own ECO rounds, and
# the levels check reads their ECO sign-off runs.
[[macro]]
name = "analyzer"
lef = "build/eco/analyzer/views/analyzer.lef"
gds = "build/eco/analyzer/final.gds"
lib = { slow = "build/eco/analyzer/views/analyzer_slow.lib", typical = "build/eco/analyzer/views/analyzer_typical.lib", fast = "build/eco/analyzer/views/analyzer_fast.lib" }
report = "build/signoff/analyzer_eco/report.json"

[[macro]]
name = "capture"
lef = "build/eco/capture/views/capture.lef"
gds = "build/eco/capture/final.gds"
lib = { slow = "build/eco/capture/views/capture_slow.lib", typical = "build/eco/capture/views/capture_typical.lib", fast = "build/eco/capture/views/capture_fast.lib" }
report = "build/signoff/capture_eco/report.json"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and each passes a two-stage synchronizer in its own domain"

# The functional constraints check no setup from scan_in (constraints/
# pangolin_func.sdc), so sign-off takes the chain inputs as asynchronous in
# that mode. They are not read there: make scan-inputs fails unless every
# endpoint that a scan_in port reaches is the SI pin of a scan flop whose SE
# pin is at 0 in the functional mode.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_analyzer_*.scan_in", "u_capture.scan_in"]
modes = ["func"]
reason = "chain inputs, read only in scan shift: in the functional mode scan_en holds every scan flop's SE pin at 0, so no flop stores the value at its SI pin (make scan-inputs)"

# Shift only moves the scan chains, and sign-off searches no crossing in it,
# so the reset pins' direct path in test mode needs no entry.

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]", "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the interface ignores byte address bits [1:0], since every register is 32 bits wide, and accepts and ignores awprot and arprot"

# ECO TARGETS
# The round is judged at 1.0 ns and may touch at most 3% of the instances. A
# resized cell that also moved counts twice here, so the share is an upper
# bound of eco/count.tcl's.
[[goal]]
figure = "period_ns"
max = 1.0

[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / placed_cells"
max = 3.0
