import sys

import odb

# Puts every free NOR2 spare of the chip to use, on a copy of the skip flag's final database, so
# that the lock gate's stage finds none in any group.
source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
enable = block.findInst("u_pad_scan_en_i.u_cell").findITerm("p2c").getNet()
taken = 0
for inst in block.getInsts():
    if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("sg13g2_nor2_"):
        term = inst.findITerm("A")
        if term.getNet() is None or term.getNet().getName().startswith("spare_"):
            inst.setDoNotTouch(False)
            term.disconnect()
            term.connect(enable)
            taken += 1
if taken == 0:
    sys.exit("lock_gate_nor2_used: no free NOR2 spares")
print(f"lock_gate_nor2_used: {taken} NOR2 spares put to use")
odb.write_db(database, target)
