import sys

import klayout.db as db

# One standard-cell instance of the top cell is shifted by a site, which a metal-only change never does.
source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
for instance in top.each_inst():
    if instance.cell.name.startswith("INVx"):
        name = instance.cell.name
        instance.transform(db.Trans(db.Vector(54, 0)))
        break
else:
    sys.exit("no inverter instance in %s" % source)
layout.write(target)
print("moved one %s by 54 nm" % name)
