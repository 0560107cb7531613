Darwen-ECC integration
======================

Darwen-ECC is a hard block of 971.4 um by 214.7 um that serves four DDR5
channels as eight 40-bit sub-channels. Its eight ``ecc_part`` partitions stand
in one row along the south edge, under a north strip that carries the clock
trunk and the register, error and BIST buses, and a west zone holds the ring
node, the TAP, the BIST controller and the error log. The chip carries three of
these blocks for its twelve channels. These notes tell you what the chip must
provide around the block and what it gets from it. The ports and their rules
are in the `Darwen-ECC interface <interface.html>`__ chapter, and the design is
in the `Darwen-ECC plan <plan.html>`__.

Every figure below comes from the layouts that the hand-off views are cut
from, the block of run T36 on the partition of run F8, unless another run is
named. The partition's sign-off run is S18 and the block's is S22, and the IR
drop and power of each level come from its own run. Flat timing across both
levels is run FT34, and the gate-level BIST run and the comparison of the block
Liberty with flat timing belong to the hand-off run H3. The partition is
signed off. The block is not, because it misses setup at SS on the
partitions' scheduler and DFI control inputs, and the README lists what is
still open.

Outline and pins
----------------

The die is 971.352 um by 214.650 um with its origin at the south-west corner.
Every signal pin is a 0.3 um deep shape on the die edge. The scheduler and DFI
pins of partition *p* sit over and under that partition, so each bus drops
straight into it.

