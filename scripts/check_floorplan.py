#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from fractions import Fraction

# floorplan and scan targets of the specification, by level
TARGETS = {
    'partition': {
        'utilization_pct': 64,
        'utilization_tolerance_pct': 1,
        'top_layer': 'M5',
        'signal_top_layer': 'M5',
        'pin_sides': [('*', 'south')],
        'chains': {0: 'clk_core', 1: 'clk_core', 2: 'clk_core', 3: 'clk_core'},
    },
    'top': {
        'top_layer': 'M9',
        'signal_top_layer': 'M7',
        'keepout_below': 'M8',
        'pin_sides': [('in_*', 'west'), ('out_*', 'east'), ('ahb_*', 'south'), ('scan_*', 'south'),
                      ('clk_*', 'south'), ('rst_*', 'south')],
        'partitions': 8,
        'channel_um': 12,
        'chains': {0: 'clk_core', 1: 'clk_core', 2: 'clk_core', 3: 'clk_core', 4: 'clk_fabric'},
    },
}
PARTITION_MASTER = 'cpr_partition'
SRAM_MASTER = 'fakeregfile_128x64'

# kit cells, by name
SCAN_FLOP = re.compile(r'^SDF')
PLAIN_FLOP = re.compile(r'^DFF')
CLOCK_GATE = re.compile(r'^ICG')
SCAN_DATA_PIN = 'SI'
SCAN_ENABLE_PIN = 'SE'
CLOCK_PIN = 'CLK'


class InputError(Exception):
    pass


def tokenize(text, where):
    tokens = []
    at = 0
    size = len(text)
    while at < size:
        char = text[at]
        if char.isspace():
            at += 1
        elif char == '#':
            end = text.find('\n', at)
            at = size if end < 0 else end
        elif char == '"':
            end = text.find('"', at + 1)
            if end < 0:
                raise InputError(f'{where}: a quoted string does not end')
            tokens.append(text[at:end + 1])
            at = end + 1
        else:
            end = at
            while end < size and not text[end].isspace():
                end += 1
            tokens.append(text[at:end])
            at = end
    return tokens


def statement(tokens, at):
    end = tokens.index(';', at)
    return tokens[at:end], end + 1


class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ''
        self.width = None
        self.height = None
        self.pins = {}


class Lef:
    def __init__(self):
        self.layers = []
        self.layer_type = {}
        self.layer_width = {}
        self.vias = {}
        self.sites = {}
        self.macros = {}

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f'{path}: {error.strerror}')
        tokens = tokenize(text, path)
        at = 0
        try:
            while at < len(tokens):
                word = tokens[at]
                if word == 'END' and tokens[at + 1] == 'LIBRARY':
                    return
                if word in ('UNITS', 'PROPERTYDEFINITIONS', 'SPACING', 'BEGINEXT'):
                    at = self.skip_block(tokens, at + 1, word if word != 'BEGINEXT' else None)
                elif word == 'LAYER':
                    at = self.read_layer(tokens, at + 1)
                elif word == 'VIA':
                    at = self.read_via(tokens, at + 1)
                elif word in ('VIARULE', 'NONDEFAULTRULE'):
                    at = self.skip_block(tokens, at + 2, tokens[at + 1])
                elif word == 'SITE':
                    at = self.read_site(tokens, at + 1)
                elif word == 'MACRO':
                    at = self.read_macro(tokens, at + 1)
                elif word in ('VERSION', 'BUSBITCHARS', 'DIVIDERCHAR', 'NAMESCASESENSITIVE', 'MANUFACTURINGGRID',
                              'CLEARANCEMEASURE', 'USEMINSPACING', 'FIXEDMASK', 'NOWIREEXTENSIONATPIN',
                              'MAXVIASTACK'):
                    _, at = statement(tokens, at)
                else:
                    raise InputError(f'{path}: no rule for the LEF statement {word}')
        except (ValueError, IndexError):
            raise InputError(f'{path}: the file ends inside a statement')

    def skip_block(self, tokens, at, name):
        while True:
            if name is None and tokens[at] == 'ENDEXT':
                return at + 1
            if tokens[at] == 'END' and tokens[at + 1] == name:
                return at + 2
            at += 1

    def read_layer(self, tokens, at):
        name = tokens[at]
        at += 1
        self.layers.append(name)
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            words, at = statement(tokens, at)
            if words[0] == 'TYPE':
                self.layer_type[name] = words[1]
            elif words[0] == 'WIDTH':
                self.layer_width[name] = float(words[1])
        return at + 2

    def read_via(self, tokens, at):
        name = tokens[at]
        at += 1
        layers = set()
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at].upper() in ('DEFAULT', 'GENERATED'):
                at += 1
                continue
            words, at = statement(tokens, at)
            if words[0] == 'LAYER':
                layers.add(words[1])
            elif words[0] == 'LAYERS':
                layers.update(words[1:4])
        self.vias[name] = layers
        return at + 2

    def read_site(self, tokens, at):
        name = tokens[at]
        at += 1
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            words, at = statement(tokens, at)
            if words[0] == 'SIZE':
                self.sites[name] = (float(words[1]), float(words[3]))
        return at + 2

    def read_macro(self, tokens, at):
        macro = Macro(tokens[at])
        at += 1
        while not (tokens[at] == 'END' and tokens[at + 1] == macro.name):
            if tokens[at] == 'PIN':
                at = self.read_pin(tokens, at + 1, macro)
            elif tokens[at] == 'OBS':
                while tokens[at] != 'END':
                    at += 1
                at += 1
            else:
                words, at = statement(tokens, at)
                if words[0] == 'CLASS':
                    macro.cls = ' '.join(words[1:])
                elif words[0] == 'SIZE':
                    macro.width = float(words[1])
                    macro.height = float(words[3])
        self.macros[macro.name] = macro
        return at + 2

    def read_pin(self, tokens, at, macro):
        name = tokens[at]
        at += 1
        pin = {'direction': 'INPUT', 'use': 'SIGNAL', 'rects': []}
        while not (tokens[at] == 'END' and tokens[at + 1] == name):
            if tokens[at] == 'PORT':
                at += 1
                layer = None
                while tokens[at] != 'END':
                    words, at = statement(tokens, at)
                    if words[0] == 'LAYER':
                        layer = words[1]
                    elif words[0] == 'RECT':
                        numbers = [float(word) for word in words[1:] if word not in ('MASK',)][-4:]
                        pin['rects'].append((layer, *numbers))
                at += 1
                continue
            words, at = statement(tokens, at)
            if words[0] == 'DIRECTION':
                pin['direction'] = words[1]
            elif words[0] == 'USE':
                pin['use'] = words[1]
        macro.pins[name] = pin
        return at + 2

    def layer_rank(self, name):
        if name not in self.layers:
            raise InputError(f'the layer {name} is not in the technology LEF')
        return self.layers.index(name)


