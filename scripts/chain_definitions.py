#!/usr/bin/env python3
"""Scan chain definitions in STIL for the test team."""

import argparse
import os
import re
import sys
import time

SHIFT_PERIOD_NS = 10
LENGTH_SPREAD = 0.01


def report(text):
    print(f"[{time.strftime('%H:%M:%S', time.gmtime())}] chain definitions: {text}", flush=True)


def stop(text):
    print(f"FAIL chain definitions: {text}", flush=True)
    sys.exit(1)


# Read a chain file of scripts/scan_chains.tcl
def read_chains(path):
    if not os.path.exists(path):
        stop(f"{path} does not exist")
    design = None
    chains = []
    chain = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "design":
                design = words[1]
            elif words[0] == "chain":
                match = re.match(r"chain (\d+) (\S+) (\S+) length (\d+) latches (\d+) polarity ([+-])$", line.strip())
                if not match:
                    stop(f"{path}: cannot read {line.strip()}")
                chain = {"index": int(match.group(1)), "in": match.group(2), "out": match.group(3),
                         "length": int(match.group(4)), "latches": int(match.group(5)),
                         "inverted": match.group(6) == "-", "stages": []}
            elif words[0] == "end":
                chains.append(chain)
                chain = None
            elif chain is not None and words[1] in ("flop", "latch"):
                chain["stages"].append({"kind": words[1], "name": words[2], "cell": words[3], "clock": words[4],
                                        "after": words[5] == "-"})
            elif chain is not None and words[1] == "block":
                chain["stages"].append({"kind": "block", "name": words[2], "master": words[3],
                                        "inner": int(words[5]), "length": int(words[7]), "after": words[8] == "-"})
    if not chains:
        stop(f"{path} defines no chain")
    return design, chains


# Expand the chains that pass through a partition into its own cells
# A stage's polarity is that of the bit after it. A flop stores the bit at
# its scan input, which its QN output then inverts.
def expand(chain, inner_chains):
    cells, latches, clocks = [], [], set()
    for stage in chain["stages"]:
        if stage["kind"] == "flop":
            cells.append((stage["name"], not stage["after"]))
            clocks.add(stage["clock"])
        elif stage["kind"] == "latch":
            latches.append((len(cells), stage))
            clocks.add(stage["clock"])
        else:
            inner = inner_chains.get(stage["inner"])
            if inner is None or inner["length"] != stage["length"]:
                stop(f"chain {chain['index']} passes through {stage['name']} chain {stage['inner']} of length "
                     f"{stage['length']}, which the partition's chain file does not give")
            entry = stage["after"] ^ inner["inverted"]
            inner_cells, inner_latches, inner_clocks = expand(inner, {})
            cells += [(f"{stage['name']}/{name}", stored ^ entry) for name, stored in inner_cells]
            latches += [(position + len(cells) - len(inner_cells), latch) for position, latch in inner_latches]
            clocks |= inner_clocks
    return cells, latches, clocks


def quoted(name):
    return '"' + name.replace('"', '\\"') + '"'


