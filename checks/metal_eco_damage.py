# ----------------------------------------------------------------------------
# metal_eco_damage.py
# Plants metal-ECO faults in a copy of a DEF
# ----------------------------------------------------------------------------

# Run as: metal_eco_damage.py START.def ECO.def DAMAGED.def
# Prints one line a fault: the check's item and the name it must report.

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: metal_eco_damage.py START.def ECO.def DAMAGED.def")
start_path, eco_path, damaged_path = sys.argv[1:]

UPPER = re.compile(r"\b(M[6-9]|Pad|VIA[5-9]\w*|via[5-9]_\w+)\b")


def net_blocks(lines):
    """Each net of the NETS section as its name and its first and last line."""
    blocks = []
    inside = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside and line.startswith("    - "):
            blocks.append([line.split()[1], number, number])
        elif inside and blocks:
            blocks[-1][2] = number
    if not blocks:
        sys.exit("metal_eco_damage: no NETS section")
    return blocks


def connections(lines, first, last):
    head = []
    for line in lines[first:last + 1]:
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER)", line):
            break
        head.append(line)
    return set(re.findall(r"\( (\S+) (\S+) \)", "".join(head)))


def wiring_start(lines, first, last):
    for number in range(first, last + 1):
        if re.match(r"\s*\+ (ROUTED|FIXED|COVER)", lines[number]):
            return number
    return None


start = open(start_path).read().splitlines(keepends=True)
lines = open(eco_path).read().splitlines(keepends=True)
start_nets = {name: (first, last) for name, first, last in net_blocks(start)}
planted = []

# ============================================================================
# A cell moved by one site
# ============================================================================

cell = re.compile(r"^(    - (\S+) (?!FILLER|TAP|DECAP)\S+_ASAP7_75t_\w+ .*\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$")
for number, line in enumerate(lines):
    match = cell.match(line.rstrip("\n"))
    if match and not match.group(2).startswith(("spare_", "PHY_", "TAP_")):
        lines[number] = f"{match.group(1)}{int(match.group(3)) + 54}{match.group(4)}\n"
        planted.append(("components", match.group(2)))
        break

# ============================================================================
# Nets: an upper wire shifted, a lower wire dropped, old wiring put back
# ============================================================================

blocks = net_blocks(lines)
unchanged = [block for block in blocks
             if block[0] in start_nets and connections(lines, block[1], block[2])
             == connections(start, *start_nets[block[0]])]
changed = [block for block in blocks
           if block[0] in start_nets and connections(lines, block[1], block[2])
           != connections(start, *start_nets[block[0]])]

upper_wire = re.compile(r"^(\s+NEW M[67] \( )(-?\d+)( .*)$")
for name, first, last in unchanged:
    for number in range(first, last + 1):
        match = upper_wire.match(lines[number].rstrip("\n"))
        if match and "VIA" not in match.group(3) and "via" not in match.group(3):
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 72}{match.group(3)}\n"
            planted.append(("upper_layers", name))
            break
    if planted[-1][0] == "upper_layers":
        break

for name, first, last in unchanged:
    if name == planted[-1][1] or UPPER.search("".join(lines[first:last + 1])):
        continue
    middle = [number for number in range(first + 1, last) if re.match(r"\s+NEW M2 \(", lines[number])]
    if len(middle) >= 2:
        lines[middle[0]] = ""
        planted.append(("rerouted", name))
        break

for name, first, last in changed:
    start_first, start_last = start_nets[name]
    old = wiring_start(start, start_first, start_last)
    new = wiring_start(lines, first, last)
    text = "".join(start[start_first:start_last + 1]) + "".join(lines[first:last + 1])
    if old is None or new is None or UPPER.search(text):
        continue
    lines[new:last + 1] = start[old:start_last + 1]
    planted.append(("rerouted", name))
    break

if [item for item, name in planted] != ["components", "upper_layers", "rerouted", "rerouted"]:
    sys.exit(f"metal_eco_damage: planted only {planted}")
open(damaged_path, "w").write("".join(lines))
for item, name in planted:
    print(item, name)
