#!/usr/bin/env python3
# Cross-code distance search

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import darwen_model as m  # noqa: E402

U64 = np.uint64
MASK64 = (1 << 64) - 1


def log(text):
    print(text, flush=True)


# Byte items: index 0 is the zero byte, then every (position, value) ordered by position

def byte_items():
    items = [(None, 0)]
    for index in range(64):
        for value in range(1, 256):
            items.append((index, value))
    return items


def dev89_of_byte(index, value, coset):
    # Difference of the two codes' checks for a line holding one byte
    if index is None:
        return 0
    data = value << (8 * index)
    return m.full_check(data) ^ m.sector_check(data, coset)


def sector_words(dev89):
    rows = m.dev89_to_sector_bytes(dev89)
    return [row[0] | row[1] << 8 | row[2] << 16 | row[3] << 24 for row in rows]


ZERO_COSET = [[0] * 4 for _ in range(4)]


class Tables:
    def __init__(self, coset_value):
        self.coset_value = coset_value
        coset = [[(coset_value >> (8 * (4 * s + c))) & 0xFF for c in range(4)] for s in range(4)]
        self.coset = coset
        self.items = byte_items()
        self.positions = np.array([-1 if index is None else index for index, _ in self.items])
        differences = [dev89_of_byte(index, value, ZERO_COSET) for index, value in self.items]
        self.constant = m.sector_check(0, coset)

        # Both views of every one-byte difference
        self.sector = np.array([sector_words(d) for d in differences], dtype=np.uint32)
        pq = [m.dev89_to_pq(d) for d in differences]
        self.parity = np.array([p for p, _ in pq], dtype=U64)
        self.weighted = np.array([q for _, q in pq], dtype=U64)

        # First item at each position, for the two-byte enumeration
        self.start = {}
        for number, (index, _) in enumerate(self.items):
            if index is not None and index not in self.start:
                self.start[index] = number
        self.start[64] = len(self.items)


# Sector syndromes: correctable set (weight one) and its one-byte neighbourhood (weight two)

def sector_columns():
    columns = []
    for place in range(16):
        columns.append([m.beta(c * place) for c in range(4)])
    for check in range(4):
        columns.append([1 if c == check else 0 for c in range(4)])
    return columns


def column_words(column):
    return np.array([m.gf8_mul(column[0], v) | m.gf8_mul(column[1], v) << 8
                     | m.gf8_mul(column[2], v) << 16 | m.gf8_mul(column[3], v) << 24 for v in range(256)],
                    dtype=np.uint32)


class SectorSets:
    def __init__(self):
        columns = [column_words(c) for c in sector_columns()]
        self.columns = columns
        single = np.unique(np.concatenate(columns))
        self.weight_one = single
        self.bits_one = np.zeros(1 << 29, dtype=np.uint8)
        self.bits_two = np.zeros(1 << 29, dtype=np.uint8)
        self.mark(self.bits_one, single)
        self.mark(self.bits_two, single)
        for first in range(20):
            for second in range(first + 1, 20):
                pairs = (columns[first][1:, None] ^ columns[second][None, 1:]).ravel()
                self.mark(self.bits_two, pairs)
        self.count_two = int(np.unpackbits(self.bits_two).sum())

    @staticmethod
    def mark(bits, values):
        values = np.unique(values)
        for bit in range(8):
            chosen = values[(values & 7) == bit] >> 3
            bits[chosen] |= np.uint8(1 << bit)

    @staticmethod
    def member(bits, values):
        return (bits[values >> 3] >> (values & 7).astype(np.uint8)) & 1


# Coset index of a sector syndrome modulo one device's two columns

def device_places(device):
    if device < 8:
        return 2 * device, 2 * device + 1
    return 16 + 2 * (device - 8), 17 + 2 * (device - 8)


class DeviceCosets:
    def __init__(self, sets):
        self.basis = []
        self.free_bits = []
        self.histogram = []
        for device in range(10):
            first, second = device_places(device)
            vectors = [int(sets.columns[first][1 << t]) for t in range(8)]
            vectors += [int(sets.columns[second][1 << t]) for t in range(8)]
            echelon = []
            for vector in vectors:
                for pivot, row in echelon:
                    if (vector >> pivot) & 1:
                        vector ^= row
                if vector:
                    pivot = vector.bit_length() - 1
                    echelon = [(p, r ^ vector if (r >> pivot) & 1 else r) for p, r in echelon]
                    echelon.append((pivot, vector))
            pivots = {p for p, _ in echelon}
            self.basis.append(echelon)
            self.free_bits.append([b for b in range(32) if b not in pivots])
            counts = np.bincount(self.index(device, sets.weight_one), minlength=1 << 16)
            self.histogram.append(counts.astype(np.int64))

    def index(self, device, values):
        values = values.astype(np.uint32).copy()
        for pivot, row in self.basis[device]:
            values ^= ((values >> np.uint32(pivot)) & np.uint32(1)) * np.uint32(row)
        result = np.zeros(values.shape, dtype=np.int64)
        for number, bit in enumerate(self.free_bits[device]):
            result |= ((values >> np.uint32(bit)) & np.uint32(1)).astype(np.int64) << number
        return result


