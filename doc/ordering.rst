Ordering model
==============

A partition sees requests to the same line meet in three places: in the
intake, where a request waits behind a read-modify-write (RMW) of its line, on
the DFI command bus, where an RMW's write goes out later than the requests
behind it, and in the read-return path, where read data is matched to the
oldest read sent. The rules that keep these meetings safe are stated in the
`Darwen-ECC plan <plan.html>`__ (section Request handling). This chapter
describes the two Murphi models that check those rules, what they found, the
choices that had to be made to write them, and what each model leaves out.

Both models run at the smallest size at which requests collide: two lines,
two tracker entries, three write buffer slots and a read-return queue of two.
Line 0 is in a full-line region and line 1 in a sector region. A line holds
two bytes of one bit each. In line 1 each byte stands for a whole sector, so a
write of one byte there is a sector write, and a write that covers part of a
sector is an RMW that writes that sector only.

Running the models
------------------

You run both checkers with ``make model``. Each model is translated by
``rumur``, compiled with ``gcc -O2 -mcx16`` and run on four threads. The
target fails when a checker reports an error or runs longer than five minutes.
Logs and checkers are left in ``build/model``.

.. list-table:: Models and their last runs
   :header-rows: 1
   :widths: 30 40 15 15

   * - Model
     - Scope
     - States
     - Run time
   * - ``model/murphi/partition_messages.m``
     - Scheduler requests, DFI commands, read data, responses, core reset
     - 1,221,616
     - 14 s
   * - ``model/murphi/partition_cycle.m``
     - Intake, tracker, write buffer ports, check generator, read-return
       queue and read pipeline, cycle by cycle
     - 2,229,024
     - 131 s

Each rule that a counterexample showed to be needed is a constant at the top
of its model. ``make model-counterexamples`` flips each one in a copy under
``build/model/counterexamples`` and fails unless the checker finds the
counterexample again. This also shows that the properties can fail.

Properties
----------

.. list-table:: What the models check
   :header-rows: 1
   :widths: 25 75

   * - Property
     - How it is checked
   * - Data
     - Every request is given the memory contents that request order implies
       when it is accepted. A read must return exactly those bytes. When
       nothing is in flight, the DRAM must equal the request-order memory,
       which catches an RMW that merged stale bytes or a write that was lost.
   * - Order
     - Every request carries its age, the number of older requests that have
       not reached the DFI. A read, an RMW's read, a full write or a sector
       write must have age 0 when the DFI accepts it. An RMW's write carries
       no age and may pass younger requests.
   * - Ownership
     - A slot is freed only when in use, every used slot belongs to exactly
       one request, tracker entry or command, no two live entries hold the
       same slot or the same line, and a live entry always holds a used slot.
   * - Messages
     - Read data with no read outstanding, read data for an entry that is not
       waiting for it, a response with no read outstanding and a write
       accepted for an entry that is not issuing are errors.
   * - Deadlock
     - From every reachable state that is not empty, a drain rule runs the
       partition with ``dfi_cmd_ready`` high and no new requests, and the
       partition must be empty within 40 cycles (cycle model) or 40 actions
       (message model). The drain's end state is one that single steps
       reach anyway, so the rule adds no states.

Every write flips the bytes that its mask covers. A write that leaves a byte
unchanged cannot reveal a stale read, so this loses no case that matters, and
it removes the data value from the state.

Message model
-------------

The message model is asynchronous: each rule is one action of the scheduler,
the partition or the sub-channel, and the checker tries them in every order.
The scheduler sends one request at a time into the intake. The intake takes
a slot for a write and holds one request at its head. The head goes to the
command register when it matches no live entry, and an RMW takes a free entry
there. The sub-channel accepts the command register whenever it chooses,
applies writes at acceptance and returns read data in acceptance order.
Read data is matched to the head of the read-return queue. A read's data goes
straight to the scheduler, because the response port has no ready. An RMW's
data is merged with its slot, and the merged write goes to the command
register ahead of the intake.

A core reset can happen in any state in which something is in flight. It
empties the intake, slots, tracker, command register and read-return queue,
and the scheduler forgets its outstanding reads. Accepted writes stay in the
DRAM, and the request-order memory is set to the DRAM contents, since a write
that had not been accepted is lost.

