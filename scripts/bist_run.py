#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

TOP = "vologda_l1d"


def run(command, seconds):
    process = subprocess.Popen(shlex.split(command), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=seconds)
        return process.returncode, output, False
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        return None, output, True


def judge(status, lines, timed_out, seconds):
    bench_errors = [line for line in lines if line.startswith("ERROR ")]
    if bench_errors or "BENCH FAIL" in lines:
        count = next((line for line in lines if re.fullmatch(r"\d+ errors", line)), f"{len(bench_errors)} error lines")
        first = bench_errors[0] if bench_errors else "no error line"
        return f"the bench found a fault ({count}), first: {first}"
    if timed_out:
        return f"the simulator ran past {seconds} s"
    if status != 0:
        return f"the simulator ended with status {status}"
    if not any(line.startswith("test mbist ") for line in lines):
        return "the run is not the memory BIST test"
    if not any(line.startswith("summary: ") for line in lines):
        return "the run printed no summary"
    ending = [line for line in lines if line.strip()]
    if not ending or ending[-1] != "BENCH PASS":
        return "the run did not end on BENCH PASS"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--simulate", required=True)
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist)
    if not netlist.is_file():
        print(f"bist: cannot run: {netlist} is missing")
        print("BIST FAIL")
        return 1
    with netlist.open() as text:
        if not any(re.match(rf"\s*module\s+{TOP}\b", line) for line in text):
            print(f"bist: cannot run: {netlist} has no module {TOP}")
            print("BIST FAIL")
            return 1

    log = Path(arguments.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    status, output, timed_out = run(arguments.simulate, arguments.seconds)
    elapsed = time.monotonic() - start
    log.write_text(f"{arguments.simulate}\n{output}")
    lines = output.splitlines()

    problem = judge(status, lines, timed_out, arguments.seconds)
    summary = next((line for line in lines if line.startswith("summary: ")), "no summary")
    print(f"bist: {netlist}, {elapsed:.1f} s, {summary}")
    if problem:
        print(f"bist: fail: {problem}")
        if not problem.startswith("the bench found"):
            print("\n".join(lines[-10:]))
        print(f"bist: log {log}")
        print("BIST FAIL")
        return 1
    print("BIST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
