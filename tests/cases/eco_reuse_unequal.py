"""Bad input for the late change's reuse proof (flow/eco_reuse.py).

Two small netlists share the registers r0 to r23. The frozen one has a gate output equal to
r0 AND r1; the change asks to reuse it for three nets: one equal by De Morgan, one that
differs only when all 24 registers are high (a case that random patterns seldom meet), and
one plainly different. The proof must accept the first and refuse the other two; the script
prints a FAIL line for each refused pair and exits 1, and it also exits 1, with a FAIL line,
if a wrong pair is accepted or a right one refused.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import eco_reuse  # noqa: E402

FUNCTIONS = {
    "and2": {"X": ("and", ("pin", "A"), ("pin", "B"))},
    "nand2": {"Y": ("not", ("and", ("pin", "A"), ("pin", "B")))},
    "nor2": {"Y": ("not", ("or", ("pin", "A"), ("pin", "B")))},
    "inv": {"Y": ("not", ("pin", "A"))},
    "xor2": {"X": ("xor", ("pin", "A"), ("pin", "B"))},
}


class Netlist:
    def __init__(self):
        self.cells = {}
        self.driver = {}

    def gate(self, name, cell, output, inputs):
        pins = {pin: [net] for pin, net in inputs.items()}
        pins[output[0]] = [output[1]]
        self.cells[name] = (cell, pins)
        self.driver[output[1]] = (name, output[0], 0)

    def register(self, index):
        name = f"r{index}"
        self.cells[name] = ("dff", {"Q": [name]})
        self.driver[name] = (name, "Q", 0)

    def signature(self, net):
        # Registers are known by name in both netlists; gates are never looked up here.
        return hash(("register", net))


frozen, changed = Netlist(), Netlist()
for design in (frozen, changed):
    for index in range(24):
        design.register(index)
frozen.gate("f_and", "and2", ("X", "f_out"), {"A": "r0", "B": "r1"})

# Equal: NOT(NOT r0 OR NOT r1)
changed.gate("c_inv0", "inv", ("Y", "c_n0"), {"A": "r0"})
changed.gate("c_inv1", "inv", ("Y", "c_n1"), {"A": "r1"})
changed.gate("c_nor", "nor2", ("Y", "c_equal"), {"A": "c_n0", "B": "c_n1"})
# Differs when all 24 registers are high: (r0 AND r1) XOR (r0 AND ... AND r23)
previous = "r0"
for index in range(1, 24):
    changed.gate(f"c_all{index}", "and2", ("X", f"c_all_{index}"), {"A": previous, "B": f"r{index}"})
    previous = f"c_all_{index}"
changed.gate("c_and", "and2", ("X", "c_and01"), {"A": "r0", "B": "r1"})
changed.gate("c_rare", "xor2", ("X", "c_rare"), {"A": "c_and01", "B": previous})
# Different: r0 NAND r1
changed.gate("c_nand", "nand2", ("Y", "c_plain"), {"A": "r0", "B": "r1"})

work = sys.argv[1] if len(sys.argv) > 1 else "build/cases/eco_reuse"
pairs = [("c_equal", "f_out"), ("c_rare", "f_out"), ("c_plain", "f_out")]
proved = eco_reuse.prove(frozen, changed, FUNCTIONS, pairs, work)
status = 0
if ("c_equal", "f_out") not in proved:
    print("FAIL eco_reuse: the equal pair c_equal = f_out was refused")
    status = 1
for pair in pairs[1:]:
    if pair in proved:
        print(f"FAIL eco_reuse: the unequal pair {pair[0]} = {pair[1]} was accepted")
        status = 2
    else:
        print(f"FAIL eco_reuse: refused {pair[0]} = {pair[1]}")
        status = max(status, 1)
sys.exit(status)
