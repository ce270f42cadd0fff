#!/usr/bin/env python3
import os
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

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
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
            section = None
        elif words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
        elif section in ("*CAP", "*RES") and not words[0].startswith("*") and len(words) >= 3:
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
        writer.write(line)

if scaled == 0:
    sys.exit(f"{source}: no net found to scale")
os.replace(target + ".new", target)
print(f"{target}: {scaled} nets scaled by {factor}")
