# ----------------------------------------------------------------------------
# metal_eco_check.py
# Start and metal-ECO layouts differ only in the patched nets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF of the layout before the ECO")
parser.add_argument("eco", help="DEF of the layout after the ECO")
parser.add_argument("--lef", required=True, help="technology LEF, for the layers of its vias")
parser.add_argument("--top-layer", default="M5", help="highest metal that the ECO may change")
args = parser.parse_args()


class Malformed(Exception):
    pass


# ============================================================================
# Technology
# ============================================================================

def read_technology(path):
    """Routing level of each metal, and the metals of each via of the LEF."""
    levels = {}
    vias = {}
    layer = None
    via = None
    try:
        handle = open(path)
    except OSError as error:
        raise Malformed(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and via is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                levels[layer] = len(levels) + 1
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = set()
            elif words[0] == "LAYER" and via is not None:
                vias[via].add(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
                layer = via = None
    if args.top_layer not in levels:
        raise Malformed(f"{path} has no routing layer {args.top_layer}")
    return levels, {name: metals & set(levels) for name, metals in vias.items()}


# ============================================================================
# Layout
# ============================================================================

def sections(path):
    """Statements of the VIAS, COMPONENTS, SPECIALNETS and NETS sections."""
    try:
        handle = open(path)
    except OSError as error:
        raise Malformed(f"cannot read {path}: {error}")
    found = {}
    section = None
    statement = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
                    section = words[0]
                    found[section] = (int(words[1]), [])
                continue
            if words[0] == "END" and words[1:] == [section]:
                if statement:
                    raise Malformed(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                found[section][1].append(statement)
                statement = []
    for name in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if name not in found:
            raise Malformed(f"{path} has no complete {name} section")
        count, statements = found[name]
        if count != len(statements):
            raise Malformed(f"{path}: {name} counts {count} but holds {len(statements)}")
    return {name: statements for name, (count, statements) in found.items()}


def components(statements, path):
    """Master, placement status, place and orientation of each cell."""
    cells = {}
    for words in statements:
        if words[0] != "-" or len(words) < 4:
            raise Malformed(f"{path}: unreadable component {' '.join(words[:6])}")
        place = None
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                place = (status, words[at + 2], words[at + 3], words[at + 5])
        cells[words[1]] = (words[2], place)
    return cells


ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def nets(statements, path):
    """Connections and wiring of each net, the wiring as its words."""
    found = {}
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise Malformed(f"{path}: unreadable net {' '.join(words[:6])}")
        connections = set()
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            connections.add(tuple(words[index + 1:end]))
            index = end + 1
        wiring = []
        for at in range(index, len(words) - 1):
            if words[at] == "+" and words[at + 1] in ROUTING:
                wiring = words[at:-1]
                break
        found[words[1]] = (connections, wiring)
    return found


def via_metals(statements):
    """Metals of the vias that a DEF defines."""
    vias = {}
    for words in statements:
        metals = set()
        for at, word in enumerate(words):
            if word == "LAYERS":
                metals.update((words[at + 1], words[at + 3]))
            elif word == "RECT" and words[at - 1] == "+":
                metals.add(words[at + 1])
        vias[words[1]] = metals
    return vias


KEYWORDS = {"+", "NEW", "SHAPE", "STYLE", "MASK", "TAPER", "TAPERRULE", "VIRTUAL", "RECT", "SHIELD"}


def upper_elements(wiring, levels, vias, net):
    """Wires, vias and patches of a net's wiring above the top layer."""
    top = levels[args.top_layer]
    elements = []
    layer = None
    point = None
    width = None
    at = 0
    while at < len(wiring):
        word = wiring[at]
        if word in ROUTING or word == "NEW":
            if word == "NEW" or wiring[at - 1] == "+":
                layer = wiring[at + 1]
                if layer not in levels:
                    raise Malformed(f"net {net}: unknown layer {layer}")
                point = None
                width = None
                at += 2
                if at < len(wiring) and wiring[at].isdigit():
                    width = wiring[at]
                    at += 1
                continue
        if word == "(":
            end = wiring.index(")", at)
            values = wiring[at + 1:end]
            if point is None or len(values) < 2:
                x, y = values[0], values[1]
            else:
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
            if "*" in (x, y):
                raise Malformed(f"net {net}: a point repeats a coordinate with no point before it")
            if point is not None and levels[layer] > top:
                elements.append(("wire", layer, width, point, (x, y)))
            point = (x, y)
            at = end + 1
            continue
        if word == "RECT":
            end = wiring.index(")", at)
            if levels[layer] > top:
                elements.append(("patch", layer, point, tuple(wiring[at + 2:end])))
            at = end + 1
            continue
        if word in ("SHAPE", "STYLE", "MASK", "TAPERRULE", "SHIELD"):
            at += 2
            continue
        if word in KEYWORDS:
            at += 1
            continue
        if word in vias:
            metals = vias[word]
            array = ()
            if at + 6 < len(wiring) and wiring[at + 1] == "DO":
                array = tuple(wiring[at + 1:at + 8])
            if any(levels[metal] > top for metal in metals):
                elements.append(("via", word, point, array))
            others = [metal for metal in metals if metal != layer]
            if len(others) == 1:
                layer = others[0]
            at += 1 + len(array)
            continue
        raise Malformed(f"net {net}: unreadable wiring word {word}")
    return Counter(elements)


def read_layout(path):
    found = sections(path)
    return (components(found["COMPONENTS"], path),
            {**{("special", name): net for name, net in nets(found["SPECIALNETS"], path).items()},
             **{("signal", name): net for name, net in nets(found["NETS"], path).items()}},
            via_metals(found.get("VIAS", [])))


# ============================================================================
# Comparison
# ============================================================================

try:
    levels, lef_vias = read_technology(args.lef)
    start_cells, start_nets, start_vias = read_layout(args.start)
    eco_cells, eco_nets, eco_vias = read_layout(args.eco)
except (Malformed, ValueError, IndexError) as error:
    print(f"FAIL  read  {error}")
    print("METAL ECO FAIL")
    sys.exit(1)

failed = False


def verdict(item, passed, text):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'}  {item}  {text}")


def listed(names, most=8):
    names = sorted(names)
    shown = ", ".join(names[:most])
    return shown + (f" and {len(names) - most} more" if len(names) > most else "")


moved = [name for name in set(start_cells) | set(eco_cells) if start_cells.get(name) != eco_cells.get(name)]
verdict("components", not moved,
        f"{len(eco_cells):,} cells, of which {len(moved)} added, removed, moved, turned or resized"
        + (f": {listed(moved)}" if moved else ""))

names = set(start_nets) | set(eco_nets)
empty = (set(), [])
connected = {net for net in names if start_nets.get(net, empty)[0] != eco_nets.get(net, empty)[0]}

# A net of one pin or none, unwired before and after, needs no wire.
connected -= {net for net in connected
              if max(len(start_nets.get(net, empty)[0]), len(eco_nets.get(net, empty)[0])) < 2
              and not start_nets.get(net, empty)[1] and not eco_nets.get(net, empty)[1]}
rerouted = {net for net in names if start_nets.get(net, empty)[1] != eco_nets.get(net, empty)[1]}

upper = set()
try:
    vias = {**lef_vias, **start_vias, **eco_vias}
    for net in rerouted:
        before = upper_elements(start_nets.get(net, empty)[1], levels, vias, net[1])
        after = upper_elements(eco_nets.get(net, empty)[1], levels, vias, net[1])
        if before != after:
            upper.add(net)
except (Malformed, ValueError, IndexError, KeyError) as error:
    print(f"FAIL  read  {error}")
    print("METAL ECO FAIL")
    sys.exit(1)

above = next(name for name, level in levels.items() if level == levels[args.top_layer] + 1)
verdict("upper_layers", not upper,
        f"{len(upper)} nets changed on {above} and above or in vias from {args.top_layer} up"
        + (f": {listed(net[1] for net in upper)}" if upper else ""))

extra = rerouted - connected
stale = connected - rerouted
text = f"{len(rerouted)} nets rerouted and {len(connected)} with changed connections"
if extra:
    text += f". Rerouted with the same connections: {listed(net[1] for net in extra)}"
if stale:
    text += f". Connections changed but not the wiring: {listed(net[1] for net in stale)}"
verdict("rerouted", not extra and not stale, text)
print(f"nets_rerouted {len(rerouted)}")
print(f"nets_reconnected {len(connected)}")
print(f"rerouted: {' '.join(sorted(net[1] for net in rerouted))}")

print("METAL ECO " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
