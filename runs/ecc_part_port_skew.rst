ecc_part port-register skew and clock-pin slew
==============================================

M3 (a clean clone of 791d6e4) met setup and hold in every mode, but its
sign-off run failed two items of the clocks check. The port registers
spread 68.2 ps from the mean clock arrival at SS against 46.85 ps (5% of
the period), with 56 of 3,757 over, and four register clock pins read 60.7
ps at TT against 60 ps. These runs changed the clock stage so that both
items close with margin on the global route's wires, which read closer to
the routed design than the stage's placement estimate. The goal was every
port register within 30 ps of the mean at SS and FF and no register clock
pin over 55 ps at TT, both on the global route. All runs started from M3's
placement in a trial clone of the landed head.

Cause
-----

The late port registers were the collars of the write buffer macros,
``bist_expected_q`` and the return push pointer of the gearbox. All of them
hang on the register tree, and most on one net of its second level.
``clkbuf_2_0_0_clk_regs`` sat at the north end of the partition's middle
and drove nine leaves spread over 71 by 72 um, from the collars of the
west column to those of the east column. Its far leaves saw 86 to 101 ps
edges at their inputs in the clock stage's own estimate, and on the global
route of M3 the collar registers arrived 77 to 79 ps after the mean at SS.

Two more effects came on top of that net. The builder balances the register
tree against the clock gates with a chain of ten delay buffers, but it does
so before the macros are hung and before any repair, and the tree came out
late as a whole. Its port registers averaged 34 ps after the mean in M3's
clock stage and 41 ps after it on the global route, so they were late even
on the compact branches. The skid buffers' gated trees, whose 1,258
registers all take scheduler data, came out 24 ps early on average and down
to 40 ps early.

The slowest clock pins were on leaves whose flops lie in two or three
clumps. ``clkbuf_leaf_24_u_pipe/response_clk`` fed 12 flops at y 30 to 45
um and 4 more at y 89 to 92 um, and ``clkbuf_2_3__f_u_gearbox/command_clk``
fed flops at three heights 60 um apart. The builder's clustering limit of
30 um did not hold for these leaves. The stage's placement estimate read
the slowest edge at SS about 20 ps faster than the routed wires did.

Fix
---

The clock stage (``flow/ecc_part/clock.tcl``, with the procedures in
``flow/clock_strays.tcl``) takes two new steps.

Right after the tree is built, every net of the tree is checked for
scattered loads. A net of buffers whose loads lie more than 60 um from
their centre is cut at its widest gaps into groups within 40 um, and a leaf
whose flops lie more than 25 um from their centre into groups within 15
um. The group nearest the driver keeps it, and each other group gets a
copy of the driver fed from the same net, so no level is added. A copy for
flops sits at their centre, and a copy for buffers halfway between the
feeding buffer and its group. Unlike C8, which split every net with a slow
edge, the step looks only at where the loads lie. The far level-2 net
became three nets of 4, 3 and 2 leaves.

After the stray registers are moved, the port registers are found as the
ECO round finds them and grouped by the root of their subtree. A subtree
whose port registers average more than one delay stage off the mean moves
by the whole stages that fit in its offset. The register tree moves earlier
by taking its flops off the delay chain further up, with a new root buffer,
while the macros stay on the old root. A gated tree moves later by delay
buffers in front of its gate. The stage measures the delay of one stage on
the chain, and it stops when the register tree has no chain. That check was
seen to fail on M3's clock database with the root fed straight from the
clock port.

The stage prints the earliest and latest port register at each corner
after the tree and again after repair, and writes them to
``clock.figures``. C21, the last run, reported:

.. code-block:: text

   [21:15:25] ecc_part: split 2 buffer nets and 51 leaf nets, 64 drivers added
   [21:16:21] ecc_part: delay chain of the register tree: 10 stages of 18.2 ps at the slow corner
   [21:16:21] ecc_part: register tree 33.3 ps late, its flops fed 1 stages up the chain
   [21:16:21] ecc_part: u_intake/g_skid\[0\].entry_clk -24.1 ps early, 1 delay stages before its gate
   [21:16:21] ecc_part: u_intake/g_skid\[1\].entry_clk -22.6 ps early, 1 delay stages before its gate
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4495 hold buffers.
   [21:32:27] ecc_part: slow corner: 3737 port registers, the earliest -25.5 ps from the mean at u_gearbox/dfi_wrdata[210]$_DFF_P_/CLK, the latest +14.9 ps at u_gearbox/dfi_cmd_addr[32]$_DFF_P_/CLK, 0 more than 30 ps off
   [21:32:27] ecc_part: fast corner: 3737 port registers, the earliest -15.4 ps from the mean at u_gearbox/dfi_wrdata[210]$_DFF_P_/CLK, the latest +12.3 ps at u_write_buffer/g_macro[5].u_collar/fail$_SDFFE_PP0P_/CLK, 0 more than 30 ps off

How the steps were settled
--------------------------

