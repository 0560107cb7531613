Darwen-ECC plan
===============

Darwen-ECC is the ECC engine between a DDR5 memory scheduler and the DFI of
four channels, built in ASAP7 with a 1.067 GHz core clock. Eight copies of one
hardened partition, ``ecc_part``, each own one 40-bit sub-channel. The top,
``darwen_ecc``, holds the register ring node, an IEEE 1149.1 TAP, the memory
BIST controller and a 16-entry error log. Every 64-byte line is coded by the
mode of its 2 MB region. Full-line mode corrects any single failed x4 device.
Sector mode gives each 16-byte sector its own code, so a write of whole sectors
needs no read.

The ports, registers and every outcome that the testbench checks are given
in the
`Darwen-ECC interface <interface.html>`__ chapter, and the ordering rules are
derived in the `Ordering model <ordering.html>`__ chapter.

Line format and codes
---------------------

Layout of a line
~~~~~~~~~~~~~~~~

A line is 512 data bits, with byte *i* on bits 8\ *i*\ +7 to 8\ *i*. On the
sub-channel it travels as 16 beats of 40 bits, which are ten x4 devices.
Device *d* (0 to 9) holds bits 4\ *d*\ +3 to 4\ *d* of every beat. Devices 0
to 7 carry the data and devices 8 and 9 carry the 128 check bits, in both
modes, so data never moves when a region changes mode.

Scheduler byte *i* = 16\ *s* + 2\ *d* + *h* (sector *s* = *i*/16, device
*d* = (*i* mod 16)/2, *h* = *i* mod 2) is carried by device *d*, low nibble in
beat 4\ *s*\ +2\ *h* and high nibble in beat 4\ *s*\ +2\ *h*\ +1. Sector *s*
therefore occupies exactly beats 4\ *s* to 4\ *s*\ +3, and each byte sits on
one device.

.. list-table:: Beats of sector *s*, device *d* (0 to 7)
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Nibble carried
   * - 4\ *s*
     - Byte 16\ *s*\ +2\ *d*, bits 3:0
   * - 4\ *s*\ +1
     - Byte 16\ *s*\ +2\ *d*, bits 7:4
   * - 4\ *s*\ +2
     - Byte 16\ *s*\ +2\ *d*\ +1, bits 3:0
   * - 4\ *s*\ +3
     - Byte 16\ *s*\ +2\ *d*\ +1, bits 7:4

The symbol of device *d* is its 64 bits of the line, with bit 4\ *k*\ +\ *j*
holding bit *j* of the device's nibble in beat *k*. It follows that bits
16\ *s*\ +8\ *h*\ +7 to 16\ *s*\ +8\ *h* of data symbol *d* are byte
16\ *s*\ +2\ *d*\ +\ *h*.

The RTL carries the 128 check bits in the dev89 form, in which bit
8\ *k* + 4(*dev* - 8) + *j* is bit *j* of device *dev*'s nibble in beat *k*
(*k* = 0 to 15, *dev* = 8 or 9). Bits 40\ *k*\ +39 to 40\ *k*\ +32 of a
640-bit line in beat order are then dev89 bits 8\ *k*\ +7 to 8\ *k*.

Full-line code
~~~~~~~~~~~~~~

The full-line code is a single-device-correcting code over GF(2^64) with the
field polynomial p(x) = x^64 + x^4 + x^3 + x + 1. Bit *n* of a symbol is the
coefficient of x^n, and a = x. Multiplying by a^d for *d* up to 8 is a shift
with a few XORs per bit, so the code costs about 1,500 cells each way.

The check symbols are P on device 8 and Q on device 9:

- P = D0 ^ D1 ^ ... ^ D7
- Q = D0 ^ a·D1 ^ a^2·D2 ^ ... ^ a^7·D7

where D\ *d* is data symbol *d*. The parity-check column of data symbol *d*
is therefore (1, a^d), that of P is (1, 0) and that of Q is (0, 1). For a
received line, S_P is the received P
XOR the P computed from the received data, and S_Q likewise for Q.

.. list-table:: Full-line decode
   :header-rows: 1
   :widths: 34 40 13 13

   * - Syndromes
     - Action
     - Status
     - Position
   * - S_P = 0, S_Q = 0
     - None
     - clean
     -
   * - S_P ≠ 0, S_Q = a^d·S_P for one *d* in 0 to 7
     - Data symbol *d* XOR S_P
     - corrected
     - *d*
   * - S_P ≠ 0, S_Q = 0
     - None (P was wrong)
     - corrected
     - 8
   * - S_P = 0, S_Q ≠ 0
     - None (Q was wrong)
     - corrected
     - 9
   * - Any other
     - None
     - uncorrectable
     - 127

Sector code
~~~~~~~~~~~

Sector mode gives each sector a single-byte-correcting, double-byte-detecting
code over GF(2^8) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
and b = x (0x02), which is primitive. Data byte *j* (0 to 15) of sector *s* is
scheduler byte 16\ *s*\ +\ *j*. Its parity-check column is
(1, b^j, b^2j, b^3j), and the four check bytes have unit columns. Every three
of these 20 columns are independent, so one byte error is corrected and any
two are detected. A failed device hits two bytes of every sector and is
detected.

Check byte *c* (0 to 3) of sector *s* is check_c = K\ :sub:`4s+c` XOR the
XOR over *j* of b^(c·j)·byte_j. It is carried by device 8 + *c*/2 under the
same byte-to-beat rule as data, with *h* = *c* mod 2, so its low nibble is in
beat 4\ *s*\ +2(*c* mod 2) and its high nibble in the beat after. The syndrome
S_c is the received check_c XOR the check_c computed from the received data,
so the constant cancels and the decode below is that of the linear code.

