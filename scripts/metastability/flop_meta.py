#!/usr/bin/env python3
"""Regeneration constant and metastability window of ASAP7 flops in ngspice."""

import argparse
import bisect
import collections
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

if not os.environ.get("PDK_ROOT"):
    sys.exit("FAIL set PDK_ROOT to the folder that holds the asap7 kit")
PDK_ROOT = Path(os.environ["PDK_ROOT"])
KIT = PDK_ROOT / "asap7"

CORNERS = {
    "ss": {"models": "7nm_SS.pm", "vdd": 0.63, "temp": 100.0, "window": 900e-12},
    "tt": {"models": "7nm_TT.pm", "vdd": 0.70, "temp": 25.0, "window": 600e-12},
}

# clock and data ramps are linear, so the 10-90 slew is 0.8 of the full ramp
SLEW = 20e-12
RAMP = SLEW / 0.8
EDGE = 200e-12
FANOUT = 4
FLOOR_OHMS = 0.01


class MeasureError(RuntimeError):
    pass


# kit netlists

def read_subckts(path):
    blocks = {}
    name = None
    for line in open(path):
        low = line.lower()
        if low.startswith(".subckt"):
            name = line.split()[1]
            blocks[name] = [line.rstrip("\n")]
        elif low.startswith(".ends"):
            if name:
                blocks[name].append(".ends")
            name = None
        elif name:
            blocks[name].append(line.rstrip("\n"))
    return blocks


def joined(block):
    """Statements of a subcircuit with continuation lines joined."""
    statements = []
    for line in block:
        if line.startswith("+") and statements:
            statements[-1] += " " + line[1:].strip()
        else:
            statements.append(line.strip())
    return statements


def cell_text(blocks, cell):
    """Kit cell with its parasitic subcircuits, rewritten for the OSDI BSIM-CMG.

    ngspice binds OSDI models only to instances whose names start with N, and
    the compiled model has no W parameter (width comes from NFIN), so devices
    are renamed and W is dropped. Layout coordinates in $X/$Y are stripped.

    The kit joins some nodes with 1e-5 ohm resistors. Where coupling capacitors
    hang on both sides of one, Newton needs tens of iterations a step (over ten
    times the run time in the scan flops), so such resistors are raised to
    FLOOR_OHMS, which moves the delays by under 1e-16 s.
    """
    if cell not in blocks:
        raise MeasureError(f"cell {cell} not found in the kit netlist")
    lines = []
    for name, block in blocks.items():
        if name != cell and not name.startswith(f"PM_{cell}%"):
            continue
        for line in block:
            line = re.sub(r"\s*\$[XY]=\S+", "", line)
            line = re.sub(r"\s+W=\S+", "", line)
            if line.strip() in ("", "+"):
                continue
            if line[:1] in "Mm":
                line = "N" + line
            fields = line.split()
            if line[:1] in "Rr" and len(fields) > 3 and float(fields[3]) < FLOOR_OHMS:
                fields[3] = f"{FLOOR_OHMS:g}"
                line = " ".join(fields)
            lines.append(line)
    return "\n".join(lines)


def pin_order(blocks, cell):
    return blocks[cell][0].split()[2:]


# master latch of the extracted cell

def transistors(statements, alias=None):
    """(kind, fins, gate, drain, source) of every transistor, nets through alias."""
    alias = alias or {}
    found = []
    for line in statements:
        if not re.match(r"^M+\d+\s", line):
            continue
        fields = line.split()
        drain, gate, source = (alias.get(node, node) for node in fields[1:4])
        fins = int(re.search(r"nfin=(\d+)", line, re.I).group(1))
        found.append((fields[5][0].lower(), fins, gate, drain, source))
    return found