# Full-line view: GF(2^64) arithmetic on arrays

def times_alpha(values, power):
    for _ in range(power):
        top = values >> U64(63)
        values = (values << U64(1)) ^ (top * U64(0x1B))
    return values


def over_alpha(values, power):
    for _ in range(power):
        low = values & U64(1)
        values = ((values ^ (low * U64(0x1B))) >> U64(1)) | (low << U64(63))
    return values


def gf64_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left = m.gf64_mul_x(left)
    return product


def gf64_inverse(value):
    result = 1
    exponent = (1 << 64) - 2
    base = value
    while exponent:
        if exponent & 1:
            result = gf64_multiply(result, base)
        base = gf64_multiply(base, base)
        exponent >>= 1
    return result


def times_constant(values, constant):
    result = np.zeros_like(values)
    power = values.copy()
    for bit in range(64):
        if (constant >> bit) & 1:
            result ^= power
        power = times_alpha(power, 1)
    return result


def device_error_value(i, j, parity, weighted):
    """Value on device j that, removed, leaves a single-device pattern on device i (or zero)."""
    if i < 8 and j < 8:
        inverse = gf64_inverse(m.gf64_mul_alpha_power(1, i) ^ m.gf64_mul_alpha_power(1, j))
        return times_constant(weighted ^ times_alpha(parity, i), inverse)
    if i == 8 and j < 8:
        return over_alpha(weighted, j)
    if i == 9 and j < 9:
        return parity
    if i < 8 and j == 8:
        return parity ^ over_alpha(weighted, i)
    if i < 8 and j == 9:
        return weighted ^ times_alpha(parity, i)
    if i == 8 and j == 9:
        return weighted
    raise ValueError((i, j))


def full_view(tables, offset, cap=1000):
    """Lines of one or two bytes whose full-line syndrome, after at most one byte error, is zero or correctable.
    The search stops once cap lines are found."""
    parity_offset, weighted_offset = m.dev89_to_pq(offset)
    constant_parity = np.array([parity_offset], dtype=U64)
    constant_weighted = np.array([weighted_offset], dtype=U64)
    hits = set()
    for i in range(10):
        for j in range(10):
            if i == j:
                continue
            values = device_error_value(i, j, tables.parity, tables.weighted)
            target = device_error_value(i, j, constant_parity, constant_weighted)[0]
            for slot in range(8):
                keep = U64(MASK64 ^ (0xFF << (8 * slot)))
                reduced = values & keep
                goal = target & keep
                order = np.argsort(reduced, kind="stable")
                ranked = reduced[order]
                wanted = reduced ^ goal
                low = np.searchsorted(ranked, wanted, "left")
                high = np.searchsorted(ranked, wanted, "right")
                for first in np.nonzero(high > low)[0]:
                    for second in order[low[first]:high[first]]:
                        a, b = sorted((int(first), int(second)))
                        pa, pb = tables.positions[a], tables.positions[b]
                        if a == 0 or pa != pb:
                            hits.add((a, b))
                    if len(hits) >= cap:
                        return hits
    return hits


def sector_view(tables, sets, cosets, offset, first_items=None, cap=1000):
    """Lines of one or two bytes whose sector syndrome, after at most one byte error, is zero or correctable,
    and the largest number of single-device error values that make them correctable."""
    constant = np.array(sector_words(offset), dtype=np.uint32)
    count = len(tables.items)
    device_tables = [[cosets.index(device, tables.sector[:, s]) for s in range(4)] for device in range(10)]
    device_constant = [[int(cosets.index(device, constant[s:s + 1])[0]) for s in range(4)] for device in range(10)]
    hits = []
    lines = 0
    worst = (0, None)
    device_lines = 0
    firsts = range(count) if first_items is None else first_items
    for first in firsts:
        position = tables.positions[first]
        begin = 0 if first == 0 else tables.start[position + 1]
        if begin >= count and first != 0:
            continue
        partners = np.arange(begin, count)
        if first == 0:
            partners = np.arange(0, count)
        lines += len(partners)
        one = np.zeros(len(partners), dtype=np.int64)
        two = np.ones(len(partners), dtype=bool)
        for s in range(4):
            syndrome = constant[s] ^ tables.sector[first, s] ^ tables.sector[partners, s]
            one += SectorSets.member(sets.bits_one, syndrome)
            two &= SectorSets.member(sets.bits_two, syndrome).astype(bool)
        bad = two & (one >= 3)
        for number in np.nonzero(bad)[0]:
            hits.append((first, int(partners[number])))

        # Count device error values per line as the product over sectors
        for device in range(10):
            product = np.ones(len(partners), dtype=np.int64)
            for s in range(4):
                index = device_constant[device][s] ^ device_tables[device][s][first] ^ device_tables[device][s][partners]
                product *= cosets.histogram[device][index]
            nonzero = product > 0
            device_lines += int(nonzero.sum())
            if nonzero.any():
                top = int(product.max())
                if top > worst[0]:
                    worst = (top, (device, first, int(partners[int(product.argmax())])))
        if len(hits) >= cap:
            break
    return hits, lines, worst, device_lines


