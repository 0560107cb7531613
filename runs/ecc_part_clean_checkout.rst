ecc_part placement on a clean checkout
======================================

This run took commit ea000cb from a fresh clone with an empty build folder
through ``make ecc_part-early ecc_part-floorplan-check``, as CI does. It is the
first placement after the gearbox's command choice stopped using the raw
``rst_n`` pin. The block's placement on the earlier abstract (run T1) had shown
every failing path ending at a partition's ``rst_n`` pin, with 723 ps of setup
inside the partition, and run P4 had its worst path from ``rst_n`` to
``u_tracker/parked_select``.

.. code-block:: text

   [22:28:27] ecc_part: cells 6348 um2, macros 2809 um2, core 100.66 x 168.48 um
   [22:41:20] ecc_part: before timing repair: WNS -213.1 ps, TNS -31612 ps
   [22:44:12] ecc_part: WNS -12.5 ps, TNS -75 ps, hold 24.0 ps
   [22:45:28] ecc_part: overflow 0 in 0 gcells, figures in place.figures

=========================  ============  ============
figure                     P4            P5
=========================  ============  ============
WNS before repair (ps)     -286.3        -213.1
WNS (ps)                   -47.0         -12.5
TNS (ps)                   -561          -75
cells after synthesis                    44,108
flops                      9,475         9,475
SLVT share                 0%            0%
starting utilization       54.00%        54.00%
global route overflow      0             0
=========================  ============  ============

The early sign-off run on the placed database passed every item it judges
(placement taps 2 of 2, exceptions 3 of 3, constrained 33 of 33, sdc 38 of
38), and the floorplan check passed on pin sides and layers, macro
orientations and pin channels, keep-outs, utilization and the scan flop share.

.. image:: ecc_part_placed.png
   :width: 40%

Not checked: the clock tree, routing and the modes other than func, which only
the early run read. The remaining paths before repair start at
``dfi_cmd_ready``, which must stay unregistered for the handshake, and at the
gearbox's ``line_valid`` select.
