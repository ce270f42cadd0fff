#!/usr/bin/env python3
"""Compares the routed signal wiring of two DEFs of one design, net by net and layer by layer."""
import argparse
import re
import sys
from collections import defaultdict

POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_nets(path):
    """Returns units and, for each net, its set of wire items and its length on each layer."""
    nets = {}
    units = None
    section = None
    current = None
    text = ""
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            stripped = line.strip()
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END SPECIALNETS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            text += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement, text = text.strip(), ""
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            items = set()
            lengths = defaultdict(float)
            for piece in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD \S+)|\bNEW\b", statement)[1:]:
                words = piece.split()
                if not words:
                    continue
                layer = words[0]
                points = POINT.findall(piece)
                items.add((layer, " ".join(piece.split()[:])))
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        lengths[layer] += abs(nx - x) + abs(ny - y)
                    x, y = nx, ny
            nets[(section, name)] = (items, lengths)
    if units is None:
        sys.exit(f"def wire diff: no UNITS in {path}")
    return units, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    args = parser.parse_args()
    units, start = read_nets(args.start)
    _, final = read_nets(args.final)
    changed = defaultdict(set)
    before = defaultdict(float)
    after = defaultdict(float)
    nets = set()
    for key in sorted(set(start) | set(final)):
        items_a, lengths_a = start.get(key, (set(), {}))
        items_b, lengths_b = final.get(key, (set(), {}))
        if items_a == items_b:
            continue
        nets.add(key)
        for layer in {item[0] for item in items_a ^ items_b}:
            changed[layer].add(key)
        for layer, length in lengths_a.items():
            before[layer] += length / units
        for layer, length in lengths_b.items():
            after[layer] += length / units
    print(f"nets whose wiring changed: {len(nets)}")
    for key in sorted(nets):
        print(f"net {key[0]} {key[1]}")
    print("layer      nets  wire_before_um  wire_after_um")
    for layer in sorted(set(before) | set(after) | set(changed)):
        print(f"{layer:<10} {len(changed[layer]):4d} {before[layer]:15.1f} {after[layer]:14.1f}")
    every = sorted({item[0] for items, _ in start.values() for item in items})
    print("layers with changes: " + " ".join(sorted(changed)))
    print("layers without changes: " + " ".join(layer for layer in every if layer not in changed))


if __name__ == "__main__":
    main()
