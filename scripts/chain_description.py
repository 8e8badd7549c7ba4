#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_CLOCK = re.compile(r"^scan_clk(\d*)$")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DLL|DHL)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SYNCHRONIZER_FIRST = re.compile(r"\.first_stage(\[\d+\])?\$")
SPARE = re.compile(r"^spare_\d{2}_")
SPARE_REASON = "unscanned spare: data, scan and enable inputs tied, clock on a leaf of the tree, on no chain"

PERIOD_NS = 10.0
GROUP_EDGES_NS = [0.0, 2.5, 5.0, 7.5]
CHANGE_NS = (8.0, 9.0)
STROBE_SETUP_NS = 0.5
TILE_GROUPS = {0: 0, 6: 0, 1: 1, 7: 1, 2: 2, 4: 2, 3: 3, 5: 3}

HEADER = (
    "# Records, one a line, '#' starts a comment: 'level NAME'; 'rule KEY VALUE...'; "
    "'chain INDEX SCAN_IN SCAN_OUT CLOCK GROUP LENGTH PARITY LOCKUPS', where PARITY 1 means "
    "scan_out gives the complement of the bit shifted in; 'segment CHAIN FIRST LAST INSTANCE "
    "PARTITION_CHAIN [X Y ORIENT]' for flops inside a hardened block, placed with its origin at X Y; "
    "'lockup CHAIN AFTER INSTANCE CLOCK'; 'flop CHAIN POSITION INSTANCE CELL CLOCK [X Y]', "
    "position 1 next to scan_in, hierarchy separated by '/', X Y the flop's placed origin in um in "
    "the layout of its own level; 'test_signal PORT LOADS GROUPS LOCKUPS' for a test input that "
    "reaches its loads through buffers and inverters alone; 'flops SCANNED SPARE', the flops on the "
    "chains and the spare flops, which are on none; 'spare INSTANCE CELL [X Y]' for a spare flop, "
    "left for a later fix with its data, scan and enable inputs tied and its clock on a leaf of the "
    "level's tree.")


# NETLIST READING

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        msb, lsb = int(words[index + 1]), int(words[index + 3])
        return (msb, lsb), close + 1
    return None, index


