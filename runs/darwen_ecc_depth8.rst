darwen_ecc on the depth-8 partition (run T34)
=============================================

T34 is the first top built on the depth-8 partition, F7 of run M3. It ran
in M3's clone after the partition's sign-off, from the partition's views
through the final stage, on six threads (cores 8 to 13). The die is 971.352
by 214.650 um (208,502 um2 against the outline goal of 213,000), with
partitions of 99.36 by 179.28 um and channels of 9.936 um.

The top's clock stage stopped
-----------------------------

The first attempt (in run M3b, at commit 4074630) stopped in the clock
stage::

   FAIL darwen_ecc clock: chain scan_out[0] holds a block (u_part0), and only chains of flops are reordered

Commit 791d6e4 rewrote the chain order for the partition, where it cuts
the chains again along the clock branches and needs chains of flops alone.
The top's clock stage sources the same script, and its chains pass
through the partitions and hold two lockup latches. The top's stamp did not
list the chain scripts, so no top run had read the new one. The top now
keeps the order by leaf within runs of flops that built T32, in a script
of its own (``flow/scan_reorder_runs.tcl``, commit a65e767), and its clock
stamp lists the chain scripts. The top stages ran again from the floorplan
at that commit::

   [19:55:02] darwen_ecc clock: reordered 7 runs: leaf changes 1299 to 474, chain wire 7.13 to 8.63 mm
   [20:02:24] darwen_ecc clock: after repair: SS WNS -68.4 ps, TNS -1250.2 ps, hold SS 31.6 ps, FF 10.3 ps
   [20:19:38] darwen_ecc clock shift: every scan port meets shift hold at both corners

Route and ECO round
-------------------

Global route found no congested gcell, and at most 547 wires cross the
north strip against 819 tracks. The detailed route left no marker after
48 minutes::

   [20:34:41] darwen_ecc route: SS after global route and repair: WNS -107.7 ps, TNS -2293.5 ps, hold FF 10.0 ps
   [21:22:43] darwen_ecc route: detailed route left 0 markers

The ECO round found the partition clock pins 13.4 ps apart at SS, west
latest, as in T32. It put delay cells ahead of the four eastern pin
drivers and left no router marker, but the smallest delay cell adds about
16 ps at SS and the driver's other threshold flavour about 6.5 ps, so
partitions 4 and 5, which were 9.7 and 9.2 ps early, came out 6.5 and 7.0
ps late::

   [21:30:18] darwen_ecc eco: routed: partition clock pins at slow 272.3, 271.7, 264.4, 263.6, 262.6, 263.1, 259.4, 258.9 ps, spread 13.4 ps
   [22:07:47] darwen_ecc eco: after the round: partition clock pins at slow 272.3, 271.7, 271.3, 270.4, 278.7, 279.1, 275.7, 275.1 ps, spread 8.7 ps
   [22:07:47] darwen_ecc eco: after the round: SS WNS -54.6 ps, hold FF 10.2 ps, 1 slew misses
   FAIL darwen_ecc eco: the partition clock pins still spread over 8.7 ps at SS

The round stops on its own aim of 5 ps and does not save ``eco.odb``. Its
routed database is still the best one, so the final stage and everything
after it took it (``FINAL_SOURCE=eco_routed``). The stage gives a pin a
delay cell once it is more than 9 ps early, and its choice then never
drops the cell again. A pin 9 to 11 ps early comes closer with the driver's
flavour alone, which would have left about 6.6 ps of spread here, still
over the aim. The balance needs a finer step than the kit's smallest
buffer, and that is open.

Final stage
-----------

::

   [22:26:02] darwen_ecc final timing: SS WNS -77.7 ps, TNS -1459.0 ps, hold SS 31.2 ps, FF 10.1 ps

The worst paths are the scheduler valid inputs into every partition, for
example ``sch2_req_valid`` into ``u_part2`` at -77.7 ps. The input's
budget counts from a top register clocked at 657.0 ps at SS with the late
derate, while the partition's pin is clocked at 253 ps with the early
derate and asks 166.9 ps of setup through its abstract. The partition met
that input with no margin after its swap stage (F7), and its own analysis
counts the 375 ps budget from its own registers. At the top the path also
crosses the top's input buffer and wire (about 27 ps), and the two clock
paths share only the trunk's root, so the 5% derates act on about 500 ps
of each. The partition's budget for these inputs leaves no room for that,
and this is the cause to fix, not the trunk.

=====================================  ==========  ==========
figure                                 T32 on F5   T34 on F7
=====================================  ==========  ==========
die (um)                               992.1 x     971.4 x
                                       214.7       214.7
setup WNS at SS after global route     -73.1       -107.7
and repair (ps)
router markers after detailed route    0           0
partition clock pins apart at SS,      20.1        13.4
routed (ps)
after the ECO round (ps)               4.0 (T33)   8.7
final setup WNS at SS (ps)             -49.5       -77.7
final setup TNS at SS (ps)             -918.1      -1,459.0
final hold at FF (ps)                  4.3         10.1
=====================================  ==========  ==========

Not checked here
----------------

The sign-off run, flat timing, the shift simulations and the gate-level
BIST run on T34 are recorded in the release record. The figures rest on
the macros' typical-only views and are estimates.

.. image:: darwen_ecc_route_t34.png
   :alt: T34 routed, the eight partitions under the north strip, the west zone and the fuse keep-out at the north-east corner
