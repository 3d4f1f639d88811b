#!/usr/bin/env python3
"""Upset rate of the two-flop capture path from the measured flop constants."""

import argparse
import bisect
import gzip
import json
import math
import os
import re
import sys
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = {
    "ss": ("asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib", "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"),
    "tt": ("asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib", "asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz"),
}

PERIOD = 1 / 1.2e9
COUNTERS = 60
TRANSITIONS_PER_SAMPLE = 7
EVENT_RATE = COUNTERS * TRANSITIONS_PER_SAMPLE * 1.2e9
FANOUT = 4
SLEW = 20.0
YEAR = 365.25 * 24 * 3600


# liberty reader

def parse_groups(text):
    """Nested (kind, argument, attributes, children) tuples of a Liberty file."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = ("root", "", {}, [])
    stack = [root]
    for statement, delimiter in re.findall(r'((?:[^{};"]|"[^"]*")*)([{};])', text):
        statement = statement.strip()
        if delimiter == "{":
            # some kit files leave out the semicolon before a group
            match = re.search(r"(\w+)\s*\(([^()]*)\)$", statement)
            for line in statement[:match.start()].splitlines():
                if ":" in line:
                    name, value = line.split(":", 1)
                    stack[-1][2][name.strip()] = value.strip().strip('"')
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif delimiter == "}":
            stack.pop()
        elif ":" in statement:
            name, value = statement.split(":", 1)
            stack[-1][2][name.strip()] = value.strip().strip('"')
        elif statement:
            match = re.match(r"(\w+)\s*\((.*)\)$", statement, re.S)
            if match:
                stack[-1][2][match.group(1)] = match.group(2)
    return root


def read_liberty(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        library = parse_groups(handle.read())[3][0]
    return {group[1]: group for group in library[3] if group[0] == "cell"}


def numbers(text):
    return [float(x) for x in re.findall(r"[-+0-9.eE]+", text)]


def children(group, kind, name=None):
    return [g for g in group[3] if g[0] == kind and (name is None or g[1] == name)]


def table(cell, pin, timing_type, kind):
    for timing in children(children(cell, "pin", pin)[0], "timing"):
        if timing[2].get("timing_type") == timing_type and kind in [g[0] for g in timing[3]]:
            data = next(g for g in timing[3] if g[0] == kind)
            rows = numbers(data[2]["index_1"])
            columns = numbers(data[2]["index_2"])
            values = numbers(data[2]["values"])
            grid = [values[i * len(columns):(i + 1) * len(columns)] for i in range(len(rows))]
            return rows, columns, grid
    raise KeyError(f"{cell[1]}/{pin} {timing_type} {kind}")


def lookup(rows, columns, grid, row, column):
    def bracket(axis, value):
        i = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
        return i, (value - axis[i]) / (axis[i + 1] - axis[i])
    i, u = bracket(rows, row)
    j, v = bracket(columns, column)
    return ((1 - u) * (1 - v) * grid[i][j] + u * (1 - v) * grid[i + 1][j]
            + (1 - u) * v * grid[i][j + 1] + u * v * grid[i + 1][j + 1])


def budget(corner):
    sequential, buffers = LIBS[corner]
    seq = read_liberty(LIB_DIR / sequential)
    inverter = read_liberty(LIB_DIR / buffers)["INVx1_ASAP7_75t_SL"]
    load = FANOUT * float(children(inverter, "pin", "A")[0][2]["capacitance"])

    launch = seq["DFFLQNx1_ASAP7_75t_SL"]
    capture = seq["DFFHQNx1_ASAP7_75t_SL"]
    delay, slew = {}, {}
    for kind, transition in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
        delay[kind] = lookup(*table(launch, "QN", "falling_edge", kind), SLEW, load)
        slew[kind] = lookup(*table(launch, "QN", "falling_edge", transition), SLEW, load)
    setup = {
        "rise": lookup(*table(capture, "D", "setup_rising", "rise_constraint"), slew["cell_rise"], SLEW),
        "fall": lookup(*table(capture, "D", "setup_rising", "fall_constraint"), slew["cell_fall"], SLEW),
    }
    clock_to_output = max(delay.values())
    setup_time = max(setup.values())
    return {"load_ff": load, "delay_ps": delay, "slew_ps": slew, "setup_ps": setup,
            "tcq_ps": clock_to_output, "setup_time_ps": setup_time,
            "t_res_ps": PERIOD * 1e12 / 2 - clock_to_output - setup_time}


# upset rate

def window(result, tau):
    """T_W for both sides of the balance point, referred to the nominal clock-to-output.

    The line of slope tau goes through the deepest capture point of the fit
    range, because the tail beyond it follows the regeneration constant.
    """
    offset, delay = result["fit"]["capture"]["deepest"]
    return 2 * offset * math.exp((delay - result["nominal_tcq"]) / tau)


def slope_window(result):
    capture = result["fit"]["capture"]
    return 2 * math.exp((capture["intercept"] - result["nominal_tcq"]) / capture["tau"])


def upset_rate(edges, t_res):
    return sum(EVENT_RATE / 2 * e["t_w_ps"] / (PERIOD * 1e12) * math.exp(-t_res / e["tau_ps"])
               for e in edges.values())


def report(rows):
    lines = ["| corner | D edge | tau_C growth (ps) | T_W (ps) | tau_C slope (ps) | T_W slope (ps) | tau miss side (ps) | dt0 (ps) | t_cq sim (ps) | fit range (s) | points | max residual (ps) |",
             "| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for row in rows:
        for edge, e in row["edges"].items():
            miss = f"{e['tau_miss_ps']:.2f}" if e["tau_miss_ps"] else "n/a"
            lines.append(f"| {row['corner']} | {edge} | {e['tau_ps']:.2f} | {e['t_w_ps']:.3g} | "
                         f"{e['tau_slope_ps']:.2f} | {e['t_w_slope_ps']:.3g} | {miss} | "
                         f"{e['balance_ps']:.4f} | {e['nominal_tcq_ps']:.1f} | "
                         f"{e['range'][0]:.0e} to {e['range'][1]:.0e} | {e['fit_points']} | "
                         f"{e['residual_ps']:.2f} |")
    lines += ["", "| corner | t_cq lib (ps) | t_su lib (ps) | t_res (ps) | UR (1/s) | MTBU | MTBU, tau_C +5% | MTBU, t_cq from sim | MTBU, slope fit |",
              "| --- | --- | --- | --- | --- | --- | --- | --- | --- |"]
    for row in rows:
        b = row["budget"]
        lines.append(f"| {row['corner']} | {b['tcq_ps']:.1f} | {b['setup_time_ps']:.1f} | "
                     f"{b['t_res_ps']:.1f} | {row['upset_rate']:.3g} | {duration(row['mtbu_s'])} | "
                     f"{duration(row['mtbu_slow_tau_s'])} | {duration(row['mtbu_sim_tcq_s'])} | "
                     f"{duration(row['mtbu_slope_s'])} |")
    return "\n".join(lines) + "\n"


def duration(seconds):
    if seconds > YEAR:
        return f"{seconds / YEAR:.3g} years"
    if seconds > 86400:
        return f"{seconds / 86400:.3g} days"
    return f"{seconds:.3g} s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=Path("build/metastability"))
    parser.add_argument("--cell", default="DFFLQNx1_ASAP7_75t_SL")
    parser.add_argument("--corner", nargs="+", default=["ss", "tt"], choices=sorted(LIBS))
    args = parser.parse_args()

    rows = []
    for corner in args.corner:
        times = budget(corner)
        edges = {}
        for edge in ("rise", "fall"):
            path = args.out / f"{args.cell}_{corner}_{edge}" / "result.json"
            if not path.exists():
                print(f"FAIL missing {path}", file=sys.stderr)
                return 1
            result = json.loads(path.read_text())
            tau = result["growth"]["tau"]
            capture = result["fit"]["capture"]
            edges[edge] = {"tau_ps": tau * 1e12, "t_w_ps": window(result, tau) * 1e12,
                           "tau_slope_ps": capture["tau"] * 1e12,
                           "t_w_slope_ps": slope_window(result) * 1e12,
                           "tau_miss_ps": result["fit"]["miss"].get("tau", 0) * 1e12,
                           "nominal_tcq_ps": result["nominal_tcq"] * 1e12,
                           "balance_ps": result["balance"] * 1e12,
                           "residual_ps": capture["max_residual"] * 1e12,
                           "fit_points": capture["points"], "range": capture["range"],
                           "anchor_excess_ps": (capture["deepest"][1] - result["nominal_tcq"]) * 1e12}
        t_res = times["t_res_ps"]
        rate = upset_rate(edges, t_res)
        slow = {k: dict(e, tau_ps=1.05 * e["tau_ps"],
                        t_w_ps=e["t_w_ps"] * math.exp(e["anchor_excess_ps"] / (1.05 * e["tau_ps"])
                                                      - e["anchor_excess_ps"] / e["tau_ps"]))
                for k, e in edges.items()}
        slope = {k: dict(e, tau_ps=e["tau_slope_ps"], t_w_ps=e["t_w_slope_ps"]) for k, e in edges.items()}
        sim_tcq = max(e["nominal_tcq_ps"] for e in edges.values())
        rate_sim = upset_rate(edges, PERIOD * 1e12 / 2 - sim_tcq - times["setup_time_ps"])
        rows.append({"corner": corner, "budget": times, "edges": edges, "upset_rate": rate,
                     "mtbu_s": 1 / rate, "mtbu_slow_tau_s": 1 / upset_rate(slow, t_res),
                     "mtbu_sim_tcq_s": 1 / rate_sim, "mtbu_slope_s": 1 / upset_rate(slope, t_res)})

    (args.out / "summary.json").write_text(json.dumps(rows, indent=1))
    (args.out / "upset_rate.md").write_text(report(rows))
    print(report(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
