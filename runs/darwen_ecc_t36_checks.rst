Project scripts on T36 with F8 (FT34, H3)
=========================================

The project's own scripts of `make signoff` ran on the final databases of
the partition F8 (run M6) and the block T36 in M6's clone at 9d185ac, after
the flow had ended: `make -k -j2 signoff-scripts` with the final databases
named for the chains (run H3 for every script but flat timing, run FT34 for
flat timing). Only flat timing fails.

.. code-block:: text

   PASS slvt: 0.10% of 53364 standard cells in ecc_part are SLVT (limit 28%)
   PASS slvt: 0.00% of 31560 standard cells in darwen_ecc are SLVT (limit 28%)
   PASS channels: widest of 17 channels is 11.480 um (limit 12.0 um)
   PASS floorplan/utilization: 53.90% of the core holds the synthesized cells and macros
   floorplan check: all passed
   x_after_reset: PASS
   SCAN SHIFT PASS: 16 chains
   SCAN SHIFT PASS: 132 chains
   PASS gate-level BIST: bist on the final netlists, bist_cycles 10394
   FAIL flat timing func SS: setup WNS -43.9 ps TNS -9571.6 ps, hold WNS 11.1 ps TNS 0.0 ps
   PASS flat timing func FF: hold WNS 0.5 ps TNS 0.0 ps
   PASS flat timing shift SS: setup WNS 657.4 ps TNS 0.0 ps, hold WNS 29.6 ps TNS 0.0 ps
   PASS flat timing shift FF: hold WNS 8.2 ps TNS 0.0 ps

Capture and bist give the same figures as func at both corners, since the
project's constraints set the three modes alike on these paths.

Scan chains
-----------

The chains of the final partition hold 569 to 572 flops (0.52% apart), with
119 lockup latches, against 570 to 571 flops and 116 latches on F7. At
placement the chains of F8 held 570 to 571 flops (floorplan check), so the
chain order after the clock tree moved a few flops between chains. The top's 4 chains
hold 786 or 787 flops with 2 lockup latches. Both shift simulations pass:
the 16 chains of the partition in 772 cycles and the 132 chains of the
block in 987 cycles.

Flat timing
-----------

.. list-table:: Flat timing over both levels
   :header-rows: 1

   * - Figure
     - T34 on F7 (FT33)
     - T36 on F8 (FT34)
   * - setup at SS, func, capture and bist
     - -86.5 ps, 403 endpoints
     - -43.9 ps, 373 endpoints (TNS -9.57 ns)
   * - worst register path into the partitions, setup at SS
     - 11.5 ps
     - 4.6 ps
   * - hold at FF, func, capture and bist
     - 2.4 ps
     - 0.5 ps
   * - shift
     - met
     - met (setup 657.4 ps, hold 8.2 ps at FF)

Every failing endpoint that the report lists lies inside a partition, and
the top's own run S21 misses the same inputs by 21.0 ps through the
partition's Liberty view:

.. code-block:: text

   u_part2/u_gearbox/return_space$_SDFF_PP0_/D               -43.91 (VIOLATED)
   u_part2/u_gearbox/return_pop_pointer_q[4]$_SDFFE_PP0P_/D  -43.45 (VIOLATED)
   u_part1/u_intake/g_skid[0].u_gate/u_cell/ENA              -43.25 (VIOLATED)
   u_part2/u_tracker/entries_in_use[5]$_SDFF_PP0_/D          -43.23 (VIOLATED)

The worst path starts at ``dfi2_rddata_valid``. Flat timing counts the
budgets from the mean clock arrival of the top's 2,977 registers (574.8 ps
at SS), as the top's constraints do. The listed endpoints include register inputs
(the read-return queue's counters, the tracker's count) as well as clock-gate
enables, so taking the enables off the clock gates alone would not close
these paths. The hold minimum at FF is the DFI
read data into u_part5's line buffers (``line_a[260]``, 0.53 ps), about 9 ps
worse than the top's own run reads through the partition view (9.7 ps).

Hand-off views
--------------

`make handoff` on the same databases wrote 32 files with their checksums in
22 minutes on eight threads. The chain definitions and the TAP description
pass their checks. The block Liberty of each corner, compared with flat
timing of both netlists with both levels' parasitics, agrees within 7.2 ps:

.. code-block:: text

   arc (SS)                             model ps    flat ps model-flat
   sch0_req_valid setup                    -86.7      -81.6       -5.1
   sch0_req_valid hold                     435.1      432.4        2.8
   sch7_req_valid setup                    -86.1      -78.9       -7.2
   sch7_req_valid hold                     433.6      429.3        4.3
   ring_in_valid setup                     881.5      881.5       -0.0
   dfi0_cmd_valid clock to output          901.1      901.8       -0.7
   dfi7_cmd_valid clock to output          898.0      899.8       -1.8
   clk insertion min                       509.7      508.7        1.0
   clk insertion max                       618.6      618.1        0.5

.. list-table:: Block Liberty against flat timing, worst difference on the unsafe side
   :header-rows: 1

   * - Arc
     - T34 on F7 (H2)
     - T36 on F8 (H3)
   * - scheduler input setup
     - 8.9 ps
     - 7.2 ps (SS)
   * - DFI output clock to output
     - 3.1 ps
     - 1.8 ps (SS)
   * - clk insertion at SS
     - 516.2 ps to 652.6 ps
     - 509.7 ps to 618.6 ps

The views were not declared as a release. Release 1.0 stays at 138af52, on
the layouts of T34 with F7.