K\ :sub:`n` is byte *n* (byte 0 least significant) of the coset constant
K = 128'h243F_6A88_85A3_08D3_1319_8A2E_0370_7344, the first 128 bits of the
fraction of pi. It turns the sector code into a coset of its linear code, so
that lines with few non-zero bytes are far from the codewords of the
full-line code (see `Distance between the codes`_). The constant sits on the
sector code because every region is in full-line mode after a core reset, so
the all-zero line stays a codeword of the code in which it is read first.
Note that the all-zero line is therefore not a sector codeword. In a sector
region it reads clean through the mode-mismatch rule, and the sector codeword
of zero data carries K in its check bytes.

.. list-table:: Sector decode, for each sector
   :header-rows: 1
   :widths: 40 30 15 15

   * - Syndromes
     - Action
     - Sector status
     - Position
   * - All four zero
     - None
     - clean
     -
   * - S_0 ≠ 0 and S_c = b^(c·j)·S_0 for *c* = 1, 2, 3 and one *j*
     - Byte *j* XOR S_0
     - corrected
     - 16\ *s*\ +\ *j*
   * - Exactly one S_c non-zero
     - None (check byte *c* was wrong)
     - corrected
     - 64+4\ *s*\ +\ *c*
   * - Any other
     - None
     - uncorrectable
     - 127

The line's status in sector mode is uncorrectable if any sector is, else
corrected if any sector is, else clean. Each correctable sector is corrected
even when another sector of the line is uncorrectable, and an uncorrectable
sector is returned and merged as received. This matters for an RMW, because a
touched sector that kept a known error would otherwise be encoded afresh over
it. The reported position is that of the lowest-numbered corrected sector, or
127 for an uncorrectable line.

Poison
~~~~~~

An RMW whose old line is uncorrectable writes poison, so that a later read
still reports the line as uncorrectable. Poison is added to the checks of the
merged line when it is encoded, and the data is written as merged. The values
are E64 = 64'h70EB_9A0A_9626_3AE6 and E8 = 8'hA5.

.. list-table:: Poison added to the checks
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - When
     - Added
   * - Full-line
     - The old line is uncorrectable
     - P ^= E64, Q ^= a^8·E64 = 64'hEB9A_0A96_263A_E210
   * - Sector
     - A touched sector was uncorrectable and its mask is not all ones
     - check_c ^= b^(16c)·E8, which is 8'hA5, 8'hDD, 8'hAC and 8'hCB for
       *c* = 0 to 3

Neither pattern matches a correctable syndrome. Full-line poison gives
S_Q = a^8·S_P, and a^8 differs from a^0 to a^7. Sector poison gives the column
(1, b^16, b^32, b^48), and since b has order 255, b^16 is none of b^0 to b^15,
so the column is a multiple of no data column and of no unit column.

One more device error can still move a pattern onto a correctable syndrome,
and the values are chosen so that no ordinary error does. For full-line
poison there are exactly 90 such error values, one for each device that
takes the error and each other device that the syndrome then points at,
since the code corrects any one device. E64 is the first value of a seeded
search for which every one of the 90 sets at least 26 bits over all eight
bytes and all four DQ pins of its device. The weakest sets 27 bits, so no
single-bit, single-byte, single-pin or few-byte error of one device turns
poison into a correction. A value that repeats its bytes fails this, because
a^8 then only shifts it by a byte with a small reduction (64'hA5A5_A5A5_A5A5_A5A5
is moved onto a device 0 correction by 8'h72 in byte 10). For sector poison,
every error of one device inside the poisoned sector, 2,621,400 values over
the ten devices and four sectors, leaves the sector uncorrectable.
``model/poison_distance.py`` lists the 90 values, decodes each through the
reference model in both region modes, and tries every sector error.

The decoder also compares the syndrome of the region's code with its poison
pattern exactly. A full-line syndrome equal to (E64, a^8·E64), or a sector
syndrome equal to (A5, DD, AC, CB), marks the line (or that sector) as
poisoned. A sector match counts only when the full-line syndrome is not zero
(design review, V2). A line with a zero full-line syndrome is a full-line
codeword, and a clean full-line line shows the sector pattern in one of its
sectors with a chance of 4·2^-32 = 2^-30, while a sector-poisoned line has a
zero full-line syndrome with a chance of 2^-128, so the clean reading is kept.
A poisoned line is uncorrectable in the region's mode, and the
decode order below skips its steps 2 and 4, so poison can never be cleaned or
corrected through the other code. In the other code the syndrome of a
poisoned line depends on its data, and the searches below include poisoned
lines.

Decoding in the other code
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line can still be in the other code when its region's mode has changed, or
after a core reset has swept the table to full-line mode. Both codes' syndromes
are formed in the same cycle, so the decoder can fall back on the other code.
With *M* the region's mode and *O* the other code, each line is decoded by the
first rule that applies:

.. list-table:: Decode order
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - Syndromes
     - Result
   * - 1
     - *M* zero
     - Clean
   * - 2
     - *M* non-zero and not poisoned, *O* zero
     - Clean, not reported (the mode-mismatch rule)
   * - 3
     - *M* correctable
     - Corrected in *M*
   * - 4
     - *M* uncorrectable and not poisoned, *O* correctable
     - Corrected in *O*, reported with the mode of *O*
   * - 5
     - Any other
     - Uncorrectable in *M*

Full-line correctable means a zero syndrome or a single device error,
including a P or Q error. In sector mode the line is correctable when every
sector is zero or correctable by the sector decode table, which includes a
single check-byte error, and uncorrectable when any sector is uncorrectable.
For sector mode a zero syndrome means all four sectors are zero. Poisoned
means that the syndrome of *M* matches *M*'s poison pattern (section Poison).

In step 5 the data follows *M* alone. With *M* full-line the data is
returned as received. With *M* sector mode every correctable sector is
corrected and the uncorrectable ones are returned as received, but sector
corrections are never applied when *M* is full-line. Steps 2 and 4 are
"decoded in the other code". An RMW whose old line was decoded in the other
code writes the whole line in *M*, all four sectors in sector mode and without
poison, so the line leaves the other code whole.

Distance between the codes
~~~~~~~~~~~~~~~~~~~~~~~~~~

The fall-back is safe only if a line of one code, with an ordinary error,
never looks clean or correctable in the other code. For random data this
holds with the chances of a random syndrome, but stored lines are mostly
zero. Without the coset constant, byte 0 of a sector has the sector column
(1, 1, 1, 1) and device 0 the full-line column (1, 1), so a line holding one
byte was one bit away from a codeword of the other code. A single-bit error
on such a line came back clean with wrong data in step 2, and full-line poison
over sparse data came back corrected in step 4.

With the constant, the reference model's search (``model/cross_code_search.py``,
about six minutes) covers every line with at most two non-zero bytes, which
is 131,106,721 lines, in both codes. For each line it takes no error and every
single-bit and single-byte error (the 80 bytes of data and checks, 255 values
each), and it counts the lines whose syndrome in the other code is zero or
correctable. Sparse lines cancel most of a syndrome, so these are the lines
most at risk. The self-test runs the one-byte lines of the same search.