def orient_point(orient, x, y, width, height):
    # a macro's point in its own frame, turned and shifted so that its box starts at 0 0
    return {
        'N': (x, y), 'S': (width - x, height - y), 'W': (height - y, x), 'E': (y, width - x),
        'FN': (width - x, y), 'FS': (x, height - y), 'FW': (height - y, width - x), 'FE': (y, x),
    }[orient]


def orient_offset(orient, x, y):
    # a pin shape about its placement point
    return {
        'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
        'FN': (-x, y), 'FS': (x, -y), 'FW': (-y, -x), 'FE': (y, x),
    }[orient]


def box_of(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return (min(xs), min(ys), max(xs), max(ys))


class Def:
    def __init__(self, path, lef, watch=None):
        self.path = path
        self.lef = lef
        self.watch_for = watch
        self.watch = None
        self.layer_use = {}
        self.dbu = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.port_nets = {}
        self.shapes = []
        self.vias = {}
        self.read()

    def fail(self, text):
        raise InputError(f'{self.path}: {text}')

    def read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            self.fail(error.strerror)
        tokens = tokenize(text, self.path)
        at = 0
        sections = {
            'VIAS': self.read_via, 'COMPONENTS': self.read_component, 'PINS': self.read_pin,
            'BLOCKAGES': self.read_blockage, 'SPECIALNETS': self.read_special_net, 'NETS': self.read_net,
        }
        skipped = ('NONDEFAULTRULES', 'REGIONS', 'GROUPS', 'SCANCHAINS', 'PINPROPERTIES', 'FILLS', 'SLOTS',
                   'STYLES')
        try:
            while at < len(tokens):
                word = tokens[at]
                if word == 'END' and tokens[at + 1] == 'DESIGN':
                    break
                if word in sections or word in skipped:
                    _, at = statement(tokens, at)
                    while tokens[at] != 'END':
                        words, at = statement(tokens, at)
                        if word in sections:
                            sections[word](words)
                    if tokens[at + 1] != word:
                        self.fail(f'{word} ends with END {tokens[at + 1]}')
                    at += 2
                elif word == 'PROPERTYDEFINITIONS':
                    while not (tokens[at] == 'END' and tokens[at + 1] == word):
                        at += 1
                    at += 2
                else:
                    words, at = statement(tokens, at)
                    if word == 'UNITS':
                        self.dbu = int(words[3])
                    elif word == 'DIEAREA':
                        points = self.points(words[1:])
                        if len(points) != 2:
                            self.fail('DIEAREA is a polygon, and the outline is planned as a rectangle')
                        self.die = box_of(points)
                        if self.watch_for is not None:
                            self.watch = self.watch_for(self.die)
                    elif word == 'ROW':
                        self.read_row(words)
                    elif word not in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'TRACKS',
                                      'GCELLGRID', 'HISTORY', 'COMPONENTMASKSHIFT'):
                        self.fail(f'no rule for the DEF statement {word}')
            else:
                self.fail('no END DESIGN')
        except (ValueError, IndexError):
            self.fail('the file ends inside a statement, or a statement has too few words')
        if self.dbu is None or self.die is None:
            self.fail('UNITS or DIEAREA is missing')

    def points(self, words):
        points = []
        last = (0, 0)
        at = 0
        while at < len(words) and words[at] == '(':
            x = last[0] if words[at + 1] == '*' else int(words[at + 1])
            y = last[1] if words[at + 2] == '*' else int(words[at + 2])
            last = (x, y)
            points.append(last)
            at = words.index(')', at) + 1
        return points

    def read_row(self, words):
        site = self.lef.sites.get(words[2])
        if site is None:
            self.fail(f'the row {words[1]} names the site {words[2]}, which no LEF gives')
        x, y = int(words[3]), int(words[4])
        count_x, count_y = 1, 1
        if 'DO' in words:
            at = words.index('DO')
            count_x, count_y = int(words[at + 1]), int(words[at + 3])
        width = round(site[0] * self.dbu)
        height = round(site[1] * self.dbu)
        self.rows.append((x, y, x + count_x * width, y + count_y * height))

    def read_via(self, words):
        layers = set()
        for at, word in enumerate(words):
            if word == 'LAYERS':
                layers.update(words[at + 1:at + 4])
            elif word in ('RECT', 'POLYGON'):
                layers.add(words[at + 1])
        self.vias[words[1]] = layers

    def via_layers(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        self.fail(f'the via {name} is in no VIAS section or LEF')

    def read_component(self, words):
        name, master = words[1], words[2]
        if master not in self.lef.macros:
            self.fail(f'the component {name} is a {master}, which no LEF gives')
        place = None
        for at, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'COVER') and words[at - 1] == '+':
                place = (int(words[at + 2]), int(words[at + 3]), words[at + 5])
        self.components[name] = {'master': master, 'place': place, 'terms': {}}

    def box(self, name):
        component = self.components[name]
        macro = self.lef.macros[component['master']]
        x, y, orient = component['place']
        width = round(macro.width * self.dbu)
        height = round(macro.height * self.dbu)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (x, y, x + width, y + height)

    def term_box(self, name, pin):
        component = self.components[name]
        macro = self.lef.macros[component['master']]
        x, y, orient = component['place']
        points = []
        for layer, x1, y1, x2, y2 in macro.pins[pin]['rects']:
            for px, py in ((x1, y1), (x2, y2)):
                tx, ty = orient_point(orient, px, py, macro.width, macro.height)
                points.append((x + round(tx * self.dbu), y + round(ty * self.dbu)))
        return box_of(points) if points else None

    def read_pin(self, words):
        name = words[1]
        pin = {'net': None, 'direction': 'INPUT', 'use': 'SIGNAL', 'special': False, 'shapes': []}
        ports = []
        layer_shapes = []
        at = 2
        while at < len(words):
            word = words[at]
            if word != '+':
                at += 1
                continue
            key = words[at + 1]
            if key == 'NET':
                pin['net'] = words[at + 2]
            elif key == 'DIRECTION':
                pin['direction'] = words[at + 2]
            elif key == 'USE':
                pin['use'] = words[at + 2]
            elif key == 'SPECIAL':
                pin['special'] = True
            elif key == 'PORT':
                if layer_shapes:
                    self.fail(f'the pin {name} has shapes before its first PORT')
            elif key == 'LAYER':
                end = words.index(')', words.index(')', at) + 1)
                points = self.points(words[words.index('(', at):end + 1])
                layer_shapes.append((words[at + 2], points))
                at = end + 1
                continue
            elif key == 'POLYGON':
                end = at + 3
                while end < len(words) and words[end] != '+':
                    end += 1
                layer_shapes.append((words[at + 2], self.points(words[at + 3:end])))
                at = end
                continue
            elif key in ('PLACED', 'FIXED', 'COVER'):
                x, y, orient = int(words[at + 3]), int(words[at + 4]), words[at + 6]
                ports.append([(layer, [(x + dx, y + dy) for dx, dy in
                                       (orient_offset(orient, px, py) for px, py in points)])
                              for layer, points in layer_shapes])
                layer_shapes = []
            at += 2
        for port in ports:
            for layer, points in port:
                pin['shapes'].append((layer, box_of(points)))
        self.pins[name] = pin

    def read_blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == 'LAYER' else None
        soft = '+ SOFT' in ' '.join(words) or 'PARTIAL' in words
        at = 0
        while at < len(words):
            if words[at] == 'RECT':
                end = words.index(')', words.index(')', at) + 1)
                self.blockages.append((kind, layer, soft, box_of(self.points(words[at + 1:end + 1]))))
                at = end + 1
            elif words[at] == 'POLYGON':
                self.fail('a polygon blockage has no rule here')
            else:
                at += 1

    def connections(self, words):
        terms = []
        at = 2
        while at < len(words) and words[at] == '(':
            end = words.index(')', at)
            terms.append((words[at + 1], words[at + 2]))
            at = end + 1
        return terms, at

    def read_net(self, words):
        name = words[1]
        terms, at = self.connections(words)
        self.nets[name] = terms
        for comp, pin in terms:
            if comp == 'PIN':
                self.port_nets[pin] = name
            elif comp in self.components:
                self.components[comp]['terms'][pin] = name
            elif comp != 'PIN':
                self.fail(f'the net {name} reaches {comp}, which is not a component')
        self.read_routing(words, at, special=False, net=name)

    def read_special_net(self, words):
        terms, at = self.connections(words)
        self.read_routing(words, at, special=True, net=words[1])

    def read_routing(self, words, at, special, net):
        while at < len(words):
            if words[at] != '+':
                self.fail(f'the net {net} has an unread word {words[at]}')
            key = words[at + 1]
            if key in ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD'):
                at = self.read_path(words, at + 2, special, net)
            elif special and key == 'RECT':
                end = words.index(')', words.index(')', at) + 1)
                self.add_box(words[at + 2], box_of(self.points(words[at + 3:end + 1])), special, net)
                at = end + 1
            elif special and key == 'POLYGON':
                end = at + 3
                while end < len(words) and words[end] != '+':
                    end += 1
                self.add_box(words[at + 2], box_of(self.points(words[at + 3:end])), special, net)
                at = end
            elif special and key == 'VIA':
                via = words[at + 2]
                end = at + 3
                while end < len(words) and words[end] != '+':
                    end += 1
                for x, y in self.points([word for word in words[at + 3:end] if word not in
                                         ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW')]):
                    for layer in self.via_layers(via):
                        self.add_box(layer, (x, y, x, y), special, net)
                at = end
            else:
                at += 2
                while at < len(words) and words[at] != '+':
                    at += 1

    def read_path(self, words, at, special, net):
        layer = words[at]
        at += 1
        width = 0
        if special:
            width = int(words[at])
            at += 1
        last = None
        while at < len(words):
            word = words[at]
            if word == '+':
                if words[at + 1] in ('SHAPE', 'STYLE', 'MASK'):
                    at += 3
                    continue
                break
            if word == 'NEW':
                layer = words[at + 1]
                at += 2
                if special:
                    width = int(words[at])
                    at += 1
                last = None
            elif word == '(':
                end = words.index(')', at)
                x = last[0] if words[at + 1] == '*' else int(words[at + 1])
                y = last[1] if words[at + 2] == '*' else int(words[at + 2])
                half = width // 2 if special else round(self.lef.layer_width.get(layer, 0) * self.dbu / 2)
                start = last if last is not None else (x, y)
                self.add_box(layer, (min(start[0], x) - half, min(start[1], y) - half,
                                     max(start[0], x) + half, max(start[1], y) + half), special, net)
                last = (x, y)
                at = end + 1
            elif word in ('TAPER', 'VIRTUAL'):
                at += 1 if word == 'TAPER' else 5
            elif word in ('TAPERRULE', 'STYLE', 'MASK'):
                at += 2
            elif word == 'RECT':
                end = words.index(')', words.index(')', at) + 1)
                dx1, dy1, dx2, dy2 = [int(value) for value in words[at + 1:end + 1] if value not in ('(', ')')]
                base = last or (0, 0)
                self.add_box(layer, (base[0] + dx1, base[1] + dy1, base[0] + dx2, base[1] + dy2), special, net)
                at = end + 1
            else:
                if last is None:
                    self.fail(f'the via {word} of the net {net} has no point')
                reach = (0, 0)
                at += 1
                if at < len(words) and words[at] in ('N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'):
                    at += 1
                if at < len(words) and words[at] == 'DO':
                    count_x, count_y, step_x, step_y = (int(words[at + offset]) for offset in (1, 3, 5, 6))
                    reach = ((count_x - 1) * step_x, (count_y - 1) * step_y)
                    at += 7
                for via_layer in self.via_layers(word):
                    self.add_box(via_layer, (last[0], last[1], last[0] + reach[0], last[1] + reach[1]), special, net)
        return at

    def add_box(self, layer, box, special, net):
        key = (layer, special)
        if key not in self.layer_use:
            self.layer_use[key] = net
        if self.watch is not None and overlaps(box, self.watch):
            self.shapes.append((layer, box, special, net))


class Check:
    def __init__(self):
        self.results = []

    def item(self, name, passed, text):
        self.results.append((name, passed, text))
        print(f'{"PASS" if passed else "FAIL"}  {name}: {text}')

    def done(self):
        failed = sum(1 for _, passed, _ in self.results if not passed)
        print(f'floorplan: {len(self.results) - failed} passed, {failed} failed')
        return 1 if failed else 0


def matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), name) is not None


