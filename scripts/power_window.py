#!/usr/bin/env python3
"""Checks the power window of sign-off configurations against the workload run.

The workload run starts the chip, runs one pulse, and then triggers eight
sustained pulses one pulse interval apart. The window runs from the first
sustained trigger to eight intervals later.
"""
import argparse
import re
import sys
import tomllib

SUSTAINED = 8


def window_from_log(path, period_ns):
    triggers = {}
    interval = None
    passed = False
    with open(path) as log:
        for line in log:
            match = re.match(r"WINDOW trigger (\d+) at ([0-9.]+) ns", line)
            if match:
                triggers[int(match.group(1))] = float(match.group(2))
            match = re.match(r"FIGURE pulse_interval_cycles (\d+)", line)
            if match:
                interval = int(match.group(1))
            if line.strip() == "BENCH PASS":
                passed = True
    if not passed:
        sys.exit(f"FAIL: the workload run in {path} did not pass")
    if interval is None:
        sys.exit(f"FAIL: no pulse interval in {path}")
    if sorted(triggers) != list(range(1, SUSTAINED + 2)):
        sys.exit(f"FAIL: expected {SUSTAINED + 1} triggers in {path}, found {sorted(triggers)}")
    start = triggers[2]
    for pulse in range(SUSTAINED):
        expected = start + pulse * interval * period_ns
        if abs(triggers[pulse + 2] - expected) > 0.001:
            sys.exit(f"FAIL: sustained trigger {pulse + 1} at {triggers[pulse + 2]} ns, expected {expected:.3f}")
    return start, start + SUSTAINED * interval * period_ns, interval


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("configs", nargs="+")
    args = parser.parse_args()

    start, end, interval = window_from_log(args.log, args.period_ns)
    print(f"workload window: {start:.3f} to {end:.3f} ns ({SUSTAINED} pulses of {interval} cycles)")
    failed = False
    for path in args.configs:
        with open(path, "rb") as handle:
            power = tomllib.load(handle).get("power", {})
        if "from_ns" not in power or "to_ns" not in power:
            print(f"FAIL {path}: no [power] window")
            failed = True
            continue
        given = (float(power["from_ns"]), float(power["to_ns"]))
        if abs(given[0] - start) > 0.001 or abs(given[1] - end) > 0.001:
            print(f"FAIL {path}: window {given[0]} to {given[1]} ns")
            failed = True
        else:
            print(f"PASS {path}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
