# ----------------------------------------------------------------------------
# damage_def.py
# Plants two floorplan faults in a copy of a DEF
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# an input macro turned to face west
text, turned = re.subn(r"(- \S+ fakeregfile_64x64 \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FN", r"\1N", text, count=1)

# one digitizer data pin moved from the west edge to the north edge
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
right, top = int(die.group(3)), int(die.group(4))
pin = re.compile(r"(- dig_data\[5\] \+ NET dig_data\[5\].*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
text, moved = pin.subn(lambda m: f"{m.group(1)}{right // 2} {top - 16}{m.group(4)}{m.group(5)}", text, count=1)

if turned != 1 or moved != 1:
    sys.exit(f"damage_def: turned {turned} macros and moved {moved} pins, expected one of each")
open(target, "w").write(text)
