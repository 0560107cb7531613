ecc_part second full pass
=========================

These runs took the partition on the RTL of commit 5286852 from synthesis
through placement, the clock tree and routing with the make targets, in a
checkout of its own with an empty build folder (runs P11 and after in
``runs/index.rst``). The RTL carries the code changes of review findings
R24 to R29 and two timing changes that the first pass called for. Synthesis
now keeps the partition's ports as buses.

RTL changes from the first pass
-------------------------------

The worst setup path of F1 and C5 ran from ``dfi_cmd_ready`` through five
levels of command selection to the clock gate enables of ``dfi_wrdata`` and
the second write half. The gearbox now works out its choice for both
outcomes of the handshake from registered state (the presented command
accepted, or no command presented), and ``dfi_cmd_ready`` only selects
between them. The choices are the same in every cycle.

The largest group of failing endpoints after C5 (199 of 414) was the write
data of the nine register files. Their data selects depended on the BIST
write decode of one register, ``bist_op_q``, which fanned out across the
whole partition through three buffers. Each BIST collar now registers its
own decoded write, read and address from the partition's BIST port, so the
decode starts at a flop beside its macro. The operation still takes effect
in the same cycle, and 72 flops were added.

=========================================  ============  ============
figure                                     P10 and C5    P11 and C6
=========================================  ============  ============
cells after synthesis                      44,365        44,420
flops                                      9,500         9,572
start utilization                          53.86%        53.85%
placement WNS at SS (ps)                   -27.0         -12.5
placement TNS at SS (ps)                   -130          -52
WNS at SS after the tree (ps)              -239.3        -221.5
WNS at SS after the clock stage (ps)       -91.0         -48.7
TNS at SS after the clock stage (ps)       -12,363       -261
hold buffers in the clock stage            5,312         4,888
worst register clock pin slew, SS (ps)     118.1         63.1
=========================================  ============  ============

.. image:: ecc_part_clock_c6.png
   :alt: Partition after its clock stage, run C6
   :width: 240

After C6 the worst paths still start at ``dfi_cmd_ready``. Synthesis kept
four gates between the ready input and the encoded line's clock gate
enable in ``rmw_pipe`` (-48.7 ps), and the tracker's free and parked entry
selects follow (-35.2 ps and up)::

   420.0  761.8 ^ input external delay
          792.0 ^ input8178/Y (BUFx12f_ASAP7_75t_L)
          879.9 ^ u_gearbox/_15045_/Y (AND4x1_ASAP7_75t_L)
          911.0 ^ u_gearbox/_15064_/Y (OA211x2_ASAP7_75t_L)
          937.1 ^ u_gearbox/_15065_/Y (OR2x2_ASAP7_75t_L)
          960.4 ^ u_gearbox/_15077_/Y (AND2x4_ASAP7_75t_L)
          992.4 ^ u_pipe/_13124_/Y (OA21x2_ASAP7_75t_L)
         1028.7 ^ u_pipe/u_encoded_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
   -48.7   slack (VIOLATED)

Global route (G6)
-----------------

The global route had no overflow before or after its repair, which now
includes slew and capacitance repair on the routed estimates:

.. code-block:: text

   [17:28:16] ecc_part: global route overflow 0
   [17:28:46] ecc_part: after global route: wns_slow_ps -78.1 hold_slow_ps -18.2 wns_fast_ps 176.1 hold_fast_ps -29.4 tns_ps -19048.8
   [17:39:45] ecc_part: global route overflow 0
   [17:40:08] ecc_part: after repair: wns_slow_ps -41.3 hold_slow_ps 11.1 wns_fast_ps 190.5 hold_fast_ps -3.2 tns_ps -643.1

The route after repair reads hold at FF 3.2 ps short, which is left to the
ECO stage on the extracted layout.

Detailed route (R3)
-------------------

The router took G6 down quickly at first, but needed far more iterations
than R2 for its last markers. Its count after each iteration:

==========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===
iteration   0       1      2      3      5      10   15   20   27   33   43
markers     24,891  7,032  6,640  1,732  1,354  556  67   55   5    1    1
==========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===

