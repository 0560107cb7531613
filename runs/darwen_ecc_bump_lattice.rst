darwen_ecc on one 50 um bump lattice (T36, S20)
================================================

The top's bumps had given each rail its own 50 um lattice, VDD 25 um from
VSS, so the pads stood on a 25 um checkerboard with 75 sites per rail,
twice what a 50 um grid holds. From commit 433e9c5 the pads lie on one 50
um lattice with the rails alternating along rows and columns, 38 VDD and
37 VSS sites on the 971.352 by 214.650 um die, and M9 comes in VSS and VDD
pairs every 12.5 um so that each pad lands on its own rail and the current
spreads north and south. T36 built the top on the views of F8 (run M6) in
M6's clone at d25c9dd, on eight threads, and S20 judged it.

Flow
----

The ECO round's balance of the partition clock pins now keeps a pin early
rather than move it past the latest one (46e25ba). T35, an earlier trial on
the views of M5's clock stage, ended its round 5.8 ps apart and saved no
eco.odb. In T36 the round met its own 5 ps aim:

.. code-block:: text

   [10:10:03] darwen_ecc eco: routed: SS WNS -19.4 ps, hold FF 9.8 ps, 3 slew misses
   [10:21:44] darwen_ecc eco: after the round: partition clock pins at slow 266.3, 265.5, 263.3,
     264.0, 265.6, 265.8, 267.4, 265.1 ps, spread 4.1 ps
   [10:21:44] darwen_ecc eco: after the round: SS WNS -19.2 ps, hold FF 10.2 ps, 0 slew misses
   [10:23:00] darwen_ecc final timing: SS WNS -40.4 ps, TNS -749.2 ps, hold SS 29.6 ps, FF 10.2 ps

Detailed routing left 0 markers in 16 minutes, and the round's repair
removed the 3 slew misses, so the final stage took eco.odb.

Sign-off run S20
----------------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1161 s
           note: static, with ideal supplies: VDD at the 190 points of power.sources; VSS at the 185 points of power.sources
   FAIL  electrical   25 of 26 items passed, 557 s
           fail pending/*: nothing fails under the pending row darwen_ecc:electrical: remove the row
   OPEN  slack        69 of 72 items passed, 558 s
           fail setup/func/SS: -0.021045 ns (at least 0), sch1_req_valid to u_part1/sch_req_valid; 24 of 14620 endpoints miss
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL darwen_ecc (not signed off): 25 passed; failed: electrical; open: slack, levels

.. list-table:: Top before and after
   :header-rows: 1

   * - Figure
     - T34 on F7, S16
     - T36 on F8, S20
   * - bump sites
     - 75 VDD, 75 VSS
     - 38 VDD, 37 VSS
   * - static IR drop, worst rail
     - 1.48%
     - 0.49% (3.46 mV)
   * - setup at SS
     - -56.3 ps on 24 endpoints
     - -21.0 ps on 24 endpoints
   * - hold at FF
     - met
     - 9.7 ps
   * - slew misses
     - 1
     - 0

Electrical failed only on a stale pending row, which is removed. Levels
was judged while the partition's own runs S18 and S19 (both SIGNOFF PASS)
were still running, so it found no partition run for the GDS. Without that
run the power check has no figure for the partitions, and it counted only
the top's own cells (14.87 mW, against about 720 mW for the block). The
0.49% of S20 is therefore the drop of those cells alone, and it does not
judge the grid. Flat timing was not run on T36 and F8.

IR drop with the partitions counted (IR2, S21, S22)
---------------------------------------------------

IR2 ran the power, IR and levels checks alone on T36 after S18 and S19 had
ended, and S21 then ran the whole sign-off, both at 9d185ac. Levels now
finds the partition's release run, and the power check counts every copy at
that run's 88.12 mW:

.. code-block:: text

   PASS  power        5 of 5 items passed, 198 s
           note: each ecc_part counts with the 88.12 mW of its own run
   PASS  ir           2 of 2 items passed, 743 s
   drop/VDD  1.864 % (at most 2), 13 mV at u_part6 (760.896, 94.317)
   drop/VSS  1.8703 % (at most 2), 13.1 mV at u_part5 (651.6, 93.933)
   levels    ecc_part: build/signoff/ecc_part.release/report.json says PASS
   figures: power_mw=719.87

.. list-table:: Block grid's drop
   :header-rows: 1

   * - Figure
     - T34 on F7, S16 (75 sites per rail)
     - T36 on F8, S20
     - T36 on F8, S21
   * - block power counted
     - 721.7 mW
     - 14.87 mW (top cells only)
     - 719.9 mW
   * - worst rail
     - 1.48%
     - 0.49% (VDD)
     - 1.87% (VSS; VDD 1.86%)

With half the feed points of the checkerboard, the drop rose from 1.48% to
1.87%. It stays inside the block grid's 2.0% on both rails, and with the
partition's 0.36% the sum is 2.23% against 2.4%, so the grid was left as
it is. The worst points lie inside partitions 5 and 6, at y = 94 um.
S21 gave the same drop and passed levels' partition item, but failed
levels on the pending row that S20 had left, which nothing failed under any
more. With the row removed (signoff/pending as committed in 23ff17e), S22
ran the whole sign-off again at 9d185ac on the same layouts:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1099 s
   PASS  drc          3 of 3 items passed, 6497 s
   PASS  clocks       35 of 35 items passed, 7381 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  slack        setup/func/SS: -0.021045 ns (at least 0), sch1_req_valid to u_part1/sch_req_valid
   SIGNOFF OPEN darwen_ecc (not signed off): 27 passed; open: slack

The block's one open check is the setup miss on the partitions' control
inputs, whose pending row gives the cause.