# Write the STIL scan structures of one level
def write_stil(path, design, chains, inner_chains, clock_ports):
    lines = [
        "STIL 1.0;",
        "",
        "Header {",
        f'  Title "{design} scan chains";',
        '  Ann {* ScanCells run from scan_in to scan_out. A "!" marks a cell whose scan data is inverted with *}',
        '  Ann {* respect to the cell before it (or to ScanIn for the first cell), since each SDFH flop shifts *}',
        '  Ann {* out through its inverting QN output. Cells inside a partition are named by the partition *}',
        '  Ann {* instance, a slash and the instance name in the partition netlist. Lockup latches hold no shift *}',
        f'  Ann {{* position and are listed in annotations. Shift runs at {SHIFT_PERIOD_NS} ns with test_mode and scan_en high. *}}',
        "}",
        "",
        "Signals {",
    ]
    used = {chain["in"] for chain in chains} | {chain["out"] for chain in chains}
    lines += [f"  {quoted(name)} In;" for name in sorted(used, key=port_order) if name.startswith("scan_in")]
    lines += [f"  {quoted(name)} Out;" for name in sorted(used, key=port_order) if name.startswith("scan_out")]
    lines += [f"  {quoted(name)} In;" for name in clock_ports + ["test_mode", "scan_en"]]
    lines += ["}", "", f"ScanStructures {design} {{"]
    rows = []
    for chain in sorted(chains, key=lambda entry: entry["index"]):
        cells, latches, clocks = expand(chain, inner_chains)
        if len(cells) != chain["length"]:
            stop(f"chain {chain['index']} expands to {len(cells)} cells against its length {chain['length']}")
        # Count the partition's own lockup latches with those of the chain
        expected = chain["latches"] + sum(inner_chains[stage["inner"]]["latches"]
                                          for stage in chain["stages"] if stage["kind"] == "block")
        if len(latches) != expected:
            stop(f"chain {chain['index']} has {len(latches)} lockup latches against {expected}")
        stored_out = cells[-1][1]
        lines += [f"  ScanChain chain{chain['index']} {{",
                  f"    ScanLength {chain['length']};",
                  f"    ScanIn {quoted(chain['in'])};",
                  f"    ScanOut {quoted(chain['out'])};",
                  f"    ScanInversion {int(chain['inverted'])};",
                  f"    ScanMasterClock {' '.join(quoted(clock) for clock in sorted(clocks))};"]
        for position, latch in latches:
            lines.append(f"    Ann {{* lockup latch {latch['name']} ({latch['cell']}, {latch['clock']}) after cell {position} *}}")
        lines.append("    ScanCells")
        previous = False
        for name, stored in cells:
            lines.append(f"      {'! ' if stored != previous else ''}{quoted(name)}")
            previous = stored
        lines[-1] += ";"
        lines.append("  }")
        partitions = sorted({name.split("/")[0] for name, _ in cells if name.startswith("u_part")})
        rows.append([chain["index"], chain["in"], chain["out"], chain["length"], expected,
                     int(chain["inverted"]), " ".join(sorted(clocks)), " ".join(partitions) or "top"])
        if stored_out == chain["inverted"]:
            stop(f"chain {chain['index']}: the last cell's polarity does not give the stated inversion at {chain['out']}")
    lines += ["}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return rows


def port_order(name):
    match = re.search(r"\[(\d+)\]$", name)
    return (name.split("[")[0], int(match.group(1)) if match else -1)


def check_lengths(label, lengths, expected):
    if len(lengths) != expected:
        stop(f"{label} has {len(lengths)} chains, not {expected}")
    spread = (max(lengths) - min(lengths)) / max(lengths)
    if spread > LENGTH_SPREAD:
        stop(f"{label} chain lengths run from {min(lengths)} to {max(lengths)}, {100 * spread:.2f}% apart")
    report(f"{label}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}% apart")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="chain file of ecc_part traced from its final database")
    parser.add_argument("--block", required=True, help="chain file of darwen_ecc traced from its final database")
    parser.add_argument("--block-partition", required=True, help="partition chain file that the block's trace read")
    parser.add_argument("--out", required=True, help="folder for the STIL files and the chain tables")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Read the three chain files
    part_design, part_chains = read_chains(arguments.partition)
    block_design, block_chains = read_chains(arguments.block)
    _, traced_chains = read_chains(arguments.block_partition)
    if (part_design, block_design) != ("ecc_part", "darwen_ecc"):
        stop(f"the chain files are of {part_design} and {block_design}")
    summary = lambda chains: [(chain["index"], chain["length"], chain["inverted"]) for chain in chains]
    if summary(part_chains) != summary(traced_chains):
        stop(f"{arguments.partition} and {arguments.block_partition} give different partition chains")
    inner = {chain["index"]: chain for chain in part_chains}

    # Check the counts and lengths at each level
    check_lengths("ecc_part", [chain["length"] for chain in part_chains], 16)
    top_chains = [chain for chain in block_chains if not any(stage["kind"] == "block" for stage in chain["stages"])]
    check_lengths("darwen_ecc's own chains", [chain["length"] for chain in top_chains], 4)
    through = [chain for chain in block_chains if chain not in top_chains]
    if len(through) != 128:
        stop(f"{len(through)} block chains pass through partitions, not 128")

    # Write the definitions
    for design, chains, inner_chains, clocks in (("ecc_part", part_chains, {}, ["clk"]),
                                                 ("darwen_ecc", block_chains, inner, ["clk", "ring_clk"])):
        stil = os.path.join(arguments.out, f"{design}_chains.stil")
        rows = write_stil(stil, design, chains, inner_chains, clocks)
        table = os.path.join(arguments.out, f"{design}_chains.csv")
        with open(table, "w") as handle:
            handle.write("chain,scan_in,scan_out,length,lockup_latches,inversion,clocks,partitions\n")
            for row in rows:
                handle.write(",".join(str(value) for value in row) + "\n")
        report(f"wrote {stil} and {table}: {len(rows)} chains, {sum(row[3] for row in rows)} cells, "
               f"{sum(row[4] for row in rows)} lockup latches")
    print(f"PASS chain definitions: 16 partition chains, 4 top chains and the block's {len(block_chains)} chains", flush=True)


if __name__ == "__main__":
    main()
