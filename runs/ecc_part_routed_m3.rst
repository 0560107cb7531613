ecc_part routed at tracker depth 8 (run M3)
===========================================

M3 is a clean-checkout ``make signoff`` of commit 791d6e4, the first routed
partition at ``TRACKER_DEPTH`` 8 with the fixes of review cases V1 to V4. It
also carries the pin plan that keeps the register, error and BIST pins clear
of the mode table RAM's column, the 20 ps minimum on the bus inputs, and the
chains cut again by clock branch after the tree is built. Every partition
stage ran on eight threads (cores 4 to 11). Synthesis to placement took 27
minutes, the clock stage 29, global route and repair 25, the detailed route
59, the ECO round and swaps 43, and the final stage with its nine timing runs
16. The top stage was stopped by the end of the session.

Stages
------

The clock stage (C15, on placement P19) cut the chains at 116 branch
changes::

   [14:05:21] ecc_part: reordered 16 chains of 570 to 571 flops over 117 branches: hops in one leaf 1854 to 8425, within a branch 582 to 575, across branches 6680 to 116
   [14:05:21] ecc_part: 116 lockup latches on branch changes, 1 idle buffers removed, 34.82 mm of flop-to-flop wire
   [14:33:02] ecc_part: clock pins: worst slew 53.7 ps at u_gearbox/retire_entry[3]$_DFF_P_/CLK, 0 over 60 ps

Global route had no overflow before or after its repair (G14), and the
detailed route left no marker after seven iterations (R9)::

   [14:58:20] ecc_part: after repair: wns_slow_ps -49.3 hold_slow_ps -4.6 wns_fast_ps 206.5 hold_fast_ps -11.3 tns_ps -1810.8 ...
   [15:58:29] ecc_part: detailed route left 0 violations

The ECO round (E14) found 19 slew misses on the extracted wires and left no
marker in the north-west corner, where M2's round left 68. After 132 SLVT
swaps no endpoint missed setup::

   [16:04:27] ecc_part: routed: wns_slow_ps -70.3 hold_slow_ps 0.9 wns_fast_ps 184.0 hold_fast_ps -5.6 tns_ps -4424.8
   [16:04:38] ecc_part: the latest port register 67.7 ps after the mean, 56 more than 40 ps late
   [16:35:38] ecc_part: ECO rerouted 444 nets, 0 violations left (reports/eco_drc.rpt)
   [16:42:43] ecc_part: after 132 swaps: wns_slow_ps 0.0 hold_slow_ps 10.2 wns_fast_ps 186.6 hold_fast_ps 4.2 tns_ps 0.0, 0 endpoints miss setup, 132 of 54160 cells are SLVT

The final stage (F7) met setup and hold in every mode at SS and FF with no
electrical miss. Four register clock pins exceeded 60 ps at TT::

   [16:48:13] ecc_part func SS: wns_ps 0.0 hold_ps 9.9 tns_ps 0.0 clock_pin_slew_ps 74.2 clock_pins_over_60ps 23 electrical_violations 0
   ecc_part func TT: wns_ps 121.7 hold_ps 9.2 tns_ps 0.0 clock_pin_slew_ps 60.7 clock_pins_over_60ps 4 electrical_violations 0

Sign-off run S13
----------------

The whole sign-off run on F7 ended::

   SIGNOFF FAIL ecc_part (not signed off): 21 passed; failed: structure, routing, lvs, electrical, record; open: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Routing, LVS and electrical failed only on their pending rows, so the
north-west corner is closed by the pin plan, and those rows were removed.
The rest, with the change that followed:

- Structure failed on the 116 lockup latches, which were not listed under
  ``[[allow]] what = "latch"``. They are now listed with their reason.
- Hold in shift at FF missed by 8.3 ps on 43 endpoints, ``bist_addr[3]`` into
  ``u_mode_table/u_collar/macro_address[3]``. Shift left the bus inputs at a
  0 ps minimum, while func, capture and bist took 20 ps. The top's bus
  registers shift on the same balanced clock, so shift now takes the same
  minimum (commit 266f109). Only the final stage reads the shift
  constraints, and the stamps now say so, so the change reruns that stage
  alone.
- Record failed because the figures are those of depth 8 and runs/signoff.csv
  held depth 16's. The sign-off targets now take ``SIGNOFF_FLAGS=--record``.
- Clocks stayed open on two items, listed under ``ecc_part:clocks``:

  ::

     fail port_skew/func/SS/clk: 0.068172 ns (at most 0.04685), u_write_buffer/g_macro[0].u_collar/write$_SDFF_PP0_/CLK at 0.4148, mean 0.3467; 56 of 3757 port registers over
     fail slew/func/TT: 60.666 ps (at most 60), u_pipe/sch_rsp_rdata[462]$_DFF_P_/CLK; 4 of 9248 pins over

The late port registers are the BIST collar registers of the write buffer's
macros (0.400 to 0.415 ns against a mean of 0.347 ns at SS),
``bist_expected_q`` and the gearbox's return pointer. All of them hang on
leaves of one level-2 net of the register tree, ``clkbuf_2_0_0_clk_regs``
(BUFx12f, nine leaves, 45.7 fF), which runs along the macro column. From its
output to the leaf outputs takes 96 to 106 ps at SS, where a leaf elsewhere
takes about 30 ps, and most of it is wire delay. F6 passed both items with
the old pin plan.

The sign-off run was repeated on the same layout with those changes and
``--record`` (S14, in run M3b, the continuation of M3 at commit 4074630).
Shift hold at FF now passes by 4.2 ps, structure passes with the latches
listed, and clocks is the only open check::

   PASS  slack        72 of 72 items passed, 1448 s
   OPEN  clocks       7 of 20 items passed, 3415 s
   SIGNOFF OPEN ecc_part (not signed off): 26 passed; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=================================  =============  =============
figure                             F6 (M2)        F7 (M3)
=================================  =============  =============
tracker depth                      16             8
routed WNS at SS (ps)              -59.0          -70.3
final WNS at SS (ps)               0.3            0.0
hold at FF (ps)                    2.1            4.2
SLVT cells                         133            132
router markers after the ECO       68             0
LVS shorts                         10             0
clock pins over 60 ps at TT        0              4
port-register skew at SS (ps)      within 46.85   68.2
cell area (um2)                    8,313.9        8,053.3
die area (um2)                     18,278         17,813
=================================  =============  =============

Not checked
-----------

The top was not built on F7 in M3 (run M3b continues it). The shift
simulation, the four-state run and flat timing were not run on F7 in M3.
The figures rest on the macros' typical-only views and are estimates.

.. image:: ecc_part_final_f7.png
   :alt: F7, cells coloured by unit (gearbox yellow, pipeline green, intake orange, tracker red, mode table purple, write buffer teal), macro columns in blue

.. image:: ecc_part_density_f7.png
   :alt: F7 routing density by 2 um tile, no red block in the north-west corner

The density picture colours each 2 um tile by the share of tracks used on
its busiest signal layer: white under 20%, then green, yellow, orange, and
red at 80% or more.