.. list-table:: Sparse lines that the other code finds zero or correctable
   :header-rows: 1
   :widths: 50 25 25

   * - Lines (at most two non-zero bytes)
     - Decoded in
     - Found
   * - Sector code
     - full-line code
     - 0
   * - Sector code, sector poison on each of the 15 sets of sectors
     - full-line code
     - 0
   * - Full-line code
     - sector code
     - 0
   * - Full-line code with full-line poison
     - sector code
     - 0
   * - Random data, both codes, clean and poisoned, no error or one random
       bit, byte or device error (320,000 lines)
     - the other code
     - 0

A failed device can take any of 2^64 - 1 error values, so it is counted
rather than enumerated. For a sector-code line read by the full-line decoder,
at most 9 values per device make the line correctable, whatever the data,
because two check symbols leave one value for each other device. For a
full-line line of at most two bytes read by the sector decoder, the search
counts the values exactly as the product over the sectors. The worst line
(bytes 9 and 57, device 0) has 511 such values, and most lines have none.

An error therefore leads the decode order astray with these chances:

- Step 2 needs the other code's syndrome to be zero. That never happens for
  a sparse line with at most one byte error, and for other lines it needs all
  128 check bits to agree, about 2^-128.
- Steps 3 and 4 miscorrect a line through the wrong code only if that code
  finds it correctable. That never happens for a sparse line with at most one
  byte error. A failed device gives at most 511 · 2^-64 = 2^-55.0 for a
  sparse line and 9 · 2^-64 = 2^-60.8 for a sector line. A random syndrome is
  full-line correctable with a chance of about 10·2^64/2^128 = 2^-60.7 and
  sector correctable in all four sectors with about (20·255/2^32)^4 = 2^-78.7.
- Poison is uncorrectable in the region's code by construction, except that
  sector poison over a line whose full-line syndrome is zero reads clean.
  That takes 2^-128 for random data and happens for no sparse line of the
  search. Read in the other code, poison follows the figures above.

Because the fall-back now fails only with these random-level chances, steps 2
and 4 stay enabled in every region, converting or not. They keep lines that
were written before a mode change or a core reset readable without a sweep.

Request handling
----------------

Every request is looked up in the mode table of its partition. The region is
line address bits 28:15, so each partition's table covers 32 GB of its
sub-channel, and a line at or above 32 GB always uses full-line mode. The kind
of a request follows from the lookup and the byte mask.

.. list-table:: Request kinds
   :header-rows: 1
   :widths: 28 36 36

   * - Request
     - Full-line region
     - Sector region
   * - Read
     - One DFI read, decoded, one response
     - As full-line
   * - Write, mask all ones
     - Encoded, all 16 beats written
     - Encoded, all 16 beats written
   * - Write, mask all zeros
     - Accepted and discarded. RMW while the region is converting.
     - Accepted and discarded. RMW while the region is converting.
   * - Write, each sector's mask all ones or all zeros
     - RMW
     - Sector write. No read. Encoded, and the beats of the other sectors
       masked. RMW while the region is converting.
   * - Any other write
     - RMW. All 16 beats written.
     - RMW. Only the touched sectors written, or all four when the old line
       was decoded in the other code or the region is converting.

An RMW takes a tracker entry and a write buffer slot, and sends a DFI read of
the line. The old line is decoded in the region's mode, the new bytes are
merged over the corrected old bytes, and the merged line is encoded and
written. A sector is touched when any bit of its mask is set. In sector mode a
touched sector whose old contents were uncorrectable gets sector poison unless
its mask is all ones, in which case it is encoded afresh. A sector that the
RMW does not touch keeps its beats masked, so a bad sector elsewhere in the
line is left for a later repair. In full-line mode an RMW whose old line was
uncorrectable writes full-line poison.

An RMW in a converting region (section Mode changes) always writes the whole
line in the region's code. If its old line ends in step 5 of the decode order
in sector mode, the sectors with a zero syndrome tell its code. With two or
more, the line is taken as sector-coded, and only its uncorrectable sectors
get sector poison, unless the mask covers them. A sweep after a core reset
thus keeps the good sectors of a line with one bad sector (design review,
V3). With fewer, nothing tells which code the line was in, so every sector
whose mask is not all ones gets sector poison, including sectors that the
sector code found correctable. One zero sector is not enough, because a
full-line line with an uncorrectable error shows one with a chance of 2^-30,
and that sector would then be stored clean with its error, while two come
with a chance of about 6·2^-64. No line is left with sectors in two codes,
and poison never turns into data that reads clean. A write with an
all-zero mask to a converting region is such an RMW with no new bytes. It
rewrites the line in place, with its data, and with poison if the old line
was uncorrectable.

