#!/usr/bin/env python3
import argparse
import os
import re
import sys


class PadError(Exception):
    pass


# The kit's four supply pad cells and the net that each must carry.
SUPPLY_CELLS = {
    'sg13g2_IOPadVdd': 'VDD',
    'sg13g2_IOPadVss': 'VSS',
    'sg13g2_IOPadIOVdd': 'IOVDD',
    'sg13g2_IOPadIOVss': 'IOVSS',
}

# Slots run west to east on the south and north edges, south to north on the
# west and east edges, as in the floorplan notes.
EDGES = ('south', 'west', 'north', 'east')
ALONG_X = ('south', 'north')


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO' and len(words) > 1:
                    name = words[1]
                    macros[name] = {'class': '', 'size': None}
                elif name is None:
                    continue
                elif words[0] == 'END' and words[1:2] == [name]:
                    name = None
                elif words[0] == 'CLASS':
                    macros[name]['class'] = ' '.join(word for word in words[1:] if word != ';')
                elif words[0] == 'SIZE' and len(words) >= 4 and words[2] == 'BY':
                    macros[name]['size'] = (float(words[1]), float(words[3].rstrip(';')))
    if not macros:
        raise PadError(f'no MACRO in {", ".join(paths)}')
    return macros


# DEF

def statements(handle, end_marker):
    """Yields the words of each statement of a DEF section, up to its END."""
    words = []
    for line in handle:
        if line.startswith(end_marker):
            return
        for word in line.split():
            words.append(word)
            if word == ';':
                yield words
                words = []
    raise PadError(f'the DEF ends before {end_marker.strip()}')


def connections(words):
    """The ( instance pin ) pairs of a net statement, before its first option."""
    pairs = []
    at = 2
    while at + 2 < len(words) and words[at] == '(':
        pairs.append((words[at + 1], words[at + 2]))
        at = words.index(')', at) + 1
    return pairs


def read_def(path, macros):
    units = None
    die = None
    components = {}
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'UNITS' and words[1:3] == ['DISTANCE', 'MICRONS']:
                units = float(words[3])
            elif words[0] == 'DIEAREA':
                points = [float(word) for word in words if re.fullmatch(r'-?\d+(\.\d+)?', word)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == 'COMPONENTS':
                for statement in statements(handle, 'END COMPONENTS'):
                    name, master = statement[1], statement[2]
                    if master not in macros:
                        continue
                    for at, word in enumerate(statement):
                        if word in ('FIXED', 'PLACED') and statement[at + 1] == '(':
                            x, y, orient = float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]
                            components[name] = {'master': master, 'origin': (x, y), 'orient': orient}
                            break
            elif words[0] in ('NETS', 'SPECIALNETS'):
                for statement in statements(handle, f'END {words[0]}'):
                    for pair in connections(statement):
                        nets.setdefault(statement[1], []).append(pair)
    if units is None or die is None:
        raise PadError(f'{path}: no UNITS or DIEAREA, not a DEF')
    if not components:
        raise PadError(f'{path}: no placed pad or bond pad')
    return units, die, components, nets


# PADS

def box(component, macros, units):
    width, height = macros[component['master']]['size']
    if component['orient'] in ('W', 'E', 'FW', 'FE'):
        width, height = height, width
    x, y = (value / units for value in component['origin'])
    return (x, y, x + width, y + height)


def centre(area):
    return ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)


def distance(edge, point, die):
    return {
        'west': point[0] - die[0],
        'east': die[2] - point[0],
        'south': point[1] - die[1],
        'north': die[3] - point[1],
    }[edge]


def nearest_edge(area, die):
    return min(EDGES, key=lambda edge: distance(edge, centre(area), die))


