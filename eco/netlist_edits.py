import glob
import gzip
import hashlib
import os
import re
import sys

from openroad import Design, Tech

sys.setrecursionlimit(200000)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlist

start_layout = os.environ["START_LAYOUT"]
patched_netlist = os.environ["PATCHED_NETLIST"]
edits_file = os.environ["EDITS"]
report_file = os.environ["REPORT"]
report = open(report_file, "w")


def note(line):
    print(line)
    report.write(line + "\n")
    report.flush()


tech = Tech()
design = Design(tech)
design.readDb(start_layout)
block = design.getBlock()

# cell functions
# A master's function is its name without the drive strength and the threshold flavour, so that a
# resized or swapped cell matches the cell that synthesis wrote.
drive_pattern = re.compile(r"^([A-Z]+[0-9]*?[A-Z]*[0-9]*)(x[0-9p]+f?|xp[0-9]+f?)$")


def function(master):
    base = master.split("_ASAP7")[0]
    match = drive_pattern.match(base)
    return match.group(1) if match else base


transparent = ("BUF", "HB1", "HB2", "HB3", "HB4")
register_pattern = re.compile(r"^(DFFHQN|SDFH|DFFHQ)")
anchored_pattern = re.compile(r"^(ICG|DLL|fakeram)")
symmetric_pattern = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)[0-9]*$")
grouped_pattern = re.compile(r"^(AOI|OAI|AO|OA)[0-9]+$")


def plain(name):
    return name.replace("\\", "")


def register_name(name):
    return plain(name).split("$_")[0]


# structural signatures
# Two nets with one signature compute one function of the same registers, macros and ports. Buffers
# and inverter pairs are transparent, and the inputs of symmetric cells and of the and-or groups are
# sorted. One table serves both netlists, so that signatures compare as numbers.
table = {}
keys = []


def intern(key):
    if key not in table:
        table[key] = len(keys)
        keys.append(key)
    return table[key]


class Netlist:
    def __init__(self, cells, input_ports, is_output):
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.input_ports = input_ports
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    def signature(self, net):
        if net in self.memo:
            if self.memo[net] is None:
                return intern(("LOOP", net))
            return self.memo[net]
        self.memo[net] = None
        value = self.compute(net)
        self.memo[net] = value
        return value

    def compute(self, net):
        if net not in self.driver:
            if net in self.input_ports:
                return intern(("PORT", self.input_ports[net]))
            return intern(("OPEN", net))
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        kind = function(master)
        if kind.startswith("TIEHI"):
            return intern(("CONST", 1))
        if kind.startswith("TIELO"):
            return intern(("CONST", 0))
        if register_pattern.match(kind):
            return intern(("REG", register_name(name), pin))
        if anchored_pattern.match(kind):
            return intern(("CELL", plain(name), pin))
        inputs = {p: self.signature(n) for p, n in pins.items() if p != pin}
        if kind.startswith(transparent):
            return inputs["A"]
        if kind == "INV":
            inner = keys[inputs["A"]]
            if inner[0] == "INV":
                return inner[1]
            return intern(("INV", inputs["A"]))
        if grouped_pattern.match(kind):
            groups = {}
            for p, value in inputs.items():
                groups.setdefault(p[0], []).append(value)
            return intern((kind, pin, tuple(sorted(tuple(sorted(group)) for group in groups.values()))))
        if symmetric_pattern.match(kind):
            return intern((kind, pin, tuple(sorted(inputs.values()))))
        return intern((kind, pin, tuple(sorted(inputs.items()))))


# the start layout as a netlist
cells = {}
directions = {}
for inst in block.getInsts():
    master = inst.getMaster()
    pins = {}
    for term in inst.getITerms():
        net = term.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins[term.getMTerm().getName()] = net.getName()
        directions[(master.getName(), term.getMTerm().getName())] = term.isOutputSignal()
    if pins:
        cells[inst.getName()] = (master.getName(), pins)
input_nets = {}
output_nets = {}
for bterm in block.getBTerms():
    if bterm.getNet() is None:
        continue
    if bterm.getIoType() == "INPUT":
        input_nets[bterm.getNet().getName()] = bterm.getName()
    elif bterm.getIoType() == "OUTPUT":
        output_nets[bterm.getName()] = bterm.getNet().getName()
start = Netlist(cells, input_nets, lambda master, pin: directions[(master, pin)])
note("start layout: %d cells with signal pins, %d nets driven by a cell" % (len(start.cells), len(start.driver)))

# the patched netlist
is_output = {}
for lib in design.getDb().getLibs():
    for master in lib.getMasters():
        for mterm in master.getMTerms():
            is_output[(master.getName(), mterm.getName())] = mterm.getIoType() == "OUTPUT"
