include = "signoff/ecc_part.limits.toml"
design = "designs/ecc_part.json"

[files]
synth = "build/ecc_part/synth/ecc_part.v"
odb = "build/ecc_part/final.odb"
gds = "build/ecc_part/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ecc_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ecc_part/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ecc_part/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ecc_part/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
