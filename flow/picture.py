import sys

import openroad
from openroad import Design, Tech

lefs = sys.argv[1:-2]
def_file, image = sys.argv[-2:]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(def_file)
design.evalTclString(f"save_image -resolution 0.1 {image}")
