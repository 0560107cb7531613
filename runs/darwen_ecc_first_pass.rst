darwen_ecc first pass with the clock pin on the north edge
==========================================================

These runs took the top from synthesis through placement, clock trees and
global routing on the partition of the RTL of 12bd3da, with the make targets of
``mk/flow_top.mk`` on four pinned cores. Three partition databases were used,
each copied into ``build/ecc_part/source`` first:

- the partition's placement, run P9 (WNS -53.9 ps, TNS -461.4 ps at SS), for
  runs T14 and T15;
- the partition's clock stage, run C2 (WNS -112.9 ps at SS, hold 1.6 ps at
  FF), for runs T16 to T18, with its views written by
  ``make ecc_part-abstract ABSTRACT_SOURCE=build/ecc_part/source/clock.odb``;
- the partition's routed final stage, run F1, for run T19.

The second set of views has a propagated clock, so the partition's clock pin
carries clock tree path arcs of 256.5 to 349.1 ps at SS and 162.6 to 239.2 ps
at FF. Both databases give the same layout abstract (101.52 by 179.28 um), and
the block comes to 988.6 by 214.7 um. Every figure of T14 to T18 rests on
partition views written before the partition was routed, so those timing
figures are estimates.

Clock pin on the north edge
---------------------------

``clk`` entered on the west edge in every earlier run, and a feed of five
repeaters took it about 450 um along the strip to the trunk's root. The
floorplan now places the port on the north edge, on the free M5 track nearest
the root, which lies midway between the outermost partition clock pins::

   [11:16:57] darwen_ecc floorplan: clk on the north edge at x 497.292 um, root at x 497.277 um

The clock stage puts the port's buffer in the top row under the pin, and the
root stands about 27 um lower, so the feed is one buffer. ``ring_clk``,
``tck``, ``rst_n`` and the TAP and ring-in pins stay on the west edge.

Placement, runs T14 and T15
---------------------------

T14 placed the new floorplan and reported WNS -1,014.9 ps. A fresh read of the
constraints on the same database gave -70.7 ps, and two causes were found.

The placement read the constraints before the flops were swapped to scan flops,
and the exceptions that name the crossing registers did not survive the swap,
so every ring to core crossing was timed as a 3 ps path::

   580000.00 580000.00   clock ring_clk (rise edge)
   580003.00 580003.00   clock clk (rise edge)
     -228.17   slack (VIOLATED)

The placement now reads the constraints again after the chains are stitched.
The worst real path was the reset of partition 7, driven from beside the west
zone through nine repeaters::

   74.12   74.12 v core_rst_delay_n[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   ...
   10.75  664.19 ^ u_part7/rst_n (ecc_part)
  -70.72   slack (VIOLATED)

The bus stages' reset register ``stage_rst_n`` and the delay line
``core_rst_delay_n`` both shift the synchronized core reset, so synthesis had
merged the four stage registers into the delay line, and partitions 6 and 7
took their reset from the west zone. Synthesis now keeps both chains, and T15
placed each stage register near its pair of partitions. The top has four more
flops (3,334).

===================================  ===================  ===================
figure (ideal clocks, SS)            T14, merged stages   T15, kept stages
===================================  ===================  ===================
WNS                                  -70.7 ps             -50.5 ps
TNS                                  -474.5 ps            -403.7 ps
worst hold                           41.1 ps              41.1 ps
worst endpoint                       ``u_part7/rst_n``    ``dfi*_cmd_ready``
===================================  ===================  ===================

The remaining misses end inside the partitions at ``dfiN_cmd_ready``, the
partition's own input path seen through its view.

.. image:: darwen_ecc_place_t15.png
   :width: 100%

Clock stage, run T16
--------------------

T16 built the trees on the T15 placement with the views of the partition's
clock stage. With the partition's tree built, its clock pin is a few fF, so
the pin driver no longer charges the 942.8 fF of the earlier views, and with
the short feed the partition pins arrive about 600 ps earlier at SS.

============================================  =============  ==============
figure                                        T10            T16
============================================  =============  ==============
``clk`` port                                  west edge      north edge
partition view                                P5, no tree    clock stage
partition pin arrival at SS                   916.4 ps       309.6 ps
spread over the eight pins, SS                19.6 ps        14.8 ps
partition pin arrival at FF                   609.2 ps       207.5 ps
spread over the eight pins, FF                10.2 ps        8.0 ps
worst tap gap to its target, SS               16.3 ps        -17.6 ps
worst tap gap to its target, FF               -21.6 ps       21.0 ps
worst hold before repair, FF                  -69.5 ps       -29.5 ps
worst port hold before repair, FF             not recorded   -12.9 ps
endpoints with hold misses before repair      about 7,000    2,112
hold buffers                                  9,178 (cap)    2,408
WNS at SS after repair                        -273.3 ps      -232.4 ps
TNS at SS after repair                        -4,432.6 ps    -2,700.0 ps
worst hold after repair, SS                   -26.9 ps       30.5 ps
worst hold after repair, FF                   -45.1 ps       9.2 ps
run time                                      16 min         12 min
============================================  =============  ==============

The scan chains were put in order by clock leaf after the tree, which cut the
leaf changes from 1,211 to 434 and lengthened the chain wire from 4.84 to
5.99 mm. The top has no clock gate, so the gate split was not needed.

Port hold
~~~~~~~~~

In T8 and T10 about 7,000 scheduler and DFI inputs into the partitions needed
hold buffers, and the repair stopped at its cap (RSZ-0060). Their input delay
counts from a reference register near the mean arrival of the top's registers,
and the partition pin is captured on the late clock. The 5% derates act on the
whole latency on both sides, and the timer gives back no common path for an
input delay's reference pin. The west feed and the 942.8 fF pin put about
600 ps of latency at FF into that, worth about 60 ps of hold. With 207.5 ps at
the pins, the worst port missed by 12.9 ps before repair::

   0.11  379.80 ^ u_error_log.hold_report[199]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.00  379.80 v input external delay
   3.28  399.46 v u_part0/sch_req_wdata[30] (ecc_part)
   0.98  227.18 ^ u_part0/clk (ecc_part)
 177.18  412.36   library hold time
  -12.90   slack (VIOLATED)

The partition's hold arc counts its latest internal flop (the max clock tree
path), while the top's registers are balanced to the middle of the min and max
paths, which leaves about 38 ps at FF that only a buffer can cover. The repair
inserted 2,408 buffers in 26 s without reaching its cap, so it was left to
finish, and no constraint was changed.

