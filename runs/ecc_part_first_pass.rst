ecc_part first full pass
========================

These runs took the partition on the RTL of commit 12bd3da from synthesis
through placement, the clock tree, routing and the final stage with the make
targets, in a checkout of its own with an empty build folder (runs P9, C2 and
the rows after them in ``runs/index.rst``). Trials that decided how the clock
stage is built ran on the placement of run P7 and are described first.

Placement with a north channel (P9)
-----------------------------------

The trial routes G4 and R1 had overflowed in the corner between the mode
table RAM and the north edge, where the register, error and BIST bus pins
stand with their port and hold buffers. The macro columns now end 8.64 um
below the core's north edge, with 2.16 um left at the south edge as before.
The core is 97.20 x 174.96 um instead of 101.09 x 168.48 um, at the same
utilization.

.. image:: ecc_part_place_p9.png
   :alt: Partition placed with the channel above the macro columns
   :width: 240

=========================  ===============  ===============
figure                     P7 (no channel)  P9 (channel)
=========================  ===============  ===============
start utilization          53.80%           53.88%
WNS at SS (ps)             -31.0            -53.9
TNS at SS (ps)             -127             -461
hold (ps)                  16.3             15.8
cells                      46,526           46,812
global route overflow      0                0
=========================  ===============  ===============

Both rows use estimated wires and ideal clocks. P9's worst path is the
tracker's free-entry select.

Hold repair after the tree
--------------------------

Run P8 had stopped in hold repair at the buffer cap::

   [INFO RSZ-0046] Found 8067 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 10058 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

On the P7 placement with the tree built, 7,471 of the 9,491 scan hops ran
between two different leaf nets of the clock tree, because the chains are
stitched by location before the tree exists and the tree builder clusters
the flops of each clock gate on its own. A hop within one leaf had 15 to 24
ps of hold at FF and never failed, while half of the hops between leaves
had less than 5 ps. The repair margin of 10 ps then took in nearly every
hop.

``flow/scan_reorder.tcl`` now runs after the tree. It keeps each chain's
flops and the first and last flop of every run, and orders the flops in
between leaf by leaf, the nearest leaf next. Chain lengths do not change.
The repair margin is 5 ps over the 8 ps of uncertainty.

============================================  ==========  ==========
figure, clock stage on P9                     C3          C2
============================================  ==========  ==========
scan hops between leaves                      7,499       1,998
chain wire (mm)                               12.82       33.39
TNS at SS after the tree (ps)                 -19,285     -22,215
endpoints failing hold, margin 5 ps           5,901       2,429
hold buffers                                  9,189       5,468
============================================  ==========  ==========

C3 is the same stage without the reordering, stopped after its hold repair.
The longer chain wire costs about 3 ns of TNS before repair, which setup
repair recovers, and saves 3,700 hold buffers.

Clock gates clocked early
-------------------------

After the tree every failing enable check is on a clock gate at the root of
a large branch. The tree builder clocks a gate one subtree ahead of its
registers, so on the P7 placement the gate of ``dfi_wrdata`` was clocked at
189 ps at SS against a register mean of about 340 ps, and its enable, which
follows ``dfi_cmd_ready``, has to meet the gate's 90 ps setup as well::

   u_gearbox/u_wrdata_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)  981.9 1227.4 -245.5 (VIOLATED)
   u_gearbox/g_return[16].u_gate/u_cell/ENA (ICGx1_ASAP7_75t_R) 1059.0 1206.9 -147.9 (VIOLATED)
   u_pipe/u_encoded_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)  969.0 1106.6 -137.6 (VIOLATED)

Two trials on that placement did not go into the flow:

- Splitting every gate of more than 16 registers into copies by location
  (90 gates into 846) left the copies still clocked ahead of the registers
  (181 ps against 357 ps at SS), and the enables, now driving up to 40 gates,
  arrived 200 ps later. WNS after the tree went from -245.5 to -354.1 ps and
  TNS from -19.4 to -131.1 ns.
- Delaying each late gate's clock by buffers, as far as its enable needs and
  its registers' own paths allow (386 BUFx2 ahead of 69 gates), took WNS
  after the tree from -245.5 to -95.4 ps and TNS from -19.4 to -5.7 ns. The
  registers behind the delayed gates then captured late, and 3,381
  functional inputs failed hold, 1,836 of them by more than 20 ps. The
  delay has to be limited by the hold of each gate's own inputs before it
  can be used.

