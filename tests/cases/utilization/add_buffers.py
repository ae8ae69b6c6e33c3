"""Copy of a database with 4,000 um2 of unplaced clock-tree buffers added."""
import sys

import odb

source, output = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, source) is None:
    sys.exit(f"cannot read {source}")
block = database.getChip().getBlock()
master = database.findMaster("BUFx12f_ASAP7_75t_L")
scale = block.getDbUnitsPerMicron()
count = int(4000.0 / (master.getWidth() * master.getHeight() / scale ** 2)) + 1
for index in range(count):
    odb.dbInst_create(block, master, f"added_buffer_{index}")
odb.write_db(database, output)
print(f"{count} x {master.getName()} added to {source}")