Full writes, sector writes and RMWs each take a write buffer slot, and reads
take none. A request that needs a slot, a tracker entry or room in the
read-return queue waits at the head of the intake until one is free. Writes
are posted, and only reads get a response.

DFI commands go out in request order, except that an RMW's write, which
always follows its own read, can pass commands of later requests to other
lines (see RMW flow). A request whose line matches a live tracker
entry, or the entry allocated in the cycle before, waits at the head of the
intake until that entry retires, so the later request always sees the merged
line. The entry retires when the RMW's write command is accepted. The hazard
decision compares the 34-bit line address with every entry in one cycle.

Mode changes
------------

Software sets a region's mode through the MODE_TABLE register over the ring.
Each 32-bit register write is a read-modify-write of the 64-bit table word,
which keeps the macro for two cycles while lookups wait. A mode change applies
to requests looked up after the table write, and each request keeps the mode
it looked up until it finishes.

A sector write sends no read, so it cannot tell whether the rest of its line
is still in full-line code. Written into such a line, it would leave the other
sectors with full-line checks, neither syndrome would be zero, and the line
would read as uncorrectable. Each partition therefore has a converting-region
register, PART_CONVERT, which names one region or all of them. While a region
matches it, every write whose mask is not all ones is an RMW, sector-aligned
or not and including an all-zero mask, and the RMW writes the whole line in
the region's code (section Request handling).

A request converts if PART_CONVERT names its region at its acceptance, at its
mode lookup or at any time between, and the interface chapter gives the exact
window. Each skid buffer entry is compared with the register in every cycle,
into a flag that stays set, so the compare adds no logic to the head's path to
the lookup. A sector write that waits in the intake through steps 1 and 2
below, for example while ``dfi_cmd_ready`` is low, therefore meets the new
mode together with the set register and reads its line first, and a
zero-mask write accepted before step 4 still converts if it is looked up after
it. With the register taken at acceptance alone, that sector write went out
with no read and left the line uncorrectable (design review, V1).

To switch a region to sector mode, you follow these steps, and you wait for
the ok response of each register write (resending it after a retry) before
you start the next step:

1. Write PART_CONVERT with the region. After a core reset it already holds
   every region, and you keep that value.
2. Write the region's MODE_TABLE bit.
3. Send a write with an all-zero mask to each line of the region. Each one
   rewrites its line in sector code, keeps its data and keeps its poison, and
   software reads nothing. Other traffic to the region can go on meanwhile,
   because the tracker orders requests to one line.
4. Once the scheduler port has accepted the last of these writes, read
   PART_CONVERT back and clear it. If it reads 0xC000_0000 where you wrote
   one region, a core reset came between the steps, and you restore and
   sweep the table as after a core reset before you clear it.

The zero-mask sweep of one region is 32,768 RMWs. At the 200 RMWs per 1,000
cycles of a tracker depth of 16 it takes about 164,000 cycles (154 us) per
partition, and it shares the tracker with the traffic's own RMWs. Lines that
are not swept stay readable through the decode order. A switch to full-line
mode needs no register, because a full-line write either has a full mask or
is an RMW that writes all 16 beats. The same sweep can still be used there to
rewrite a region's lines in full-line code.

After a core reset the sweep of the mode table sets every region to full-line
mode, while lines written in sector mode stay in sector code. The scheduler
can write to those lines as soon as ``sch_req_ready`` rises, which is before
software can restore the table, and a sub-line write then leaves such a line
in full-line code. No point after the reset tells which lines of a restored
region are still in full-line code. The reset therefore sets PART_CONVERT to
every region, and you keep it so until every restored sector region has had
its zero-mask sweep. The reset value also covers a reset that falls between
two register writes of the steps above, which no ring response reports, and a
read-modify-write of a MODE_TABLE half that spans a reset (design review, V4).
Until the register is cleared, every sector-aligned write to a sector region
is an RMW, with a DFI read and a tracker entry held for about 78 cycles. The
partition then sustains at most 200 such writes per 1,000 cycles at a tracker
depth of 16, against up to 500 plain sector writes (one write command every
two cycles), and their reads take read-bus cycles from the scheduler's reads.
The hardware offers no cheaper safe point. If you restore no sector region,
you clear PART_CONVERT once the table sweep has ended, because until then
every write with an all-zero mask is an RMW as well.

Units
-----

.. list-table:: Partition units
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``req_intake``, ``rmw_tracker``
     - Skid buffer on the scheduler port, mode lookup, classification, hazard
       check, DFI command order. ``TRACKER_DEPTH`` entries (8, from the 8 to
       32 accepted).
   * - ``mode_table``
     - One ``fakeram_256x64`` holding one bit per region, register access and
       the sweep after reset
   * - ``write_buffer``
     - Nine ``fakeregfile_64x64`` macros holding 64 lines of 512 data bits and
       64 mask bits, with a free list
   * - ``rmw_pipe``
     - One check generator for both codes (``check_generator``), syndrome
       decode (``syndrome_decoder``), correction and byte merge
       (``line_corrector``) and encode
   * - ``dfi_gearbox``
     - 1:4 gearbox moving 320 bits each way per cycle, read-return queue,
       write data halves and beat masks