Setup
~~~~~

Two groups of paths missed setup at SS after repair:

- ``u_part7/sch_req_ready`` to ``u_reg_bus.swept[7]`` (-232.4 ps, -457.6 ps
  before repair). The ``swept`` flags were held in the west-zone fence, so the
  path crossed about 850 um of the strip in one cycle through 15 repeaters.
  They now stay out of the fence, like the bus stages, and T18 placed each
  one beside its partition.
- ``dfiN_cmd_ready`` into every partition (-185.9 ps). The partition's own
  clock stage misses this path, and at the top the reference register, at
  the mean of the top's registers, launches later than the partition captures
  by the derates on the whole latency.

Global route, run T17
---------------------

T17 routed T16 globally. The router needed all 50 extra iterations and ended
with overflow, so the detailed route was not started::

   Total          9324343       1553695           16.66%            36 /  7 / 767
   [12:31:02] darwen_ecc route: congested gcells: 119 in all, 58 in the north strip
   [12:31:57] darwen_ecc route: SS after global route: WNS -1446.7 ps, TNS -2525500.5 ps

Every congested gcell lay in one column at x = 42.8 to 44.5 um, the east edge
of the west-zone fence, from y = 160 to 210 um. About 4,100 horizontal guides
crossed x = 43 um above y = 150 um against about 2,840 tracks, 1,527 of them
on the west-zone logic's own nets. The fence was 9.6% full, but the placer,
which spreads only down to its target density, had packed the units into the
fence's east third at about 50% (cell area in 5 by 20 um bins), toward the
strip they talk to. Detours around the column then gave the west-zone clock
tree 1,071 ps of latency and one ``swept`` input a slew of 4 ns, which is the
timing above.

The top's own cells fill about 5% of its area, so the placement density is now
0.30 in place of 0.55. T18 spread the west-zone units over the fence at no more
than 34% per bin.

.. image:: darwen_ecc_place_t18.png
   :width: 100%

Run T18
-------

T18 repeated floorplan, placement and clock stage with both changes.

=====================================  ============  ============
figure                                 T15 and T16   T18
=====================================  ============  ============
placement WNS at SS                    -50.5 ps      -52.5 ps
placement TNS at SS                    -403.7 ps     -448.9 ps
top cells after placement              29,523        30,254
top cell area after placement          3,353.4 um2   3,429.1 um2
partition pin arrival, SS and FF       309.6, 207.5  310.8, 208.2
WNS at SS after the clock stage        -232.4 ps     -176.1 ps
TNS at SS after the clock stage        -2,700.0 ps   -2,248.7 ps
worst hold after, SS and FF            30.5, 9.2     32.2, 10.0
hold buffers                           2,408         2,459
=====================================  ============  ============

The worst setup paths of T18 are the ``dfiN_cmd_ready`` inputs
(-176.1 ps), and no ``swept`` path is among the worst any more.

The global route of T18 was still removing overflow in its 32nd extra
iteration after 57 minutes, slower than T17 at the same point, when it was
stopped to meet the end of the session. The router reports its overflow only
at the end, so the result is not known. A route of the same database with
only five extra iterations ended with 59,294 overflow, most of it vertical
around the north-west corner of ``u_part0`` (x = 50 to 100 um, y = 150 to
180 um), but T17 showed that early figures say little about the last. The
detailed route was therefore not started on T18 either. The databases are in
``build/darwen_ecc`` (``place_t18.odb``, ``clock_t18.odb`` and
``clock.odb``), and T17's global route is in ``groute_t17.odb`` with its
guides in ``route_t17.guide``.

Clock stage on the routed partition, run T19
--------------------------------------------

