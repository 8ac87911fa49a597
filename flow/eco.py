import hashlib
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from session import tcl  # noqa: E402
import netlist  # noqa: E402
import eco_reuse  # noqa: E402

out_dir = os.environ["OUT_DIR"]
start = os.environ["ECO_START"]
frozen_path = os.environ["FROZEN_NETLIST"]
changed_path = os.environ["ECO_NETLIST"]
sys.setrecursionlimit(100000)

tcl("source flow/settings.tcl")
tcl(f"read_db {start}")
tcl("read_libraries")
tcl("source $platform_dir/setRC.tcl")
tcl("set ::clock_tree_built 1")
tcl("read_sdc $::env(SDC)")
tcl("set_routing_layers -signal $signal_layers -clock $signal_layers")
block = openroad.get_db_block()
db = openroad.get_db()
microns = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"eco: {message}")


# CELL FUNCTIONS
# Liberty gives each combinational output a function of its inputs. Flops, latches, clock gates,
# pads and the partition have none, so their outputs start a cone and their inputs end one.
def group_body(text, position):
    opening = text.index("{", position)
    depth = 0
    for index in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[opening + 1:index]
    fail("unbalanced Liberty group")


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        node = exclusive()
        while peek() == "+":
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = unary()
        while peek() == "*":
            take()
            node = ("and", node, unary())
        return node

    def unary():
        token = take()
        if token == "!":
            node = ("not", unary())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unparsed function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position[0] != len(tokens):
        fail(f"unparsed function {text}")
    return tree


def read_functions(path):
    with open(path) as handle:
        text = handle.read()
    functions = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = group_body(text, match.start())
        sequential = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\b", body) is not None
        outputs = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = group_body(body, pin.start())
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
            if re.search(r"\bdirection\s*:\s*\"?output", pin_body) and function and "three_state" not in pin_body:
                outputs[pin.group(1)] = parse_function(function.group(1))
        if outputs and not sequential:
            functions[match.group(1)] = outputs
    return functions


