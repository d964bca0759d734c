#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from flat_timing import shown as report_name  # noqa: E402
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
SCAN_FLOP = re.compile(r"SDF")
BUFFER = re.compile(r"(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")
FLOP_OUTPUTS = {"Q": False, "QN": True}     # pin, inverting
CHAIN_IN = "scan_in"
CHAIN_OUT = "scan_out"
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")
TOKEN = re.compile(r"\\\S+|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}


class ChainError(Exception):
    pass


def fail(message):
    print(f"scan_chains: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def script_name():
    path = Path(__file__).resolve()
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def shown(net):
    return net.rstrip()


# CELL PINS

def read_lef_pins(paths):
    masters = {}
    for path in paths:
        master = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = masters.setdefault(words[1], {})
            elif len(words) >= 2 and words[0] == "PIN" and master is not None:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master is not None and pin:
                master[pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "END" and master is not None and words[1] == pin:
                pin = None
    return {name: {"pins": pins, "ranges": bus_ranges(pins)} for name, pins in masters.items()}


def bus_ranges(pins):
    indices = {}
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            indices.setdefault(match.group(1), []).append(int(match.group(2)))
    return {bus: (max(bits), min(bits)) for bus, bits in indices.items()}


def bits_of_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# NETLIST
# OpenROAD writes one flat module per level. Nets keep their Verilog spelling, so an escaped name
# keeps its backslash and closing space and a bus bit reads 'name[3]'.

def canonical(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.fullmatch(body) else token + " "
    return token


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = {}         # port bit, direction
        self.ranges = {}        # bus, (msb, lsb)
        self.instances = {}     # name, (master, {pin bit: net})
        self.aliases = []


def statements(text):
    statement = []
    for token in TOKEN.findall(text):
        if token.startswith(("//", "/*")):
            continue
        if token == "endmodule":
            if statement:
                yield statement
                statement = []
            yield [token]
        elif token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise ChainError("the netlist ends inside a statement")


def split_top(tokens, separator=","):
    parts, depth, part = [], 0, []
    for token in tokens:
        if token in ("(", "{"):
            depth += 1
        elif token in (")", "}"):
            depth -= 1
        if token == separator and depth == 0:
            parts.append(part)
            part = []
        else:
            part.append(token)
    parts.append(part)
    return parts


def expression_bits(module, tokens):
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ChainError(f"{module.name}: cannot read {' '.join(tokens)}")
        bits = []
        for part in split_top(tokens[1:-1]):
            bits.extend(expression_bits(module, part))
        return bits
    constant = re.fullmatch(r"(\d+)'.*", tokens[0])
    if constant:
        return [None] * int(constant.group(1))
    name = canonical(tokens[0])
    rest = tokens[1:]
    if not rest:
        if name in module.ranges:
            return [f"{name}[{bit}]" for bit in bits_of_range(*module.ranges[name])]
        return [name]
    if len(rest) == 3 and rest[0] == "[" and rest[2] == "]":
        return [f"{name}[{rest[1]}]"]
    if len(rest) == 5 and rest[0] == "[" and rest[2] == ":" and rest[4] == "]":
        return [f"{name}[{bit}]" for bit in bits_of_range(int(rest[1]), int(rest[3]))]
    raise ChainError(f"{module.name}: cannot read {' '.join(tokens)}")


def declared_names(tokens):
    words = [token for token in tokens if token not in ("signed", "wire", "reg")]
    bus = None
    if words and words[0] == "[":
        if len(words) < 5 or words[2] != ":" or words[4] != "]":
            raise ChainError(f"cannot read the declaration {' '.join(tokens)}")
        bus = (int(words[1]), int(words[3]))
        words = words[5:]
    return bus, [canonical(word) for word in words if word != ","]


def read_netlist(path):
    modules = {}
    module = None
    for statement in statements(Path(path).read_text()):
        head = statement[0] if statement else ""
        if head == "module":
            module = Module(canonical(statement[1]), path)
            if any(token in KEYWORDS for token in statement):
                raise ChainError(f"{path}: module {module.name} has an ANSI port list, which is not read")
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            if statement:
                raise ChainError(f"{path}: '{' '.join(statement[:6])}' outside a module")
        elif head in ("input", "output", "inout"):
            bus, names = declared_names(statement[1:])
            for name in names:
                if bus:
                    module.ranges[name] = bus
                    for bit in bits_of_range(*bus):
                        module.ports[f"{name}[{bit}]"] = head
                else:
                    module.ports[name] = head
        elif head in KEYWORDS:
            bus, names = declared_names(statement[1:])
            if bus:
                for name in names:
                    module.ranges[name] = bus
        elif head == "assign":
            sides = split_top(statement[1:], "=")
            if len(sides) != 2:
                raise ChainError(f"{path}: cannot read assign {' '.join(statement[1:])}")
            left = expression_bits(module, sides[0])
            right = expression_bits(module, sides[1])
            if len(left) != len(right):
                raise ChainError(f"{path}: assign of unequal widths: {' '.join(statement[1:])}")
            module.aliases.extend(zip(left, right))
        elif statement:
            read_instance(module, statement)
    if not modules:
        raise ChainError(f"{path} holds no module")
    return modules


def read_instance(module, statement):
    master = canonical(statement[0])
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise ChainError(f"{module.path}: cannot read '{' '.join(statement[:8])}'")
    name = canonical(statement[1])
    connections = {}
    for part in split_top(statement[3:-1]):
        if not part:
            continue
        if len(part) < 4 or part[0] != "." or part[2] != "(" or part[-1] != ")":
            raise ChainError(f"{module.path}: instance {shown(name)} has a connection that is not by name")
        connections[part[1]] = part[3:-1]
    module.instances[name] = (master, connections)


# CONNECTIVITY

class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.pins = {}          # instance, {pin bit: net}
        self.drivers = {}       # net, [(instance or None, pin or port)]
        self.loads = {}

        root = {}

        def find(net):
            while root.get(net, net) != net:
                net = root[net]
            return net

        for left, right in module.aliases:
            if left is not None and right is not None:
                root[find(left)] = find(right)

        unknown = sorted({master for master, _ in module.instances.values() if master not in masters})
        if unknown:
            raise ChainError(f"{module.name}: no pin directions for " + ", ".join(unknown))

        for port, direction in module.ports.items():
            net = find(port)
            table = self.drivers if direction == "input" else self.loads
            table.setdefault(net, []).append((None, port))

        for name, (master, connections) in module.instances.items():
            pins = masters[master]["pins"]
            ranges = masters[master]["ranges"]
            bits = {}
            for pin, tokens in connections.items():
                nets = expression_bits(module, tokens)
                if not nets:
                    continue
                if pin in ranges:
                    names = [f"{pin}[{bit}]" for bit in bits_of_range(*ranges[pin])]
                elif pin in pins:
                    names = [pin]
                else:
                    raise ChainError(f"{module.name}: {master} has no pin {pin} ({shown(name)})")
                if len(names) != len(nets):
                    raise ChainError(f"{module.name}: {shown(name)}.{pin} has {len(names)} bits but "
                                     f"{len(nets)} nets")
                for bit, net in zip(names, nets):
                    if net is None:
                        continue
                    net = find(net)
                    bits[bit] = net
                    if pins[bit] == "output":
                        self.drivers.setdefault(net, []).append((name, bit))
                    elif pins[bit] == "input":
                        self.loads.setdefault(net, []).append((name, bit))
            self.pins[name] = bits

    def master(self, instance):
        return self.module.instances[instance][0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise ChainError(f"{self.module.name}: net {shown(net)} has {len(drivers)} drivers")
        return drivers[0]

    def inputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin in self.pins[instance] if pins.get(pin) == "input"]

    def outputs(self, instance):
        pins = self.masters[self.master(instance)]["pins"]
        return [pin for pin in self.pins[instance] if pins.get(pin) == "output"]

    def flops(self):
        return [name for name, (master, _) in self.module.instances.items() if SCAN_FLOP.match(master)]


def repeater(master):
    if INVERTER.match(master):
        return True
    if BUFFER.match(master):
        return False
    return None


# CLOCKS
# A flop's clock is the input port found by walking back from its clock pin through buffers,
# inverters and the clock input of clock gates. Any other cell on the way fails the walk.

def clock_port(design, net, cache):
    walked = []
    while net not in cache:
        if net in walked:
            raise ChainError(f"{design.module.name}: the clock net {shown(net)} lies on a loop")
        instance, pin = design.driver(net)
        if instance is None:
            cache[net] = (pin, 0)
            break
        walked.append(net)
        master = design.master(instance)
        if CLOCK_GATE.match(master):
            source = "CLK"
        elif repeater(master) is not None and len(design.inputs(instance)) == 1:
            source = design.inputs(instance)[0]
        else:
            raise ChainError(f"{design.module.name}: the clock net {shown(net)} is driven by {shown(instance)} "
                             f"({master}), not by a buffer, inverter or clock gate")
        if source not in design.pins[instance]:
            raise ChainError(f"{design.module.name}: {shown(instance)} has no {source} connection")
        net = design.pins[instance][source]

    # cells between each walked net and the port
    port, depth = cache[net]
    for steps, earlier in enumerate(reversed(walked), start=1):
        cache[earlier] = (port, depth + steps)
    return cache[walked[0]] if walked else cache[net]


# CHAINS
# From a net, the next stops of a chain are the SI pins of scan flops, the scan inputs of macros and
# the scan_out ports, reached directly or through buffers and inverters. Other loads are functional.

def next_stops(design, net, inverted, seen):
    if net in seen:
        return []
    seen.add(net)
    stops = []
    for instance, pin in design.loads.get(net, []):
        if instance is None:
            if pin.startswith(CHAIN_OUT + "["):
                stops.append(("port", pin, inverted))
            continue
        master = design.master(instance)
        if SCAN_FLOP.match(master):
            if pin == "SI":
                stops.append(("flop", instance, inverted))
        elif master in design.masters and "module" in design.masters[master]:
            if pin.startswith(CHAIN_IN + "["):
                stops.append(("macro", (instance, pin), inverted))
        elif repeater(master) is not None:
            for output in design.outputs(instance):
                stops.extend(next_stops(design, design.pins[instance][output],
                                        inverted ^ repeater(master), seen))
    return stops


def flop_output(design, flop):
    used = [pin for pin in FLOP_OUTPUTS if pin in design.pins[flop]]
    if len(used) != 1:
        raise ChainError(f"{design.module.name}: scan flop {shown(flop)} has {len(used)} connected outputs")
    return design.pins[flop][used[0]], FLOP_OUTPUTS[used[0]]


def stop_text(stop):
    kind, target, _ = stop
    if kind == "macro":
        return f"{shown(target[0])}/{target[1]}"
    return f"{'flop ' if kind == 'flop' else ''}{shown(target)}"


def trace(design, start_port, label, owners, macro_chains, clocks):
    net = start_port
    inverted = False
    segments = []                # ["top", count] or ["macro", instance, tile chain, count]
    chain_clocks = set()
    depths = []                  # clock cells from the port, fewest and most per stop
    where = f"at {start_port}"
    while True:
        stops = next_stops(design, net, inverted, set())
        if not stops:
            count = len(design.loads.get(net, []))
            raise ChainError(f"{label} breaks {where}: net {shown(net)} reaches no scan input and no "
                             f"{CHAIN_OUT} port ({count} other load{'' if count == 1 else 's'})")
        if len(stops) > 1:
            raise ChainError(f"{label} forks {where}: net {shown(net)} reaches "
                             + ", ".join(stop_text(stop) for stop in stops))
        kind, target, inverted = stops[0]

        if kind == "port":
            return {"end": target, "segments": segments, "inverted": inverted, "clocks": chain_clocks,
                    "depths": (min(low for low, _ in depths), max(high for _, high in depths)) if depths else None}

        if kind == "flop":
            if target in owners:
                problem = "loops back to" if owners[target] == label else f"merges with {owners[target]} at"
                raise ChainError(f"{label} {problem} flop {shown(target)}")
            owners[target] = label
            port, depth = clocks(target)
            chain_clocks.add(port)
            depths.append((depth, depth))
            if not segments or segments[-1][0] != "top":
                segments.append(["top", 0])
            segments[-1][1] += 1
            net, flop_inverts = flop_output(design, target)
            inverted ^= flop_inverts
            where = f"after flop {shown(target)}"
            continue

        # through a macro's own chain
        instance, pin = target
        if target in owners:
            raise ChainError(f"{label} enters {shown(instance)}/{pin} a second time")
        owners[target] = label
        inner = macro_chains(instance, pin)
        segments.append(["macro", instance, inner["index"], inner["length"]])
        chain_clocks.add(inner["clock"])
        depths.append(inner["depths"])
        inverted ^= inner["inverted"]
        exit_pin = inner["end"]
        if exit_pin not in design.pins[instance]:
            raise ChainError(f"{label} breaks at {shown(instance)}: {exit_pin} is not connected")
        net = design.pins[instance][exit_pin]
        where = f"after {shown(instance)}/{exit_pin}"


def chain_ports(design, expected):
    width = sum(1 for port in design.module.ports if port.startswith(CHAIN_IN + "["))
    outputs = sum(1 for port in design.module.ports if port.startswith(CHAIN_OUT + "["))
    if width == 0 or width != outputs or (expected is not None and width != expected):
        raise ChainError(f"{design.module.name} has {width} {CHAIN_IN} and {outputs} {CHAIN_OUT} bits"
                         + (f", expected {expected}" if expected is not None else ""))
    for index in range(width):
        if design.module.ports.get(f"{CHAIN_IN}[{index}]") != "input":
            raise ChainError(f"{design.module.name} has no input {CHAIN_IN}[{index}]")
        if design.module.ports.get(f"{CHAIN_OUT}[{index}]") != "output":
            raise ChainError(f"{design.module.name} has no output {CHAIN_OUT}[{index}]")
    return width


def trace_level(design, expected, macro_chains, clock_of_flop):
    width = chain_ports(design, expected)
    owners = {}
    problems = []
    chains = []
    for index in range(width):
        label = f"{design.module.name} chain {index}"
        try:
            chain = trace(design, f"{CHAIN_IN}[{index}]", label, owners, macro_chains, clock_of_flop)
        except ChainError as error:
            problems.append(str(error))
            continue
        chain["index"] = index
        chain["start"] = f"{CHAIN_IN}[{index}]"
        chain["length"] = sum(segment[-1] for segment in chain["segments"])
        chain["own"] = sum(segment[1] for segment in chain["segments"] if segment[0] == "top")
        if chain["end"] != f"{CHAIN_OUT}[{index}]" and expected is not None:
            problems.append(f"{label} ends at {chain['end']}, not at {CHAIN_OUT}[{index}]")
        if len(chain["clocks"]) != 1:
            problems.append(f"{label} mixes clocks: {', '.join(sorted(chain['clocks']))}")
        chains.append(chain)
    return chains, problems


# TILE

def trace_tile(tile, tile_masters):
    design = Design(tile, tile_masters)
    cache = {}

    def clock_of(flop):
        if "CLK" not in design.pins[flop]:
            raise ChainError(f"{tile.name}: scan flop {shown(flop)} has no clock")
        return clock_port(design, design.pins[flop]["CLK"], cache)

    def no_macro(instance, pin):
        raise ChainError(f"{tile.name}: {shown(instance)} is a macro inside the tile")

    chains, problems = trace_level(design, None, no_macro, clock_of)
    ends = [chain["end"] for chain in chains]
    doubled = sorted({end for end in ends if ends.count(end) > 1})
    if doubled:
        problems.append(f"{tile.name}: several chains end at {', '.join(doubled)}")
    flops = len(design.flops())
    total = sum(chain["length"] for chain in chains)
    if not problems and total != flops:
        problems.append(f"{tile.name}: the chains hold {total} flops but the netlist has {flops} scan flops")
    return design, chains, problems


# REPORT

def tile_list(chain):
    names = []
    for segment in chain["segments"]:
        if segment[0] == "macro" and shown(segment[1]) not in names:
            names.append(shown(segment[1]))
    return names


def segment_text(segment):
    if segment[0] == "top":
        return f"top {segment[1]}"
    return f"{shown(segment[1])} chain {segment[2]} ({segment[3]})"


def cells(chain):
    low, high = chain["depths"]
    return f"{low}-{high}"


def write_report(path, arguments, top, tile, top_chains, tile_chains, totals):
    lines = [
        f"# Generated by {script_name()} from {report_name(arguments.top_netlist)} (top {top.name}) and "
        f"{report_name(arguments.tile_netlist)} (tile {tile.name})",
        "# clock: each flop's clock pin walked back through buffers, inverters and clock gates to a port, "
        "a tile's clock port then walked back in the top; clock_cells counts the cells passed",
        "# inverting: the value leaves scan_out inverted, counting QN outputs and inverters",
        "",
        f"TILE CHAINS ({tile.name})",
        "# chain scan_in scan_out clock clock_cells flops inverting",
    ]
    for chain in tile_chains:
        lines.append(f"{chain['index']:>2} {chain['start']:<12} {chain['end']:<12} {chain['tile_clock']:<8} "
                     f"{cells(chain):>7} {chain['length']:>6} {'yes' if chain['inverted'] else 'no'}")
    lines.append("")

    lines.append(f"CHAINS ({top.name})")
    lines.append("# chain scan_in scan_out clock clock_cells top_flops tile_flops length inverting tiles")
    for chain in top_chains:
        tiles = ", ".join(tile_list(chain)) or "-"
        lines.append(f"{chain['index']:>2} {chain['start']:<12} {chain['end']:<12} "
                     f"{next(iter(chain['clocks'])):<8} {cells(chain):>7} {chain['own']:>5} "
                     f"{chain['length'] - chain['own']:>6} "
                     f"{chain['length']:>6} {'yes' if chain['inverted'] else 'no':<3} {tiles}")
    lines.append("")

    lines.append("FLOP COUNT")
    lines.append(f"chains: {sum(chain['length'] for chain in top_chains)} flops in {len(top_chains)} chains")
    lines.append(f"netlists: {totals['top']} top scan flops + {totals['instances']} x {totals['tile']} tile scan "
                 f"flops = {totals['top'] + totals['instances'] * totals['tile']}")
    lines.append("")

    lines.append("SEGMENTS")
    for chain in top_chains:
        lines.append(f"{chain['index']:>2}: " + ", ".join(segment_text(segment) for segment in chain["segments"]))

    scratch = path.with_name(path.name + ".partial")
    scratch.write_text("\n".join(lines) + "\n")
    os.replace(scratch, path)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of the top through its flops and "
                                                 "the tiles' own chains.")
    parser.add_argument("--top-netlist", required=True, help="routed top netlist (Verilog)")
    parser.add_argument("--tile-netlist", required=True, help="routed tile netlist (Verilog)")
    parser.add_argument("--top", default="bamberg_mxu")
    parser.add_argument("--tile", default="mxu_tile")
    parser.add_argument("--chains", type=int, required=True, help="expected number of top chains")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pin directions, may repeat "
                        "(default: the kit's cell and SRAM LEFs under FLOW_HOME)")
    parser.add_argument("--out", required=True, help="report to write")
    arguments = parser.parse_args()

    output = Path(arguments.out)
    output.unlink(missing_ok=True)
    lefs = arguments.lef or [FLOW_HOME / "platforms/asap7/lef" / name for name in KIT_LEFS]
    for path in [arguments.top_netlist, arguments.tile_netlist] + lefs:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    try:
        masters = read_lef_pins(lefs)
        tile_modules = read_netlist(arguments.tile_netlist)
        top_modules = read_netlist(arguments.top_netlist)
        if arguments.tile not in tile_modules:
            raise ChainError(f"{arguments.tile_netlist} has no module {arguments.tile}")
        if arguments.top not in top_modules:
            raise ChainError(f"{arguments.top_netlist} has no module {arguments.top}")
        tile = tile_modules[arguments.tile]
        top = top_modules[arguments.top]

        # Tile chains
        tile_design, tile_chains, problems = trace_tile(tile, masters)
        if problems:
            fail(f"{len(problems)} problem(s) in {arguments.tile_netlist}\n" + "\n".join(problems))
        for chain in tile_chains:
            chain["tile_clock"] = next(iter(chain["clocks"]))
        by_input = {chain["start"]: chain for chain in tile_chains}

        # Top chains
        top_masters = dict(masters)
        top_masters[tile.name] = {"pins": tile.ports, "ranges": tile.ranges, "module": True}
        design = Design(top, top_masters)
        cache = {}

        def clock_of(flop):
            if "CLK" not in design.pins[flop]:
                raise ChainError(f"{top.name}: scan flop {shown(flop)} has no clock")
            return clock_port(design, design.pins[flop]["CLK"], cache)

        def tile_chain(instance, pin):
            if pin not in by_input:
                raise ChainError(f"{shown(instance)}/{pin} starts no chain of {tile.name}")
            inner = by_input[pin]
            clock_pin = inner["tile_clock"]
            if clock_pin not in design.pins[instance]:
                raise ChainError(f"{shown(instance)}/{clock_pin} is not connected")
            port, depth = clock_port(design, design.pins[instance][clock_pin], cache)
            low, high = inner["depths"]
            return {
                "index": inner["index"],
                "length": inner["length"],
                "inverted": inner["inverted"],
                "end": inner["end"],
                "clock": port,
                "depths": (low + depth, high + depth),
            }

        top_chains, problems = trace_level(design, arguments.chains, tile_chain, clock_of)
        if problems:
            fail(f"{len(problems)} problem(s) in {arguments.top_netlist}\n" + "\n".join(problems))

        # Flop count
        instances = [name for name, (master, _) in top.instances.items() if master == tile.name]
        totals = {"top": len(design.flops()), "tile": len(tile_design.flops()), "instances": len(instances)}
        expected = totals["top"] + totals["instances"] * totals["tile"]
        found = sum(chain["length"] for chain in top_chains)
        if found != expected:
            fail(f"the chains hold {found} flops but the netlists have {totals['top']} top scan flops and "
                 f"{totals['instances']} x {totals['tile']} tile scan flops, {expected} in all")
    except (ChainError, OSError, ValueError) as error:
        fail(str(error))

    output.parent.mkdir(parents=True, exist_ok=True)
    write_report(output, arguments, top, tile, top_chains, tile_chains, totals)
    print(f"scan_chains: {len(top_chains)} chains, {found} flops, written to {output}")


if __name__ == "__main__":
    main()
