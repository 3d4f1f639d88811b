#!/usr/bin/env python3
"""Mean time between upsets of every synchronizer of the final layout."""

import argparse
import collections
import hashlib
import json
import math
import re
import sys
from pathlib import Path

YEAR = 365.25 * 24 * 3600
SYNCHRONIZER_CLOCKS = ("adc_clk", "dsp_clk", "axi_clk")
PERIOD_MATCH_PS = 0.05
HALF_PERIOD_TOLERANCE = 0.02

# Rates of change at the first stage, per bit
RESET_RATE = 1e3                 # resets per second, far above any use
SCAN_RATE = 0.0                  # scan_en is held low in functional operation


def input_rates(frequencies):
    """Rates in 1/s of the inputs that follow a clock, from the clock frequencies in Hz."""
    return {
        "counter": frequencies["adc_clk"],             # each Gray counter bit moves at most once per adc_clk cycle
        "fifo word": frequencies["adc_clk"] / 2,       # CIC output, one word every second adc_clk cycle
        "bridge flag": 2 * frequencies["axi_clk"] / 8,  # req and ack rise and fall once per access of 8 axi_clk cycles or more
    }


# Synchronizer groups: label, chain kind, owner pattern, event at the first stage, rate per bit
GROUPS = [
    ("Counter capture", "counter capture", r"^u_counter_capture_", "D", "counter"),
    ("FIFO write pointer", "sync_bit", r"u_write_pointer_sync$", "D", "write pointer"),
    ("FIFO read pointer", "sync_bit", r"u_read_pointer_sync$", "D", "read pointer"),
    ("FIFO reset handshake", "sync_bit", r"^u_sample_fifo\.u_(reader_request|writer_request|writer_acknowledge)_sync$",
     "D", "reset flag"),
    ("Bridge request", "sync_bit", r"^u_access_bridge\.u_req_sync$", "D", "bridge flag"),
    ("Bridge acknowledge", "sync_bit", r"^u_access_bridge\.u_ack_sync$", "D", "bridge flag"),
    ("Bridge reset phase", "sync_bit", r"^u_access_bridge\.u_(axi_flag|adc_flag|adc_cause)_sync$", "D",
     "reset flag"),
    ("Reset release", "reset release", r"_reset_sync$", "SETN", "reset"),
    ("Reset assertion", "reset assertion", r"_reset_sync$", "D", "reset"),
    ("Scan enable", "sync_bit", r"u_scan_en_sync$", "D", "scan"),
]


class SummaryError(RuntimeError):
    pass


def gray_shares(width):
    """Share of the pointer's steps at which each Gray bit moves."""
    steps = 1 << width
    codes = [i ^ (i >> 1) for i in range(steps)]
    return [sum((codes[i] ^ codes[(i + 1) % steps]) >> bit & 1 for i in range(steps)) / steps
            for bit in range(width)]


def json_documents(path):
    text = path.read_text()
    decoder = json.JSONDecoder()
    position, documents = 0, []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            return documents
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise SummaryError(f"{path}: unparsed report at character {position}: {error}")
        documents.append(document)


def read_paths(path, frequencies):
    """Setup check of each stage-to-stage path, in ps, by launch and capture instance."""
    if not path.exists():
        raise SummaryError(f"missing {path}")
    paths = {}
    for document in json_documents(path):
        checks = document.get("checks", [])
        if len(checks) != 1:
            raise SummaryError(f"{path}: a report holds {len(checks)} paths instead of one")
        check = checks[0]
        launch = check["startpoint"].rsplit("/", 1)[0]
        capture = check["endpoint"].rsplit("/", 1)[0]
        if check["target_clock"] not in frequencies:
            raise SummaryError(f"{path}: {check['endpoint']} is captured by {check['target_clock']}")
        ps = lambda seconds: seconds * 1e12
        clock_pin = ps(check["source_clock_path"][-1]["arrival"])
        output = ps(check["source_path"][0]["arrival"])
        capture_clock = ps(check["target_clock_path"][-1]["arrival"])
        paths[(launch, capture)] = {
            "clock": check["target_clock"], "slack": ps(check["slack"]),
            "clock_to_output": output - clock_pin, "path": ps(check["data_arrival_time"]) - output,
            "setup": ps(check["margin"]), "launch_edge": clock_pin, "capture_edge": capture_clock,
            "crpr": ps(check.get("crpr", 0.0)), "launch_clock_edge": check["source_clock_edge"],
            "target_clock_edge": check["target_clock_edge"], "port_edge": ps(check["source_clock_path"][0]["arrival"]),
            # every pair launches inside one period and captures on the next rising edge
            "uncertainty": 1e12 / frequencies[check["target_clock"]] + capture_clock + ps(check.get("crpr", 0.0))
                           - ps(check["margin"]) - ps(check["required_time"]),
            "cells": [p["cell"] for p in check["source_path"][1:-1] if p["pin"].endswith("/Y")],
        }
    return paths


