#!/usr/bin/env python3
"""Writes a routed DEF again with the wire paths of the nets named in an
order that a DEF reader joins: every path after the first starts at a point
of an earlier one.

A DEF reader joins a NEW path to the net's wiring at its first point only.
The router can write a path that ends where other paths of the net start,
and the extraction from the DEF then reads the net in pieces while its
geometry is whole. Paths on one layer without a via are reversed where that
lets them start at a point already written; every path keeps its points, so
the geometry does not change. A net named that still has a path starting
at no such point, or that the DEF does not route, is reported and fails the
run. Every other net is copied as it stands.

usage: def_path_order.py IN.def OUT.def [NET...]
"""
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def parse_path(text):
    """Layer, list of (x, y) points, and whether the path is plain: only
    points on its one layer, without a via or a shape."""
    words = text.split()
    layer = words[0]
    body = text[len(words[0]):]
    points = []
    x = y = None
    for match in POINT.finditer(body):
        px, py = match.group(1), match.group(2)
        x = x if px == "*" else int(px)
        y = y if py == "*" else int(py)
        points.append((x, y))
    rest = POINT.sub(" ", body)
    rest = re.sub(r"\b(TAPER|TAPERRULE\s+\S+|STYLE\s+\d+|MASK\s+\d+)\b", " ", rest)
    plain = rest.strip() == "" and len(points) >= 2 and not any(
        m.group(3) for m in POINT.finditer(body))
    return layer, points, plain


def path_text(layer, points):
    return "%s %s" % (layer, " ".join("( %d %d )" % point for point in points))


def order_net(paths, name, report):
    """paths: list of path texts as written after ROUTED or NEW."""
    parsed = [parse_path(p) for p in paths]
    known = set()
    placed = [False] * len(paths)
    out = []

    def add(index, points):
        placed[index] = True
        for point in points:
            known.add(point)

    def starts_known(layer, point):
        return point in known

    add(0, parsed[0][1])
    out.append(paths[0])
    changed = False
    progress = True
    while progress and not all(placed):
        progress = False
        for index, (layer, points, plain) in enumerate(parsed):
            if placed[index] or not points:
                continue
            if starts_known(layer, points[0]):
                add(index, points)
                out.append(paths[index])
                progress = True
                if index != len(out) - 1:
                    changed = True
            elif plain and starts_known(layer, points[-1]):
                add(index, points)
                out.append(path_text(layer, list(reversed(points))))
                progress = True
                changed = True
    left = [paths[i] for i in range(len(paths)) if not placed[i]]
    if left:
        report.append("%s: %d paths start at no known point" % (name, len(left)))
        out.extend(left)
    return out, changed


def main():
    source, target = sys.argv[1], sys.argv[2]
    wanted = set(sys.argv[3:])
    report = []
    changed_nets = []
    with open(source) as handle:
        lines = handle.read().split("\n")
    output = []
    index = 0
    in_nets = False
    while index < len(lines):
        line = lines[index]
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if not (in_nets and line.startswith("    - ")):
            output.append(line)
            index += 1
            continue
        # One net statement, to its closing semicolon
        statement = [line]
        while not statement[-1].rstrip().endswith(";"):
            index += 1
            statement.append(lines[index])
        index += 1
        text = "\n".join(statement)
        routed = text.find("+ ROUTED ")
        if routed < 0:
            output.extend(statement)
            continue
        head = text[:routed]
        wiring = text[routed + len("+ ROUTED "):].rstrip()
        assert wiring.endswith(";")
        wiring = wiring[:-1]
        tail_properties = ""
        # Properties after the wiring (a further "+ ...") stay behind it
        plus = re.search(r"\n\s*\+ ", wiring)
        if plus:
            tail_properties = wiring[plus.start():]
            wiring = wiring[:plus.start()]
        paths = [p.strip() for p in re.split(r"\n\s*NEW\s+", wiring)]
        name = statement[0].split()[1]
        if name not in wanted:
            output.extend(statement)
            continue
        wanted.discard(name)
        ordered, changed = order_net(paths, name, report)
        if changed:
            changed_nets.append(name)
            indent = "      "
            new_text = head + "+ ROUTED " + ordered[0] + "".join(
                "\n%sNEW %s" % (indent, p) for p in ordered[1:]) + tail_properties + " ;"
            output.extend(new_text.split("\n"))
        else:
            output.extend(statement)
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    for name in sorted(wanted):
        report.append("%s: no such routed net" % name)
    for line in report:
        print("path order: " + line)
    print("path order: %d nets written in a new order%s" % (
        len(changed_nets), (": " + " ".join(changed_nets[:20])) if changed_nets else ""))
    if report:
        sys.exit(1)


if __name__ == "__main__":
    main()
