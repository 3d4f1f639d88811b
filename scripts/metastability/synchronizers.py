#!/usr/bin/env python3
"""Synchronizer chains of the final netlist and the cell placed at each stage."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

# Register names of each chain, as synthesis leaves them (index in the last group)
CHAINS = [
    ("counter capture", r"^(u_counter_capture_\w+)\.(count_falling|count_resolved|count_out)\[(\d+)\]\$_DFF_[NP]_$",
     ("count_falling", "count_resolved", "count_out")),
    ("sync_bit", r"^(.+)\.(stage)\[(\d+)\]\$_DFF_P_$", None),
    ("reset release", r"^(u_\w+_reset_sync)\.(hold_stage)\[(\d+)\]\$_DFF_PN1_$", None),
    ("reset assertion", r"^(u_\w+_reset_sync)\.(reset_stage)\[(\d+)\]\$_DFF_P_$", None),
]


def instances(path):
    """(master, instance name, pins) of every cell in a flat Verilog netlist."""
    text = Path(path).read_text()
    body = re.sub(r"//.*", "", text)
    found = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins))
        found.append((master, name.lstrip("\\"), {k: v.strip() for k, v in connections.items()}))
    return found


def chains(cells):
    """Chains of registers in stage order, each stage with its master and pins."""
    by_name = {name: (master, pins) for master, name, pins in cells}
    grouped = collections.defaultdict(dict)
    for master, name, pins in cells:
        for kind, pattern, order in CHAINS:
            match = re.match(pattern, name)
            if not match:
                continue
            owner, register, index = match.groups()
            if order:
                key = (kind, owner, index)
                stage = order.index(register)
            else:
                key = (kind, owner, register)
                stage = int(index)
            grouped[key][stage] = name
            break
    result = []
    for (kind, owner, tag), stages in sorted(grouped.items()):
        if sorted(stages) != list(range(len(stages))) or len(stages) < 2:
            raise ValueError(f"{kind} {owner} {tag}: stages {sorted(stages)} are not a chain")
        names = [stages[i] for i in range(len(stages))]
        result.append({"kind": kind, "owner": owner, "tag": tag,
                       "stages": [{"instance": n, "master": by_name[n][0],
                                   "clock_net": by_name[n][1].get("CLK", ""),
                                   "data_net": by_name[n][1].get("D", ""),
                                   "output_net": by_name[n][1].get("QN", "")} for n in names]})
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", type=Path, default=Path("build/rancagua_adc/rancagua_adc.v"))
    parser.add_argument("--out", type=Path, default=Path("build/metastability"))
    args = parser.parse_args()

    if not args.netlist.exists():
        print(f"FAIL missing {args.netlist}", file=sys.stderr)
        return 1
    try:
        found = chains(instances(args.netlist))
    except ValueError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    kinds = collections.Counter(chain["kind"] for chain in found)
    if any(kinds[kind] == 0 for kind, _, _ in CHAINS):
        print(f"FAIL no chain of some kind in {args.netlist}: {dict(kinds)}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "chains.json").write_text(json.dumps(found, indent=1))
    with open(args.out / "pairs.tsv", "w") as pairs:
        for chain in found:
            for launch, capture in zip(chain["stages"], chain["stages"][1:]):
                pairs.write(f"{launch['instance']}\t{capture['instance']}\n")

    # Stage masters, one line per kind of chain and stage
    table = collections.Counter()
    for chain in found:
        owner = re.sub(r"_(ia|ib|qa|qb)$", "_*", chain["owner"])
        owner = re.sub(r"g_pointer_sync\[\d+\]", "g_pointer_sync[*]", owner)
        for index, stage in enumerate(chain["stages"]):
            table[(chain["kind"], owner, index, stage["master"])] += 1
    for (kind, owner, index, master), count in sorted(table.items()):
        print(f"{kind:16s} {owner:58s} stage {index}  {master:26s} {count:4d}")
    # Cells to measure: a data edge at the first stage and at every stage that still resolves,
    # the release of the set at the first reset release stage
    data = {chain["stages"][0]["master"] for chain in found if chain["kind"] != "reset release"}
    data |= {stage["master"] for chain in found for stage in chain["stages"][1:-1]}
    release = {chain["stages"][0]["master"] for chain in found if chain["kind"] == "reset release"}
    (args.out / "first_stages.txt").write_text(" ".join(sorted(data)) + "\n")
    (args.out / "release_stages.txt").write_text(" ".join(sorted(release)) + "\n")
    print("data edge: " + " ".join(sorted(data)))
    print("set release: " + " ".join(sorted(release)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