def read_signoff(path):
    """Worst setup slack in ps by endpoint and startpoint, and clock periods in ps, from the sign-off's timing facts."""
    slacks = {}
    periods = {}
    if path is None:
        return slacks, periods
    if not path.exists():
        raise SummaryError(f"missing {path}")
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1:3] == ["max", "setup"] and len(fields) >= 7:
            slacks[(fields[6].rsplit("/", 1)[0], fields[5].rsplit("/", 1)[0])] = float(fields[4]) * 1e3
        elif fields[:3] == ["sdc", "create_clock", "-name"] and len(fields) >= 6 and fields[4] == "-period":
            periods[fields[3]] = float(fields[5]) * 1e3
    return slacks, periods


def read_constrained_periods(path):
    """Clock periods in ps of the constraints that the resolve step timed the layout with."""
    if not path.exists():
        raise SummaryError(f"missing {path} (run resolve_paths.tcl)")
    periods = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            periods[fields[0]] = float(fields[1])
    return periods


def period_lines(periods_ps, sources):
    """PASS or FAIL line for each clock period of the level against each source that times the layout."""
    lines = []
    for label, found in sources:
        for clock, period in periods_ps.items():
            if clock not in found:
                lines.append(f"FAIL metastability {clock} period: none in {label}")
            elif abs(found[clock] - period) > PERIOD_MATCH_PS:
                lines.append(f"FAIL metastability {clock} period: {period:.1f} ps in the level's design file, "
                             f"{found[clock]:.1f} ps in {label}")
            else:
                lines.append(f"PASS metastability {clock} period: {period:.1f} ps, as in {label}")
    return lines