Cycle model
-----------

The cycle model takes one rule per clock cycle, with every value of
``dfi_cmd_ready`` and every request the scheduler can present. The DFI read
latency (1 to 3 cycles from acceptance to the first half) is chosen by the
checker at the start. The model holds these tables and registers:

.. list-table:: State of the cycle model
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Contents
   * - Intake head
     - One request with its kind, line, slot, age and, for a read, the bytes
       it must return
   * - Write buffer
     - Three slots of data and byte mask, one read port and one write port
   * - Tracker
     - Two entries with state (waiting for read data, merging, written back,
       issuing), line, slot, touched sectors and merged line, and the bit
       that lists the entry for the hazard compare
   * - Allocation register
     - Line and entry of the RMW allocated in the previous cycle
   * - Command register
     - The command that drives ``dfi_cmd_valid``, with its write data
   * - Read-return queue
     - Two entries, reserved when a read enters the command register
   * - Read pipeline
     - First half, second half, decode (uses the check generator),
       correction and merge, then the merged-line register
   * - DRAM
     - Two lines, and the reads accepted but not yet returned

Each cycle, in order of priority, the command register is loaded from the
merged-line register, then from a line written back into its slot, then from
the intake head. The stalls and bypasses that the model contains are these:

- The head waits while its line matches a listed tracker entry or the entry in
  the allocation register. The hazard applies to every request kind.
- The head waits for a free entry (RMW), room in the read-return queue (read
  and RMW), or the check generator and write buffer read port (full and
  sector writes).
- A command is not accepted in the cycle after an accepted command of the
  same direction.
- The decode of an arriving line has the check generator, and the slot read of
  an arriving RMW line has the write buffer read port. Neither can wait.
- A merged line waits at most one cycle for the generator.
- A merged line whose write cannot enter the command register, or whose write
  is presented and not accepted, is written back into its slot and goes out
  later from there. The write-back has the write buffer write port, so the
  intake waits that cycle.
- A request enters the intake only when the intake has room and, for a write,
  a slot is free and the write port is not taken.

Decisions
---------

The plan leaves the following open. The models fix them as below, and the RTL
must follow them or show by a new run of the models that its choice is also
safe.

.. list-table:: Decisions made in the models
   :header-rows: 1
   :widths: 30 70

   * - Subject
     - Decision
   * - Tracker table timing
     - An entry is listed for the hazard compare one cycle after it is
       allocated. The allocation register covers that cycle, which is why the
       plan names the entry allocated in the previous cycle.
   * - Which requests the hazard blocks
     - Reads, full writes, sector writes and RMWs alike.
   * - Entry and slot lifetime
     - A write takes its slot when it enters the intake. The slot is freed
       when the write command that carries its data is accepted. An entry is
       freed when its write command is accepted.
   * - Priority at the command register
     - Merged line first, then a written-back line, then the intake head.
   * - Merged write not accepted
     - A write loaded straight from the merge stage is presented once. If it
       is not accepted in that cycle it is withdrawn and written back. A write
       loaded from a slot stays presented until it is accepted.
   * - Sectors of a written-back RMW
     - The entry keeps the set of touched sectors (and the poison flags), so a
       sector-mode RMW sent from its slot still writes only those sectors,
       although the slot now holds a whole line.
   * - Read-return queue
     - A place is reserved when the read enters the command register, and
       released when the first half arrives.
   * - Allocation
     - Any free slot and any free entry may be taken. Slots and entries are
       scalarsets, so the checker covers every choice.
   * - Read data after a core reset
     - The sub-channel must drop every read that it holds when the partition
       enters reset, or return its data within 256 ``clk`` cycles after
       ``rst_n`` rises, because read data carries no tag. The partition
       ignores read data that arrives while no read is outstanding, and the
       sweep after the reset sends no read.

Counterexamples and testbench cases
-----------------------------------

Each row below is a counterexample that one of the models found before the
rule in its first column was added, and the testbench case that covers it.
The bench's DFI model has a fixed latency, so the timings in the sequences
are given relative to the acceptance of the first DFI command.