The gates of ``dfi_wrdata`` and of the second write half hold registers that
are loaded in the cycle that ``dfi_cmd_ready`` accepts a write. Commit dfd429d
made those 656 registers load by enable instead, and a placement and clock
stage of that RTL (run C4, which also carried the code changes of review
findings R24 to R29) moved the failure from the two gate enables to the 656
data inputs. The ready input arrives 420 ps into the cycle and then passes
five levels of selection logic before it reaches the enables:

=========================================  ==========  ==========
figure after the clock stage, SS           C2          C4
=========================================  ==========  ==========
WNS (ps)                                   -112.9      -117.2
TNS (ps)                                   -2,644      -69,057
failing endpoints after repair             not read    1,183
=========================================  ==========  ==========

The change was reverted. The selection logic behind ``dfi_cmd_ready`` has to
be split so that the ready input only picks between two precomputed values,
whether the registers are gated or not, and that is left to the next pass.

Clock stage (C2)
----------------

.. code-block:: text

   [10:57:14] ecc_part: after the tree: wns_slow_ps -316.5 hold_slow_ps -85.2 wns_fast_ps 62.7 hold_fast_ps -68.6 tns_ps -22215.1
   [INFO RSZ-0046] Found 2429 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5468 hold buffers.
   [11:22:18] ecc_part: after repair: wns_slow_ps -112.9 hold_slow_ps 11.5 wns_fast_ps 136.5 hold_fast_ps 1.6 tns_ps -2643.6 hold_with_scan_free_ps 5.0 clock_pin_slew_ps 55.6 clock_pins_over_60ps 0 cell_area_um2 8141.8

The worst paths after repair are the enables of the ``dfi_wrdata``, second
half and encoded line gates (-112.9, -100.8 and -93.0 ps), then the
tracker's free and parked entry selects (-90.9 ps and up). The worst
register clock pin slew is 55.6 ps at SS. The stage took 26 minutes on four
cores.

Global route (G5)
-----------------

With the channel above the columns the first global route had no overflow,
and neither had the route after repair, where G4 had 713 in the north-west
corner.

.. code-block:: text

   [11:25:55] ecc_part: global route overflow 0
   [INFO RSZ-0032] Inserted 272 hold buffers.
   [11:37:25] ecc_part: global route overflow 0
   [11:37:56] ecc_part: after repair: wns_slow_ps -104.5 hold_slow_ps 11.5 wns_fast_ps 148.8 hold_fast_ps -2.1 tns_ps -1570.6

The route after repair reads hold at FF 2.1 ps short, which the ECO stage
repairs on the extracted layout.

Detailed route (R2)
-------------------

The router took G5 to zero markers in twelve iterations and 90 minutes on
four cores, where the congested trial R1 had stopped at 756 markers in the
north-west corner.

==========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===
iteration   0       1      2      3    4    5    6    7    8    9    10   11
markers     23,389  5,922  5,149  530  247  160  136  93   2    1    1    0
==========  ======  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===  ===


Timing ECO (E1)
---------------

The ECO stage extracted R2 and read it at both corners:

.. code-block:: text

   [13:17:17] ecc_part: routed: wns_slow_ps -120.6 hold_slow_ps 6.9 wns_fast_ps 136.2 hold_fast_ps -5.5 tns_ps -5062.2
   [INFO RSZ-0046] Found 209 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 194 hold buffers.
   [13:18:33] ecc_part: rerouting 1893 nets

Legalizing the 194 buffers with every cell free moved enough neighbours that
1,893 nets lost their wires. The stage now locks every unchanged cell around
the legalization, which left 388 nets to reroute. Its detailed route then
stopped in its first iteration::

   INSTTERM: (INST/CELL/TERM/NET) input8200 BUFx2_ASAP7_75t_R Y net8200
   Error: checkConnectivity break, net sch_req_wdata\[192\]
   Segmentation fault

The net is the port buffer of a scheduler input whose cells were not
changed, like the DRT-1231 stops that other ECO rounds on this kit have
met on untouched nets. Destroying the wires of such nets as well is the next
attempt. Until then the final stage can take the routed database
(``ECC_PART_FINAL_SOURCE=route``), which is how run F1 was made, and its hold
at FF stays 5.5 ps short.

Final stage (F1)
----------------

F1 finished R2 without the ECO round: fill, checks, netlist, SPEF, GDS, and
timing of each mode at SS and FF (func also at TT), one session each, with
the extracted wires.

