include = ["signoff/pangolin.limits.toml", "signoff/pangolin_power.toml"]
design = "design.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/pangolin/synth.v"
odb = "build/pangolin/final.odb"
gds = "build/pangolin/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pangolin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pangolin_shift.sdc"]

[[macro]]
name = "analyzer"
lef = "build/analyzer/views/analyzer.lef"
gds = "build/analyzer/final.gds"
lib = { slow = "build/analyzer/views/analyzer_slow.lib", typical = "build/analyzer/views/analyzer_typical.lib", fast = "build/analyzer/views/analyzer_fast.lib" }

[[macro]]
name = "capture"
lef = "build/capture/views/capture.lef"
gds = "build/capture/final.gds"
lib = { slow = "build/capture/views/capture_slow.lib", typical = "build/capture/views/capture_typical.lib", fast = "build/capture/views/capture_fast.lib" }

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

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "in test mode the reset pins drive the resets directly, under tester control"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