def master_nodes(cell):
    """Extracted nodes of the master latch, MH and its inverse MS.

    MH is the node that a clocked device connects to the input stage of D (through
    the scan mux, where there is one), and MS is the output of the gates that MH
    drives. The rule follows the nets of the extracted netlist, whose layout
    differs from the kit's schematic in stack order and device count.
    """
    flavor = cell.rsplit("_", 1)[1]
    statements = joined(read_subckts(KIT / "netlist" / f"asap7sc7p5t_28_{flavor}.sp")[cell])
    alias, terminals = {}, collections.defaultdict(list)
    for line in statements:
        if line.startswith("x_PM_"):
            fields = line.split()
            net = fields[-1].split("%", 1)[1]
            for node in fields[2:-1]:
                alias[node] = net
                terminals[net].append(node)
    devices = transistors(statements, alias)
    supplies = {"VDD", "VSS"}

    def driven(gate):
        """Nets that both an nmos and a pmos with this gate connect to, supplies aside."""
        ends = {kind: set() for kind in "np"}
        for kind, _, g, drain, source in devices:
            if g == gate:
                ends[kind] |= {drain, source} - supplies
        return ends["n"] & ends["p"]

    clocks = driven("CLK")
    clocks |= {net for clock in clocks for net in driven(clock)}
    data_side = {end for _, _, g, d, s in devices if g == "D" for end in (d, s)} - supplies
    # through the stack of the scan mux, one device further
    data_side |= {end for _, _, g, d, s in devices if g not in clocks and {d, s} & data_side
                  for end in (d, s)} - supplies
    latch = {end for _, _, g, d, s in devices if g in clocks and {d, s} & data_side
             for end in (d, s)} - data_side - supplies
    if len(latch) != 1:
        raise MeasureError(f"{cell}: master latch node not found (candidates {sorted(latch)})")
    high = latch.pop()
    inverse = driven(high)
    if len(inverse) != 1:
        raise MeasureError(f"{cell}: inverse of the master latch node not found ({sorted(inverse)})")
    nodes = []
    for net in (high, inverse.pop()):
        candidates = [node for node in terminals.get(net, [net]) if re.match(r"N_M\d+_[ds]$", node)]
        nodes.append(f"xflop.{(candidates or [net])[0].lower()}")
    return tuple(nodes)


# testbench

def pwl(points):
    return "pwl(" + " ".join(f"{t:.17e} {v:.6g}" for t, v in points) + ")"


def falling_edge(cell):
    return re.match(r"^S?DFF?L", cell) is not None


def new_level(case):
    """QN after a capture: a D rise clears QN, a D fall or the release of the set raises it."""
    vdd = CORNERS[case["corner"]]["vdd"]
    return 0.0 if case["pin"] == "D" and case["edge"] == "rise" else vdd