.. list-table:: Top units
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``ring_node``
     - Takes ring requests for this block, returns responses on the ring
   * - ``reg_bus``
     - Request and acknowledge handshake from ``ring_clk`` to ``clk``, and a
       registered bus to the eight partitions
   * - ``error_log``
     - 16 entries and a lost-event counter, fed from one holding register
       per partition
   * - ``jtag_tap``
     - IEEE 1149.1 controller with a 4-bit IR
   * - ``mbist_ctrl``
     - March C- on all 80 macros, started from the TAP

Code modules
~~~~~~~~~~~~

The package ``ecc_code_pkg`` holds the code constants (polynomials, E64 and
E8) and the wiring functions ``line_data`` (640-bit line to 512 data bits),
``line_checks`` (line to dev89 checks) and ``make_line`` (data and checks to
line). Three combinational modules carry the codes, and ``rmw_pipe`` registers
between them: the syndromes in cycle 2, the decoder outputs in cycle 3 and the
corrector outputs with the merge in cycle 4. Every check vector below is in
dev89 form.

.. list-table:: ``check_generator``
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``data``
     - in
     - 512
     - Line data
   * - ``full_check``
     - out
     - 128
     - P and Q of the full-line code
   * - ``sector_check``
     - out
     - 128
     - Check bytes of all four sectors, coset constant K included
   * - ``full_poison``
     - out
     - 128
     - Constant (E64, a^8·E64)
   * - ``sector_poison``
     - out
     - 128
     - Constant b^(16c)·E8 in every check byte of every sector

The syndromes are the received checks XOR the generated checks. The coset
constant costs no gates, since it only inverts some of the generator's
outputs.

.. list-table:: ``syndrome_decoder``
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``full_syndrome``, ``sector_syndrome``
     - in
     - 128 each
     - Syndromes of both codes
   * - ``full_zero``
     - out
     - 1
     - S_P and S_Q are zero
   * - ``full_uncorrectable``
     - out
     - 1
     - Full-line decode finds no correctable pattern
   * - ``full_device``
     - out
     - 10
     - One-hot, the device to correct (0 to 9)
   * - ``full_error``
     - out
     - 64
     - S_P, or S_Q for a device 9 error
   * - ``sector_zero``
     - out
     - 4
     - Sector *s* syndrome is zero
   * - ``sector_uncorrectable``
     - out
     - 4
     - Sector *s* is uncorrectable
   * - ``sector_byte``
     - out
     - 64
     - One-hot per sector, bit 16\ *s*\ +\ *j* for data byte *j* of sector *s*
   * - ``sector_check_byte``
     - out
     - 16
     - One-hot per sector, bit 4\ *s*\ +\ *c* for check byte *c*
   * - ``sector_error``
     - out
     - 32
     - S_0 of sector *s* (or its non-zero S_c for a check byte) on bits
       8\ *s*\ +7 to 8\ *s*
   * - ``full_poison_match``
     - out
     - 1
     - The full-line syndrome equals full-line poison
   * - ``sector_poison_match``
     - out
     - 4
     - The syndrome of sector *s* equals sector poison, and the full-line
       syndrome is not zero

The exact poison compares (128 bits against a constant, and 32 bits per
sector) run in cycle 3 beside the device and byte matches, which are deeper,
and add five flops to the cycle 3 register. In cycle 4 they only gate the
choice of code. No stage or latency changes.

.. list-table:: ``line_corrector``
   :header-rows: 1
   :widths: 25 8 8 59

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``mode``
     - in
     - 1
     - Region mode (0 full-line, 1 sector)
   * - decoder outputs
     - in
     -
     - Every ``syndrome_decoder`` output, registered
   * - ``data_xor``
     - out
     - 512
     - XOR onto the received data, from the code that the decode order
       chose. Full-line code: the correction, zero when uncorrectable. Sector
       code: the correction of every correctable sector, zero in
       uncorrectable sectors. Zero in step 2.
   * - ``status``
     - out
     - 2
     - 00 clean, 01 corrected, 10 uncorrectable, after the decode order
   * - ``mismatch``
     - out
     - 1
     - The line was decoded in the other code (steps 2 and 4)
   * - ``sector_bad``
     - out
     - 4
     - Sector mode: sectors whose old contents were uncorrectable, zero
       unless the status is uncorrectable
   * - ``position``
     - out
     - 7
     - As ``err_position``
   * - ``report``
     - out
     - 1
     - Status is corrected or uncorrectable

Pipeline
--------

Read path
~~~~~~~~~

The pipeline accepts one line per cycle, either a line from DFI to decode or a
line to encode. The check generator computes both codes' checks of the data
devices in one cycle on the whole line, and the mode selects which are used.
Encoding writes the checks into devices 8 and 9, and decoding XORs them with
the received checks to form the syndromes.

.. list-table:: Read path (cycle 0 is the edge that samples the first half)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - First half (beats 0 to 7) captured. For an RMW, its write buffer slot
       is read.
   * - 1
     - Second half captured
   * - 2
     - Check generator on the whole line, syndromes of both codes registered
   * - 3
     - Error location registered
   * - 4
     - Correction, status and response registered. For an RMW, the new bytes
       are merged here.
   * - 5
     - ``sch_rsp_valid`` at the port. For an RMW, the merged line is in the
       check generator.

The limit is 7 cycles, so two cycles are left for timing fixes. Reads are not
scrubbed.

Encode slot
~~~~~~~~~~~

A line uses the generator in exactly one cycle. Read data arrives at most
every other cycle, so a read stream leaves every other cycle free for
encoding. The generator serves, in order of priority, the decode of an
arriving line, which cannot wait, then a merged RMW line, then a line read
from the write buffer (a full write, a sector write or an RMW written back
there). Decodes are at least two cycles apart, so a merged line waits at most
one cycle in its register, and two merged lines never want the same cycle.

The write buffer's read port is given first to the slot read of an arriving
RMW line, for the same reason.

RMW flow
~~~~~~~~