def plain(name):
    return name.replace('\\', '')


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def settings(config, names):
    command = ['make', '-s', '-f', config, '--eval', 'print-%: ; @echo "$*=$($*)"'] + [f'print-{name}' for name in names]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise InputError(f'{config}: make could not give the settings ({error})')
    if run.returncode != 0:
        raise InputError(f'{config}: make could not give the settings: {run.stderr.strip()}')
    values = {}
    for line in run.stdout.splitlines():
        key, _, value = line.partition('=')
        values[key] = value.strip()
    if set(values) != set(names):
        raise InputError(f'{config}: make gave {sorted(values)} for {names}')
    return values


def check_utilization(design, target, check):
    rows = design.rows
    if not rows:
        check.item('utilization', False, 'the DEF has no rows, so the core is unknown')
        return
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for component in design.components.values():
        macro = design.lef.macros[component['master']]
        if not macro.cls.startswith('CORE SPACER'):
            used += round(macro.width * design.dbu) * round(macro.height * design.dbu)
    figure = 100.0 * used / core_area
    limit = target['utilization_pct'] + target['utilization_tolerance_pct']
    check.item('utilization', figure <= limit,
               f'{figure:.2f}% of the core ({core_area / design.dbu ** 2:.1f} um2), '
               f'target {target["utilization_pct"]}%, failing above {limit}%')


