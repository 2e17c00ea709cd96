import sys

import odb

# Moves the target macro down into the notch, so that the floorplan check must
# fail on the notch and on the macro's edge.
if len(sys.argv) != 3:
    print("usage: floorplan_bad_case.py GOOD_DATABASE BAD_DATABASE")
    sys.exit(2)

db = odb.dbDatabase.create()
if odb.read_db(db, sys.argv[1]) is None or db.getChip() is None:
    print(f"cannot read {sys.argv[1]}")
    sys.exit(2)
block = db.getChip().getBlock()

die = block.getDieArea()
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
if not macros:
    print("no fakeram_256x128 macro to move")
    sys.exit(2)
target = max(macros, key=lambda inst: inst.getBBox().xMax())

# MOVE
width = target.getBBox().xMax() - target.getBBox().xMin()
target.setPlacementStatus("PLACED")
target.setLocation(die.xMax() - width - 10 * block.getDbUnitsPerMicron(), die.yMin() + 5 * block.getDbUnitsPerMicron())
target.setPlacementStatus("FIRM")
print(f"moved {target.getName()} to {target.getBBox().xMin()}, {target.getBBox().yMin()}")

odb.write_db(db, sys.argv[2])