functions = read_functions(os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"))
# Each net carries 16,384 random input patterns at once. Decoded addresses still leave a
# function's change unseen now and then, so a net that reads a new register never counts as
# unchanged.
WIDTH = 16384
MASK = (1 << WIDTH) - 1

# A quarter of the patterns hold each register or port mostly low and another quarter mostly
# high, so that two words meet at equality or a compare at its edge far more often than in
# uniform patterns. In the last quarter every source follows one shared value with a few bits
# flipped, which runs carries the whole length of an adder.
QUARTER = (1 << (WIDTH // 4)) - 1
MOSTLY_LOW = QUARTER << (WIDTH // 4)
MOSTLY_HIGH = QUARTER << (WIDTH // 2)
SHARED_GROUP = QUARTER << (3 * WIDTH // 4)
UNIFORM = QUARTER
SHARED = int.from_bytes(hashlib.shake_256(b"shared").digest(WIDTH // 8), "big")


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return MASK if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values) & MASK
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def digest(*parts):
    text = repr(tuple(hex(part) if isinstance(part, int) else part for part in parts))
    words = hashlib.shake_256(text.encode()).digest(3 * WIDTH // 8)
    first, second, third = (int.from_bytes(words[index * WIDTH // 8:(index + 1) * WIDTH // 8], "big")
                            for index in range(3))
    rare = first & second & third
    return (first & UNIFORM) | (rare & MOSTLY_LOW) | ((first | second | third) & MOSTLY_HIGH) | \
        ((SHARED ^ rare) & SHARED_GROUP)


# NETLISTS
def box_key(name):
    """A register keeps its RTL name, and synthesis appends its flop type after a dollar."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_\d+$", cell) is not None


class Design:
    """One synthesized netlist of the chip, with a random simulation signature on every net."""

    def __init__(self, path):
        module = netlist.read_verilog(path).get("partinico_phy")
        if module is None:
            fail(f"{path} holds no module partinico_phy")
        self.alias = {}
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                self.alias[target] = source
        self.cells = {}       # instance to (master, {pin: [nets]})
        self.driver = {}      # net to (instance, pin, bit)
        self.loads = {}       # net to [(instance, pin, bit)]
        for cell, name, pins in module.instances:
            pins = {pin: [self.net(bit) for bit in bits] for pin, bits in pins.items()}
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for bit, net in enumerate(bits):
                    if direction(cell, pin, bit) == "OUTPUT":
                        self.driver[net] = (name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, bit))
        self.ports = {bit for name, kind in module.direction.items() if kind == "input" for bit in module.bits(name)}
        self.signatures = {}
        self.freshness = {}
        self.keys = {}        # box key to instance
        for name, (cell, _) in self.cells.items():
            if cell not in functions:
                self.keys[self.key(name)] = name

    def fresh(self, net, known):
        """Whether the net reads a box that the other design lacks."""
        if net in self.freshness:
            return self.freshness[net]
        self.freshness[net] = False
        value = False
        if net in self.driver:
            name, pin, bit = self.driver[net]
            cell, pins = self.cells[name]
            if cell in functions:
                value = any(self.fresh(bits[0], known) for input_pin, bits in pins.items()
                            if input_pin not in functions[cell])
            else:
                value = self.key(name) not in known
        self.freshness[net] = value
        return value

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit

    def key(self, name):
        cell, pins = self.cells[name]
        # Inferred clock gates carry numbered names, so each is known by what it gates.
        if is_clock_gate(cell):
            return ("gate", self.signature(pins["CLK"][0]), self.signature(pins["GATE"][0]))
        return box_key(name)

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        self.signatures[net] = 0
        if net in ("1'b0", "1'bx", "1'bz"):
            value = 0
        elif net == "1'b1":
            value = MASK
        elif net in self.driver:
            name, pin, bit = self.driver[net]
            cell, pins = self.cells[name]
            if cell in functions:
                values = {input_pin: self.signature(bits[0]) for input_pin, bits in pins.items()
                          if input_pin not in functions[cell]}
                value = evaluate(functions[cell][pin], values)
            elif is_clock_gate(cell):
                value = digest("gate", self.signature(pins["CLK"][0]), self.signature(pins["GATE"][0]))
            else:
                value = digest(box_key(name), pin, bit)
        elif net in self.ports:
            value = digest("port", net)
        else:
            value = 0
        self.signatures[net] = value
        return value


# PIN DIRECTIONS
# Bus pins of the partition are named bit by bit in its abstract, most significant bit first in
# the netlist's concatenations.
bus_bits = {}


def master_pin(cell, pin, bit):
    master = db.findMaster(cell)
    if master is None:
        fail(f"no master {cell}")
    mterm = master.findMTerm(pin)
    if mterm is not None:
        return mterm
    if (cell, pin) not in bus_bits:
        indices = sorted((int(m.group(1)) for mterm in master.getMTerms()
                          for m in [re.fullmatch(re.escape(pin) + r"\[(\d+)\]", mterm.getName())] if m), reverse=True)
        bus_bits[(cell, pin)] = indices
    indices = bus_bits[(cell, pin)]
    if bit >= len(indices):
        fail(f"no pin {pin} bit {bit} on {cell}")
    return master.findMTerm(f"{pin}[{indices[bit]}]")


def direction(cell, pin, bit):
    return master_pin(cell, pin, bit).getIoType()


frozen = Design(frozen_path)
changed = Design(changed_path)


# DATABASE NAMES
def find_inst(name):
    for text in (name, name.replace("[", "\\[").replace("]", "\\]")):
        inst = block.findInst(text)
        if inst is not None:
            return inst
    return None


def location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def iterm(inst, cell, pin, bit):
    return inst.findITerm(master_pin(cell, pin, bit).getName())


def is_buffer(inst):
    return re.match(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$", inst.getMaster().getName()) is not None


def branches(net):
    """The net and every net behind buffers on it, as repair and the clock tree left them."""
    found, queue = [], [net]
    while queue:
        current = queue.pop()
        found.append(current)
        for term in current.getITerms():
            if term.isInputSignal() and is_buffer(term.getInst()):
                output = term.getInst().findITerm("X").getNet()
                if output is not None and output not in found:
                    queue.append(output)
    return found


def nearest_branch(net, place, clock=False):
    """The branch whose driver or loads lie nearest. A clock takes only the tree's leaves, nets
    whose every load is a register's clock pin, and of those the ones below the fan-out limit
    first: a trial that took any branch with registers clocked the threshold's new registers
    from the root buffer, 2.4 ns before the register file that reads them back, and that read
    missed hold by 0.94 ns."""
    best, best_distance = net, None
    for branch in branches(net):
        loads = [term for term in branch.getITerms() if term.isInputSignal()]
        if clock:
            if not loads or any(term.getMTerm().getName() != "CLK" or is_buffer(term.getInst()) for term in loads):
                continue
            points = [location(term.getInst()) for term in loads]
        else:
            points = [location(term.getInst()) for term in branch.getITerms()]
        if not points:
            continue
        here = min(distance(point, place) for point in points)
        if clock:
            here = (len(loads) >= 8, here)
        if best_distance is None or here < best_distance:
            best, best_distance = branch, here
    if clock and best_distance is None:
        fail(f"clock {net.getName()} has no leaf for a new register")
    return best


# FROZEN NETS IN THE DATABASE
# Registers, pads, partition pins and ports are the same nets in both netlists by name.
exact = {}
for net, (name, pin, bit) in frozen.driver.items():
    cell, _ = frozen.cells[name]
    if cell in functions or is_clock_gate(cell):
        continue
    inst = find_inst(name)
    term = None if inst is None else iterm(inst, cell, pin, bit)
    if term is not None and term.getNet() is not None:
        exact[frozen.signature(net)] = term.getNet()
for port in frozen.ports:
    bterm = block.findBTerm(port) or block.findBTerm(port.replace("[", "\\[").replace("]", "\\]"))
    if bterm is not None and bterm.getNet() is not None:
        exact[frozen.signature(port)] = bterm.getNet()

# SPARE CELLS
# A spare whose output already drives something served an earlier change.
spares = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\w+?)_([a-z0-9]+)_\d+", inst.getName())
    if match and match.group(2) != "tie":
        free = all(term.getNet() is None for term in inst.getITerms() if term.isOutputSignal())
        members = spares.setdefault(match.group(1), {}).setdefault(match.group(2), [])
        if free:
            members.append(inst)
centres = {}
for group, kinds in spares.items():
    points = [location(inst) for inst in block.getInsts() if inst.getName().startswith(f"spare_{group}_")]
    centres[group] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    for members in kinds.values():
        members.sort(key=lambda inst: inst.getName())
low_ties = {}
for inst in block.getInsts():
    match = re.fullmatch(r"spare_(\w+?)_tie_\d+", inst.getName())
    if match:
        low_ties.setdefault(match.group(1), []).append(inst.findITerm("L_LO").getNet())


def nearest_groups(place):
    return sorted(centres, key=lambda group: distance(centres[group], place))


# A spare serves a cell within this reach. Beyond it, or without spares, a new cell goes beside
# the nearest group, or where it is needed where no group is that near. At a reach of 700 um the
# skip compare, whose timing group had four spare registers and too few gates, took eight of
# the threshold's registers and an XOR2 and a NAND2 from the register file's group, 540 um
# away; the least-drive spares then drove 0.17 pF each (1.67 and 1.90 ns) and the phase sum
# missed setup by 1.23 ns at global route.
spare_reach = round(200 * microns)


def beside(place):
    groups = [group for group in nearest_groups(place) if distance(centres[group], place) <= spare_reach]
    return centres[groups[0]] if groups else place


# ROOM FOR NEW CELLS
# Legalized at the spare groups' centres themselves, the first layout of the change packed the
# east column's 30 um bins beside the groups to 85 to 93% and its first detailed-route pass
# stood at 10,885 violations. A new cell therefore goes to the nearest 20 um bin, from the spare
# group, whose cells (with those already put there) stay within new_cell_utilization of the
# bin's free rows; the legalizer then finds its site inside that bin. At 60% the route still
# stood at 28,702 violations after its first pass; at 40% most new cells go to the south end
# of the east column and the central channel, where there is room.
bin_size = round(20 * microns)
new_cell_utilization = 0.4
# Cells whose place is fixed by timing, a patch at a register's input or a buffer beside a
# frozen driver, take the nearest bin that is not quite full. At 40% they landed up to a few
# hundred microns away, and the frozen block sum then reached its patch over 0.3 pF (-4.1 ns).
local_utilization = 0.85
bins = {}


def build_bins():
    core = block.getCoreArea()
    blocked = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    columns = (core.xMax() - core.xMin()) // bin_size
    rows = (core.yMax() - core.yMin()) // bin_size
    for column in range(columns):
        for row in range(rows):
            x, y = core.xMin() + column * bin_size, core.yMin() + row * bin_size
            room = bin_size * bin_size
            for box in blocked:
                width = min(x + bin_size, box.xMax()) - max(x, box.xMin())
                height = min(y + bin_size, box.yMax()) - max(y, box.yMin())
                if width > 0 and height > 0:
                    room -= width * height
            bins[(column, row)] = [room, 0]
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() != "CORE" or not inst.isPlaced():
            continue
        x, y = location(inst)
        key = ((x - core.xMin()) // bin_size, (y - core.yMin()) // bin_size)
        if key in bins:
            bins[key][1] += master.getWidth() * master.getHeight()


def room_near(place, master, limit=None):
    """The centre of the nearest bin with room for the cell, which is counted in."""
    limit = new_cell_utilization if limit is None else limit
    if not bins:
        build_bins()
    core = block.getCoreArea()
    area = master.getWidth() * master.getHeight()
    column, row = (place[0] - core.xMin()) // bin_size, (place[1] - core.yMin()) // bin_size
    for radius in range(0, 200):
        ring = [(column + dx, row + dy) for dx in range(-radius, radius + 1) for dy in range(-radius, radius + 1)
                if max(abs(dx), abs(dy)) == radius]
        ring = [key for key in ring if key in bins and bins[key][0] > 0
                and bins[key][1] + area <= limit * bins[key][0]]
        if ring:
            key = min(ring, key=lambda key: (abs(key[0] - column) + abs(key[1] - row), key))
            bins[key][1] += area
            return (core.xMin() + key[0] * bin_size + bin_size // 2, core.yMin() + key[1] * bin_size + bin_size // 2)
    fail("no room for a new cell within 4 mm")


# PATCH
touched = set()
new_cells = []
used = []
counter = [0]


def touch(net):
    touched.add(net.getName())


def new_net(stem):
    counter[0] += 1
    net = odb.dbNet_create(block, f"eco_net_{counter[0]}_{stem}")
    touch(net)
    return net


def connect(term, net):
    old = term.getNet()
    if old is not None and old.getId() == net.getId():
        return
    if old is not None:
        touch(old)
        term.disconnect()
    term.connect(net)
    touch(net)


def kind_of(cell):
    kind = re.sub(r"^sg13g2_|_\d+$", "", cell)
    return "sdfrbpq" if kind in ("dfrbpq", "sdfrbpq") else kind


def allocate(cell, place, stem, local=False):
    """A spare of the cell's kind from the nearest group that has one, else a new cell. A local
    cell (a patch at a register's input) is a new cell in the nearest bin with room."""
    kind = kind_of(cell)
    for group in [] if local else nearest_groups(place):
        members = spares[group].get(kind, [])
        if members and distance(centres[group], place) <= spare_reach:
            inst = members.pop(0)
            inst.setDoNotTouch(False)
            used.append((group, kind, inst.getName()))
            return inst
    master = db.findMaster("sg13g2_sdfrbpq_1" if kind == "sdfrbpq" else cell)
    inst = odb.dbInst_create(block, master, f"eco_{kind}_{len(new_cells)}_{stem}")
    inst.setLocation(*(room_near(place, master, local_utilization) if local else room_near(beside(place), master)))
    inst.setPlacementStatus("PLACED")
    new_cells.append(inst.getName())
    if kind == "sdfrbpq":
        for pin in ("SCD", "SCE"):
            connect(inst.findITerm(pin), low_net(place))
    return inst


tie_nets = {}


def tie_net(value, place):
    """A tie of the nearest spare group, or a new tie cell of its own."""
    groups = nearest_groups(place)
    if value == 0 and groups and low_ties.get(groups[0]):
        return low_ties[groups[0]][0]
    where = groups[0] if groups else place
    if (value, where) not in tie_nets:
        cell = "sg13g2_tiehi" if value else "sg13g2_tielo"
        tie = odb.dbInst_create(block, db.findMaster(cell), f"eco_tie_{len(new_cells)}")
        tie.setLocation(*room_near(beside(place), tie.getMaster()))
        tie.setPlacementStatus("PLACED")
        new_cells.append(tie.getName())
        tie_nets[(value, where)] = new_net(f"tie_{value}")
        tie.findITerm("L_HI" if value else "L_LO").connect(tie_nets[(value, where)])
    return tie_nets[(value, where)]


def low_net(place):
    return tie_net(0, place)


realized = {}
box_insts = {}


def realize(net, place):
    """The database net that carries this net of the change, built where it is new."""
    if net in realized:
        return realized[net]
    signature = changed.signature(net)
    driver = changed.driver.get(net)
    if net in ("1'b0", "1'b1") or driver is not None and changed.cells[driver[0]][0].startswith("sg13g2_tie"):
        result = tie_net(0 if signature == 0 else 1, place)
        realized[net] = result
        return result
    # A register, pad, partition pin or port is taken from the database, and a gate's output only
    # where its equality with a frozen gate was proved (REUSE below). Every other gate is built
    # from the change's netlist.
    boxed = driver is None or changed.cells[driver[0]][0] not in functions
    if boxed and signature in exact and not changed.fresh(net, frozen.keys):
        result = nearest_branch(exact[signature], place)
        realized[net] = result
        return result
    if net in proven:
        result = nearest_branch(proven[net], place)
        realized[net] = result
        return result
    if driver is None:
        fail(f"net {net} of the change has no driver and no frozen equal")
    name, pin, bit = driver
    cell, pins = changed.cells[name]
    if cell not in functions:
        inst = box(name)
        term = iterm(inst, inst.getMaster().getName(), pin, bit)
        result = term.getNet()
        if result is None:
            result = new_net(safe(net))
            term.connect(result)
        realized[net] = result
        return result
    # A buffer of the change's netlist adds nothing that the router and the ECO need.
    if cell.startswith("sg13g2_buf_"):
        result = realize(pins["A"][0], place)
        realized[net] = result
        return result
    inst = allocate(cell, place, safe(name))
    result = new_net(safe(net))
    realized[net] = result
    connect(inst.findITerm(pin), result)
    for input_pin, bits in pins.items():
        if input_pin not in functions[cell]:
            connect(inst.findITerm(input_pin), realize(bits[0], location(inst)))
    return result


def safe(text):
    return re.sub(r"[^A-Za-z0-9_]", "_", text)[-40:]


def clock_net(net, place):
    """A clock leaf for a new register: through a new clock gate to its own clock, else the
    nearest leaf of the matching tree."""
    driver = changed.driver.get(net)
    if driver is not None and is_clock_gate(changed.cells[driver[0]][0]):
        cell, pins = changed.cells[driver[0]]
        if changed.key(driver[0]) not in frozen.keys:
            return clock_net(pins["CLK"][0], place)[0], pins["GATE"][0]
        inst = find_inst(frozen.keys[changed.key(driver[0])])
        return nearest_branch(inst.findITerm("GCLK").getNet(), place, clock=True), None
    signature = changed.signature(net)
    if signature not in exact:
        fail(f"clock {net} of the change has no frozen equal")
    return nearest_branch(exact[signature], place, clock=True), None


def patch_input(name, pin, bit, term, place):
    """The net for an input of a changed box: a Shannon patch around the frozen net where one
    was proved, else the change's cone."""
    tree = shannon_trees.get((name, pin, bit))
    if tree is None:
        return realize(changed.cells[name][1][pin][bit], place)
    frozen_net = term.getNet()
    if frozen_net is None:
        fail(f"{name} {pin}[{bit}] has no frozen net for its patch")

    # The patch is one multiplexer beside the register, between the frozen net and the rest of
    # the tree, selected by the condition under which the tree gives the frozen net. The frozen
    # path, often the register's slowest, so gains one multiplexer and a short wire, and the
    # select and other leaves, which read the change's early registers and compares, take the
    # tree. A first form with the frozen net at the tree's leaves put up to five multiplexers,
    # spread over the column, behind the timing loop's block sum (-5.2 ns at placement).
    def select_tree(node):
        """The tree with frozen leaves as 1 and every other leaf as 0."""
        if isinstance(node, tuple) and node[0] == "mux":
            return simplify(("mux", node[1], select_tree(node[2]), select_tree(node[3])))
        return 1 if node == "frozen" else 0

    def other_tree(node):
        """The tree with frozen leaves as don't-cares, taken as the other branch's value."""
        if isinstance(node, tuple) and node[0] == "mux":
            low, high = node[2], node[3]
            if low == "frozen":
                return other_tree(high)
            if high == "frozen":
                return other_tree(low)
            return simplify(("mux", node[1], other_tree(low), other_tree(high)))
        return 0 if node == "frozen" else node

    def simplify(node):
        if isinstance(node, tuple) and node[0] == "mux" and node[2] == node[3]:
            return node[2]
        return node

    def build(node):
        if node in (0, 1):
            return tie_net(node, place)
        if node[0] == "net":
            return nearest_branch(frozen_db_net(node[1]), place)
        if node[0] == "changed":
            return realize(node[1], place)
        if node[0] == "and":
            inputs = []
            for net, inverted in node[1:]:
                value = realize(net, place)
                if inverted:
                    value = invert(value)
                inputs.append(value)
            gate = allocate(f"sg13g2_and{len(inputs)}_1", place, "patch", local=True)
            output = new_net("patch")
            connect(gate.findITerm("X"), output)
            for pin, value in zip("ABC", inputs):
                connect(gate.findITerm(pin), value)
            return output
        _, select, low, high = node
        if (low, high) == (0, 1):
            return realize(select, place)
        if (low, high) == (1, 0):
            return invert(realize(select, place))
        return mux(realize(select, place), build(low), build(high))

    def invert(value):
        inverter = allocate("sg13g2_inv_1", place, "patch", local=True)
        output = new_net("patch")
        connect(inverter.findITerm("Y"), output)
        connect(inverter.findITerm("A"), value)
        return output

    # The frozen net reaches the register through two NAND2, frozen where the select is 1 and
    # the rest where it is 0: NAND2(NAND2(frozen, select), NAND2B(select, rest)). As a MUX2 the
    # patch cost the phase sum's frozen path 0.29 ns of the 0.97 ns that it lost in the change's
    # first sign-off (0.70 ns of them seen at placement parasitics).
    def select_frozen(select, rest, frozen):
        near = allocate("sg13g2_nand2_1", place, "patch", local=True)
        near_net = new_net("patch")
        connect(near.findITerm("Y"), near_net)
        connect(near.findITerm("A"), frozen)
        connect(near.findITerm("B"), select)
        other = allocate("sg13g2_nand2b_1", place, "patch", local=True)
        other_net = new_net("patch")
        connect(other.findITerm("Y"), other_net)
        connect(other.findITerm("A_N"), select)
        connect(other.findITerm("B"), rest)
        last = allocate("sg13g2_nand2_1", place, "patch", local=True)
        output = new_net("patch")
        connect(last.findITerm("Y"), output)
        connect(last.findITerm("A"), near_net)
        connect(last.findITerm("B"), other_net)
        return output

    def mux(select, low, high):
        cell = allocate("sg13g2_mux2_1", place, "patch", local=True)
        output = new_net("patch")
        connect(cell.findITerm("X"), output)
        connect(cell.findITerm("A0"), low)
        connect(cell.findITerm("A1"), high)
        connect(cell.findITerm("S"), select)
        return output

    condition = select_tree(tree)
    if condition == 1:
        return frozen_net
    rest = build(other_tree(tree))
    if condition == 0:
        return rest
    return select_frozen(build(condition), rest, frozen_net)


def register_inputs(inst, pins, changed_pins, name=None):
    """Clock, reset and data of a register of the change on its database instance."""
    place = location(inst)
    enable = None
    if "CLK" in changed_pins:
        clock, enable = clock_net(pins["CLK"][0], place)
        connect(inst.findITerm("CLK"), clock)
    if "RESET_B" in changed_pins:
        connect(inst.findITerm("RESET_B"), realize(pins["RESET_B"][0], place))
    if "D" not in changed_pins and enable is None:
        return
    data = patch_input(name, "D", 0, inst.findITerm("D"), place) if name else realize(pins["D"][0], place)
    # A register behind a clock gate that the frozen design lacks takes its enable as a
    # multiplexer around the flop, because a new gate would need its own tree.
    if enable is not None:
        mux = allocate("sg13g2_mux2_1", place, "hold")
        hold = new_net("hold")
        connect(mux.findITerm("X"), hold)
        connect(mux.findITerm("A0"), inst.findITerm("Q").getNet())
        connect(mux.findITerm("A1"), data)
        connect(mux.findITerm("S"), realize(enable, place))
        data = hold
    connect(inst.findITerm("D"), data)


def box(name):
    """The database instance of a register or other box of the change, a spare or new cell
    for a new register."""
    if name in box_insts:
        return box_insts[name]
    key = changed.key(name)
    if key in frozen.keys:
        inst = find_inst(frozen.keys[key])
        if inst is None:
            fail(f"{frozen.keys[key]} is not in the database")
        box_insts[name] = inst
        return inst
    cell, pins = changed.cells[name]
    if kind_of(cell) != "sdfrbpq" or set(pins) - {"CLK", "D", "RESET_B", "Q"}:
        fail(f"new {cell} {name} is no plain register")
    inst = allocate(cell, box_place(name), safe(name))
    box_insts[name] = inst
    # Equivalence knows a register by its instance or its output net, and a spare keeps its own
    # name, so the output net takes the register's name. An inverted register's output has a
    # numbered name that another synthesis numbers differently, so it takes the register's name.
    register = pins["Q"][0] if not pins["Q"][0].startswith("_") else box_key(name)
    name_net = register.replace("[", "\\[").replace("]", "\\]")
    output = odb.dbNet_create(block, name_net) or new_net(safe(pins["Q"][0]))
    touch(output)
    connect(inst.findITerm("Q"), output)
    realized[pins["Q"][0]] = output
    register_inputs(inst, pins, {"CLK", "RESET_B", "D"})
    return inst


# CHANGED INPUTS
# Every input of a box of both netlists is compared. A new box is built whole, except a new
# clock gate, whose registers take its enable.
compared = []          # (frozen box, changed box, pin, bit)
for name, (cell, pins) in frozen.cells.items():
    if cell in functions or frozen.key(name) not in changed.keys:
        continue
    other = changed.keys[frozen.key(name)]
    other_pins = changed.cells[other][1]
    for pin, bits in pins.items():
        for bit, net in enumerate(bits):
            if direction(cell, pin, bit) != "OUTPUT" and len(other_pins.get(pin, [])) > bit:
                compared.append((name, other, pin, bit))


missed = set()
for index, (name, other, pin, bit) in enumerate(compared):
    net = changed.cells[other][1][pin][bit]
    frozen_net = frozen.cells[name][1][pin][bit]
    if frozen.signature(frozen_net) != changed.signature(net) or changed.fresh(net, frozen.keys):
        missed.add(index)

endpoints = {}
for name, (cell, pins) in changed.cells.items():
    if cell not in functions and changed.key(name) not in frozen.keys and not is_clock_gate(cell):
        endpoints[name] = None
for index in sorted(missed):
    name, other, pin, bit = compared[index]
    endpoints.setdefault(other, []).append((pin, bit))

report = [f"{len(endpoints)} boxes of the change differ from the frozen netlist"]
for name, pins in sorted(endpoints.items()):
    text = "new register" if pins is None else " ".join(f"{pin}[{bit}]" if bit else pin for pin, bit in pins)
    report.append(f"  {name}: {text}")


# REUSE
# A net of the change that equals the output of a frozen gate, proved by SAT over the shared
# registers and ports (flow/eco_reuse.py), is taken from that gate in the database. The first
# layout of the change, which reused nothing, copied whole cones: 915 new cells, among them the
# register file's read multiplexer and the timing loop's block adder, whose inputs mostly did
# not change.
def frozen_gate_net(net):
    name, pin, bit = frozen.driver[net]
    inst = find_inst(name)
    if inst is None:
        return None
    term = iterm(inst, frozen.cells[name][0], pin, bit)
    return None if term is None else term.getNet()


starts = []
for name, pins in endpoints.items():
    cell, changed_pins = changed.cells[name]
    for pin, bits in changed_pins.items():
        for bit, net in enumerate(bits):
            if pins is None and direction(cell, pin, bit) != "OUTPUT" or pins is not None and (pin, bit) in pins:
                starts.append(net)
                driver = changed.driver.get(net)
                if driver is not None and is_clock_gate(changed.cells[driver[0]][0]):
                    starts.append(changed.cells[driver[0]][1]["GATE"][0])
try:
    reused, proofs = eco_reuse.reusable(frozen, changed, functions, starts,
                                        lambda net: changed.fresh(net, frozen.keys),
                                        lambda net: frozen_gate_net(net) is not None,
                                        os.path.join(out_dir, "reuse"))
except RuntimeError as error:
    fail(str(error))
proven = {net: frozen_gate_net(other) for net, other in reused.items()}
report.append(f"{len(proven)} nets of the change proved equal to frozen gate outputs in {proofs} proofs")

jobs = []
for name, pins in endpoints.items():
    if pins is None:
        continue
    frozen_name = frozen.keys[changed.key(name)]
    for pin, bit in pins:
        jobs.append(((name, pin, bit), changed.cells[name][1][pin][bit], frozen.cells[frozen_name][1][pin][bit]))
try:
    shannon_trees = eco_reuse.shannon(frozen, changed, functions, jobs,
                                      lambda name: changed.key(name) not in frozen.keys,
                                      os.path.join(out_dir, "reuse"), evaluate, MASK)
except RuntimeError as error:
    fail(str(error))
shannon_trees = {key: tree for key, tree in shannon_trees.items() if tree is not None}


def frozen_db_net(net):
    """The database net of a frozen gate's or register's output."""
    name, pin, bit = frozen.driver[net]
    inst = find_inst(name)
    term = None if inst is None else iterm(inst, frozen.cells[name][0], pin, bit)
    return None if term is None else term.getNet()


leaf_nets = {}
for net, (name, pin, bit) in sorted(frozen.driver.items()):
    cell = frozen.cells[name][0]
    if cell.startswith("sg13g2_buf_") or is_clock_gate(cell) or frozen_db_net(net) is None:
        continue
    leaf_nets.setdefault(frozen.signature(net), []).append(net)
try:
    cuts = eco_reuse.cut_patches(frozen, changed, functions, [job for job in jobs if job[0] not in shannon_trees],
                                 lambda name: changed.key(name) not in frozen.keys,
                                 os.path.join(out_dir, "reuse"), evaluate, MASK,
                                 lambda signature: leaf_nets.get(signature, []))
except RuntimeError as error:
    fail(str(error))
report.append(f"{len(cuts)} more changed register inputs patched at a cut in the change's logic")
shannon_trees.update(cuts)
report.append(f"{len(shannon_trees)} of {len(jobs)} changed register inputs patched around their frozen nets")
for (name, pin, bit), tree in sorted(shannon_trees.items()):
    report.append(f"  {name} {pin}[{bit}]: {tree}")


def center(box):
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


placed_boxes = {}


def box_place(name):
    """Where a new register goes: among the cells of its unit, else amid the database boxes that
    feed it and that it drives."""
    if name in placed_boxes:
        return placed_boxes[name]
    unit = name.split(".")[0] + "."
    members = [location(inst) for inst in block.getInsts() if "." in name and inst.getName().startswith(unit)]
    if members:
        placed_boxes[name] = (sorted(x for x, _ in members)[len(members) // 2],
                              sorted(y for _, y in members)[len(members) // 2])
        return placed_boxes[name]
    cell, pins = changed.cells[name]
    reached = []
    loads_reached = []
    pins_reached = []
    for start_net, forward in [(pins["Q"][0], True)] + [(bits[0], False) for pin, bits in pins.items()
                                                           if pin in ("D", "GATE")]:
        queue = [start_net]
        seen = set()
        while queue and len(seen) < 200:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            ends = changed.loads.get(net, []) if forward else [changed.driver[net]] if net in changed.driver else []
            for current, current_pin, current_bit in ends:
                current_cell, current_pins = changed.cells[current]
                if current_cell in functions:
                    queue += [bits[0] for pin, bits in current_pins.items() if (pin in functions[current_cell]) == forward]
                elif changed.key(current) not in frozen.keys:
                    if current != name and not forward:
                        queue += [bits[0] for pin, bits in current_pins.items() if pin == "D"]
                else:
                    inst = find_inst(frozen.keys[changed.key(current)])
                    term = iterm(inst, inst.getMaster().getName(), current_pin, current_bit)
                    if forward and term is not None and inst.getMaster().isBlock():
                        pins_reached.append(center(term.getBBox()))
                    (loads_reached if forward else reached).append(location(inst))
    # A register that drives a partition pin goes beside it, as the spares wait beside those pins.
    # Any other goes amid the boxes that it drives where there are some: the threshold's
    # registers, placed amid the register write that feeds them and the timing loop that they
    # feed, stood 300 um from both, and the compare on the timing loop's path followed them.
    if pins_reached:
        reached = pins_reached
    elif loads_reached:
        reached = loads_reached
    if not reached:
        reached = [center(block.getDieArea())]
    placed_boxes[name] = (sum(x for x, _ in reached) // len(reached), sum(y for _, y in reached) // len(reached))
    return placed_boxes[name]


# GLOBAL ROUTE STATE
# The router follows the edits from here, so that only the touched nets are routed again.
tcl("remove_fillers")
# The layers keep the chip's own adjustments (flow/grt.tcl). With Metal2 at 0.65, as in the
# partition, the incremental route sent eight of the change's nets around the east column
# through the pad ring, and 1,136 of the 1,322 violations left after four detailed passes were
# their shorts with the pads and the I/O supply rings.
for layer, adjustment in (("Metal2", 0.4), ("Metal3", 0.5), ("Metal4", 0.15), ("Metal5", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
# With those, two of the change's nets still ran through the east pads, the last 137 shorts of
# forty detailed passes, because the router's grid counts tracks over the pads. The pad cells
# beyond their core-side pins get no tracks here, so the change's nets stay inside the ring.
pads = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")]
die, core = block.getDieArea(), block.getCoreArea()
if not pads:
    fail("no pad cells in the database")
pin_depth = round(20 * microns)
bands = [(die.xMin(), die.yMin(), min(box.xMax() for box in pads if box.xMax() < core.xMin()) - pin_depth, die.yMax()),
         (max(box.xMin() for box in pads if box.xMin() > core.xMax()) + pin_depth, die.yMin(), die.xMax(), die.yMax()),
         (die.xMin(), die.yMin(), die.xMax(), min(box.yMax() for box in pads if box.yMax() < core.yMin()) - pin_depth),
         (die.xMin(), max(box.yMin() for box in pads if box.yMin() > core.yMax()) + pin_depth, die.xMax(), die.yMax())]
for band in bands:
    corners = " ".join(f"{value / microns:.3f}" for value in band)
    for layer in ("Metal2", "Metal3", "Metal4", "Metal5"):
        tcl(f"set_global_routing_region_adjustment {{{corners}}} -layer {layer} -adjustment 1.0")
tcl("global_route -start_incremental")

built = {}
for name, pins in sorted(endpoints.items(), key=lambda item: item[1] is not None):
    before = len(new_cells) + len(used)
    if pins is None:
        box(name)
        built[name] = len(new_cells) + len(used) - before
        continue
    cell, new_pins = changed.cells[name]
    inst = box(name)
    master = inst.getMaster().getName()
    if kind_of(master) == "sdfrbpq":
        register_inputs(inst, new_pins, {pin for pin, _ in pins}, name)
        pins = [(pin, bit) for pin, bit in pins if pin not in ("D", "CLK", "RESET_B")]
    for pin, bit in pins:
        term = iterm(inst, master, pin, bit)
        connect(term, patch_input(name, pin, bit, term, center(term.getBBox())))
    built[name] = len(new_cells) + len(used) - before

# DEAD LOGIC
# Cells whose loads all went stay in place with their outputs open, like spares. Their nets keep
# only the driver and lose their wires below, and the net itself stays, because the incremental
# router still holds it.
swept = 0
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.getBTerms() or net.isSpecial():
        continue
    terms = list(net.getITerms())
    if terms and all(term.isOutputSignal() for term in terms):
        swept += 1

report.append(f"{len(used)} spare cells used, {len(new_cells)} new cells, {len(touched)} nets touched, "
              f"{swept} nets left without loads")
for group in sorted(centres):
    kinds = sorted({kind for used_group, kind, _ in used if used_group == group})
    counts = ", ".join(f"{sum(1 for g, k, _ in used if g == group and k == kind)} {kind}" for kind in kinds)
    report.append(f"  spares of {group}: {counts or 'none'}")
report.append("cells built for each box of the change, in the order built (a cone shared with an "
              "earlier box counts there)")
for name, count in built.items():
    report.append(f"  {name}: {count}")
for name in new_cells:
    report.append(f"  new cell {name}")
print("\n".join(f"eco: {line}" for line in report))

# PLACEMENT
# Only the new cells are legalized. Every other cell is locked meanwhile and keeps its place.
new = set(new_cells)
status = {}
for inst in block.getInsts():
    if inst.getName() not in new and inst.isPlaced() and not inst.isFixed():
        status[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
tcl("set_placement_padding -global -left 1 -right 1")
tcl("detailed_placement")

# DRIVE OF THE CHANGE'S CELLS
# Spares and new gates are of the least drive, and some drive wires across the column (the first
# layout of the change had 171 pins over their capacitance limit). Design repair stopped
# (RSZ-3006) on a net whose loads were frozen cells held untouchable, so the new cells are sized:
# a cell whose output net spans more than strong_span takes the strongest drive of its kind,
# and one over medium_span the next drive up. The sized cells are legalized again.
strong_span, medium_span = round(150 * microns), round(60 * microns)
dont_use = [re.compile(pattern.replace("*", ".*") + "$") for pattern in os.environ.get("DONT_USE", "").split()]
drives = {}
for library in db.getLibs():
    for master in library.getMasters():
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", master.getName())
        if match and not any(pattern.match(master.getName()) for pattern in dont_use):
            drives.setdefault(match.group(1), []).append((int(match.group(2)), master))
for kind in drives:
    drives[kind].sort(key=lambda item: item[0])


def span(net):
    points = [location(term.getInst()) for term in net.getITerms()]
    points += [center(term.getBBox()) for term in net.getBTerms() if term.getBBox() is not None]
    if len(points) < 2:
        return 0
    return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)


# Spares keep their masters, since sign-off holds every frozen cell, spares too, as placed.
sized = []
for name in sorted(new_cells):
    inst = block.findInst(name)
    match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", inst.getMaster().getName())
    if match is None or match.group(1) not in drives or "df" in match.group(1):
        continue
    outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    reach = max((span(net) for net in outputs), default=0)
    options = drives[match.group(1)]
    current = int(match.group(2))
    if reach > strong_span:
        target = options[-1][1]
    elif reach > medium_span:
        target = next((master for size, master in options if size > current), options[-1][1])
    else:
        continue
    if target.getName() != inst.getMaster().getName():
        inst.swapMaster(target)
        sized.append(name)
report.append(f"{len(sized)} of the change's cells sized up for their wires")

# BUFFERS FOR THE CHANGE'S LOADS
# A frozen net that the change reads gains loads of the change, up to a millimetre from its
# driver, and a frozen fan-out buffer then drove 23 pins (of 8) and 441 fF (of 300) in a trial.
# The change's loads on such a net therefore move to buffers of their own beside the driver, at
# most max_fanout to a buffer, so the frozen driver gains one short load per buffer. A net that
# the change drives gets the same treatment where it has more than max_fanout loads, or where
# its driver keeps the least drive (a spare, which keeps its master, or a register) and the net
# spans more than strong_span: the threshold's and the freeze's spare registers drove wires of
# up to a millimetre at 3.3 to 3.6 ns of slew in a trial.
# A frozen net already at the fan-out limit still gained one load, the buffer, and 12 pins stood
# at 9 to 11 loads of 8 in that trial. Where the frozen driver is itself a buffer (of repair or
# of the tree's leaves) and its input net has room, the change's buffers hang on that net
# instead; otherwise the frozen loads farthest from the driver move onto the change's last
# buffer until the frozen driver is within the limit, which changes no function.
# The change's first sign-off missed setup by 0.366 ns on the frozen paths from the sequencer's
# state through its decode into the phase sum and the proportional term: the change had tapped
# that decode at an inverter and a NOR2 of the least drive and at the state register, and with
# the multiplexer of the phase sum's patch those paths lost 0.70 ns at placement parasitics,
# 0.33 ns of it on the three tapped nets. A frozen driver of drive 1 or 2 that keeps frozen loads therefore hands its change
# loads to a buffer beside it as well, even where they are near (a driver whose only load is now
# a patch keeps it: a buffer there cost the phase sum 0.25 ns in a trial), and the buffers on
# frozen nets are of small input
# capacitance, BUF2 (2.5 fF) beside near loads and BUF4 (3.5 fF) for loads beyond strong_span,
# where BUF8 (8 fF) had added more load than the taps themselves.
# Clock nets are left to the tree's leaves.
max_fanout = 7
far = round(100 * microns)
own = set(new_cells) | {name for _, _, name in used}
buffered = []
moved_frozen = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None or net.isSpecial() or net.getSigType() in ("CLOCK", "POWER", "GROUND"):
        continue
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    if len(drivers) != 1 or net.getBTerms() or any(term.getMTerm().getName() == "CLK" for term in loads):
        continue
    driver = drivers[0].getInst()
    # Ties drive the inputs of the change's and the spares' cells at no speed.
    if "tie" in driver.getMaster().getName():
        continue
    origin = location(driver)
    movable = [term for term in loads if term.getInst().getName() in own]
    frozen_driver = driver.getName() not in own
    weak = driver.getName() in {name for _, _, name in used} or "dfrbpq" in driver.getMaster().getName()
    drive = re.search(r"_(\d+)$", driver.getMaster().getName())
    shared = len(movable) < len(loads)
    if frozen_driver:
        if not movable or (len(loads) <= max_fanout + 1
                           and (drive is None or int(drive.group(1)) > 2 or not shared)
                           and all(distance(location(term.getInst()), origin) <= far for term in movable)):
            continue
    elif len(loads) <= max_fanout + 1 and not (weak and span(net) > strong_span):
        continue
    movable.sort(key=lambda term: (location(term.getInst())[1], location(term.getInst())[0]))
    groups = [movable[start:start + max_fanout] for start in range(0, len(movable), max_fanout)]
    moving = {(term.getInst().getName(), term.getMTerm().getName()) for term in movable}
    staying = [term for term in loads if (term.getInst().getName(), term.getMTerm().getName()) not in moving]
    source = net
    if frozen_driver and is_buffer(driver):
        upstream = driver.findITerm("A").getNet()
        if (upstream is not None and upstream.getSigType() not in ("CLOCK", "POWER", "GROUND")
                and sum(1 for term in upstream.getITerms() if term.isInputSignal()) + len(groups)
                <= max_fanout + 1):
            source = upstream
    extra = len(staying) + len(groups) - (max_fanout + 1)
    if frozen_driver and source is net and extra > 0:
        candidates = sorted((term for term in staying if not term.getInst().isDoNotTouch()),
                            key=lambda term: distance(location(term.getInst()), origin))
        moved = candidates[max(0, len(candidates) - extra):]
        moved_frozen.extend(term.getInst().getName() for term in moved)
        groups[-1] = groups[-1] + moved
        while len(groups[-1]) > max_fanout + 1:
            groups.append(groups[-1][max_fanout:])
            groups[-2] = groups[-2][:max_fanout]
    for group in groups:
        reach = max(distance(location(term.getInst()), origin) for term in group)
        master = db.findMaster("sg13g2_buf_8" if not frozen_driver else
                               "sg13g2_buf_4" if reach > strong_span else "sg13g2_buf_2")
        buffer = odb.dbInst_create(block, master, f"eco_buf_{len(new_cells)}")
        buffer.setLocation(*room_near(origin, master, local_utilization))
        buffer.setPlacementStatus("PLACED")
        new_cells.append(buffer.getName())
        buffered.append(buffer.getName())
        output = new_net("buffered")
        connect(buffer.findITerm("A"), source)
        connect(buffer.findITerm("X"), output)
        for term in group:
            connect(term, output)
report.append(f"{len(buffered)} buffers for the change's loads on nets it shares or drives")
report.append(f"{len(moved_frozen)} frozen loads moved onto those buffers to keep their drivers within the fan-out limit")
if sized or buffered:
    tcl("detailed_placement")

# CELLS ON THE PATHS THAT THE CHANGE SLOWED
# The change's first sign-off missed setup by 0.366 ns on frozen paths from the sequencer's state
# into the phase sum and the proportional term, which had passed by 0.27 to 0.67 ns in the frozen
# chip: the change's taps on the decode, the patch at the phase sum and the new wires of every
# touched net, which the router lays among the frozen ones, cost the phase sum's path 0.97 ns,
# and this session's placement parasitics saw 0.70 ns of it (+0.42 ns of slack at placement on
# the path that missed by 0.366 ns). The paths within resize_margin of their required time at
# placement are therefore read here, and their cells of drive 1 or 2 take the next drive up: a
# frozen cell only where the row to its right is free for the wider master, so that it keeps its
# place, and a cell of the change anywhere, since it is legalized again. The wider master's pins
# lie elsewhere, so the nets of a resized frozen cell are routed again like the touched ones. A
# round that makes the worst of those paths worse is taken back.
resize_margin = 0.7
tcl("set_propagated_clock [all_clocks]")
tcl("""proc eco_path_cells {margin} {
  set found {}
  foreach path [find_timing_paths -path_delay max -path_group sysclk -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend found [get_full_name [$pin instance]]
      }
    }
  }
  return [lsort -unique $found]
}""")
tcl("""proc eco_sysclk_worst {} {
  set path [lindex [find_timing_paths -path_delay max -path_group sysclk -group_path_count 1] 0]
  return [get_property $path slack]
}""")


def worst_sysclk():
    tcl("estimate_parasitics -placement")
    return float(tcl("eco_sysclk_worst"))


rows = {}
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE" or inst.getMaster().getType().startswith("CORE_"):
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append([box.xMin(), box.xMax(), inst.getName()])
row_ends = {row.getBBox().yMin(): (row.getBBox().xMin(), row.getBBox().xMax()) for row in block.getRows()}


def room_right(inst, extra):
    box = inst.getBBox()
    low, high = box.xMax(), box.xMax() + extra
    ends = row_ends.get(box.yMin())
    if ends is None or high > ends[1]:
        return False
    return not any(x_min < high and x_max > low and name != inst.getName()
                   for x_min, x_max, name in rows.get(box.yMin(), []))


resized = []
placed_new = set(new_cells)
before = worst_sysclk()
for round_number in range(3):
    swaps = []
    for name in tcl(f"eco_path_cells {resize_margin}").split():
        inst = block.findInst(name)
        if inst is None or inst.isDoNotTouch() or inst.getMaster().getType() != "CORE":
            continue
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", inst.getMaster().getName())
        if match is None or "df" in match.group(1) or "dll" in match.group(1) or match.group(1) not in drives:
            continue
        if any(term.getNet() is not None and term.getNet().getSigType() == "CLOCK" for term in inst.getITerms()):
            continue
        if name.startswith(("clkbuf", "clkdelay", "clkload")):
            continue
        larger = [master for size, master in drives[match.group(1)] if size > int(match.group(2))]
        if not larger or int(match.group(2)) > 2:
            continue
        target = larger[0]
        old = inst.getMaster()
        extra = target.getWidth() - old.getWidth()
        own_cell = name in placed_new
        if not own_cell and extra > 0 and not room_right(inst, extra):
            continue
        inst.swapMaster(target)
        swaps.append((name, old))
        if not own_cell:
            box = inst.getBBox()
            for entry in rows.get(box.yMin(), []):
                if entry[2] == name:
                    entry[1] = box.xMax()
    if not swaps:
        break
    if any(name in placed_new for name, _ in swaps):
        tcl("detailed_placement")
    after = worst_sysclk()
    report.append(f"resize round {round_number}: {len(swaps)} cells, worst sysclk slack at placement "
                  f"{before:.3f} to {after:.3f} ns")
    if after < before:
        for name, old in swaps:
            block.findInst(name).swapMaster(old)
        report.append(f"  round {round_number} taken back")
        break
    resized += [name for name, _ in swaps]
    for name, _ in swaps:
        for term in block.findInst(name).getITerms():
            net = term.getNet()
            if net is not None and not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                touch(net)
    before = after
report.append(f"{len(resized)} cells on the paths that the change slowed took the next drive up, "
              f"{sum(1 for name in resized if name not in placed_new)} of them frozen cells in place")
for name, value in status.items():
    block.findInst(name).setPlacementStatus(value)
tcl("global_connect")

# ROUTING
# The touched nets lose their wires and are routed again. The incremental global route gets no
# rounds against congestion, because with them it tore up about 1,100 untouched nets as well,
# and the detailed route then stood at 8,181 violations two thirds through its first pass.
for name in sorted(touched):
    net = block.findNet(name)
    if net is not None and net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl("global_route -end_incremental -congestion_iterations 0 -allow_congestion")

# Antennas are only checked after the detailed route. A repair on this global route reroutes its
# diodes' nets against the full congestion (GRT-0232).
with open(os.path.join(out_dir, "eco.rpt"), "w") as handle:
    handle.write("\n".join(report) + "\n")
tcl(f"write_db {out_dir}/8_grt.odb")