def check_placed(design, check):
    unplaced = [plain(name) for name, component in design.components.items() if component['place'] is None]
    check.item('placed', not unplaced, f'{len(design.components)} components, {len(unplaced)} not placed' +
               (f', such as {unplaced[0]}' if unplaced else ''))


def pin_side(design, box):
    die = design.die
    sides = []
    if box[0] <= die[0]:
        sides.append('west')
    if box[2] >= die[2]:
        sides.append('east')
    if box[1] <= die[1]:
        sides.append('south')
    if box[3] >= die[3]:
        sides.append('north')
    return sides


def check_pins(design, target, keepout, check):
    wrong = []
    placed = {}
    for name, pin in design.pins.items():
        if pin['use'] in ('POWER', 'GROUND') or pin['special']:
            continue
        if not pin['shapes']:
            wrong.append(f'{plain(name)} is not placed')
            continue
        box = box_of([corner for _, shape in pin['shapes'] for corner in (shape[:2], shape[2:])])
        placed[plain(name)] = box
        want = next((side for pattern, side in target['pin_sides'] if matches(pattern, plain(name))), None)
        if want is None:
            wrong.append(f'{plain(name)} has no side in the plan')
            continue
        sides = pin_side(design, box)
        if sides != [want]:
            wrong.append(f'{plain(name)} is on {"/".join(sides) or "no edge"}, planned {want}')
        elif keepout and want == 'east' and box[3] > keepout[1]:
            wrong.append(f'{plain(name)} is on the east edge beside the keep-out')
    check.item('pin_sides', not wrong and bool(placed),
               f'{len(placed)} signal pins, {len(wrong)} off their side' + (f', such as {wrong[0]}' if wrong else ''))
    if design.level == 'partition' and placed:
        previous = [box for name, box in placed.items() if name.startswith('nb_prev_')]
        following = [box for name, box in placed.items() if name.startswith('nb_next_')]
        others = [box for name, box in placed.items() if not name.startswith('nb_')]
        corners = bool(previous and following and others) and \
            max(box[2] for box in previous) <= min(box[0] for box in others) and \
            min(box[0] for box in following) >= max(box[2] for box in others)
        check.item('neighbor_pins', corners,
                   'nb_prev_* lie west and nb_next_* east of every other pin on the south edge' if corners else
                   'the neighbor pins are not the westmost (nb_prev_*) and eastmost (nb_next_*) groups')