def find_pads(units, die, components, nets, macros):
    die = tuple(value / units for value in die)
    pads = {}
    bonds = {}
    for name, component in components.items():
        kind = macros[component['master']]['class'].split()
        if macros[component['master']]['size'] is None:
            raise PadError(f'{component["master"]} has no SIZE in the LEF')
        if kind[:1] == ['PAD'] and 'SPACER' not in kind:
            pads[name] = box(component, macros, units)
        elif kind[:1] == ['COVER']:
            bonds[name] = box(component, macros, units)

    if not bonds:
        raise PadError('no bond pad (a COVER macro of the LEF) in the DEF')

    # Each pin of a pad or bond pad, with its net and the ports on that net.
    net_of = {}
    ports_of = {}
    for net, pairs in nets.items():
        ports_of[net] = [pin for instance, pin in pairs if instance == 'PIN']
        for instance, pin in pairs:
            if instance in pads or instance in bonds:
                net_of[(instance, pin)] = net

    found = []
    errors = []
    for name, area in pads.items():
        edge = nearest_edge(area, die)
        axis = 0 if edge in ALONG_X else 1
        low, high = area[axis], area[axis + 2]

        # The bond pad lies between the cell and the die edge, within the
        # cell's span along the edge.
        over = [bond for bond, bond_area in bonds.items()
                if low <= centre(bond_area)[axis] <= high
                and distance(edge, centre(bond_area), die) < distance(edge, centre(area), die)]
        if len(over) != 1:
            errors.append(f'pad {name} on the {edge} edge has {len(over)} bond pads outside it, not one')
            continue
        bond = over[0]
        bond_nets = {net for (instance, _), net in net_of.items() if instance == bond}
        if len(bond_nets) != 1:
            errors.append(f'bond pad {bond} of pad {name} is on {len(bond_nets)} nets, not one')
            continue
        net = bond_nets.pop()
        ports = ports_of.get(net, [])
        if len(ports) != 1:
            errors.append(f'pad {name}: the net {net} of its bond pad has {len(ports)} chip ports, not one')
            continue
        port = ports[0]

        master = components[name]['master']
        if master in SUPPLY_CELLS:
            if SUPPLY_CELLS[master] != port:
                errors.append(f'pad {name} is a {master} on {port}, not on {SUPPLY_CELLS[master]}')
                continue
        elif net_of.get((name, 'pad')) != net:
            errors.append(f'pad {name}: its pad pin is on {net_of.get((name, "pad"))}, its bond pad on {net}')
            continue

        found.append({
            'edge': edge,
            'port': port,
            'supply': master in SUPPLY_CELLS,
            'cell': master,
            'bond': centre(bonds[bond]),
            'along': (low + high) / 2,
        })
    if errors:
        shown = errors[:8] + ([f'and {len(errors) - 8} more'] if len(errors) > 8 else [])
        raise PadError('\n'.join(shown))
    if not found:
        raise PadError('no pad cell in the DEF')
    return found


def order(found, edge, reverse=False):
    return sorted((pad for pad in found if pad['edge'] == edge), key=lambda pad: pad['along'], reverse=reverse)


# DOCUMENT TABLE

BORDER = re.compile(r'^=+( +=+)+\s*$')
UNDERLINE = re.compile(r'^([=\-~^"\'`#*+])\1*\s*$')
DIRECTIONS = {
    'west to east': False, 'east to west': True,
    'south to north': False, 'north to south': True,
}


def section(lines, title):
    start = None
    for at in range(len(lines) - 1):
        heading = lines[at].strip()
        if heading and UNDERLINE.match(lines[at + 1]) and len(lines[at + 1].strip()) >= len(heading):
            if start is not None:
                return lines[start:at]
            if heading == title:
                start = at + 2
    if start is None:
        return None
    return lines[start:]


def read_table(lines, at):
    """A simple table from its top border at lines[at]: header, rows, next index."""
    columns = [match.span() for match in re.finditer(r'=+', lines[at])]
    starts = [span[0] for span in columns]

    def cells(line):
        bounds = starts[1:] + [None]
        return [line[start:end].strip() for start, end in zip(starts, bounds)]

    at += 1
    header = cells(lines[at])
    at += 1
    if at >= len(lines) or not BORDER.match(lines[at]):
        raise PadError(f'table header of more than one line at "{lines[at - 1].strip()}"')
    rows = []
    at += 1
    while at < len(lines) and not BORDER.match(lines[at]):
        if lines[at].strip():
            rows.append(cells(lines[at]))
        at += 1
    if at >= len(lines):
        raise PadError('table without its closing border')
    return header, rows, at + 1