.. list-table:: RMW, cycles from the acceptance of its DFI read (70-cycle DFI)
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - -2
     - Request accepted on the scheduler port
   * - -1
     - Mode looked up, hazard check passed, tracker entry and slot allocated,
       new bytes and mask written into the slot
   * - 0
     - DFI read accepted
   * - 70
     - Old line's first half captured, slot read
   * - 72 to 74
     - Decode as the read path, merge in cycle 74
   * - 75
     - Merged line encoded (76 if a decode holds the generator)
   * - 76
     - Write command presented with its first half. The entry retires when it
       is accepted.
   * - 77
     - Second half

The entry lives about 78 cycles, inside the 80-cycle budget that the
throughput figure needs. The RTL can move a step by a cycle as long as the
budget holds.

When the gearbox cannot take the write in the cycle it is offered, because
its command register still holds a command that is not accepted (for example
while ``dfi_cmd_ready`` is low) or another write is accepted in that cycle,
the merged line is written back into its own slot with a full mask. A write
that the gearbox has taken stays presented until it is accepted. The
write-back takes the write buffer's write port ahead of the intake. The
tracker entry stays live and keeps the mode, the sectors to write
and the poison flags exactly as the merge decided them, and the slot's mask is
never used again. When the line is read back from the slot, it is encoded in
the kept mode, poisoned by the kept flags and written with the kept sectors'
beats, so it leaves as it would have left straight from the merge. The entry
retires when that command is accepted. Without the write-back, 16 merged lines
could arrive with nowhere to wait, since read data cannot be stalled.

A merged line, straight from the merge or read back from its slot, goes to
the gearbox ahead of the commands that wait in request order. A kept line is
not read back while the old line of another RMW is being decoded, and among
kept lines the lowest tracker entry goes first. The read-back takes a few
cycles, and waiting commands can go out meanwhile, so the interface leaves the
place of an RMW write among later requests to other lines free.

Throughput
----------

A line occupies its data bus for two cycles, so the gearbox presents a command
no sooner than two cycles after the last accepted command in the same
direction. With strictly alternating reads and full writes, a read and a write
go out in turn, one command per cycle. Both data buses are then full, and the
generator decodes in one cycle and encodes in the next, so the pipeline passes
one line per cycle, 1,000 per 1,000 cycles. The required 950 leaves 5% for the
start of the stream and the edges of the window. A random mix averages about
667, because two commands in the same direction must be two cycles apart, so
the figure is defined on the alternating stream only.

An RMW holds its tracker entry for one loop of at most 80 cycles, from
allocation through the DFI read (70 cycles to the first half) and the pipeline
to the acceptance of its write. With 16 entries that gives 16 / 80 = 0.2 RMWs
per cycle, one sub-line write every five cycles, or 200 per 1,000 cycles. The
rate scales with the depth, so 32 entries give 400, under the ceiling of 500
set by one read and one write per RMW at two cycles each.

Every DFI read in flight holds a read-return queue entry (address, tag, mode
and kind, but no data). At one read every two cycles and an 80-cycle round
trip, 40 reads are in flight, so the queue holds 48 entries, which covers a
round trip of up to 96 cycles. The partition sends no read while the queue is
full.

Clocks and clocking
-------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period
     - Uncertainty
     - Domain
   * - ``clk``
     - 0.937 ns
     - 28 ps setup, 8 ps hold
     - Partitions, core side of ``reg_bus``, ``error_log``, ``mbist_ctrl``
   * - ``ring_clk``
     - 4 ns
     - 3% setup (120 ps)
     - ``ring_node``, ring side of ``reg_bus``
   * - ``tck``
     - 20 ns
     - 3% setup (600 ps)
     - ``jtag_tap``

The three clocks are asynchronous to each other. Every crossing uses the
two-flop synchronizer wrapper (``sync_2ff``) or a four-phase handshake whose
data is held stable while the request is up. The register bus crosses from
``ring_clk`` to ``clk`` by handshake. The BIST start crosses from ``tck`` to
``clk`` by a four-phase handshake, so that a TAP reset cannot fake a start,
and the done flag returns through a synchronizer. Each clock comes from the
input port of the same name.

``clk`` reaches the partitions through a balanced trunk along the north strip,
with equal wire length to each partition's clock pin. The top's registers that
exchange data with the partitions are balanced to the partitions' clock-pin
latency plus their internal insertion delay, which the partition abstract
gives. The at-speed register, error and BIST buses then need few hold buffers.
``ring_clk`` and ``tck`` stay in the west zone. Clock gates use the ICG cell
behind the ``clock_gate`` wrapper, with their test enable on ``scan_en``.

Timing is closed in four modes: ``func``, ``shift`` (scan shift at 10 ns on
``clk`` and ``ring_clk``), ``capture`` (at-speed capture) and ``bist`` (memory
BIST at the core clock). Setup is closed at SS (0.63 V, 100 C) with 5% OCV, and
hold at SS and FF.

Port budgets
~~~~~~~~~~~~

.. list-table:: Port timing budgets
   :header-rows: 1
   :widths: 22 14 22 42

   * - Ports
     - Delay
     - Modes
     - Time left inside the block
   * - ``sch*``
     - 375 ps
     - func, capture, bist
     - 937 - 375 - 28 = 534 ps
   * - ``dfi*``
     - 420 ps
     - func, capture, bist
     - 937 - 420 - 28 = 489 ps
   * - ``ring_in_*``, ``ring_out_*``
     - 2 ns
     - func, capture, bist
     - 4 - 2 - 0.12 = 1.88 ns
   * - ``tms``, ``tdi``
     - 10 ns
     - every mode
     - 20 - 10 - 0.6 = 9.4 ns
   * - ``tdo``, ``tdo_en``
     - 10 ns from the falling edge
     - every mode
     - 20 - 10 - 0.6 = 9.4 ns

