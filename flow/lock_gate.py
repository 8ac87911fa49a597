import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from spare_change import Change, ChangeError, driver_of, location, plain  # noqa: E402

sys.setrecursionlimit(100000)


def build(change):
    register, inverse = change.register, change.inverse
    report = change.report

    # WANTED FUNCTIONS
    # The late change holds SKIP bit 11, which resets to 1, on a spare flop that resets to 0, so
    # that flop and its net carry the bit inverted.
    error = [register(f"u_timing_recovery.error_now[{bit}]") for bit in range(12)]
    threshold = [register(f"skip_threshold[{bit}]") for bit in range(12)]
    kept = register("u_timing_recovery.error_over_last")
    locked = register("timing_locked")
    threshold_off = threshold[11]
    threshold[11] = inverse(threshold[11])
    above, equal = 0, change.mask
    for left, right in reversed(list(zip([error[11]] + [bit ^ error[11] for bit in error], [0] + threshold))):
        above |= equal & left & inverse(right)
        equal &= inverse(left ^ right)
    skip = above | kept
    reads = ([f"u_timing_recovery.error_now[{bit}]" for bit in range(12)]
             + [f"skip_threshold[{bit}]" for bit in range(12)] + ["u_timing_recovery.error_over_last"])

    # RULE COPIES
    # The late change built the rule's last terms once for each bit of the block sum. Each copy is
    # gated where it reads the kept result or the threshold's bit 11, since either held low makes
    # the copy read "no skip" whatever the compare gives.
    copies = change.carriers(inverse(skip), reads)
    if not copies:
        change.fail("no net of the database carries the skip rule")
    selects = {"kept": kept, "threshold": threshold_off}
    pins = {name: [] for name in selects}
    cone = set()
    reaches = {}

    # A cell belongs to the gated cone when one of its inputs is a select or comes from the cone.
    def walk(net):
        name = plain(net.getName())
        if name in reaches:
            return reaches[name]
        reaches[name] = False
        term = driver_of(net)
        if term is None or name in change.sources or len(change.support(net)) < 2:
            return False
        inst = term.getInst()
        key = (inst.getMaster().getName(), term.getMTerm().getName())
        if key not in change.functions:
            change.fail(f"{inst.getName()} ({key[0]}) in the rule is not combinational")
        found = False
        for pin in change.functions[key][0]:
            source = inst.findITerm(pin).getNet()
            value = change.signatures[plain(source.getName())]
            names = [select for select, wanted in selects.items() if value == wanted]
            if names:
                pins[names[0]].append(inst.findITerm(pin))
                found = True
            elif walk(source):
                found = True
        if found:
            cone.add(inst.getName())
        reaches[name] = found
        return found

    for net in copies:
        walk(net)
    for name, found in pins.items():
        if not found:
            change.fail(f"the rule's copies read no net of the {name} select")
    report.append(f"rule copies: {len(copies)}, select pins: kept result {len(pins['kept'])}, "
                  f"threshold bit 11 {len(pins['threshold'])}")

    # Only the copies may change, so every cell between a select pin and a copy must feed the
    # copies alone.
    copy_names = {copy.getName() for copy in copies}
    for name in cone:
        inst = change.block.findInst(name)
        net = change.output(inst).getNet()
        if net.getName() in copy_names:
            continue
        outside = [term for term in net.getITerms() if term.isInputSignal() and term.getInst().getName() not in cone]
        if outside:
            change.fail(f"{net.getName()} in the rule also feeds {outside[0].getInst().getName()}")

    # Each copy, with both selects held low while unlocked, must read "no skip" then and be
    # unchanged while locked.
    select_of = {(term.getInst().getName(), term.getMTerm().getName()): name
                 for name, found in pins.items() for term in found}
    memo = {}

    def value_after(net):
        name = plain(net.getName())
        term = driver_of(net)
        if term is None or term.getInst().getName() not in cone:
            return change.signatures[name]
        if name not in memo:
            inst = term.getInst()

            def values(pin):
                select = select_of.get((inst.getName(), pin))
                return selects[select] & locked if select else value_after(inst.findITerm(pin).getNet())
            memo[name] = change.evaluate(inst, term, values)
        return memo[name]

    for copy in copies:
        if value_after(copy) != inverse(skip & locked):
            change.fail(f"the rule's copy {copy.getName()} does not take the gate at its selects")

    # GATES
    # Both gates go beside the lock register. The timing recovery's group holds no NAND2 or NOR2
    # after the skip flag, so they come from the nearest group that does, and the long wires back
    # to the selects' buffers are driven by spare buffers.
    lock_flop = driver_of(change.block.findNet("timing_locked")).getInst()
    anchor = location(lock_flop)
    reach = 1200.0
    lock_nets = sorted((net for net in change.carriers(locked, ["timing_locked"]) if driver_of(net) is not None),
                       key=lambda net: change.distance(location(driver_of(net).getInst()), anchor))
    lock_net = [net for net in lock_nets if sum(1 for term in net.getITerms() if term.isInputSignal()) < 8][0]
    report.append(f"lock: {lock_net.getName()}")

    kept_net = change.block.findNet("u_timing_recovery.error_over_last")
    kept_low = change.gate("nand2", anchor, "kept_unlocked_low", {"A": kept_net, "B": lock_net}, reach)
    kept_gated = change.gate("inv", anchor, "kept_gated", {"A": kept_low}, reach)
    unlocked = change.gate("inv", anchor, "unlocked", {"A": lock_net}, reach)
    threshold_on = [net for net in change.carriers(inverse(threshold_off), ["skip_threshold[11]"])
                    if driver_of(net) is not None]
    threshold_net = min(threshold_on, key=lambda net: change.distance(location(driver_of(net).getInst()), anchor))
    threshold_gated = change.gate("nor2", anchor, "threshold_gated", {"A": threshold_net, "B": unlocked}, reach)
    report.append(f"threshold bit 11 for the gate: {threshold_net.getName()}")

    # SELECTS
    # A select net that a buffer drives from the ungated register keeps its buffer: the buffer's
    # input moves to the gate, and the buffer's other loads move to an ungated buffer of the same
    # select where one is left, since the register alone drives them too slowly.
    def move_selects(name, gated_net):
        by_net = {}
        for term in pins[name]:
            by_net.setdefault(term.getNet().getName(), []).append(term)
        spare_buffers = [net for net in change.carriers(selects[name], [next(iter(change.support(
            pins[name][0].getNet())))]) if net.getName() not in by_net and driver_of(net) is not None
            and driver_of(net).getInst().getMaster().getName().startswith("sg13g2_buf_")]
        loads = []
        for net_name, terms in sorted(by_net.items()):
            net = change.block.findNet(net_name)
            term = driver_of(net)
            inst = term.getInst()
            source = inst.findITerm("A").getNet() if inst.getMaster().getName().startswith("sg13g2_buf_") else None
            if source is not None and change.signatures[plain(source.getName())] == selects[name]:
                others = [load for load in net.getITerms() if load.isInputSignal()
                          and all(load.getInst().getName() != select.getInst().getName()
                                  or load.getMTerm().getName() != select.getMTerm().getName() for select in terms)]
                for other in others:
                    open_buffers = [net for net in spare_buffers
                                    if sum(1 for load in net.getITerms() if load.isInputSignal()) < 8]
                    target = open_buffers[0] if open_buffers else source
                    change.connect(other, target)
                    report.append(f"{name}: {other.getInst().getName()}/{other.getMTerm().getName()} "
                                  f"back on {target.getName()}")
                loads.append(inst.findITerm("A"))
                report.append(f"{name}: {inst.getName()} now buffers the gated select for {len(terms)} pins")
            else:
                loads.extend(terms)
        if len(loads) > 8:
            change.fail(f"{len(loads)} loads on the gated {name} select")
        # A gate drives a long wire through a spare buffer of its own group.
        span = max(change.distance(location(driver_of(gated_net).getInst()), location(load)) for load in loads)
        if span > 150.0:
            buffer = change.take("buf", location(driver_of(gated_net).getInst()), f"{name}_drive", 150.0)
            driven = change.new_net(f"lock_gate_{name}_drive")
            change.connect(buffer.findITerm("A"), gated_net)
            buffer.findITerm("X").connect(driven)
            gated_net = driven
        for load in loads:
            change.connect(load, gated_net)
        report.append(f"{name}: gated select {gated_net.getName()}, {change.load_span(gated_net):.0f} um "
                      f"half-perimeter, {span:.0f} um from the gate to its farthest load")
        return gated_net

    final_kept = move_selects("kept", kept_gated)
    final_threshold = move_selects("threshold", threshold_gated)
    return [final_kept.getName(), final_threshold.getName(), kept_net.getName(), lock_net.getName()]


change = Change("lock_gate", os.environ["LOCK_GATE_START"], os.environ["OUT_DIR"])
change.start_routing()
try:
    nets = build(change)
except ChangeError as error:
    print(f"FAIL lock_gate: {error}")
    sys.exit(1)
change.finish(nets)
