include = "signoff/darwen_ecc.limits.toml"
design = "designs/darwen_ecc.json"
patience = 4

[files]
synth = "build/darwen_ecc/synth/darwen_ecc.v"
odb = "build/darwen_ecc/final.odb"
gds = "build/darwen_ecc/final.gds"

# Scan ports, timed only in shift mode, and the drive and load of every port
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "ecc_part"
lef = "build/ecc_part/views/ecc_part.lef"
gds = "build/ecc_part/final.gds"
lib = { slow = "build/ecc_part/views/ecc_part_SS.lib", typical = "build/ecc_part/views/ecc_part_TT.lib", fast = "build/ecc_part/views/ecc_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/darwen_ecc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/darwen_ecc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/darwen_ecc/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/darwen_ecc/bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"