From the 34th iteration on, one marker was left, and each iteration took up
to 10 minutes. The route was still running after 3 hours 40 minutes on four
cores, so the final stage, the ECO round and the partition's whole sign-off
run on the frozen RTL did not run in this pass. The location and kind of the
last marker were not read, since the router writes its report only at the
end. The routing stage now stops the router after 30 iterations and leaves
the remaining markers to the ECO stage's route, which works on every
violation left by the first route.

Not run or not checked
----------------------

- The final stage, the timing of each mode at SS and FF with extracted
  wires, the GDS, the shift simulation on the final netlist and the whole
  sign-off run, all of which wait for a routed database.
- The ECO round on this route.
- Views of the frozen partition for the top, which is still routed on the
  views of F1.

Detailed route with the iteration limit (R4)
--------------------------------------------

``make ecc_part-final`` ran on G6's inputs with the routing stage that stops
the router after 30 iterations. The global route and its repair gave the
same figures as G6. The detailed route took 3 hours 9 minutes on four cores
(slower than R3 over the same iterations, with other runs on the other
cores) and ended with 5 markers on M3, 3 metal spacing and 2 shorts:

==========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===
iteration   0       1      2      3      5      10   15   21   23   27   30
markers     24,891  7,032  6,640  1,732  1,354  556  67   13   7    5    5
==========  ======  =====  =====  =====  =====  ===  ===  ===  ===  ===  ===

The extracted route read, before the ECO round::

   [02:52:19] ecc_part: routed: wns_slow_ps -85.7 hold_slow_ps -10.2 wns_fast_ps 173.6 hold_fast_ps -19.4 tns_ps -4131.1

ECO round on R4 (E5)
--------------------

The ECO stage ran on R4 within the same ``make ecc_part-final``. Its repair
changed 1,214 nets and cut 194 more on a pin, and its route took them from
3,524 markers to none in 44 iterations, with one marker left from the 35th
to the 42nd. The route took 2 hours 27 minutes, and the whole round 2 hours
39 minutes. Swapping 94 cells to their faster twins then regained setup::

   [05:25:50] ecc_part: after the ECO route: wns_slow_ps -86.5 hold_slow_ps 9.0 wns_fast_ps 173.3 hold_fast_ps 2.9 tns_ps -4239.5
   [05:27:50] ecc_part: after 94 swaps: wns_slow_ps -45.8 hold_slow_ps 9.0 wns_fast_ps 182.4 hold_fast_ps 2.9 tns_ps -310.5
   FAIL ecc_part: 1 endpoints miss setup after the ECO and did not before, for example {u_intake/write_fetch_pointer_q[0]$_SDFFE_PP0P_/D}

==================================  ==========  ===========  ==========
figure                              R4          E5 routed    E5 swapped
==================================  ==========  ===========  ==========
setup WNS at SS (ps)                -85.7       -86.5        -45.8
setup TNS at SS (ps)                -4,131.1    -4,239.5     -310.5
endpoints missing setup             234         242          17
hold at SS (ps)                     -10.2       9.0          9.0
hold at FF (ps)                     -19.4       2.9          2.9
router markers                      5           0            0
==================================  ==========  ===========  ==========

The round stopped on its own check, because one endpoint that met setup
before it now misses by 0.2 ps (``u_intake/write_fetch_pointer_q[0]``,
1,221.0 ps of arrival against 1,220.8 ps required). So it saved no
``eco.odb``, and the final stage, the views and the whole sign-off run did
not follow from it. The check stays as it is. The round needs a step that
repairs endpoints that its own changes took below zero.

The worst paths after the swaps are the known ones, from ``dfi_cmd_ready``
into the tracker's free selects (-45.8 ps) and into the encoded line's
clock gate (-36.9 ps), then from the tracker's allocated address into the
gearbox's return gates (-31.4 ps).

Final stage from R4 and its whole sign-off run (F2, S3)
-------------------------------------------------------

