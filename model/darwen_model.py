# Darwen-ECC reference model

from collections import deque

# Field constants
FULL_POLY = (1 << 64) | 0x1B
SECTOR_POLY = 0x11D
E64 = 0x70EB_9A0A_9626_3AE6
E8 = 0xA5

# Coset constant of the sector code, the first 128 bits of the fraction of pi.
# Byte 4s+c is added to check byte c of sector s, so that sparse lines of the two codes lie far apart.
SECTOR_COSET = 0x243F_6A88_85A3_08D3_1319_8A2E_0370_7344

FULL = 0
SECTOR = 1

CLEAN = 0
CORRECTED = 1
UNCORRECTABLE = 2

POSITION_UNCORRECTABLE = 127

MASK64 = (1 << 64) - 1
MASK512 = (1 << 512) - 1
FULL_MASK = (1 << 64) - 1


def gf64_mul_x(value):
    value <<= 1
    if value >> 64:
        value ^= FULL_POLY
    return value


def gf64_mul_alpha_power(value, power):
    for _ in range(power):
        value = gf64_mul_x(value)
    return value


def gf8_multiply_slow(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left <<= 1
        if left & 0x100:
            left ^= SECTOR_POLY
    return product


GF8_TABLE = [[gf8_multiply_slow(left, right) for right in range(256)] for left in range(256)]


def gf8_mul(left, right):
    return GF8_TABLE[left][right]


def gf8_power(exponent):
    value = 1
    for _ in range(exponent % 255):
        value = gf8_mul(value, 2)
    return value


BETA_POWER = [gf8_power(n) for n in range(255)]


def beta(exponent):
    return BETA_POWER[exponent % 255]


# Line layout on DFI

def nibble(line, beat, device):
    return (line >> (40 * beat + 4 * device)) & 0xF


def set_nibble(line, beat, device, value):
    shift = 40 * beat + 4 * device
    return (line & ~(0xF << shift)) | ((value & 0xF) << shift)


def byte_place(index):
    sector = index // 16
    device = (index % 16) // 2
    half = index % 2
    return device, 4 * sector + 2 * half


def check_place(sector, check):
    return 8 + (check >> 1), 4 * sector + 2 * (check & 1)


BYTE_SHIFTS = [(40 * beat + 4 * device, 40 * (beat + 1) + 4 * device)
               for device, beat in (byte_place(index) for index in range(64))]


def line_data(line):
    data = 0
    for index, (low, high) in enumerate(BYTE_SHIFTS):
        value = ((line >> low) & 0xF) | (((line >> high) & 0xF) << 4)
        data |= value << (8 * index)
    return data


def line_checks(line):
    dev89 = 0
    for beat in range(16):
        dev89 |= ((line >> (40 * beat + 32)) & 0xFF) << (8 * beat)
    return dev89


def make_line(data, dev89):
    line = 0
    for index, (low, high) in enumerate(BYTE_SHIFTS):
        value = (data >> (8 * index)) & 0xFF
        line |= ((value & 0xF) << low) | ((value >> 4) << high)
    for beat in range(16):
        line |= ((dev89 >> (8 * beat)) & 0xFF) << (40 * beat + 32)
    return line


def device_symbol(line, device):
    symbol = 0
    for beat in range(16):
        symbol |= nibble(line, beat, device) << (4 * beat)
    return symbol


def device_symbol_to_line(symbol, device):
    line = 0
    for beat in range(16):
        line = set_nibble(line, beat, device, symbol >> (4 * beat))
    return line


def byte_mask_line(index, value):
    device, beat = byte_place(index)
    line = set_nibble(0, beat, device, value & 0xF)
    return set_nibble(line, beat + 1, device, value >> 4)


def check_byte_mask_line(sector, check, value):
    device, beat = check_place(sector, check)
    line = set_nibble(0, beat, device, value & 0xF)
    return set_nibble(line, beat + 1, device, value >> 4)


# Check symbol packing

def pq_to_dev89(parity, weighted):
    line = device_symbol_to_line(parity, 8) | device_symbol_to_line(weighted, 9)
    return line_checks(line)


def dev89_to_pq(dev89):
    line = make_line(0, dev89)
    return device_symbol(line, 8), device_symbol(line, 9)


def sector_bytes_to_dev89(check_bytes):
    line = 0
    for sector in range(4):
        for check in range(4):
            line |= check_byte_mask_line(sector, check, check_bytes[sector][check])
    return line_checks(line)


def dev89_to_sector_bytes(dev89):
    line = make_line(0, dev89)
    result = []
    for sector in range(4):
        row = []
        for check in range(4):
            device, beat = check_place(sector, check)
            row.append(nibble(line, beat, device) | (nibble(line, beat + 1, device) << 4))
        result.append(row)
    return result


# Check generator

def full_pq(data):
    line = make_line(data, 0)
    parity = 0
    weighted = 0
    for device in range(8):
        symbol = device_symbol(line, device)
        parity ^= symbol
        weighted ^= gf64_mul_alpha_power(symbol, device)
    return parity, weighted


def full_check(data):
    return pq_to_dev89(*full_pq(data))


CHECK_ROWS = [[GF8_TABLE[beta(check * position)] for position in range(16)] for check in range(4)]


SECTOR_COSET_BYTES = [[(SECTOR_COSET >> (8 * (4 * sector + check))) & 0xFF for check in range(4)]
                      for sector in range(4)]


def sector_check_bytes(data, coset=None):
    values = data.to_bytes(64, "little")
    offsets = SECTOR_COSET_BYTES if coset is None else coset
    result = []
    for sector in range(4):
        row = []
        for check in range(4):
            value = offsets[sector][check]
            for position, multiply in enumerate(CHECK_ROWS[check]):
                value ^= multiply[values[16 * sector + position]]
            row.append(value)
        result.append(row)
    return result


def sector_check(data, coset=None):
    return sector_bytes_to_dev89(sector_check_bytes(data, coset))


FULL_POISON = pq_to_dev89(E64, gf64_mul_alpha_power(E64, 8))
SECTOR_POISON_BYTES = [gf8_mul(E8, beta(16 * check)) for check in range(4)]


def sector_poison(sectors):
    rows = [SECTOR_POISON_BYTES if sector in sectors else [0, 0, 0, 0] for sector in range(4)]
    return sector_bytes_to_dev89(rows)


def encode(data, mode):
    if mode == FULL:
        return make_line(data, full_check(data))
    return make_line(data, sector_check(data))


# Syndromes

def full_syndrome(line):
    parity, weighted = full_pq(line_data(line))
    stored_parity, stored_weighted = dev89_to_pq(line_checks(line))
    return parity ^ stored_parity, weighted ^ stored_weighted


def sector_syndrome(line, coset=None):
    generated = sector_check_bytes(line_data(line), coset)
    stored = dev89_to_sector_bytes(line_checks(line))
    return [[generated[s][c] ^ stored[s][c] for c in range(4)] for s in range(4)]


# Decoders

class Decode:
    def __init__(self, status, data, position=0, mismatch=False, sector_bad=0, code=FULL):
        self.status = status
        self.data = data
        self.position = position
        self.mismatch = mismatch
        self.sector_bad = sector_bad
        self.code = code
        self.other_code = False
        self.poison = False
        self.step = 0

    def __repr__(self):
        return (f"Decode(step={self.step}, status={self.status}, position={self.position}, code={self.code}, "
                f"mismatch={self.mismatch}, other_code={self.other_code}, poison={self.poison}, "
                f"sector_bad={self.sector_bad:04b})")


def decode_full(line):
    data = line_data(line)
    syndrome_p, syndrome_q = full_syndrome(line)
    if syndrome_p == 0 and syndrome_q == 0:
        return Decode(CLEAN, data, code=FULL)
    if syndrome_p != 0 and syndrome_q == 0:
        return Decode(CORRECTED, data, position=8, code=FULL)
    if syndrome_p == 0:
        return Decode(CORRECTED, data, position=9, code=FULL)
    matches = [d for d in range(8) if gf64_mul_alpha_power(syndrome_p, d) == syndrome_q]
    if len(matches) != 1:
        return Decode(UNCORRECTABLE, data, position=POSITION_UNCORRECTABLE, code=FULL)
    device = matches[0]
    fix = device_symbol_to_line(syndrome_p, device)
    return Decode(CORRECTED, line_data(line ^ fix), position=device, code=FULL)


def decode_sector_one(syndrome):
    if not any(syndrome):
        return CLEAN, None, None
    if syndrome[0] != 0:
        for position in range(16):
            if all(syndrome[c] == gf8_mul(beta(c * position), syndrome[0]) for c in (1, 2, 3)):
                return CORRECTED, ("data", position), syndrome[0]
    nonzero = [c for c in range(4) if syndrome[c] != 0]
    if len(nonzero) == 1:
        return CORRECTED, ("check", nonzero[0]), syndrome[nonzero[0]]
    return UNCORRECTABLE, None, None


def decode_sector(line):
    data = line_data(line)
    syndromes = sector_syndrome(line)
    status = CLEAN
    position = None
    sector_bad = 0
    for sector in range(4):
        sector_status, where, value = decode_sector_one(syndromes[sector])
        if sector_status == UNCORRECTABLE:
            sector_bad |= 1 << sector
            continue
        if sector_status == CLEAN:
            continue
        if position is None:
            kind, index = where
            position = 16 * sector + index if kind == "data" else 64 + 4 * sector + index
        if where[0] == "data":
            data ^= value << (8 * (16 * sector + where[1]))
        status = CORRECTED
    # Keep the corrections of the good sectors, so that a merge never stores a bad byte under fresh checks
    if sector_bad:
        return Decode(UNCORRECTABLE, data, POSITION_UNCORRECTABLE, sector_bad=sector_bad, code=SECTOR)
    return Decode(status, data, position or 0, code=SECTOR)


def full_syndrome_zero(line):
    return full_syndrome(line) == (0, 0)


def sector_syndrome_zero(line):
    return not any(any(row) for row in sector_syndrome(line))


FULL_POISON_SYNDROME = (E64, gf64_mul_alpha_power(E64, 8))


def poison_sectors(line):
    return {s for s, row in enumerate(sector_syndrome(line)) if row == SECTOR_POISON_BYTES}


def poisoned(line, mode):
    if mode == FULL:
        return full_syndrome(line) == FULL_POISON_SYNDROME
    # A clean full-line line matches sector poison in some sector with chance 2^-30, so a match counts only
    # when the full-line syndrome is not zero as well
    return bool(poison_sectors(line)) and not full_syndrome_zero(line)


def sector_coded(line):
    """Tell a sector-coded line by two or more sectors with a zero syndrome."""
    return sum(1 for row in sector_syndrome(line) if not any(row)) >= 2


def decode_in(line, mode):
    return decode_full(line) if mode == FULL else decode_sector(line)


def decode(line, mode):
    own = decode_in(line, mode)
    own.step = 1
    if own.status == CLEAN:
        return own

    # Take poison in the region's code as final, before any fall-back
    if poisoned(line, mode):
        own.poison = True
        own.step = 5
        return own

    # Take a line with a zero syndrome in the other code as clean, before any correction
    other_mode = SECTOR if mode == FULL else FULL
    other_zero = sector_syndrome_zero(line) if mode == FULL else full_syndrome_zero(line)
    if other_zero:
        result = Decode(CLEAN, line_data(line), mismatch=True, code=other_mode)
        result.other_code = True
        result.step = 2
        return result
    if own.status == CORRECTED:
        own.step = 3
        return own

    # Correct in the other code only when the region's code cannot
    other = decode_in(line, other_mode)
    if other.status == CORRECTED:
        other.other_code = True
        other.step = 4
        return other
    own.step = 5
    return own


def check_difference(data):
    """Return the full-line checks XOR the sector checks of data, without the coset constant."""
    return full_check(data) ^ sector_check(data) ^ sector_check(0)


def data_for_difference(target):
    """Return data whose check difference is target, by elimination over the 512 data bits."""
    rows = []
    for bit in range(512):
        value = check_difference(1 << bit)
        combination = 1 << bit
        for pivot, row_value, row_combination in rows:
            if (value >> pivot) & 1:
                value ^= row_value
                combination ^= row_combination
        if value:
            rows.append((value.bit_length() - 1, value, combination))
    data = 0
    for pivot, row_value, row_combination in rows:
        if (target >> pivot) & 1:
            target ^= row_value
            data ^= row_combination
    if target:
        raise ValueError("difference out of reach")
    return data


# Addresses and request classes

def region_of(address):
    return (address >> 15) & 0x3FFF


def region_mode(address, mode_words):
    if address >> 29:
        return FULL
    region = region_of(address)
    return (mode_words.get(region >> 6, 0) >> (region & 0x3F)) & 1


def sector_mask(mask, sector):
    return (mask >> (16 * sector)) & 0xFFFF


# PART_CONVERT register fields
CONVERT_ENABLE = 1 << 31
CONVERT_ALL = 1 << 30
CONVERT_REGION = 0x3FFF
CONVERT_MASK = CONVERT_ENABLE | CONVERT_ALL | CONVERT_REGION
CONVERT_RESET = CONVERT_ENABLE | CONVERT_ALL


def converts(address, convert):
    if not convert & CONVERT_ENABLE:
        return False
    return bool(convert & CONVERT_ALL) or region_of(address) == convert & CONVERT_REGION


def classify(is_write, mask, mode, converting=False):
    if not is_write:
        return "read"
    if mask == 0:
        return "rmw" if converting else "discard"
    if mask == FULL_MASK:
        return "full_write"
    if mode == SECTOR and not converting and all(sector_mask(mask, s) in (0, 0xFFFF) for s in range(4)):
        return "sector_write"
    return "rmw"


def expand_mask(mask):
    bits = 0
    for index in range(64):
        if (mask >> index) & 1:
            bits |= 0xFF << (8 * index)
    return bits


def beat_mask_for_sectors(sectors):
    mask = 0
    for sector in range(4):
        if sector not in sectors:
            mask |= 0xF << (4 * sector)
    return mask


def touched_sectors(mask):
    return {s for s in range(4) if sector_mask(mask, s)}


# Writes

def write_line(kind, mode, data, mask):
    """Return (line, beat_mask) for a write that needs no read; beat_mask bit k set means beat k is not written."""
    if kind == "full_write":
        return encode(data, mode), 0
    if kind == "sector_write":
        return encode(data, SECTOR), beat_mask_for_sectors(touched_sectors(mask))
    raise ValueError(kind)


def rmw_merge(old_line, mode, data, mask, converting=False):
    """Return (line, beat_mask, old_decode) for the write of a read-modify-write."""
    old = decode(old_line, mode)
    byte_bits = expand_mask(mask)
    merged = (old.data & ~byte_bits & MASK512) | (data & byte_bits)

    # Full-line mode writes every beat
    if mode == FULL:
        checks = full_check(merged)
        if old.status == UNCORRECTABLE:
            checks ^= FULL_POISON
        return make_line(merged, checks), 0, old

    # Sector mode writes touched sectors, or all four when the old line was in the other code or the region converts
    sectors = set(range(4)) if old.other_code or converting else touched_sectors(mask)
    if converting and old.status == UNCORRECTABLE and not sector_coded(old_line):
        # Nothing tells which code the old line was in, so every sector that keeps old bytes is poisoned
        marked = {s for s in sectors if sector_mask(mask, s) != 0xFFFF}
    else:
        marked = {s for s in sectors if (old.sector_bad >> s) & 1 and sector_mask(mask, s) != 0xFFFF}
    checks = sector_check(merged) ^ sector_poison(marked)
    return make_line(merged, checks), beat_mask_for_sectors(sectors), old


def apply_beats(memory_line, written_line, beat_mask):
    result = memory_line
    for beat in range(16):
        if not (beat_mask >> beat) & 1:
            field = 0xFF_FFFF_FFFF << (40 * beat)
            result = (result & ~field) | (written_line & field)
    return result


def error_position(result):
    if result.status == UNCORRECTABLE:
        return POSITION_UNCORRECTABLE
    return result.position


# Partition at transaction level

class Request:
    def __init__(self, is_write, address, tag=0, data=0, mask=0):
        self.is_write = is_write
        self.address = address
        self.tag = tag
        self.data = data
        self.mask = mask


class Partition:
    """One partition at transaction level: in-order intake, tracker, in-order DFI reads, posted writes.
    convert is PART_CONVERT as software last wrote it, and core_reset() gives it its reset value."""

    def __init__(self, tracker_depth=16, read_latency=4, mode_words=None, convert=0):
        self.tracker_depth = tracker_depth
        self.read_latency = read_latency
        self.mode_words = dict(mode_words or {})
        self.arrived = deque()
        self.hold_lookups = False
        self.convert = convert
        self.dram = {}
        self.intake = deque()
        self.tracker = {}
        self.sequence = 0
        self.in_flight = deque()
        self.pending_writes = deque()
        self.responses = []
        self.dfi_log = []
        self.errors = []
        self.time = 0

    @property
    def convert(self):
        return self._convert

    @convert.setter
    def convert(self, value):
        # Mark every request that waits for its lookup and that the new value names, as the skid buffer does
        self._convert = value & CONVERT_MASK
        self.arrived = deque((sequence, converting or converts(request.address, self._convert), request)
                             for sequence, converting, request in self.arrived)

    def accept(self, request):
        self.arrived.append((self.sequence, converts(request.address, self.convert), request))
        self.sequence += 1
        if not self.hold_lookups:
            self.lookup()

    def lookup(self):
        # Take the mode at the lookup, and PART_CONVERT if it named the region at any time since acceptance
        while self.arrived:
            sequence, accepted_converting, request = self.arrived.popleft()
            mode = region_mode(request.address, self.mode_words)
            converting = accepted_converting or converts(request.address, self.convert)
            kind = classify(request.is_write, request.mask, mode, converting)
            if kind != "discard":
                self.intake.append((sequence, kind, mode, converting, request))

    def core_reset(self):
        # Keep DRAM, drop every request, sweep the table to full-line mode and convert every region
        self.arrived.clear()
        self.intake.clear()
        self.tracker.clear()
        self.in_flight.clear()
        self.pending_writes.clear()
        self.hold_lookups = False
        self.mode_words = {}
        self.convert = CONVERT_RESET

    def hazard(self, address):
        return any(entry[0] == address for entry in self.tracker.values())

    def dram_line(self, address):
        return self.dram.get(address, encode(0, FULL))

    def issue_write(self, sequence, address, line, beat_mask, from_tracker=False):
        self.dram[address] = apply_beats(self.dram_line(address), line, beat_mask)
        self.dfi_log.append(("write", address, sequence, "rmw_write" if from_tracker else "write"))
        if from_tracker:
            del self.tracker[sequence]

    def issue_read(self, sequence, address, target):
        self.in_flight.append((self.time + self.read_latency, address, self.dram_line(address), sequence, target))
        self.dfi_log.append(("read", address, sequence, "read" if target else "rmw_read"))

    def return_reads(self):
        while self.in_flight and self.in_flight[0][0] <= self.time:
            _, address, line, sequence, target = self.in_flight.popleft()
            if target is None:
                _, mode, converting, request = self.tracker[sequence]
                merged, beat_mask, old = rmw_merge(line, mode, request.data, request.mask, converting)
                self.report(address, mode, old)
                self.pending_writes.append((sequence, address, merged, beat_mask))
                continue
            mode, request = target
            result = decode(line, mode)
            self.report(address, mode, result)
            self.responses.append((request.tag, result.data, result.status))

    def report(self, address, mode, result):
        if result.status != CLEAN:
            self.errors.append((address, result.code, result.status == UNCORRECTABLE, error_position(result)))

    def step(self, cmd_ready=True):
        if not self.hold_lookups:
            self.lookup()
        self.return_reads()
        self.time += 1
        if not cmd_ready:
            return

        # Issue a merged line ahead of the intake
        if self.pending_writes:
            sequence, address, line, beat_mask = self.pending_writes.popleft()
            self.issue_write(sequence, address, line, beat_mask, from_tracker=True)
            return

        # Issue the head of the intake unless it hits a tracker entry
        if not self.intake:
            return
        sequence, kind, mode, converting, request = self.intake[0]
        if self.hazard(request.address):
            return
        if kind == "rmw" and len(self.tracker) >= self.tracker_depth:
            return
        self.intake.popleft()
        if kind == "read":
            self.issue_read(sequence, request.address, (mode, request))
        elif kind == "rmw":
            self.tracker[sequence] = (request.address, mode, converting, request)
            self.issue_read(sequence, request.address, None)
        else:
            line, beat_mask = write_line(kind, mode, request.data, request.mask)
            self.issue_write(sequence, request.address, line, beat_mask)

    def busy(self):
        return bool(self.arrived or self.intake or self.tracker or self.in_flight or self.pending_writes)

    def drain(self, limit=100000):
        while self.busy() and limit:
            self.step()
            limit -= 1
        return not self.busy()


def command_order_faults(dfi_log, drained=True):
    """List the DFI commands that break the order rules: request order, except RMW writes,
    which follow their own read and come before the next command to the same line."""
    faults = []
    last_sequence = -1
    open_rmw = {}
    for _, address, sequence, role in dfi_log:
        if role == "rmw_write":
            if open_rmw.pop(address, None) != sequence:
                faults.append(("RMW write without its read", address, sequence))
            continue
        if sequence <= last_sequence:
            faults.append(("out of request order", address, sequence))
        last_sequence = sequence
        if address in open_rmw:
            faults.append(("command passes an RMW on its line", address, sequence))
        if role == "rmw_read":
            open_rmw[address] = sequence
    if drained:
        faults.extend(("RMW never written", address, sequence) for address, sequence in open_rmw.items())
    return faults


def sequential_reads(requests, mode_words=None, initial=None, convert=0):
    """Read results when every request takes effect alone, in request order."""
    memory = dict(initial or {})
    results = []
    for request in requests:
        mode = region_mode(request.address, mode_words or {})
        converting = converts(request.address, convert)
        kind = classify(request.is_write, request.mask, mode, converting)
        line = memory.get(request.address, encode(0, FULL))
        if kind == "read":
            result = decode(line, mode)
            results.append((request.tag, result.data, result.status))
        elif kind == "rmw":
            merged, beat_mask, _ = rmw_merge(line, mode, request.data, request.mask, converting)
            memory[request.address] = apply_beats(line, merged, beat_mask)
        elif kind != "discard":
            written, beat_mask = write_line(kind, mode, request.data, request.mask)
            memory[request.address] = apply_beats(line, written, beat_mask)
    return results
