include = "signoff/darwen_ecc.limits.toml"
design = "designs/darwen_ecc.json"
patience = 4

[files]
synth = "build/darwen_ecc/synth/darwen_ecc.v"
odb = "build/darwen_ecc/final.odb"
gds = "build/darwen_ecc/final.gds"

# Bumps of the top grid: 16 um pads on one 50 um lattice, VDD and VSS
# alternating, each given as five points along its own rail's M9 strap under
# the pad. The power stage writes them to build/darwen_ecc/power_sources.toml,
# from which they are copied here, and the final stage checks them against
# the built straps.
[power]
sources.VDD = [
    ["M9", 27.20, 24.33], ["M9", 27.20, 28.33], ["M9", 27.20, 32.33], ["M9", 27.20, 36.33], ["M9", 27.20, 40.33],
    ["M9", 27.20, 124.32], ["M9", 27.20, 128.32], ["M9", 27.20, 132.32], ["M9", 27.20, 136.32], ["M9", 27.20, 140.32],
    ["M9", 77.20, 74.33], ["M9", 77.20, 78.33], ["M9", 77.20, 82.33], ["M9", 77.20, 86.33], ["M9", 77.20, 90.33],
    ["M9", 77.20, 174.32], ["M9", 77.20, 178.32], ["M9", 77.20, 182.32], ["M9", 77.20, 186.32], ["M9", 77.20, 190.32],
    ["M9", 127.20, 24.33], ["M9", 127.20, 28.33], ["M9", 127.20, 32.33], ["M9", 127.20, 36.33], ["M9", 127.20, 40.33],
    ["M9", 127.20, 124.32], ["M9", 127.20, 128.32], ["M9", 127.20, 132.32], ["M9", 127.20, 136.32], ["M9", 127.20, 140.32],
    ["M9", 177.20, 74.33], ["M9", 177.20, 78.33], ["M9", 177.20, 82.33], ["M9", 177.20, 86.33], ["M9", 177.20, 90.33],
    ["M9", 177.20, 174.32], ["M9", 177.20, 178.32], ["M9", 177.20, 182.32], ["M9", 177.20, 186.32], ["M9", 177.20, 190.32],
    ["M9", 227.20, 24.33], ["M9", 227.20, 28.33], ["M9", 227.20, 32.33], ["M9", 227.20, 36.33], ["M9", 227.20, 40.33],
    ["M9", 227.20, 124.32], ["M9", 227.20, 128.32], ["M9", 227.20, 132.32], ["M9", 227.20, 136.32], ["M9", 227.20, 140.32],
    ["M9", 277.20, 74.33], ["M9", 277.20, 78.33], ["M9", 277.20, 82.33], ["M9", 277.20, 86.33], ["M9", 277.20, 90.33],
    ["M9", 277.20, 174.32], ["M9", 277.20, 178.32], ["M9", 277.20, 182.32], ["M9", 277.20, 186.32], ["M9", 277.20, 190.32],
    ["M9", 327.20, 24.33], ["M9", 327.20, 28.33], ["M9", 327.20, 32.33], ["M9", 327.20, 36.33], ["M9", 327.20, 40.33],
    ["M9", 327.20, 124.32], ["M9", 327.20, 128.32], ["M9", 327.20, 132.32], ["M9", 327.20, 136.32], ["M9", 327.20, 140.32],
    ["M9", 377.20, 74.33], ["M9", 377.20, 78.33], ["M9", 377.20, 82.33], ["M9", 377.20, 86.33], ["M9", 377.20, 90.33],
    ["M9", 377.20, 174.32], ["M9", 377.20, 178.32], ["M9", 377.20, 182.32], ["M9", 377.20, 186.32], ["M9", 377.20, 190.32],
    ["M9", 427.20, 24.33], ["M9", 427.20, 28.33], ["M9", 427.20, 32.33], ["M9", 427.20, 36.33], ["M9", 427.20, 40.33],
    ["M9", 427.20, 124.32], ["M9", 427.20, 128.32], ["M9", 427.20, 132.32], ["M9", 427.20, 136.32], ["M9", 427.20, 140.32],
    ["M9", 477.20, 74.33], ["M9", 477.20, 78.33], ["M9", 477.20, 82.33], ["M9", 477.20, 86.33], ["M9", 477.20, 90.33],
    ["M9", 477.20, 174.32], ["M9", 477.20, 178.32], ["M9", 477.20, 182.32], ["M9", 477.20, 186.32], ["M9", 477.20, 190.32],
    ["M9", 527.20, 24.33], ["M9", 527.20, 28.33], ["M9", 527.20, 32.33], ["M9", 527.20, 36.33], ["M9", 527.20, 40.33],
    ["M9", 527.20, 124.32], ["M9", 527.20, 128.32], ["M9", 527.20, 132.32], ["M9", 527.20, 136.32], ["M9", 527.20, 140.32],
    ["M9", 577.20, 74.33], ["M9", 577.20, 78.33], ["M9", 577.20, 82.33], ["M9", 577.20, 86.33], ["M9", 577.20, 90.33],
    ["M9", 577.20, 174.32], ["M9", 577.20, 178.32], ["M9", 577.20, 182.32], ["M9", 577.20, 186.32], ["M9", 577.20, 190.32],
    ["M9", 627.20, 24.33], ["M9", 627.20, 28.33], ["M9", 627.20, 32.33], ["M9", 627.20, 36.33], ["M9", 627.20, 40.33],
    ["M9", 627.20, 124.32], ["M9", 627.20, 128.32], ["M9", 627.20, 132.32], ["M9", 627.20, 136.32], ["M9", 627.20, 140.32],
    ["M9", 677.20, 74.33], ["M9", 677.20, 78.33], ["M9", 677.20, 82.33], ["M9", 677.20, 86.33], ["M9", 677.20, 90.33],
    ["M9", 677.20, 174.32], ["M9", 677.20, 178.32], ["M9", 677.20, 182.32], ["M9", 677.20, 186.32], ["M9", 677.20, 190.32],
    ["M9", 727.20, 24.33], ["M9", 727.20, 28.33], ["M9", 727.20, 32.33], ["M9", 727.20, 36.33], ["M9", 727.20, 40.33],
    ["M9", 727.20, 124.32], ["M9", 727.20, 128.32], ["M9", 727.20, 132.32], ["M9", 727.20, 136.32], ["M9", 727.20, 140.32],
    ["M9", 777.20, 74.33], ["M9", 777.20, 78.33], ["M9", 777.20, 82.33], ["M9", 777.20, 86.33], ["M9", 777.20, 90.33],
    ["M9", 777.20, 174.32], ["M9", 777.20, 178.32], ["M9", 777.20, 182.32], ["M9", 777.20, 186.32], ["M9", 777.20, 190.32],
    ["M9", 827.20, 24.33], ["M9", 827.20, 28.33], ["M9", 827.20, 32.33], ["M9", 827.20, 36.33], ["M9", 827.20, 40.33],
    ["M9", 827.20, 124.32], ["M9", 827.20, 128.32], ["M9", 827.20, 132.32], ["M9", 827.20, 136.32], ["M9", 827.20, 140.32],
    ["M9", 877.20, 74.33], ["M9", 877.20, 78.33], ["M9", 877.20, 82.33], ["M9", 877.20, 86.33], ["M9", 877.20, 90.33],
    ["M9", 877.20, 174.32], ["M9", 877.20, 178.32], ["M9", 877.20, 182.32], ["M9", 877.20, 186.32], ["M9", 877.20, 190.32],
    ["M9", 927.20, 24.33], ["M9", 927.20, 28.33], ["M9", 927.20, 32.33], ["M9", 927.20, 36.33], ["M9", 927.20, 40.33],
    ["M9", 927.20, 124.32], ["M9", 927.20, 128.32], ["M9", 927.20, 132.32], ["M9", 927.20, 136.32], ["M9", 927.20, 140.32],
]
sources.VSS = [
    ["M9", 24.20, 74.33], ["M9", 24.20, 78.33], ["M9", 24.20, 82.33], ["M9", 24.20, 86.33], ["M9", 24.20, 90.33],
    ["M9", 24.20, 174.32], ["M9", 24.20, 178.32], ["M9", 24.20, 182.32], ["M9", 24.20, 186.32], ["M9", 24.20, 190.32],
    ["M9", 74.20, 24.33], ["M9", 74.20, 28.33], ["M9", 74.20, 32.33], ["M9", 74.20, 36.33], ["M9", 74.20, 40.33],
    ["M9", 74.20, 124.32], ["M9", 74.20, 128.32], ["M9", 74.20, 132.32], ["M9", 74.20, 136.32], ["M9", 74.20, 140.32],
    ["M9", 124.20, 74.33], ["M9", 124.20, 78.33], ["M9", 124.20, 82.33], ["M9", 124.20, 86.33], ["M9", 124.20, 90.33],
    ["M9", 124.20, 174.32], ["M9", 124.20, 178.32], ["M9", 124.20, 182.32], ["M9", 124.20, 186.32], ["M9", 124.20, 190.32],
    ["M9", 174.20, 24.33], ["M9", 174.20, 28.33], ["M9", 174.20, 32.33], ["M9", 174.20, 36.33], ["M9", 174.20, 40.33],
    ["M9", 174.20, 124.32], ["M9", 174.20, 128.32], ["M9", 174.20, 132.32], ["M9", 174.20, 136.32], ["M9", 174.20, 140.32],
    ["M9", 224.20, 74.33], ["M9", 224.20, 78.33], ["M9", 224.20, 82.33], ["M9", 224.20, 86.33], ["M9", 224.20, 90.33],
    ["M9", 224.20, 174.32], ["M9", 224.20, 178.32], ["M9", 224.20, 182.32], ["M9", 224.20, 186.32], ["M9", 224.20, 190.32],
    ["M9", 274.20, 24.33], ["M9", 274.20, 28.33], ["M9", 274.20, 32.33], ["M9", 274.20, 36.33], ["M9", 274.20, 40.33],
    ["M9", 274.20, 124.32], ["M9", 274.20, 128.32], ["M9", 274.20, 132.32], ["M9", 274.20, 136.32], ["M9", 274.20, 140.32],
    ["M9", 324.20, 74.33], ["M9", 324.20, 78.33], ["M9", 324.20, 82.33], ["M9", 324.20, 86.33], ["M9", 324.20, 90.33],
    ["M9", 324.20, 174.32], ["M9", 324.20, 178.32], ["M9", 324.20, 182.32], ["M9", 324.20, 186.32], ["M9", 324.20, 190.32],
    ["M9", 374.20, 24.33], ["M9", 374.20, 28.33], ["M9", 374.20, 32.33], ["M9", 374.20, 36.33], ["M9", 374.20, 40.33],
    ["M9", 374.20, 124.32], ["M9", 374.20, 128.32], ["M9", 374.20, 132.32], ["M9", 374.20, 136.32], ["M9", 374.20, 140.32],
    ["M9", 424.20, 74.33], ["M9", 424.20, 78.33], ["M9", 424.20, 82.33], ["M9", 424.20, 86.33], ["M9", 424.20, 90.33],
    ["M9", 424.20, 174.32], ["M9", 424.20, 178.32], ["M9", 424.20, 182.32], ["M9", 424.20, 186.32], ["M9", 424.20, 190.32],
    ["M9", 474.20, 24.33], ["M9", 474.20, 28.33], ["M9", 474.20, 32.33], ["M9", 474.20, 36.33], ["M9", 474.20, 40.33],
    ["M9", 474.20, 124.32], ["M9", 474.20, 128.32], ["M9", 474.20, 132.32], ["M9", 474.20, 136.32], ["M9", 474.20, 140.32],
    ["M9", 524.20, 74.33], ["M9", 524.20, 78.33], ["M9", 524.20, 82.33], ["M9", 524.20, 86.33], ["M9", 524.20, 90.33],
    ["M9", 524.20, 174.32], ["M9", 524.20, 178.32], ["M9", 524.20, 182.32], ["M9", 524.20, 186.32], ["M9", 524.20, 190.32],
    ["M9", 574.20, 24.33], ["M9", 574.20, 28.33], ["M9", 574.20, 32.33], ["M9", 574.20, 36.33], ["M9", 574.20, 40.33],
    ["M9", 574.20, 124.32], ["M9", 574.20, 128.32], ["M9", 574.20, 132.32], ["M9", 574.20, 136.32], ["M9", 574.20, 140.32],
    ["M9", 624.20, 74.33], ["M9", 624.20, 78.33], ["M9", 624.20, 82.33], ["M9", 624.20, 86.33], ["M9", 624.20, 90.33],
    ["M9", 624.20, 174.32], ["M9", 624.20, 178.32], ["M9", 624.20, 182.32], ["M9", 624.20, 186.32], ["M9", 624.20, 190.32],
    ["M9", 674.20, 24.33], ["M9", 674.20, 28.33], ["M9", 674.20, 32.33], ["M9", 674.20, 36.33], ["M9", 674.20, 40.33],
    ["M9", 674.20, 124.32], ["M9", 674.20, 128.32], ["M9", 674.20, 132.32], ["M9", 674.20, 136.32], ["M9", 674.20, 140.32],
    ["M9", 724.20, 74.33], ["M9", 724.20, 78.33], ["M9", 724.20, 82.33], ["M9", 724.20, 86.33], ["M9", 724.20, 90.33],
    ["M9", 724.20, 174.32], ["M9", 724.20, 178.32], ["M9", 724.20, 182.32], ["M9", 724.20, 186.32], ["M9", 724.20, 190.32],
    ["M9", 774.20, 24.33], ["M9", 774.20, 28.33], ["M9", 774.20, 32.33], ["M9", 774.20, 36.33], ["M9", 774.20, 40.33],
    ["M9", 774.20, 124.32], ["M9", 774.20, 128.32], ["M9", 774.20, 132.32], ["M9", 774.20, 136.32], ["M9", 774.20, 140.32],
    ["M9", 824.20, 74.33], ["M9", 824.20, 78.33], ["M9", 824.20, 82.33], ["M9", 824.20, 86.33], ["M9", 824.20, 90.33],
    ["M9", 824.20, 174.32], ["M9", 824.20, 178.32], ["M9", 824.20, 182.32], ["M9", 824.20, 186.32], ["M9", 824.20, 190.32],
    ["M9", 874.20, 24.33], ["M9", 874.20, 28.33], ["M9", 874.20, 32.33], ["M9", 874.20, 36.33], ["M9", 874.20, 40.33],
    ["M9", 874.20, 124.32], ["M9", 874.20, 128.32], ["M9", 874.20, 132.32], ["M9", 874.20, 136.32], ["M9", 874.20, 140.32],
    ["M9", 924.20, 74.33], ["M9", 924.20, 78.33], ["M9", 924.20, 82.33], ["M9", 924.20, 86.33], ["M9", 924.20, 90.33],
]

