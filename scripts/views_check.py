#!/usr/bin/env python3
import argparse
import re
import sys
from fractions import Fraction

# layout coordinates are compared to a thousandth of a micron
GRID = 0.001


def fail(message):
    sys.exit(f'views check: {message}')


# netlist ports

def module_ports(path, module):
    """Declarations of the module's ports, as (direction, range, name), in order."""
    header = re.compile(r'^\s*module\s+' + re.escape(module) + r'\b')
    declaration = re.compile(r'^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;')
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(header.match(line))
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or '').strip(), match.group(3)))
            elif re.match(r'^\s*(wire|endmodule)\b', line) or re.match(r'^\s*\S+\s+\S+\s*\(', line):
                break
    if not inside:
        fail(f'{path}: no module {module}')
    if not ports:
        fail(f'{path}: module {module} declares no port')
    return ports


def bits(ports):
    """Every port bit by name, with its direction."""
    found = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width[1:-1].split(':'))
            for index in range(min(high, low), max(high, low) + 1):
                found[f'{name}[{index}]'] = direction
        else:
            found[name] = direction
    return found


def write_host(args):
    ports = module_ports(args.netlist, args.module)
    lines = [f'module {args.host} ({", ".join(name for _, _, name in ports)});']
    for direction, width, name in ports:
        lines.append(f'  {direction} {width + " " if width else ""}{name};')
    connections = ',\n'.join(f'    .{name}({name})' for _, _, name in ports)
    lines.append(f'  {args.module} u_{args.module} (\n{connections});')
    lines.append('endmodule')
    with open(args.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'views check: {args.out}: {args.host} holds one {args.module}, {len(bits(ports))} port bits')
    return 0


# layout view, from the dump of the read-back session

