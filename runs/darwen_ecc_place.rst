darwen_ecc placement on the partition abstract
==============================================

This run placed the top around the abstract of the placed partition, with
``make -f mk/flow_top.mk darwen_ecc-groute`` on four pinned cores. The
abstract was written by ``flow/abstract.tcl`` from a copy of the
partition's placed database (columns arrangement, before its clock tree), one
OpenROAD session per corner. Its Liberty models therefore have ideal
clocks, and every slack below that involves a partition rests on them and
is an estimate.

Abstract names
--------------

The partition's synthesis splits its ports, so OpenROAD wrote every bit as
a pin of its own with escaped brackets (``dfi_cmd_addr\[0\]``), and the top
netlist, which keeps the RTL's buses, did not connect::

    [WARNING STA-0201] /work/main/build/darwen_ecc/synth/darwen_ecc.v line 95220, instance u_part7 port sch_rsp_tag not found.
    FAIL darwen_ecc floorplan: no edge chosen for port dfi0_cmd_addr\[0\]

Splitting the black box's ports in the top's synthesis only moved the
mismatch to the escaped names, and plain names in the Liberty without bus
groups crashed the Verilog reader (signal 11 in
``ConcreteNetwork::libertyPort``). ``abstract.tcl`` now writes plain bit
names in both views and groups the Liberty pins into 22 buses. All 2,013
signal pins of each partition then connect.

Results
-------

The figures below are those of the first run. The second run, further
down, changed only the repeater spacing.

=========================================  ========================
figure                                     value
=========================================  ========================
partition abstract                         105.408 x 172.8 um
die                                        1,021.0 x 208.2 um
channels between partitions                9.94 um
west zone, east zone                       44.9 um, 42.3 um
north strip                                177.7 to 207.6 um (29.97)
top cells from synthesis                   10,372 (3,329 flops)
placed cells (no taps or partitions)       27,955, 2,981 um²
cells joined to the west fence             360
WNS at SS, estimated wires                 -138.6 ps
TNS at SS                                  -2,203.9 ps
worst hold at SS, ideal clocks             42.7 ps
=========================================  ========================

All 22 violating endpoints are partition pins: ``rst_n`` (6),
``dfi_cmd_ready`` (8) and ``dfi_rddata_valid`` (8). The worst comes from the
top's reset stage register, which synthesis merged with
``core_rst_delay_n``, through three repeaters to ``u_part7``::

     69.62   69.62 ^ core_rst_delay_n[3]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
     55.45  324.81 v u_part7/rst_n (ecc_part)
   -722.80  186.20   library setup time
          -138.61   slack (VIOLATED)

The top's share is 325 ps, within the 468 ps that the partition's
constraints leave outside for ``rst_n``. The partition's own setup time at
that pin is 723 ps, 254 ps over its half of the period. The two DFI inputs
arrive through one port buffer (448 ps with the 420 ps budget), and the
partition needs 572 ps behind them, where the period leaves 489 ps after the
budget and the uncertainty. Both
misses belong to the partition's input paths and are not repaired at the
top.

North strip
-----------

``make -f mk/flow_top.mk darwen_ecc-groute`` routed M2 to M7 globally in
19 minutes, most of it in extra iterations that removed the first overflow.
It ended with none (``Total 9402104 1477275 15.71% 0 / 0 / 0``) and no
congested gcell in the strip. The wires that cross the strip were counted
at a cut 2 um west of each partition:

==========  =====  ======  =====
cut x (um)  wires  tracks  use
==========  =====  ======  =====
53.4        672    819     82%
168.8       495    819     60%
284.1       412    819     50%
399.5       406    819     50%
514.8       319    819     39%
630.2       308    819     38%
745.5       204    819     25%
860.8       158    819     19%
==========  =====  ======  =====

The tracks are those of M4 and M6 in the 29.97 um strip after the 25%
adjustment. The west end carries 672 wires, close to the plan's 600, now
that the fence holds the register bus root, error log and BIST controller in
the west zone. A 20 um strip would give 546 tracks there, too few, so the
30 um strip stands with 18% to spare.

Timing after the global route
-----------------------------

With global-route parasitics the slack fell to WNS -1,555.5 ps and TNS
-24,173.7 ps (a second global route, which wrote the paths, gave the same
figures). The worst paths are the ring output, from the ring node in the
west zone to the east edge 950 um away, and the last stage of the BIST fail
map pipeline into the west zone (-540.1 ps at
``u_mbist_ctrl.arrive_fail[45]``). The ring output path reads::

     1   50.15  280.96  416.14 1770.52 ^ place23860/Y (BUFx3_ASAP7_75t_R)
     1   48.20  265.31  396.17 2166.69 ^ place23859/Y (BUFx3_ASAP7_75t_R)
                 39.17    1.06 3435.45 ^ ring_out_data[24] (out)
                               -1555.45   slack (VIOLATED)

repair_design spaced its BUFx3 repeaters about 250 um apart for the
placement estimate. Routed on the lower layers, each segment carries about
48 fF and takes 370 to 440 ps at SS. The placement estimate did not show
this, because it uses one averaged wire resistance.

A second run set ``repair_design -max_wire_length 100``, with everything
else unchanged:

=================================  ===========  ===========
figure at SS                       run 1        100 um
=================================  ===========  ===========
WNS, placement estimate            -138.6 ps    -248.2 ps
TNS, placement estimate            -2,203.9 ps  -2,616.6 ps
WNS, global route                  -1,555.5 ps  -1,179.4 ps
TNS, global route                  -24,173.7    -23,636.0
worst ring output path             -1,555.5 ps  -1,179.4 ps
worst BIST fail map path           -540.1 ps    -715.3 ps
strip peak (wires of 819 tracks)   672          673
=================================  ===========  ===========

Shorter spacing alone helps the ring output a little and the BIST path not
at all, so the segments' layers are the cause. The long east-west buses must
be kept on M6 and M7 (a non-default rule or layer assignment for nets over
about 200 um), and timing repaired with global-route parasitics before the
clock tree. That has not been tried. The flow keeps the 100 um setting.

Early sign-off
--------------

``signoff run signoff/darwen_ecc.toml --early build/darwen_ecc/place.odb``
on the first run's database passed lock, placement (taps of all 27,955
cells), exceptions and constrained, and failed sdc on three kinds of item in every mode::

    fail driver/func: clk, dfi0_cmd_ready, dfi0_rddata[0] and 7734 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
    fail load/func: dfi0_cmd_addr[0], dfi0_cmd_addr[10], dfi0_cmd_addr[11] and 7304 more: no [[timing.port]] gives load_ff (the SDC has 5)
    fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 125 more: no [[timing.port]] gives input_ns (the SDC has [0, 2] ns as written at SS)

The specification's limits give no port driver or load, and no budget for
the scan ports, so no SDC can pass these items. A configuration that adds
``[[timing.port]]`` entries for ``scan_*`` (input and output 0 to 2.0 ns)
and for ``*`` (driver ``BUFx4_ASAP7_75t_R``, load 5 fF) gave
``SIGNOFF PARTIAL`` with all five checks passing (sdc 40 of 40, constrained
33 of 33). The same run on the synthesized netlist, before the partition
had views, also passed everything but these items.

Not checked
-----------

No clock tree was built, so the hold figure and the balance between the
top's bus registers and the partitions' insertion delay are not known yet.
The clock, routing and ECO scripts have not been run.
The abstract does not hold the partition's internal paths, so its own
setup misses (its placement record) do not show here.