def check_layers(design, target, check):
    rank = design.lef.layer_rank
    top = rank(target['top_layer'])
    signal_top = rank(target['signal_top_layer'])
    over = [(layer, net) for (layer, special), net in design.layer_use.items() if rank(layer) > (top if special else signal_top)]
    for name, pin in design.pins.items():
        supply = pin['special'] or pin['use'] in ('POWER', 'GROUND')
        over += [(layer, name) for layer, _ in pin['shapes'] if rank(layer) > (top if supply else signal_top)]
    check.item('routing_layers', not over,
               f'signal shapes up to {target["signal_top_layer"]}, supply up to {target["top_layer"]}' +
               (f': {len(over)} shapes above, such as {over[0][0]} of {plain(over[0][1])}' if over else ''))


def keepout_of(die):
    width, height = die[2] - die[0], die[3] - die[1]
    return (die[2] - Fraction(width, 4), die[3] - Fraction(height, 3), die[2], die[3])


def check_keepout(design, target, check):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    keepout = keepout_of(die)
    aspect = Fraction(width, height)
    check.item('outline', abs(aspect - 2) <= Fraction(1, 100),
               f'die {width / design.dbu:.3f} x {height / design.dbu:.3f} um, {float(aspect):.3f} wide to tall, planned 2')
    cells = [plain(name) for name, component in design.components.items()
             if component['place'] is not None and overlaps(design.box(name), keepout)]
    check.item('keepout_cells', not cells,
               f'{len(cells)} components in the north-east keep-out' + (f', such as {cells[0]}' if cells else ''))
    below = design.lef.layer_rank(target['keepout_below'])
    wires = [(layer, net) for layer, box, _, net in design.shapes
             if design.lef.layer_rank(layer) < below and overlaps(box, keepout)]
    check.item('keepout_wires', not wires,
               f'{len(wires)} shapes below {target["keepout_below"]} in the keep-out' +
               (f', such as {wires[0][0]} of {plain(wires[0][1])}' if wires else ''))

    def covers(box):
        return box[0] <= keepout[0] + 1 and box[1] <= keepout[1] + 1 and box[2] >= keepout[2] - 1 and box[3] >= keepout[3] - 1

    placement = any(kind == 'PLACEMENT' and not soft and covers(box) for kind, _, soft, box in design.blockages)
    routing = [layer for layer in design.lef.layers[:below] if design.lef.layer_type.get(layer) == 'ROUTING']
    open_layers = [layer for layer in routing if not any(kind == 'LAYER' and blocked == layer and covers(box)
                                                        for kind, blocked, _, box in design.blockages)]
    check.item('keepout_blockages', placement and not open_layers,
               ('a hard placement blockage' if placement else 'no hard placement blockage') +
               (f', and no routing blockage on {" ".join(open_layers)}' if open_layers else
                f', and routing blockages on {routing[0]} to {routing[-1]}'))
    return keepout


