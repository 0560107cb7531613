darwen_ecc floorplan: west zone fence and north strip
=====================================================

The top floorplan was first built before the partition was placed, on an
abstract of the planned partition outline (105.1 x 145.8 um) with its pins
spread over the north and south edges and no timing views. The top's own
netlist came from ``make -f mk/flow_top.mk darwen_ecc-synth`` (10,372 cells,
3,329 flops), with the partitions as black boxes. The scripts find every
object by query: the eight ``ecc_part`` instances are placed west to east in
name order, each port whose net reaches exactly one partition pin is placed
on the die edge straight above or below that pin, on its layer, and the
remaining ports go to the west edge (clock, resets, ring in, TAP, test
controls, top chains) or the east edge (ring out, below the keep-out).

Floorplan
---------

The zones follow the plan. A 4.32 um band (16 rows) was added under the
partitions, because every switching port needs its own buffer and the 5,752
DFI and scan ports on the south edge have nowhere else to put one. A channel
of 9.9 um also lies between the west zone and ``u_part0`` and between
``u_part7`` and the east zone, as in the plan's width budget. The fuse
keep-out is a placement blockage and an obstruction on every routing and cut
layer, and the rows under it are shortened. pdngen stops its straps at the
obstruction, so no power shape enters it.

.. image:: darwen_ecc_floorplan.png
   :width: 100%

Ring node and TAP in the middle of the block
--------------------------------------------

The first placement left the west zone empty. Without a fence the placer
pulled each unit towards the partitions' buses, so the ring node and the TAP
ended up over partitions 2 to 4, 340 to 460 um from their own pins on the
west edge, and the ring-out registers stood in the channel between
``u_part2`` and ``u_part3``.

The fix is an exclusive fence over the west zone (44.9 um wide) holding the
registers of the ring node, TAP, register bus root, error log and BIST
controller, 2,285 in all, with the gates whose pins all stay inside. The bus
stage registers (``*stage_*``, ``*pipe*``) are left out of it, so that they
spread along the strip. The first fenced run stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 44 instances:
    [INFO DPL-0035]  place17726
    [INFO DPL-0035]  input69
    [ERROR DPL-0036] Detailed placement failed.

These were port buffers and repair buffers that joined no group but were
placed inside the fence. ``place.tcl`` now adds every such cell to the
fence before legalizing (231 cells in the next run), and the run finished.

==============================  ================  ================
figure (planned outline)        no fence          fence
==============================  ================  ================
ring node registers, mean x     367 um            40 um
TAP registers, mean x           462 um            42 um
placed instances                32,088            34,926
WNS at SS, estimated wires      131.9 ps          168.3 ps
TNS at SS                       0                 0
==============================  ================  ================

The slack figures leave out every path into and out of the partitions,
which had no Liberty view yet.

North strip
-----------

The global route of the unfenced placement on the planned outline ended
with no overflow (``Total ... 0 / 0 / 0`` in the final congestion report of
M2 to M7). ``route.tcl`` counts the wires that cross the strip on M2, M4 and
M6 at a cut 2 um west of each partition, against the 819 tracks that M4 and
M6 give a 29.97 um strip after the 25% adjustment. The most crowded cut had
452 wires (55%), at the west side of ``u_part3``, where the error log had
settled. With the fence and the placed partition, the west end carries 672
wires (82%), as the placement record shows.

The routing heatmap cannot be read in a session without a display (GUI-0072,
not populated), so the strip figure comes from the route guides instead.
