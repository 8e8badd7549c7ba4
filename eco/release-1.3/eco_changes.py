import argparse
import collections
import gzip
import itertools
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
PASS_THROUGH = re.compile(r"^(BUF|HB)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FAR_UM = 30.0
HOLD_UM = 270.0
SEGMENT_UM = 215.0
WEAK_STAGE_UM = 80.0
PORT_FLOP_UM = 15.0
GROUP_UM = 40.0


def fail(message):
    sys.exit("eco_changes: " + message)


# LIBERTY FUNCTIONS
# Every cell's output function, as an expression over its input pins that
# Python can evaluate on integers used as truth tables.
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = CELL_SUFFIX.sub("", match.group(1))
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    return functions


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = set()
        for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([^;\s]+)\s*;", text, re.M):
            high, low, name = match.groups()
            if high is None:
                self.inputs.add(name)
            else:
                for bit in range(int(low), int(high) + 1):
                    self.inputs.add("%s[%d]" % (name, bit))
        self.cells = {}
        self.pins = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            self.cells[name] = cell
            self.pins[name] = {pin: net.strip().lstrip("\\") for pin, net in
                               re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def base(self, name):
        return CELL_SUFFIX.sub("", self.cells[name])

    def flop(self, name):
        if name not in self.cells or not self.base(name).startswith("SDF"):
            fail("no scan flop %s" % name)
        return name


# PLACES
def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000.0,
                                                                 int(match.group(3)) / 1000.0)
    return places


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# TRUTH TABLES
# A net's value over every assignment of a few named leaves: input ports and
# flop states. A flop's QN is the inverse of its state. Nets that reach any
# other leaf are not candidates.
class Tables:
    def __init__(self, netlist, functions, leaves):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.full = (1 << (1 << len(leaves))) - 1
        self.cache = {}
        self.base_tables = {}
        for index, (kind, name) in enumerate(leaves):
            table = 0
            for row in range(1 << len(leaves)):
                if row >> index & 1:
                    table |= 1 << row
            if kind == "port":
                self.base_tables[name] = table
            else:
                self.base_tables[netlist.pins[name]["QN"]] = table ^ self.full

    def of(self, net, depth=0):
        if net in self.cache:
            return self.cache[net]
        self.cache[net] = None
        result = None
        if net in self.base_tables:
            result = self.base_tables[net]
        elif net in self.netlist.driver and depth < 40:
            name, pin = self.netlist.driver[net]
            base = self.netlist.base(name)
            if not SEQUENTIAL.match(base) and base in self.functions and pin in self.functions[base]:
                values = {}
                for input_pin, input_net in self.netlist.pins[name].items():
                    if input_pin in OUTPUTS:
                        continue
                    value = self.of(input_net, depth + 1)
                    if value is None:
                        values = None
                        break
                    values[input_pin] = value
                if values is not None:
                    if base.startswith("TIEHI"):
                        result = self.full
                    elif base.startswith("TIELO"):
                        result = 0
                    else:
                        result = eval(self.functions[base][pin], {}, values) & self.full
        self.cache[net] = result
        return result


def table_of(leaves, function):
    table = 0
    for row in range(1 << len(leaves)):
        values = [row >> index & 1 for index in range(len(leaves))]
        if function(*values):
            table |= 1 << row
    return table


# Delay cells in front of a net, through buffers, inverters and delay cells:
# the hold repair that the flow gave the port inputs.
def delay_cells(netlist, net):
    count = 0
    while net in netlist.driver:
        name, pin = netlist.driver[net]
        base = netlist.base(name)
        if base.startswith("HB"):
            count += 1
        elif not re.match(r"^(BUF|INV)", base):
            break
        net = netlist.pins[name]["A"]
    return count


# A net with the given function of the given leaves, driven by a cell. Among
# several, the one behind the most delay cells, then the nearest to a place.
# The search starts at the leaves and walks forward.
def find_net(netlist, functions, places, leaves, function, near, what):
    tables = Tables(netlist, functions, leaves)
    wanted = table_of(leaves, function)
    seeds = [name if kind == "port" else netlist.pins[name]["QN"] for kind, name in leaves]
    seen = set()
    frontier = list(seeds)
    found = []
    for _ in range(12):
        following = []
        for net in frontier:
            for name, pin in netlist.loads.get(net, []):
                for output_pin, output_net in netlist.pins[name].items():
                    if output_pin in OUTPUTS and output_net not in seen:
                        seen.add(output_net)
                        if tables.of(output_net) is None:
                            continue
                        following.append(output_net)
                        if tables.of(output_net) == wanted:
                            found.append(output_net)
        frontier = following
    if not found:
        fail("no net computes %s" % what)
    found.sort(key=lambda net: (-delay_cells(netlist, net), distance(places[netlist.driver[net][0]], near), net))
    return found[0]


# The input pin in front of a flop that carries the flop's own state: the
# hold term of its next-state function. Buffers and delay cells before the
# D pin are passed through.
def hold_pin(netlist, functions, flop):
    net = netlist.pins[flop]["D"]
    while True:
        name, pin = netlist.driver[net]
        if not PASS_THROUGH.match(netlist.base(name)):
            break
        net = netlist.pins[name]["A"]
    tables = Tables(netlist, functions, [("flop", flop)])
    state = table_of([("flop", flop)], lambda value: value)
    pins = [(name, input_pin) for input_pin, input_net in netlist.pins[name].items()
            if input_pin not in OUTPUTS and tables.of(input_net) == state]
    if len(pins) != 1:
        fail("%s: %d inputs of %s carry the flop's state, where one was expected" % (flop, len(pins), name))
    return pins[0]


# SPARES
ROLES = collections.OrderedDict([
    ("flop", ["flop0", "flop1"]), ("nand", ["nand0", "nand1"]), ("nor", ["nor0", "nor1"]),
    ("inv", ["inv0", "inv1"]), ("aoi", ["aoi"]), ("oai", ["oai"]), ("xor", ["xor"]),
    ("buf", ["buf0", "buf1"]),
    # A stage of a detour: a buffer, or the XOR2 with B left on its low tie,
    # which drives no more than WEAK_STAGE_UM
    ("stage", ["xor", "buf0", "buf1"]),
])


class Spares:
    def __init__(self, netlist, places):
        self.clusters = {}
        for name in netlist.cells:
            match = re.match(r"^spare_(\d+)_(\w+?)$", name)
            if match and name in places:
                self.clusters.setdefault(match.group(1), {})[match.group(2)] = places[name]
        self.free = {cluster: set(cells) for cluster, cells in self.clusters.items()}
        self.netlist = netlist
        self.uses = []

    def center(self, cluster):
        points = list(self.clusters[cluster].values())
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    # The nearest cluster with the cells free, or the one of least cost,
    # where a cell sits between two places.
    def take(self, need, near, use, cost=None):
        counts = collections.Counter(need)
        choices = []
        for cluster in self.clusters:
            if all(len([cell for cell in ROLES[role] if cell in self.free[cluster]]) >= count
                   for role, count in counts.items()):
                center = self.center(cluster)
                choices.append((cost(center) if cost else distance(center, near), cluster))
        if not choices:
            fail("no cluster has %s free for %s" % (", ".join(need), use))
        far, cluster = min(choices)
        cells = {}
        for role in need:
            cell = next(cell for cell in ROLES[role] if cell in self.free[cluster])
            self.free[cluster].discard(cell)
            cells.setdefault(role, []).append("spare_%s_%s" % (cluster, cell))
        for role, names in cells.items():
            for name in names:
                self.uses.append((name, use, cluster, far))
        return cluster, cells


# SCAN STITCHING
# A used spare flop goes into the chain link whose two flops are nearest to
# it, with the receiving flop on the clock leaf that the spare ends on, or
# on another leaf of its clock at a cost of LEAF_UM. The link's receiving
# flop takes its scan input from the spare, the spare takes the link's
# source and the receiving flop's scan enable.
LEAF_UM = 20.0


def stitch(netlist, places, spare, clock_net, family, taken):
    best = None
    for receiver, pins in netlist.pins.items():
        if not netlist.base(receiver).startswith("SDF") or receiver.startswith("spare_"):
            continue
        if pins.get("CLK") not in family or receiver in taken:
            continue
        source_net = pins.get("SI")
        driver = netlist.driver.get(source_net)
        if driver is None or driver[1] != "QN" or not netlist.base(driver[0]).startswith("SDF"):
            continue
        if driver[0] in taken or driver[0].startswith("spare_"):
            continue
        cost = distance(places[spare], places[receiver]) + distance(places[spare], places[driver[0]])
        if pins["CLK"] != clock_net:
            cost += LEAF_UM
        if best is None or cost < best[0]:
            best = (cost, driver[0], receiver, source_net, pins["SE"])
    if best is None:
        fail("no chain link on %s for %s" % (clock_net, spare))
    taken.update([best[1], best[2]])
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True)
    parser.add_argument("--used-out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    places = read_places(args.def_file)
    functions = read_functions(args.liberty)
    spares = Spares(netlist, places)
    edits = []
    notes = []

    def edit(line, note=None):
        edits.append(line + ("  # " + note if note else ""))

    def find(leaves, function, near, what):
        net = find_net(netlist, functions, places, leaves, function, near, what)
        notes.append("signal %-24s %-24s driven by %s" % (what, net, netlist.driver[net][0]))
        return net

    # NAMED REGISTERS
    ack = netlist.flop("u_reg_port.ack$_DFFE_PP_")
    ready = netlist.flop("u_reset_ctrl.reg_ready$_DFF_P_")
    ready_core = netlist.flop("u_reset_ctrl.u_reg_ready_sync.sync_out$_DFF_P_")
    data = [netlist.flop("u_reg_port.reg_rdata[%d]$_DFFE_PP_" % bit) for bit in range(2)]
    flags = [netlist.flop(name) for name in (
        "row[0].u_level_input.range_error$_DFFE_PP_", "row[1].u_level_input.range_error$_DFFE_PP_",
        "row[0].u_level_input.header_error$_DFFE_PP_", "row[1].u_level_input.header_error$_DFFE_PP_",
        "u_context_loader.context_error$_DFFE_PP_")]
    port = netlist.pins[ack]
    address = [("port", "reg_addr[%d]" % bit) for bit in range(8)]
    value = lambda *bits: sum(bit << index for index, bit in enumerate(bits))

    # CORE SIDE: SYNCHRONIZER, EDGE AND GATE
    # The chain stands by the register domain's ready flag on the core
    # clock, which gates the edge.
    near_core = places[ready_core]
    sync_cluster, sync = spares.take(["flop", "flop", "inv", "inv"], near_core, "clear synchronizer")
    edge_cluster, edge = spares.take(["flop", "nand", "nor", "buf", "buf"], spares.center(sync_cluster),
                                     "clear edge and gate")
    first, second = sync["flop"]
    seen = edge["flop"][0]
    ready_core_n = netlist.pins[ready_core]["QN"]
    notes.append("signal %-24s %-24s driven by %s" % ("reg_ready_core inverted", ready_core_n, ready_core))
    edit("net eco_clear_first_n")
    edit("net eco_clear_first")
    edit("net eco_clear_second_n")
    edit("net eco_clear_second")
    edit("net eco_clear_seen_n")
    edit("net eco_clear_edge_n")
    edit("net eco_clear_gate")
    edit("connect %s/QN eco_clear_first_n" % first, "first stage")
    edit("connect %s/A eco_clear_first_n" % sync["inv"][0])
    edit("connect %s/Y eco_clear_first" % sync["inv"][0])
    edit("connect %s/D eco_clear_first" % second, "second stage")
    edit("connect %s/QN eco_clear_second_n" % second)
    edit("connect %s/A eco_clear_second_n" % sync["inv"][1])
    edit("connect %s/Y eco_clear_second" % sync["inv"][1])
    edit("connect %s/D eco_clear_second" % seen, "clear_seen")
    edit("connect %s/QN eco_clear_seen_n" % seen)
    edit("connect %s/A eco_clear_second" % edge["nand"][0], "rising edge, inverted")
    edit("connect %s/B eco_clear_seen_n" % edge["nand"][0])
    edit("connect %s/Y eco_clear_edge_n" % edge["nand"][0])
    edit("connect %s/A eco_clear_edge_n" % edge["nor"][0], "edge and reg_ready_core")
    edit("connect %s/B %s" % (edge["nor"][0], ready_core_n))
    edit("connect %s/Y eco_clear_gate" % edge["nor"][0])

    # FLAGS
    # Each flag's hold term moves from the flag to !((gate & mask) | !flag).
    gate_place = spares.center(edge_cluster)
    flag_spares = []
    for bit, flag in enumerate(flags):
        cluster, cells = spares.take(["aoi"], places[flag], "flag %d clear" % bit)
        flag_spares.append((bit, flag, cells["aoi"][0], spares.center(cluster)))
    far = [entry for entry in flag_spares if distance(entry[3], gate_place) > FAR_UM]
    groups = []
    for entry in far:
        for group in groups:
            if distance(group[0][3], entry[3]) <= GROUP_UM:
                group.append(entry)
                break
        else:
            groups.append([entry])
    if len(groups) > len(edge["buf"]):
        fail("%d groups of far flags and %d buffers beside the gate" % (len(groups), len(edge["buf"])))
    gate_of = {entry[0]: "eco_clear_gate" for entry in flag_spares}
    for index, group in enumerate(groups):
        name = "eco_clear_gate_%d" % index
        edit("net %s" % name)
        edit("connect %s/A eco_clear_gate" % edge["buf"][index], "gate toward flags %s" % (
            ", ".join(str(entry[0]) for entry in group)))
        edit("connect %s/Y %s" % (edge["buf"][index], name))
        for entry in group:
            gate_of[entry[0]] = name
    for bit, flag, aoi, place in flag_spares:
        cell, pin = hold_pin(netlist, functions, flag)
        edit("net eco_flag_%d_hold" % bit)
        edit("net eco_clear_mask_%d" % bit)
        edit("connect %s/A1 %s" % (aoi, gate_of[bit]), "flag %d: %s" % (bit, flag))
        edit("connect %s/A2 eco_clear_mask_%d" % (aoi, bit))
        edit("connect %s/B %s" % (aoi, netlist.pins[flag]["QN"]))
        edit("connect %s/Y eco_flag_%d_hold" % (aoi, bit))
        edit("disconnect %s/%s" % (cell, pin), "was %s" % netlist.pins[cell][pin])
        edit("connect %s/%s eco_flag_%d_hold" % (cell, pin, bit))

    # REGISTER SIDE: REQUEST
    access = find([("port", "reg_req"), ("flop", ack), ("flop", ready)],
                  lambda request, acknowledged, is_ready: request and not acknowledged and is_ready,
                  places[ack], "access")
    write = find([("port", "reg_write")], lambda bit: bit, places[ack], "reg_write")
    other = find(address, lambda *bits: value(*bits) != 3, places[ack], "address not 3")
    zero = find(address, lambda *bits: value(*bits) == 0, places[data[0]], "address 0")

    # The version gates go beside the read data register first, then the
    # request beside the access term, and the mask flops beside the request,
    # among the register port's flops and reg_clk leaves.
    version_cluster, version = spares.take(["nand", "nand", "nor", "nor", "aoi"], places[data[0]], "ID version")
    request_cluster, request = spares.take(["flop", "nand", "nor", "inv", "buf"], places[netlist.driver[access][0]], "clear request")
    request_flop = request["flop"][0]
    edit("net eco_access_write_n")
    edit("net eco_clear_write")
    edit("net eco_clear_request_n")
    edit("net eco_clear_request")
    edit("net eco_clear_request_wire")
    edit("connect %s/A %s" % (request["nand"][0], access), "access and write")
    inputs = [(write, "%s/B" % request["nand"][0], "eco_clear_write_data")]
    edit("connect %s/Y eco_access_write_n" % request["nand"][0])
    edit("connect %s/A eco_access_write_n" % request["nor"][0], "and address 3")
    edit("connect %s/B %s" % (request["nor"][0], other))
    edit("connect %s/Y eco_clear_write" % request["nor"][0])
    edit("connect %s/D eco_clear_write" % request_flop, "clear_request")
    edit("connect %s/QN eco_clear_request_n" % request_flop)
    edit("connect %s/A eco_clear_request_n" % request["inv"][0])
    edit("connect %s/Y eco_clear_request" % request["inv"][0])
    edit("connect %s/A eco_clear_request" % request["buf"][0], "drives the wire to the core")
    edit("connect %s/Y eco_clear_request_wire" % request["buf"][0])
    edit("connect %s/D eco_clear_request_wire" % first)
    register_flops = [request_flop]

    # REGISTER SIDE: MASK
    # Each mask flop sits among the register port's flops, in a cluster
    # within PORT_FLOP_UM of one. The clusters are shared out so that the
    # longest wire to a flag is shortest, then the sum of them.
    home = places[request_flop]
    port_flops = [places[name] for name in netlist.cells
                  if name.startswith("u_reg_port.") and netlist.base(name).startswith("SDF")]
    room = {}
    for cluster in spares.clusters:
        center = spares.center(cluster)
        if min(distance(center, point) for point in port_flops) <= PORT_FLOP_UM:
            free = spares.free[cluster]
            room[cluster] = min(len([cell for cell in ROLES[role] if cell in free]) for role in ("flop", "inv", "buf"))
    best = None
    for choice in itertools.product(sorted(room), repeat=len(flag_spares)):
        if any(choice.count(cluster) > room[cluster] for cluster in room):
            continue
        lengths = [distance(spares.center(cluster), entry[3]) for cluster, entry in zip(choice, flag_spares)]
        key = (max(lengths), sum(lengths))
        if best is None or key < best[0]:
            best = (key, choice)
    if best is None:
        fail("no room for %d mask flops beside the register port" % len(flag_spares))
    for (bit, flag, aoi, place), chosen in zip(flag_spares, best[1]):
        wdata = find([("port", "reg_wdata[%d]" % bit)], lambda value_bit: value_bit,
                     home, "reg_wdata[%d]" % bit)
        cluster, cells = spares.take(["flop", "inv", "buf"], home, "clear mask bit %d" % bit,
                                     cost=lambda center, chosen=chosen: 0 if spares.center(chosen) == center else 1)
        length = distance(spares.center(cluster), place)
        spares.uses[-3:] = [(name, use + " (to flag)", cluster, length) for name, use, cluster, _ in spares.uses[-3:]]
        mask = cells["flop"][0]
        edit("net eco_clear_mask_%d_n" % bit)
        edit("net eco_clear_mask_%d_true" % bit)
        edit("connect %s/QN eco_clear_mask_%d_n" % (mask, bit))
        edit("connect %s/A eco_clear_mask_%d_n" % (cells["inv"][0], bit))
        edit("connect %s/Y eco_clear_mask_%d_true" % (cells["inv"][0], bit))
        edit("connect %s/A eco_clear_mask_%d_true" % (cells["buf"][0], bit), "drives the wire to the flag")
        edit("connect %s/Y eco_clear_mask_%d" % (cells["buf"][0], bit))
        register_flops.append(mask)
        inputs.append((wdata, "%s/D" % mask, "eco_clear_mask_%d_data" % bit))

    # PORT INPUTS
    # The register port's inputs reach the new register-domain flops with no
    # delay cell, and miss hold by up to 81 ps at FF in the test modes, where
    # the reg_clk tree comes through the clock mux late against the mean
    # arrival that the input budgets count from. Each such input is taken
    # down into the spine and back through spare buffers, for at least
    # HOLD_UM of wire with no stretch over SEGMENT_UM.
    buffers = [(cluster, spares.center(cluster)) for cluster in sorted(spares.clusters)]

    def route_through(source, sink):
        best = None
        free = [(cluster, center) for cluster, center in buffers
                if [cell for cell in ROLES["stage"] if cell in spares.free[cluster]]]
        options = [[entry] for entry in free]
        options += [[first, second] for first in free for second in free if first[0] != second[0]
                    or len([cell for cell in ROLES["stage"] if cell in spares.free[first[0]]]) > 1]
        for option in options:
            points = [source] + [center for _, center in option] + [sink]
            segments = [distance(points[index], points[index + 1]) for index in range(len(points) - 1)]
            if sum(segments) < HOLD_UM or max(segments) > SEGMENT_UM:
                continue
            needed = collections.Counter()
            weak = collections.Counter()
            for (cluster, _), driven in zip(option, segments[1:]):
                (weak if driven <= WEAK_STAGE_UM else needed)[cluster] += 1
            if any(count > len([cell for cell in ROLES["buf"] if cell in spares.free[cluster]])
                   or needed[cluster] + weak[cluster] > len([cell for cell in ROLES["stage"] if cell in spares.free[cluster]])
                   for cluster, count in needed.items()) or any(
                   needed[cluster] + count > len([cell for cell in ROLES["stage"] if cell in spares.free[cluster]])
                   for cluster, count in weak.items()):
                continue
            key = (len(option), max(segments), sum(segments))
            if best is None or key < best[0]:
                best = (key, option, segments)
        if best is None:
            fail("no spare buffers carry %s to %s within %.0f um a stretch" % (source, sink, SEGMENT_UM))
        return best[1], best[2]

    # The input with the fewest ways through goes first.
    def ways(entry):
        source = places[netlist.driver[entry[0]][0]]
        sink = places[entry[1].split("/")[0]]
        return sum(len([cell for cell in ROLES["stage"] if cell in spares.free[cluster]]) for cluster, center in buffers
                   if max(distance(source, center), distance(center, sink)) <= SEGMENT_UM
                   and distance(source, center) + distance(center, sink) >= HOLD_UM)

    for net, pin, name in sorted(inputs, key=ways):
        source = places[netlist.driver[net][0]]
        sink = places[pin.split("/")[0]]
        option, segments = route_through(source, sink)
        previous = net
        for index, (cluster, center) in enumerate(option):
            role = "stage" if segments[index + 1] <= WEAK_STAGE_UM else "buf"
            taken_cluster, cells = spares.take([role], center, "detour of %s" % pin,
                                               cost=lambda point, center=center: 0 if point == center else 1)
            stage = cells[role][0]
            spares.uses[-1] = (stage, spares.uses[-1][1], taken_cluster, segments[index])
            wire = "%s_%d" % (name, index)
            edit("net %s" % wire)
            edit("connect %s/A %s" % (stage, previous), "%.0f um from the last stage%s" % (
                segments[index], ", B stays on its low tie" if stage.endswith("_xor") else ""))
            edit("connect %s/Y %s" % (stage, wire))
            previous = wire
        edit("connect %s %s" % (pin, previous), "%.0f um, %.0f um of wire in all" % (segments[-1], sum(segments)))

    # ID VERSION 2
    # Version 1 to 2 turns bit 0 off and bit 1 on in reads of address 0:
    # data[0] & !(access & address 0), data[1] | (access & address 0).
    low = "spare_%s_low" % version_cluster
    edit("net eco_id_read_n")
    edit("net eco_id_bit0_n")
    edit("net eco_id_bit0")
    edit("net eco_id_bit1_n")
    edit("net eco_id_bit1")
    edit("connect %s/A %s" % (version["nand"][0], access), "access to address 0, inverted")
    edit("connect %s/B %s" % (version["nand"][0], zero))
    edit("connect %s/Y eco_id_read_n" % version["nand"][0])
    edit("connect %s/A %s" % (version["nand"][1], netlist.pins[data[0]]["D"]), "bit 0")
    edit("connect %s/B eco_id_read_n" % version["nand"][1])
    edit("connect %s/Y eco_id_bit0_n" % version["nand"][1])
    edit("connect %s/A eco_id_bit0_n" % version["nor"][0], "inverter, B stays on %s" % low)
    edit("connect %s/Y eco_id_bit0" % version["nor"][0])
    edit("disconnect %s/D" % data[0], "was %s" % netlist.pins[data[0]]["D"])
    edit("connect %s/D eco_id_bit0" % data[0])
    edit("connect %s/A1 %s" % (version["aoi"][0], access), "bit 1, inverted")
    edit("connect %s/A2 %s" % (version["aoi"][0], zero))
    edit("connect %s/B %s" % (version["aoi"][0], netlist.pins[data[1]]["D"]))
    edit("connect %s/Y eco_id_bit1_n" % version["aoi"][0])
    edit("connect %s/A eco_id_bit1_n" % version["nor"][1], "inverter, B stays on %s" % low)
    edit("connect %s/Y eco_id_bit1" % version["nor"][1])
    edit("disconnect %s/D" % data[1], "was %s" % netlist.pins[data[1]]["D"])
    edit("connect %s/D eco_id_bit1" % data[1])

    # REGISTER CLOCK
    # The spare flops hang on core_clk leaves. The register-domain ones move
    # to the reg_clk leaf of the nearest register-port flop.
    register_leaves = {}
    for name, pins in netlist.pins.items():
        if name.startswith("u_reg_port.") and netlist.base(name).startswith("SDF"):
            register_leaves[name] = pins["CLK"]
    clock_of = {}
    for flop in register_flops:
        neighbour = min(register_leaves, key=lambda name: (distance(places[name], places[flop]), name))
        clock_of[flop] = register_leaves[neighbour]
        edit("disconnect %s/CLK" % flop, "was %s" % netlist.pins[flop]["CLK"])
        edit("connect %s/CLK %s" % (flop, clock_of[flop]), "reg_clk leaf of %s" % neighbour)
    for flop in (first, second, seen):
        clock_of[flop] = netlist.pins[flop]["CLK"]

    # SCAN
    taken = set()
    links = []
    for flop in [first, second, seen] + register_flops:
        family = set(register_leaves.values()) if flop in register_flops else {clock_of[flop]}
        cost, source, receiver, source_net, enable = stitch(netlist, places, flop, clock_of[flop], family, taken)
        links.append((flop, source, receiver, cost))
        edit("connect %s/SI %s" % (flop, source_net), "after %s" % source)
        edit("connect %s/SE %s" % (flop, enable))
        edit("disconnect %s/SI" % receiver)
        edit("connect %s/SI %s" % (receiver, qn_net(edits, flop)), "before %s" % receiver)

    # CHAIN FILE
    escaped = lambda name: name.replace("[", "\\[").replace("]", "\\]")
    lines = open(args.chains).read().splitlines()
    for flop, source, receiver, cost in links:
        target = "  " + escaped(receiver)
        if target not in lines:
            fail("%s is not in %s" % (receiver, args.chains))
        position = lines.index(target)
        if lines[position - 1] != "  " + escaped(source):
            fail("%s does not follow %s in %s" % (receiver, source, args.chains))
        lines.insert(position, "  " + escaped(flop))
        header = position - 1
        while not lines[header].startswith("chain "):
            header -= 1
        words = lines[header].split()
        words[-1] = str(int(words[-1]) + 1)
        lines[header] = " ".join(words)

    with open(args.chains_out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.out, "w") as handle:
        handle.write("# ERROR write-1-to-clear and ID version 2 on release 1.2's top, written by\n")
        handle.write("# scripts/eco_changes.py from that top's final netlist and layout.\n")
        handle.write("\n".join(edits) + "\n")
    with open(args.used_out, "w") as handle:
        for name in sorted({use[0] for use in spares.uses}):
            handle.write(name + "\n")
    with open(args.report, "w") as handle:
        handle.write("Spare cells of the ERROR clear, from %s\n\n" % args.def_file)
        handle.write("%-22s %-30s %8s %8s %9s  %s\n" % ("cell", "use", "x", "y", "from_um", "nearest standing cells"))
        for name, use, cluster, far in spares.uses:
            neighbours = sorted((distance(places[name], place), other) for other, place in places.items()
                                if other in netlist.cells and not other.startswith("spare_")
                                and not netlist.base(other).startswith(("TAP", "FILL", "DECAP")))[:2]
            handle.write("%-22s %-30s %8.2f %8.2f %9.1f  %s\n" % (
                name, use, places[name][0], places[name][1], far,
                ", ".join("%s %.1f" % (other, gap) for gap, other in neighbours)))
        handle.write("\nSIGNALS\n" + "\n".join(notes) + "\n")
        handle.write("\nCHAIN LINKS\n")
        for flop, source, receiver, cost in links:
            handle.write("%s between %s and %s, %.1f um of new scan wire\n" % (flop, source, receiver, cost))
    print("eco_changes: %d edits, %d spare cells, %d flops stitched" % (
        len([line for line in edits if not line.startswith("net ")]), len(spares.uses), len(links)))


def qn_net(edits, flop):
    for line in edits:
        words = line.split()
        if words[:2] == ["connect", flop + "/QN"]:
            return words[2]
    fail("%s has no output net in the change" % flop)


if __name__ == "__main__":
    main()
