ecc_part first synthesis
========================

The first RTL of the partition that elaborated was synthesized with
``make -f mk/flow.mk ecc_part-synth``: Yosys ``read_slang`` with the
hierarchy kept, the slow corner's Liberty (SS, 0.63 V, 100 C), LVT and RVT
cells only, no adder map and no early ABC pass, flops mapped to LVT with
DFFHQx4 barred, and ABC mapping for delay at 937 ps. The macros and the
ICG cells that the clock gate wrapper instantiates are black boxes.
Cells are counted on a flat copy of the written netlist and charged to the
unit instance that holds them.

Cells by unit
-------------

================  ===========  ============  ============
unit              depth 8      depth 16      depth 32
================  ===========  ============  ============
u_pipe            21,494       21,488        21,477
u_gearbox         10,790       10,790        10,790
u_intake          4,098        4,097         4,097
u_tracker         1,672        3,918         6,869
u_write_buffer    3,705        3,705         3,705
u_mode_table      864          864           864
top level glue    104          104           104
total             42,688       44,966        47,867
flops             8,993        9,417         10,265
clock gates       90           106           138
SLVT share        0%           0%            0%
================  ===========  ============  ============

Depth 16 is the RTL's default (``TRACKER_DEPTH``). The other depths were
synthesized from the same sources with the parameter overridden
(``SYNTH_PARAMETERS="TRACKER_DEPTH=8"`` and a variant folder), without any
change to the RTL.

Against the estimate
--------------------

The plan estimates 26,000 cells per partition. The first synthesis gives
44,966, which is 73% over, and 54% of it lies in the read-modify-write
pipeline and the DFI gearbox. The tracker costs about 140 cells an entry,
so no depth in the accepted range comes near the estimate: depth 8 saves
2,278 cells (5%) and still leaves 42,688, while it also halves the
sustained sub-line write rate. Depth 16 is kept. The estimate has to be
corrected in the plan instead, as its design review already expected
(28,000 to 33,000), and the count is above that too.

The 9,417 flops (9,384 in the run before the registers were named) are the
larger cause. By unit at depth 16 they are:

================  =====
unit              flops
================  =====
u_gearbox         4,204
u_pipe            2,388
u_intake          1,711
u_tracker         889
u_write_buffer    110
u_mode_table      89
top level glue    26
================  =====

As scan flops of 0.3645 um2 they take 3,430 um2, almost
half of the placed cell area of 7,400 um2. The partition core therefore came out
at 101 x 168 um (side columns) or 111 x 153 um (band) at 54%, against the
105 x 145 um of the plan.

The count stays under the partition's planned size in its limits (52,000
cells, twice the estimate), but with little room, because the placed
netlist already held 48,118 cells.

What was not checked
--------------------

Area recovery (ABC's area script, resizing after placement) was not tried.
Synthesis was rerun several times while the RTL changed during the day, so
the counts above are from one snapshot of it.
