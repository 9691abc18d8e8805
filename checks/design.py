"""Readers for the checks: LEF, DEF, gate netlists and the flow's settings."""

import fnmatch
import gzip
import os
import re
import sys


class CheckError(Exception):
    """An input that can't be read, which fails the check."""


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f'missing file {path}')
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def unescape(name):
    return name.replace('\\', '')


# Results

class Report:
    """One line per item with its figure and PASS or FAIL."""

    def __init__(self, title):
        self.title = title
        self.failed = 0

    def item(self, name, passed, figure):
        print(f'{self.title}: {name:<36} {figure:<64} {"PASS" if passed else "FAIL"}')
        if not passed:
            self.failed += 1
        return passed

    def note(self, text):
        print(f'{self.title}: {text}')

    def finish(self):
        print(f'{self.title}: {"FAIL" if self.failed else "PASS"} ({self.failed} failed)')
        return 1 if self.failed else 0


def run(title, body):
    """Runs a check body; an unreadable input fails it."""
    report = Report(title)
    try:
        body(report)
    except CheckError as error:
        report.item('inputs', False, str(error))
    except (FileNotFoundError, ValueError, KeyError, IndexError) as error:
        report.item('inputs', False, f'unreadable: {type(error).__name__} {error}')
    sys.exit(report.finish())


# LEF

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = 'INPUT'
        self.use = 'SIGNAL'
        self.rects = []


class Master:
    def __init__(self, name):
        self.name = name
        self.cls = ''
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height

    @property
    def is_block(self):
        return self.cls.startswith('BLOCK')

    @property
    def is_physical(self):
        # taps, end caps, fillers and decaps carry no logic
        return self.cls.startswith(('CORE WELLTAP', 'CORE SPACER', 'ENDCAP', 'CORE ENDCAP'))

    @property
    def clock_pins(self):
        return [p for p in self.pins.values() if p.use == 'CLOCK' and p.direction == 'INPUT']

    def inputs(self):
        return [p.name for p in self.pins.values() if p.direction == 'INPUT']

    def outputs(self):
        return [p.name for p in self.pins.values() if p.direction == 'OUTPUT']


