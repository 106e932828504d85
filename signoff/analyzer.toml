include = "signoff/analyzer.limits.toml"
design = "designs/analyzer.json"

[files]
synth = "build/analyzer/synth.v"
odb = "build/analyzer/final.odb"
gds = "build/analyzer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/analyzer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/analyzer_shift.sdc"]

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