The budgets hold for every path from a pin to the first register and from the
last register to a pin, so the skid buffer, the response registers, the DFI
command and data registers and the read capture registers sit at their pins,
and no path runs from an input to an output. ``tdo`` and ``tdo_en`` change on
the falling edge of ``tck``, so their output delay counts from that edge.
Counted from the rising edge, the same 10 ns would leave about -0.6 ns.

Resets
------

Flops use synchronous resets, because ASAP7 has no scan flop with an
asynchronous reset. Each reset pin drives a two-flop reset synchronizer
(``reset_sync``) in its own clock, and ``test_mode`` bypasses it so that the
tester controls reset. The synchronized core reset travels east with the
register bus, one stage for each pair of partitions (one to four stages), and
each partition registers its ``rst_n`` once more. The top's own core logic
leaves reset six cycles after the synchronizer releases it, after partition 7,
so that no bus transfer meets a partition in reset. The TAP's flops keep the
asynchronous reset on ``trst_n`` that IEEE 1149.1 requires and are not
scanned.

A core reset clears the pipeline, the tracker, the queues and the free list,
and then sweeps the mode table to full-line mode in 256 cycles, one word per
cycle, while ``sch_req_ready`` stays low. What each reset clears and keeps,
what the ports do and the minimum lengths are given in the interface chapter,
section Resets.

Scan and BIST
-------------

Scan uses the kit's SDFH flops. Each partition has 16 chains on its own
``scan_in`` and ``scan_out`` pins, and the top has 4, with chain lengths within
1% of each other at each level. A lockup latch (DLLx1) is placed wherever a
chain passes from one clock tree to another, which includes every chain that
enters or leaves a partition. Inside the partition the chains are cut again
after the clock tree, along a west-to-east order of its branches (the leaves
that one tree buffer feeds), and a lockup latch goes wherever a chain passes
from one branch to the next. Without it nearly every scan hold buffer stood
on a hop between branches (record "ecc_part chain order"). At the block,
``scan_in`` and ``scan_out`` bits 16\ *p* to 16\ *p*\ +15 belong to
partition *p* and bits 128 to 131 to the top.

The BIST controller broadcasts one registered operation per cycle (operation,
address, background and polarity) to every partition, and each partition
applies it to its ten macros and compares the read data. The March C- runs on
addresses 0 to 255 for each of the four backgrounds in the order 2'b00,
2'b01, 2'b10, 2'b11, one operation per cycle:

#. ascending, write 0
#. ascending, read 0 then write 1
#. ascending, read 1 then write 0
#. descending, read 0 then write 1
#. descending, read 1 then write 0
#. ascending, read 0

Here 0 stands for the background and 1 for its inverse. That is 10 operations
per address, and 10 × 256 × 4 = 10,240 cycles, plus the drain of the
partitions and the last compares, a few tens of cycles when the block starts
idle. This is about half the 20,000-cycle limit. The register files have 64
words and ignore the operations above address 63, which still take their
cycles. The four backgrounds alternate bits at distances 1, 2 and 4.

When BIST starts, the controller clears its result and raises
``bist_active`` to every partition, which drops ``sch_req_ready``. The first
operation waits until every partition's ``bist_idle``, registered through the
same bus stages, is high. After the last operation the controller waits for
the last compares to return, sets done with pass meaning no fail bit, and
drops ``bist_active``. BIST destroys memory contents,
so the partitions stay locked until a core reset, which sweeps the mode table
again. The result (done, pass and the 80-bit fail map) is copied into the
TAP's status register, which only ``trst_n`` and the next start clear, so it
is still readable after that core reset. A drain that waits on a long stretch
of ``dfi_cmd_ready`` low is outside the 20,000-cycle limit. The block
testbench measures an upper bound of the run on an idle block, as the
interface chapter defines in section Figures.

Floorplan
---------

Partition
~~~~~~~~~

The macro sizes come from the kit's LEF files. The ``fakeram_256x64`` is
16.72 um wide and 42.0 um tall, and each ``fakeregfile_64x64`` is 8.36 um by
28.0 um. Both have every signal pin on their west edge and obstructions up to
M4. Ten macros in one row would be 92 um wide before pin channels and 117 um
with them, which does not fit.

The macros stand in two columns along the west and east edges of the
partition:

- The west column holds the mode-table RAM and data register files 1 to 4,
  mirrored so that their pins face east.
- The east column holds data register files 5 to 8 and the mask register
  file, with their pins facing west.

Each macro keeps a pin channel of at least 5 um on its pin side for access and
hold buffers. A column of five macros needs 163 um of height, so the
partition is tall and narrow. The standard cells fill the middle between the
columns, and the scheduler and DFI buses run north to south there without
crossing a macro.

A first arrangement put the macros in a band of two rows across the middle,
72 um tall. It fit, but its global route overflowed over the north row, where
only M5 crosses the macros from north to south, so placement chose the
columns (design review, R17).

.. list-table:: Partition area at 54% utilization
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Core, 95.0 um × 175.0 um
     - 16,628 um²
   * - Cells and macros at 54%
     - 8,979 um²
   * - Macros, 702 + 9 × 234
     - 2,809 um²
   * - Left for standard cells
     - 6,170 um²
   * - Flops of the synthesis at depth 8, 9,132 scan flops at 0.3645 um² each
     - about 3,330 um²

The utilization counts cells and macros, and the core is sized from the
synthesis at 54%. The first synthesis gave 44,966 cells at a tracker depth of
16, 42,688 at 8 and 47,867 at 32, against the early estimate of 26,000. The
flops are the main cause, most of them in the gearbox and the pipeline. The
sizing rule takes the depth that comes nearest the estimate, which is 8, and
the planned size is corrected to the synthesized count of about 43,000 cells,
with neither padding nor cut function (design review, R18). The height is set
by the macro columns, so the smaller count narrows the core. With its die
margins the partition's abstract is about 99.4 um × 179.3 um (17,813 um²,
run P17).