def describe(tables, pair):
    parts = []
    for number in pair:
        index, value = tables.items[number]
        if index is not None:
            parts.append(f"byte {index} = 0x{value:02X}")
    return ", ".join(parts) or "zero line"


def sector_poison_dev89(subset):
    return m.sector_poison({s for s in range(4) if (subset >> s) & 1})


def sampled(count, seed, say=log):
    """Random data in both codes, clean and poisoned, with no error or one random bit, byte or device error.
    Return the number of lines that the other code finds zero or correctable."""
    import random
    rng = random.Random(seed)
    hits = 0
    lines = 0
    for _ in range(count):
        data = rng.getrandbits(512)
        index = rng.randrange(64)
        errors = [0, 1 << rng.randrange(640), m.byte_mask_line(index, rng.randrange(1, 256)),
                  m.device_symbol_to_line(rng.getrandbits(64) | 1, rng.randrange(10))]
        sector = rng.randrange(4)
        written = [(m.FULL, m.encode(data, m.FULL)),
                   (m.FULL, m.make_line(data, m.full_check(data) ^ m.FULL_POISON)),
                   (m.SECTOR, m.encode(data, m.SECTOR)),
                   (m.SECTOR, m.make_line(data, m.sector_check(data) ^ m.sector_poison({sector})))]
        for mode, line in written:
            for error in errors:
                other = m.decode_sector(line ^ error) if mode == m.FULL else m.decode_full(line ^ error)
                lines += 1
                if other.status != m.UNCORRECTABLE:
                    hits += 1
    say(f"search: {count} random data lines, both codes, clean and poisoned, with no error and one random bit, "
        f"byte and device error: {lines} lines, {hits} zero or correctable in the other code")
    return hits


def run(coset_value, scope="full", say=log):
    """Return the number of failing lines over every search. The scope "quick" limits the sector decode to lines
    with byte 0 set, and "fast" also limits it to lines of one byte and the poison to sectors 0 and all four."""
    start = time.time()
    tables = Tables(coset_value)
    sets = SectorSets()
    cosets = DeviceCosets(sets)
    say(f"search: coset constant {coset_value:032x}, {len(sets.weight_one)} correctable and "
        f"{sets.count_two} one-error sector syndromes, tables in {time.time() - start:.1f} s")
    failures = 0
    one_byte_lines = 1 + 64 * 255
    two_byte_lines = one_byte_lines + 64 * 63 // 2 * 255 * 255

    # Sector lines and sector-poisoned lines read through the full-line decoder
    offsets = [("sector line", tables.constant)]
    offsets += [(f"sector line poisoned in sectors {subset:04b}", tables.constant ^ sector_poison_dev89(subset))
                for subset in range(1, 16) if scope != "fast" or subset in (0b0001, 0b1111)]
    for name, offset in offsets:
        hits = full_view(tables, offset)
        failures += len(hits)
        say(f"search: {name}, full-line decode: {two_byte_lines} lines, 1 + 80 x 255 errors each, "
            f"{len(hits)} zero or correctable{' (search stopped)' if len(hits) >= 1000 else ''}")
        for pair in sorted(hits)[:5]:
            say(f"search:   {describe(tables, pair)}")

    # Full-line lines and poisoned ones read through the sector decoder
    firsts = None
    if scope == "quick":
        firsts = [0] + list(range(1, tables.start[1]))
    if scope == "fast":
        firsts = [0]
    for name, offset in (("full-line line", tables.constant), ("full-line line poisoned", tables.constant ^ m.FULL_POISON)):
        hits, lines, worst, device_lines = sector_view(tables, sets, cosets, offset, firsts)
        failures += len(hits)
        say(f"search: {name}, sector decode: {lines} lines, 1 + 80 x 255 errors each, "
            f"{len(hits)} zero or correctable{' (search stopped)' if len(hits) >= 1000 else ''}")
        for pair in hits[:5]:
            say(f"search:   {describe(tables, pair)}")
        if worst[1] is None:
            say(f"search: {name}, sector decode: no single-device error value makes any line correctable")
        else:
            device, first, second = worst[1]
            say(f"search: {name}, sector decode: {device_lines} line and device pairs where some of the 2^64 "
                f"device error values give a correctable line, at most {worst[0]} values "
                f"(device {device}, {describe(tables, (first, second))})")
    if scope == "full":
        failures += sampled(20000, 2026, say)
    say(f"search: done in {time.time() - start:.0f} s, {failures} failing lines")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--coset", default=f"{m.SECTOR_COSET:x}", help="sector coset constant in hex")
    parser.add_argument("--scope", choices=("full", "quick", "fast"), default="full")
    arguments = parser.parse_args()
    failures = run(int(arguments.coset, 16), arguments.scope)
    print("SEARCH PASS" if failures == 0 else "SEARCH FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
