include = "signoff/ecc_part.limits.toml"
design = "designs/ecc_part.json"
# The gate simulations and the deck on 100,000 placed cells, fill included,
# share the machine with other runs, so every time-out is tripled
patience = 3

[files]
synth = "build/ecc_part/synth/ecc_part.v"
odb = "build/ecc_part/final.odb"
gds = "build/ecc_part/final.gds"

# Port budgets of the partition, which the top's own budgets and bus stages follow
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "sch*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "dfi*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

# The top's bus registers are balanced to this partition's registers, so these inputs change at least
# 20 ps after the reference register's edge at FF (the reason stands beside the SDC's figure)
[[timing.port]]
name = "rst_n"
modes = ["func", "capture", "bist"]
input_ns = [0.02, 0.468]

[[timing.port]]
name = "reg_req_*"
modes = ["func", "capture", "bist"]
input_ns = [0.02, 0.468]

[[timing.port]]
name = "bist_*"
modes = ["func", "capture", "bist"]
input_ns = [0.02, 0.468]
output_ns = [0.0, 0.468]

# Register, error, BIST and reset ports reach bus registers in the top's north strip, half a period away
[[timing.port]]
name = "*"
modes = ["func", "capture", "bist"]
input_ns = [0.0, 0.468]
output_ns = [0.0, 0.468]

# In scan shift the same bus registers shift on the same balanced clock
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "reg_req_*"
modes = ["shift"]
input_ns = [0.02, 5.0]

[[timing.port]]
name = "bist_*"
modes = ["shift"]
input_ns = [0.02, 5.0]
output_ns = [0.0, 5.0]

# Every other port in scan shift gets half the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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

# The partition keeps its registered reset in every mode (design review R23)
[[allow]]
what = "latch"
names = ["scan_branch_lockup_*"]
reason = "DLLx1 lockup latches where a partition chain passes from one clock branch to another after the clock tree is built, transparent while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's reset register is used in every mode and scan loads it directly, so test_mode has no load inside the partition; the port stays so that every partition has the interface's test controls"
