Release 1.0
===========

Release 1.0 is declared at commit 138af52, whose RTL, constraints and flow
built its layouts. The commits after it add only records and documents. It
is not signed off: the
partition's sign-off is open on its clocks check alone, and the block misses
setup at SS on the scheduler valid inputs, one slew limit, and the levels
check that needs a signed-off partition. The hand-off views are cut from the
best routed databases, the partition F7 and the block T34 of run M3.

The clean-checkout run
----------------------

Run M3 is one clone of the repository in which ``make signoff`` built both
levels. It started at commit 791d6e4 and was pulled forward twice as
faults turned up, always in the same build folder, so that every stage
whose inputs did not change was kept, as the content stamps intend:

=====================  ============  =============================================
stages                 commit        what was built
=====================  ============  =============================================
partition synthesis    791d6e4       P19, C15, G14, R9, E14 and F7 (13:36 to
to final stage                       17:00 on eight threads)
partition final        4074630       the final stage again for the shift
stage and sign-off                   constraints of 266f109, then S14 with
                                     ``--record``
top, floorplan to      a65e767       T34, after the top's clock stage stopped
ECO round                            at 4074630 on the new chain order
top final stage,       a65e767 with  the top bump feed points of 530b56a, with
sign-off steps and     530b56a       the ECO round's routed database as the
hand-off                             final stage's source
=====================  ============  =============================================

The inputs of every stage are the same at 138af52 as where the stage was
built, which the stamps show, so a clean checkout of 138af52 with
``make signoff FINAL_SOURCE=eco_routed`` rebuilds the same databases at the same thread counts
(eight for the partition, six for the top). Commit c6398dd, which changes
the partition's clock stage, is held out of the release, and run M4 builds
it.

The top's ECO round missed its own aim of 5 ps between the partition clock
pins (8.7 ps, record "darwen_ecc on the depth-8 partition"), so it did not
save ``eco.odb``. The final stage took the round's routed database
(``FINAL_SOURCE=eco_routed``), which had no router marker.

Verdicts
--------

The block's run under ``--release`` was not made. Under it every open
item fails, and the block cannot pass its levels check while the
partition's run is open.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - S14, partition, ``signoff run``
     - SIGNOFF OPEN, 26 passed, open: clocks
   * - S15, partition, ``signoff run --release``
     - SIGNOFF FAIL, 27 passed, failed: clocks
   * - S16, block, ``signoff run``
     - not ended at this commit: 19 passed, open: slack, electrical; DRC, clocks, sdc, exceptions and levels still running
   * - block, ``signoff run --release``
     - not run

