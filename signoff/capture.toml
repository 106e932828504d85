include = "signoff/capture.limits.toml"
design = "designs/capture.json"

[files]
synth = "build/capture/synth.v"
odb = "build/capture/final.odb"
gds = "build/capture/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/capture_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capture_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
