Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before work began. No requirement was relaxed. R16 was
added after that round and was handled the same way.

Testbench runs whose names are not fixed yet are listed as planned, with what
they do.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 9 30 26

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
     - Testbench run (planned): strictly alternating reads and full-mask
       writes, printing ``lines_per_kcycle``, with an assertion on the longest
       wait for an encode.
   * - R2
     - After a mode change, or after a core reset swept the table, a line
       still in the old code decoded as uncorrectable. A sub-line write then
       poisoned 60 good bytes, and converting a region risked about 0.16
       silent miscorrections.
     - serious
     - Mode-mismatch rule: a line whose own-mode syndrome is non-zero and
       whose other-mode syndrome is zero is clean data, for reads and for the
       merge.
     - Testbench run (planned): write lines, change the mode (and, in a
       second case, reset the core), then read them and send sub-line writes
       before any rewrite, in both directions. Every read and merge returns
       the original data and nothing is reported.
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
     - Testbench runs (planned): start BIST with 16 RMWs and 40 reads in flight
       in every partition and ``dfi_cmd_ready`` low, checking every DFI write
       against the model. Inject one macro fault, and read done, pass and the
       fail map through the TAP after the core reset.
   * - R4
     - The RMW goal (190 per 1,000 cycles) was below the required one write
       every five cycles at 16 entries, and the loop took 81 cycles with a
       72-cycle DFI model, giving 197.5.
     - serious
     - Goal raised to 200, scaled to 16 entries. DFI model returns the first
       half after 70 cycles. Slot read when the old line arrives, merge in the
       correction cycle, merged line straight to the encoder, entry freed when
       the write command is accepted.
     - Testbench run (planned): RMW-only traffic at ``TRACKER_DEPTH`` 8, 16 and
       32, printing ``rmw_writes_per_kcycle``, ``tracker_depth`` and the
       longest entry lifetime.
   * - R5
     - Reads accepted in consecutive cycles returned overlapping halves on
       ``dfi_rddata``, and back-to-back writes drove two halves in one cycle.
     - serious
     - A command is presented no sooner than two cycles after the last
       accepted command in the same direction.
     - Testbench run (planned): back-to-back reads and back-to-back writes with
       ``dfi_cmd_ready`` high, and a checker that flags overlapping halves.
   * - R6
     - With 16 RMWs in flight and ``dfi_cmd_ready`` low for 40 cycles, up to
       16 merged lines had nowhere to wait, since read data cannot be stalled.
     - serious
     - A merged line whose write cannot go out at once is written back into
       its own slot with a full mask, ahead of the intake, and goes out later
       from there.
     - Testbench run (planned): RMW traffic with ``dfi_cmd_ready`` low in
       random bursts of 1 to 300 cycles, comparing the sub-channel model's
       memory with the reference model.
   * - R7
     - In sector mode a sub-line write to sector 0 of a line whose sector 2
       was uncorrectable poisoned all four sectors, so a later sector write
       repairing sector 2 still read as uncorrectable.
     - serious
     - An RMW writes only the sectors its mask touches. Only a touched sector
       that was uncorrectable and is not fully covered is poisoned.
     - Testbench run (planned): that sequence, ending with a read that comes
       back clean.
   * - R8
     - A core reset one cycle after a write command was accepted cleared the
       second half, so the PHY stored zero data with zero checks in sectors 2
       and 3, a valid codeword read later as clean.
     - serious
     - ``dfi_cmd_valid`` drops in the first reset cycle, and an accepted write
       always gets its second half with ``dfi_wrdata_en`` high.
     - Testbench run (planned): core reset at its minimum length asserted in
       each cycle of a write pair, with the DFI model checking that every
       accepted write got both halves.
   * - R9
     - A retry answered in place reached the ring master before the response
       to an earlier request, and the flit had no tag, so the master resent a
       half-word write and committed a stale mode word.
     - serious
     - The flit carries a 4-bit tag that every response echoes. Each 32-bit
       mode-table write is a read-modify-write of its 64-bit word, so no
       half-word staging exists.
     - Testbench run (planned): ring requests sent back to back while the node
       is busy, including both halves of one mode word.
   * - R10
     - Ten macros in one row are 92 um wide before channels and 117 um with
       them, more than the partition. Side columns need 147 um of height.
     - serious
     - A two-row band about 72 um tall, with face-to-face pairs sharing pin
       channels.
     - Partition floorplan script placing the macros by query, then the early
       sign-off run and the CI floorplan check.
   * - R11
     - At 54% utilization the 95 × 125 um outline left about 3,600 um² for
       cells, while the flops alone need about 2,700 um².
     - serious
     - The outline comes from the first synthesis at 54% (about
       105 × 145 um), and the block is about 1,050 × 175 um. The size is
       corrected if the count is off, with neither padding nor cut function.
     - First synthesis of ``ecc_part``, with cell and flop counts by unit, and
       the CI utilization check after global placement.
   * - R12
     - TDO changes on the falling edge of TCK, so a 10 ns output delay from
       the rising edge left about -0.6 ns in every mode.
     - serious
     - The output delays of ``tdo`` and ``tdo_en`` count from the falling edge.
     - Sign-off timing of ``tdo`` and ``tdo_en`` in every mode at SS.
   * - R13
     - About 822 east-west wires met 728 tracks in a 20 um north strip.
     - serious
     - Register responses are OR-combined at each stage (about 600 wires),
       and the strip is about 30 um, confirmed by global route.
     - Global route of the top floorplan, with the overflow read in the strip.
   * - R14
     - The top's registers were tapped from the trunk by wire length only, so
       thousands of top-to-partition paths would need hold buffers.
     - minor
     - Those registers are balanced to the partition's clock-pin latency plus
       its internal insertion delay from the abstract.
     - Flat timing across both levels, hold on top-to-partition paths at FF.
   * - R15
     - 950 lines per 1,000 cycles is reachable only with alternating reads
       and writes. A random mix averages about 667.
     - minor
     - The figure is defined on strictly alternating reads and full-mask
       writes to distinct lines.
     - The throughput run of R1, which states its request order.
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
     - Testbench run (planned): switch a region to sector mode, send a
       sub-line RMW to an old-code line and check that all four sectors are
       rewritten, then show that a sector write to an unconverted line reads
       back uncorrectable.
