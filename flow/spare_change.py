import hashlib
import math
import os
import re
import sys

import odb
import openroad

sys.path.insert(0, os.path.dirname(__file__))
from session import tcl  # noqa: E402


class ChangeError(Exception):
    pass


# CELL FUNCTIONS
def liberty_functions(path):
    """Output functions of the library's combinational cells, as Python expressions on wide words."""
    liberty = open(path).read()
    functions = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', liberty):
        depth, end = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(liberty[end], 0)
            end += 1
        body = liberty[match.end():end]
        if re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*\(", body):
            continue
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            text = body[pin.end():].split("pin (")[0].split("pin(")[0]
            function = re.search(r'function\s*:\s*"([^"]*)"', text)
            if function and re.search(r'direction\s*:\s*"?output', text):
                expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b1\b", "MASK", expression)
                names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
                functions[(match.group(1), pin.group(1))] = (names, compile(expression, function.group(1), "eval"))
    return functions


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def location(term_or_inst):
    box = term_or_inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


class Change:
    """A metal-only change on a routed database: spare cells only, touched nets routed again."""

    WIDTH = 8192
    SPARE = re.compile(r"spare_(\w+)_([a-z0-9]+)_(\d+)")

    def __init__(self, label, start, out_dir):
        self.label = label
        self.out_dir = out_dir
        tcl("source flow/settings.tcl")
        tcl(f"read_db {start}")
        tcl("read_libraries")
        tcl("source $platform_dir/setRC.tcl")
        tcl("set ::clock_tree_built 1")
        tcl("read_sdc $::env(SDC)")
        tcl("set_routing_layers -signal $signal_layers -clock $signal_layers")
        self.block = openroad.get_db_block()
        self.microns = self.block.getDbUnitsPerMicron()
        self.report = []
        self.touched = set()
        self.used = {}
        self.mask = (1 << self.WIDTH) - 1
        liberty = os.path.join(os.environ["PLATFORM_DIR"], "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
        self.functions = liberty_functions(liberty)
        self.signatures = {}
        self.sources = {}
        self.supports = {}
        self.nets = [net for net in self.block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
        for net in self.nets:
            self.signature(net)
        self.by_signature = {}
        for net in self.nets:
            self.by_signature.setdefault(self.signatures[plain(net.getName())], []).append(net)
        self.free = self.free_spares()

    def fail(self, message):
        raise ChangeError(message)

    # SIGNATURES
    # Every net carries its values for WIDTH random states of the registers, ports and partition
    # pins at once, drawn as in the skip flag's stage so that compares reach their edges.
    def random_word(self, key):
        width = self.WIDTH
        quarter = (1 << (width // 4)) - 1
        shared = int.from_bytes(hashlib.shake_256(b"shared").digest(width // 8), "big")
        words = hashlib.shake_256(key.encode()).digest(3 * width // 8)
        first, second, third = (int.from_bytes(words[index * width // 8:(index + 1) * width // 8], "big")
                                for index in range(3))
        rare = first & second & third
        return ((first & quarter) | (rare & quarter << (width // 4))
                | ((first | second | third) & quarter << (width // 2)) | ((shared ^ rare) & quarter << (3 * width // 4)))

    def evaluate(self, inst, term, values):
        names, code = self.functions[(inst.getMaster().getName(), term.getMTerm().getName())]
        return eval(code, {"MASK": self.mask}, {pin: values(pin) for pin in names}) & self.mask

    def signature(self, net):
        name = plain(net.getName())
        if name in self.signatures:
            return self.signatures[name]
        self.signatures[name] = 0
        term = driver_of(net)
        if term is not None and (term.getInst().getMaster().getName(), term.getMTerm().getName()) in self.functions:
            inst = term.getInst()

            def values(pin):
                pin_net = inst.findITerm(pin).getNet()
                return self.signature(pin_net) if pin_net else 0
            value = self.evaluate(inst, term, values)
        elif term is not None or net.getBTerms():
            value = self.random_word(name)
            self.sources[name] = net
        else:
            value = 0
        self.signatures[name] = value
        return value

    def support(self, net):
        """The registers, ports and pins that a net's value depends on."""
        name = plain(net.getName())
        if name in self.supports:
            return self.supports[name]
        self.supports[name] = frozenset()
        term = driver_of(net)
        if name in self.sources:
            value = frozenset([name])
        elif term is None:
            value = frozenset()
        else:
            inst = term.getInst()
            names, _ = self.functions[(inst.getMaster().getName(), term.getMTerm().getName())]
            value = frozenset().union(*[self.support(inst.findITerm(pin).getNet()) for pin in names
                                        if inst.findITerm(pin).getNet() is not None])
        self.supports[name] = value
        return value

    def register(self, name):
        if name not in self.sources:
            self.fail(f"no register or port output named {name}")
        return self.signatures[name]

    def inverse(self, value):
        return ~value & self.mask

    def carriers(self, value, reads):
        """The nets that carry a function and read no source outside the given ones."""
        return [net for net in self.by_signature.get(value, [])
                if not net.getName().startswith("spare_") and self.support(net) <= set(reads)]

    # SPARES
    def free_spares(self):
        free = {}
        for inst in self.block.getInsts():
            match = self.SPARE.fullmatch(inst.getName())
            if match is None or match.group(2) == "tie":
                continue
            inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() != "CLK"]
            if all(term.getNet() is not None and term.getNet().getName().startswith("spare_") for term in inputs):
                free.setdefault(match.group(2), []).append(inst)
        return free

    def distance(self, a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1]) / self.microns

    def group_of(self, inst):
        return self.SPARE.fullmatch(inst.getName()).group(1)

    def take(self, kind, point, role, reach):
        """The free spare of a kind nearest the point, within reach of it."""
        spares = self.free.get(kind, [])
        if not spares:
            self.fail(f"no {kind} spare left for {role}")
        spare = min(spares, key=lambda inst: self.distance(location(inst), point))
        gap = self.distance(location(spare), point)
        if gap > reach:
            self.fail(f"the nearest {kind} spare for {role} is {spare.getName()} in group {self.group_of(spare)}, "
                      f"{gap:.0f} um away (reach {reach:.0f} um)")
        spares.remove(spare)
        spare.setDoNotTouch(False)
        self.used[spare.getName()] = role
        return spare

    # EDITS
    def connect(self, term, net):
        old = term.getNet()
        if old is not None:
            old.setDoNotTouch(False)
            self.touched.add(old.getName())
            term.disconnect()
        term.connect(net)
        self.touched.add(net.getName())

    def new_net(self, name):
        net = odb.dbNet_create(self.block, name)
        if net is None:
            self.fail(f"net {name} exists already")
        self.touched.add(name)
        return net

    def output(self, inst):
        for term in inst.getITerms():
            if term.isOutputSignal():
                return term
        self.fail(f"{inst.getName()} has no output")

    def gate(self, kind, point, role, inputs, reach):
        """A spare of a kind with its inputs on the given nets, driving a new net."""
        spare = self.take(kind, point, role, reach)
        net = self.new_net(f"{self.label}_{role}")
        self.output(spare).connect(net)
        for pin, source in inputs.items():
            self.connect(spare.findITerm(pin), source)
        return net

    def load_span(self, net):
        """Length of the net's half-perimeter box, in um."""
        points = [location(term) for term in net.getITerms()]
        xs, ys = [point[0] for point in points], [point[1] for point in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / self.microns

    # ROUTING
    # The touched nets route on Metal3 and Metal4 only, as for the skip flag: a diode would be a
    # base-layer cell, and with those layers no stretch of a new wire is left joined to a gate
    # alone through its own etch step for long enough to break the antenna rule.
    def start_routing(self):
        for layer, adjustment in (("Metal2", 0.4), ("Metal3", 0.5), ("Metal4", 0.15), ("Metal5", 0.15)):
            tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
        tcl("set_routing_layers -signal Metal3-Metal4 -clock Metal3-Metal4")
        tcl("global_route -start_incremental")

    def finish(self, path_nets):
        tcl("global_connect")
        for name, role in sorted(self.used.items(), key=lambda item: item[1]):
            x, y = location(self.block.findInst(name))
            self.report.append(f"{role}: {name} at {x / self.microns:.1f} {y / self.microns:.1f} um")
        left = {}
        for kind, spares in self.free.items():
            for inst in spares:
                group = left.setdefault(self.group_of(inst), {})
                group[kind] = group.get(kind, 0) + 1
        for group in sorted(left):
            self.report.append(f"left in {group}: " + ", ".join(f"{kind} {count}" for kind, count in sorted(left[group].items())))

        # Only the touched nets lose their wires, and the incremental route plans them around the rest.
        for name in sorted(self.touched):
            net = self.block.findNet(name)
            if net is not None and net.getWire() is not None:
                odb.dbWire_destroy(net.getWire())
        tcl("global_route -end_incremental -congestion_iterations 0 -allow_congestion")
        self.report.append(f"{len(self.used)} spare cells used, {len(self.touched)} nets touched")

        tcl("estimate_parasitics -placement")
        self.report.append(f"worst setup slack on placement parasitics {float(tcl('worst_slack -max')):.3f} ns, "
                           f"hold {float(tcl('worst_slack -min')):.3f} ns")
        paths = os.path.join(self.out_dir, f"{self.label}_paths.rpt")
        tcl(f"report_checks -digits 3 > {paths}")
        for name in path_nets:
            tcl(f"report_checks -through [get_nets {name}] -digits 3 -fields {{slew cap fanout}} >> {paths}")
            tcl(f"report_checks -through [get_nets {name}] -path_delay min -digits 3 >> {paths}")
        with open(os.path.join(self.out_dir, f"{self.label}.rpt"), "w") as handle:
            handle.write("\n".join(self.report) + "\n")
        print("\n".join(self.report))
        tcl(f"write_db {self.out_dir}/8_grt.odb")
