ecc_part macro arrangement: band against side columns
=====================================================

The plan places the ten macros of the partition in a two-row band across
the middle (Darwen-ECC architecture, Floorplan), and asks for a comparison
with side columns along the west and east edges at placement. Both were run
from the same synthesized netlist (44,134 cells, 9,384 flops) with the same
settings: 54% starting utilization, scan flops swapped in, timing-driven
global placement, repair_design, legalization, timing at SS with estimated
parasitics, and a global route on M2 to M6 for congestion.

Arrangements
------------

In the band, the north row holds the mode-table RAM and data regfiles 1 to 4,
and the south row the mask regfile and data regfiles 5 to 8. The regfiles
stand in face-to-face pairs across 6.48 um pin channels. The core came out
110.6 x 153.4 um.

In the side columns, the RAM and data regfiles 1 to 4 stand flush with the
west edge, mirrored so that their pins face east, and data regfiles 5 to 8
and the mask regfile stand flush with the east edge, facing west. A column
of five macros needs 163 um, so the core came out 100.7 x 168.5 um for the
same area.

.. image:: ecc_part_band_placed.png
   :width: 45%

.. image:: ecc_part_columns_placed.png
   :width: 45%

Results
-------

===============================  ==============  ==============
figure                           band            side columns
===============================  ==============  ==============
core (um)                        110.6 x 153.4   100.7 x 168.5
starting utilization             53.87%          53.88%
placed cells                     48,118          47,294
placed utilization               61.6%           60.8%
WNS at SS (ps)                   -513.5          -551.7
TNS at SS (ps)                   -228,315        -120,608
worst hold before the tree (ps)  22.0            22.7
placer's overflow estimate       705             34
global route overflow            8,194           0
congested gcells                 5,153           0
global route time                8 min           1 min
===============================  ==============  ==============

The global route of the band ended with ``[WARNING GRT-0115] Global routing
finished with congestion``. Of its 5,153 congested gcells, 5,083 were short
of vertical tracks, and they lay between y = 80 and 110 um, over and just
north of the north row. Over a macro only M5 runs north to south, since the
macros block M1 to M4, and the M5 straps take a further 9% of it. The
scheduler's 1,088 data pins on the north edge, the write buffer's data and
the pipeline's lines all cross the band there.

Decision
--------

The side columns are used (``macro_arrangement`` in the partition's flow
settings). They route without overflow, their total negative slack is half
the band's, and their worst slack differs by 38 ps on a path that is too
long in either arrangement (see ``ecc_part_first_placement.rst``).

Note that the partition is then 15 um taller and 10 um narrower than with
the band. This changes the floorplan of the plan, so the top's height and
aspect ratio must be checked again, and the change needs the same review as
any other change of the architecture.

What was not checked
--------------------

Neither arrangement was taken through the clock tree or detailed routing.
The band was not tried with soft blockages over its channels or with fewer
north pins per column, which might lower its overflow but cannot add M5
tracks over the macros. Timing rests on the macros' typical-only views and
is an estimate.