def deck(case, dt):
    corner = CORNERS[case["corner"]]
    vdd = corner["vdd"]
    half = vdd / 2
    stop = EDGE + corner["window"]
    falling = falling_edge(case["cell"])
    active, idle = (0, vdd) if falling else (vdd, 0)

    # The operating point does not converge at these tolerances, so the supply
    # ramps from zero (uic) and a first clock edge loads the old value.
    clock = [(0, idle), (30e-12 - RAMP / 2, idle), (30e-12 + RAMP / 2, active),
             (100e-12 - RAMP / 2, active), (100e-12 + RAMP / 2, idle),
             (EDGE - RAMP / 2, idle), (EDGE + RAMP / 2, active)]
    t_event = EDGE + dt
    if case["pin"] == "D":
        rising = case["edge"] == "rise"
        start, end = (0.0, vdd) if rising else (vdd, 0.0)
        data = [(0, start), (t_event - RAMP / 2, start), (t_event + RAMP / 2, end)]
        sources = f"vd d 0 {pwl(data)}\nvset setn 0 {vdd}\n"
    else:
        # D is low and SETN is released, so a capture clears the flop
        release = [(0, 0.0), (t_event - RAMP / 2, 0.0), (t_event + RAMP / 2, vdd)]
        sources = f"vd d 0 0\nvset setn 0 {pwl(release)}\n"

    ports = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn",
             "SE": "0", "SI": "0", "SETN": "setn", "RESETN": "vdd"}
    unknown = [p for p in case["pins"] if p.upper() not in ports]
    if unknown:
        raise MeasureError(f"{case['cell']}: no connection for pins {unknown}")
    flop = " ".join(ports[p.upper()] for p in case["pins"])
    loads = "\n".join(f"xload{i} 0 vdd qn y{i} {case['inverter']}" for i in range(FANOUT))

    master = case["master"]
    captured = new_level(case)
    direction = "fall" if captured == 0.0 else "rise"
    clock_edge = "fall" if falling else "rise"
    extreme = "min" if captured == 0.0 else "max"
    return f"""* {case['cell']} {case['corner']} {case['pin']} {case['edge']} dt={dt:.17e}
.include {KIT / 'models' / 'ngspice' / corner['models']}
.include cells.sp
.temp {corner['temp']}
.options reltol=1e-7 abstol=1e-13 vntol=1e-10 method=gear
vdd vdd 0 pwl(0 0 10p {vdd})
vclk clk 0 {pwl(clock)}
{sources}xflop {flop} {case['cell']}
{loads}
.tran 0.5p {stop:.6e} 0 0.5p uic
.control
save clk d setn qn {" ".join(master)}
run
meas tran tcq trig v(clk) val={half} {clock_edge}=1 td={EDGE - RAMP:.6e} targ v(qn) val={half} {direction}=1 td={EDGE - RAMP:.6e}
meas tran qend find v(qn) at={stop:.6e}
meas tran qext {extreme} v(qn) from={EDGE:.6e} to={stop:.6e}
meas tran text {extreme}_at v(qn) from={EDGE:.6e} to={stop:.6e}
wrdata qn.txt v(qn)
wrdata master.txt v({master[0]}) v({master[1]})
.endc
.end
"""


def simulate(case, dt, tag):
    work = case["work"]
    path = work / f"{tag}.sp"
    path.write_text(deck(case, dt))
    env = dict(os.environ, OMP_NUM_THREADS="1")
    run = subprocess.run(["ngspice", "-b", path.name], cwd=work, env=env,
                         capture_output=True, text=True, timeout=1200)
    (work / f"{tag}.log").write_text(run.stdout + run.stderr)
    for kind in ("qn", "master"):
        if (work / f"{kind}.txt").exists():
            (work / f"{kind}.txt").replace(work / f"{tag}.{kind}")
    values = {}
    for key in ("tcq", "qend", "qext", "text"):
        match = re.search(rf"^{key}\s*=\s*(\S+)", run.stdout, re.M)
        if match:
            values[key] = float(match.group(1))
    if "qend" not in values:
        raise MeasureError(f"{tag}: simulation gave no result, see {work / (tag + '.log')}")

    vdd = CORNERS[case["corner"]]["vdd"]
    captured = new_level(case)
    if abs(values["qend"] - captured) < 0.1 * vdd:
        state = "capture"
    elif abs(values["qend"] - (vdd - captured)) < 0.1 * vdd:
        state = "miss"
    else:
        state = "unresolved"
    return {"dt": dt, "state": state, **values}


# bisection and sweep

def characterize(case):
    points = []

    def run(dt):
        point = simulate(case, dt, f"p{len(points):03d}")
        points.append(point)
        return point

    early, late = -60e-12, 60e-12
    if run(early)["state"] != "capture" or run(late)["state"] != "miss":
        raise MeasureError(f"{case['name']}: bracket [{early}, {late}] does not straddle the balance point")
    nominal = points[0]["tcq"]

    # bisection on the data arrival
    for _ in range(80):
        if late - early < 1e-17:
            break
        middle = 0.5 * (early + late)
        if middle in (early, late):
            break
        point = run(middle)
        if point["state"] == "capture":
            early = middle
        elif point["state"] == "miss":
            late = middle
        else:
            break
    else:
        raise MeasureError(f"{case['name']}: bisection did not converge")
    balance = 0.5 * (early + late)
    width = late - early

    # Half decades before the balance point, whole decades after it. The solver
    # floor lies near 1e-15 s, so a deeper sweep gives nothing.
    for step in range(9):
        offset = 10.0 ** (-11 - step / 2)
        run(balance - offset)
        if step % 2 == 0:
            run(balance + offset)

    return {"case": {k: v for k, v in case.items() if k not in ("work", "pins")},
            "balance": balance, "bracket": width, "nominal_tcq": nominal,
            "points": points}