.. list-table:: Counterexamples as testbench cases
   :header-rows: 1
   :widths: 16 18 36 30

   * - Rule missing
     - Initial state
     - Sequence
     - Expected outcome
   * - Allocation register in the hazard compare
     - Memory all zero, line A in a full-line region
     - Sub-line write to A (byte 0), then a read of A in the next cycle.
       ``dfi_cmd_ready`` low for two cycles, then high.
     - The DFI read of A is sent only after the RMW's write is accepted. The
       read returns the new byte 0 and zero elsewhere.
   * - Hazard on writes
     - Line B in a sector region, all zero
     - Write covering part of sector 1 of B (RMW), then a sector write of
       sector 1 of B, back to back.
     - DFI order: RMW read, RMW write, sector write. A later read of B
       returns the sector write's data in sector 1.
   * - Merged line yields to a decode
     - Line A in a full-line region, line B anywhere
     - Sub-line write to A, then a read of B accepted by the DFI two cycles
       after the RMW's read, so that B's decode falls in the cycle in which
       A's merged line wants the generator.
     - B's response comes within 7 cycles of its first half. A's write goes
       out one cycle later and reads back merged.
   * - Write-back of a merged line
     - Line A in a full-line region, line B in a sector region
     - Sub-line write to A, then a write covering part of sector 0 of B,
       back to back, with ``dfi_cmd_ready`` high throughout.
     - A's write waits one cycle for B's decode and is accepted. B's merged
       write then falls in the cycle after it, is refused by the spacing rule
       and goes out from its slot. Both lines read back merged, and both
       entries retire.
   * - Touched sectors kept across the write-back
     - As above, with sector 2 of B uncorrectable (two bytes in error)
     - As above.
     - B's write masks the beats of sectors 1 to 3. Sector 2 still reads
       uncorrectable, and a later sector write of sector 2 reads back clean.
   * - Sub-channel drops reads at reset
     - Any
     - Read of B accepted by the DFI, core reset before its data returns, and
       the DFI model returns the data anyway.
     - No response and no error report. The partition accepts requests after
       the sweep as usual.
   * - Sub-channel drops reads at reset (with the data ignored)
     - Line B in a sector region, all zero
     - Read of B and a sector write of B, both accepted, a core reset, then a
       new read of B while the first read's data is still held by the DFI.
     - The new read returns the sector write's data, which holds only when the
       DFI model drops its reads at reset.

The last case cannot happen with the bench's 70-cycle DFI model, because the
256-cycle sweep after a reset keeps ``sch_req_ready`` low longer than any
held read takes to return. Its data then arrives with no read outstanding and
is ignored, which is the case above it. The rule matters only for a
sub-channel whose read latency exceeds the sweep.

The fourth row is also a throughput note. Two RMW merges two cycles apart, one
of them delayed by a decode, always put the second write into the slot, even
with ``dfi_cmd_ready`` high. At one RMW every five cycles this is rare.

What the models leave out
-------------------------

Both models leave out mode changes and the mode table, writes with an empty
mask, BIST, register traffic, error reports and the codes themselves. The
codes, the merge rules and poison are checked by the reference model's
self-test (``make model-selftest``), which also runs a transaction-level
partition against request order. The message model has no timing and no
shared ports, and it holds one request in the intake. The cycle model leaves
out the core reset, the skid buffer and the mode lookup cycle (a request
enters the intake in the cycle it is presented), the location cycle of the
read path (the decode pipeline is one cycle shorter than the RTL's) and the
two-cycle read of the write buffer macros. Its DFI latency is fixed for a run,
while a real sub-channel may vary it, but the gaps between arriving lines
still take every value of two cycles or more because acceptance times vary.

The following weaknesses are known:

- The drain check runs with ``dfi_cmd_ready`` high and no new requests. It
  finds a deadlock, but not a request that starves under steady traffic.
- Writes flip the bytes they cover, so two lost writes to one byte cancel.
  The checker then finds the single lost write on a shorter trace.
- Both models check the rules at two entries and three slots. A fault that
  needs a full 16-entry tracker, a full 64-slot buffer or a full 48-entry
  read-return queue, other than the waits modelled here, is not covered.
- Rumur's own liveness check did not finish within five minutes on the
  cycle model, so deadlock rests on the bounded drain described above.