::

   SIGNOFF OPEN ecc_part (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL ecc_part (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's scripts
---------------------

==========================================  ========  ==================================================
script                                      result    figure
==========================================  ========  ==================================================
floorplan and chain check (partition)       pass      53.91% of the core, 16 chains of 570 to 571 flops
SLVT share                                  pass      partition 0.24% (132 of 54,160), top 0% (31,464)
channel widths                              pass      widest of 17 channels 11.48 um
shift simulation, partition                 pass      16 chains of 570 to 571 stages
shift simulation, block                     pass      all 132 chains, 570 to 787 stages
four-state run                              pass      541 core edges, no unknown control output
gate-level BIST (H2)                        pass      10,394 cycles on the final netlists of both levels
flat timing (FT33)                          fail      setup -86.5 ps at SS on 403 endpoints, hold met
==========================================  ========  ==================================================

Flat timing by mode and corner:

=========  ==========================  ==========================
mode       SS (setup, hold)            FF (hold)
=========  ==========================  ==========================
func       -86.5 ps on 403, +13.2 ps   +2.4 ps
capture    -86.5 ps on 403, +13.2 ps   +2.4 ps
shift      +654.8 ps, +18.7 ps         +2.4 ps
bist       -86.5 ps on 403, +13.2 ps   +2.4 ps
=========  ==========================  ==========================

The setup misses at SS in func, capture and bist are all on paths from the block's scheduler and DFI
inputs into the partitions' first clock gates and registers, led by
``dfi5_rddata_valid`` into ``u_part5/u_gearbox/u_first_gate`` (-86.5 ps),
for the cause that the block's own run finds (record "darwen_ecc on the
depth-8 partition"). Register paths from the top into the partitions keep
11.5 ps at SS. Hold is met in every mode at both corners, and the bus
inputs' 20 ps minimum in the partition's constraints holds with 2.4 ps to
spare at FF (FT32 on M1's layouts missed hold by 10.0 ps).

Open items
----------

Every row of signoff/pending at release, with its figure:

- ``ci_time``: the landing's CI run on 0b6f6b0 took 31 minutes (1,862 s), and make -j4 ci took 52 minutes on a clean clone of d49412e on three cores beside an eight-thread flow run, both against the 20 aimed at; the partition's global placement (15 minutes of its 24 on eight threads in M3, timing- and routability-driven) leads the longest chain; after the top's early run moved onto views from the partition's floorplan and its shift budgets replaced the false paths (commit 4533af8; the top's early run then ran beside the partition's placement, whose 39 minutes on those cores are now the longest chain); before: 56 minutes on four cores beside other runs (0c6805c), 60 on four (a9c696a), 41 on seven (117ca73), 38 on eleven (2e6532b), 45 on seven (aefc32e), all against the 20 aimed at
- ``block_aspect``: the die is 971.352 x 214.650 um on the depth-8 partition (T34), 4.5 times as wide as tall against about six, because the partition's macros stand in side columns (review finding R17); the area, 208,502 um2, meets the outline goal of 213,000
- ``darwen_ecc_route``: the top's ECO round on T34 balanced the eight partition clock pins from 13.4 to 8.7 ps apart at SS, over its own aim of 5 ps, because the kit's smallest delay buffer adds about 16 ps and the driver's other threshold flavour about 6.5 ps, and a pin 9 to 11 ps early took a cell where the flavour alone would have come closer; the round therefore saved no eco.odb, and the final stage took its routed database (FINAL_SOURCE=eco_routed); T33 on T32 reached 4.0 ps; the cause of the skew, the western trunk branch climbing to an M6 track at the top of the strip, is not fixed at the route stage
- ``ecc_part:clocks``: port-register skew at SS is 68.2 ps against 46.85 (58.8 ps at TT, 53.6 ps at FF), 56 of 3,757 port registers over, all late: the BIST collar registers of the write buffer macros, bist_expected_q and the gearbox return pointer, on leaves of one long level-2 clock net of the register tree along the macro column (clkbuf_2_0_0_clk_regs, 45.7 fF, 96 to 106 ps from its output to the leaf outputs); clock-pin slew at TT is 60.7 ps against 60 on 4 of 9,248 pins, the worst u_pipe/sch_rsp_rdata[462] (F7 of run M3, sign-off runs S13 and S14, where clocks is the only open check); F6 passed both (S12)
- ``darwen_ecc:slack``: setup at SS misses by 56.3 ps in func, capture and bist on 24 endpoints (0.95 ns in all), the eight sch*_req_valid, dfi*_cmd_ready and dfi*_rddata_valid inputs into the partitions (T34 on F7, sign-off run S16); the partition meets these inputs with no margin after its swap stage, while at the top the path also crosses the top's input buffer (about 27 ps) and the two clock paths share only the trunk's root, so the 5% derates act on about 500 ps of each; the partition's budget for its scheduler and DFI inputs leaves no room for the top's share; T32 on F5 missed by 47.4 ps (S11)
- ``darwen_ecc:electrical``: 1 pin over the 320 ps slew limit, wire26541/A at 458.7 ps at SS, 451.3 ps at TT and 448.2 ps at FF (T34, S16): a repair buffer in the north strip at x 271.9 um fed by its twin in the south band through the 170 um channel between u_part1 and u_part2 with no repeater between; T32 had 1 pin at 358 ps at SS (S11)
- ``darwen_ecc:levels``: the partition's whole run on the GDS that the top uses (S14 on F7) ended in SIGNOFF OPEN on its clocks check, so the top cannot pass levels until the partition signs off (S16)
- ``flat_timing``: flat timing on the release's layouts (T34 with F7, run FT33) misses setup at SS by 86.5 ps in func, capture and bist (TNS -14.4 ns, 403 endpoints), all on paths from the block's scheduler and DFI inputs into the partitions' first clock gates and registers, led by dfi5_rddata_valid into u_part5's gearbox clock gate; the partition meets those inputs with no margin and the top's input buffer and the derates on the unshared clock paths take the rest (the cause of darwen_ecc:slack); register paths from the top into the partitions keep 11.5 ps; hold is met in every mode at SS and FF (+2.4 ps at FF, where FT32 on M1's layouts missed by 10.0 ps), and shift is met; FT32 missed setup by 77.9 ps

Hand-off
--------

``make handoff`` ran on the final databases in M3's clone at 5393313, the
release's flow with the top's bump points (run H2). It wrote 32 files with
their checksums: both GDS, both scan-inserted netlists, SPEF at each
corner, the partition's and the block's LEF and Liberty at SS, TT and FF,
SDC by mode for both levels, the chain definitions in STIL with their
tables, and the TAP description in IEEE 1687 ICL::

   PASS chain definitions: 16 partition chains, 4 top chains and the block's 132 chains
   PASS TAP description: build/handoff/darwen_ecc/darwen_ecc_tap.icl agrees with rtl/top/jtag_tap.sv and rtl/top/mbist_ctrl.sv
   PASS abstract compare SS: 9 arcs read from the model and timed flat

The block's chains hold 930 lockup latches, 116 in each partition and 2 at
the top. The chain definitions stopped at first on block chain 0, whose
latches sit inside ``u_part0``, because the script compared them with the
top's own count alone. Commit 138af52 counts the partition's latches too,
and a wrong count still stops it. The block Liberty agrees with flat
timing of both netlists within 8.9 ps on nine arcs at each corner. The
scheduler inputs' setup arcs are up to 8.9 ps and the DFI outputs'
clock-to-output up to 3.1 ps on the unsafe side::

   SS|sch7_req_valid setup|-72.0|-63.1|-8.9
   SS|dfi0_cmd_valid clock to output|927.0|930.1|-3.1
   SS|clk insertion max|652.6|653.2|-0.6

The gate-level BIST run (``make gate-level-bist``, the block bench's BIST
run from the TAP on T34's netlist with F7's netlist in all eight places)
passed in 10,394 cycles from one start state::

   [23:06:30] gate-level BIST: bist_cycles 10394 against at most 20000
   PASS gate-level BIST: bist on the final netlists, bist_cycles 10394

The views rest on the macros' typical-only Liberty and the behavioural
macro models, so their timing and the BIST figures are estimates.
