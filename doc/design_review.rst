Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before work began. No requirement was relaxed. R16 was
added after that round and was handled the same way. R17 and R18 came from the
first synthesis and placement of the partition, and they change the sizes of
the plan. R19 to R22 came from a second review, which read the plan against the
requirements, and R23 from the placed timing of the top. R24 to R29 came from
a third review of the plan's later changes, which modelled both codes as the
plan defines them and searched sparse lines for cases that the plan's bounds
had missed. V1 to V4, in the second table, came from a fourth review of those
changes (the converting-region register, decoding in the other code, exact
poison recognition and the whole-line RMW of a converting region), which
found four faults by working cases through the interface and the plan. V5
came later, from a case that added one error to a poisoned line.

A testbench run is named by its bench and its ``+test`` argument, so
"partition bench, run mode" is ``ecc_part_tb +test=mode`` and "block bench,
run ring" is ``darwen_ecc_tb +test=ring``. Flow runs are named by the title
of their record in ``runs``. Where no run covers a finding yet, the last
column says what is missing.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 28 8 29 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The check generator was split over two cycles, so a read stream kept
       it busy in every cycle and no write could be encoded. Alternating reads
       and writes fell to about 500 lines per 1,000 cycles.
     - serious
     - The generator runs once on the whole line, in cycle 2. A line uses it
       in exactly one cycle.
     - Partition bench, run throughput. It offers strictly alternating reads
       and full-mask writes to new lines, prints ``lines_per_kcycle`` (which
       sign-off holds to at least 950), and fails if a full-mask write waits
       more than 16 cycles from its acceptance to its DFI write.
   * - R2
     - After a mode change, or after a core reset swept the table, a line
       still in the old code decoded as uncorrectable. A sub-line write then
       poisoned 60 good bytes, and converting a region risked about 0.16
       silent miscorrections.
     - serious
     - Mode-mismatch rule: a line whose own-mode syndrome is non-zero and
       whose other-mode syndrome is zero is clean data, for reads and for the
       merge.
     - Partition bench, run mode. Lines are read and merged before any
       rewrite after a change to sector mode, after a change back to
       full-line mode and after a core reset. The checker compares every
       response, report and DFI write with the bench's model, and the run
       fails if fewer than 16 reads took the mismatch rule. The reference
       model's self-test checks the rule in both directions.
   * - R3
     - BIST started with RMWs and queued writes in flight. The March C-
       overwrote their slots, and lines merged with pattern data were written
       with valid checks. The core reset needed after BIST also cleared the
       result before the TAP could read it.
     - serious
     - BIST drops ready and waits until every partition is idle. Ring accesses
       to partitions get status error during BIST. The result is copied into
       the TAP's status register, which only ``trst_n`` and the next start
       clear.
     - Block bench, run bist_traffic: BIST_START waits in Pause-DR while 16
       sub-line writes and 40 reads go to every partition, ``dfi_cmd_ready``
       is held low, and the start is then completed. Every DFI write is
       checked, and the merged lines are read back after the core reset.
       Block bench, run bist: partition accesses get status error during and
       after BIST, and done and pass are read through the TAP after the core
       reset. Partition bench, run bist: ``bist_idle`` never rises with a
       request open.

       Block bench, two runs bist_fault: the macro models take a
       ``+macro_fault`` plusarg (instance text, word, bit and kind), and done,
       pass = 0 and exactly the expected fail map are read through the TAP
       after the core reset, for one stuck bit in one macro and for a
       write-disturb fault in all 80 macros.
   * - R4
     - The RMW goal (190 per 1,000 cycles) was below the required one write
       every five cycles at 16 entries, and the loop took 81 cycles with a
       72-cycle DFI model, giving 197.5.
     - serious
     - Goal raised to 200, scaled to 16 entries. DFI model returns the first
       half after 70 cycles. Slot read when the old line arrives, merge in the
       correction cycle, merged line straight to the encoder, entry freed when
       the write command is accepted.
     - Partition bench, run throughput at ``TRACKER_DEPTH`` 8, and
       ``make -f mk/bench.mk depth-runs``, the same run at 16 and 32. Each
       prints ``rmw_writes_per_kcycle``, ``tracker_depth`` and the longest
       entry life (DFI read to DFI write), and depth-runs fails if the rate
       scaled to 16 entries is below 200.
   * - R5
     - Reads accepted in consecutive cycles returned overlapping halves on
       ``dfi_rddata``, and back-to-back writes drove two halves in one cycle.
     - serious
     - A command is presented no sooner than two cycles after the last
       accepted command in the same direction.
     - Partition bench, run backpressure, first step: 40 reads and 40
       full-mask writes back to back with ``dfi_cmd_ready`` high. In every
       run the checker fails two commands of one direction accepted in
       consecutive cycles, ``dfi_wrdata_en`` with no half due, and read
       halves that would overlap.
   * - R6
     - With 16 RMWs in flight and ``dfi_cmd_ready`` low for 40 cycles, up to
       16 merged lines had nowhere to wait, since read data cannot be stalled.
     - serious
     - A merged line whose write cannot go out at once is written back into
       its own slot with a full mask, ahead of the intake, and goes out later
       from there.
     - Partition bench, run backpressure: 16 sub-line writes open and then
       ``dfi_cmd_ready`` low for 300 cycles, and 1,200 mixed requests with
       ``dfi_cmd_ready`` low in random bursts of 1 to 300 cycles. Every DFI
       write is compared with the model, and every DFI read with the memory
       that request order implies. Run hazards replays the Murphi
       counterexamples of the write-back.
   * - R7
     - In sector mode a sub-line write to sector 0 of a line whose sector 2
       was uncorrectable poisoned all four sectors, so a later sector write
       repairing sector 2 still read as uncorrectable.
     - serious
     - An RMW writes only the sectors its mask touches. Only a touched sector
       that was uncorrectable and is not fully covered is poisoned.
     - Partition bench, run errors, step "sector poison only where the old
       sector was uncorrectable": two byte errors in sector 2, an RMW of
       sector 0, a read, a sector write of sector 2 and a read that the model
       expects clean. The reference model's self-test runs the same sequence.
   * - R8
     - A core reset one cycle after a write command was accepted cleared the
       second half, so the PHY stored zero data with zero checks in sectors 2
       and 3, a valid codeword read later as clean.
     - serious
     - ``dfi_cmd_valid`` drops in the first reset cycle, and an accepted write
       always gets its second half with ``dfi_wrdata_en`` high.
     - Partition bench, run resets: a core reset of the minimum 4 cycles
       starting in each cycle from two before to three after a write
       command's acceptance, each followed by a read of the line. The checker
       fails a second half without ``dfi_wrdata_en`` and ``dfi_cmd_valid``
       high in reset.
   * - R9
     - A retry answered in place reached the ring master before the response
       to an earlier request, and the flit had no tag, so the master resent a
       half-word write and committed a stale mode word.
     - serious
     - The flit carries a 4-bit tag that every response echoes. Each 32-bit
       mode-table write is a read-modify-write of its 64-bit word, so no
       half-word staging exists.
     - Block bench, run ring: writes and reads to eight partitions sent in
       bursts of four flits while the node is busy (the run fails if none is
       retried), and both halves of one mode word sent back to back four
       times and read back. A response with no request open under its tag
       fails.
   * - R10
     - Ten macros in one row are 92 um wide before channels and 117 um with
       them, more than the partition. Side columns need 147 um of height.
     - serious
     - A two-row band about 72 um tall, with face-to-face pairs sharing pin
       channels. Replaced by side columns, see R17.
     - Run record "ecc_part macro arrangement": the floorplan script placed
       the band and the side columns from macros found by query. The CI
       floorplan check holds the placed partition to its macro orientations
       and 5 um pin channels.
   * - R11
     - At 54% utilization the 95 × 125 um outline left about 3,600 um² for
       cells, while the flops alone need about 2,700 um².
     - serious
     - The outline comes from the first synthesis at 54% (about
       105 × 145 um), and the block is about 1,050 × 175 um. The size is
       corrected if the count is off, with neither padding nor cut function.
     - Run record "ecc_part first synthesis", with cells and flops by unit.
       The CI floorplan check reads 54.00% utilization of the side-column
       core. The outline came out about 100.7 × 168.5 um (R17, R18).
   * - R12
     - TDO changes on the falling edge of TCK, so a 10 ns output delay from
       the rising edge left about -0.6 ns in every mode.
     - serious
     - The output delays of ``tdo`` and ``tdo_en`` count from the falling edge.
     - Not covered yet. The constraints of every mode set those delays from
       the falling edge of ``tck``, but sign-off timing of the top in every
       mode at SS has not been run.
   * - R13
     - About 822 east-west wires met 728 tracks in a 20 um north strip.
     - serious
     - Register responses are OR-combined at each stage (about 600 wires),
       and the strip is about 30 um, confirmed by global route.
     - Run record "darwen_ecc placement on the partition abstract": global
       route of the top with no overflow and 672 wires on 819 tracks (82%)
       at the strip's west end. Run record "darwen_ecc floorplan" shows 452
       wires at most on the planned outline. Detailed routing has not been
       run.
   * - R14
     - The top's registers were tapped from the trunk by wire length only, so
       thousands of top-to-partition paths would need hold buffers.
     - minor
     - Those registers are balanced to the partition's clock-pin latency plus
       its internal insertion delay from the abstract.
     - Not covered yet. No clock tree has been built at either level, so flat
       timing across both levels, with hold on top-to-partition paths at FF,
       has not been run.
   * - R15
     - 950 lines per 1,000 cycles is reachable only with alternating reads
       and writes. A random mix averages about 667.
     - minor
     - The figure is defined on strictly alternating reads and full-mask
       writes to distinct lines.
     - Partition bench, run throughput, which prints its request order before
       the figure.
   * - R16
     - In sector mode a sector write, which sends no read, to a line still in
       full-line code leaves the other sectors in full-line code. Neither
       syndrome is then zero and the line reads as uncorrectable.
     - serious
     - An RMW that decoded its old line through the mismatch rule writes the
       whole line. Software must convert a region (read and write back each
       line with a full mask) before it sends sector-aligned sub-line writes
       there. No hardware fix, because a sector write without a read cannot
       see the other sectors' code.
     - Partition bench, run mode: after the change to sector mode, RMWs of
       old-code lines must write all 16 beats, and sector writes to
       unconverted lines are read back as the model expects, uncorrectable.
       Step "sector-aligned write to a line still in full-line code" repeats
       this on one line and then converts it with a full write.
   * - R17
     - The band of R10 overflowed at global route: 8,194 overflows in 5,153
       gcells, 5,083 of them short of vertical tracks over and just north of
       the north row, where only M5 crosses the macros. The side columns
       routed with none.
     - serious
     - The macros stand in columns along the west and east edges, pins facing
       inward. The partition core is about 100.7 × 168.5 um instead of
       105 × 145 um, so the block is taller. Its die is 1,021.0 × 208.2 um
       around the partition abstract, about 4.9 times as wide as it is tall.
     - Run record "ecc_part macro arrangement" (global route of both
       arrangements), the CI floorplan check on the placed partition, and run
       record "darwen_ecc placement on the partition abstract" for the die
       and the strip. Not covered yet: clock tree and detailed
       routing of either level.
   * - R18
     - The first synthesis gave 44,966 cells per partition at depth 16
       against the 26,000 estimate, 73% over and above the review's 28,000
       to 33,000. No tracker depth comes near the estimate: depth 8 gives
       42,688 and depth 32 gives 47,867.
     - minor
     - The sizing rule sets ``TRACKER_DEPTH`` to the depth whose synthesis
       comes nearest the estimate, which is 8. The sub-line write goal is
       scaled to 16 entries, so depth 8 meets it at half the absolute rate.
       Depth 16 had been kept at first because depth 8 saves only 5% of the
       cells, which went against the rule, and the default was changed to 8
       after RTL freeze for that reason. The estimate is corrected to the
       synthesized count of about 43,000 cells, with neither padding nor cut
       function, and the outline follows the count as in R11.
     - Run record "ecc_part first synthesis", with cells by unit at depths
       8, 16 and 32. The partition bench runs at depth 8, and
       ``make -f mk/bench.mk depth-runs`` repeats its throughput run at 16
       and 32.
   * - R19
     - A region set to sector mode, or restored to it after a core reset,
       still holds lines in full-line code. A sector write to sector 0 of such
       a line sends no read and leaves sectors 1 to 3 with full-line checks.
       Neither syndrome is then zero, so the line reads as uncorrectable
       although DRAM has no error. R16 left this to software.
     - serious
     - Converting-region register PART_CONVERT in each partition. While a
       sector region matches it, every write that is neither full nor empty
       is an RMW, and an RMW whose old line was decoded in the other code
       writes all four sectors.
     - Partition bench, run mode. After PART_CONVERT and the change to sector
       mode, a sector write and a sub-sector write to a full-line line must
       each send a DFI read first and read back clean. The all-regions bit
       is tested after a core reset, and with the register clear the sector
       write must send no read. Block bench, run errors, writes and reads
       the register in all eight partitions.
   * - R20
     - An RMW's merged line that cannot be written at once waits in its write
       buffer slot, which holds only data and a byte mask. If it then went
       out as a full-mask write, a sector with a two-byte error would get
       fresh checks, and a full-line RMW of an uncorrectable line would lose
       its poison.
     - serious
     - The tracker entry keeps the sectors to write and the poison flags
       until the write is accepted, and a line sent from its slot is encoded
       with them. The RTL did this before the finding, so nothing changed.
     - Partition bench, run backpressure. A sector-mode line with a two-byte
       error in sector 0 gets a 4-byte write to sector 1 while
       ``dfi_cmd_ready`` is held low, and a full-line line with two bad
       devices gets a sub-line write the same way. The later reads must be
       uncorrectable with the new bytes in place. The bench infers the wait
       in the slot from the held ready, because it is not visible at the
       ports. Block bench, run traffic, parks 16 merges behind full writes.
   * - R21
     - A line in sector code with one flipped bit, read after a core reset
       swept its region to full-line mode, has both syndromes non-zero, so
       the mismatch rule does not apply and full-line decoding reports it
       uncorrectable. A sub-line write then poisons it for good. A full-line
       line with one bad device fails the same way after a change to sector
       mode.
     - serious
     - When the region's mode finds a line uncorrectable and the other code
       can correct it, the line is corrected in the other code and reported
       with that code's mode. The plan's decode order gives the steps. The
       chance of a miscorrection stated here first (about 2^-60) did not hold
       for sparse data, see R24 to R26.
     - Partition bench, run mode. A sector-code line with one flipped bit is
       read and merged after a core reset, and a full-line line with one
       bad device after a change to sector mode. Block bench, run errlog,
       checks the logged mode. The reference model's self-test decodes all
       640 single-bit flips in the other code in both directions.
   * - R22
     - A ring master that fills every slot with requests to one block, and
       reissues each retry at once, keeps the node's response from ever
       finding an empty slot. The node stays busy, answers every request with
       a retry, and all register accesses hang.
     - serious
     - A node whose response is ready sends it in the slot of the next request
       to the block and takes that request. The ring master leaves at least
       one slot in 16 empty for responses to other traffic.
     - Block bench, run ring. A master with 16 tags reissues each retry at
       once, first with no empty slot and then with one in 16. Every
       request must complete within a bound derived from the 32-cycle
       response time. Note that the rule gives progress and not fairness.
   * - R23
     - In test mode the partition's reset bypassed its reset register, so the
       ``rst_n`` pin drove the synchronous reset of every flop through a
       tree of about 9,500 loads. At-speed capture then timed a path from
       the top's reset stage through that tree, 749 ps of it inside the
       partition, and the top's placement missed the period by 291 ps there.
     - serious
     - The partition uses its registered reset in every mode. Scan loads the
       reset register directly, so the tester still controls reset.
     - Run record "Placement after the reset and ring changes" (runs P6 and
       T7): no reset path is left in the top's failing list. Not covered
       yet: capture-mode sign-off timing of either level.
   * - R24
     - A line whose data is mostly zero lies one bit away from a codeword of
       the other code, because byte 0 of a sector has the column (1, 1, 1, 1)
       and device 0 the column (1, 1). In a full-line region that never
       changed mode, a line with bytes 0 and 1 both 01h loses bit 0 of
       byte 1. Its sector syndrome is zero, so step 2 of the decode order
       returns byte 1 as 00h, clean and unreported, and a later RMW makes the
       error permanent. The plan's 2^-100 bound held only for random lines.
     - serious
     - The sector code's check bytes carry a fixed dense constant K (the first
       128 bits of the fraction of pi), so each code's codewords are far from
       the other's for sparse data too. The reference model's search over
       every line with at most two non-zero bytes and every single-bit and
       single-byte error finds no line that reads clean or correctable in the
       other code (plan: Distance between the codes).
     - Reference model self-test (cases A to G of the review) and
       ``model/cross_code_search.py``, which finds 3,902 failing lines with
       the constant set to zero. Partition bench, run mode, steps for
       cases F and G (one-bit errors on sparse lines corrected in step
       3).
   * - R25
     - A line still in sector code after a core reset, with a single-bit
       error in device 0, is correctable in full-line code (step 3). The
       full-line correction flips byte 1 as well, and the read reports
       corrected with the wrong data. In a converting region the same step
       miscorrects a full-line line and an RMW that touches one sector leaves
       the others in full-line code.
     - serious
     - The constant of R24, and in a region that matches PART_CONVERT every
       RMW writes the whole line in the region's code, whatever step decoded
       it.
     - Reference model self-test, cases A and B. Partition bench, run
       mode, case A (after a core reset) and case B (during a
       conversion).
   * - R26
     - Poison is not uncorrectable in the other code. A full-line poisoned
       line with two non-zero bytes decodes as four correctable sectors
       (step 4), and a sector-poisoned line with data in one sector was
       correctable in full-line code for 31 of 2,000,000 sampled contents
       (about 2^-16, against the 2^-60 that the plan stated).
     - serious
     - Poison is recognised exactly before any fall-back: a region syndrome
       equal to the full-line poison pattern, or a sector syndrome equal to
       the sector pattern, is uncorrectable and skips steps 2 and 4.
     - Reference model self-test, cases C, D and E, and the search over
       poisoned sparse lines. Partition bench, run mode, cases C and E,
       and run errors, which checks the bench's poison values.
   * - R27
     - In a converting sector region an RMW of a full-line poisoned line ends
       in step 5, takes the sector code's per-sector status, writes only the
       touched sector without poison and leaves the line in two codes.
     - serious
     - In a converting region every RMW writes the whole line, and one
       that ends in step 5 puts poison on every sector whose mask is not all
       ones. Note that a good sector that the write only partly covers is
       then poisoned too.
     - Reference model self-test, R4 flow. Partition bench, run mode,
       cases D and R4, converting against not converting.
   * - R28
     - The conversion procedure read each line and wrote it back with a full
       mask, which encodes a poisoned line afresh and clears its poison. A
       scheduler write between the read and the write-back is lost.
     - minor
     - A write with an all-zero mask to a region that matches PART_CONVERT is
       an RMW that rewrites the whole line in the region's code, keeping its
       data and its poison. The conversion procedure sends one per line, and
       software reads nothing.
     - Reference model self-test, zero-mask sweep. Partition bench, run
       mode, zero-mask sweeps in both directions with traffic to the
       same lines. Block bench, run errors, sweeps all eight partitions
       over the ring.
   * - R29
     - After a core reset the scheduler can RMW a line of a sector region into
       full-line code before software has restored the table, and software
       cannot tell which lines that happened to, so there is no safe point to
       clear PART_CONVERT.
     - minor
     - No hardware change. After a core reset PART_CONVERT must stay at all
       regions until every restored sector region has had its zero-mask
       sweep, and until then every sector-aligned write is an RMW (at most
       about 100 per 1,000 cycles at depth 8). The plan's conversion procedure
       states this.
     - Not testable at the ports beyond the R28 sweep,
       which the bench covers.

