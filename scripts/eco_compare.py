#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def registers(path, prefix=""):
    found = set()
    with open(path) as netlist:
        text = netlist.read()
    for cell, name in CELL.findall(text):
        if not re.match(r"sg13g2_s?df", cell):
            continue
        name = name.lstrip("\\")
        name = re.sub(r"\$_.*$", "", name)
        found.add(prefix + name)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--synth", required=True, help="patched RTL, synthesized")
parser.add_argument("--released", required=True, help="release 1.1's routed netlist")
parser.add_argument("--patch", required=True, help="the ECO's synthesized patch")
parser.add_argument("--prefix", required=True, help="instance path of the patch's registers")
args = parser.parse_args()

patched = registers(args.synth)
released = registers(args.released)
added = registers(args.patch, args.prefix)
if not patched or not released or not added:
    print("FAIL: a netlist without registers was read")
    sys.exit(1)

new = patched - released
gone = released - patched
print(f"patched synthesis: {len(patched)} registers, released netlist: {len(released)}")
for name in sorted(new):
    print(f"new register: {name}")
for name in sorted(gone):
    print(f"register gone: {name}")
status = 0
if gone:
    print("FAIL: the change removes registers")
    status = 1
for name in sorted(new - added):
    print(f"FAIL: the patch lacks {name}")
    status = 1
for name in sorted(added - new):
    print(f"FAIL: the patch adds {name}, which the patched synthesis lacks")
    status = 1
print("ECO COMPARE " + ("PASS" if status == 0 else "FAIL"))
sys.exit(status)
