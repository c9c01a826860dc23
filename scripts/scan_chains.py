#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_INPUT = "SI"
REGISTER_OUTPUTS = ("QN", "Q")

# cells that a chain may pass through: input, output, inverting; timing repair
# also puts the kit's clock inverters (CKINVDC) on data paths
PASS_CELLS = {"BUF": ("A", "Y", 0), "HB": ("A", "Y", 0), "INV": ("A", "Y", 1), "CKINVDC": ("A", "Y", 1)}

STITCH_LINE = re.compile(r"^scan chain (\d+) on (\S+): (\d+) registers")


class Failure(Exception):
    pass


def bits(text):
    text = text.strip()
    parts = re.findall(r"\\\S+|[^\s,{}]+", text) if text.startswith("{") else [text]
    return [part[1:] if part.startswith("\\") else part for part in parts]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def expand(self, names):
        expanded = []
        for name in names:
            if name in self.vectors and "[" not in name:
                high, low = self.vectors[name]
                step = -1 if high >= low else 1
                expanded += [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                expanded.append(name)
        return expanded


def parse_netlist(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S):
        module = Module(match.group(1).lstrip("\\"))
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue

            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                for name in re.split(r"\s*,\s*", declaration.group(5).strip()):
                    name = name.lstrip("\\").strip()
                    if declaration.group(2):
                        module.vectors[name] = (int(declaration.group(3)), int(declaration.group(4)))
                    if declaration.group(1) != "wire":
                        module.ports[name] = declaration.group(1)
                continue

            assign = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                for left, right in zip(module.expand(bits(assign.group(1))), module.expand(bits(assign.group(2)))):
                    module.aliases[left] = right
                continue

            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise Failure(f"{path}: module {module.name}: statement not understood: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", instance.group(3)):
                if pin.group(2):
                    pins[pin.group(1).strip().lstrip("\\")] = pin.group(2)
            module.instances[instance.group(2).lstrip("\\")] = (instance.group(1), pins)
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module")
    return modules


def model_pins(paths):
    cells = {}
    for path in paths:
        with open(path) as source:
            text = source.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\([^)]*\))?\s*;(.*?)\bendmodule\b", text, re.S):
            pins = {"input": set(), "output": set()}
            for declaration in re.finditer(r"\b(input|output)\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                           match.group(2)):
                pins[declaration.group(1)] |= {name.strip() for name in declaration.group(2).split(",")}
            cells.setdefault(match.group(1), (pins["output"], pins["input"]))
    return cells


class Tracer:
    def __init__(self, modules, cells, scan_in, scan_out):
        self.modules = modules
        self.cells = cells
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.drivers = {}
        self.chains = {}

    def outputs(self, cell):
        if cell in self.modules:
            return {name for name, kind in self.modules[cell].ports.items() if kind == "output"}
        if cell not in self.cells:
            raise Failure(f"no model of cell {cell}")
        return self.cells[cell][0]

    def is_scan_register(self, cell):
        return cell in self.cells and SCAN_INPUT in self.cells[cell][1]

    def pin_bits(self, cell, pin, width):
        inner = self.modules.get(cell)
        if inner is not None and pin in inner.vectors:
            return inner.expand([pin])
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def driver_map(self, module):
        if module.name not in self.drivers:
            drivers = {}
            for inst, (cell, pins) in module.instances.items():
                outputs = self.outputs(cell)
                for pin, connection in pins.items():
                    if pin.split("[")[0] not in outputs:
                        continue
                    nets = module.expand(bits(connection))
                    pin_bits = [pin] if "[" in pin else self.pin_bits(cell, pin, len(nets))
                    if len(pin_bits) != len(nets):
                        raise Failure(f"{module.name}: {inst}/{pin} has {len(nets)} nets for {len(pin_bits)} bits")
                    for pin_bit, net in zip(pin_bits, nets):
                        if net in drivers:
                            raise Failure(f"{module.name}: net {net} has two drivers")
                        drivers[net] = (inst, pin_bit)
            self.drivers[module.name] = drivers
        return self.drivers[module.name]

    def pin_net(self, module, inst, pin_bit):
        cell, pins = module.instances[inst]
        if pin_bit in pins:
            return module.expand(bits(pins[pin_bit]))[0]
        name = pin_bit.split("[")[0]
        if name not in pins:
            raise Failure(f"{module.name}: {inst} ({cell}) has no connection on {name}")
        nets = module.expand(bits(pins[name]))
        pin_bits = self.pin_bits(cell, name, len(nets))
        if pin_bit not in pin_bits:
            raise Failure(f"{module.name}: {inst} ({cell}) has no pin {pin_bit}")
        return nets[pin_bits.index(pin_bit)]

    # Back from scan_out to scan_in: the registers in shift order, the
    # inversion parity and the count of the module's own registers.
    def chain(self, module_name, number):
        key = (module_name, number)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[module_name]
        drivers = self.driver_map(module)
        start = f"{self.scan_in}[{number}]"
        net = f"{self.scan_out}[{number}]"
        if self.scan_out not in module.vectors:
            raise Failure(f"{module_name}: no port {self.scan_out}")

        backward = []
        inversions = 0
        own = 0
        seen = set()
        while True:
            while net in module.aliases:
                net = module.aliases[net]
            if net == start:
                break
            if net in seen:
                raise Failure(f"{module_name} chain {number}: loop at net {net}")
            seen.add(net)
            if net not in drivers:
                raise Failure(f"{module_name} chain {number}: net {net} has no driver, "
                              f"{len(backward)} registers from {self.scan_out}[{number}]")
            inst, pin = drivers[net]
            cell = module.instances[inst][0]

            if cell in self.modules:
                if not pin.startswith(self.scan_out + "["):
                    raise Failure(f"{module_name} chain {number}: reaches {inst}/{pin}, not a scan output")
                index = pin.split("[")[1]
                length, inverted, registers, _ = self.chain(cell, int(index.rstrip("]")))
                backward += [f"{inst}/{name}" for name in reversed(registers)]
                inversions += inverted
                net = self.pin_net(module, inst, f"{self.scan_in}[{index}")
                continue

            if pin in REGISTER_OUTPUTS and self.is_scan_register(cell):
                backward.append(inst)
                own += 1
                inversions += pin == "QN"
                net = self.pin_net(module, inst, SCAN_INPUT)
                continue

            kind = next((prefix for prefix in PASS_CELLS if cell.startswith(prefix)), None)
            if kind is None or pin != PASS_CELLS[kind][1]:
                raise Failure(f"{module_name} chain {number}: passes through {inst} ({cell}) pin {pin}")
            inversions += PASS_CELLS[kind][2]
            net = self.pin_net(module, inst, PASS_CELLS[kind][0])

        registers = list(reversed(backward))
        self.chains[key] = (len(registers), inversions % 2, registers, own)
        return self.chains[key]

    def scan_registers(self, module_name, prefix=""):
        found = []
        for inst, (cell, pins) in self.modules[module_name].instances.items():
            if cell in self.modules:
                found += self.scan_registers(cell, f"{prefix}{inst}/")
            elif self.is_scan_register(cell):
                found.append(prefix + inst)
        return found


def stitch_counts(path):
    counts = {}
    with open(path) as log:
        for line in log:
            match = STITCH_LINE.match(line)
            if match:
                counts[int(match.group(1))] = int(match.group(3))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--stitch-log", action="append", default=[], metavar="MODULE=LOG",
                        help="placement log with the stitching report of a level")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--list", help="registers of every chain in shift order")
    args = parser.parse_args()

    failures = []
    try:
        modules = {}
        for path in args.netlist:
            for name, module in parse_netlist(path).items():
                if name in modules:
                    raise Failure(f"module {name} is in more than one netlist")
                modules[name] = module
        if args.top not in modules:
            raise Failure(f"no module {args.top} in {' '.join(args.netlist)}")
        tracer = Tracer(modules, model_pins(args.models), args.scan_in, args.scan_out)

        chains = [tracer.chain(args.top, number) for number in range(args.chains)]
        for number, (length, inverted, registers, own) in enumerate(chains):
            if length == 0:
                failures.append(f"chain {number} holds no register")
                continue
            print(f"chain {number}: {length} registers, {'inverting' if inverted else 'not inverting'}, "
                  f"{registers[0]} to {registers[-1]}")

        # each level's own registers against its stitching report
        if not args.stitch_log:
            print("NOTE no stitching report given, the chains are not compared with one")
        for entry in args.stitch_log:
            name, log = entry.split("=", 1)
            if name not in modules:
                raise Failure(f"no module {name} for {log}")
            counts = stitch_counts(log)
            if not counts:
                failures.append(f"{log}: no stitching report")
            for number, count in sorted(counts.items()):
                traced = tracer.chain(name, number)[3]
                print(f"{name} chain {number}: {traced} of its own registers traced, {count} stitched, "
                      f"{'agree' if traced == count else 'DIFFER'}")
                if traced != count:
                    failures.append(f"{name} chain {number}: {traced} of its own registers traced, {count} stitched")

        # every scan register on exactly one chain
        on_chain = {}
        for number, (length, inverted, registers, own) in enumerate(chains):
            for register in registers:
                if register in on_chain:
                    failures.append(f"{register} is on chains {on_chain[register]} and {number}")
                on_chain[register] = number
        every = tracer.scan_registers(args.top)
        left = sorted(set(every) - set(on_chain))
        print(f"scan registers: {len(every)}, on chains: {len(on_chain)}")
        if left:
            failures.append(f"{len(left)} scan registers on no chain, first {left[:5]}")
    except Failure as failure:
        failures.append(str(failure))

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1

    with open(args.plusargs, "w") as out:
        for number, (length, inverted, registers, own) in enumerate(chains):
            out.write(f"+chain_length_{number}={length} +chain_inverted_{number}={inverted}\n")
    if args.list:
        with open(args.list, "w") as out:
            for number, (length, inverted, registers, own) in enumerate(chains):
                for position, register in enumerate(registers):
                    out.write(f"{number} {position} {register}\n")
    print(f"chains: {args.chains} traced, {len(on_chain)} registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
