"""Proven reuse of the frozen chip's gates by the late change.

A net of the change whose random signature equals that of a frozen gate's output is only a
candidate: the two may differ in a case that no pattern met. Each candidate is proved equal by
a SAT run of yosys on a miter of the two cones, over the registers, ports and partition pins
that both netlists share. Only proved candidates are reused; a failed, timed-out or unparsed
proof leaves the net to be built from the change's own netlist.
"""

import os
import re
import subprocess


def expression(tree, operands):
    kind = tree[0]
    if kind == "pin":
        return operands[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({expression(tree[1], operands)})"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression(tree[1], operands)} {symbol} {expression(tree[2], operands)})"


class Miter:
    """Cones of both netlists as one Verilog module, each shared source one input bit."""

    def __init__(self, functions):
        self.functions = functions
        self.inputs = {}      # signature of a register, port or pin output to input index
        self.wires = {}       # (side, net) to wire name
        self.lines = []

    def wire(self, design, side, net, fixed=None):
        """The wire of a net; fixed maps the signatures of some sources to constants, and each
        such cofactor needs a side of its own."""
        key = (side, net)
        if key in self.wires:
            return self.wires[key]
        if fixed and ("net", net) in fixed:
            return "1'b1" if fixed[("net", net)] else "1'b0"
        if net in ("1'b0", "1'bx", "1'bz"):
            return "1'b0"
        if net == "1'b1":
            return "1'b1"
        driver = design.driver.get(net)
        cell = None if driver is None else design.cells[driver[0]][0]
        if cell not in self.functions:
            signature = design.signature(net)
            if fixed and signature in fixed:
                return "1'b1" if fixed[signature] else "1'b0"
            index = self.inputs.setdefault(signature, len(self.inputs))
            self.wires[key] = f"v[{index}]"
            return self.wires[key]
        name, pin, _ = driver
        pins = design.cells[name][1]
        # The name is taken before the inputs, so a loop through gates would end here.
        wire = f"{side}_{len(self.wires)}"
        self.wires[key] = wire
        operands = {input_pin: self.wire(design, side, bits[0], fixed) for input_pin, bits in pins.items()
                    if input_pin not in self.functions[cell]}
        self.lines.append(f"  wire {wire} = {expression(self.functions[cell][pin], operands)};")
        return wire

    def text(self, outputs):
        width = max(len(self.inputs), 1)
        ports = ", ".join(f"d_{index}" for index in range(len(outputs)))
        lines = [f"module miter(input [{width - 1}:0] v, output {ports});"] + self.lines
        for index, expression_text in enumerate(outputs):
            lines.append(f"  assign d_{index} = {expression_text};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def prove(frozen, changed, functions, pairs, work, timeout=20):
    """The pairs (changed net, frozen net) that yosys proves equal for every input."""
    if not pairs:
        return set()
    miter = Miter(functions)
    outputs = [f"{miter.wire(changed, 'c', ours)} ^ {miter.wire(frozen, 'f', theirs)}" for ours, theirs in pairs]
    return {pairs[index] for index in prove_zero(miter, outputs, work, timeout)}


def prove_zero(miter, outputs, work, timeout=20):
    """The indices of the miter's outputs that yosys proves 0 for every input."""
    if not outputs:
        return set()
    os.makedirs(work, exist_ok=True)
    verilog = os.path.join(work, "reuse_miter.v")
    with open(verilog, "w") as handle:
        handle.write(miter.text(outputs))
    script = [f"read_verilog {verilog}", "hierarchy -top miter", "proc"]
    for index in range(len(outputs)):
        script.append(f"log REUSE_PROOF {index}")
        script.append(f"sat -timeout {timeout} -prove d_{index} 0")
    script_path = os.path.join(work, "reuse_proof.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(script) + "\n")
    log_path = os.path.join(work, "reuse_proof.log")
    with open(log_path, "w") as handle:
        status = subprocess.run([os.environ.get("YOSYS", "yosys"), "-q", "-s", script_path, "-l", log_path],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise RuntimeError(f"the reuse proof stopped (yosys exit {status}), see {log_path}")
    verdicts = {}
    current = None
    with open(log_path) as handle:
        for line in handle:
            match = re.search(r"REUSE_PROOF (\d+)", line)
            if match:
                current = int(match.group(1))
            elif current is not None and "SAT proof finished - no model found: SUCCESS!" in line:
                verdicts[current] = True
            elif current is not None and ("model found: FAIL" in line or "timed out" in line.lower()):
                verdicts.setdefault(current, False)
    if len(verdicts) != len(outputs):
        raise RuntimeError(f"the reuse proof gave {len(verdicts)} verdicts for {len(outputs)} outputs, see {log_path}")
    return {index for index, proved in verdicts.items() if proved}


def reusable(frozen, changed, functions, starts, fresh, usable, work):
    """Changed nets reachable from starts, through the change's gates, that equal a frozen
    gate's output, mapped to that frozen net. fresh(net) tells whether a net reads a register
    that the frozen design lacks; usable(net) whether a frozen gate net is in the database."""
    by_signature = {}
    for net, (name, pin, _) in frozen.driver.items():
        cell = frozen.cells[name][0]
        if cell in functions and not cell.startswith("sg13g2_buf_") and usable(net):
            by_signature.setdefault(frozen.signature(net), []).append(net)
    for nets in by_signature.values():
        nets.sort()
    found = {}
    seen = set()
    queue = list(starts)
    rounds = 0
    proofs = 0
    while queue:
        rounds += 1
        candidates = []
        expand = []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = changed.driver.get(net)
            if driver is None or changed.cells[driver[0]][0] not in functions:
                continue
            others = by_signature.get(changed.signature(net), [])
            if others and not fresh(net):
                candidates.append((net, others[0]))
            else:
                expand.append(net)
        proved = prove(frozen, changed, functions, candidates, os.path.join(work, f"round{rounds}"))
        proofs += len(candidates)
        for ours, theirs in proved:
            found[ours] = theirs
        failed = [ours for ours, theirs in candidates if (ours, theirs) not in proved]
        for net in expand + failed:
            name = changed.driver[net][0]
            cell, pins = changed.cells[name]
            queue += [bits[0] for pin, bits in pins.items() if pin not in functions[cell]]
    return found, proofs


# SHANNON PATCHES
# A changed register input that reads new registers often keeps its frozen function while
# those registers hold some value: the register file's read word, for example, is the frozen
# word OR the new register's bit when its select is set. Such an input is split on the new
# registers' outputs, one at a time, until every cofactor is proved to be the frozen input's
# own net or a constant; the patch is then a few multiplexers around the frozen net, in place of
# the input's whole cone.
def fresh_sources(design, net, is_fresh, functions, found=None, seen=None):
    """The outputs of new registers in the net's cone, by net name."""
    found = set() if found is None else found
    seen = set() if seen is None else seen
    if net in seen:
        return found
    seen.add(net)
    driver = design.driver.get(net)
    if driver is None:
        return found
    cell, pins = design.cells[driver[0]]
    if cell not in functions:
        if is_fresh(driver[0]):
            found.add(net)
        return found
    for pin, bits in pins.items():
        if pin not in functions[cell]:
            fresh_sources(design, bits[0], is_fresh, functions, found, seen)
    return found


def box_sources(design, net, functions, found=None, seen=None):
    """The outputs of registers, pins and ports in the net's cone, by net name."""
    found = set() if found is None else found
    seen = set() if seen is None else seen
    if net in seen:
        return found
    seen.add(net)
    driver = design.driver.get(net)
    if driver is None:
        if not net.startswith("1'b"):
            found.add(net)
        return found
    cell, pins = design.cells[driver[0]]
    if cell not in functions:
        found.add(net)
        return found
    for pin, bits in pins.items():
        if pin not in functions[cell]:
            box_sources(design, bits[0], functions, found, seen)
    return found


class Cofactor:
    """Random signatures of nets with some sources held at 0 or 1."""

    def __init__(self, functions, evaluate, mask):
        self.functions, self.evaluate, self.mask = functions, evaluate, mask
        self.cache = {}

    def signature(self, design, net, fixed):
        key = (id(design), net, fixed)
        if key in self.cache:
            return self.cache[key]
        held = dict(fixed)
        if ("net", net) in held:
            self.cache[key] = self.mask if held[("net", net)] else 0
            return self.cache[key]
        driver = design.driver.get(net)
        cell = None if driver is None else design.cells[driver[0]][0]
        if cell not in self.functions:
            value = design.signature(net)
            held = dict(fixed)
            if value in held:
                value = self.mask if held[value] else 0
        else:
            name, pin, _ = driver
            pins = design.cells[name][1]
            values = {input_pin: self.signature(design, bits[0], fixed) for input_pin, bits in pins.items()
                      if input_pin not in self.functions[cell]}
            value = self.evaluate(self.functions[cell][pin], values)
        self.cache[key] = value
        return value


def shannon(frozen, changed, functions, jobs, is_fresh, work, evaluate, mask, max_fresh=3, max_depth=5,
            timeout=20):
    """For each job (key, changed net, frozen net), a tree of ("mux", net, low, high) nodes whose
    leaves are "frozen", 0 or 1, equal to the changed net by proof; None where the split does
    not end within max_depth register outputs.

    The split takes the new registers' outputs first. Once they are all held, it takes a
    register of the frozen design on which the remaining difference between the two nets
    depends, found by random simulation of both cofactors; the register file's read word, for
    example, differs from its frozen net only while a register read is pending. Each leaf is
    proved by SAT against the frozen net held the same way, since a frozen register's value
    holds in both."""
    variables = {key: sorted(fresh_sources(changed, ours, is_fresh, functions)) for key, ours, _ in jobs}
    # An input that reads more new register outputs than max_fresh is built from its cone.
    wanted = [key for key, _, _ in jobs if 0 < len(variables[key]) <= max_fresh]
    nets = {key: (ours, theirs) for key, ours, theirs in jobs}
    sources = {key: sorted(box_sources(changed, nets[key][0], functions)) for key in wanted}
    cofactor = Cofactor(functions, evaluate, mask)
    nodes = [(key, ()) for key in wanted]
    result = {}
    level = 0

    def fixed_of(path):
        return tuple(sorted((changed.signature(net), value) for net, value in path))

    def guided(key, path):
        """A frozen register whose one value leaves the two nets equal on every pattern."""
        ours, theirs = nets[key]
        fixed = fixed_of(path)
        difference = cofactor.signature(changed, ours, fixed) ^ cofactor.signature(frozen, theirs, fixed)
        held = {net for net, _ in path}
        for net in sources[key]:
            if net in held or net in variables[key]:
                continue
            value = changed.signature(net)
            for level_value in (0, 1):
                # The difference must lie where the register holds the other value.
                if difference & (value if level_value else ~value & mask):
                    continue
                trial = fixed_of(path + ((net, level_value),))
                if cofactor.signature(changed, ours, trial) == cofactor.signature(frozen, theirs, trial):
                    return net
        return None

    while nodes:
        miter = Miter(functions)
        outputs = []
        for index, (key, path) in enumerate(nodes):
            ours, theirs = nets[key]
            fixed = {changed.signature(net): value for net, value in path}
            side = f"n{level}_{index}"
            wire = miter.wire(changed, side, ours, fixed)
            frozen_wire = miter.wire(frozen, f"f{level}_{index}", theirs, fixed)
            outputs += [f"{wire} ^ {frozen_wire}", wire, f"~({wire})"]
        proved = prove_zero(miter, outputs, os.path.join(work, f"shannon{level}"), timeout)
        following = []
        for index, (key, path) in enumerate(nodes):
            verdict = next((leaf for offset, leaf in enumerate(("frozen", 0, 1)) if 3 * index + offset in proved), None)
            if verdict is not None:
                result[(key, path)] = verdict
                continue
            left = [net for net in variables[key] if net not in {net for net, _ in path}]
            split = left[0] if left else guided(key, path) if len(path) < max_depth else None
            if split is None:
                result[(key, path)] = None
                continue
            result[(key, path)] = ("split", split)
            following += [(key, path + ((split, 0),)), (key, path + ((split, 1),))]
        nodes = following
        level += 1

    def tree(key, path):
        verdict = result.get((key, path))
        if verdict is None or verdict in ("frozen", 0, 1):
            return verdict
        net = verdict[1]
        low, high = tree(key, path + ((net, 0),)), tree(key, path + ((net, 1),))
        return None if low is None or high is None else ("mux", net, low, high)

    trees = {}
    for key, _, _ in jobs:
        trees[key] = tree(key, ()) if key in wanted else None
        if trees[key] == "frozen":
            trees[key] = None
    return trees


# CUT PATCHES
# An input that reads many new register bits, like the timing loop's block sum, which reads the
# 12-bit skip threshold, is split on one net of the change's own logic instead: a net whose one
# value leaves the input equal to its frozen net and whose other value leaves it equal to a
# frozen net or a constant. For the block sum that net is the skip decision, and the patch is a
# multiplexer at each register input between the frozen adder's sum and the held sum, driven by
# the change's compare, in place of a second adder. Candidates are found by random simulation,
# nearest the new registers first, and the two cofactors are proved by SAT.
def cut_patches(frozen, changed, functions, jobs, is_fresh, work, evaluate, mask, frozen_nets,
                candidates_per_job=200, max_cut_depth=5, timeout=20):
    """For each job (key, changed net, frozen net), ("mux", net, low, high) with leaves "frozen",
    0, 1, ("net", frozen net), ("changed", net of the change) or ("and", (net, inverted),
    (net, inverted)) over nets of the change, proved equal to the changed net; absent where no
    cut serves. frozen_nets(signature) lists the frozen nets that can stand for a leaf."""
    cofactor = Cofactor(functions, evaluate, mask)
    freshness, sizes = {}, {}

    def reads_fresh(net, seen):
        if net in freshness:
            return freshness[net]
        if net in seen:
            return False
        seen.add(net)
        driver = changed.driver.get(net)
        value = False
        if driver is not None:
            cell, pins = changed.cells[driver[0]]
            if cell not in functions:
                value = is_fresh(driver[0])
            else:
                value = any(reads_fresh(bits[0], seen) for pin, bits in pins.items() if pin not in functions[cell])
        freshness[net] = value
        return value

    def cone(net, seen):
        driver = changed.driver.get(net)
        if net in seen or driver is None or changed.cells[driver[0]][0] not in functions:
            return
        seen.add(net)
        cell, pins = changed.cells[driver[0]]
        for pin, bits in pins.items():
            if pin not in functions[cell]:
                cone(bits[0], seen)

    def size(net):
        if net not in sizes:
            seen = set()
            cone(net, seen)
            sizes[net] = len(seen)
        return sizes[net]

    def sources_of(net, found_sources, seen):
        if net in seen:
            return
        seen.add(net)
        driver = changed.driver.get(net)
        if driver is None or changed.cells[driver[0]][0] not in functions:
            if not net.startswith("1'b"):
                found_sources.add(net)
            return
        cell, pins = changed.cells[driver[0]]
        for pin, bits in pins.items():
            if pin not in functions[cell]:
                sources_of(bits[0], found_sources, seen)

    leaf_memo = {}

    def leaf_for(other, pool):
        key = (other, id(pool))
        if key not in leaf_memo:
            leaf_memo[key] = find_leaf(other, pool)
        return leaf_memo[key]

    def find_leaf(other, pool):
        """A leaf for the signature: a constant, a frozen net, a net of the change that reads no
        new register, or the AND of two or three such nets, each maybe inverted."""
        if other == 0:
            return 0
        if other == mask:
            return 1
        nets = frozen_nets(other)
        if nets:
            return ("net", nets[0])
        for net, value in pool:
            if value == other:
                return ("changed", net)
        # The tightest covers are the likeliest factors, and only the first 40 are paired.
        covering = sorted(((net, value, inverted) for net, value in pool for inverted in (False, True)
                           if ((~value & mask) if inverted else value) & other == other),
                          key=lambda item: (((~item[1] & mask) if item[2] else item[1]).bit_count(), item[0]))[:40]
        values = [((~value & mask) if inverted else value) for _, value, inverted in covering]
        for index, left in enumerate(values):
            for second in range(index + 1, len(values)):
                if covering[second][0] != covering[index][0] and left & values[second] == other:
                    return ("and",) + tuple((covering[k][0], covering[k][2]) for k in (index, second))
        # Three factors, among the 24 tightest covers
        for index in range(min(len(values), 24)):
            for second in range(index + 1, min(len(values), 24)):
                pair = values[index] & values[second]
                if pair == values[index] or pair == values[second]:
                    continue
                for third in range(second + 1, min(len(values), 24)):
                    if pair & values[third] == other and \
                            len({covering[k][0] for k in (index, second, third)}) == 3:
                        return ("and",) + tuple((covering[k][0], covering[k][2]) for k in (index, second, third))
        return None

    patches = {}
    by_key = {key: (ours, theirs) for key, ours, theirs in jobs}
    for key, ours, theirs in jobs:
        members = set()
        cone(ours, members)
        support = set()
        sources_of(ours, support, set())
        pool = sorted((net, changed.signature(net)) for net in (members | support)
                      if net != ours and not reads_fresh(net, set()))
        fresh_support = sorted(net for net in support if reads_fresh(net, set()))
        inner = sorted((net for net in members if net != ours and reads_fresh(net, set())),
                       key=lambda net: (size(net), net))[:candidates_per_job]
        target = cofactor.signature(frozen, theirs, ())

        def fixed_key(net):
            return changed.signature(net) if net in support and net not in members else ("net", net)

        def signature(path):
            return cofactor.signature(changed, ours, tuple(sorted(
                ((fixed_key(net), value) for net, value in path),
                key=lambda item: (1, item[0][1], 0) if isinstance(item[0], tuple) else (0, "", item[0]))))

        def search(path, depth):
            here = signature(path)
            if here == target:
                return "frozen"
            leaf = leaf_for(here, pool)
            if leaf is not None:
                return leaf
            if depth >= max_cut_depth:
                return None
            held = {net for net, _ in path}
            # A split resolves one side at once, to the frozen net by preference and else to
            # another leaf; the first three such splits of each kind are followed.
            for wanted_frozen in (True, False):
                tried = 0
                for net in fresh_support + inner:
                    if net in held or tried >= 3:
                        continue
                    for value in (0, 1):
                        sub = signature(path + ((net, value),))
                        if wanted_frozen and sub != target:
                            continue
                        resolved = "frozen" if sub == target else leaf_for(sub, pool)
                        if resolved is None:
                            continue
                        tried += 1
                        rest = search(path + ((net, 1 - value),), depth + 1)
                        if rest is not None:
                            return ("mux", net, resolved, rest) if value == 0 else ("mux", net, rest, resolved)
                        break
            return None

        tree = search((), 0)
        if tree is None or tree == "frozen" or tree[0] != "mux":
            continue

        # Every leaf is proved by SAT under its path.
        miter = Miter(functions)
        outputs = []

        def leaves(node, path):
            if isinstance(node, tuple) and node[0] == "mux":
                leaves(node[2], path + ((node[1], 0),))
                leaves(node[3], path + ((node[1], 1),))
                return
            fixed = {fixed_key(net): value for net, value in path}
            wire = miter.wire(changed, f"p{len(outputs)}", ours, fixed)
            if node == "frozen":
                outputs.append(f"{wire} ^ {miter.wire(frozen, 'f', theirs)}")
            elif node in (0, 1):
                outputs.append(wire if node == 0 else f"~({wire})")
            elif node[0] == "net":
                outputs.append(f"{wire} ^ {miter.wire(frozen, 'f', node[1])}")
            elif node[0] == "changed":
                outputs.append(f"{wire} ^ {miter.wire(changed, 'c', node[1])}")
            else:
                terms = [("~" if inverted else "") + miter.wire(changed, "c", net) for net, inverted in node[1:]]
                outputs.append(f"{wire} ^ ({' & '.join(terms)})")
        leaves(tree, ())
        proved = prove_zero(miter, outputs, os.path.join(work, "cut", str(len(patches))), timeout)
        if len(proved) == len(outputs):
            patches[key] = tree
    return patches