The partition's routed database (run F1) was finished after T18.
Its views were written from ``final.odb`` and its SPEF, and
T19 repeated the clock stage on the T18 placement with them. The layout
abstract is unchanged. Hold at the partition inputs is now taken from the
routed partition, and the port hold misses all but vanished:

=========================================  ==============  ==============
figure                                     T18             T19
=========================================  ==============  ==============
partition view                             clock stage     routed
partition insertion delay at SS            256.5 to 349.1  260.6 to 346.1
partition insertion delay at FF            162.6 to 239.2  161.4 to 223.4
partition pin arrival, SS and FF           310.8, 208.2    313.3, 209.6
endpoints with hold misses before repair   2,129           135
worst port hold before repair, FF          not recorded    -1.0 ps
hold buffers                               2,459           141
WNS at SS after repair                     -176.1 ps       -160.9 ps
TNS at SS after repair                     -2,248.7 ps     -1,881.9 ps
worst hold after repair, SS and FF         32.2, 10.0      25.1, 10.0
=========================================  ==============  ==============

The worst setup paths are again the ``dfiN_cmd_ready`` inputs (-160.9 ps).
T19 rests on a routed partition, but the top itself is timed with placement
parasitics, and it was not routed.

ECO stage (T20)
---------------

The ECO stage was repaired on the routed T12 database and the sign-off
parasitics of that run, since no new routed database existed. Each trial ran
``flow/darwen_ecc/eco.tcl`` to its first failure:

=====  ================================================  ==========================================================
trial  change                                            result
=====  ================================================  ==========================================================
1      guides of the routing stage read first            GRT-0008 (guides give no parasitics), then signal 11 in ``Resizer::stitchTrees``
2      placement estimate under the SPEF                 EST-0104, because the fill was removed after the estimate
3      fill removed first                                signal 11 in ``Resizer::stitchTrees``, so buffer removal fails with either source
4      and ``-skip_buffer_removal``                      RSZ-0074, rebuffering builds its trees from global routes
5      incremental route started after the repair        signal 11 in ``GlobalRouter::addDirtyNet`` at the first ``swapMaster``
6      incremental route first, no rebuffering           repair finished, see below
=====  ================================================  ==========================================================

The global router follows every change to the database through call-backs,
so it must be set up (``global_route -start_incremental``) before the repair
touches anything. Started on a database read from disk, it holds no routes,
so the repair may not use moves that build buffer trees from them. Trial 6
sized 1,970 cells (749 of them to a faster threshold voltage) and inserted
369 hold buffers::

   [INFO RSZ-0051] Resized 1970 instances: 1221 up, 0 up match, 0 down, 749 VT
   [INFO RSZ-0032] Inserted 369 hold buffers.
   [11:34:15] darwen_ecc eco: 864 new or resized cells, 1309 nets to route again

The stage now finds the nets to route again by comparing every net's pins
before and after the repair, so a pin swap or a cloned gate is caught as
well, and it rips up only those.

The detailed route of trial 6 ran on one core, since the main runs held the
other three. It went from 5,848 markers to 58 in four passes and then stopped
in its connectivity check, so the round wrote no database::

   Error: sch2_rsp_rdata\[490\] 1 pin not visited #guides = 30
   [ERROR DRT-0206] checkConnectivity error.

The net runs from an output buffer to its north-edge port, and the objects
that the check could not reach are pieces of wire near the port. The likely
cause is a net that the repair touched and then restored: its pins end as
they began, so the stage keeps its old wire, but the global router saw the
change and gave it new guides, and the detailed route joined the two. The
next step is to rip up every net whose guides changed as well. This has not
been tried.

Feed points for IR drop
-----------------------

The power stage now writes ``build/darwen_ecc/power_sources.toml`` from the
built M9 straps, with the same code as the final stage's IR step, and the
sources in ``signoff/darwen_ecc.toml`` were copied from it for the 988.6 um
die with its 41 um east zone (75 VDD and 79 VSS bumps). The IR step's
comparison was tried on the routed T12 database, whose 1,021 um grid has 79
bumps on each rail. With the new sources it stopped::

   FAIL darwen_ecc final ir: signoff/darwen_ecc.toml lists 375 VDD feed points that differ from the 395 of the built grid; copy them from .../power_sources.toml

and with the points that it wrote copied in, it went on::

   [13:22:56] darwen_ecc final ir: 79 VDD and 79 VSS bumps, as signoff/darwen_ecc.toml lists them

Not run or not checked
----------------------

- The timing figures of T14 to T18 rest on partition views written before
  the partition was routed, and every top figure uses placement parasitics
  or a global route.
- No database of these runs was routed in detail, so the final stage (timing
  in every mode at SS and FF, IR drop, GDS) and the sign-off run of timing and
  layout did not run on them. T19 was not routed globally.
- The ECO stage has not completed a round: its detailed route stopped in the
  connectivity check above.
- The committed ``floorplan.tcl`` and ``clock.tcl`` differ from the ones
  that T18 ran only in comments.
- Shift, capture and BIST modes were not timed apart. The clock stage repairs
  hold with the test controls free.