def fit(result, shallow=1e-13, deep=1e-15):
    """Least-squares line t = a - tau ln|dt - dt0| over the log-linear range.

    Below about 1e-15 s the solver's own error is larger than the offset, so
    dt0 itself is uncertain at that level and the delays scatter. The range
    also ends at the first point whose delay does not grow.
    """
    balance = result["balance"]
    fits = {}
    for side, key, state in (("capture", "tcq", "capture"), ("miss", "text", "miss")):
        points = sorted(((abs(p["dt"] - balance), p[key] - (EDGE if key == "text" else 0.0))
                         for p in result["points"] if p["state"] == state and key in p),
                        reverse=True)
        selected = []
        for offset, delay in points:
            if offset > shallow:
                continue
            if offset < deep or (selected and delay <= selected[-1][1]):
                break
            selected.append((math.log(offset), delay))
        if len(selected) < 4:
            if side == "miss":
                fits[side] = {"error": f"{len(selected)} points"}
                continue
            raise MeasureError(f"{result['case']['name']}: only {len(selected)} {side} points "
                               "in the log-linear range")
        n = len(selected)
        mean_x = sum(x for x, _ in selected) / n
        mean_y = sum(y for _, y in selected) / n
        sxx = sum((x - mean_x) ** 2 for x, _ in selected)
        sxy = sum((x - mean_x) * (y - mean_y) for x, y in selected)
        slope = sxy / sxx
        intercept = mean_y - slope * mean_x
        residual = max(abs(y - intercept - slope * x) for x, y in selected)
        fits[side] = {"tau": -slope, "intercept": intercept, "points": n,
                      "max_residual": residual,
                      "deepest": [math.exp(selected[-1][0]), selected[-1][1]],
                      "range": [math.exp(selected[-1][0]), math.exp(selected[0][0])]}
    return fits


def waveform(path):
    """Time and value, or the difference of two values where wrdata wrote two."""
    times, values = [], []
    for line in open(path):
        fields = [float(x) for x in line.split()]
        if len(fields) >= 4:
            times.append(fields[0])
            values.append(fields[1] - fields[3])
        elif len(fields) >= 2:
            times.append(fields[0])
            values.append(fields[1])
    return times, values


def sample(times, values, t):
    i = min(max(bisect.bisect_left(times, t), 1), len(times) - 1)
    u = (t - times[i - 1]) / (times[i] - times[i - 1])
    return values[i - 1] + u * (values[i] - values[i - 1])


def growth(case, result, low=1e-3, high=0.05):
    """Regeneration time constant from the split of the two deepest runs.

    The master latches of the last capture and the last miss of the bisection
    part as exp(t / tau) while both sit at the metastable level. The output
    is a poor probe for this because the slave gain drifts while the output
    settles towards its own metastable level.
    """
    work = case["work"]
    pair = []
    for state in ("capture", "miss"):
        deepest = min((p for p in result["points"] if p["state"] == state),
                      key=lambda p: abs(p["dt"] - result["balance"]))
        tag = f"deep_{state}"
        simulate(case, deepest["dt"], tag)
        master = work / f"{tag}.master"
        if not master.exists():
            raise MeasureError(f"{case['name']}: no master latch waveform in {tag}.log")
        pair.append(waveform(master))
    (times, first), (other_times, second) = pair
    split = [(t, abs(v - sample(other_times, second, t))) for t, v in zip(times, first) if t > EDGE]
    end = next((i for i, (_, v) in enumerate(split) if v > high), None)
    if end is None:
        raise MeasureError(f"{case['name']}: the deepest runs never part by {high} V")
    start = end
    while start > 0 and split[start - 1][1] > low:
        start -= 1
    window = [(t, math.log(v)) for t, v in split[start:end + 1]]
    if len(window) < 10 or window[-1][0] - window[0][0] < 10e-12:
        raise MeasureError(f"{case['name']}: exponential split too short to fit")
    n = len(window)
    mean_t = sum(t for t, _ in window) / n
    mean_y = sum(y for _, y in window) / n
    slope = (sum((t - mean_t) * (y - mean_y) for t, y in window)
             / sum((t - mean_t) ** 2 for t, _ in window))
    residual = max(abs(y - mean_y - slope * (t - mean_t)) for t, y in window)
    return {"tau": 1 / slope, "start": window[0][0], "end": window[-1][0],
            "samples": n, "max_residual_ln": residual}


