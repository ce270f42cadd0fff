#!/usr/bin/env python3
import os
import sys

# FACTORS
# One factor scales capacitance and resistance alike; a pair C,R scales
# them apart.
source, target, factors = sys.argv[1], sys.argv[2], sys.argv[3]
capacitance, resistance = (float(f) for f in (factors.split(",") * 2)[:2])

# SECTIONS
# Every capacitance and resistance value in a net's sections is scaled,
# with the net's total. Names, ports and units stay as they are.
section = None
scaled = 0
with open(source) as reader, open(target + ".new", "w") as writer:
    for line in reader:
        words = line.split()
        if not words:
            writer.write(line)
            continue
        if words[0] == "*D_NET":
            words[-1] = f"{float(words[-1]) * capacitance:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section in ("*CAP", "*RES") and not words[0].startswith("*") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * (capacitance if section == '*CAP' else resistance):.6g}"
            line = " ".join(words) + "\n"
        writer.write(line)

if scaled == 0:
    sys.exit(f"{source}: no net found to scale")
os.replace(target + ".new", target)
if capacitance == resistance:
    print(f"{target}: {scaled} nets scaled by {capacitance:g}")
else:
    print(f"{target}: {scaled} nets, capacitance scaled by {capacitance:g}, resistance by {resistance:g}")
