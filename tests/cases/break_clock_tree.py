import sys

import odb

# One ingress port register moved from its clock-tree leaf onto the clock port's net: the clock report must fail.
source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

flop = next(inst for inst in block.getInsts()
            if "u_ingress/port_valid" in inst.getName() and inst.getMaster().getName().startswith(("SDF", "DFF")))
clock_pin = flop.findITerm("CLK")
print(f"{flop.getName()} CLK moved from {clock_pin.getNet().getName()} to clk")
clock_pin.disconnect()
clock_pin.connect(block.findBTerm("clk").getNet())

odb.write_db(db, target)
