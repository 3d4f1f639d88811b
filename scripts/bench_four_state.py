#!/usr/bin/env python3
"""Every run of the bench in a four-state simulator.

The sign-off runs the bench in a two-state simulator, where an unknown bit reads as 0 or 1 and the
bench's checks for unknown outputs cannot fire. This check runs each run that the level's design
file lists (its +test= plusargs) once more with four states, from the simulator command given
after '--', and judges each run by its own log: a run passes only with exit status 0, the bench's
'BENCH PASS' line and no 'ERROR' line. A run that times out, crashes or prints no verdict fails.
Every run drives adc_clk at the given period, which must be the one in the level's limits file.

    bench_four_state.py --design design.json --period-ns P --limits L.toml --out DIR [--seconds S] -- SIMULATOR ARGS...
"""

import argparse
import json
import pathlib
import subprocess
import sys
import tomllib


def runs_of(design_file):
    bench = json.loads(pathlib.Path(design_file).read_text())["bench"]
    runs = []
    for plusarg in bench.get("plusargs", []):
        if plusarg.startswith("+test="):
            runs.append(plusarg[len("+test="):])
    if not runs:
        raise SystemExit(f"FAIL bench-four-state: {design_file} lists no +test= run")
    return runs


def specified_period(limits_file, clock):
    with open(limits_file, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("clock", [])
    periods = {entry["period_ns"] for entry in entries if clock in entry.get("name", []) and "period_ns" in entry}
    if len(periods) != 1:
        raise SystemExit(f"FAIL bench-four-state: {limits_file} gives {clock} {sorted(periods)} ns, expected one period")
    return periods.pop()


def judge(log_text, status, timed_out):
    if timed_out:
        return "timed out"
    errors = [line for line in log_text.splitlines() if line.startswith("ERROR")]
    verdicts = [line for line in log_text.splitlines() if line.startswith("BENCH ")]
    if errors:
        return f"{len(errors)} ERROR lines, the first: {errors[0].strip()}"
    if status != 0:
        return f"exit status {status}"
    if not verdicts:
        return "no BENCH verdict"
    if verdicts[-1].strip() != "BENCH PASS":
        return verdicts[-1].strip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design file whose bench plusargs name the runs")
    parser.add_argument("--period-ns", type=float, required=True, help="adc_clk period of the level's design file")
    parser.add_argument("--limits", required=True, help="the specification's limits file of the level")
    parser.add_argument("--out", required=True, help="folder for one log a run")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of one run")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the simulator command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise SystemExit("FAIL bench-four-state: no simulator command after --")

    specified = specified_period(args.limits, "adc_clk")
    if abs(args.period_ns - specified) > 5e-5:
        print(f"FAIL bench-four-state adc_clk period: {args.period_ns:.4f} ns driven, {specified:.4f} ns specified "
              f"in {args.limits}")
        return 1
    print(f"PASS bench-four-state adc_clk period: {args.period_ns:.4f} ns, as specified")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    runs = runs_of(args.design)
    for run in runs:
        log = out / f"{run}.log"
        timed_out = False
        with log.open("w") as handle:
            try:
                status = subprocess.run(command + [f"+test={run}", f"+period_ns={args.period_ns:g}"], stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=args.seconds).returncode
            except subprocess.TimeoutExpired:
                status, timed_out = 124, True
        reason = judge(log.read_text(errors="replace"), status, timed_out)
        if reason:
            failed.append(run)
            print(f"FAIL bench-four-state: run {run}: {reason} (log {log})")
        else:
            print(f"NOTE bench-four-state: run {run} passes (log {log})")
    if failed:
        print(f"FAIL bench-four-state: {len(failed)} of {len(runs)} runs fail: {' '.join(failed)}")
        return 1
    print(f"PASS bench-four-state: {len(runs)} of {len(runs)} runs pass with four states")
    return 0


if __name__ == "__main__":
    sys.exit(main())
