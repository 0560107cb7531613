# Darwen-ECC

Darwen-ECC is the ECC engine between a DDR5 memory scheduler and the DFI of
four channels, in ASAP7 at 1.067 GHz. Eight copies of one hardened partition
(`ecc_part`) each own a 40-bit sub-channel, and the top (`darwen_ecc`) holds
the register ring node, an IEEE 1149.1 TAP, the memory BIST controller and a
16-entry error log. Every 64-byte line is coded by the mode of its 2 MB
region: full-line mode corrects one failed x4 device, and sector mode gives
each 16-byte sector its own code so that a sector-aligned write needs no
read. The specification is in doc/ (start with doc/plan.rst and
doc/interface.rst), and doc/integration.rst is written for chip integration.

![The block of run T36 on the partition F8, routed, with the eight partitions under the north strip](runs/darwen_ecc_route_t36.png)

## State of the layouts

The current layouts are the partition F8 (run M6, at commit 1bd48e2) and
the block T36 built on it (at d25c9dd, the same RTL and partition flow).
They carry the full-line poison value 64'h70EB_9A0A_9626_3AE6 and the
block's bumps on one 50 um lattice with the rails alternating. Every figure
in the table below was measured on these two layouts unless its row says
otherwise.

The partition is signed off: its whole sign-off run S18 and its run under
--release S19 end in SIGNOFF PASS. The block is not signed off. Its whole
run S22, made after both partition runs had ended, ends in SIGNOFF OPEN
with 27 checks passed, levels and IR among them, with every partition
counted at its own run's power. Its one open check is slack, since setup at
SS misses by 21.0 ps on the 24 scheduler and DFI control inputs into the
partitions. Inside a partition those inputs reach clock-gate enables and
counter registers with no margin, and a partition budget 70 ps tighter was
missed inside the partition (run M5, runs/ecc_part_control_inputs.rst).
Flat timing over both levels misses setup at SS by 43.9 ps on paths led by
the same inputs (run FT34). signoff/pending gives every open item with its
figure and cause. `signoff` is the sign-off command that the project
needs, and only SIGNOFF PASS from it counts as signed off.

Release 1.0 is declared at commit 138af52 on the layouts of the clean
checkout run M3 (runs/release_1_0.rst). It predates the poison value of
design review row V5, whose old value lets one byte error make a poisoned
line read as corrected, and its bumps stand on a 25 um checkerboard. The
hand-off views of the current layouts were built by `make handoff` in run
H3 (runs/darwen_ecc_t36_checks.rst) and are not declared as a release.

RTL freeze is declared at commit 5286852. Four changes have been made
since, each with its reason:

- The BIST controller registers its running flag before the TAP's
  synchronizer (bf0f855, reason: the crossings check of S5 on T21).
- The gearbox takes each choice that `dfi_cmd_ready` picks from a small
  module of its own, `ready_pick` (0c6805c, reason: S10 missed setup by
  21.4 ps on that path).
- The tracker depth is 8, the depth whose synthesis comes nearest the
  26,000-cell estimate (review row R18, 43,018 cells), and the fixes of
  review cases V1 to V4 (9ef685b, reason: each case's directed test failed
  on the frozen RTL; doc/design_review.rst gives the cases).
- The full-line poison value is 64'h70EB_9A0A_9626_3AE6 (c0e2586, reason:
  design review row V5, one byte error made a poisoned line read as
  corrected; partition bench run poison_error fails on the old value).

## Targets and measured results