def check_partitions(design, target, keepout, check):
    names = [name for name, component in design.components.items() if component['master'] == PARTITION_MASTER]
    check.item('partition_count', len(names) == target['partitions'],
               f'{len(names)} {PARTITION_MASTER} instances, planned {target["partitions"]}')
    if not names:
        return
    if any(design.components[name]['place'] is None for name in names):
        check.item('partition_orientation', False, 'some partitions are not placed')
        return
    boxes = {name: design.box(name) for name in names}
    centers = sorted((box[1] + box[3]) / 2 for box in boxes.values())
    middle = (centers[0] + centers[-1]) / 2
    north = [name for name in names if (boxes[name][1] + boxes[name][3]) / 2 > middle]
    south = [name for name in names if name not in north]
    wrong = [f'{plain(name)} is {design.components[name]["place"][2]}, planned {want}'
             for row, want in ((north, 'N'), (south, 'S')) for name in row
             if design.components[name]['place'][2] != want]
    check.item('partition_orientation', not wrong and len(north) == len(south),
               f'{len(north)} north (R0) and {len(south)} south (R180)' + (f': {wrong[0]}' if wrong else ''))
    limit = target['channel_um'] * design.dbu
    gaps = []
    for row in (north, south):
        ordered = sorted(row, key=lambda name: boxes[name][0])
        gaps += [boxes[right][0] - boxes[left][2] for left, right in zip(ordered, ordered[1:])]
    if north and south:
        gaps.append(min(boxes[name][1] for name in north) - max(boxes[name][3] for name in south))
    check.item('channels', all(0 <= gap <= limit for gap in gaps),
               f'channels of {min(gaps) / design.dbu:.2f} to {max(gaps) / design.dbu:.2f} um, at most {target["channel_um"]}'
               if gaps else 'no channel between partitions')
    east = max(box[2] for box in boxes.values())
    check.item('partition_region', east <= keepout[0] + 1,
               f'partitions end {east / design.dbu:.2f} um from the west edge, within the west three quarters '
               f'({float(keepout[0]) / design.dbu:.2f} um)' if east <= keepout[0] + 1 else
               f'partitions reach {east / design.dbu:.2f} um, past the west three quarters')