.. list-table:: Findings of the review of the conversion rules
   :header-rows: 1
   :widths: 5 28 8 29 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - PART_CONVERT was taken when a request was accepted and the mode when
       it was looked up. A sector write to a full-line line, accepted with
       the register clear while ``dfi_cmd_ready`` held the intake, was
       looked up after software had written PART_CONVERT and then the
       region's MODE_TABLE bit. It went out as a sector write with no read,
       sectors 1 to 3 kept full-line checks and the line read as
       uncorrectable. A restore after a core reset was exposed the same way.
     - serious
     - Each skid buffer entry is compared with PART_CONVERT in every cycle
       into a flag that stays set, so a request converts if the register
       names its region at acceptance, at its lookup or between. The flag is
       a register, so the head's path to the lookup gains no logic. The
       register is not taken at the lookup alone, because a zero-mask write
       accepted before the register is cleared would then be discarded.
     - Partition bench, run convert_stall: ``dfi_cmd_ready`` low for 1,000
       cycles, the sector write accepted behind the head, PART_CONVERT and
       MODE_TABLE written meanwhile. The line must be read before it is
       written and read back clean with the new bytes. On the RTL before
       the fix the write went out with no read and the line read back
       uncorrectable. Reference model self-test, group V1, which also holds
       a zero-mask write while the register is cleared.
   * - V2
     - Read in a sector region, a clean full-line line has a sector whose
       syndrome equals the sector poison pattern with a chance of about
       2^-30. Exact poison recognition then skipped step 2 although the
       full-line syndrome was zero, the line read as uncorrectable, and the
       converting sweep poisoned all four sectors. That is about one line in
       two fully converted partitions.
     - serious
     - A sector poison match counts only when the full-line syndrome is not
       zero. A sector-poisoned line whose full-line syndrome is zero (2^-128
       for random data, none among sparse lines) then reads clean. The gate
       is in the decoder, in cycle 3, beside deeper paths.
     - Partition bench, run poison_alias: full-line lines built with the
       model so that one sector's syndrome is the poison pattern, written in
       full-line mode, switched to sector mode and swept. Every read, before
       and after, is clean with the original data. Before the fix each line
       read uncorrectable in sector mode. Code vectors class 17 and merge
       vectors class 2C (run errors), model self-test group V2.
   * - V3
     - After a core reset every restored region converts. The sweep's
       zero-mask RMW of a sector line with two bad bytes in sector 2 ended in
       step 5 and poisoned all four sectors, so three good sectors were lost
       after every reset, the case that R7 fixed for ordinary RMWs.
     - serious
     - A converting RMW whose old line ends in step 5 with a zero syndrome in
       two or more sectors takes the line as sector-coded and poisons only
       its uncorrectable sectors that the mask does not cover. One zero
       sector is not enough, because a full-line line with an uncorrectable
       error shows one with a chance of 2^-30, and the error in that sector
       would be stored as clean data. A line with three bad sectors still
       loses its good one.
     - Partition bench, run convert_reset_rmw: the line above through a core
       reset, the restore and the sweep. Sectors 0, 1 and 3 must read back
       clean with their data and sector 2 poisoned, and a sector write then
       repairs it. Before the fix the sweep wrote poison into all four
       sectors. Merge vectors class 2B with one, two and three bad sectors,
       model self-test group V3.
   * - V4
     - A core reset asserted alone, at its minimum length, between the
       PART_CONVERT write and the MODE_TABLE write cleared the register and
       no ring response reported it. The zero-mask writes of the sweep were
       then discarded, and a later sector write left a full-line line
       uncorrectable although DRAM had no error. A read-modify-write of a
       MODE_TABLE half that spans a reset restored other regions' sector
       bits the same way.
     - serious
     - PART_CONVERT leaves a core reset set for every region (0xC000_0000),
       so every MODE_TABLE write after a reset is covered until software
       clears it after its sweeps. Software reads the register back before
       clearing it, and every region where it wrote one shows the reset. This
       also closes the window of R29. Note that every zero-mask write is an
       RMW until the register is cleared after a reset.
     - Block bench, run convert_reset: the reset between the two writes in
       all eight partitions, then the sweep and a sector write of sector 0.
       Each line must read clean with its new bytes. Before the fix the
       zero-mask writes sent no read and every line read back uncorrectable.
       Model self-test, group V4.
   * - V5
     - A full-line line poisoned by an RMW over two bad devices took one more
       byte error (8'h72 on scheduler byte 10, device 5) and read back as
       corrected at device 0, with nine wrong bytes and no uncorrectable
       report, in both region modes. A later RMW then wrote it clean. E64 was
       64'hA5A5_A5A5_A5A5_A5A5, so a^8·E64 differed from E64 by 12 bits and
       the poison syndrome lay one sparse error away from device 0's.
     - serious
     - E64 is 64'h70EB_9A0A_9626_3AE6, the first value of a seeded search
       whose 90 one-device aliases each set at least 26 bits over all eight
       bytes and four pins of their device (plan, section Poison). No error of
       one device inside a sector-poisoned sector makes it correctable. The
       cross-code searches stay at zero.
     - Partition bench, run poison_error: the sequence in both region modes,
       plus the weakest alias of the new value, which must read as corrected.
       On the old value the run fails at the read after the byte error.
       ``model/poison_distance.py`` in the model self-test.
