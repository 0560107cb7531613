Runs
====

Each row is one run that decided something. Records of the runs are in this
folder, named after the level and the question. WNS and TNS are setup slack at
SS with the 28 ps uncertainty and 5% derates (10% on the typical-only macros).
Placement rows use estimated wires and ideal clocks, so their hold only shows
that no path is absurdly short. Rows from the clock stage on use propagated
clocks and give hold at FF, and routed rows use extracted wires. The DRC
column is the router's own marker count, except in the rows of sign-off
runs, which give the deck's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level and RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - ecc_part, RTL of 20:48, band
     - placement and global route
     - -513.5
     - -228,315
     - 22.0
     - 8,194
     - not run
     - 7,534
     - ecc_part macro arrangement
   * - P2
     - ecc_part, same RTL, side columns
     - placement and global route
     - -551.7
     - -120,608
     - 22.7
     - 0
     - not run
     - not recorded
     - ecc_part macro arrangement
   * - P3
     - ecc_part, RTL of 21:52, no timing repair
     - placement
     - -286.3
     - -38,314
     - 24.5
     - 0
     - not run
     - 7,386
     - ecc_part first placement
   * - P4
     - ecc_part, RTL of 21:52, with timing repair
     - placement and global route
     - -47.0
     - -561
     - 24.5
     - 0
     - not run
     - 7,386
     - ecc_part first placement
   * - P5
     - ecc_part, commit ea000cb, clean checkout
     - placement and global route
     - -12.5
     - -75
     - 24.0
     - 0
     - not run
     - 7,386
     - ecc_part placement on a clean checkout
   * - T1
     - darwen_ecc on the P4 abstract
     - placement and global route
     - -138.6
     - -2,204
     - 42.7
     - see record
     - not run
     - 2,981 (top cells)
     - darwen_ecc placement on the partition abstract
   * - T2
     - darwen_ecc on the P5 abstract, commit 931ed5e
     - placement
     - -344.4
     - -1,663
     - 43.5
     - not run
     - not run
     - not recorded
     - darwen_ecc placement on the partition of commit ea000cb
   * - T3
     - as T2, stage fences along the strip
     - stopped in global placement (GPL-0305)
     -
     -
     -
     -
     - not run
     -
     - same record
   * - T4
     - as T2, stages moved after global placement
     - placement
     - -945.0
     - -55,698
     - 42.8
     - not run
     - not run
     - not recorded
     - same record
   * - T5
     - as T2, stages and ring outputs held through global placement
     - placement
     - -291.2 (-38.3 without the rst_n pins)
     - -794
     - 43.3
     - not run
     - not run
     - not recorded
     - same record
   * - P6
     - ecc_part, RTL of commit 12bd3da
     - placement and global route
     - -30.9
     - -147
     - 26.0
     - 0
     - not run
     - 7,393
     - placement after the reset and ring changes
   * - T6
     - darwen_ecc on the P6 abstract, ring outputs east
     - placement
     - -119.6
     - -679
     - 43.2
     - not run
     - not run
     - not recorded
     - same record
   * - T7
     - as T6, ring outputs by the west zone
     - placement
     - -29.5
     - -241
     - 43.4
     - not run
     - not run
     - 3,126 (top cells)
     - same record
   * - P7
     - ecc_part, commit e4eb21a, scan chains stitched
     - placement and global route
     - -31.0
     - -127
     - 16.3
     - 0
     - not run
     - 7,396
     - partition placement with scan chains
   * - P8
     - P7 with the clock stage of commit 78c93bf
     - stopped in hold repair (RSZ-0060)
     - -108.5
     - -3,513
     - -24.2 (FF, after 10,058 buffers)
     - not run
     - not run
     - not recorded
     - same record
   * - P9
     - ecc_part, RTL of 12bd3da, commit 880c0fa, channel above the macro columns
     - placement and global route
     - -53.9
     - -461
     - 15.8
     - 0
     - not run
     - 7,436
     - ecc_part first full pass
   * - C2
     - P9 with the clock stage of commit dfd429d (chains reordered by leaf)
     - clock trees and timing repair, propagated clocks
     - -112.9
     - -2,644
     - 1.6 (FF)
     - not run
     - not run
     - 8,142
     - same record
   * - C3
     - as C2 without the reordering
     - stopped after hold repair (9,189 buffers)
     - not recorded
     - -19,285 (after the tree)
     - not recorded
     - not run
     - not run
     - not recorded
     - same record
   * - G5
     - C2 routed globally with repair
     - global route
     - -104.5
     - -1,571
     - -2.1 (FF)
     - 0
     - not run
     - 8,177
     - same record
   * - R2
     - G5 routed in detail
     - detailed route
     - -104.5 (global route estimate)
     - -1,571 (same)
     - -2.1 (FF, same)
     - 0
     - 0
     - 8,177
     - ecc_part first full pass
   * - E1
     - ECO round on R2, extracted
     - stopped in detailed route (checkConnectivity break, segmentation fault)
     - -120.6 (before)
     - -5,062 (before)
     - -5.5 (FF, before)
     - not run
     - not run
     - not recorded
     - ecc_part first full pass
   * - F1
     - final stage on R2 without the ECO round
     - final database, SPEF, GDS, timing of every mode, extracted
     - -115.1
     - -4,841
     - -6.0 (FF)
     - 0
     - 0 (router)
     - 8,177
     - same record
   * - S1
     - whole sign-off run on F1
     - SIGNOFF FAIL: 21 checks pass (lvs, drc, equiv, routing, clocks among them); slack, electrical, structure, power, ir, gatesim and record fail
     - -115.1
     - -4,841
     - -6.0 (FF)
     - 0
     - 0 judged (18,846 in rules not judged)
     - 8,177
     - ecc_part first full pass
   * - C4
     - ecc_part, RTL of dfd429d with the code changes of 6704de0, placed and clock stage
     - clock trees and timing repair, propagated clocks
     - -117.2
     - -69,057
     - 4.7 (FF)
     - 0 (placement)
     - not run
     - 8,302
     - same record
   * - P10
     - ecc_part, RTL of 6704de0 (code changes, write halves gated)
     - placement and global route
     - -27.0
     - -130
     - 15.6
     - 0
     - not run
     - 7,446
     - same record
   * - C5
     - P10 with the clock stage of dfd429d
     - clock trees and timing repair, propagated clocks
     - -91.0
     - -12,363
     - 4.7 (FF)
     - not run
     - not run
     - 8,056
     - same record
   * - E2
     - ECO round on R2, extraction in a second session
     - stopped in its detailed route (DRT-1231)
     - -120.6 (before)
     - -5,062
     - -5.5 (FF, before)
     - not run
     - not run
     - not recorded
     - ecc_part timing ECO
   * - E3
     - E2 with the wires cut on a pin routed again
     - routed, stopped by its setup check (13 new misses)
     - -120.5
     - -5,235
     - 5.0 (FF)
     - not run
     - 0
     - not recorded
     - same record
   * - E4
     - E3 with setup regained by flavour swaps
     - ECO database saved
     - -120.6
     - -1,902
     - 5.0 (FF)
     - not run
     - 0
     - not recorded
     - same record
   * - P11
     - ecc_part, RTL of 5286852 (ready selected last, collar registers, bus ports kept)
     - placement and global route
     - -12.5
     - -52
     - 16.0
     - 0
     - not run
     - 7,491
     - ecc_part second full pass
   * - C6
     - P11 with its clock stage
     - clock trees and timing repair, propagated clocks
     - -48.7
     - -261
     - 4.1 (FF)
     - not run
     - not run
     - 8,099
     - same record
   * - G6
     - C6 routed globally, with slew and hold repair
     - global route
     - -41.3
     - -643
     - -3.2 (FF)
     - 0
     - not run
     - 8,227
     - same record
   * - R3
     - G6 routed in detail
     - stopped unfinished after 43 iterations with one marker left
     - not read
     - not read
     - not read
     - 0
     - 1 (router, iteration 43)
     - 8,227 (G6)
     - ecc_part second full pass
   * - R4
     - ecc_part, RTL of 5286852, router stopped after 30 iterations
     - detailed route, extracted
     - -85.7
     - -4,131.1
     - -19.4 (FF)
     - 0
     - 5
     - not recorded
     - ecc_part second full pass
   * - E5
     - ECO round on R4
     - ECO route and cell swaps; stopped on a new setup miss of 0.2 ps, no eco.odb
     - -45.8
     - -310.5
     - 2.9 (FF)
     - 0
     - 0
     - not recorded
     - same record
   * - S3
     - whole sign-off run on F2 (the final stage on R4, without the ECO round)
     - SIGNOFF FAIL: 19 checks pass (drc, equiv, mutants, constrained among them); lvs, routing and clocks fail, and four pending rows with nothing left; slack, electrical and ir open
     - -106.4
     - -5,830
     - -18.4 (FF)
     - 0
     - 0 judged (19,164 in rules not judged); 5 router markers
     - 8,227
     - ecc_part second full pass
   * - E6
     - SLVT swap stage on E5's rerouted round, SPEF read after the constraints
     - swaps and final stage (its first try lost the swapped cells' wires)
     - -20.3 (final stage; the stage read +0.1)
     - -268.1
     - 4.3 (FF)
     - 0
     - 0
     - 8,271
     - ecc_part second full pass
   * - E7
     - swap stage with the SPEF read around the constraints
     - 96 cells swapped to SLVT, eco.odb saved
     - -15.8
     - -15.8
     - 4.3 (FF)
     - 0
     - 0
     - 8,271
     - same record
   * - F3
     - final stage on E7
     - final database, GDS, SPEF and timing of every mode, extracted
     - -16.5
     - -16.9
     - 4.3 (FF)
     - 0
     - 0
     - 8,271
     - same record
   * - S4
     - whole sign-off run on F3
     - SIGNOFF FAIL: 22 checks pass (drc, lvs and routing items, equiv, mutants among them); lvs and routing fail only on their pending rows; slack, clocks, electrical and ir open
     - -16.5
     - -16.9
     - 4.3 (FF)
     - 0
     - 0 judged (19,201 in rules not judged); 0 router markers
     - 8,271
     - ecc_part second full pass
   * - P12
     - ecc_part rebuilt from F2's floorplan: macro straps, tie cells split (tree of a4eca98)
     - placement and global route
     - -5.6
     - -43.1
     - 16.0
     - 0
     - not run
     - 7,538
     - ecc_part power grid
   * - C7
     - P12 with its clock stage
     - clock trees and timing repair, propagated clocks
     - -55.5
     - -1,522.4
     - 4.2 (FF)
     - not run
     - not run
     - 8,127
     - ecc_part power grid
   * - C8
     - P12, clock stage with clock net splits (trial, not kept)
     - clock trees and timing repair, propagated clocks
     - -67.4
     - -2,234.0
     - 4.3 (FF)
     - not run
     - not run
     - 8,174
     - ecc_part clock repairs
   * - C9
     - P12 again in M1 (clean checkout of e3c4417), macro clock buffers off the rail ends
     - clock trees and timing repair, propagated clocks
     - -55.6
     - -1,502.7
     - 4.2 (FF)
     - not run
     - not run
     - 8,129
     - ecc_part clock repairs
   * - G8
     - C8 through the global route stage (trial)
     - global route and repair on its wires
     - -42.2
     - -685.4
     - -7.3 (FF)
     - 0
     - not run
     - 8,405
     - ecc_part clock repairs
   * - R6
     - C9 routed in M1 (30-iteration cap)
     - global and detailed route, extracted before the ECO round
     - -63.6
     - -2,937.8
     - -16.4 (FF)
     - 0
     - 8 router markers
     - 8,317
     - ecc_part clock repairs
   * - E11
     - ECO round on R6 in M1 (9310fd9: eight router iterations, no second route)
     - setup and hold repair, one port register's clock buffered, 1,247 nets rerouted, extracted
     - -63.9
     - -2,879.2
     - 1.9 (FF)
     - 0
     - 7 router markers
     - not recorded
     - ecc_part clock repairs
   * - E12
     - swap stage on E11 in M1
     - 97 cells swapped to SLVT, every wire kept, extracted
     - -21.3
     - -21.3
     - 1.9 (FF)
     - 0
     - 7 router markers
     - not recorded
     - ecc_part clock repairs
   * - F5
     - final stage on E12 in M1
     - netlist, SPEF, GDS, timing of every mode at SS, TT and FF
     - -21.4
     - -21.4
     - 1.9 (FF)
     - 0
     - 7 router markers
     - 8,354.3
     - ecc_part clock repairs
   * - S10
     - whole sign-off run on F5 (M1)
     - 22 checks pass (drc, equiv, ir, mutants, gatesim among them); ir fails only on its pending row, since the drop passes; routing and lvs open on the short; slack, clocks and electrical open
     - -21.4
     - -21.4
     - 1.9 (FF)
     - 0
     - 0 judged (19,880 in rules not judged); 7 router markers
     - 8,354.3
     - ecc_part clock repairs
   * - P13
     - P12's netlist, placement blockage over the channel above the mode table RAM
     - stopped in legalization (DPL-0033, row-end caps under the blockage)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not recorded
     - ecc_part north-west corner
   * - P14
     - P12's netlist, rows trimmed over the channel above the mode table RAM
     - placement and global route for congestion
     - -9.3
     - -41.8
     - 15.9
     - 0
     - not run
     - 7,533.1
     - ecc_part north-west corner
   * - C10
     - P14, stray registers moved onto leaves
     - clock trees and timing repair, propagated clocks
     - -50.4
     - -728.9
     - 4.0 (FF)
     - not run
     - not run
     - 8,162.7
     - ecc_part north-west corner
   * - G9
     - C10 through the global route stage (trial)
     - global route and repair on its wires
     - -45.7
     - -777.6
     - -21.4 (FF)
     - 0
     - not run
     - 8,348.9
     - ecc_part north-west corner
   * - R7
     - G9 detailed route (trial)
     - stopped after 8 router iterations, 1,256 markers against R6's 855
     - not read
     - not read
     - not read
     - 0
     - 1,256 router markers when stopped
     - not recorded
     - ecc_part north-west corner
   * - P15
     - RTL of 0c6805c (ready_pick), CI's clean checkout
     - placement and global route for congestion
     - -4.3
     - -44.1
     - 16.0
     - 0
     - not run
     - 7,523.4
     - ecc_part clock repairs
   * - P16
     - P15 again in M2 (clean checkout of 986c212)
     - placement and global route for congestion
     - -4.3
     - -44.1
     - 16.0
     - 0
     - not run
     - 7,523.4
     - ecc_part clock repairs
   * - C11
     - P16 in M2, stray registers moved onto leaves
     - clock trees and timing repair, propagated clocks
     - -53.0
     - -2,164.6
     - 4.0 (FF)
     - not run
     - not run
     - 8,106.4
     - ecc_part clock repairs
   * - G13
     - C11 of M2 (986c212) through the global route stage
     - global route and repair on its wires
     - -7.6
     - -32.6
     - -8.3 (FF)
     - 0
     - not run
     - 8,291.1
     - ecc_part routed on the flow after M1
   * - R8
     - G13, detailed route
     - detailed route, no marker after 14 iterations; extracted in the ECO round
     - -59.0
     - -5,441.2
     - -8.6 (FF)
     - 0
     - 0
     - 8,291.1
     - ecc_part routed on the flow after M1
   * - E13
     - ECO round on R8 with slew repair on the extracted wires, then 133 SLVT swaps
     - ECO route and swaps; 122 slew misses repaired
     - 0.3
     - 0.0
     - 2.1 (FF)
     - 0
     - 68 (north-west corner)
     - not recorded
     - ecc_part routed on the flow after M1
   * - F6
     - final stage of E13
     - final database, GDS, timing of every mode; no electrical miss, clock-pin slew 49.5 ps at TT
     - 0.3
     - 0.0
     - 2.1 (FF)
     - 0
     - 68
     - 8,313.9
     - ecc_part routed on the flow after M1
   * - S12
     - whole sign-off run on F6 (M2), -j4 on eight cores
     - SIGNOFF FAIL, 23 passed (DRC, equiv, IR, gatesim, mutants, crossings among them); slack, clocks and electrical fail only on their pending rows; routing (68 markers) and LVS (10 shorts) open
     - 0.3
     - 0.0
     - 2.1 (FF)
     - not run
     - 68 router markers; DRC deck passed
     - not recorded
     - ecc_part routed on the flow after M1
   * - P17
     - ecc_part, TRACKER_DEPTH 8, earlier pin plan (trial copy)
     - placement and global route for congestion
     - -9.6
     - -30.3
     - 15.5
     - 0
     - not run
     - 7,232.9
     - ecc_part pin plan
   * - C12
     - P17 with its clock stage
     - clock trees and timing repair, propagated clocks
     - -21.9
     - -288.3
     - 4.0 (FF)
     - not run
     - not run
     - 7,872.8
     - ecc_part pin plan
   * - G10
     - C12 through the global route stage
     - global route and repair on its wires
     - -9.7
     - -109.1
     - -11.3 (FF)
     - 0
     - not run
     - 8,088.2
     - ecc_part pin plan
   * - P18
     - depth 8, north pins clear of the RAM column, bus inputs' minimum 20 ps
     - placement and global route for congestion
     - -49.3
     - -567.4
     - 16.6
     - 0
     - not run
     - 7,247.8
     - ecc_part pin plan
   * - C13
     - P18 with its clock stage
     - clock trees and timing repair, propagated clocks
     - -13.1
     - -13.1
     - 4.8 (FF)
     - not run
     - not run
     - 7,840.3
     - ecc_part pin plan
   * - G11
     - C13 through the global route stage
     - global route and repair on its wires
     - -7.7
     - -28.6
     - -13.9 (FF)
     - 0
     - not run
     - 8,117.1
     - ecc_part pin plan
   * - C14
     - P18, chains cut by clock branch with 118 lockup latches
     - clock trees and timing repair, propagated clocks
     - -13.2
     - -13.2
     - 4.7 (FF)
     - not run
     - not run
     - 7,783.9
     - ecc_part chain order
   * - G12
     - C14 through the global route stage
     - global route and repair on its wires
     - -6.8
     - -29.9
     - -18.8 (FF)
     - 0
     - not run
     - 8,013.8
     - ecc_part chain order
   * - P19
     - depth 8 at 791d6e4, clean-checkout run M3, eight threads
     - placement
     - -3.3
     - -11.1
     - 16.2 (ideal clocks)
     - 0
     - not run
     - 7,245.1
     - ecc_part routed at tracker depth 8
   * - C15
     - P19, clock stage with chains cut by clock branch
     - clock trees, 116 lockup latches, setup and hold repair
     - -34.5
     - -694.7
     - 4.9 (FF)
     - not run
     - not run
     - 7,892.4
     - ecc_part routed at tracker depth 8
   * - G14
     - C15 through the global route stage
     - global route and repair on its wires
     - -49.3
     - -1,810.8
     - -11.3 (FF)
     - 0
     - not run
     - 8,045.0
     - ecc_part routed at tracker depth 8
   * - R9
     - G14, detailed route
     - detailed route, no marker after 7 iterations in 59 minutes on eight threads; extracted in the ECO round
     - -70.3
     - -4,424.8
     - -5.6 (FF)
     - 0
     - 0
     - 8,045.0
     - ecc_part routed at tracker depth 8
   * - E14
     - ECO round on R9, then 132 SLVT swaps
     - ECO route and swaps; 19 slew misses repaired, 444 nets rerouted
     - 0.0
     - 0.0
     - 4.2 (FF)
     - 0
     - 0
     - not recorded
     - ecc_part routed at tracker depth 8
   * - F7
     - final stage of E14
     - final database, GDS, timing of every mode; no electrical miss, 4 clock pins over 60 ps at TT (60.7 ps)
     - 0.0
     - 0.0
     - 4.2 (FF)
     - 0
     - 0
     - 8,053.3
     - ecc_part routed at tracker depth 8
   * - S13
     - whole sign-off run on F7 (M3), -j4 on eight cores
     - SIGNOFF FAIL, 21 passed; routing, LVS and electrical fail only on their pending rows; structure (116 lockup latches not allowed), record, shift hold at FF (-8.3 ps on bist_addr) and clocks (port-register skew 68.2 ps, clock-pin slew 60.7 ps at TT) fail
     - 0.0
     - 0.0
     - -8.3 (shift, FF)
     - not run
     - 0 router markers; DRC deck passed
     - not recorded
     - ecc_part routed at tracker depth 8
   * - S14
     - whole sign-off run on F7 (M3) at a65e767's constraints (shift bus minimum 20 ps, lockup latches listed), -j4 on eight cores, figures recorded
     - SIGNOFF OPEN, 26 passed; open: clocks only (port-register skew 68.2 ps at SS, clock-pin slew 60.7 ps at TT on 4 pins); shift hold at FF +4.2 ps
     - 0.0
     - 0.0
     - 4.2 (FF)
     - not run
     - 0 router markers; DRC deck passed
     - 8,053.3
     - ecc_part routed at tracker depth 8
   * - C16
     - P19 (M3's placement), scattered tree nets split (leaves beyond 30 um), port-register subtrees moved by the nearest number of delay stages
     - clock trees and timing repair, propagated clocks
     - -14.6
     - -14.6
     - 4.8 (FF)
     - not run
     - not run
     - 7,829.0
     - ecc_part port skew
   * - G15
     - C16 through the global route stage
     - global route and repair on its wires
     - -23.2
     - -436.6
     - -6.9 (FF)
     - 0
     - not run
     - 7,970.6
     - ecc_part port skew
   * - C17
     - C16 on four threads
     - clock trees and timing repair; database identical to C16's
     - -14.6
     - -14.6
     - 4.8 (FF)
     - not run
     - not run
     - 7,829.0
     - ecc_part port skew
   * - G16
     - C17 through the global route stage
     - global route and repair
     - -23.2
     - -436.6
     - -6.9 (FF)
     - 0
     - not run
     - 7,970.6
     - ecc_part port skew
   * - C18
     - as C16, leaves split beyond 25 um
     - clock trees and timing repair
     - -14.6
     - -14.6
     - 4.8 (FF)
     - not run
     - not run
     - 7,832.5
     - ecc_part port skew
   * - G17
     - C18 through the global route stage
     - global route and repair
     - -22.5
     - -60.2
     - -11.9 (FF)
     - 0
     - not run
     - 7,975.2
     - ecc_part port skew
   * - C19
     - as C16, copies of buffers placed halfway to their group
     - clock trees and timing repair
     - -7.7
     - -7.7
     - 4.8 (FF)
     - not run
     - not run
     - 7,832.9
     - ecc_part port skew
   * - G18
     - C19 through the global route stage; register tree moved two stages, 31.3 ps early
     - global route and repair
     - -3.0
     - -3.0
     - -3.9 (FF)
     - 0
     - not run
     - 7,975.7
     - ecc_part port skew
   * - C20
     - halfway copies, leaves beyond 25 um, nearest stage count
     - stopped in setup repair once G18 showed the overshoot
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - ecc_part port skew
   * - C21
     - halfway copies, leaves beyond 25 um, only whole stages within the offset (the clock stage as committed)
     - clock trees and timing repair
     - -6.6
     - -12.5
     - 4.7 (FF)
     - not run
     - not run
     - 7,827.5
     - ecc_part port skew
   * - G19
     - C21 through the global route stage; port registers -29.7 to +16.2 ps at SS, worst clock pin 39.7 ps at TT
     - global route and repair
     - -11.7
     - -107.1
     - -7.8 (FF)
     - 0
     - not run
     - 7,972.3
     - ecc_part port skew
   * - P20
     - ecc_part, new poison value, control inputs with 70 ps more input delay (565a367), run M5 on eight threads
     - placement
     - -4.0
     - -29.1
     - 15.2 (estimate)
     - 0
     - not run
     - 7,253.1
     - ecc_part_control_inputs.rst
   * - C22
     - P20
     - clock tree and repair
     - -55.1
     - -684.3
     - 4.9 (FF)
     - not run
     - not run
     - 7,813.9
     - same record
   * - G20
     - C22
     - global route and repair
     - -66.9
     - -1,175.5
     - -13.9 (FF)
     - 0
     - not run
     - 7,967.8
     - same record
   * - R10
     - G20
     - detailed route, extracted
     - -82.2
     - -3,998.0
     - -16.3 (FF)
     - 0
     - 0
     - 7,967.8
     - same record
   * - E15
     - R10
     - ECO round rerouted, then 171 SLVT swaps; stopped on hold after the swaps
     - -57.5 (from -81.2)
     - -220.7
     - -4.8 (FF, from 1.1)
     - 0
     - 0
     - not recorded
     - same record
   * - P21
     - ecc_part at 1bd48e2 (new poison value, block budgets on the control inputs), run M6 in M5's clone on eight threads
     - placement
     - -6.1
     - -10.5
     - 16.4 (estimate)
     - 0
     - not run
     - 7,250.6
     - ecc_part_routed_m6.rst
   * - C23
     - P21
     - clock tree and repair, 119 lockup latches
     - 3.0
     - 0.0
     - 4.9 (FF)
     - not run
     - not run
     - 7,824.9
     - same record
   * - G21
     - C23
     - global route and repair
     - -1.4
     - -1.8
     - -7.3 (FF)
     - 0
     - not run
     - 7,986.4
     - same record
   * - R11
     - G21
     - detailed route, extracted
     - -53.6
     - -2,539.7
     - -8.6 (FF)
     - 0
     - 0
     - 7,986.4
     - same record
   * - E16
     - R11
     - ECO round rerouted, then 55 SLVT swaps
     - 0.3 (from -52.0)
     - 0.0
     - 4.8 (FF)
     - 0
     - 0
     - not recorded
     - same record
   * - F8
     - E16
     - final database, GDS, every mode at SS, TT and FF
     - 0.3 (func, capture, bist)
     - 0.0
     - 5.2 (FF, capture and bist)
     - 0
     - 0
     - 7,995.9 and 5,163.1 of fill
     - same record
   * - R5
     - C7 routed (30-iteration cap)
     - global and detailed route, extracted before the ECO round
     - -67.9
     - -5,750.7
     - -11.4 (FF)
     - 0
     - 3 router markers
     - 8,323
     - same record
   * - E8
     - ECO round on R5 (commit 5162949: at most eight router iterations)
     - hold repair, one port register's clock buffered, 572 nets rerouted, extracted
     - -66.9
     - -6,051.4
     - 4.4 (FF)
     - 0
     - 2 router markers
     - not recorded
     - ecc_part power grid
   * - E10
     - ECO round on R5 with clock net splits (not kept)
     - stopped in the fifth detailed route iteration
     - -67.9 (before)
     - -5,750.7 (before)
     -
     - 0
     - 1,449 router markers after four iterations
     - not recorded
     - ecc_part clock repairs
   * - E9
     - swap stage on E8
     - 175 cells swapped to SLVT, every wire kept, extracted
     - -14.8
     - -14.8
     - 4.4 (FF)
     - 0
     - 2 router markers
     - not recorded
     - ecc_part power grid
   * - F4
     - final stage on E9
     - netlist, SPEF, GDS, timing of every mode at SS, TT and FF
     - -15.0
     - -15.0
     - 4.4 (FF)
     - 0
     - 2 router markers
     - 8,336.5
     - ecc_part power grid
   * - S7
     - whole sign-off run on F4
     - 22 checks pass (drc, equiv, mutants, gatesim among them); routing and lvs fail on E8's short; slack, clocks, electrical and ir open
     - -15.0
     - -15.0
     - 4.4 (FF)
     - 0
     - 0 judged (20,093 in rules not judged); 2 router markers
     - 8,336.5
     - ecc_part power grid
   * - T21
     - RTL of 5286852 at the top, gates fenced with their registers, channel rows cut, F1 views
     - detailed route and final stage, extracted
     - -232.6
     - -3,976.0
     - -7.1 (FF)
     - 0
     - 0
     - 3,570 (top cells)
     - darwen_ecc first pass
   * - T22
     - ECO round on T21
     - stopped in its detailed route (rerouting the whole design)
     - -232.6 (before)
     - -3,976.0
     - -7.1 (FF, before)
     - not run
     - not run
     - not recorded
     - same record
   * - T23
     - sign-off run of timing and layout groups on T21
     - slack and electrical fail, eight checks pass, four stopped unfinished
     - -207.5
     - -2,537
     - -7.1 (FF)
     - 0
     - not run
     - 3,570 (top cells)
     - same record
   * - S2
     - whole sign-off run on T21 (tree of 0cef18a), F1 partition
     - SIGNOFF FAIL: 23 checks pass (drc, lvs, mutants, equiv among them); clocks, constrained and levels fail; crossings, slack and electrical open
     - -207.5
     - -2,537
     - -169.3 (shift, SS)
     - 0
     - 0 judged (371,815 in rules not judged)
     - 3,570 (top cells)
     - darwen_ecc first pass
   * - T24
     - T21 placement, F1 views, clock layers M5 to M7, one root buffer per leaf
     - clock trees and func repair; shift session stopped on a script fault
     - -152.0
     - -1,818.9
     - 10.0 (FF)
     - not run
     - not run
     - not recorded
     - darwen_ecc clock tree
   * - T25
     - as T24, with the trunk spacing rule and the shift session
     - clock trees, func and shift hold repair
     - -152.0
     - -1,818.9
     - 10.0 (FF); scan ports 60.7 (FF, shift)
     - not run
     - not run
     - 3,647 (top cells)
     - same record
   * - T26
     - T25 routed globally
     - global route
     - -205.6
     - -3,416.2
     - not read
     - 0
     - not run
     - 3,647 (top cells)
     - same record
   * - T27
     - T25 repeated with the committed scripts on four cores
     - as T25, same figures
     - -152.0
     - -1,818.9
     - 10.0 (FF)
     - not run
     - not run
     - 3,647 (top cells)
     - same record
   * - T28
     - T27 routed to the end, F1 views
     - detailed route and final timing, extracted
     - -178.1
     - -2,355.1
     - 6.7 (FF); shift 7.3 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc clock tree
   * - T29
     - top on F3's views and GDS (tree of a4eca98)
     - detailed route and final stage, extracted
     - -63.3
     - -779.3
     - 4.1 (FF); shift 7.1 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc clock tree
   * - S5
     - whole sign-off run on T29
     - SIGNOFF FAIL: 23 checks pass (drc, lvs, routing, ir, mutants among them); crossings and constrained fail only on their pending rows; slack, clocks, electrical and levels open
     - -63.3
     - -759
     - -1.0 (FF)
     - 0
     - 0 judged (377,240 in rules not judged)
     - 3,615 (top cells)
     - darwen_ecc clock tree
   * - T30
     - top on F3's views: far ring_clk leaves split, repair on the global route, 90% of M2 taken out of the strip (401c2b7)
     - detailed route and final stage, extracted
     - -105.5
     - -4,320.2
     - 7.6 (FF); shift -3.9 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc route
   * - S6
     - whole sign-off run on T30, stopped after 100 minutes
     - lvs, routing and ir pass; slack and electrical open; drc, clocks, sdc, exceptions, constrained not done
     - -82.4
     - -2,399
     - met
     - 0
     - not run
     - not recorded
     - darwen_ecc route
   * - T31
     - T30's clock stage routed again with the strip's M2 (758ffbf)
     - detailed route and final stage, extracted
     - -27.4
     - -368.8
     - 7.7 (FF); shift 7.7 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc route
   * - S8
     - sign-off's layout and timing checks on T31
     - routing, lvs and ir pass; slack and electrical open; clocks had not ended at landing, since it waits on the exception audits of every mode
     - -24.5
     - -309.5
     - met
     - 0
     - not run (routing check: no marker)
     - not recorded
     - darwen_ecc route
   * - FT31
     - flat timing on T31 with F3
     - both levels' final netlists and SPEF, every mode at SS and FF
     - -68.4
     - -13,064
     - 4.3
     -
     -
     -
     - darwen_ecc clock tree
   * - S9
     - whole sign-off run on T31
     - SIGNOFF OPEN, 25 passed; slack, clocks, electrical and levels open
     - -24.5
     - -309.5
     - 7.7
     - 0
     - passed (440 of 2,200 windows)
     - 3,669 (top cells)
     - darwen_ecc route
   * - T32
     - the top of M1 (001187c) on F5's views, from synthesis
     - placement, clock trees, global and detailed route, final stage, extracted
     - -49.5
     - -918.1
     - 4.3 (FF); shift 8.3 (FF)
     - 0
     - 0
     - 3,389 (top cells at placement)
     - darwen_ecc route
   * - FT32
     - flat timing on T32 with F5 (M1's layouts)
     - both levels' final netlists and SPEF, every mode at SS and FF
     - -77.9
     - -13,130
     - -10.0 (FF)
     -
     -
     -
     - darwen_ecc clock tree
   * - FT32b
     - flat timing of T32 with F5, budgets counted from the top's own registers (commit cb8729a), func at SS only
     - flat timing, one session
     - -67.1
     - -8,081.0
     - -7.5 (SS)
     - not run
     - not run
     - not recorded
     - darwen_ecc clock tree
   * - H1
     - make handoff and the gate-level BIST run on M1's final databases (T32 with F5), work copy at a658ddd
     - every hand-off view with checksums; block Liberty within 5.3 ps of flat timing on nine arcs per corner; gate-level BIST passed in 10,385 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - hand-off of M1's layouts
   * - T33
     - ECO round on T32's route.odb (M1), in a copy of the checkout, two cores
     - ECO round (clock-pin balance, slew, setup, hold, incremental route) and final stage, extracted
     - -31.7
     - -508.8
     - 6.2 (FF); shift 6.2 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc ECO round on M1's routed top
   * - T34
     - the top of M3 (a65e767) on F7's views, from the floorplan; final stage on the ECO round's routed database (530b56a's bump points)
     - placement, clock trees, global and detailed route, ECO round (clock pins 13.4 to 8.7 ps apart, over its 5 ps aim), final stage, extracted
     - -77.7
     - -1,459.0
     - 10.1 (FF)
     - 0
     - 0
     - 31,464 cells (top)
     - darwen_ecc on the depth-8 partition
   * - S15
     - signoff run --release on F7 (M3), -j4 on four cores
     - SIGNOFF FAIL, 27 passed; failed: clocks (port-register skew 68.2 ps, clock-pin slew 60.7 ps at TT)
     - 0.0
     - 0.0
     - 4.2 (FF)
     - not run
     - 0 router markers; DRC deck passed
     - 8,053.3
     - release 1.0
   * - S16
     - whole sign-off run on T34 with F7 (M3), -j6 on seven cores, figures recorded
     - not ended at this commit: 19 checks passed (LVS, routing, IR, gatesim, mutants 28 of 30 and 20 of 20 among them); slack (-56.3 ps at SS on 24 partition control inputs) and electrical (1 slew miss) open
     - -56.3
     - -945.6
     - met
     - 0
     - not ended
     - 31,464 cells (top)
     - release 1.0
   * - FT33
     - flat timing on T34 with F7 (M3), every mode at SS and FF
     - func, capture and bist miss setup at SS by 86.5 ps on 403 endpoints behind the partitions' scheduler and DFI control inputs; hold met in every mode (+2.4 ps at FF); shift met
     - -86.5
     - -14,397.7
     - 2.4 (FF)
     - not run
     - not run
     - not recorded
     - release 1.0
   * - H2
     - make handoff and the gate-level BIST run on M3's final databases (T34 with F7)
     - 32 views with checksums; block Liberty within 8.9 ps of flat timing on nine arcs per corner; chain definitions and TAP description pass; gate-level BIST passed in 10,394 cycles
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - release 1.0
   * - T36
     - darwen_ecc at d25c9dd on F8's views, bumps on one 50 um lattice, in M6's clone on eight threads
     - routed, ECO round (pins 4.1 ps apart), final, GDS
     - -40.4 (flow's final timing)
     - -749.2
     - 10.2 (FF)
     - 0
     - 0
     - 3,624.2 (top cells)
     - darwen_ecc_bump_lattice.rst
   * - S17
     - F8, sign-off run at 1bd48e2 with --record
     - whole run
     - 0.3
     - 0.0
     - 5.2 (FF)
     - 0
     - passed
     - 7,995.9
     - ecc_part_routed_m6.rst
   * - S18
     - F8, sign-off run at 44133d0 (clocks row removed) with --record
     - whole run: SIGNOFF PASS, 27 passed
     - 0.3
     - 0.0
     - 5.2 (FF)
     - 0
     - passed
     - 7,995.9
     - ecc_part_routed_m6.rst
   * - S19
     - F8, sign-off run at 44133d0 with --release
     - whole run: SIGNOFF PASS, 28 passed
     - 0.3
     - 0.0
     - 5.2 (FF)
     - 0
     - passed
     - 7,995.9
     - ecc_part_routed_m6.rst
   * - S20
     - T36 on F8, sign-off run at 44133d0 with --record
     - whole run: SIGNOFF FAIL on electrical (a stale pending row), slack and levels open, IR 0.49% with the top's own cells only (no partition run had ended, so no partition power was counted)
     - -21.0
     - -280.8
     - 9.7
     - 0
     - passed
     - 3,624.2 (top cells)
     - darwen_ecc_bump_lattice.rst
   * - IR2
     - T36 on F8, power, IR and levels checks alone at 9d185ac, after S18 and S19 had ended
     - power 719.9 mW with each partition at its own run's 88.12 mW; IR VDD 1.86%, VSS 1.87%; levels passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - darwen_ecc_bump_lattice.rst
   * - S21
     - T36 on F8, sign-off run at 9d185ac with --record, after S18 and S19 had ended
     - whole run: SIGNOFF FAIL, 26 passed (IR 1.87%, DRC, LVS, routing, clocks, mutants among them); levels passes its partition item and fails only on its stale pending row (removed since); slack open
     - -21.0
     - -280.8
     - 9.7 (FF)
     - 0
     - passed
     - 3,624.2 (top cells)
     - darwen_ecc_bump_lattice.rst
   * - S22
     - T36 on F8, sign-off run at 9d185ac with the signoff/pending of 23ff17e (levels row removed), with --record
     - whole run: SIGNOFF OPEN, 27 passed (IR 1.87%, levels, DRC, LVS, routing, clocks, mutants among them); slack open
     - -21.0
     - -280.8
     - 9.7 (FF)
     - 0
     - passed
     - 3,624.2 (top cells)
     - darwen_ecc_bump_lattice.rst
   * - FT34
     - flat timing on T36 with F8 (9d185ac), every mode at SS and FF
     - func, capture and bist miss setup at SS by 43.9 ps on 373 endpoints inside the partitions behind the control inputs; hold met in every mode (+0.5 ps at FF); shift met
     - -43.9
     - -9,571.6
     - 0.5 (FF)
     - not run
     - not run
     - not recorded
     - darwen_ecc_t36_checks.rst
   * - H3
     - project scripts and make handoff on the final databases of T36 with F8 (9d185ac)
     - floorplan check, SLVT share, channels, four-state run, shift simulation of 16 and 132 chains and gate-level BIST (10,394 cycles) pass; make handoff wrote 32 views with checksums, block Liberty within 7.2 ps of flat timing on nine arcs per corner, chain definitions and TAP description pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - darwen_ecc_t36_checks.rst
   * - S11
     - whole sign-off run on T32 (M1), -j4 on six cores
     - SIGNOFF FAIL, 24 passed (DRC, LVS, clocks' items, IR, crossings, mutants among them); clocks fails only on its pending row, record on figures older than T32; slack, electrical and levels open
     - -47.4
     - -798.6
     - -0.2
     - 0
     - passed
     - 3,861 (top cells)
     - darwen_ecc route
   * - IR0
     - darwen_ecc, T32 of M1 as routed, sign-off power and IR checks in a trial copy
     - power and IR only: VDD 1.96%, VSS 1.75%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - darwen_ecc power grid
   * - IR1
     - T32 with the grid of the new power.tcl (M8 2.0 um every 6.6 um, M9 2.0 um)
     - power and IR only: VDD 1.34%, VSS 1.16%; grid and routing checks passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - darwen_ecc power grid
   * - C1
     - ecc_part, placement of P4, clock stage trial
     - clock trees and timing repair, propagated clocks
     - -123.7
     - -4,653
     - 8.2 (FF)
     - not run
     - not run
     - 8,069
     - ecc_part clock tree on the P5 placement
   * - G4
     - C1 routed globally after repair, five rounds
     - global route
     - -145.5
     - -7,009
     - 1.5 (FF)
     - 713
     - not run
     - 8,093
     - ecc_part global route after the clock tree
   * - R1
     - G4 routed in detail, eight iterations
     - detailed route, extracted
     - -141.4
     - -11,080
     - -4.8 (FF)
     - 713 (global)
     - 756
     - not recorded
     - ecc_part detailed route of the trial
   * - T8
     - darwen_ecc on the P5 abstract, placement copy of T1's 100 um run
     - clock trees and timing repair, propagated clocks
     - -258.8
     - -4,682.3
     - -135.8 (FF)
     - not run
     - not run
     - not recorded
     - darwen_ecc clock trees on the T1 placement
   * - T9
     - T8 routed
     - detailed route and final timing, extracted
     - -1,178.2
     - -28,518.7
     - -149.8 (FF)
     - 0
     - 1
     - not recorded
     - darwen_ecc routing and final stage on the trial trees
   * - T10
     - as T8, channel taps and two-corner balance
     - clock trees and timing repair, propagated clocks
     - -273.3
     - -4,432.6
     - -45.1 (FF)
     - not run
     - not run
     - not recorded
     - darwen_ecc clock trees on the T1 placement
   * - T11
     - as T10, trunk supply pins connected
     - clock trees and timing repair, propagated clocks
     - -273.3
     - -4,432.6
     - -45.1 (FF)
     - not run
     - not run
     - not recorded
     - darwen_ecc routing and final stage on the trial trees
   * - T12
     - T11 routed, fill ahead of the route
     - detailed route and final timing, extracted
     - -1,198.9
     - -28,167.7
     - -26.2 (FF)
     - 0
     - 0
     - not recorded
     - darwen_ecc routing and final stage on the trial trees
   * - T13
     - ECO round on T12 with the sign-off parasitics
     - stopped in setup repair (RSZ-0074)
     - -1,198.9 (before)
     - -28,167.7 (before)
     - -26.2 (FF, before)
     - not run
     - not run
     - not recorded
     - darwen_ecc routing and final stage on the trial trees
   * - T14
     - darwen_ecc, RTL of 12bd3da, partition placement views, clk on the north edge
     - placement
     - -70.7 (estimate)
     - -474.5
     - 41.1
     - not run
     - not run
     - not recorded
     - darwen_ecc first pass with the clock pin on the north edge
   * - T15
     - as T14, reset stages kept apart in synthesis
     - placement
     - -50.5 (estimate)
     - -403.7
     - 41.1
     - not run
     - not run
     - 3,353 (top cells)
     - same record
   * - T16
     - T15 with the partition views of its clock stage (C2)
     - clock trees and timing repair, propagated clocks
     - -232.4 (estimate)
     - -2,700.0
     - 9.2 (FF)
     - not run
     - not run
     - not recorded
     - same record
   * - T17
     - T16 routed globally
     - stopped after global route
     - -1,446.7 (estimate)
     - -2,525,500.5
     - not read
     - 767
     - not run
     - not recorded
     - same record
   * - T18
     - placement density 0.30, sweep flags out of the west fence, C2 views
     - clock trees; global route stopped during its extra iterations
     - -176.1 (estimate)
     - -2,248.7
     - 10.0 (FF)
     - not known
     - not run
     - 3,429 (top cells)
     - same record
   * - T19
     - T18 placement with the views of the routed partition (F1)
     - clock trees and timing repair, propagated clocks
     - -160.9 (placement wires)
     - -1,881.9
     - 10.0 (FF)
     - not run
     - not run
     - not recorded
     - same record
   * - T20
     - ECO round on T12 with its sign-off parasitics, reworked stage
     - repair done, detailed route stopped (DRT-0206)
     - -429.9 (from -1,198.9)
     - -10,493.0
     - 10.0 (FF)
     - not run
     - 58 router markers when stopped
     - not recorded
     - same record