The scheduler, register, error and BIST pins are on the north edge, about
1,290 signal pins. They keep clear of the mode table RAM's column, where
the channel above the RAM filled with their buffers (record "ecc_part pin
plan"), so they span 75.2 um. M5 alone offers 1,567 tracks there (48 nm
pitch), so the pins take 82% of them, and M3 (36 nm pitch) adds 2,089 tracks
if pin spacing needs them. The DFI and scan pins (719) are on the south edge.
Pins are spread over the columns where their bits are used. The partition
routes M1 to M6.

Block
~~~~~

The partitions sit in one row along the south edge, ``u_part0`` in the west,
with 10 um channels for repeaters and bus registers (the limit is 12 um). The
other zones are:

- A west zone about 45 um wide holds the TAP, the ring node, the register bus
  root, the error log and the BIST controller, next to the TAP and ring-in
  pins on the west edge.
- A north strip about 30 um high carries the clock trunk, the register, error
  and BIST buses (a register stage every two partitions) and the scheduler
  buses, which drop straight from their north-edge pins to the partitions.
- An east zone about 42 um wide holds the 40 × 40 um fuse keep-out in its
  north corner and the ring-out drivers below it.

.. list-table:: Block size
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Size
   * - West zone, channel, 8 partitions, 7 channels, channel, east zone:
       44.9 + 9.9 + 8 × 99.4 + 7 × 9.9 + 9.9 + 42.3
     - 971.5 um
   * - Height, port buffer band, partition and north strip: 4.3 + 179.3 + 30
     - 213.6 um
   * - Die as placed on the depth-16 partition (T32), 102.0 um wide
     - 992.1 × 214.7 um

The band under the partitions (16 rows) holds a buffer for every DFI and scan
port on the south edge. The block is about 4.5 times as wide as it is tall,
because the side columns make the partition taller than first planned. The
keep-out is 40 um tall, 10 um more than the strip, which is why the east zone
holds no partition. No cell, wire or power shape enters the keep-out, and
partition 7's scheduler pins lie west of it.

Every east-west wire of the top runs in the north strip on M4 and M6, because
the partitions own M1 to M6 below. Register responses are OR-combined at each
stage, since only one partition answers at a time, so about 600 wires cross
the strip's west end. A 30 um strip offers 625 tracks on M4 (48 nm pitch) and
468 on M6 (64 nm pitch), 1,093 in all. A 20 um strip would offer 728, fewer
than the 822 wires before the OR-combining. The global route of the top,
placed around the partition's abstract, ended with no overflow and found 672
wires at the strip's west end, against the 819 tracks that M4 and M6 keep
after the router's 25% adjustment. The top routes signals up to M7, and M8
and M9 carry the power mesh.

Power grid and IR drop
----------------------

The static IR-drop limit is 3% per rail at 1.25 times the workload's power.
Static drop scales with current, so the limit is 3 / 1.25 = 2.4% at the
workload's power. The drops of the two levels add, and the limit is divided as
2.0% for the top grid and 0.4% inside a partition.

The partition is fed over M6 straps across its whole area, so its own drop is
small. The top's current runs through the thin M8 and M9 mesh from bumps on a
50 um grid, at an estimated 2.5 to 3 W/mm², which is why the top takes the
larger part. The workload is full read and write traffic with a quarter of the
writes sub-line. The macros take 2.0 mW each for the 256x64 RAM and 1.2 mW
each for the 64x64 register files, 8 × (2.0 + 9 × 1.2) = 102.4 mW for the
block. The logic power is not yet measured. It comes from the activity of the
testbench's sustained-workload run.

RTL and verification
--------------------

The RTL is SystemVerilog, hand-written, one module per file and one statement
per line. It uses synchronous resets only (the TAP's ``trst_n`` excepted), and
no system tasks, initial blocks, translate pragmas or tool-specific
conditionals. Every SRAM, clock gate and synchronizer is instantiated through
its wrapper in ``rtl/common`` (``ram_256x64``, ``regfile_64x64``,
``clock_gate``, ``sync_2ff``, ``reset_sync``, and ``bist_collar`` for the BIST
compare). Verilator 5 (``--binary --timing``) and Yosys with ``read_slang``
must both accept every file. The simulation models of the two macros in
``sim`` have the LEF's pins. For BIST tests they take the plusarg
``+macro_fault=TEXT,WORD,BIT[,KIND]``: the model whose instance path contains
TEXT (brackets dropped, so ``g_macro6`` matches ``g_macro[6]``) holds bit BIT
of word WORD stuck at 1 (``stuck1``, the default) or 0 (``stuck0``), or clears
it on any write that keeps it at 1 (``disturb``).

The Python reference model in ``model`` gives the expected data, checks and
status of every request, and the two Murphi models of the ordering rules sit
in ``model/murphi``. The testbenches ``ecc_part_tb`` and ``darwen_ecc_tb`` in
``tb`` are written from this specification. Generated test inputs are kept in
``tests/cases`` with their generator.

Flow
----

The flow is the project's own Tcl library with setup, floorplan, power,
placement, clock, routing and ECO files for each level, driven by make. The
partition is built first, and its abstract (LEF, and Liberty for each corner)
is used by the top. Flat timing across both levels is checked by a script of
the project. Synthesis, placement and repair use LVT and RVT cells. The
partition's ECO swaps the cells of paths that still miss setup after its
route to their SLVT twins, which keeps every pin and wire in place. SLVT
cells are kept at or below 28% of cells.
