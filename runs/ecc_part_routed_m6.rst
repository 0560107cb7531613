ecc_part routed with the new poison value (run M6)
=================================================

Run M6 built the partition from the RTL with the new full-line poison value
(commit c0e2586) and the clock stage of c6398dd, with the block's budgets on
the scheduler and DFI control inputs again (commit 1bd48e2, after run M5
missed a tighter budget, see the record of the control inputs). It ran in
M5's clone, pulled forward to 1bd48e2, from the floorplan on, with eight
threads on cores 0 to 7. Synthesis was kept from M5, whose stamp lists the
same inputs. The stages took 9 minutes for placement, 4 for the clock tree,
8 for global route, 21 for detailed route, 25 for the ECO round and the
swaps, and 10 for the final stage and the timing of every mode.

Clocks
------

The clock stage split the scattered tree nets and moved the port registers'
subtrees as in run G19, and the branch cut added 119 lockup latches to the
chains.

.. code-block:: text

   [08:34:55] ecc_part: slow corner: 3737 port registers, the earliest -38.6 ps from the mean
     at u_pipe/sch_rsp_rdata[47]$_DFF_P_/CLK, the latest +25.0 ps at u_gearbox/dfi_cmd_addr[26]$_DFF_P_/CLK
   [08:37:34] ecc_part: clock pins: worst slew 47.9 ps at u_write_buffer/g_macro[3].u_regfile/u_macro/wclk, 0 over 60 ps
   [09:09:11] ecc_part: 3749 port registers, the earliest 41.6 ps before the mean, 2 more than 40 ps early

On the routed wires the port registers were 41.6 ps early and 23.5 ps late
at most, within the 46.85 ps that sign-off allows (F7: 68.2 ps late). The
ECO round put clock buffers on the two registers more than 40 ps early. The
worst register clock pin in the final stage is 36.7 ps at TT, 46.5 ps at SS
(F7: 60.7 ps at TT).

Timing
------

.. list-table:: M6 by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - placement (P21), estimate
     - -6.1
     - -10.5
     - 16.4 (estimate)
   * - clock tree and repair (C23)
     - 3.0
     - 0.0
     - 4.9
   * - global route and repair (G21)
     - -1.4
     - -1.8
     - -7.3
   * - detailed route (R11), 0 markers
     - -53.6
     - -2,539.7
     - -8.6
   * - ECO round, rerouted (E16), 0 markers
     - -52.0
     - -2,552.5
     - 4.8
   * - 55 SLVT swaps (E16)
     - 0.3
     - 0.0
     - 4.8
   * - final, func and capture and bist (F8)
     - 0.3
     - 0.0
     - 5.2
   * - final, shift (F8)
     - 4,463.7
     - 0.0
     - 8.8

Every mode meets setup at SS and hold at SS and FF with extracted wires,
with no slew, capacitance or fanout miss, and 55 of 53,364 cells are SLVT.
As in M3, setup reads about 50 ps worse on the routed wires than at global
route, and the swaps of the ECO round recover it.

.. image:: ecc_part_final_f8.png
   :alt: Final layout of F8, with the macro columns on the west and east edges

Not judged here: sign-off's own timing, clocks and layout checks, which run
S17 covers.

Sign-off
--------

S17 (at 1bd48e2) passed every check except clocks, which failed only
because nothing failed under the pending row ``ecc_part:clocks`` any more,
so the row was removed. S18 (the whole run, at 44133d0) ended in SIGNOFF
PASS with 27 checks passed, among them clocks (20 of 20 items), slack (72
of 72), DRC, LVS, IR (0.36% against 0.4%), mutants and gate-level
simulation. S19, the same layout under ``--release``, ended in SIGNOFF PASS
with 28 checks passed. Both ran beside the top's run S20 on the same cores
of one machine.
