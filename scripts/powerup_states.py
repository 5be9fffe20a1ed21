#!/usr/bin/env python3
"""Runs every bench run of the sign-off configuration from many random power-up states.

Every run starts with both resets low from time 0 and every register of the design at a random value.
A run passes only if the bench prints BENCH PASS and exits 0 within the time-out.
"""

import argparse
import concurrent.futures
import json
import pathlib
import shlex
import subprocess
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def bench_runs(design_file):
    """The bench's plusargs for each run, as sign-off runs them."""
    design = json.loads(pathlib.Path(design_file).read_text())
    runs = design.get("bench", {}).get("plusargs", [])
    if not runs:
        fail(f"{design_file} lists no bench runs")
    return runs


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def one_run(bench, plusargs, state, state_args, period_ns, timeout_s, log_dir):
    command = [bench] + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
    command += shlex.split(state_args.replace("{state}", str(state)))
    try:
        result = subprocess.run(command, capture_output=True, timeout=timeout_s)
        output = (result.stdout + result.stderr).decode(errors="replace")
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") + f"\ntime-out after {timeout_s} s\n"
        status = "time-out"
    passed = status == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
    first_error = ""
    if not passed:
        lines = output.splitlines()
        for mark in ("ERROR", "FAIL", "time-out"):
            first_error = next((line.strip() for line in lines if mark in line), "")
            if first_error:
                break
        if not first_error:
            first_error = f"exit {status}, no BENCH PASS line"
        log = pathlib.Path(log_dir) / f"{run_name(plusargs)}.state{state}.log"
        log.write_text(" ".join(command) + "\n" + output)
    return plusargs, state, passed, first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--state-args", required=True, help="plusargs of one random state, {state} for its number")
    parser.add_argument("--states", type=int, required=True, help="every run from states 1 to N")
    parser.add_argument("--more-run", default="+test=latency", help="the run that also goes from more states")
    parser.add_argument("--more-states", type=int, default=0, help="that run from states 1 to M")
    parser.add_argument("--period-ns", default="1.25")
    parser.add_argument("--jobs", type=int, required=True)
    parser.add_argument("--timeout-s", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    if not pathlib.Path(arguments.bench).is_file():
        fail(f"no bench build at {arguments.bench}")
    runs = bench_runs(arguments.design)
    if arguments.more_states and arguments.more_run not in runs:
        fail(f"{arguments.more_run} is not a bench run of {arguments.design}")
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    work = []
    for plusargs in runs:
        last = arguments.states
        if plusargs == arguments.more_run:
            last = max(last, arguments.more_states)
        work += [(plusargs, state) for state in range(1, last + 1)]

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(one_run, arguments.bench, plusargs, state, arguments.state_args, arguments.period_ns,
                               arguments.timeout_s, out) for plusargs, state in work]
        for future in concurrent.futures.as_completed(futures):
            results.append(future.result())

    results.sort(key=lambda result: (runs.index(result[0]), result[1]))
    summary = ["run,state,result,first_error"]
    failures = [result for result in results if not result[2]]
    for plusargs, state, passed, first_error in results:
        summary.append(f"{run_name(plusargs)},{state},{'pass' if passed else 'fail'},\"{first_error}\"")
    (out / "summary.csv").write_text("\n".join(summary) + "\n")

    for plusargs in runs:
        states = [result[1] for result in results if result[0] == plusargs]
        failed = [result[1] for result in failures if result[0] == plusargs]
        print(f"{run_name(plusargs)}: {len(states) - len(failed)} of {len(states)} states pass"
              + (f", fail from states {' '.join(map(str, failed))}" if failed else ""))
    for plusargs, state, _, first_error in failures[:12]:
        print(f"FAIL: {run_name(plusargs)} from state {state}: {first_error}")
    if failures:
        print(f"POWER-UP STATES FAIL: {len(failures)} of {len(results)} runs")
        sys.exit(1)
    print(f"POWER-UP STATES PASS: {len(results)} runs")


if __name__ == "__main__":
    main()