.. list-table:: Pin placement
   :header-rows: 1
   :widths: 34 10 10 46

   * - Pins
     - Edge
     - Layers
     - Position (um)
   * - ``sch0_*`` to ``sch7_*``, 1,144 pins each
     - north
     - M3, M5
     - x from 75.4 + 109.296\ *p* to 149.2 + 109.296\ *p*
   * - ``clk``
     - north
     - M5
     - x = 488.7
   * - ``dfi0_*`` to ``dfi7_*``, 687 pins each
     - south
     - M3, M5
     - x from 66.6 + 109.296\ *p* to 144.5 + 109.296\ *p*
   * - ``scan_in`` and ``scan_out`` bits 0 to 127
     - south
     - M3, M5
     - x from 62.0 to 912.4, under their partitions
   * - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data``
     - west
     - M4
     - y from 43.4 to 211.4
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``trst_n``
     - west
     - M4
     - y from 28.3 to 40.9
   * - ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` bits 128 to
       131
     - west
     - M4
     - y from 3.3 to 25.8
   * - ``ring_out_valid``, ``ring_out_data``
     - east
     - M4
     - y from 6.3 to 168.4

The block's signals are routed on M2 to M7, and its LEF obstructs M1 to M7 over
the whole die except the fuse keep-out. M8 and M9 carry only the block's power
straps, which the LEF gives as pin shapes of ``VDD`` and ``VSS``. The space
between the straps is not obstructed.

Fuse keep-out
-------------

The chip's fuse bank takes the 40 um by 40 um square at the block's north-east
corner, from x = 931.352 um and y = 174.650 um to the corner of the die. The
block puts no cell, wire, power shape or pin there, and its LEF obstructs no
layer there. The LEF outline is still the full rectangle, because the kit's
technology LEF has no overlap layer to describe a notch, so you must let the
fuse bank overlap the block's outline in your floorplan. The scheduler pins of
partition 7 end at x = 914.3 um, west of the square, and the ring outputs
leave the east edge below it.

Clocks
------

Each clock enters at its own pin and is asynchronous to the other two. The
block balances ``clk`` to its eight partitions through its own trunk along the
north strip, so you deliver ``clk`` to the single pin on the north edge. The
block Liberty gives the insertion delay from that pin to the registers of both
levels as ``min_clock_tree_path`` and ``max_clock_tree_path``.

.. list-table:: Clocks to provide
   :header-rows: 1
   :widths: 14 14 16 56

   * - Pin
     - Frequency
     - Functional source
     - Notes
   * - ``clk``
     - 1.067 GHz
     - core clock tree of the chip
     - The 1:4 DFI rate, from the same tree as the scheduler's and the
       PHYs' registers. Insertion delay 509.7 ps to 618.6 ps at SS,
       394.1 ps to 471.4 ps at TT and 325.4 ps to 391.9 ps at FF.
   * - ``ring_clk``
     - 250 MHz
     - register ring clock
     - Enters on the west edge with the ring inputs
   * - ``tck``
     - 50 MHz
     - chip TAP controller or tester
     - Also the only clock of the TAP in every test mode

In scan shift the tester drives ``clk`` and ``ring_clk`` in phase at 100 MHz.
Memory BIST runs on ``clk`` at 1.067 GHz.

Port budgets
------------

The block's constraints reserve the delays below for the logic outside it,
counted from the clock at the block's registers. Your paths to and from these
pins must fit in them at SS, 0.63 V and 100 C with 5% OCV and the same
uncertainty (28 ps setup and 8 ps hold on ``clk``, 3% of the period on
``ring_clk`` and ``tck``).

.. list-table:: Time outside the block
   :header-rows: 1
   :widths: 30 16 24 30

   * - Pins
     - Outside delay
     - Modes
     - Clock
   * - ``sch*``
     - 375 ps
     - func, capture, bist
     - ``clk``
   * - ``dfi*``
     - 420 ps
     - func, capture, bist
     - ``clk``
   * - ``ring_in_*``, ``ring_out_*``
     - 2 ns
     - func, capture, bist
     - ``ring_clk``
   * - ``tms``, ``tdi``
     - 10 ns
     - every mode
     - ``tck``, rising edge
   * - ``tdo``, ``tdo_en``
     - 10 ns
     - every mode
     - ``tck``, falling edge
   * - ``scan_in``, ``scan_out``
     - 2 ns
     - shift, at 10 ns
     - ``clk``

No path in the block runs from an input to an output. ``dfi_cmd_ready`` must
come straight from a register of the PHY, since its path inside the block is
the block's longest. The hand-off SDC of each mode gives every budget with the
register that it counts from.

Resets
------

All three resets are active low. Each can be asserted at any time and is
synchronized inside the block. The core and ring flops reset synchronously, so
their clocks must run while their reset is low. Hold each reset for at least
its minimum length, which also lets the block's reset stages reach the last
partition.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 16 26 58

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles (30 ns)
     - The partitions, the core side of the register bus, the error log and
       the BIST controller. Each partition then sweeps its mode table to
       full-line mode.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (16 ns)
     - The ring node and the ring side of the register bus
   * - ``trst_n``
     - 2 rising ``tck`` edges (40 ns)
     - The TAP and its BIST result

At power-up, assert all three with the clocks running, hold them for their
minimum lengths and release them in any order. The scheduler ports stay not
ready until the sweep ends, no later than 300 ``clk`` cycles after ``rst_n``
rises. Software then writes the mode tables over the ring. The reset sets each
partition's PART_CONVERT register to every region, so every write whose mask
is not all ones is a read-modify-write until software clears it after
restoring its sector regions (interface chapter, section Resets). Keep ``test_mode`` and ``scan_en`` low in functional
operation, because ``test_mode`` bypasses the reset synchronizers.

The PHY side of each channel must drop every read that it holds when
``rst_n`` falls, or return its data within 256 ``clk`` cycles after
``rst_n`` rises. DFI read data carries no tag, so a partition takes any data
that arrives while one of its reads is outstanding as that read's. Every
write whose command was accepted must still be completed.

Register ring
-------------

Connect ``ring_in_*`` to the previous node's output and ``ring_out_*`` to the
next node's input. The block adds one ``ring_clk`` cycle to every flit. The
ring master addresses the block by hop count and matches responses to requests
by tag. It must leave at least one slot empty in every 16 consecutive slots
that it sends, because the block inserts its response only in an empty slot
or in place of a request to itself. A master that breaks this rule can hold a
response inside the block for as long as the ring stays full.

Power and bumps
---------------

The block takes power from bumps on one 50 um grid over its M9 straps. The
straps run north to south, 2.0 um wide, in pairs every 12.5 um, ``VSS`` centred
at x = 24.2 + 12.5\ *k* um and ``VDD`` 3.0 um east of it. Below them, 2.0 um
M8 straps run east to west every 6.6 um on each rail. Each bump site is a
16 um pad centred between the two straps of every fourth pair, at
x = 25.7 + 50\ *i* um, in four rows at y = 32.3 + 50\ *j* um. ``VDD`` and
``VSS`` alternate along each row and each column from ``VDD`` at the
south-west site, and a pad lands on the strap of its own rail. No pad
touches the fuse keep-out. That gives 38 ``VDD`` and 37 ``VSS`` sites, and
the LEF gives each as a bump port of its pin on the Pad layer.

The static IR-drop limit is 3% per rail at 1.25 times the workload's power,
which is 2.4% at the workload's power. It is divided as 2.0% for the block's
grid and 0.4% inside a partition, so the drop in the chip's network above the
bumps needs a budget of its own.

.. list-table:: Static IR drop at the workload's power
   :header-rows: 1
   :widths: 28 14 14 14 30

   * - Level
     - ``VDD``
     - ``VSS``
     - Limit
     - Run
   * - block grid, from the bumps
     - 1.86%
     - 1.87%
     - 2.0%
     - sign-off run S22 on T36
   * - inside a partition
     - 0.36%
     - 0.36%
     - 0.4%
     - sign-off run S18 on F8 (worst rail given for both)
   * - sum
     - 2.22%
     - 2.23%
     - 2.4%
     -

The sign-off runs put each partition at 88.1 mW on the workload and the block
at 719.9 mW, which counts every partition at that figure. The top's own cells
take 14.9 mW of it, with the activity of the testbench's BIST run rather than
the workload. These figures and the drops above are estimates, because the
macros' power is the plan's 2.0 mW for each 256x64 RAM and 1.2 mW for each
64x64 register file rather than a measured figure.

Scan
----

The block has 132 chains, with ``scan_in`` and ``scan_out`` bits 16\ *p* to
16\ *p*\ +15 on partition *p* and bits 128 to 131 on the top's own flops.
Partition chains hold 569 to 572 flops and run straight from the block's pins
to the partition's. Each partition holds 119 lockup latches on its chains,
where a chain passes from one branch of its clock tree to the next. The top's
chains hold 786 or 787 flops, with two lockup latches where a top chain passes
between ``ring_clk`` and ``clk``. The TAP's flops are on no chain. To test the
block:

#. Hold ``trst_n`` low, or leave the TAP in Test-Logic-Reset, so that ``tck``
   needs no pattern.
#. Set ``test_mode`` and ``scan_en`` high, and shift 787 cycles of ``clk`` and
   ``ring_clk`` in phase at 100 MHz.
#. Set ``scan_en`` low with ``test_mode`` still high and apply the capture
   pulses at the functional rates, 1.067 GHz on ``clk`` and 250 MHz on
   ``ring_clk``. The tester drives ``rst_n`` and ``ring_rst_n`` directly in
   capture, through the bypassed synchronizers.
#. Set ``scan_en`` high again and shift the result out while the next pattern
   shifts in.

The STIL chain definitions give every chain's cells in shift order, with the
inversions and lockup latches. The SRAM macros are not on the chains and are
tested by BIST.

Memory BIST
-----------

BIST runs a March C- on all 80 macros with four backgrounds. It destroys the
mode tables and write buffers but not the DRAM. The TAP's instructions and
registers are in the interface chapter, section TAP, and in the ICL file of
the hand-off. To run BIST:

#. Stop the scheduler traffic if you can. BIST otherwise waits until every
   request in flight has finished, which depends on ``dfi_cmd_ready``.
#. Load IR 4'b1000 (BIST_START), shift a 1 into its one-bit data register
   and pass through Update-DR.
#. Load IR 4'b1001 (BIST_STATUS) and read its 83 bits until bit 0 (done) is
   set.
#. Read bit 1 (pass) and the fail map in bits 82 to 3, where macro *m* of
   partition *p* is bit 3+10\ *p*\ +\ *m*.
#. Pulse ``rst_n`` for at least its minimum length to release the scheduler
   ports, which stay not ready after BIST, and write the mode tables again.

The result stays readable after that core reset, until ``trst_n`` is asserted
or the next BIST starts. On an idle block the block testbench measures 10,394
``clk`` cycles from the BIST_START update to the ring poll that reads done
(sign-off run S22, on the RTL), against the limit of 20,000. A second BIST,
with a TAP reset while it runs, takes 10,390. The same run on the final
netlists of both levels, with the partition's routed netlist in all eight
places, passed with the same counts from one random start state (run H3).
No other start state was run on these netlists.

Hand-off views
--------------

``make handoff`` cuts every view from the final databases of both levels and
writes a SHA256SUMS file over them. It stops if a final database is missing
rather than starting the flow, and it runs the TAP description's check
against the RTL.

.. list-table:: Views in the hand-off folder
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Content
   * - ``darwen_ecc.gds``, ``ecc_part.gds``
     - Layout of the block with its eight partitions merged, and of the
       partition
   * - ``darwen_ecc.v``, ``ecc_part.v``
     - Scan-inserted netlists of the final layouts
   * - ``*_SS.spef``, ``*_TT.spef``, ``*_FF.spef``
     - Parasitics of each level. The kit has one set of extraction rules, so
       the three files of a level hold the same extraction.
   * - ``darwen_ecc.lef``
     - Block abstract with pins, obstructions to M7, the M8 and M9 straps and
       the bump sites
   * - ``darwen_ecc_SS.lib``, ``_TT``, ``_FF``
     - Block timing at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), each written in a session of its own from ``darwen_ecc_model.sdc``
   * - ``ecc_part.lef``, ``ecc_part_*.lib``
     - The partition's abstract, as the block was built on it
   * - ``sdc/*_MODE.sdc``
     - Constraints of each level in each mode, as plain SDC
   * - ``*_chains.stil``, ``*_chains.csv``
     - Chain definitions of the partition and of the block's 132 chains end to
       end
   * - ``darwen_ecc_tap.icl``
     - The TAP, its instructions and data registers in IEEE 1687 ICL

The block Liberty was compared with flat timing of both levels' netlists and
parasitics at SS, TT and FF (run H3). The setup and hold of two scheduler
inputs, the setup of a ring input, the clock-to-output of two DFI outputs and
the clock insertion delay agree within 7.2 ps. The scheduler inputs' setup arcs
are up to 7.2 ps and the DFI outputs' clock-to-output up to 1.8 ps on the
unsafe side, so keep that much margin on those paths.

Estimates
---------

These figures rest on views or models that are not the final silicon's:

- Timing through the SRAM macros uses their typical-only Liberty at every
  corner, with 10% derates in place of corner views. This covers the
  partition's setup and hold at the macro pins and every Liberty arc that
  passes a macro.
- Power and IR drop use the plan's fixed macro power and the workload's
  activity from the behavioural macro models of the testbench.
- The BIST cycle counts and the gate-level BIST run use the testbench's
  behavioural models in place of the kit's macros.
