include = "signoff/analyzer.limits.toml"
design = "designs/analyzer_eco.json"

[files]
synth = "build/analyzer/synth.v"
odb = "build/eco/analyzer/final.odb"
gds = "build/eco/analyzer/final.gds"

# BASE DATABASE
[frozen]
start = "build/analyzer/final.odb"
keep = ["ports", "logic", "pins", "outline", "clock_tree"]
except = ["clksram_1"]
reason = "the 1.0 GHz ECO only sizes, swaps thresholds and adds buffers, so the base's ports, logic, pins, outline and clock tree stay; the one exception is the code map register file's read or write clock buffer clksram_1, which the ECO moves two rows down onto a VDD rail of its own, since beside its twin clksram_0 the two drew 0.821% of VDD drop at 1.0 GHz against 0.8% (flow/analyzer/eco_clock.tcl)"

[[mode]]
name = "func"
sdc = ["constraints/analyzer_func.sdc"]
vars = { eco_period = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/analyzer_shift.sdc"]

# PORT BUDGETS
# Every partition port is registered on both sides. A port facing a top
# register leaves half the period to the outside; the analyzer-to-capture
# ports leave 65% outside (the top's wire across the channels and the other
# partition's side). The derivation is in the partition SDC.
[[timing.port]]
name = ["clk"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["evt_*", "tone_*"]
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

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