def read_dump(path):
    dump = {'size': None, 'layers': {}, 'pins': {}, 'obstructions': [], 'liberty': {}, 'netlist': {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == 'size' and len(words) == 3:
                    dump['size'] = (float(words[1]), float(words[2]))
                elif kind == 'layer' and len(words) == 3:
                    dump['layers'][words[1]] = int(words[2])
                elif kind == 'pin' and len(words) == 9:
                    pin = dump['pins'].setdefault(words[1], {'direction': words[2], 'use': words[3], 'boxes': []})
                    pin['boxes'].append((words[4], *(float(value) for value in words[5:9])))
                elif kind == 'obstruction' and len(words) == 6:
                    dump['obstructions'].append((words[1], *(float(value) for value in words[2:6])))
                elif kind in ('liberty', 'netlist') and len(words) == 3:
                    dump[kind][words[1]] = words[2]
                else:
                    fail(f'{path}:{number}: unparsed line: {line.strip()}')
            except ValueError:
                fail(f'{path}:{number}: unparsed line: {line.strip()}')
    if dump['size'] is None:
        fail(f'{path}: no size of the layout view')
    for kind in ('layers', 'pins', 'obstructions', 'liberty', 'netlist'):
        if not dump[kind]:
            fail(f'{path}: no {kind} in the dump')
    return dump


def overlaps(box, area):
    """True where the box and the area share more than an edge."""
    x1, y1, x2, y2 = box
    left, bottom, right, top = area
    return x1 < right - GRID and x2 > left + GRID and y1 < top - GRID and y2 > bottom + GRID


def side_of(box, width, height):
    x1, y1, x2, y2 = box
    sides = []
    if abs(x1) <= GRID:
        sides.append('west')
    if abs(x2 - width) <= GRID:
        sides.append('east')
    if abs(y1) <= GRID:
        sides.append('south')
    if abs(y2 - height) <= GRID:
        sides.append('north')
    return sides


def keepout_box(fractions, width, height):
    x, y = (Fraction(value) for value in fractions)
    return (float(x * Fraction(width).limit_denominator(1000)), float(y * Fraction(height).limit_denominator(1000)),
            width, height)


def check_layout(args):
    dump = read_dump(args.dump)
    width, height = dump['size']
    keepout = keepout_box(args.keepout_from, width, height)
    problems = []

    # every layer named must be in the technology
    for name in [args.open_below] + args.closed + [layer for _, layer, _ in args.side] + args.supply_layers:
        if name not in dump['layers']:
            problems.append(f'layer {name} is not in the technology')
    if problems:
        return report_layout(problems)
    limit = dump['layers'][args.open_below]

    # the keep-out open below the first closed layer
    blocked = sorted({layer for layer, *box in dump['obstructions']
                      if dump['layers'].get(layer, limit) < limit and overlaps(box, keepout)})
    for layer in blocked:
        problems.append(f'{layer} is obstructed inside the keep-out')
    for name, pin in dump['pins'].items():
        for layer, *box in pin['boxes']:
            if dump['layers'].get(layer, limit) < limit and overlaps(box, keepout):
                problems.append(f'pin {name} on {layer} stands inside the keep-out')

    # the power layers closed over the whole die
    die = (0.0, 0.0, width, height)
    for layer in args.closed:
        whole = [box for name, *box in dump['obstructions']
                 if name == layer and all(abs(a - b) <= GRID for a, b in zip(box, die))]
        if not whole:
            problems.append(f'{layer} is not obstructed over the whole die')

    # signal pins on their sides and layers; the east ones below the keep-out
    signals = {name: pin for name, pin in dump['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    for name, pin in sorted(signals.items()):
        rules = [(side, layer) for side, layer, pattern in args.side if re.search(pattern, name)]
        if not rules:
            problems.append(f'pin {name} matches no side')
            continue
        side, layer = rules[0]
        for box_layer, *box in pin['boxes']:
            if box_layer != layer or side not in side_of(box, width, height):
                problems.append(f'pin {name} stands on {box_layer} at the {"/".join(side_of(box, width, height)) or "inside"}'
                                f' edge, not on {layer} at the {side} edge')
            elif side == 'east' and box[3] > keepout[1] + GRID:
                problems.append(f'pin {name} on the east edge reaches the keep-out')

    # supply pins
    supplies = {name: pin for name, pin in dump['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    if sorted(supplies) != sorted(args.supplies):
        problems.append(f'supply pins {sorted(supplies)}, expected {sorted(args.supplies)}')
    # Supply pins stand on their own layers. The straps below end on the die
    # edge, where each end is a pin shape too.
    for name, pin in sorted(supplies.items()):
        layers = {layer for layer, *_ in pin['boxes']}
        for layer in args.supply_layers:
            if layer not in layers:
                problems.append(f'supply pin {name} has no shape on {layer}')
        inside = [(layer, box) for layer, *box in pin['boxes']
                  if layer not in args.supply_layers and not side_of(box, width, height)]
        for layer, box in inside[:5]:
            problems.append(f'supply pin {name} has a shape on {layer} off the die edge at {box}')
        edge = len([layer for layer, *_ in pin['boxes'] if layer not in args.supply_layers])
        print(f'views check: supply pin {name} on {" ".join(args.supply_layers)}, '
              f'with {edge} strap ends on {" ".join(sorted(layers - set(args.supply_layers))) or "no other layer"}')

    # the same ports in the layout view, the timing view and the netlist
    views = {'layout view': {name: pin['direction'] for name, pin in signals.items()},
             'timing view': dump['liberty'], 'netlist': dump['netlist']}
    names = {view: set(ports) for view, ports in views.items()}
    for view in ('layout view', 'timing view'):
        for name in sorted(names['netlist'] - names[view])[:5]:
            problems.append(f'netlist port {name} is not in the {view}')
        for name in sorted(names[view] - names['netlist'])[:5]:
            problems.append(f'{view} pin {name} is not in the netlist')
        for name in sorted(names[view] & names['netlist']):
            if views[view][name].lower() != views['netlist'][name].lower():
                problems.append(f'{name} is {views[view][name]} in the {view} and {views["netlist"][name]} in the netlist')

    print(f'views check: layout view {width:g} x {height:g} um, {len(signals)} signal pins, '
          f'{len(supplies)} supply pins, keep-out from ({keepout[0]:.3f}, {keepout[1]:.3f}) um')
    return report_layout(problems)


def report_layout(problems):
    for problem in problems[:40]:
        print(f'views check: {problem}')
    if len(problems) > 40:
        print(f'views check: and {len(problems) - 40} more')
    print(f'views check: layout view {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


# port arcs, the timing view against the flat layout

def read_arcs(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                fail(f'{path}:{number}: unparsed line: {line.strip()}')
            try:
                value = float(words[3])
            except ValueError:
                fail(f'{path}:{number}: unparsed line: {line.strip()}')
            key = tuple(words[:3])
            if key in arcs:
                fail(f'{path}:{number}: {" ".join(key)} twice')
            arcs[key] = value
    if not arcs:
        fail(f'{path}: no port arc')
    return arcs


def check_arcs(args):
    view = read_arcs(args.view)
    flat = read_arcs(args.flat)
    problems = []
    for key in sorted(set(flat) - set(view))[:10]:
        problems.append(f'{" ".join(key)}: in the flat layout only ({flat[key]:.2f} ps)')
    for key in sorted(set(view) - set(flat))[:10]:
        problems.append(f'{" ".join(key)}: in the timing view only ({view[key]:.2f} ps)')
    missing = len(set(flat) ^ set(view))

    # worst difference of each arc and clock
    groups = {}
    beyond = []
    for key in sorted(set(view) & set(flat)):
        port, clock, arc = key
        difference = view[key] - flat[key]
        group = groups.setdefault((arc, clock), {'count': 0, 'worst': None})
        group['count'] += 1
        if group['worst'] is None or abs(difference) > abs(group['worst'][0]):
            group['worst'] = (difference, port, view[key], flat[key])
        if abs(difference) > args.tolerance:
            beyond.append((abs(difference), key, view[key], flat[key]))

    print(f'views check: port arcs at {args.corner}, timing view against flat layout (ps), tolerance {args.tolerance:g} ps')
    print(f'{"arc":<22} {"clock":<11} {"ports":>6} {"worst port":<18} {"view":>9} {"flat":>9} {"difference":>11}')
    for (arc, clock), group in sorted(groups.items()):
        difference, port, view_value, flat_value = group['worst']
        print(f'{arc:<22} {clock:<11} {group["count"]:>6} {port:<18} {view_value:>9.2f} {flat_value:>9.2f} '
              f'{difference:>11.2f}')
    for _, key, view_value, flat_value in sorted(beyond, reverse=True)[:10]:
        problems.append(f'{" ".join(key)}: {view_value:.2f} in the view, {flat_value:.2f} flat, beyond the tolerance')
    if len(beyond) > 10:
        problems.append(f'and {len(beyond) - 10} more arcs beyond the tolerance')
    if missing:
        problems.append(f'{missing} arcs are in one session only')
    for problem in problems:
        print(f'views check: {problem}')
    print(f'views check: port arcs at {args.corner} {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


# GDS

def layer_names(path):
    """GDS layer and datatype to the kit's layer name, from its layer map."""
    names = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and not words[0].startswith('#') and words[2].isdigit() and words[3].isdigit():
                names[(int(words[2]), int(words[3]))] = words[0]
    if not names:
        fail(f'{path}: no layer map')
    return names


def def_placements(path, cell):
    """Instances of the cell in a DEF, with their location (um) and orientation."""
    units = None
    found = {}
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+' + re.escape(cell) + r'\b(.*)')
    placement = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
    pending = None
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r'^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
                if match:
                    units = int(match.group(1))
                continue
            if not inside:
                inside = line.startswith('COMPONENTS')
                continue
            if line.startswith('END COMPONENTS'):
                break
            match = component.match(line)
            if match:
                pending = match.group(1)
                line = match.group(2)
            elif line.lstrip().startswith('-'):
                pending = None
            if pending:
                match = placement.search(line)
                if match:
                    found[pending.replace('\\', '')] = (int(match.group(1)) / units, int(match.group(2)) / units,
                                                        match.group(3))
                    pending = None
    if units is None or not inside:
        fail(f'{path}: no units or no COMPONENTS section')
    return found


def lef_size(path, cell):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ['MACRO', cell]:
                inside = True
            elif inside and words[:1] == ['SIZE']:
                return float(words[1]), float(words[3])
    fail(f'{path}: no size of {cell}')


# DEF orientation: rotation, mirror at the x axis first, and the origin's
# offset in widths and heights of the cell, for a cell with its box at 0 0
ORIENTATIONS = {'N': (0, False, 0, 0), 'S': (180, False, 1, 1), 'FN': (180, True, 1, 0), 'FS': (0, True, 0, 1)}


def check_gds(args):
    import klayout.db as db

    names = layer_names(args.layer_map)
    layout = db.Layout()
    layout.read(args.gds)
    problems = []

    # top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        problems.append(f'top cells {tops}, expected {args.top} alone')
    top = layout.cell(args.top)
    if top is None:
        return report_gds(problems + [f'no cell {args.top}'])
    die = top.dbbox()
    print(f'views check: {args.gds}: top cell {top.name}, {die.width():.3f} x {die.height():.3f} um')

    # block instances where the DEF places them
    block = layout.cell(args.block)
    if block is None:
        problems.append(f'no cell {args.block}')
    else:
        placed = def_placements(args.def_file, args.block)
        width, height = lef_size(args.block_lef, args.block)
        found = [instance.dcplx_trans for instance in top.each_inst() if instance.cell_index == block.cell_index()]
        if len(found) != args.count:
            problems.append(f'{len(found)} instances of {args.block}, expected {args.count}')
        if len(placed) != args.count:
            problems.append(f'{len(placed)} instances of {args.block} in {args.def_file}, expected {args.count}')
        for name, (x, y, orientation) in sorted(placed.items()):
            if orientation not in ORIENTATIONS:
                problems.append(f'{name}: orientation {orientation} is not handled')
                continue
            angle, mirror, dx, dy = ORIENTATIONS[orientation]
            origin = (x + dx * width, y + dy * height)
            matches = [trans for trans in found
                       if abs(trans.angle - angle) < 1e-6 and trans.is_mirror() == mirror
                       and abs(trans.disp.x - origin[0]) <= GRID and abs(trans.disp.y - origin[1]) <= GRID]
            if not matches:
                problems.append(f'{name}: no instance of {args.block} at ({x:.3f}, {y:.3f}) {orientation}')
            else:
                print(f'views check: {name} at ({x:.3f}, {y:.3f}) {orientation}: found')

    # the SRAM as an empty cell that is placed
    for name in args.empty:
        cell = layout.cell(name)
        if cell is None:
            problems.append(f'no cell {name}')
        elif not cell.is_empty():
            problems.append(f'cell {name} is not empty')
        elif not list(cell.each_parent_inst()):
            problems.append(f'cell {name} is placed nowhere')
        else:
            parents = sorted({layout.cell(parent.parent_cell_index()).name for parent in cell.each_parent_inst()})
            print(f'views check: {name} is an empty cell (black box), placed in {" ".join(parents)}')

    # nothing below the first open layer inside the keep-out
    keepout_x, keepout_y = (Fraction(value) for value in args.keepout_from)
    keepout = db.DBox(die.left + die.width() * float(keepout_x), die.bottom + die.height() * float(keepout_y),
                      die.right, die.top)
    inner = keepout.enlarged(-GRID, -GRID)
    allowed = set(args.allowed)
    seen = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        if name in allowed:
            continue
        shapes = db.RecursiveShapeIterator(layout, top, index, inner.to_itype(layout.dbu), True)
        count = 0
        first = None
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.overlaps(inner):
                count += 1
                first = first or box
            shapes.next()
        if not count:
            continue

        # A layer that the kit does not have is a marker of the flow, such as
        # the outline or a placement blockage, and no mask is made of it.
        if name is None:
            print(f'views check: {count} shapes on {info.layer}/{info.datatype}, not a layer of the kit, '
                  f'inside the keep-out, first at {first}')
            continue
        seen += count
        problems.append(f'{count} shapes on {name} ({info.layer}/{info.datatype}) inside the keep-out, first at {first}')
    print(f'views check: keep-out {keepout}: {seen} shapes on layers of the kit other than {" ".join(sorted(allowed))}')
    return report_gds(problems)


def report_gds(problems):
    for problem in problems[:20]:
        print(f'views check: {problem}')
    print(f'views check: GDS {"FAIL" if problems else "PASS"}')
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description='read the hand-off views back against their layout')
    commands = parser.add_subparsers(dest='command', required=True)

    host = commands.add_parser('host', help='a netlist that holds one instance of the level, from its ports')
    host.add_argument('--netlist', required=True)
    host.add_argument('--module', required=True)
    host.add_argument('--host', required=True)
    host.add_argument('--out', required=True)

    layout = commands.add_parser('layout', help='the layout view as read back')
    layout.add_argument('--dump', required=True)
    layout.add_argument('--keepout-from', nargs=2, required=True, metavar=('X', 'Y'),
                        help='the keep-out from these fractions of the width and height to the north-east corner')
    layout.add_argument('--open-below', required=True, help='first layer that may be obstructed in the keep-out')
    layout.add_argument('--closed', nargs='+', required=True, help='layers obstructed over the whole die')
    layout.add_argument('--side', nargs=3, action='append', required=True, metavar=('SIDE', 'LAYER', 'EXPRESSION'),
                        help='pins whose name the expression matches stand on this side and layer; the first match counts')
    layout.add_argument('--supplies', nargs='+', required=True)
    layout.add_argument('--supply-layers', nargs='+', required=True)

    arcs = commands.add_parser('arcs', help='port arcs of the timing view against the flat layout')
    arcs.add_argument('--view', required=True)
    arcs.add_argument('--flat', required=True)
    arcs.add_argument('--corner', required=True)
    arcs.add_argument('--tolerance', type=float, required=True, help='ps')

    gds = commands.add_parser('gds', help='the GDS against the DEF')
    gds.add_argument('--gds', required=True)
    gds.add_argument('--top', required=True)
    gds.add_argument('--def', dest='def_file', required=True)
    gds.add_argument('--block', required=True)
    gds.add_argument('--block-lef', required=True)
    gds.add_argument('--count', type=int, required=True)
    gds.add_argument('--empty', nargs='+', required=True)
    gds.add_argument('--layer-map', required=True, help="the kit's layer map: name, purpose, layer, datatype")
    gds.add_argument('--keepout-from', nargs=2, required=True, metavar=('X', 'Y'))
    gds.add_argument('--allowed', nargs='+', required=True, help='kit layers that may have shapes in the keep-out')

    args = parser.parse_args()
    return {'host': write_host, 'layout': check_layout, 'arcs': check_arcs, 'gds': check_gds}[args.command](args)


if __name__ == '__main__':
    sys.exit(main())
