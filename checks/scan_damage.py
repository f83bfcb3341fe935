# ----------------------------------------------------------------------------
# scan_damage.py
# Rewires one scan input pin in a copy of a DEF
# ----------------------------------------------------------------------------

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")

start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
if start is None or end is None:
    sys.exit("scan_damage: no NETS section")

# The first scan input of the net list moves to the net of the last one,
# so that its flop takes the data of a flop elsewhere in the layout.
pin = re.compile(r" \( (\S+) SI \)")
carriers = [number for number in range(start + 1, end)
            if lines[number].lstrip().startswith("- ") and lines[number].rstrip().endswith(";")
            and pin.search(lines[number])]
if len(carriers) < 2:
    sys.exit("scan_damage: no two one-line nets with scan inputs")
first, last = carriers[0], carriers[-1]
moved = pin.search(lines[first])
lines[first] = lines[first][:moved.start()] + lines[first][moved.end():]
lines[last] = re.sub(r"( \+ USE SIGNAL)? ;\s*$", moved.group(0) + r"\1 ;", lines[last], count=1)

open(target, "w").write("\n".join(lines))
print(f"scan_damage: SI of {moved.group(1)} moved to net {lines[last].split()[1]}")