# Functional ports in scan shift: half the 10 ns shift period
[[timing.port]]
name = "sch*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "dfi*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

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

# Lockup latches of the scan chains, which the flow inserts after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a top chain passes from ring_clk to clk, transparent while the launching clock is low"

# Crossings between clk, ring_clk and tck
[[crossing]]
scheme = "synchroniser"
from = ["bist_start_request", "bist_start_acknowledge", "bist_running_status", "bist_done", "u_reg_bus.request", "u_reg_bus.acknowledge", "u_reg_bus.core_ready"]
reason = "Handshake flags of the BIST start and the register bus, and the BIST running, BIST done and core-ready flags, each a register into a sync_2ff wrapper"

[[crossing]]
scheme = "qualified"
from = ["access_write", "access_addr", "access_wdata"]
to = ["u_reg_bus.core_write", "u_reg_bus.core_addr", "u_reg_bus.core_wdata"]
reason = "The ring side holds the access from the rise of its request until the acknowledge returns, and the core side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.core_status", "u_reg_bus.core_rdata"]
to = ["u_ring_node.response_status", "u_ring_node.response_rdata"]
reason = "The core side holds the response from before the acknowledge rises until the request falls, and the ring side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["bist_pass", "bist_fail_map"]
to = ["u_jtag_tap.status_pass", "u_jtag_tap.status_fail_map"]
reason = "The BIST controller holds its result while done is high, and the TAP copies it when the synchronized done flag rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q", "u_ring_reset_sync.u_sync.stage1_q"]
reason = "Core and ring pin resets into their reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous clear of the TAP's own flops, which are not scanned. It is released with tms high, so the TAP stays in Test-Logic-Reset at the first tck edge after the release"

# In test mode the tester drives the resets past the bypassed synchronizers
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses both reset synchronizers, and the tester changes the resets away from the clock edges. The SDC bounds each to one period of its clock"

# Scan ports outside shift
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_part*.scan_in"]
reason = "Chain inputs of the partitions, read only with scan_en high in shift mode. The tester neither drives nor strobes the chains in the other modes"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "Chain outputs, which only shift mode strobes. The flop at a chain's tail can be on any of the top's clocks"
