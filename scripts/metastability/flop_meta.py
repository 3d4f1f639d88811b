#!/usr/bin/env python3
"""Resolution time constant and metastability window of an ASAP7 capture flop."""

import argparse
import bisect
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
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

# master latch nodes of the extracted DFFLQN netlists (MH and its inverse)
MASTER = {"DFFLQN": ("xflop.n_m3_d", "xflop.n_m6_d")}


class MeasureError(RuntimeError):
    pass


# kit netlist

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


def cell_text(blocks, cell):
    """Kit cell with its parasitic subcircuits, rewritten for the OSDI BSIM-CMG.

    ngspice binds OSDI models only to instances whose names start with N, and
    the compiled model has no W parameter (width comes from NFIN), so devices
    are renamed and W is dropped. Layout coordinates in $X/$Y are stripped.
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
            lines.append(line)
    return "\n".join(lines)


def pin_order(blocks, cell):
    return blocks[cell][0].split()[2:]


# testbench

def pwl(points):
    return "pwl(" + " ".join(f"{t:.17e} {v:.6g}" for t, v in points) + ")"


def deck(case, dt):
    corner = CORNERS[case["corner"]]
    vdd = corner["vdd"]
    half = vdd / 2
    stop = EDGE + corner["window"]
    rising = case["edge"] == "rise"
    d_start, d_end = (0.0, vdd) if rising else (vdd, 0.0)

    # The operating point does not converge at these tolerances, so the supply
    # ramps from zero (uic) and a first clock edge loads the old value.
    clock = [(0, vdd), (30e-12 - RAMP / 2, vdd), (30e-12 + RAMP / 2, 0),
             (100e-12 - RAMP / 2, 0), (100e-12 + RAMP / 2, vdd),
             (EDGE - RAMP / 2, vdd), (EDGE + RAMP / 2, 0)]
    t_data = EDGE + dt
    data = [(0, d_start), (t_data - RAMP / 2, d_start), (t_data + RAMP / 2, d_end)]

    ports = {"VSS": "0", "VDD": "vdd", "CLK": "clk", "D": "d", "QN": "qn",
             "SE": "0", "SI": "0"}
    flop = " ".join(ports[p] for p in case["pins"])
    loads = "\n".join(f"xload{i} 0 vdd qn y{i} {case['inverter']}" for i in range(FANOUT))

    master = next((nodes for family, nodes in MASTER.items() if case["cell"].startswith(family)), None)
    if master is None:
        raise MeasureError(f"{case['cell']}: master latch nodes unknown, add them to MASTER")
    probe = f"wrdata master.txt v({master[0]}) v({master[1]})\n"
    direction = "fall" if rising else "rise"
    extreme = "min" if rising else "max"
    return f"""* {case['cell']} {case['corner']} D {case['edge']} dt={dt:.17e}
.include {KIT / 'models' / 'ngspice' / corner['models']}
.include cells.sp
.temp {corner['temp']}
.options reltol=1e-7 abstol=1e-13 vntol=1e-10 method=gear
vdd vdd 0 pwl(0 0 10p {vdd})
vclk clk 0 {pwl(clock)}
vd d 0 {pwl(data)}
xflop {flop} {case['cell']}
{loads}
.tran 0.5p {stop:.6e} 0 0.5p uic
.control
save clk d qn {" ".join(master)}
run
meas tran tcq trig v(clk) val={half} fall=1 td={EDGE - RAMP:.6e} targ v(qn) val={half} {direction}=1 td={EDGE - RAMP:.6e}
meas tran qend find v(qn) at={stop:.6e}
meas tran qext {extreme} v(qn) from={EDGE:.6e} to={stop:.6e}
meas tran text {extreme}_at v(qn) from={EDGE:.6e} to={stop:.6e}
wrdata qn.txt v(qn)
{probe}.endc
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
    new_level = 0.0 if case["edge"] == "rise" else vdd
    if abs(values["qend"] - new_level) < 0.1 * vdd:
        state = "capture"
    elif abs(values["qend"] - (vdd - new_level)) < 0.1 * vdd:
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell", default="DFFLQNx1", help="cell name without the track suffix")
    parser.add_argument("--vt", nargs="+", default=["SL"], choices=["SL", "R", "L"])
    parser.add_argument("--corner", nargs="+", default=["ss", "tt"], choices=sorted(CORNERS))
    parser.add_argument("--edge", nargs="+", default=["rise", "fall"], choices=["rise", "fall"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", type=Path, default=Path("build/metastability"))
    parser.add_argument("--refit", action="store_true",
                        help="reuse the points of an earlier run and fit again")
    args = parser.parse_args()

    cases = []
    for vt in args.vt:
        netlist = KIT / "netlist" / f"asap7sc7p5t_28_{vt}.sp"
        blocks = read_subckts(netlist)
        cell = f"{args.cell}_ASAP7_75t_{vt}"
        inverter = f"INVx1_ASAP7_75t_{vt}"
        cells = cell_text(blocks, cell) + "\n" + cell_text(blocks, inverter) + "\n"
        for corner in args.corner:
            for edge in args.edge:
                name = f"{cell}_{corner}_{edge}"
                work = args.out / name
                work.mkdir(parents=True, exist_ok=True)
                (work / "cells.sp").write_text(cells)
                (work / ".spiceinit").write_text(f"osdi {KIT / 'models' / 'osdi' / 'bsimcmg.osdi'}\n")
                cases.append({"name": name, "cell": cell, "inverter": inverter, "vt": vt,
                              "corner": corner, "edge": edge, "work": work,
                              "pins": pin_order(blocks, cell)})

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
                  f"tcq_nom={result['nominal_tcq'] * 1e12:.2f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