def check_sram(design, check):
    names = [name for name, component in design.components.items() if component['master'] == SRAM_MASTER]
    logic = [design.box(name) for name, component in design.components.items()
             if component['place'] is not None and design.lef.macros[component['master']].cls == 'CORE'
             and name not in names]
    if not names or not logic:
        check.item('sram_pins', False, f'{len(names)} {SRAM_MASTER} and {len(logic)} placed logic cells')
        return
    center_x = sum(box[0] + box[2] for box in logic) / (2 * len(logic))
    center_y = sum(box[1] + box[3] for box in logic) / (2 * len(logic))
    macro = design.lef.macros[SRAM_MASTER]
    for name in names:
        if design.components[name]['place'] is None:
            check.item('sram_pins', False, f'{plain(name)} is not placed')
            continue
        box = design.box(name)
        edges = set()
        for pin, data in macro.pins.items():
            if data['use'] in ('POWER', 'GROUND') or not data['rects']:
                continue
            term = design.term_box(name, pin)
            edges.update(side for side, hit in (('west', term[0] <= box[0]), ('east', term[2] >= box[2]),
                                                ('south', term[1] <= box[1]), ('north', term[3] >= box[3])) if hit)
        facing = {'west': (-1, 0), 'east': (1, 0), 'south': (0, -1), 'north': (0, 1)}
        toward = (center_x - (box[0] + box[2]) / 2, center_y - (box[1] + box[3]) / 2)
        good = len(edges) == 1 and sum(a * b for a, b in zip(facing[next(iter(edges))], toward)) > 0
        check.item('sram_pins', good,
                   f'{plain(name)} is {design.components[name]["place"][2]} with its pins on its '
                   f'{"/".join(sorted(edges)) or "no"} edge, ' +
                   ('facing the logic' if good else 'not facing the logic'))


class Netlist:
    def __init__(self, design):
        self.design = design
        self.driver = {}
        for net, terms in design.nets.items():
            for comp, pin in terms:
                if comp == 'PIN':
                    if design.pins.get(pin, {}).get('direction') == 'INPUT':
                        self.driver[net] = ('PIN', pin)
                else:
                    master = design.lef.macros[design.components[comp]['master']]
                    if pin not in master.pins:
                        design.fail(f'{plain(comp)} has no pin {pin}')
                    if master.pins[pin]['direction'] == 'OUTPUT':
                        self.driver[net] = (comp, pin)

    def master(self, comp):
        return self.design.components[comp]['master']

    def single_input(self, comp):
        pins = self.design.lef.macros[self.master(comp)].pins
        inputs = [name for name, pin in pins.items() if pin['direction'] == 'INPUT' and pin['use'] not in ('POWER', 'GROUND')]
        outputs = [name for name, pin in pins.items() if pin['direction'] == 'OUTPUT']
        return inputs[0] if len(inputs) == 1 and len(outputs) == 1 else None

    def source(self, net, through_gates=False):
        # the port or cell that drives a net, through buffers and inverters, and the cells passed
        passed = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, None, passed
            comp, pin = driver
            if comp == 'PIN':
                return 'PIN', pin, passed
            master = self.master(comp)
            if through_gates and CLOCK_GATE.match(master):
                net = self.design.components[comp]['terms'].get(CLOCK_PIN)
            else:
                single = self.single_input(comp)
                if single is None:
                    return comp, pin, passed
                net = self.design.components[comp]['terms'].get(single)
            passed += 1
        return None, None, passed

    def clock_root(self, comp, pin):
        net = self.design.components[comp]['terms'].get(pin)
        kind, name, _ = self.source(net, through_gates=True)
        return plain(name) if kind == 'PIN' else None


