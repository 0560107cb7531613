#!/usr/bin/env python3
# Device errors that make poison correctable

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import darwen_model as m  # noqa: E402

# Weakest alias that the full-line poison value may have
MIN_ALIAS_BITS = 26
SEARCH_SEED = 2026
SEARCH_TRIES = 2000
DEVICES = range(10)
ZERO_COSET = [[0] * 4 for _ in range(4)]


def log(text):
    print(text, flush=True)


# GF(2^64) arithmetic on the full-line polynomial

def gf64_mul(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        right >>= 1
        left = m.gf64_mul_x(left)
    return product


def gf64_inverse(value):
    result = 1
    power = value
    exponent = (1 << 64) - 2
    while exponent:
        if exponent & 1:
            result = gf64_mul(result, power)
        power = gf64_mul(power, power)
        exponent >>= 1
    return result


def column(device):
    """Syndrome (S_P, S_Q) of error value 1 on one device."""
    if device < 8:
        return 1, m.gf64_mul_alpha_power(1, device)
    return (1, 0) if device == 8 else (0, 1)


def full_aliases(e64):
    """Return (device, target, value) for every error of one device that moves poison onto a correctable syndrome."""

    # Solve E + x*u_d = y*u_t and a^8*E + x*v_d = y*v_t for x and y
    poison_p, poison_q = e64, m.gf64_mul_alpha_power(e64, 8)
    aliases = []
    for device in DEVICES:
        u_d, v_d = column(device)
        for target in DEVICES:
            if target == device:
                continue
            u_t, v_t = column(target)
            determinant = gf64_mul(u_d, v_t) ^ gf64_mul(v_d, u_t)
            value = gf64_mul(gf64_mul(poison_p, v_t) ^ gf64_mul(poison_q, u_t), gf64_inverse(determinant))
            aliases.append((device, target, value))
    return aliases


def alias_shape(value):
    """Return bits set, bytes touched and DQ pins touched of one device symbol."""
    bits = bin(value).count("1")
    byte_count = sum(1 for index in range(8) if (value >> (8 * index)) & 0xFF)
    pins = sum(1 for pin in range(4) if any((value >> (4 * beat + pin)) & 1 for beat in range(16)))
    return bits, byte_count, pins


def weakest(aliases):
    return min((alias_shape(value) + (device, target, value) for device, target, value in aliases),
               key=lambda item: (item[1], item[0]))


def search():
    """Return the first value from the seeded generator whose every alias is dense."""
    rng = random.Random(SEARCH_SEED)
    for attempt in range(SEARCH_TRIES):
        candidate = rng.getrandbits(64)
        bits, byte_count, pins, *_ = weakest(full_aliases(candidate))
        if byte_count == 8 and pins == 4 and bits >= MIN_ALIAS_BITS:
            log(f"poison_distance: candidate {attempt} 64'h{candidate:016X}, weakest alias {bits} bits")
            return candidate
    raise SystemExit(f"poison_distance: no candidate in {SEARCH_TRIES} met {MIN_ALIAS_BITS} bits")


def check_full(e64, lines):
    """Check every alias of e64 against the model and the error classes, return the fault count."""
    faults = 0
    poison = m.pq_to_dev89(e64, m.gf64_mul_alpha_power(e64, 8))
    aliases = full_aliases(e64)
    log(f"poison_distance: full-line poison 64'h{e64:016X}, {len(aliases)} aliases")

    # Each alias must really make poison correctable, in both region modes
    for data in lines:
        stored = m.make_line(data, m.full_check(data) ^ poison)
        for device, target, value in aliases:
            line = stored ^ m.device_symbol_to_line(value, device)
            for mode in (m.FULL, m.SECTOR):
                result = m.decode(line, mode)
                if result.status != m.CORRECTED or result.position != target:
                    log(f"poison_distance: alias on device {device} to {target} decodes as {result} in mode {mode}")
                    faults += 1
    log(f"poison_distance: {len(aliases)} aliases tried on {len(lines)} lines in both modes, {faults} not corrected")

    # No alias may be sparse
    bits, byte_count, pins, device, target, value = weakest(aliases)
    log(f"poison_distance: weakest alias device {device} to {target}, 64'h{value:016X}, "
        f"{bits} bits, {byte_count} of 8 bytes, {pins} of 4 pins")
    if byte_count < 8 or pins < 4 or bits < MIN_ALIAS_BITS:
        log(f"poison_distance: an alias is sparser than {MIN_ALIAS_BITS} bits over 8 bytes and 4 pins")
        faults += 1
    return faults


def check_sector():
    """Try every error of one device inside a poisoned sector, return the fault count."""

    # Sector syndromes are linear in the error, so one device's 16 bits per sector cover every value
    faults = 0
    tried = 0
    for sector in range(4):
        for device in DEVICES:
            place = [m.byte_place(16 * sector + 2 * device + half) if device < 8 else
                     m.check_place(sector, 2 * (device - 8) + half) for half in range(2)]
            bases = []
            for half, (where_device, beat) in enumerate(place):
                for bit in range(8):
                    nibble_beat = beat + (bit >> 2)
                    bases.append(m.set_nibble(0, nibble_beat, where_device, 1 << (bit & 3)))
            rows = [m.sector_syndrome(base, ZERO_COSET)[sector] for base in bases]
            for value in range(1, 1 << 16):
                syndrome = list(m.SECTOR_POISON_BYTES)
                for bit in range(16):
                    if (value >> bit) & 1:
                        syndrome = [left ^ right for left, right in zip(syndrome, rows[bit])]
                status, _, _ = m.decode_sector_one(syndrome)
                tried += 1
                if status != m.UNCORRECTABLE:
                    log(f"poison_distance: sector {sector} device {device} error 16'h{value:04X} makes poison {status}")
                    faults += 1
    log(f"poison_distance: sector poison, {tried} errors of one device in a poisoned sector, {faults} correctable")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--search", action="store_true", help="pick a full-line poison value from the seeded generator")
    parser.add_argument("--value", type=lambda text: int(text, 16), help="check this full-line value, not the model's")
    arguments = parser.parse_args()
    if arguments.search:
        search()
        return 0

    # Check the model's values
    e64 = m.E64 if arguments.value is None else arguments.value
    rng = random.Random(SEARCH_SEED)
    lines = [0, m.MASK512, rng.getrandbits(512)]
    faults = check_full(e64, lines) + check_sector()
    log(f"poison_distance: {'PASS' if faults == 0 else 'FAIL'}, {faults} faults")
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
