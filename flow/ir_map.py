# ----------------------------------------------------------------------------
# ir_map.py
# Static IR-drop map of one rail as a PNG
# ----------------------------------------------------------------------------

import argparse
import csv
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="sign-off NET.voltage.csv")
parser.add_argument("png")
parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--limit", type=float, default=2.4, help="drop in percent shown at full red")
parser.add_argument("--bin", type=float, default=1.0, help="um per pixel")
args = parser.parse_args()

# ============================================================================
# Drop per bin
# ============================================================================

worst = {}
rows = 0
with open(args.voltages) as handle:
    reader = csv.DictReader(handle)
    for field in ("X location", "Y location", "Voltage"):
        if field not in (reader.fieldnames or []):
            sys.exit(f"ir_map: {args.voltages} has no column '{field}'")
    for row in reader:
        x = float(row["X location"])
        y = float(row["Y location"])
        volts = float(row["Voltage"])
        drop = args.supply - volts if args.rail == "VDD" else volts
        key = (int(x / args.bin), int(y / args.bin))
        worst[key] = max(worst.get(key, 0.0), 100.0 * drop / args.supply)
        rows += 1

if rows == 0:
    sys.exit(f"ir_map: {args.voltages} holds no points")

width = max(x for x, _ in worst) + 1
height = max(y for _, y in worst) + 1

# ============================================================================
# Colours: dark blue at no drop, through green and yellow, red at the limit
# ============================================================================

def colour(percent):
    t = max(0.0, min(1.0, percent / args.limit))
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            share = (t - t0) / (t1 - t0)
            return tuple(int(a + share * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]

raster = bytearray()
for row in range(height - 1, -1, -1):
    raster.append(0)
    for column in range(width):
        percent = worst.get((column, row))
        raster.extend(colour(percent) if percent is not None else (0, 0, 0))

# ============================================================================
# PNG
# ============================================================================

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

with open(args.png, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(bytes(raster), 9)))
    out.write(chunk(b"IEND", b""))

peak = max(worst.values())
print(f"ir_map: {args.rail} {rows} points, {width} x {height} bins, worst {peak:.2f}% of {args.supply} V")