def half_period_line(groups, period_ps):
    """The counter capture's first stage launches on the falling adc_clk edge, half a period before capture."""
    group = next(g for g in groups if g["label"] == "Counter capture")
    first_hops = [b["paths"][0] for b in group["bits_detail"]]
    rising = sorted(p["port_edge"] for g in groups for b in g["bits_detail"] for p in b["paths"]
                    if p["clock"] == "adc_clk" and p["launch_clock_edge"] == "rise")
    wrong = [p for p in first_hops if p["launch_clock_edge"] != "fall" or p["target_clock_edge"] != "rise"]
    if not rising or wrong:
        return (f"FAIL metastability counter capture first hop: {len(wrong)} of {len(first_hops)} paths not from a "
                f"falling to a rising adc_clk edge, {len(rising)} rising launches to compare with")
    offsets = [p["port_edge"] - rising[len(rising) // 2] for p in first_hops]
    low, high = min(offsets), max(offsets)
    ok = all(abs(offset - period_ps / 2) <= HALF_PERIOD_TOLERANCE * period_ps for offset in offsets)
    return (f"{'PASS' if ok else 'FAIL'} metastability counter capture first hop: {len(first_hops)} paths launch on "
            f"the falling adc_clk edge {low:.1f} to {high:.1f} ps after the rising one, half of the {period_ps:.1f} ps "
            f"period is {period_ps / 2:.1f} ps")


def read_cell(out, cell, event, substitutes=None):
    """Regeneration constant and window of each edge, in ps."""
    cell = (substitutes or {}).get(cell, cell)
    edges = {}
    for edge in (("rise",) if event == "SETN" else ("rise", "fall")):
        name = f"{cell}_ss_{edge}" if event == "D" else f"{cell}_ss_{event}_{edge}"
        path = out / name / "result.json"
        if not path.exists():
            raise SummaryError(f"missing {path} (run flop_meta.py --cell {cell}"
                               f"{' --pin SETN' if event == 'SETN' else ''} --corner ss)")
        result = json.loads(path.read_text())
        tau = result["growth"]["tau"]
        offset, delay = result["fit"]["capture"]["deepest"]
        window = 2 * offset * math.exp((delay - result["nominal_tcq"]) / tau)
        edges[edge] = {"tau_ps": tau * 1e12, "t_w_ps": window * 1e12, "log": str(path.parent),
                       "nominal_tcq_ps": result["nominal_tcq"] * 1e12,
                       "fit_range": result["fit"]["capture"]["range"],
                       "fit_points": result["fit"]["capture"]["points"]}
    return edges


def bit_rate(rule, chain, widths, rates):
    if rule == "counter":
        return rates["counter"]
    if rule in ("write pointer", "read pointer"):
        bit = int(re.search(r"g_pointer_sync\[(\d+)\]", chain["owner"]).group(1))
        return rates["fifo word"] * gray_shares(widths[rule])[bit]
    if rule == "bridge flag":
        return rates["bridge flag"]
    if rule == "reset flag":
        return 2 * RESET_RATE
    if rule == "reset":
        return RESET_RATE
    return SCAN_RATE


def duration(seconds):
    if math.isinf(seconds) or seconds > 1e300:
        return "never"
    if seconds > YEAR:
        return f"{seconds / YEAR:.3g} years"
    if seconds > 86400:
        return f"{seconds / 86400:.3g} days"
    return f"{seconds:.3g} s"


def digest(path):
    return hashlib.md5(Path(path).read_bytes()).hexdigest() if Path(path).exists() else "missing"


def summarize(out, signoff, frequencies, substitutes=None):
    chains_path = out / "chains.json"
    if not chains_path.exists():
        raise SummaryError(f"missing {chains_path} (run synchronizers.py)")
    chains = json.loads(chains_path.read_text())
    paths = read_paths(out / "paths.json", frequencies)
    rates = input_rates(frequencies)
    widths = {"write pointer": sum("u_write_pointer_sync" in c["owner"] for c in chains),
              "read pointer": sum("u_read_pointer_sync" in c["owner"] for c in chains)}

    cells = {}
    groups = []
    claimed = set()
    for label, kind, pattern, event, rule in GROUPS:
        members = [c for c in chains if c["kind"] == kind and re.search(pattern, c["owner"])]
        if not members:
            raise SummaryError(f"{label}: no chain in {chains_path}")
        bits = []
        for chain in members:
            claimed.add(id(chain))
            stages = chain["stages"]
            first = stages[0]["master"]
            key = (first, event)
            if key not in cells:
                cells[key] = read_cell(out, first, event, substitutes)
            later = []
            for index, (launch, capture) in enumerate(zip(stages, stages[1:])):
                pair = (launch["instance"], capture["instance"])
                if pair not in paths:
                    raise SummaryError(f"no timing path {pair[0]} -> {pair[1]} in {out / 'paths.json'}")
                path = dict(paths[pair])
                path["signoff_slack"] = signoff.get(pair)
                if index:
                    # a later stage resolves with its own constant, the slower edge taken
                    stage_key = (launch["master"], "D")
                    if stage_key not in cells:
                        cells[stage_key] = read_cell(out, launch["master"], "D", substitutes)
                    path["tau_ps"] = max(e["tau_ps"] for e in cells[stage_key].values())
                later.append(path)
            clock = later[0]["clock"]
            if clock not in frequencies or any(p["clock"] != clock for p in later):
                raise SummaryError(f"{chain['owner']}: stages on clocks {[p['clock'] for p in later]}")
            frequency = frequencies[clock]
            rate = bit_rate(rule, chain, widths, rates)
            edges = cells[key]
            upset = 0.0
            for edge in edges.values():
                exponent = later[0]["slack"] / edge["tau_ps"] + sum(p["slack"] / p["tau_ps"] for p in later[1:])
                upset += rate / len(edges) * edge["t_w_ps"] * 1e-12 * frequency * math.exp(-exponent)
            bits.append({"owner": chain["owner"], "tag": chain["tag"], "first": first,
                         "masters": [s["master"] for s in stages], "clock": clock, "rate": rate,
                         "resolve_ps": [p["slack"] for p in later], "paths": later, "upset_rate": upset})
        total = sum(b["upset_rate"] for b in bits)
        worst = min(bits, key=lambda b: sum(b["resolve_ps"]))
        groups.append({"label": label, "event": event, "bits": len(bits),
                       "cells": sorted({b["first"] for b in bits}), "clocks": sorted({b["clock"] for b in bits}),
                       "rate_per_bit": sorted({b["rate"] for b in bits}), "total_rate": sum(b["rate"] for b in bits),
                       "resolve_min_ps": [min(b["resolve_ps"][i] for b in bits) for i in range(len(worst["resolve_ps"]))],
                       "upset_rate": total, "mtbu_s": 1 / total if total > 0 else math.inf,
                       "worst": worst, "bits_detail": bits})
    unclaimed = [c["owner"] for c in chains if id(c) not in claimed]
    if unclaimed:
        raise SummaryError(f"chains in no group: {unclaimed}")
    return groups, cells


def report(groups, cells, inputs, block_rate, periods_ps):
    lines = ["# Synchronizer upset rates, SS 0.63 V 100 C", "",
             "Clock periods: " + ", ".join(f"{name} {period:.1f} ps" for name, period in periods_ps.items()), ""]
    lines += ["| cell | event | edge | tau (ps) | T_W (ps) | t_cq sim (ps) | fit range (s) | points | log |",
              "| --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for (cell, event), edges in sorted(cells.items()):
        for edge, e in edges.items():
            lines.append(f"| {cell} | {event} | {edge} | {e['tau_ps']:.2f} | {e['t_w_ps']:.3g} | "
                         f"{e['nominal_tcq_ps']:.1f} | {e['fit_range'][0]:.1e} to {e['fit_range'][1]:.1e} | "
                         f"{e['fit_points']} | {e['log']} |")
    lines += ["", "| synchronizer | bits | first stage | clock | rate per bit (1/s) | resolve, worst bit (ps) | "
              "UR (1/s) | MTBU |", "| --- | --- | --- | --- | --- | --- | --- | --- |"]
    for g in groups:
        rates = ", ".join(f"{r:.3g}" for r in g["rate_per_bit"])
        resolve = " + ".join(f"{t:.1f}" for t in g["resolve_min_ps"])
        lines.append(f"| {g['label']} | {g['bits']} | {', '.join(g['cells'])} | {', '.join(g['clocks'])} | "
                     f"{rates} | {resolve} | {g['upset_rate']:.3g} | {duration(g['mtbu_s'])} |")
    lines.append(f"| Block | {sum(g['bits'] for g in groups)} | | | | | {block_rate:.3g} | "
                 f"{duration(1 / block_rate if block_rate > 0 else math.inf)} |")
    lines += ["", "Worst path of each group (ps): launch clock at CLK, clock to QN, path to D, setup, capture clock "
              "at CLK, pessimism removed, uncertainty, slack here and in the sign-off facts.", "",
              "| synchronizer | stage | launch | t_cq | path | setup | capture | crpr | uncertainty | slack | "
              "sign-off | cells on path |", "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for g in groups:
        for index, p in enumerate(g["worst"]["paths"]):
            signoff = f"{p['signoff_slack']:.1f}" if p["signoff_slack"] is not None else "n/a"
            lines.append(f"| {g['label']} ({g['worst']['owner']} {g['worst']['tag']}) | {index + 1} to {index + 2} | "
                         f"{p['launch_edge']:.1f} | {p['clock_to_output']:.1f} | {p['path']:.1f} | {p['setup']:.1f} | "
                         f"{p['capture_edge']:.1f} | {p['crpr']:.1f} | {p['uncertainty']:.1f} | {p['slack']:.1f} | "
                         f"{signoff} | {' '.join(p['cells'])} |")
    differences = [abs(p["slack"] - p["signoff_slack"]) for g in groups for b in g["bits_detail"]
                   for p in b["paths"] if p["signoff_slack"] is not None]
    if differences:
        lines += ["", f"Slack against the sign-off facts: {len(differences)} paths, largest difference "
                  f"{max(differences):.1f} ps, mean {sum(differences) / len(differences):.1f} ps."]
    lines += ["", "Inputs (md5): " + ", ".join(f"{k} {v}" for k, v in inputs.items())]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/metastability"))
    parser.add_argument("--signoff", default="build/signoff/rancagua_adc/timing/func/SS/sta.tsv",
                        help="sign-off timing facts to compare the slacks with (empty: none)")
    parser.add_argument("--netlist", type=Path, default=Path("build/rancagua_adc/rancagua_adc.v"))
    parser.add_argument("--substitute", nargs="+", default=[], metavar="PLACED=MEASURED",
                        help="take the constants of another measured cell at the placed cell's resolve times")
    parser.add_argument("--tag", default="", help="suffix of the output files")
    parser.add_argument("--min-years", type=float,
                        help="fail when the block or any group holds less than this between upsets")
    parser.add_argument("--clock", nargs=2, action="append", required=True, metavar=("NAME", "PERIOD_NS"),
                        help="period of a synchronizer clock from the level's design file")
    args = parser.parse_args()
    signoff = Path(args.signoff) if args.signoff else None

    substitutes = dict(item.split("=", 1) for item in args.substitute)
    try:
        periods_ps = {name: 1e3 * float(period) for name, period in args.clock}
        missing = [name for name in SYNCHRONIZER_CLOCKS if name not in periods_ps]
        if missing:
            raise SummaryError(f"no period given for {', '.join(missing)}")
        frequencies = {name: 1e12 / period for name, period in periods_ps.items()}
        signoff_slacks, signoff_periods = read_signoff(signoff)
        sources = [(f"the constraints of the resolve step ({args.out / 'clocks.tsv'})",
                    read_constrained_periods(args.out / "clocks.tsv"))]
        if signoff:
            sources.append((f"the sign-off timing facts ({signoff})", signoff_periods))
        groups, cells = summarize(args.out, signoff_slacks, frequencies, substitutes)
    except (SummaryError, KeyError, ValueError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    # A wrong period moves every rate and resolve time, so it is judged ahead of the upset rates
    checks = period_lines(periods_ps, sources) + [half_period_line(groups, periods_ps["adc_clk"])]
    inputs = {str(p): digest(p) for p in (args.netlist, args.out / "paths.json", signoff) if p}
    block_rate = sum(g["upset_rate"] for g in groups)
    block_mtbu = 1 / block_rate if block_rate > 0 else math.inf
    text = report(groups, cells, inputs, block_rate, periods_ps)
    if substitutes:
        text += "\nConstants substituted at the placed resolve times: " + ", ".join(
            f"{placed} as {measured}" for placed, measured in substitutes.items()) + "\n"
    suffix = f"_{args.tag}" if args.tag else ""
    (args.out / f"upset_rate{suffix}.md").write_text(text)
    serial = {"groups": [{k: v for k, v in g.items() if k != "bits_detail"} for g in groups],
              "cells": {f"{cell} {event}": edges for (cell, event), edges in cells.items()},
              "block": {"upset_rate": block_rate, "mtbu_s": block_mtbu}, "inputs": inputs}
    (args.out / f"summary{suffix}.json").write_text(json.dumps(serial, indent=1, default=str))
    print(text)
    print("\n".join(checks))
    periods_wrong = any(line.startswith("FAIL") for line in checks)
    if args.min_years is None:
        return 1 if periods_wrong else 0

    # Limit on every group and on the whole block
    limit = args.min_years * YEAR
    short = [(g["label"], g["mtbu_s"]) for g in groups if g["mtbu_s"] < limit]
    if block_mtbu < limit:
        short.append(("block", block_mtbu))
    for label, mtbu in short:
        print(f"FAIL metastability: {label} holds {duration(mtbu)} between upsets, "
              f"below {args.min_years:g} years")
    if periods_wrong:
        print("FAIL metastability: the periods above do not hold for this layout")
    if short or periods_wrong:
        return 1
    worst = min(groups, key=lambda g: g["mtbu_s"])
    print(f"PASS metastability: block {duration(block_mtbu)} between upsets, worst group {worst['label']} "
          f"{duration(worst['mtbu_s'])}, limit {args.min_years:g} years")
    return 0


if __name__ == "__main__":
    sys.exit(main())
