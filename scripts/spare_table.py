import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_block import splice  # noqa: E402

KINDS = ["sdfrbpq", "nand2", "nor2", "mux2", "xor2", "inv", "buf"]
LABELS = {"sdfrbpq": "Flops", "nand2": "NAND2", "nor2": "NOR2", "mux2": "MUX2", "xor2": "XOR2", "inv": "INV",
          "buf": "BUF"}


def free_spares(path):
    """Spare cells whose inputs are all still on their tie nets, by group and kind."""
    if not os.path.isfile(path):
        sys.exit(f"spare_table: missing {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        sys.exit(f"spare_table: no block in {path}")
    counts = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"spare_(\w+)_([a-z0-9]+)_(\d+)", inst.getName())
        if match is None or match.group(2) == "tie":
            continue
        if match.group(2) not in KINDS:
            sys.exit(f"spare_table: {inst.getName()} is of no known kind")
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() != "CLK"]
        if all(term.getNet() is not None and term.getNet().getName().startswith("spare_") for term in inputs):
            group = counts.setdefault(match.group(1), dict.fromkeys(KINDS, 0))
            group[match.group(2)] += 1
    if not counts:
        sys.exit(f"spare_table: no spare cells in {path}")
    return counts


# LEVELS
stages = []
for item in sys.argv[2:]:
    label, path = item.split("=", 1)
    stages.append((label, free_spares(path)))
if not stages:
    sys.exit("spare_table: give the doc and at least one LABEL=ODB pair")

groups = sorted({group for _, counts in stages for group in counts})
lines = [".. list-table::", "   :header-rows: 1", "", "   * - Group", "     - Left after"]
lines += [f"     - {LABELS[kind]}" for kind in KINDS]
for group in groups:
    for label, counts in stages:
        row = counts.get(group, dict.fromkeys(KINDS, 0))
        lines.append(f"   * - ``{group}``")
        lines.append(f"     - {label}")
        lines += [f"     - {row[kind]}" for kind in KINDS]
splice(sys.argv[1], {"spares": "\n".join(lines)})
print(f"spare_table: {len(groups)} groups, {len(stages)} stages written to {sys.argv[1]}")
