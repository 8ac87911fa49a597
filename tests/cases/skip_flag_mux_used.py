import sys

import odb

# Puts every free MUX2 of the register file's spare group to use, on a copy of the late change's
# final database, so that the skip flag's stage finds none within reach.
source, target = sys.argv[1], sys.argv[2]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
enable = block.findInst("u_pad_scan_en_i.u_cell").findITerm("p2c").getNet()
taken = 0
for inst in block.getInsts():
    if inst.getName().startswith("spare_regfile_mux2_"):
        inst.setDoNotTouch(False)
        term = inst.findITerm("S")
        term.disconnect()
        term.connect(enable)
        taken += 1
if taken == 0:
    sys.exit("skip_flag_mux_used: no MUX2 spares in the register file's group")
odb.write_db(database, target)