| target | limit | measured | commit and run | state |
| --- | --- | --- | --- | --- |
| pipeline throughput, alternating reads and full-line writes | at least 950 lines per 1,000 cycles | 973.8 at depth 8 | c0e2586, partition bench run throughput in sign-off runs S18 and S22 | met on RTL |
| sub-line writes, scaled to 16 tracker entries | at least 200 per 1,000 cycles | 203.2 at depth 8 (101.6 unscaled); 202.5 at 16 and 202.3 at 32 | c0e2586, partition bench run throughput in S18; `make -f mk/bench.mk depth-runs` at 9d185ac | met on RTL |
| corrected read, DFI to scheduler port | at most 7 cycles | 5 | every read of every partition bench run; S18 | met on RTL |
| memory BIST on all 80 macros | at most 20,000 core cycles | 10,394 on RTL (the bench's upper bound, from the TAP update to the ring poll that reads done) and 10,394 on the final netlists of T36 with F8 in all eight places | block bench run bist in S22; `make gate-level-bist` in run H3 | met on RTL and on the final netlists |
| core clock, partition, routed | 0.937 ns at SS, hold at SS and FF | F8: every mode meets setup at SS (0.3 ps after 55 SLVT swaps) and hold at FF (5.2 ps in capture and bist); sign-off's slack check passes all 72 items | 1bd48e2, run M6 (F8), sign-off run S18 | met |
| partition clocks | clock-pin slew at most 60 ps at TT; port registers within 5% of the period (46.85 ps) of the mean | F8: worst register clock pin 36.7 ps at TT; port registers within 41.6 ps early and 23.5 ps late on the routed wires; sign-off's clocks check passes 20 of 20 items | M6, S18 | met |
| core clock, top | 0.937 ns at SS, hold at SS and FF | T36 on F8: setup -21.0 ps at SS on 24 endpoints (0.28 ns in all) in func, capture and bist, the eight `sch*_req_valid`, `dfi*_cmd_ready` and `dfi*_rddata_valid` inputs into the partitions; shift met; hold met (9.7 ps at FF); every other path met | T36, S22 | open |
| partition size | planned 26,000 cells, corrected to the synthesized count (limit 52,000) | 42,868 cells and 9,132 flops after synthesis at depth 8; 53,364 standard cells in F8 | c0e2586, S18; M6 (`make checks-ecc_part` in run H3) | above the estimate (review finding R18) |
| top's own logic | planned 12,000 cells (limit 24,000) | 10,381 cells, 3,335 flops after synthesis; 31,560 standard cells in T36 with buffers and repair | S22 | met |
| partition starting utilization | 54% | 53.90% of the core (95.04 x 174.96 um, die 17,813 um2 against the outline goal of 18,300) | M6, floorplan check in run H3 | met |
| block outline | about six times as wide as tall, goal 213,000 um2 | 971.352 x 214.650 um (208,501 um2), 4.5 times as wide as tall | T36, S22 | area met, aspect open (macros in side columns, review finding R17) |
| SLVT share | at most 28% of cells | partition 0.10% (55 of 53,364 cells) in F8; top 0% of 31,560 in T36 | `make checks-ecc_part checks-darwen_ecc` in run H3 | met |
| partition routing layers | M1 to M6 | M1 to M6; sign-off's routing check finds no marker, open or short on F8 | S18 | met |
| top channels, layers and keep-out | channels at most 12 um, signals up to M7, M8 and M9 for power, nothing in the fuse keep-out | widest of 17 channels 11.48 um; signal wire up to M7 and nothing above (sign-off's routing check); nothing in the keep-out | T36 (scripts/check_channels.tcl in run H3, the ECO round's own check); S22 | met |
| scan chains, 16 per partition and 4 at the top, within 1% | lengths within 1% | partition: 16 chains of 569 to 572 flops (0.52% apart) with 119 lockup latches where a chain changes clock branch; top: 4 chains of 786 to 787 flops with 2 lockup latches; the shift simulation passes on the 16 chains of F8 and on all 132 chains of the block (T36 with F8) | `make ecc_part-scan-sim darwen_ecc-scan-sim` on the final databases in run H3 | met |
| RTL coverage | 90% of lines and branches | partition 100% of lines and 100% of branches; block 100% of lines and 99.1% of branches | S18; S22 | met |
| all four modes closed at SS and FF | | partition: met in every mode (S18); top: shift met, func, capture and bist miss setup at SS by 21.0 ps on the partitions' control inputs, hold met (S22); flat timing over both levels: hold met in every mode at SS and FF (+0.5 ps at FF in func, capture and bist), shift met, func, capture and bist miss setup at SS by 43.9 ps on 373 endpoints, led by `dfi2_rddata_valid` into u_part2's read-return queue registers, with u_part1's skid clock gate among the endpoints | S18, S22, FT34 | open at the top and flat |
| static IR drop | 0.4% partition, 2.0% top, 2.4% summed | partition 0.36% on F8; block grid 1.86% on VDD and 1.87% on VSS on T36, with each partition counted at its own run's 88.1 mW (block 719.9 mW); sum 2.23% | S18; S22 | met |
| DRC and LVS | | partition F8: DRC and LVS pass (S18); top T36: DRC, LVS and routing pass (S22) | S18; S22 | met |
| whole sign-off run | SIGNOFF PASS at every level | partition F8: SIGNOFF PASS (S18, 27 passed) and SIGNOFF PASS under --release (S19); top T36: SIGNOFF OPEN, 27 passed, slack open (S22); S21 failed only on the stale pending row of levels, which passed its partition item | S18, S19, S21, S22 | partition met, top open |

Figures from the benches rest on the behavioural macro models, and every
timing figure rests on the macros' typical-only views, so both are estimates.
Routed figures use extracted wires.

Mutants on the current RTL: the partition bench caught 30 of 30 and 20 of
20 control mutants (S18), and the block bench 28 of 30 and 20 of 20 (S22).
The converting-region match of a skid entry, which survived CI's run on
d49412e, is now caught. Two survivors are listed as misses. The write
buffer's slot choice when slots 0 to 47 are all in use cannot be reached
from the ports, since at most TRACKER_DEPTH + 6 slots are ever in use.
Partition 7's last tracker entry clocked on the wrong edge loads that
entry half a cycle early, and no test has been found that tells it apart
in a simulation without delays. The ring node guarantees progress but no
fairness between tags (doc/interface.rst, section Register ring).

## Using the repository

You need the installed tools of this machine: Yosys (with read_slang),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with
docutils and NumPy (the reference model's search of sparse lines), the ASAP7 platform
in `$FLOW_HOME`, rumur for `make model`, and `signoff`, the sign-off command,
which judges every result. Only SIGNOFF PASS from `signoff` counts as signed
off.

Make `build/` a link to a scratch folder before you start (for example
`ln -s /var/cache/darwen/build build`), since the flow writes large
databases there.

| command | what it does | time |
| --- | --- | --- |
| `make -j4 ci` | the test command: documents, model self-test, four-state run, lock, design, bench, mutants and coverage at both levels, the partition's flow through placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist | 20.3 minutes (1,220 s) in the landing's CI run on 9d185ac, 31 minutes on 0b6f6b0 and 52 minutes on three shared cores at d49412e, against the 20 minutes aimed at; the partition's placement is the longest chain, and the top's early run (on views from the partition's floorplan) and both levels' function checks run beside it |
| `make model` | both Murphi ordering models (outside CI) | about 3 minutes |
| `make -f mk/bench.mk depth-runs` | the partition bench's throughput run at TRACKER_DEPTH 16 and 32 (the default is 8) | about 5 minutes |
| `make ecc_part-place` | partition synthesis, floorplan, grid and placement | about 20 minutes |
| `make darwen_ecc-place ABSTRACT_SOURCE=build/ecc_part/place.odb` | partition views from its placement, top synthesis, floorplan, grid and placement (without the variable the views come from the routed partition) | about 30 minutes |
| `make ecc_part-final` | the partition's clock tree, global and detailed routing (at most 30 router iterations), timing ECO (a repaired and rerouted round, then swaps of setup misses to SLVT), final database, netlist, SPEF, GDS and timing of every mode at SS and FF; `ECC_PART_FINAL_SOURCE=route` finishes the routed database without the ECO round | about 4 to 7 hours on four cores (placement 20 minutes, clock tree 22, global route 13, detailed route up to 3 hours, ECO round about an hour, swaps 7 minutes); `ECC_PART_THREADS=8 ECC_PART_CPUS=0-7` gives every stage eight threads when the run has the machine |
| `make darwen_ecc-final` | the partition's views from its final database, then the top's clock trees, routing, ECO round, final timing, the bump check against the sign-off configuration, and GDS; `FINAL_SOURCE=eco_routed` finishes from the ECO round's routed database when the round misses its own aims, as in release 1.0 | about 2.5 hours on six threads (T34: clock trees 30 minutes, detailed route 48, ECO round 44, final stage 16) |
| `make signoff` | everything above from a clean checkout, the sign-off command on both levels, the project's own scripts on the final layouts (floorplan and chain check, SLVT share, channel widths, flat timing, shift simulation of both levels), and the four-state run on the RTL; it keeps going after a failure and fails if any step failed | most of a working day; stages whose inputs are unchanged are reused |
| `make handoff` | from the final databases of both levels: GDS (the block with its partitions merged), scan-inserted netlists, SPEF at SS, TT and FF, the partition's and the block's LEF and Liberty at each corner (the block's checked against flat timing), SDC by mode, chain definitions in STIL with a summary, and the TAP description in IEEE 1687 ICL checked against the RTL, all in `build/handoff` with checksums | about an hour after `make signoff` |
| `make gate-level-bist` | the block bench's BIST run (March C- on all 80 macros, launched from the TAP) on the top's routed netlist with the partition's routed netlist in all eight places; `make signoff` runs it | about 40 minutes to build, a minute to run |
| `make ecc_part-scan-sim`, `make darwen_ecc-scan-sim` | chain definitions and the shift simulation of each level, on the placed database unless `SCAN_DB` names another | about 3 and 30 minutes |
| `make checks-ecc_part`, `make checks-darwen_ecc`, `make flat-timing` | SLVT share, channel widths and flat timing across both levels on the final databases | minutes for the first two; flat timing runs eight sessions of 13 to 30 minutes each, the SS and FF sessions side by side (`FLAT_CPUS_SS` and `FLAT_CPUS_FF` give each corner its cores) |

`signoff run signoff/ecc_part.toml` and `signoff run signoff/darwen_ecc.toml`
run the whole sign-off of each level (`make ecc_part-signoff` and
`make darwen_ecc-signoff` run them on the final layouts; `TOP_SIGNOFF_CPUS` and `TOP_SIGNOFF_JOBS` give the top's run more cores once its flow has ended). The partition's
takes about 67 minutes on four cores (run S4), most of it in the clock and
constraint checks of the four modes, the mutants and DRC.
Give `--only` runs their own `--out`.

## Layout of the repository

| folder | content |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers, the partition (`rtl/part`) and the top (`rtl/top`) |
| sim/ | behavioural models of the two macros with the LEF's pins |
| tb/ | the self-checking testbenches of both levels |
| model/ | the Python reference model, its self-test, the vector generator and the Murphi ordering models |
| tests/cases/ | generated vectors (from `model/gen_vectors.py`) |
| constraints/ | SDC by level and mode |
| flow/ | the Tcl flow library and the scripts of each level |
| signoff/ | the specification's limits, each level's sign-off configuration and the open items (`signoff/pending`) |
| runs/ | the run table and the records of runs that decided something |
| doc/ | plan, interface, ordering model, design review and integration notes |
