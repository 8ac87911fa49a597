import os
import re
import sys

import odb

CLASSES = ("added", "spare", "resized")


def load(variable):
    path = os.environ.get(variable, "")
    if not os.path.isfile(path):
        sys.exit(f"change_cells: missing {variable} database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"change_cells: no block in {path}")
    return chip.getBlock()


def is_fill(inst):
    return re.match(r"sg13g2_(fill|decap)_", inst.getMaster().getName()) is not None


# A spare's inputs other than CLK hang on its group's tie nets until a change uses it.
def spare_used(inst):
    if not inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("sg13g2_tie"):
        return False
    inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getMTerm().getName() != "CLK"]
    return not all(term.getNet() is not None and term.getNet().getName().startswith("spare_") for term in inputs)


out_path = os.environ.get("OUT", "")
if not out_path:
    sys.exit("change_cells: no OUT file given")
start = load("START")
changed = load("ODB")

# CLASSIFY
masters = {inst.getName(): inst.getMaster().getName() for inst in start.getInsts()}
used_before = {inst.getName() for inst in start.getInsts() if spare_used(inst)}
cells = {label: [] for label in CLASSES}
for inst in changed.getInsts():
    if is_fill(inst):
        continue
    name = inst.getName()
    if name not in masters:
        cells["added"].append(name)
    elif spare_used(inst) and name not in used_before:
        cells["spare"].append(name)
    elif masters[name] != inst.getMaster().getName():
        cells["resized"].append(name)

# REPORT
with open(out_path, "w") as handle:
    for label in CLASSES:
        for name in sorted(cells[label]):
            handle.write(f"{label} {name}\n")
for label in CLASSES:
    print(f"change_cells: {len(cells[label])} {label}")
