# ----------------------------------------------------------------------------
# damage_def.py
# Plants floorplan or hold-cell faults in a copy of a DEF
# ----------------------------------------------------------------------------

import re
import sys


def copy_with_components(source, target, change):
    """Writes a copy whose COMPONENTS section and count change() rewrites."""
    text = open(source).read()
    header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    end = text.find("END COMPONENTS", header.end()) if header else -1
    if end < 0:
        sys.exit(f"damage_def: {source} has no COMPONENTS section")
    count, body = change(int(header.group(1)), text[header.end():end])
    open(target, "w").write(f"{text[:header.start()]}COMPONENTS {count} ;\n{body}{text[end:]}")


# Hold cells added to COMPONENTS, copies of the first one under new names
def add_hold_cells(count, body):
    first = re.search(r"^(\s*- )hold\d+( .*\n)", body, re.M)
    if not first:
        sys.exit("damage_def: no hold cell to copy")
    start = max(int(number) for number in re.findall(r"^\s*- hold(\d+) ", body, re.M)) + 1
    return body + "".join(f"{first.group(1)}hold{start + index}{first.group(2)}" for index in range(count))


if len(sys.argv) == 5 and sys.argv[1] == "--add-hold-cells":
    extra = int(sys.argv[2])
    copy_with_components(sys.argv[3], sys.argv[4], lambda count, body: (count + extra, add_hold_cells(extra, body)))
    sys.exit(0)

# The COMPONENTS count one above the cells that the section holds
if len(sys.argv) == 4 and sys.argv[1] == "--miscount-components":
    copy_with_components(sys.argv[2], sys.argv[3], lambda count, body: (count + 1, body))
    sys.exit(0)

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
