#!/usr/bin/env python3
import sys

# GLOBAL ROUTE OVERFLOW
# The total of the global router's final congestion report, in tracks over
# the adjusted capacity. After an incremental route, which prints no such
# report, the tracks over capacity that its last pass leaves. A log with
# neither fails.
status = 0
for path in sys.argv[1:]:
    with open(path) as log:
        lines = log.read().splitlines()
    total = None
    in_report = False
    for line in lines:
        if "Final congestion report" in line:
            in_report = True
        elif in_report and line.startswith("Total "):
            total = int(line.split()[-1])
            in_report = False
        elif "GRT-9010" in line and "exceed the adjusted capacity by" in line:
            total = int(line.split("capacity by")[1].split()[0])
        elif "GRT-0752" in line and line.rstrip().endswith("left an overflow of 0."):
            total = 0
    if total is None:
        print(f"{path}: no final congestion report")
        status = 1
        continue
    print(f"{path}: overflow {total} tracks")
sys.exit(status)