class Library:
    def __init__(self):
        self.masters = {}
        self.layers = []

    def read(self, path):
        master = pin = None
        in_port = False
        layer = None
        with open_text(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == 'MACRO':
                    master = Master(words[1])
                    self.masters[master.name] = master
                elif key == 'END' and len(words) > 1 and master and words[1] == master.name:
                    master = None
                elif master is None:
                    if key == 'LAYER' and len(words) == 2:
                        layer = words[1]
                    elif key == 'TYPE' and words[1] == 'ROUTING' and layer:
                        self.layers.append(layer)
                elif key == 'CLASS' and pin is None:
                    master.cls = ' '.join(w for w in words[1:] if w != ';')
                elif key == 'SIZE':
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == 'PIN':
                    pin = Pin(words[1])
                    master.pins[pin.name] = pin
                elif key == 'END' and pin and len(words) > 1 and words[1] == pin.name:
                    pin = None
                    in_port = False
                elif pin and key == 'DIRECTION':
                    pin.direction = words[1]
                elif pin and key == 'USE':
                    pin.use = words[1]
                elif pin and key == 'PORT':
                    in_port = True
                elif pin and in_port and key == 'RECT':
                    pin.rects.append(tuple(float(w) for w in words[1:5]))
                elif key == 'OBS':
                    pin = None
        return self

    def master(self, name):
        if name not in self.masters:
            raise CheckError(f'master {name} is in no LEF that was read')
        return self.masters[name]


def read_library(paths):
    library = Library()
    if not paths:
        raise CheckError('no LEF files given')
    for path in paths:
        library.read(path)
    return library


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.placed = False
        self.x = self.y = 0.0
        self.orient = 'N'

    def box(self, library):
        master = library.master(self.master)
        width, height = master.width, master.height
        if self.orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Port:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = 'INPUT'
        self.layer = None
        self.x = self.y = None


class Design:
    """Connectivity and placement of one flat design."""

    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_layers = {}
        self.sections = set()
        self.row_height = 0.0

    # connections: net -> list of (instance, pin); the instance is None for a port
    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def pin_nets(self):
        table = {}
        for net, pins in self.nets.items():
            for instance, pin in pins:
                if instance is not None:
                    table[(instance, pin)] = net
        return table


def statements(text):
    """DEF statements of one section, as word lists."""
    for statement in text.split(';'):
        words = statement.split()
        if words:
            yield words


def read_def(path):
    design = Design()
    with open_text(path) as handle:
        content = handle.read()
    sections = re.split(r'^(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES)\b[^;]*;\s*$', content, flags=re.M)
    head = sections[0]
    for words in statements(head):
        if words[0] == 'UNITS':
            design.units = float(words[3])
        elif words[0] == 'DIEAREA':
            numbers = [float(w) for w in words if re.match(r'^-?\d+$', w)]
            xs, ys = numbers[0::2], numbers[1::2]
            design.die = tuple(v / design.units for v in (min(xs), min(ys), max(xs), max(ys)))
        elif words[0] == 'ROW':
            design.rows.append(read_row(words, design.units))
    for kind, body in zip(sections[1::2], sections[2::2]):
        body = body.split('\nEND ' + kind)[0]
        design.sections.add(kind)
        reader = {'COMPONENTS': read_components, 'PINS': read_pins, 'NETS': read_nets}.get(kind)
        if reader:
            reader(design, body)
    if design.die is None:
        raise CheckError(f'{path}: no DIEAREA')
    for kind in ('COMPONENTS', 'PINS', 'NETS'):
        if kind not in design.sections:
            raise CheckError(f'{path}: no {kind} section')
    return design


def read_row(words, units):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    x, y = float(words[3]), float(words[4])
    count_x, count_y = int(words[7]), int(words[9])
    step_x = float(words[11]) if len(words) > 11 else 0.0
    step_y = float(words[12]) if len(words) > 12 else 0.0
    return (x / units, y / units, (x + count_x * max(step_x, 1)) / units, (y + max(count_y - 1, 0) * step_y) / units)


def read_components(design, body):
    for words in statements(body):
        if words[0] != '-':
            continue
        component = Component(unescape(words[1]), words[2])
        for i, word in enumerate(words):
            if word in ('PLACED', 'FIXED', 'FIRM', 'COVER'):
                component.placed = True
                component.x = float(words[i + 2]) / design.units
                component.y = float(words[i + 3]) / design.units
                component.orient = words[i + 5]
        design.components[component.name] = component


def read_pins(design, body):
    for words in statements(body):
        if words[0] != '-':
            continue
        port = Port(unescape(words[1]))
        for i, word in enumerate(words):
            if word == 'NET':
                port.net = unescape(words[i + 1])
            elif word == 'DIRECTION':
                port.direction = words[i + 1]
            elif word == 'LAYER' and port.layer is None:
                port.layer = words[i + 1]
            elif word in ('PLACED', 'FIXED', 'COVER') and port.x is None:
                port.x = float(words[i + 2]) / design.units
                port.y = float(words[i + 3]) / design.units
        design.ports[port.name] = port


def read_nets(design, body):
    for words in statements(body):
        if words[0] != '-':
            continue
        net = unescape(words[1])
        design.nets.setdefault(net, [])
        i = 2
        while i < len(words) and words[i] == '(':
            instance, pin = unescape(words[i + 1]), words[i + 2]
            design.connect(net, None if instance == 'PIN' else instance, pin)
            i += 4
        # wiring: each ROUTED, FIXED, COVER or NEW is followed by its layer
        layers = {words[j + 1] for j in range(i, len(words) - 1) if words[j] in ('ROUTED', 'FIXED', 'COVER', 'NEW')}
        if layers:
            design.net_layers[net] = layers


def core_box(design, library):
    """Rows and macros together; the core of a strip with its macro column."""
    if not design.rows:
        raise CheckError('the DEF has no rows')
    heights = sorted({round(r[1], 4) for r in design.rows})
    design.row_height = min((b - a for a, b in zip(heights, heights[1:]) if b > a), default=0.27)
    boxes = [(r[0], r[1], r[2], r[3] + design.row_height) for r in design.rows]
    boxes += [c.box(library) for c in macros(design, library)]
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def macros(design, library):
    return [c for c in design.components.values() if library.master(c.master).is_block]


# Gate netlists

def read_verilog(path):
    """A flat gate netlist: ports, instances with named connections, assigns."""
    design = Design()
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = len(re.findall(r'^\s*module\b', text, re.M))
    if modules != 1:
        raise CheckError(f'{path}: {modules} modules where one flat module was expected')
    body = re.search(r'\bmodule\s+(\\\S+|\w+)\s*(\([^;]*\))?\s*;(.*?)\bendmodule\b', text, re.S)
    if not body:
        raise CheckError(f'{path}: no module')
    identifier = r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+"
    assigns = []
    for statement in body.group(3).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r'(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)', statement, re.S)
        if match:
            for name in re.split(r'\s*,\s*', match.group(5).strip()):
                for bit in bus_bits(name, match.group(3), match.group(4)):
                    port = Port(bit)
                    port.direction = match.group(1).upper()
                    design.ports[bit] = port
                    design.connect(bit, None, bit)
            continue
        if re.match(r'(wire|reg|supply0|supply1|tri)\b', statement):
            continue
        match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
        if match:
            assigns.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = re.match(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$', statement, re.S)
        if not match:
            raise CheckError(f'{path}: unparsed statement "{statement[:80]}"')
        master, instance = match.group(1), unescape(match.group(2))
        design.components[instance] = Component(instance, master)
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)', match.group(3)):
            if value.startswith('{'):
                items = [clean(v) for v in re.findall(identifier, value[1:-1])]
                for k, item in enumerate(items):
                    design.connect(item, instance, f'{pin}[{len(items) - 1 - k}]')
            elif value:
                design.connect(clean(value), instance, pin)
    merge_assigns(design, assigns)
    return design


