ecc_part first placement
========================

The partition was placed with ``make -f mk/flow.mk ecc_part-place`` in the
side-column arrangement: scan flops swapped in by odb, timing-driven global
placement at a density of 0.62, port buffers, repair_design (the test
control nets included), legalization, and timing at SS with the kit's wire
estimates and clock wires on M5. Timing includes the 28 ps setup
uncertainty and 5% derates (10% on the macros, whose views are typical
only). Clocks are ideal, so hold is not meaningful yet.

Cause
-----

Without timing repair the first placed run of the named netlist read:

.. code-block:: text

   [21:09:23] ecc_part: WNS -132.8 ps, TNS -23246 ps, hold 23.0 ps

445 endpoints failed. Grouped by the registers at both ends, the longest
paths were:

========  =====  ==============================================================
slack ps  ends   path
========  =====  ==============================================================
-132.8    5      ``u_intake/skid_head`` to ``u_write_buffer/slots_in_use``
-124.9    64     ``u_gearbox/line_valid`` to ``u_gearbox/dfi_wrdata``
-120.7    2      port ``rst_n`` to ``u_intake/command_count_q``
-119.4    16     port ``rst_n`` to ``u_tracker/parked_q``
-111.4    5      port ``dfi_cmd_ready`` to ``u_tracker/entries_in_use``
-107.3    2      port ``dfi_cmd_ready`` to ``u_intake/command_count_q``
-106.4    8      ``u_intake/skid_head`` to the write enables of the regfiles
-99.5     60     ``u_gearbox/line_valid`` to ``u_gearbox/second_half_q``
-99.5     1      port ``dfi_rddata_valid`` to ``u_gearbox/return_space``
-88.1     34     port ``rst_n`` to ``u_gearbox/dfi_cmd_addr``
-75.3     6      ``u_intake/skid_head`` to ``u_write_buffer/free_slot``
-67.0     61     ``u_intake/skid_head`` to ``u_write_buffer/free_q``
-62.2     96     ``u_gearbox/line_valid`` to ``u_pipe/encoded_line``
-51.3     15     port ``dfi_cmd_ready`` to ``u_tracker/valid_q``
========  =====  ==============================================================

These are paths of the RTL, not of the floorplan:

- The write buffer takes a slot from its free list in the cycle that the
  skid buffer's head is chosen, so the skid head select, the slot count
  and the free list update form one combinational path.
- ``line_valid`` selects between lines for 640 data bits in the gearbox and
  the pipeline, and its fanout of about 1,000 mux selects costs two levels
  of buffering.
- ``rst_n`` is used unregistered (``halt`` in ``ecc_part``) so that
  ``dfi_cmd_valid`` falls in the first reset cycle. It arrives 468 ps into
  the cycle and then runs through the intake, tracker and gearbox.
- ``dfi_cmd_ready`` (420 ps into the cycle) decides the command accept and
  updates the intake's and tracker's counters in the same cycle.

An earlier snapshot of the RTL, placed in the band, read -513.5 ps on a path
of about 1,400 ps from the intake through the write buffer's slot
allocation, which the RTL has since shortened.

Fix
---

A trial ``repair_timing -setup`` on that placement brought WNS from -132.8
to -2.9 ps and TNS to -14 ps. It swapped 2,482 cells from RVT to LVT, sized
up 112, inserted 18 buffers and cloned 7 drivers, so the cell area hardly
changed. The placement stage now runs the same repair after
repair_design. Its report before the repair is kept as
``reports/place_setup_before_repair.txt`` in the build folder, so the long
RTL paths stay visible.

The RTL changed twice more during the day, and the placement of its 21:52
snapshot, with the repair in the flow, gave:

.. code-block:: text

   [22:06:34] ecc_part: before timing repair: WNS -286.3 ps, TNS -38314 ps
   [22:10:25] ecc_part: WNS -47.0 ps, TNS -561 ps, hold 24.5 ps
   [22:11:28] ecc_part: overflow 0 in 0 gcells, figures in place.figures

=======================  ==================  ==================  ==================
figure                   21:09, no repair    22:10, no repair    22:10, repaired
=======================  ==================  ==================  ==================
WNS at SS (ps)           -132.8              -286.3              -47.0
TNS at SS (ps)           -23,246             -38,314             -561
placed cells             47,546                                  46,621
flops (all scan)         9,417                                   9,475
placed utilization       60.6%                                   60.6%
global route overflow    0                                       0
=======================  ==================  ==================  ==================

Before the repair, the 20 worst paths of the 22:10 run all start at the
ports ``rst_n`` (18) and ``dfi_cmd_ready`` (2) and end in
``u_tracker/parked_select``, ``u_tracker/entries_in_use`` and the intake's
command and write counters. After it, the worst are
``rst_n`` to ``u_tracker/parked_select[14]`` (-47.0 ps),
``dfi_cmd_ready`` to ``u_tracker/free_select[14]`` (-35.5 ps) and
``u_gearbox/second_half_q`` (-21.9 ps). WNS is thus at about 5% of the
period, as aimed, but only with repair, and on paths that the RTL should
shorten: registering ``dfi_cmd_ready`` and the reset before the counters
and the tracker's select logic, and replicating ``line_valid`` per 64-bit
group, would each remove a path group. The clock tree, routed parasitics
and hold repair will take some of the margin.

What was not checked
--------------------

Only the functional mode was timed here. Capture, BIST and shift are judged
by the early sign-off run on the same database. No clock tree was built, so
hold and the port budgets against the real clock arrival are still open.