def read_doc(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    title = lines[0].strip() if lines else path
    body = section(lines, 'Pad order')
    if body is None:
        raise PadError(f'{title}: no section "Pad order"')

    edges = {}
    at = 0
    while at < len(body):
        if not BORDER.match(body[at]):
            at += 1
            continue
        header, rows, at = read_table(body, at)
        if header[0] != 'slot':
            raise PadError(f'{title}, Pad order: a table whose first column is "{header[0]}", not slot')
        for number, row in enumerate(rows, start=1):
            if row[0] != str(number):
                raise PadError(f'{title}, Pad order: slot "{row[0]}" where slot {number} belongs')
        for column, text in enumerate(header[1:], start=1):
            edge, _, direction = (part.strip() for part in text.partition(','))
            if edge not in EDGES or direction not in DIRECTIONS:
                raise PadError(f'{title}, Pad order: column "{text}" names no edge and direction')
            if edge in edges:
                raise PadError(f'{title}, Pad order: the {edge} edge has two columns')
            names = [row[column].strip('`') for row in rows if row[column]]
            if any(not row[column] for row in rows[:len(names)]):
                raise PadError(f'{title}, Pad order: the {edge} column has an empty slot between pads')
            edges[edge] = {'reverse': DIRECTIONS[direction], 'direction': direction, 'names': names}
    if not edges:
        raise PadError(f'{title}, Pad order: no table')
    return title, edges


# COMPARISON

def compare(found, title, edges):
    differences = []
    for edge in EDGES:
        if edge not in edges:
            differences.append(f'{title}: no column for the {edge} edge')
            continue
        layout = [pad['port'] for pad in order(found, edge, edges[edge]['reverse'])]
        written = edges[edge]['names']
        for slot in range(max(len(layout), len(written))):
            have = layout[slot] if slot < len(layout) else 'no pad'
            want = written[slot] if slot < len(written) else 'no pad'
            if have != want:
                differences.append(f'{edge} slot {slot + 1} ({edges[edge]["direction"]}): '
                                   f'the layout has {have}, {title} has {want}')
    return differences


# TABLE

def microns(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def write_table(found, path, source, titles):
    rows = []
    for edge in EDGES:
        for slot, pad in enumerate(order(found, edge), start=1):
            rows.append([edge, str(slot), pad['port'] if pad['supply'] else f'``{pad["port"]}``',
                         pad['cell'], microns(pad['bond'][0]), microns(pad['bond'][1])])
    header = ['edge', 'slot', 'port or supply', 'pad cell', 'bond pad x (um)', 'bond pad y (um)']
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    border = '  '.join('=' * width for width in widths)

    def line(cells):
        return '  '.join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    text = [
        'Garfish-PPC pad order',
        '=====================',
        '',
        f'Generated by scripts/pad_order.py from {source}. Do not edit.',
        '',
        'Slots run west to east on the south and north edges and south to north on',
        'the west and east edges. Positions are the centres of the bond pads, from',
        'the die origin at its south-west corner.',
        f'The order agrees with the pad order in {" and in ".join(titles)}.',
        '',
        border, line(header), border,
    ]
    text += [line(row) for row in rows]
    text += [border, '']
    temporary = f'{path}.part'
    with open(temporary, 'w') as handle:
        handle.write('\n'.join(text))
    os.replace(temporary, path)


# MAIN

def main():
    parser = argparse.ArgumentParser(
        description='Table of the placed pads of a routed DEF, checked against the pad order of the documents.')
    parser.add_argument('--def', dest='def_path', required=True, help='routed DEF of the chip')
    parser.add_argument('--lef', action='append', required=True, help='LEF of the pad cells and bond pads')
    parser.add_argument('--doc', action='append', required=True, help='document with a section "Pad order"')
    parser.add_argument('--out', required=True, help='table written here when every document agrees')
    arguments = parser.parse_args()

    try:
        macros = read_lef(arguments.lef)
        found = find_pads(*read_def(arguments.def_path, macros), macros)
        differences = []
        titles = []
        for path in arguments.doc:
            title, edges = read_doc(path)
            titles.append(title)
            differences += compare(found, title, edges)
    except (OSError, PadError, ValueError, IndexError) as error:
        print(f'pad order: FAIL, {error}', file=sys.stderr)
        return 1

    counts = ', '.join(f'{edge} {len(order(found, edge))}' for edge in EDGES)
    if differences:
        for difference in differences:
            print(f'pad order: {difference}', file=sys.stderr)
        print(f'pad order: FAIL, {len(differences)} slots differ ({counts} pads placed)', file=sys.stderr)
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    write_table(found, arguments.out, arguments.def_path, titles)
    print(f'pad order: PASS, {len(found)} pads ({counts}) as in {" and ".join(titles)}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
