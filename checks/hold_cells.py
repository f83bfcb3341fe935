# ----------------------------------------------------------------------------
# hold_cells.py
# Placed cells of a DEF by class, hold cells against a limit
# ----------------------------------------------------------------------------

import argparse
import re
import sys

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)|ENDCAP")
HOLD = re.compile(r"^hold\d+$")
SPARE = re.compile(r"^spare_")
HOLD_BUFFER = re.compile(r"^HB\d")
CLOCK = re.compile(r"^(clkbuf_|clkload|macro_clock_buffer_)|^[a-z_]+_root\d*$")
GENERATED = re.compile(r"^([A-Za-z_]+)\d+$")
COPY = re.compile(r"^(.+)_\d+$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+.*)?)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b")

# Cells that layout adds besides hold cells and clock tree cells. Tie copies
# are found by their master and name
ADDED = [
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("split", re.compile(r"^split\d+$")),
    ("clone", re.compile(r"^clone\d+$")),
    ("max_cap", re.compile(r"^max_cap\d+$")),
    ("max_length", re.compile(r"^max_length\d+$")),
    ("load_slew", re.compile(r"^load_slew\d+$")),
    ("wire", re.compile(r"^wire\d+$")),
    ("fanout", re.compile(r"^fanout\d+$")),
    ("tie", None),
    ("input", re.compile(r"^input\d+$")),
    ("output", re.compile(r"^output\d+$")),
    ("port", re.compile(r"_port\d*$")),
    ("scan_en_tree", re.compile(r"^scan_en_tree_")),
    ("scan_out_gate", re.compile(r"^scan_out_gate_")),
]


class Malformed(Exception):
    pass


def read_components(path):
    """Components of a DEF as (name, master, attributes) in file order."""
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Malformed(f"cannot read {path}: {error}")

    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.M)
    if not header:
        raise Malformed(f"{path} has no COMPONENTS section")
    end = re.compile(r"^\s*END\s+COMPONENTS\b", re.M).search(text, header.end())
    if not end:
        raise Malformed(f"{path}: COMPONENTS section has no END COMPONENTS")

    components = []
    body = text[header.end():end.start()]
    for statement in re.finditer(r"[^;]*;?", body):
        raw = statement.group(0)
        if not raw.strip():
            continue
        content = raw.rstrip(";").strip()
        match = COMPONENT.match(content) if raw.endswith(";") else None
        if not match:
            offset = header.end() + statement.start() + len(raw) - len(raw.lstrip())
            line = text.count("\n", 0, offset) + 1
            shown = content.splitlines()[0][:80] if content else ";"
            raise Malformed(f"{path}:{line}: unparsed component line: {shown}")
        components.append((match.group(1), match.group(2), match.group(3)))

    if len(components) != int(header.group(1)):
        raise Malformed(f"{path}: COMPONENTS gives {header.group(1)}, the section holds {len(components)}")
    return components


def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]


def classify(components):
    """Class of each placed component, and the names of those not placed."""
    names = {name for name, master, attributes in components}
    counts = {}
    added = {}
    unplaced = []
    for name, master, attributes in components:
        placement = PLACEMENT.search(attributes)
        if not placement or placement.group(1) == "UNPLACED":
            unplaced.append(name)
            continue
        if PHYSICAL.search(master):
            kind = "physical"
        elif not STANDARD.search(master):
            kind = "macro"
        elif SPARE.match(name):
            kind = "spare hold" if HOLD_BUFFER.match(master) else "spare"
        else:
            kind = standard_class(name, master, attributes, names)
            if kind.startswith("added:"):
                added[kind[6:]] = added.get(kind[6:], 0) + 1
                kind = "added"
        counts[kind] = counts.get(kind, 0) + 1
    return counts, added, unplaced


def standard_class(name, master, attributes, names):
    short = leaf(name)
    if HOLD.match(short):
        return "hold"
    if CLOCK.search(short):
        return "clock"
    for added_class, pattern in ADDED:
        if pattern is None:
            copy = COPY.match(name)
            if master.startswith("TIE") and copy and copy.group(1) in names:
                return "added:tie"
        elif pattern.search(short):
            return "added:" + added_class
    generated = GENERATED.match(short)
    if generated:
        return f"added:{generated.group(1)}*"
    # Timing repair marks its cells, so one of no known name is no netlist cell.
    if re.search(r"\+\s+SOURCE\s+TIMING\b", attributes):
        return "added:unnamed timing"
    return "netlist"


def main():
    parser = argparse.ArgumentParser(description="Count the placed cells of a DEF by class.")
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=int, help="most hold cells allowed; without it the count is only reported")
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except Malformed as error:
        print(f"FAIL  hold_cells  {error}")
        return 2
    counts, added, unplaced = classify(components)

    hold = counts.get("hold", 0)
    standard = sum(counts.get(kind, 0) for kind in ("netlist", "hold", "clock", "added"))
    spare_holds = counts.get("spare hold", 0)
    spares = counts.get("spare", 0) + spare_holds
    rows = [
        ("netlist cells (names kept)", counts.get("netlist", 0)),
        ("hold cells", hold),
        ("clock tree cells", counts.get("clock", 0)),
        ("repair and scan cells", counts.get("added", 0)),
    ]
    print(f"HOLD CELLS  {args.def_file}")
    print(f"   {'class':<30} {'cells':>8}")
    print("   " + "-" * 39)
    for label, count in rows:
        print(f"   {label:<30} {count:>8}")
    print("   " + "-" * 39)
    print(f"   {'placed standard cells':<30} {standard:>8}")
    print(f"   {'spare cells':<30} {spares:>8}   not counted")
    print(f"   {'fill, tap and end cap cells':<30} {counts.get('physical', 0):>8}   not counted")
    print(f"   {'macros':<30} {counts.get('macro', 0):>8}   not counted")
    if unplaced:
        print(f"   {'unplaced components':<30} {len(unplaced):>8}   not counted")
    if added:
        order = [name for name, pattern in ADDED]
        names = sorted(added, key=lambda name: (order.index(name) if name in order else len(order), name))
        print("   repair and scan cells: " + ", ".join(f"{name} {added[name]}" for name in names))

    print(f"INFO  spares  {spares} spare cells (spare_*), {spare_holds} of them hold buffers, "
          "none counted as hold cells")

    if hold == 0:
        print(f"FAIL  hold_cells  no hold cell (hold<N>) in {args.def_file}, so it is no layout after hold repair")
        return 2
    if args.limit is None:
        print(f"INFO  hold_cells {hold}, no limit given")
        return 0
    if hold > args.limit:
        print(f"FAIL  hold_cells {hold} > {args.limit}")
        return 1
    print(f"PASS  hold_cells {hold} <= {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