============  =========  =========  =========  ==========================
mode, corner  WNS (ps)   TNS (ps)   hold (ps)  slew and capacitance misses
============  =========  =========  =========  ==========================
func SS       -115.1     -4,841     6.2        537
func FF       138.4      0          -6.0       166
func TT       45.5       0          -0.3       209
shift SS      4,344.1    0          27.4       537
shift FF      4,604.4    0          5.8        166
capture SS    -115.1     -4,841     6.2        537
capture FF    138.4      0          -6.0       166
bist SS       -115.1     -4,841     6.2        537
bist FF       138.4      0          -6.0       166
============  =========  =========  =========  ==========================

The final checks found the placement legal, both supplies whole, no antenna
violation and every signal net routed, and the GDS streamed with the macros
as empty cells. The worst register clock pin slew is 70.2 ps at SS, over the
60 ps that sign-off holds at TT, where it reads 54.9 ps.

The slew misses are nets that the router detoured after the last repair,
for example the scan input of ``u_gearbox/dfi_wrdata[244]`` at 626 ps
against 320 ps and the check generator's inputs at about 485 ps. The route
stage ran setup and hold repair on the global route but no design repair,
which it does now, ahead of the timing repair. Hold at FF is the 5.5 ps that
E1 was to repair.

.. image:: ecc_part_final_f1.png
   :alt: Partition final layout
   :width: 240

The RTL after the review changes (P10, C5)
------------------------------------------

Commit 6704de0 changed the codes, the decode order and the intake's
classification (design review R24 to R29). Its placement and clock stage
ran with the same scripts in a third checkout. The new poison compares and
the PART_CONVERT compare on the intake's input did not show among the worst
paths, which are still the clock gate enables and the tracker's selects.

====================================  ==========  ==========
figure                                P9 and C2   P10 and C5
====================================  ==========  ==========
cells after placement                 46,812      46,992
WNS at placement (ps)                 -53.9       -27.0
TNS at placement (ps)                 -461        -130
WNS after the clock stage (ps)        -112.9      -91.0
TNS after the clock stage (ps)        -2,644      -12,363
hold at FF after the clock stage      1.6         4.7
worst register clock pin slew (ps)    55.6        118.1
====================================  ==========  ==========

C5's worst clock pin slew is at a BIST collar register of regfile 7 and
breaks the 60 ps limit at two pins. Its routing and final stage were not run
in this pass.

Sign-off run (S1)
-----------------

``make ecc_part-signoff`` ran the whole sign-off on F1 in the same checkout,
with the RTL and benches of 12bd3da:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   FAIL  structure    5 of 6 items passed
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR power        0 of 1 items passed
           error run: the final netlist lacks the RTL's ports scan_in, scan_out, sch_req_addr, sch_req_tag, sch_req_wdata and 17 more
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   13 of 25 items passed
           fail slew/func/SS: 537 pins over; worst u_gearbox/dfi_wrdata[244]$_DFF_P_/SI 0.6263 ns (at most 0.32)
   FAIL  slack        61 of 72 items passed
           fail setup/func/SS: -0.11511 ns (at least 0), dfi_cmd_ready to u_gearbox/u_wrdata_gate/u_cell/ENA; 287 of 19864 endpoints miss
           fail hold/func/FF: -0.00601 ns (at least 0), sch_req_wdata[63] to u_intake/skid_line_1[63]$_DFF_P_/D; 55 of 19864 endpoints miss
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 198 windows; --seed draws others

The run ended::

   SIGNOFF FAIL ecc_part (not signed off): 21 passed; failed: gatesim, structure, power, ir, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Clocks (20 of 20, the register clock pin slew included), constrained,
exceptions, sdc, crossings, corners, parasitics, macros, bench, coverage,
mutants, rtl and goals passed as well. The record check failed because
``runs/signoff.csv`` has no row yet, and the run took 51 minutes on four
cores.

Sign-off's slack agrees with the flow's own final timing to the tenth of a
picosecond. The power, IR and gate simulation checks could not run, because
synthesis splits the partition's ports into bits (``splitnets -ports``) and
neither the synthesized nor the final netlist then links under the RTL's bus
ports. That is a synthesis change for the next pass, and it reruns every
stage. The unread ``test_mode`` input is the pin that review finding R23
left without a function. The lock check was N/A in that checkout, which has
no locked files beside it; CI compares the lock.