def bits_of_range(name, bus):
    if bus is None:
        return [name]
    msb, lsb = bus
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def expand(self, words):
        if not words:
            return []
        if words[0] == "{":
            result, part = [], []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    result.extend(self.expand(part))
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            result.extend(self.expand(part))
            return result
        name = words[0]
        if re.match(r"^\d+'", name) or name.isdigit():
            width = int(name.split("'")[0]) if "'" in name else 32
            return ["<const>"] * width
        if len(words) >= 4 and words[1] == "[" and words[3] == "]":
            return ["%s[%s]" % (name, words[2])]
        if len(words) >= 6 and words[1] == "[" and words[3] == ":":
            return bits_of_range(name, (int(words[2]), int(words[4])))
        return bits_of_range(name, self.ranges.get(name))


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    for words in statements(text):
        if not words:
            continue
        keyword = words[0]
        if keyword == "module":
            module = Module(words[1])
            modules[module.name] = module
            continue
        if module is None:
            continue
        if keyword == "endmodule":
            module = None
        elif keyword in ("input", "output", "inout", "wire"):
            bus, index = parse_range(words, 1)
            names = [word for word in words[index:] if word != ","]
            for name in names:
                if bus is not None:
                    module.ranges[name] = bus
                if keyword != "wire":
                    module.ports[name] = keyword
        elif keyword == "assign":
            equal = words.index("=")
            left, right = module.expand(words[1:equal]), module.expand(words[equal + 1:])
            module.aliases.extend(zip(left, right))
        elif len(words) > 2 and words[2] == "(":
            connections = {}
            index = 3
            while index < len(words) and words[index] == ".":
                pin = words[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += words[end] == "("
                    depth -= words[end] == ")"
                    end += 1
                    if depth == 0:
                        break
                connections[pin] = module.expand(words[index + 3:end - 1])
                index = end
                if index < len(words) and words[index] == ",":
                    index += 1
            module.instances.append((words[0], words[1], connections))
    return modules


def read_cell_pins(folder):
    pins = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            directions = {}
            for declaration in re.finditer(r"\b(input|output)\b(?:\s+reg)?([^;]*);", match.group(2)):
                for pin in re.findall(r"\w+", declaration.group(2)):
                    directions[pin] = declaration.group(1)
            pins.setdefault(match.group(1), directions)
    return pins


# CHAIN FILES

def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                current = int(words[1])
                chains[current] = {"scan_in": words[2], "scan_out": words[3],
                                   "length": int(words[4]), "flops": []}
            elif current is not None:
                chains[current]["flops"].append(words[0].replace("\\", ""))
    return chains


def read_description(path):
    description = {"level": None, "chains": {}, "flops": {}, "spares": []}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "level":
                description["level"] = words[1]
            elif words[0] == "chain":
                description["chains"][int(words[1])] = {
                    "scan_in": words[2], "scan_out": words[3], "clock": words[4],
                    "group": words[5], "length": int(words[6]), "parity": int(words[7])}
            elif words[0] == "flop":
                description["flops"].setdefault(int(words[1]), []).append(words[3:5] + words[6:8])
            elif words[0] == "spare":
                description["spares"].append(words[1:])
    return description


# PLACEMENT

def read_placement(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS \d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if units is None or section is None:
        raise ValueError("%s has no units or no components" % path)
    scale = float(units.group(1))
    places = {}
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          r"\s+(\S+)", entry, re.S)
        if match:
            name = match.group(1).replace("\\", "")
            places[name] = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
    return places


# CONNECTIVITY

class Level:
    def __init__(self, module, cell_pins, partitions):
        self.module = module
        self.cell_pins = cell_pins
        self.partitions = partitions
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in bits_of_range(name, module.ranges.get(name)):
                net = self.find(bit)
                if direction == "input":
                    self.drivers[net] = ("port", bit)
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.by_name = {}
        for instance in module.instances:
            cell, name, connections = instance
            self.by_name[name] = instance
            for pin, nets in connections.items():
                for offset, bit in enumerate(nets):
                    if bit == "<const>":
                        continue
                    pin_bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - offset)
                    net = self.find(bit)
                    if self.direction(cell, pin) == "output":
                        self.drivers[net] = (name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        self.clock_memo = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[net] = root
        return root

    def join(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            self.parent[a] = b

    def direction(self, cell, pin):
        if cell in self.partitions:
            outputs = self.partitions[cell]["outputs"]
            return "output" if pin in outputs else "input"
        pins = self.cell_pins.get(CELL_SUFFIX.sub("_ASAP7_75t_R", cell), {})
        return pins.get(pin, "input")

    def net(self, instance_name, pin_bit):
        cell, name, connections = self.by_name[instance_name]
        match = re.match(r"^(\w+)\[(\d+)\]$", pin_bit)
        if pin_bit in connections:
            nets = connections[pin_bit]
            return self.find(nets[0]) if nets and nets[0] != "<const>" else None
        if match and match.group(1) in connections:
            nets = connections[match.group(1)]
            index = len(nets) - 1 - int(match.group(2))
            if 0 <= index < len(nets) and nets[index] != "<const>":
                return self.find(nets[index])
        return None

    def scan_clocks(self, net):
        if net is None:
            return frozenset()
        if net in self.clock_memo:
            return self.clock_memo[net]
        self.clock_memo[net] = frozenset()
        driver = self.drivers.get(net)
        result = frozenset()
        if driver is not None and driver[0] == "port":
            result = frozenset([driver[1]]) if SCAN_CLOCK.match(driver[1]) else frozenset()
        elif driver is not None:
            cell, name, connections = self.by_name[driver[0]]
            base = CELL_SUFFIX.sub("", cell)
            if base.startswith("ICG"):
                result = self.scan_clocks(self.net(name, "CLK"))
            elif not SEQUENTIAL.match(base) and cell not in self.partitions:
                sources = set()
                for pin in connections:
                    if self.direction(cell, pin) != "output":
                        sources |= self.scan_clocks(self.net(name, pin))
                result = frozenset(sources)
        self.clock_memo[net] = result
        return result

    def tie(self, instance_name, pin):
        driver = self.drivers.get(self.net(instance_name, pin))
        if driver is None or driver[0] == "port":
            return None
        base = CELL_SUFFIX.sub("", self.by_name[driver[0]][0])
        if base.startswith("TIELO"):
            return "low"
        return "high" if base.startswith("TIEHI") else None

    def clock_of(self, instance_name, pin="CLK"):
        clocks = self.scan_clocks(self.net(instance_name, pin))
        if len(clocks) != 1:
            return None if not clocks else "+".join(sorted(clocks))
        return next(iter(clocks))

    def next_stops(self, start):
        stops = []
        pending = [(start, 0, [])]
        seen = set()
        while pending:
            net, inversions, latches = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    if pin.startswith("scan_out"):
                        stops.append(("port", pin, inversions, latches))
                    continue
                cell = self.by_name[name][0]
                base = CELL_SUFFIX.sub("", cell)
                if cell in self.partitions:
                    match = re.match(r"^scan_in\[(\d+)\]$", pin)
                    if match:
                        stops.append(("partition", (name, int(match.group(1))), inversions, latches))
                elif base.startswith("SDF"):
                    if pin == "SI":
                        stops.append(("flop", name, inversions, latches))
                elif BUFFER.match(base) and pin == "A":
                    pending.append((self.net(name, "Y"), inversions, latches))
                elif INVERTER.match(base) and pin == "A":
                    pending.append((self.net(name, "Y"), inversions + 1, latches))
                elif LATCH.match(base) and pin == "D":
                    pending.append((self.net(name, "Q"), inversions, latches + [name]))
        return stops


    def enable_loads(self, port):
        loads = {}
        pending = [(self.find(port), 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    continue
                base = CELL_SUFFIX.sub("", self.by_name[name][0])
                if BUFFER.match(base) and pin == "A":
                    pending.append((self.net(name, "Y"), inversions))
                elif INVERTER.match(base) and pin == "A":
                    pending.append((self.net(name, "Y"), inversions + 1))
                else:
                    loads[(name, pin)] = inversions % 2
        return loads


# CHAIN TRACING

def group_of(clock):
    match = SCAN_CLOCK.match(clock or "")
    if match and match.group(1):
        return match.group(1)
    return clock or "-"


def trace_chain(level, index, scan_in, errors):
    elements = []
    lockups = []
    parity = 0
    net = level.find(scan_in)
    visited = set()
    while True:
        stops = level.next_stops(net)
        if len(stops) != 1:
            where = elements[-1]["name"] if elements else scan_in
            if not stops:
                errors.append("chain %d: the scan path stops after %s" % (index, where))
            else:
                errors.append("chain %d: the scan path forks after %s into %s" % (
                    index, where, ", ".join(str(stop[1]) for stop in stops[:4])))
            return None
        kind, target, inversions, latches = stops[0]
        parity += inversions
        for latch in latches:
            lockups.append({"after": len(elements), "name": latch,
                            "clock": level.clock_of(latch)})
        if kind == "port":
            return {"elements": elements, "lockups": lockups, "parity": parity % 2,
                    "scan_out": target}
        if target in visited:
            errors.append("chain %d: the scan path loops at %s" % (index, target))
            return None
        visited.add(target)
        if kind == "flop":
            elements.append({"kind": "flop", "name": target, "cell": level.by_name[target][0],
                             "clock": level.clock_of(target)})
            parity += 1
            net = level.net(target, "QN")
        else:
            instance, partition_chain = target
            cell = level.by_name[instance][0]
            chain = level.partitions[cell]["chains"].get(partition_chain)
            if chain is None:
                errors.append("chain %d: %s has no chain %d" % (index, instance, partition_chain))
                return None
            elements.append({"kind": "partition", "name": instance, "cell": cell,
                             "chain": partition_chain, "length": chain["length"],
                             "clock": level.clock_of(instance, chain["clock"])})
            parity += chain["parity"]
            net = level.net(instance, chain["scan_out"])
        if net is None:
            errors.append("chain %d: %s has no scan output net" % (index, target))
            return None


def chain_length(chain):
    return sum(element.get("length", 1) for element in chain["elements"])


def chain_clocks(chain):
    clocks = []
    for element in chain["elements"]:
        if not clocks or clocks[-1] != element["clock"]:
            clocks.append(element["clock"])
    if not clocks:
        return "-", "-"
    return ">".join(str(clock) for clock in clocks), ">".join(group_of(clock) for clock in clocks)


def check_groups(index, chain, errors):
    elements = chain["elements"]
    for element in elements:
        if element["clock"] is None:
            errors.append("chain %d: %s has no scan clock in test mode" % (index, element["name"]))
        elif "+" in element["clock"]:
            errors.append("chain %d: %s is clocked by %s" % (index, element["name"], element["clock"]))
    for position in range(1, len(elements)):
        before, after = elements[position - 1], elements[position]
        if before["clock"] == after["clock"]:
            continue
        latches = [lockup for lockup in chain["lockups"] if lockup["after"] == position]
        if not latches:
            errors.append("chain %d: crosses from %s to %s after %s without a lockup latch" % (
                index, before["clock"], after["clock"], before["name"]))
            continue
        groups = [group_of(before["clock"]), group_of(after["clock"])]
        if not all(group.isdigit() for group in groups) or abs(int(groups[0]) - int(groups[1])) != 1:
            errors.append("chain %d: lockup latch %s joins groups %s and %s, which are not adjacent" % (
                index, latches[0]["name"], groups[0], groups[1]))


# SPARE FLOPS
# A spare flop is left for a later fix. It must be on no chain, with its
# data, scan and enable inputs tied, so that it only ever loads a constant,
# and its clock on the level's tree, which in test mode is a scan clock.
def check_spare(level, name, cell, stitched, places, errors):
    if (name, None) in stitched:
        errors.append("spare flop %s is on a chain" % name)
    pins = level.cell_pins.get(CELL_SUFFIX.sub("_ASAP7_75t_R", cell), {})
    loose = []
    for pin in sorted(pin for pin, direction in pins.items() if direction == "input"):
        if pin == "CLK":
            clock = level.clock_of(name)
            if clock is None or "+" in clock:
                loose.append("CLK %s" % ("on no scan clock in test mode" if clock is None else "on " + clock))
            continue
        if level.tie(name, pin) is None:
            loose.append("%s not tied" % pin)
    if not pins or loose:
        errors.append("spare flop %s is not left as a spare (%s)" % (name, ", ".join(loose) or "no cell model"))
    if places is None:
        return ""
    if name not in places:
        errors.append("spare flop %s is not placed" % name)
        return ""
    return place_words(places, name)


# DESCRIPTION

def shift_rules(level_name):
    groups = " ".join("tile%d=%d" % (tile, TILE_GROUPS[tile]) for tile in sorted(TILE_GROUPS))
    rules = [
        "rule period_ns %.1f" % PERIOD_NS,
        "rule group_edges_ns %s" % " ".join("%.1f" % edge for edge in GROUP_EDGES_NS),
        "rule scan_in_change_ns %.1f %.1f  # after the group-3 edge, before the next group-0 edge"
        % CHANGE_NS,
        "rule scan_en_change_ns %.1f %.1f  # the same window, at shift-to-capture and "
        "capture-to-shift" % CHANGE_NS,
        "rule scan_out_strobe_ns %.1f  # the next group-0 edge" % PERIOD_NS,
        "rule tester_setup_ns %.1f" % STROBE_SETUP_NS,
        "rule capture_clocks in_phase  # at the next group-0 edge after scan_en falls, on all four clocks",
        "rule test_mode static  # changes only while every clock is stopped",
        "rule max_chain_length %d" % MAX_LENGTH,
    ]
    if level_name == "cre_tile":
        rules.append("rule group %s  # set by the tile's place at the top" % groups)
    else:
        rules.append("rule group top=0 %s" % groups)
    return rules


def place_words(places, name):
    if places is None:
        return ""
    x, y = places[name][:2]
    return " %.3f %.3f" % (x, y)


def write_description(path, level_name, sources, chains, partitions, places, test_signals, spares):
    lines = [
        "# Scan chains of %s, generated by scripts/chain_description.py from %s. Do not edit."
        % (level_name, " and ".join(sources)),
        HEADER,
        "level %s" % level_name,
    ]
    lines.extend(shift_rules(level_name))
    for index in sorted(chains):
        chain = chains[index]
        clock, group = chain_clocks(chain)
        lines.append("chain %d %s %s %s %s %d %d %d" % (
            index, chain["scan_in"], chain["scan_out"], clock, group,
            chain_length(chain), chain["parity"], len(chain["lockups"])))
    lines.append("flops %d %d  # on the chains, and spare flops on none" % (
        sum(chain_length(chain) for chain in chains.values()), len(spares)))
    for index in sorted(chains):
        chain = chains[index]
        position = 0
        for number, element in enumerate(chain["elements"]):
            for lockup in chain["lockups"]:
                if lockup["after"] == number:
                    lines.append("lockup %d %d %s %s" % (index, position, lockup["name"], lockup["clock"]))
            if element["kind"] == "flop":
                position += 1
                lines.append("flop %d %d %s %s %s%s" % (
                    index, position, element["name"], element["cell"], element["clock"],
                    place_words(places, element["name"])))
                continue
            partition = partitions[element["cell"]]
            origin = "" if places is None else place_words(places, element["name"]) + " " + \
                places[element["name"]][2]
            lines.append("segment %d %d %d %s %d%s" % (
                index, position + 1, position + element["length"], element["name"], element["chain"],
                origin))
            for name, cell, *place in partition["flops"].get(element["chain"], []):
                position += 1
                lines.append("flop %d %d %s/%s %s %s%s" % (
                    index, position, element["name"], name, cell, element["clock"],
                    "".join(" " + word for word in place)))
    for name, cell, place in spares:
        lines.append("spare %s %s%s  # %s" % (name, cell, place, SPARE_REASON))
    lines.extend(test_signals)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    global MAX_LENGTH
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[],
                        help="chain description of a hardened block used in this level")
    parser.add_argument("--cells", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--def", dest="def_file", help="the level's layout, for each flop's place")
    parser.add_argument("--limit", type=int, default=700)
    parser.add_argument("--used", help="spare flops that a metal-only fix put to use and stitched, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    MAX_LENGTH = args.limit
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {line.split()[0] for line in handle if line.strip() and SPARE.match(line)}

    partitions = {}
    for path in args.partition:
        description = read_description(path)
        outputs = {chain["scan_out"] for chain in description["chains"].values()}
        description["outputs"] = outputs
        partitions[description["level"]] = description
    modules = read_modules(args.netlist)
    if args.top not in modules:
        print("chain description: %s has no module %s" % (args.netlist, args.top), file=sys.stderr)
        return 1
    level = Level(modules[args.top], read_cell_pins(args.cells), partitions)
    chain_file = read_chain_file(args.chains)

    # TRACE EVERY SCAN INPUT
    errors = []
    chains = {}
    scan_range = modules[args.top].ranges.get("scan_in")
    for scan_in in bits_of_range("scan_in", scan_range):
        index = int(re.search(r"(\d+)\]$", scan_in).group(1)) if scan_range else 0
        chain = trace_chain(level, index, scan_in, errors)
        if chain is None:
            continue
        chain["scan_in"] = scan_in
        chains[index] = chain
        expected_out = scan_in.replace("scan_in", "scan_out")
        if chain["scan_out"] != expected_out:
            errors.append("chain %d: starts at %s and ends at %s" % (index, scan_in, chain["scan_out"]))
        last = chain["elements"][-1] if chain["elements"] else None
        if last and last["kind"] == "flop" and SYNCHRONIZER_FIRST.search(last["name"]):
            errors.append("chain %d: ends on %s, the first stage of a synchronizer" % (index, last["name"]))
        length = chain_length(chain)
        if length > args.limit:
            errors.append("chain %d: %d flops, over the limit of %d" % (index, length, args.limit))
        check_groups(index, chain, errors)

    # STAGGER GROUPS AND PORTS AT THE TOP
    # Tile t's chain k must run from scan_in[8+8t+k] to scan_out[8+8t+k].
    if partitions:
        for index, chain in sorted(chains.items()):
            for element in chain["elements"]:
                match = re.match(r"^tile\[(\d+)\]", element["name"])
                tile = int(match.group(1)) if match and element["kind"] == "partition" else None
                if tile is not None and index != 8 + 8 * tile + element["chain"]:
                    errors.append("chain %d: holds chain %d of %s, which belongs on port %d" % (
                        index, element["chain"], element["name"], 8 + 8 * tile + element["chain"]))
                group = TILE_GROUPS.get(tile, 0) if tile is not None else 0
                if group_of(element["clock"]) != str(group):
                    errors.append("chain %d: %s is on %s, not on group %d" % (
                        index, element["name"], element["clock"], group))
                    break

    # AGREEMENT WITH THE CHAIN FILE
    for index, listed in sorted(chain_file.items()):
        traced = chains.get(index)
        if traced is None:
            continue
        own = [element["name"] for element in traced["elements"] if element["kind"] == "flop"]
        if own != listed["flops"]:
            first = next((i for i, pair in enumerate(zip(own, listed["flops"])) if pair[0] != pair[1]),
                         min(len(own), len(listed["flops"])))
            errors.append("chain %d: the netlist order differs from %s at position %d "
                          "(%d flops traced, %d listed)" % (index, args.chains, first + 1,
                                                            len(own), len(listed["flops"])))

    # SCAN ENABLE TREE
    # Every scan flop must take scan_en through buffers and inverters alone,
    # with its true polarity at SE.
    enable = level.enable_loads("scan_en") if "scan_en" in modules[args.top].ports else {}
    kinds = {"flop": 0, "clock gate": 0, "block": 0, "other": 0}
    for (name, pin), inverted in enable.items():
        cell = level.by_name[name][0]
        base = CELL_SUFFIX.sub("", cell)
        kind = "other"
        if pin == "SE" and base.startswith("SDF"):
            kind = "flop"
        elif pin == "SE" and base.startswith("ICG"):
            kind = "clock gate"
        elif cell in partitions and pin == "scan_en":
            kind = "block"
        elif SEQUENTIAL.match(base):
            errors.append("scan_en reaches %s of %s, a register" % (pin, name))
        kinds[kind] += 1
        if kind != "other" and inverted:
            errors.append("scan_en reaches %s of %s inverted" % (pin, name))
    # The SRAM clock gates hold SE low on purpose, so that the SRAMs never
    # clock in test. Gates off the tree are listed, not failed. Spare flops
    # and clock gates have SE tied low and are counted apart.
    loose_gates = []
    spare_gates = 0
    for cell, name, connections in modules[args.top].instances:
        base = CELL_SUFFIX.sub("", cell)
        if SPARE.match(name) and base.startswith(("SDF", "ICG")) and name not in used:
            spare_gates += base.startswith("ICG")
            continue
        if base.startswith("SDF") and (name, "SE") not in enable:
            errors.append("SE of %s is not on the scan_en tree" % name)
        elif base.startswith("ICG") and (name, "SE") not in enable:
            loose_gates.append(name)
    print("scan_en loads: %s" % ", ".join("%d %s" % (count, kind) for kind, count in kinds.items()))
    if loose_gates:
        print("clock gates with SE off scan_en: %d, first %s" % (len(loose_gates), loose_gates[0]))
    if spare_gates:
        print("spare clock gates: %d" % spare_gates)

    # TEST SIGNALS
    # scan_en and test_mode come from the tester, in the shift window or with
    # the clocks stopped. Through buffers and inverters alone no group
    # launches them, so they cross no group and need no lockup latch.
    test_signals = []
    for port in ("scan_en", "test_mode"):
        if port not in modules[args.top].ports:
            continue
        groups = set()
        loads = level.enable_loads(port)
        for name, pin in loads:
            cell = level.by_name[name][0]
            base = CELL_SUFFIX.sub("", cell)
            match = re.match(r"^tile\[(\d+)\]", name)
            if cell in partitions and match:
                groups.add(str(TILE_GROUPS[int(match.group(1))]))
            elif cell in partitions:
                groups.add("-")
            elif port == "test_mode" and SEQUENTIAL.match(base):
                errors.append("test_mode reaches %s of %s, a register" % (pin, name))
            elif SEQUENTIAL.match(base) or base.startswith("ICG"):
                clock = level.clock_of(name)
                if clock and "+" not in clock:
                    groups.add(group_of(clock))
        test_signals.append("test_signal %s %d %s 0" % (port, len(loads), ",".join(sorted(groups)) or "-"))

    # PLACEMENT
    places = None
    if args.def_file:
        places = read_placement(args.def_file)
        unplaced = []
        for chain in chains.values():
            for element in chain["elements"]:
                if element["name"] not in places:
                    unplaced.append(element["name"])
        if unplaced:
            errors.append("%d scan elements are not placed in %s, first %s" % (
                len(unplaced), args.def_file, unplaced[0]))

    # UNSTITCHED FLOPS AND BLOCK CHAINS
    stitched = set()
    for chain in chains.values():
        for element in chain["elements"]:
            stitched.add((element["name"], element.get("chain")))
        for lockup in chain["lockups"]:
            stitched.add((lockup["name"], None))
    left_out = []
    spares = []
    for cell, name, connections in modules[args.top].instances:
        base = CELL_SUFFIX.sub("", cell)
        if cell in partitions:
            for partition_chain in partitions[cell]["chains"]:
                if (name, partition_chain) not in stitched:
                    left_out.append("%s chain %d" % (name, partition_chain))
            for spare, spare_cell, *place in partitions[cell]["spares"]:
                spares.append(("%s/%s" % (name, spare), spare_cell, "".join(" " + word for word in place)))
        elif SEQUENTIAL.match(base) and SPARE.match(name) and name not in used:
            spares.append((name, cell, check_spare(level, name, cell, stitched, places, errors)))
        elif SEQUENTIAL.match(base) and (name, None) not in stitched:
            left_out.append(name)
    in_use = sorted(name for name in used if (name, None) in stitched)
    if used:
        print("spare flops put to use and on a chain: %d of %d listed" % (len(in_use), len(used)))
    if left_out:
        errors.append("%d flops or block chains in no chain, first %s" % (
            len(left_out), ", ".join(left_out[:5])))

    for index in sorted(chains):
        chain = chains[index]
        clock = chain_clocks(chain)[0]
        print("chain %2d %-12s %-13s %-10s length %4d parity %d lockups %d" % (
            index, chain["scan_in"], chain["scan_out"], clock, chain_length(chain),
            chain["parity"], len(chain["lockups"])))
    if errors:
        for error in errors:
            print("chain description: %s" % error, file=sys.stderr)
        if os.path.exists(args.output):
            os.remove(args.output)
        return 1
    sources = [args.chains, args.netlist] + args.partition + ([args.def_file] if args.def_file else [])
    write_description(args.output, args.top, sources, chains, partitions, places, test_signals, spares)
    print("chain description: %d chains, %d scan flops and %d spare flops on no chain, written to %s" % (
        len(chains), sum(chain_length(chain) for chain in chains.values()), len(spares), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