C16 split leaves beyond 30 um, put every copy at its group's centre and
moved each subtree by the nearest number of stages. It met both goals on
the global route (G15), but its two slowest leaves, on the skid buffers,
had flops 28 and 30 um from their centre and kept 58.9 ps edges at SS.
C17 repeated C16 on four threads instead of one and gave a byte-identical
clock database and the same figures at both stages. C18 split leaves
beyond 25 um, which took the worst TT edge on the global route from 48.9
to 40.7 ps. In C16 and C18 the two register tree copies at their groups'
centres loaded the level-1 net with two wires of about 67 um, and its six
loads saw 71 to 90 ps edges at SS. C19 put those copies halfway and took
the edges to about 50 ps, but the register tree then came out 33.6 ps late
in the estimate, was moved two stages, and landed 31.3 ps early on the
global route. Across these runs the global route put the register tree 9
to 14 ps earlier against the mean than the stage's estimate, so the move
now takes only the whole stages that fit. C20 (halfway copies, nearest
stage count) was stopped in its setup repair when this was seen, and C21
is C19's placement of copies with C18's leaf limit and the new move.

=================  ============  ============  ============  ===========
global route       port regs at  port regs at  worst clock   WNS, TNS
                   SS (ps)       FF (ps)       pin at TT     at SS (ps)
                                               (ps)
=================  ============  ============  ============  ===========
M3                 -39.6, +78.5  -25.9, +62.6  57.3          -49.3, -1,811
G15 (C16)          -27.0, +14.4  -17.1, +11.2  48.9          -23.2, -437
G17 (C18)          -27.9, +18.7  -17.7, +16.4  40.7          -22.5, -60
G18 (C19)          -31.3, +17.3  -18.6, +15.2  48.3          -3.0, -3
G19 (C21)          -29.7, +16.2  -17.8, +13.2  39.7          -11.7, -107
=================  ============  ============  ============  ===========

Results
-------

M3's own clock and global route stages are the baseline. They were not run
again, since the trial clone held their databases. The port-register and
clock-pin figures on the global route come from a separate session that
read each saved ``groute.odb``, routed it again with the stage's settings
and estimated the wires from that route, with the SS and FF corners in one
session and TT alone. Since that route differs in detail, its setup WNS
read 0.2 to 11 ps away from the stage's own.

=========================================  ============  ============
clock stage, placement estimate            M3            C21
=========================================  ============  ============
setup WNS at SS after the tree (ps)        -137.2        -114.3
setup TNS after the tree (ps)              -21,244.2     -7,982.3
setup WNS at SS after repair (ps)          -34.5         -6.6
setup TNS after repair (ps)                -694.7        -12.5
hold at SS and FF after repair (ps)        11.4, 4.9     10.8, 4.7
hold buffers inserted                      5,218         4,495
port registers at SS, earliest and         -35.9, +66.0  -25.5, +14.9
latest from the mean (ps)
port registers at FF (ps)                  -22.6, +49.3  -15.4, +12.3
port registers more than 30 ps off,        217, 32       0, 0
SS and FF
worst register clock-pin slew at SS (ps)   53.7          39.1
cell area (um2)                            7,892.4       7,827.5
=========================================  ============  ============

=========================================  ============  ============
global route stage                         M3            G19 (C21)
=========================================  ============  ============
setup WNS at SS before repair (ps)         -135.4        -36.2
setup TNS before repair (ps)               -12,855.7     -1,669.9
setup WNS at SS after repair (ps)          -49.3         -11.7
setup TNS after repair (ps)                -1,810.8      -107.1
hold at SS and FF after repair (ps)        -4.6, -11.3   6.1, -7.8
overflow                                   0             0
port registers at SS, earliest and         -39.6, +78.5  -29.7, +16.2
latest from the mean (ps)
port registers at FF (ps)                  -25.9, +62.6  -17.8, +13.2
port registers more than 30 ps off,        338, 175      0, 0
SS and FF
worst register clock-pin slew at TT (ps)   57.3          39.7
register clock pins over 55 ps at TT       5             0
worst register clock-pin slew at SS (ps)   63.9          48.8
cell area (um2)                            8,045.0       7,972.3
=========================================  ============  ============

The collar register ``u_write_buffer/g_macro[0].u_collar/write`` moved from
+78.5 ps at SS on M3's global route to +0.1 ps. After repair the worst
setup path is still ``u_gearbox/line_valid`` into the DFI write data
registers (-11.7 ps). ``line_valid`` hangs on a leaf of the split net, and
its clock moved from 53.6 ps after the mean to 14.0 ps before it, so the
path starts with that much more time. Before repair the worst endpoints of
G19 are write buffer data inputs (-36.2 ps).

The register tree's flops now clock one stage (18 ps) earlier against the
macros, which stay on the old root. The 776 macro inputs were read on the
global routes in the same separate session:

=========================================  ============  ============
macro inputs on the global route           M3            G19
=========================================  ============  ============
worst hold at FF (ps)                      11.2          10.1
worst setup at SS (ps)                     -24.4         -1.6
inputs missing setup at SS                 14            1
=========================================  ============  ============

The earliest port registers are now the DFI write data registers at the
west end of the gearbox, whose gated tree averages about 15 ps early and is
left as built, since that is less than one stage. ``dfi_wrdata[210]`` sits
0.3 ps inside the 30 ps goal at SS on G19.

Not checked
-----------

No detailed route, extraction or sign-off run was made, so the port skew
and the clock-pin slew on routed wires are not known. On M3 the routed
slew at one leaf read 14 ps more at TT than its global route estimate.
Only the functional mode was timed. Of the 64 new drivers, 12 feed a single
flop, since a clump of one is its own group. The move of a subtree rests on
the builder's delay chain in front of the register tree, and the rule that
takes only whole stages was set from two global routes (G15 and G18). The
new buffers were not checked for IR drop.
