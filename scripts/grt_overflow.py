#!/usr/bin/env python3
import sys

# GLOBAL ROUTE OVERFLOW
# The total of the global router's final congestion report, in tracks over
# the adjusted capacity. A log without that report fails.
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
    if total is None:
        print(f"{path}: no final congestion report")
        status = 1
        continue
    print(f"{path}: overflow {total} tracks")
sys.exit(status)