Because E5 saved no database, the final stage was run in a copy of the
build on R4 itself (``make ecc_part-final ECC_PART_FINAL_SOURCE=route``, 3
minutes), and ``signoff run signoff/ecc_part.toml -j 4 --record`` ran whole
on it. This is the first whole sign-off run of the partition on the frozen
RTL. It has neither the ECO round's repairs nor its routing, so its timing
and its five router markers are those of R4. It took 76 minutes on four
cores and ended::

   SIGNOFF FAIL ecc_part (not signed off): 19 passed; failed: gatesim, structure, routing, power, lvs, clocks, record; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults


===========  ======  ==================================================================
check        result  figure or cause
===========  ======  ==================================================================
drc          PASS    40 of 198 windows, 19,164 markers in 13 stock rules not judged
lvs          FAIL    1 short, VDD to ``u_mode_table`` nets on M3 (R4's router markers)
routing      FAIL    R4's 5 markers: 3 metal spacing and 2 shorts on M3 by ``u_mode_table``
slack        OPEN    setup -106.4 ps at SS (``bist_op[0]`` into a collar's write flag, 277 endpoints, 5.83 ns), hold -18.4 ps at FF (116 endpoints)
electrical   OPEN    216 slew misses at SS, worst 553 ps at ``u_mode_table`` gate inputs
ir           OPEN    0.90% on VDD and 0.88% on VSS against the partition's 0.4%
power        FAIL    every item passed, since the netlist now links under the RTL's bus ports, so its pending row had nothing to hold
gatesim      FAIL    as power
structure    FAIL    as power, since the [[allow]] entry covers ``test_mode``
mutants      PASS    2 of 2 items
clocks       FAIL    port-register skew 54.5 ps at SS against 46.85 ps, ``u_pipe/sch_rsp_tag[7]``, 1 of 3,774
record       FAIL    as power; 17 figures written to runs/signoff.csv
===========  ======  ==================================================================

Equiv, rtl, crossings, bench, coverage, macros, grid, placement, corners,
parasitics, sdc, constrained, exceptions and goals passed too. The shift simulation on F2's netlist passed
(16 of 16 chains) and the SLVT share is 0% of 54,802 cells. The four
pending rows that had nothing left to hold are now removed.

The IR drop is new, since S1 could not run the step. The partition's own
share of the 3% is 0.4%, and F2 reaches more than twice that, with its
worst VDD point on a register file of the south row and its worst VSS
point at an input buffer by the south edge. The grid inside the partition
needs more straps there.

Swap stage on E5's rerouted round (E6, E7)
------------------------------------------

The ECO stage is now split in two. ``eco.tcl`` repairs, reroutes and saves
``eco_routed.odb`` with the list of endpoints that missed setup before it,
and ``eco_swap.tcl`` swaps the cells of setup misses to a faster flavour
and saves ``eco.odb``. The swap stage reads the SLVT views, so a cell can
go one flavour further than LVT, where E5 had stopped. E6 and E7 ran the
swap stage on E5's ``eco_routed.odb`` and SPEF in the same build folder
(tree of f847eda and daa02bd). The rerouted round was not run again,
since the split leaves every step before its save as it was.

E6 showed two faults of the stage. The global router's callback, which
the swaps need to avoid a crash in ``addDirtyNet``, removed the wires of
every net on a swapped cell, and the final stage stopped on them::

   FAIL ecc_part: 186 nets have no wires, for example _03_ _04_ _05_ _15_ _28_

The 186 nets are exactly the nets of the 70 swapped cells. The stage now
writes its swaps to a list and applies them to ``eco_routed.odb`` in a
second session without the router, which checks that every signal net
still has its wires. E4's ``eco.odb`` was saved the same way and was never
finished, so it was not checked.

E6 then read +0.1 ps at SS, and the final stage read -20.3 ps on the same
wires. The constraints measure the mean clock arrival for the port budgets
when they are read, and the stage had read them before the SPEF, so the
tree was measured without its wires and every input port had 21 ps more
(359.5 ps of clock latency at the port against 380.7 ps). Timed at SS
alone with the SPEF read before the constraints, E6's database gave the
final stage's -20.3 ps, and with the SPEF read only after them, +0.1 ps.
Both ECO stages now read the SPEF around the constraints, as the final
stage and the abstract do. E5's rerouted round was timed the old way, so
its figures above are 20 ps too good on paths from input ports.

E7 is the corrected swap stage::

   [08:25:44] ecc_part: after the ECO route: wns_slow_ps -107.0 hold_slow_ps 9.0 wns_fast_ps 156.6 hold_fast_ps 4.3 tns_ps -5926.0, 286 endpoints miss setup
   [08:27:25] ecc_part: after 96 swaps: wns_slow_ps -15.8 hold_slow_ps 9.0 wns_fast_ps 182.0 hold_fast_ps 4.3 tns_ps -15.8, 1 endpoints miss setup, 96 of 55412 cells are SLVT
   [08:27:29] ecc_part: swapped 96 cells with every wire kept

================================  ===========  ==========  ==========
figure                            E5 routed    E6          E7
================================  ===========  ==========  ==========
SPEF read                         after SDC    after SDC   around SDC
setup WNS at SS (ps)              -86.5        +0.1        -15.8
setup TNS at SS (ps)              -4,239.5     0           -15.8
endpoints missing setup           242          0           1
hold at FF (ps)                   2.9          2.9         4.3
cells swapped to SLVT                          70          96
final stage, func at SS (ps)                   -20.3       -16.5
================================  ===========  ==========  ==========

The one endpoint left is the encoded line's clock gate in ``rmw_pipe``,
fed from ``dfi_cmd_ready`` through six gates that are already SLVT except
an ``AND2x4`` and the gate itself, which the swaps may not touch (ICG
cells are kept out of repair). Its path after the input buffer starts
with an ``AND4x1`` of 66.9 ps. A larger cell there needs new routing, which
the swap stage does not do.


The session that applies the swaps stops without writing ``eco.odb`` when
a signal net has no wires. Run on a copy of ``eco_routed.odb`` with the
wire of ``_03_`` removed, it stopped with
``FAIL ecc_part: 1 nets lost their wires in the swaps, for example _03_``.

Final stage and whole sign-off run on E7 (F3, S4)
-------------------------------------------------

The final stage ran on E7's ``eco.odb`` (3 minutes, then the nine timing
sessions), and ``signoff run signoff/ecc_part.toml -j 4 --record`` ran
whole on it in 67 minutes on four cores. It ended::

   SIGNOFF FAIL ecc_part (not signed off): 22 passed; failed: routing, lvs; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========  ======  ==================================================================
check        result  figure or cause
===========  ======  ==================================================================
routing      FAIL    every item passed; only the pending row, which had nothing left to hold
lvs          FAIL    as routing; the VDD short of R4 is gone
slack        OPEN    setup -16.5 ps at SS in func, capture and bist (``dfi_cmd_ready`` into the encoded line's clock gate, 2 endpoints, 16.9 ps in all); hold met at every corner
clocks       OPEN    port-register skew 54.6 ps at SS against 46.85 ps, ``u_pipe/sch_rsp_tag[7]``, 1 of 3,774
electrical   OPEN    215 slew misses at SS, 42 at TT, 28 at FF, worst 530 ps on one TIELOx1 net
ir           OPEN    0.90% on VDD and 0.93% on VSS against 0.4%
===========  ======  ==================================================================

DRC (40 of 198 windows, 19,201 markers in 13 stock rules not judged),
equiv, crossings, sdc, gatesim, power, mutants, coverage, bench and the
rest passed. The shift simulation on F3's netlist passed (16 of 16
chains), and the SLVT share is 0.17% (96 of 55,412 cells). The pending
rows of routing and LVS are removed.

==========================  ===========  ===========
figure                      S3 on F2     S4 on F3
==========================  ===========  ===========
setup WNS at SS (ps)        -106.4       -16.5
setup TNS at SS (ps)        -5,830       -16.9
hold at FF (ps)             -18.4        4.3
slew misses at SS           216          215
router markers              5            0
IR drop, VDD and VSS (%)    0.90, 0.88   0.90, 0.93
power (mW)                  87.94        88.07
==========================  ===========  ===========

The port-register skew and the slew misses are those of R4's tree and
placement, which E7 keeps. The remaining setup path, the skew, the tie
net and the grid are the targets of the rebuild from P12.