def clean(name):
    name = name.strip()
    if name.startswith('\\'):
        return name[1:].strip()
    return re.sub(r'\s+', '', name)


def bus_bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if int(lsb) >= int(msb) else -1
    return [f'{name}[{i}]' for i in range(int(msb), int(lsb) + step, step)]


def merge_assigns(design, assigns):
    """Joins the two sides of every assign into one net, keeping port names."""
    alias = {}

    def root(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in assigns:
        a, b = root(left), root(right)
        if a == b:
            continue
        if a in design.ports and b not in design.ports:
            a, b = b, a
        alias[a] = b
        design.nets.setdefault(b, []).extend(design.nets.pop(a, []))
        if a in design.ports and b in design.ports:
            design.ports[a].net = b


def read_design(path):
    if re.search(r'\.def(\.gz)?$', path):
        return read_def(path)
    if re.search(r'\.s?v(\.gz)?$', path):
        return read_verilog(path)
    raise CheckError(f'{path}: neither a DEF nor a Verilog netlist')


# Flow settings

def read_settings(flow_dir, levels=()):
    """Variables of the flow's make settings, with a level's own files read over them, and the text of its Tcl
    scripts."""
    settings = {}
    for config in [os.path.join(flow_dir, 'config.mk'), *levels]:
        with open_text(config) as handle:
            for line in handle:
                line = line.split('#')[0]
                # the flow's scripts never see an unexported variable
                match = re.match(r'\s*unexport\s+(.*)', line)
                if match:
                    for name in match.group(1).split():
                        settings.pop(name, None)
                    continue
                match = re.match(r'\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$', line)
                if match:
                    settings[match.group(1)] = match.group(2)
    scripts = {}
    for name in sorted(os.listdir(flow_dir)):
        if name.endswith('.tcl'):
            with open(os.path.join(flow_dir, name)) as handle:
                scripts[os.path.join(flow_dir, name)] = handle.read()
    return settings, scripts


def find_options(scripts, pattern):
    """Every match of a pattern in the flow's scripts, with the file's path."""
    found = []
    for name, text in scripts.items():
        for line in text.splitlines():
            match = re.search(pattern, line)
            if match and not line.lstrip().startswith('#'):
                found.append((name, match))
    return found


def find_option(scripts, pattern):
    """First match of a pattern in the flow's scripts, with the file's path."""
    found = find_options(scripts, pattern)
    return found[0] if found else (None, None)


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)