def check_chains(design, target, check):
    netlist = Netlist(design)
    chained = set()
    chains = {}
    problems = []
    for name in sorted(design.pins):
        match = re.fullmatch(r'scan_out\[(\d+)\]', plain(name))
        if not match:
            continue
        index = int(match.group(1))
        elements = []
        net = design.port_nets.get(name)
        head = None
        if net is None:
            problems.append(f'{plain(name)} is on no net')
            continue
        while True:
            kind, pin, _ = netlist.source(net)
            if kind == 'PIN':
                head = plain(pin)
                break
            if kind is None:
                problems.append(f'the chain at {plain(name)} has an undriven net or a loop')
                break
            master = netlist.master(kind)
            if SCAN_FLOP.match(master):
                if kind in chained or kind in [element for element, _ in elements]:
                    problems.append(f'{plain(kind)} is on two chains or twice on one')
                    break
                elements.append((kind, netlist.clock_root(kind, CLOCK_PIN)))
                net = design.components[kind]['terms'].get(SCAN_DATA_PIN)
            elif master == PARTITION_MASTER and pin.startswith('scan_out['):
                elements.append((kind, netlist.clock_root(kind, 'clk_core')))
                net = design.components[kind]['terms'].get(pin.replace('scan_out', 'scan_in'))
            else:
                problems.append(f'the chain at {plain(name)} meets {plain(kind)} ({master}) at {pin}')
                break
        chained.update(element for element, _ in elements)
        if head is None:
            continue
        clocks = {clock for _, clock in elements}
        chains[index] = (head, clocks, elements)
        if head != f'scan_in[{index}]':
            problems.append(f'{plain(name)} starts at {head}')
        if None in clocks:
            problems.append(f'a flop of the chain at {plain(name)} has no clock from a port')
        if len(clocks) > 1:
            problems.append(f'the chain at {plain(name)} mixes {" and ".join(sorted(str(c) for c in clocks))}')
        elif target['chains'].get(index) not in clocks:
            problems.append(f'the chain at {plain(name)} runs on {" ".join(str(c) for c in clocks) or "no flop"}, '
                            f'planned {target["chains"].get(index)}')
        last = elements[0][0] if elements else None
        if last and 'stage1_q' in last:
            problems.append(f'the chain at {plain(name)} ends on the synchronizer stage {plain(last)}')
    complete = sorted(chains)
    check.item('chain_count', complete == sorted(target['chains']),
               f'{len(complete)} complete chains, planned {len(target["chains"])}')
    check.item('chain_clocks', not problems,
               'every chain starts at its own scan_in and runs on its planned clock alone' if not problems else
               f'{len(problems)} faults, such as: {problems[0]}')
    scan_flops = [name for name, component in design.components.items() if SCAN_FLOP.match(component['master'])]
    plain_flops = [name for name, component in design.components.items() if PLAIN_FLOP.match(component['master'])]
    loose = [name for name in scan_flops if name not in chained]
    check.item('full_scan', not loose and not plain_flops,
               f'{len(scan_flops)} scan flops, {len(loose)} on no chain, {len(plain_flops)} without scan' +
               (f', such as {plain((loose + plain_flops)[0])}' if loose or plain_flops else ''))
    enables = []
    for name in scan_flops + [name for name, component in design.components.items()
                              if CLOCK_GATE.match(component['master'])]:
        kind, pin, _ = netlist.source(design.components[name]['terms'].get(SCAN_ENABLE_PIN))
        if kind != 'PIN' or plain(pin) != 'scan_en':
            enables.append(f'{plain(name)} takes its scan enable from {plain(str(pin))}')
    check.item('scan_enable', not enables,
               'every scan flop and clock gate takes scan_en' if not enables else
               f'{len(enables)} do not, such as {enables[0]}')


def main():
    parser = argparse.ArgumentParser(description='holds a placed level to the floorplan and scan targets')
    parser.add_argument('--level', choices=sorted(TARGETS), required=True)
    parser.add_argument('--def', dest='def_file', required=True, help='the placed DEF')
    parser.add_argument('--config', required=True, help="the level's flow settings (config.mk)")
    parser.add_argument('lefs', nargs='+', help='technology LEF first, then cells, macros and partitions')
    args = parser.parse_args()
    target = TARGETS[args.level]
    check = Check()
    try:
        lef = Lef()
        for path in args.lefs:
            lef.read(path)
        design = Def(args.def_file, lef, keepout_of if 'keepout_below' in target else None)
        design.level = args.level
        values = settings(args.config, ['MAX_ROUTING_LAYER', 'CORE_UTILIZATION', 'OUTLINE_UTILIZATION'])

        layer = values['MAX_ROUTING_LAYER']
        check.item('setting_routing_layer', layer == target['signal_top_layer'],
                   f'MAX_ROUTING_LAYER is {layer or "unset"}, planned {target["signal_top_layer"]}')
        check_layers(design, target, check)
        check_placed(design, check)

        keepout = None
        if 'keepout_below' in target:
            keepout = check_keepout(design, target, check)
        check_pins(design, target, keepout, check)

        if 'utilization_pct' in target:
            setting = values['OUTLINE_UTILIZATION'] or values['CORE_UTILIZATION']
            good = bool(setting) and float(setting) <= target['utilization_pct']
            check.item('setting_utilization', good,
                       f'the outline is sized for {setting or "no"} % utilization, target {target["utilization_pct"]}%')
            check_utilization(design, target, check)
            check_sram(design, check)
        if 'partitions' in target:
            check_partitions(design, target, keepout, check)

        check_chains(design, target, check)
    except InputError as error:
        check.item('input', False, str(error))
    return check.done()


if __name__ == '__main__':
    sys.exit(main())
