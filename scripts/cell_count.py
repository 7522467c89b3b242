# -----------------------------------------------------------------------------
# cell_count.py: logic, sequential and buffer cells of a database
# -----------------------------------------------------------------------------
# Run as: openroad -python -exit -no_init scripts/cell_count.py DATABASE.odb
# Logic cells leave out buffers, ties, fill, taps, decap and antenna cells, as
# the specification's counts do; buffers and inverters are counted apart.
import os
import sys

import odb

if len(sys.argv) != 2:
    sys.exit("cell_count: give one database")
if not os.path.isfile(sys.argv[1]):
    sys.exit(f"cell_count: no file {sys.argv[1]}")
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"cell_count: {sys.argv[1]} holds no design")

SET_ASIDE = ("sg13g2_fill", "sg13g2_decap", "sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antenna")
counts = {"logic": 0, "sequential": 0, "buffers": 0, "inverters": 0, "macros": 0, "set aside": 0}
for inst in chip.getBlock().getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        counts["macros"] += 1
    elif name.startswith(SET_ASIDE) or master.getType() in ("CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_SPACER"):
        counts["set aside"] += 1
    elif name.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        counts["buffers"] += 1
    else:
        counts["logic"] += 1
        if name.startswith("sg13g2_inv_"):
            counts["inverters"] += 1
        if master.isSequential():
            counts["sequential"] += 1
print(" ".join(f"{key.replace(' ', '_')}={value}" for key, value in counts.items()))
