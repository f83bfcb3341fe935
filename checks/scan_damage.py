# ----------------------------------------------------------------------------
# scan_damage.py
# Rewires scan inputs in a copy of a DEF
# ----------------------------------------------------------------------------

import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def nets_section(lines):
    start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("scan_damage: no NETS section")
    return start, end


# ============================================================================
# A spare flop chained
# ============================================================================

# Net statements as [first line, last line, name, connections], where the
# connections are the (instance, pin) pairs before the first option.
def net_statements(lines, start, end):
    statements = []
    first = None
    for number in range(start + 1, end):
        if first is None and lines[number].lstrip().startswith("- "):
            first = number
        if first is not None and lines[number].rstrip().endswith(";"):
            text = " ".join(lines[first:number + 1])
            head = text.split(" + ", 1)[0].rstrip(" ;")
            name = head.split()[1]
            statements.append([first, number, name, CONNECTION.findall(head)])
            first = None
    return statements


def component_masters(lines):
    start = next((number for number, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    if start is None:
        sys.exit("scan_damage: no COMPONENTS section")
    masters = {}
    for line in lines[start + 1:]:
        if line.startswith("END COMPONENTS"):
            break
        fields = line.split()
        if len(fields) >= 3 and fields[0] == "-":
            masters[fields[1]] = fields[2]
    return masters


def replace_in_head(lines, statement, old, new):
    """Replaces one connection before the first option of a net statement."""
    for number in range(statement[0], statement[1] + 1):
        head = lines[number].split(" + ", 1)
        replaced, count = re.subn(re.escape(old), new, head[0], count=1)
        if count:
            lines[number] = " + ".join([replaced] + head[1:])
            return
        if len(head) > 1:
            break
    sys.exit(f"scan_damage: {old.strip()} not found on net {statement[2]}")


# The first spare flop by name goes between two functional flops of a link
# on its own clock net, so that only the spare is out of place: the link's
# net feeds the spare's SI pin, and the spare's QN the next flop's SI pin.
def chain_spare(lines):
    masters = component_masters(lines)
    flops = {name for name, master in masters.items() if master.startswith("SDF")}
    spares = sorted(name for name in flops if name.startswith("spare_"))
    if not spares:
        sys.exit("scan_damage: the layout has no spare scan flop (SDF cell named spare_*)")
    spare = spares[0]

    start, end = nets_section(lines)
    statements = net_statements(lines, start, end)
    pins = {}
    for statement in statements:
        for instance, pin in statement[3]:
            pins[(instance, pin)] = statement
    clock = pins.get((spare, "CLK"))
    if clock is None:
        sys.exit(f"scan_damage: spare {spare} has no clock net")

    link = None
    for statement in statements:
        drivers = [instance for instance, pin in statement[3]
                   if pin == "QN" and instance in flops and instance not in spares]
        loads = [instance for instance, pin in statement[3]
                 if pin == "SI" and instance in flops and instance not in spares
                 and pins.get((instance, "CLK")) is clock]
        if drivers and loads:
            link = (statement, drivers[0], loads[0])
            break
    if link is None:
        sys.exit(f"scan_damage: no link between two flops on the clock net {clock[2]} of {spare}")
    statement, previous, following = link

    tie = pins.get((spare, "SI"))
    if tie is not None:
        replace_in_head(lines, tie, f"( {spare} SI )", "")
    replace_in_head(lines, statement, f"( {following} SI )", f"( {spare} SI )")
    lines.insert(end, f"    - scan_damage_spare_link ( {spare} QN ) ( {following} SI ) + USE SIGNAL ;")
    count = re.match(r"NETS (\d+) ;", lines[start])
    if not count:
        sys.exit(f"scan_damage: unreadable NETS line: {lines[start]}")
    lines[start] = f"NETS {int(count.group(1)) + 1} ;"
    return f"spare {spare} chained between {previous} and {following} on net {statement[2]}"


if len(sys.argv) == 4 and sys.argv[1] == "--chain-spare":
    lines = open(sys.argv[2]).read().split("\n")
    message = chain_spare(lines)
    open(sys.argv[3], "w").write("\n".join(lines))
    print(f"scan_damage: {message}")
    sys.exit(0)

# ============================================================================
# A scan input moved
# ============================================================================

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
start, end = nets_section(lines)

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
