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

    def wire(self, design, side, net):
        key = (side, net)
        if key in self.wires:
            return self.wires[key]
        if net in ("1'b0", "1'bx", "1'bz"):
            return "1'b0"
        if net == "1'b1":
            return "1'b1"
        driver = design.driver.get(net)
        cell = None if driver is None else design.cells[driver[0]][0]
        if cell not in self.functions:
            signature = design.signature(net)
            index = self.inputs.setdefault(signature, len(self.inputs))
            self.wires[key] = f"v[{index}]"
            return self.wires[key]
        name, pin, _ = driver
        pins = design.cells[name][1]
        # The name is taken before the inputs, so a loop through gates would end here.
        wire = f"{side}_{len(self.wires)}"
        self.wires[key] = wire
        operands = {input_pin: self.wire(design, side, bits[0]) for input_pin, bits in pins.items()
                    if input_pin not in self.functions[cell]}
        self.lines.append(f"  wire {wire} = {expression(self.functions[cell][pin], operands)};")
        return wire

    def text(self, outputs):
        width = max(len(self.inputs), 1)
        ports = ", ".join(f"d_{index}" for index in range(len(outputs)))
        lines = [f"module miter(input [{width - 1}:0] v, output {ports});"] + self.lines
        for index, (left, right) in enumerate(outputs):
            lines.append(f"  assign d_{index} = {left} ^ {right};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


def prove(frozen, changed, functions, pairs, work, timeout=20):
    """The pairs (changed net, frozen net) that yosys proves equal for every input."""
    if not pairs:
        return set()
    os.makedirs(work, exist_ok=True)
    miter = Miter(functions)
    outputs = [(miter.wire(changed, "c", ours), miter.wire(frozen, "f", theirs)) for ours, theirs in pairs]
    verilog = os.path.join(work, "reuse_miter.v")
    with open(verilog, "w") as handle:
        handle.write(miter.text(outputs))
    script = [f"read_verilog {verilog}", "hierarchy -top miter", "proc"]
    for index in range(len(pairs)):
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
    if len(verdicts) != len(pairs):
        raise RuntimeError(f"the reuse proof gave {len(verdicts)} verdicts for {len(pairs)} candidates, see {log_path}")
    return {pairs[index] for index, proved in verdicts.items() if proved}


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