def measure(case, refit):
    work = case["work"]
    if refit:
        result = json.loads((work / "points.json").read_text())
    else:
        result = characterize(case)
        (work / "points.json").write_text(json.dumps(result, indent=1))
    result["fit"] = fit(result)
    result["growth"] = growth(case, result)
    (work / "result.json").write_text(json.dumps(result, indent=1))
    return result


def case_name(cell, corner, pin, edge):
    return f"{cell}_{corner}_{edge}" if pin == "D" else f"{cell}_{corner}_{pin}_{edge}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", nargs="+", default=["DFFLQNx1_ASAP7_75t_SL"],
                        help="kit cell names with their flavour suffix")
    parser.add_argument("--corner", nargs="+", default=["ss", "tt"], choices=sorted(CORNERS))
    parser.add_argument("--edge", nargs="+", default=["rise", "fall"], choices=["rise", "fall"])
    parser.add_argument("--pin", default="D", choices=["D", "SETN"],
                        help="input that moves against the clock (SETN: release of the set)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, default=Path("build/metastability"))
    parser.add_argument("--refit", action="store_true",
                        help="reuse the points of an earlier run and fit again")
    args = parser.parse_args()
    edges = ["rise"] if args.pin == "SETN" else args.edge

    cases = []
    for cell in args.cell:
        flavor = cell.rsplit("_", 1)[1]
        blocks = read_subckts(KIT / "netlist" / f"asap7sc7p5t_28_{flavor}.sp")
        inverter = f"INVx1_ASAP7_75t_{flavor}"
        try:
            cells = cell_text(blocks, cell) + "\n" + cell_text(blocks, inverter) + "\n"
            master = master_nodes(cell)
        except MeasureError as error:
            print(f"FAIL {error}", file=sys.stderr)
            return 1
        pins = pin_order(blocks, cell)
        if args.pin not in [p.upper() for p in pins]:
            print(f"FAIL {cell} has no pin {args.pin}", file=sys.stderr)
            return 1
        for corner in args.corner:
            for edge in edges:
                name = case_name(cell, corner, args.pin, edge)
                work = args.out / name
                work.mkdir(parents=True, exist_ok=True)
                (work / "cells.sp").write_text(cells)
                # ngspice gives a deck two threads by default, which doubles the cores of a job for no gain
                (work / ".spiceinit").write_text(f"osdi {KIT / 'models' / 'osdi' / 'bsimcmg.osdi'}\n"
                                                 "set num_threads=1\n")
                cases.append({"name": name, "cell": cell, "inverter": inverter, "flavor": flavor,
                              "corner": corner, "pin": args.pin, "edge": edge, "work": work,
                              "master": master, "pins": pins})

    failed = False
    with concurrent.futures.ProcessPoolExecutor(max_workers=args.jobs) as pool:
        jobs = {pool.submit(measure, case, args.refit): case for case in cases}
        for job in concurrent.futures.as_completed(jobs):
            try:
                result = job.result()
            except MeasureError as error:
                print(f"FAIL {error}", file=sys.stderr)
                failed = True
                continue
            print(f"{jobs[job]['name']}: dt0={result['balance'] * 1e12:.6f} ps "
                  f"tau={result['fit']['capture']['tau'] * 1e12:.3f} ps "
                  f"tau_growth={result['growth']['tau'] * 1e12:.3f} ps "
                  f"tcq_nom={result['nominal_tcq'] * 1e12:.2f} ps", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
