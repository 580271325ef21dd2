import sys

import odb

# Flipped table macro, an ingress pin on the east edge, one plain flop and a cut scan chain: the floorplan check
# must fail on each.
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

low = next(inst for inst in block.getInsts() if inst.getMaster().isBlock() and "u_peers_low" in inst.getName())
low.setPlacementStatus("PLACED")
low.setOrient("MY")
low.setPlacementStatus("FIRM")

die = block.getDieArea()
pin = block.findBTerm("in_valid").getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width, height, bottom = box.xMax() - box.xMin(), box.yMax() - box.yMin(), box.yMin()
odb.dbBox_destroy(box)
odb.dbBox_create(pin, layer, die.xMax() - width, bottom, die.xMax(), bottom + height)

odb.dbInst_create(block, db.findMaster("DFFHQNx1_ASAP7_75t_L"), "broken_plain_flop")

flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
scan_input = flop.findITerm("SI")
scan_input.disconnect()
scan_input.connect(odb.dbNet_create(block, "broken_chain"))

odb.write_db(db, target)
