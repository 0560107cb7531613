ecc_part control inputs with the top's share of the budget
==========================================================

The block missed setup at SS by 56.3 ps on the 24 scheduler and DFI control
inputs into the partitions (T34, sign-off run S16), and flat timing by 86.5
ps on the paths behind them (FT33), while the partition met the same inputs
with no margin (F7). At the top the path also crosses the top's input
buffer (about 27 ps), and the capture clock takes the 5% early derate over
the trunk, which the two levels do not share. Run M5 gave the partition
70 ps more input delay on ``sch_req_valid``, ``dfi_cmd_ready`` and
``dfi_rddata_valid`` (445 ps and 490 ps) in func, capture and bist, so that
a partition that met them would leave the top its share. M5 was a clean
clone of 565a367, on eight threads, and also carried the new full-line
poison value and the clock stage of c6398dd.

Result
------

The partition could not meet the tighter budget. The worst paths stayed on
these inputs from the clock stage to the end of the ECO round:

.. code-block:: text

   Startpoint: dfi_cmd_ready (input port clocked by clk)
   Endpoint: u_gearbox/u_wrdata_gate/u_cell
             (rising clock gating-check end-point clocked by clk)
    490.0  865.3 v input external delay
     23.5  894.3 v input8157/Y (BUFx12f_ASAP7_75t_L)
    113.9 1008.3 v u_gearbox/_13190_/Y (AND2x4_ASAP7_75t_L)
     21.3 1029.5 v u_gearbox/place5876/Y (BUFx6f_ASAP7_75t_L)
     51.9 1081.4 v u_gearbox/_15039_/Y (AO21x2_ASAP7_75t_L)
    -67.9 1019.6   library setup time
          -82.2   slack (VIOLATED)

   [08:18:37] ecc_part: after 171 swaps: wns_slow_ps -57.5 hold_slow_ps 16.9
     wns_fast_ps 110.1 hold_fast_ps -4.8 tns_ps -220.7, 12 endpoints miss setup
   FAIL ecc_part: hold at fast is -4.8 ps after the swaps

The endpoints are clock-gate enables (the gearbox's write-data and read-half
gates, the pipeline's encoded-line gate) and counters of the tracker and the
read-return queue. A clock gate sits at the root of its tree, so it is
clocked about 190 ps before the mean register arrival from which the input
budget counts (the write-data gate at 163 ps against 353 ps in the clock
stage), and its enable setup was 66.7 ps. Timing repair moved the worst path
by 1 ps between the routed design and the ECO round, and the SLVT swaps by
24 ps.

.. list-table:: M5 by stage, SS setup and FF hold
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold at FF (ps)
   * - clock tree and repair (C22)
     - -55.1
     - -684.3
     - 4.9
   * - global route and repair (G20)
     - -66.9
     - -1,175.5
     - -13.9
   * - detailed route (R10), 0 markers
     - -82.2
     - -3,998.0
     - -16.3
   * - ECO round, rerouted (E15)
     - -81.2
     - -4,128.0
     - 1.1
   * - 171 SLVT swaps (E15)
     - -57.5
     - -220.7
     - -4.8

The clock stage of c6398dd did what run G19 showed on M3's placement. The
port registers stayed within 29.5 ps of the mean at SS on the routed wires
(F7: 68.2 ps), and the worst register clock pin was 47.6 ps in the clock
stage's estimate with none over 60 ps.

Decision
--------

The partition goes back to the block's budgets of 375 ps and 420 ps, which
F7 met, and run M6 rebuilds it from the floorplan. The block's miss on
these inputs stays open. A tighter budget only moves the miss into the
partition. The paths need their enables taken off the clock gates (a load
enable on the registers themselves is clocked at the mean, about 190 ps
later than the gate) or shorter logic from the pin, which are RTL changes
that were not made here.