patched_cells = read_netlist(patched_netlist)
for name, (master, pins) in patched_cells.items():
    for pin in pins:
        if (master, pin) not in is_output:
            raise SystemExit("%s: %s has no pin %s in the libraries" % (patched_netlist, master, pin))
patched = Netlist(patched_cells, {port: port for port in input_nets.values()},
                  lambda master, pin: is_output[(master, pin)])
note("patched netlist: %d cells" % len(patched_cells))


# cell functions from the kit's Liberty
# Synthesis restructures logic far from the patch, so cones that differ in structure are simulated
# before they count as changed.
functions = {}
liberty_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
for path in sorted(glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_*_TT_nldm_*.lib*"))):
    opener = gzip.open if path.endswith(".gz") else open
    cell = None
    pin = None
    with opener(path, "rt") as lines:
        for line in lines:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
            if match and cell is not None:
                expression = match.group(1).replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
                functions[(cell, pin)] = compile(expression.strip(), "%s/%s" % (cell, pin), "eval")

# random simulation
# Every register output, macro or clock gate output and input port gets a random word, the same in both
# netlists. Half of the patterns are balanced, the other half lean towards 0 or 1 for each source, so
# that wide and-terms and decoders also toggle.
width = 4096
everything = (1 << width) - 1


def source_word(key):
    digest = hashlib.sha256(repr(key).encode()).digest()
    generator = __import__("random").Random(digest)
    balanced = generator.getrandbits(width // 2)
    leaning = generator.getrandbits(width // 2) & generator.getrandbits(width // 2) & generator.getrandbits(width // 2)
    if digest[0] & 1:
        leaning = ~leaning & ((1 << (width // 2)) - 1)
    return balanced | (leaning << (width // 2))


def simulate(netlist, net, memo):
    if net in memo:
        if memo[net] is None:
            raise SystemExit("combinational loop through %s" % net)
        return memo[net]
    memo[net] = None
    value = simulated(netlist, net, memo)
    memo[net] = value
    return value


def simulated(netlist, net, memo):
    if net not in netlist.driver:
        if net in netlist.input_ports:
            return source_word(("PORT", netlist.input_ports[net]))
        return source_word(("OPEN", net))
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    kind = function(master)
    if register_pattern.match(kind):
        return source_word(("REG", register_name(name), pin))
    if anchored_pattern.match(kind):
        return source_word(("CELL", plain(name), pin))
    if kind.startswith("TIEHI"):
        return everything
    if kind.startswith("TIELO"):
        return 0
    if (master, pin) not in functions:
        raise SystemExit("no Liberty function for %s/%s" % (master, pin))
    inputs = {p: simulate(netlist, n, memo) for p, n in pins.items() if p != pin}
    return eval(functions[(master, pin)], {}, inputs) & everything


start_words = {}
patched_words = {}

# endpoints
# Register data pins, clock gate enables, macro inputs and output ports. The scan ports and pins are
# stitched after synthesis and so are left out.
def endpoints(netlist, ports):
    found = {}
    for name, (master, pins) in netlist.cells.items():
        kind = function(master)
        if register_pattern.match(kind):
            found[("REG", register_name(name), "D")] = (name, "D")
        elif kind.startswith("ICG"):
            found[("CELL", plain(name), "ENA")] = (name, "ENA")
        elif master.startswith("fakeram"):
            for pin in pins:
                if not is_output[(master, pin)] and pin != "clk":
                    found[("CELL", plain(name), pin)] = (name, pin)
    for port in ports:
        if not port.startswith("scan_out"):
            found[("PORT", port)] = (None, port)
    return found


def endpoint_net(netlist, place, port_net):
    name, pin = place
    return port_net(pin) if name is None else netlist.cells[name][1].get(pin)


start_ends = endpoints(start, output_nets)
patched_ends = endpoints(patched, output_nets)
missing = sorted(key for key in patched_ends if key not in start_ends)
if missing:
    raise SystemExit("endpoints of the patched netlist without a match in the start layout, such as %s: "
                     "added registers are not handled by this stage" % " ".join(missing[0]))
changed = []
restructured = 0
for key, place in sorted(patched_ends.items()):
    new_net = endpoint_net(patched, place, lambda port: port)
    old_net = endpoint_net(start, start_ends[key], lambda port: output_nets[port])
    if new_net is None or old_net is None:
        raise SystemExit("endpoint %s is unconnected" % " ".join(key))
    if patched.signature(new_net) == start.signature(old_net):
        continue
    if simulate(patched, new_net, patched_words) == simulate(start, old_net, start_words):
        restructured += 1
    else:
        changed.append(key)
removed = sorted(key for key in start_ends if key not in patched_ends)
note("endpoints: %d compared, %d with the same structure, %d restructured by synthesis with the same response "
     "to %d random patterns, %d changed, %d of the start layout not in the patched netlist"
     % (len(patched_ends), len(patched_ends) - restructured - len(changed), restructured, width, len(changed),
        len(removed)))
for key in changed:
    note("  changed %s" % " ".join(key))
for key in removed:
    note("  not in the patched netlist %s" % " ".join(key))
if removed:
    raise SystemExit("registers or endpoints removed by the patch are not handled by this stage")

# nets of the start layout by signature
# A net driven by a logic cell is preferred to a buffered copy, which may carry hold delay.
existing = {}
for net, (name, pin) in start.driver.items():
    value = start.signature(net)
    buffered = function(start.cells[name][0]).startswith(transparent)
    if value not in existing or (existing[value][1] and not buffered):
        existing[value] = (net, buffered)

# new cones
# Each net of the patched cone that the start layout lacks gets the cell that drives it in the patched
# netlist, with the master that synthesis chose. Buffers of the patched netlist are left out.
new_cells = []
new_nets = {}


def realize(net):
    value = patched.signature(net)
    if value in existing:
        return existing[value][0]
    if value in new_nets:
        return new_nets[value]
    if net not in patched.driver:
        raise SystemExit("patched net %s has no driver and no match in the start layout" % net)
    name, pin = patched.driver[net]
    master, pins = patched.cells[name]
    kind = function(master)
    if register_pattern.match(kind) or anchored_pattern.match(kind) or kind.startswith("TIE"):
        raise SystemExit("patched net %s is driven by %s (%s), which this stage does not add" % (net, name, master))
    if kind.startswith(transparent):
        return realize(pins["A"])
    connections = {p: realize(n) for p, n in pins.items() if p != pin}
    index = len(new_cells) + 1
    output = "eco_net_%d" % index
    new_cells.append(("eco_cell_%d" % index, master, connections, pin, output))
    new_nets[value] = output
    return output


# connections of the changed endpoints
# The endpoint's pin, or the input of the buffers that alone lead to it, takes the new net. A buffer
# that also drives other loads keeps its input.
reconnections = []
for key in changed:
    target = realize(endpoint_net(patched, patched_ends[key], lambda port: port))
    name, pin = start_ends[key]
    if name is None:
        net = output_nets[pin]
        if net not in start.driver:
            raise SystemExit("output port %s has no driver in the start layout" % pin)
        name, pin = start.driver[net]
        if not function(start.cells[name][0]).startswith(transparent):
            raise SystemExit("output port %s is driven by %s without a buffer, which this stage does not handle"
                             % (key[1], name))
        pin = "A"
    while True:
        net = start.cells[name][1][pin]
        driver = start.driver.get(net)
        if driver is None or len(start.loads.get(net, [])) != 1 or net in output_nets.values():
            break
        if not function(start.cells[driver[0]][0]).startswith(transparent):
            break
        name, pin = driver[0], "A"
    reconnections.append((name, pin, start.cells[name][1][pin], target))

# dead cells
# A logic cell whose outputs have lost their last load is removed, and then the cells behind it.
loads = {net: set(pins) for net, pins in start.loads.items()}
for name, pin, old, new in reconnections:
    loads[old].discard((name, pin))
swept = []
pending = [old for name, pin, old, new in reconnections]
port_nets = set(output_nets.values())
while pending:
    net = pending.pop()
    if net in port_nets or loads.get(net) or net not in start.driver:
        continue
    name = start.driver[net][0]
    master, pins = start.cells[name]
    kind = function(master)
    if register_pattern.match(kind) or anchored_pattern.match(kind) or name in swept:
        continue
    outputs = [n for p, n in pins.items() if directions[(master, p)]]
    if any(loads.get(n) or n in port_nets for n in outputs):
        continue
    swept.append(name)
    for p, n in pins.items():
        if not directions[(master, p)]:
            loads[n].discard((name, p))
            pending.append(n)
note("cells added: %d, endpoints reconnected: %d, cells removed: %d" % (len(new_cells), len(reconnections), len(swept)))

# the edits as commands for the stage that applies them
with open(edits_file, "w") as edits:
    edits.write("# written by eco/netlist_edits.py from the start layout and the patched netlist\n")
    for name, master, connections, pin, output in new_cells:
        note("  add %s %s: %s -> %s" % (name, master, ", ".join("%s %s" % item for item in sorted(connections.items())), output))
        pairs = " ".join("%s {%s}" % item for item in sorted(connections.items()))
        edits.write("add_cell %s %s {%s {%s} %s}\n" % (name, master, pin, output, pairs))
    for name, pin, old, new in reconnections:
        note("  reconnect %s/%s: %s -> %s" % (plain(name), pin, old, new))
        edits.write("reconnect {%s} %s {%s}\n" % (name, pin, new))
    for name in swept:
        note("  remove %s %s" % (plain(name), start.cells[name][0]))
        edits.write("remove_cell {%s}\n" % name)
report.close()
