# ----------------------------------------------------------------------------
# ir_rails.py
# Drop of each rail before and after the drop ECO
# ----------------------------------------------------------------------------

import argparse
import csv
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="folder of the routed layout's NET.voltage.csv files")
parser.add_argument("--after", required=True, help="folder of the ECO layout's NET.voltage.csv files")
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--scale", type=float, default=1.25, help="power of the specification's limit, over the workload's")
parser.add_argument("--limit", type=float, default=3.0, help="drop in percent at the scaled power")
parser.add_argument("--compare", choices=("below", "none"), default="below",
                    help="below: the drop after the ECO must be lower than before it")
args = parser.parse_args()

RAILS = ("VDD", "VSS")


def worst_drop(folder, rail):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"FAIL  ir_rails  no voltages in {path}")
    worst = None
    rows = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in (reader.fieldnames or []):
                sys.exit(f"FAIL  ir_rails  {path} has no column '{field}'")
        for row in reader:
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except ValueError:
                sys.exit(f"FAIL  ir_rails  unreadable line {rows + 2} of {path}")
            drop = args.supply - volts if rail == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, x, y, row["Instance"])
            rows += 1
    if worst is None:
        sys.exit(f"FAIL  ir_rails  {path} holds no voltages")
    return worst


# ============================================================================
# Comparison
# ============================================================================

failed = False
print(f"{'rail':4}  {'before %':>8}  {'after %':>8}  {'after mV':>8}  {'x1.25 %':>8}  worst point after")
for rail in RAILS:
    before = worst_drop(args.before, rail)
    after = worst_drop(args.after, rail)
    before_pct = 100.0 * before[0] / args.supply
    after_pct = 100.0 * after[0] / args.supply
    scaled_pct = after_pct * args.scale
    print(f"{rail:4}  {before_pct:8.3f}  {after_pct:8.3f}  {1000.0 * after[0]:8.2f}  {scaled_pct:8.3f}"
          f"  {after[3]} ({after[1]:.1f}, {after[2]:.1f})")
    if args.compare == "below" and after_pct >= before_pct:
        print(f"FAIL  ir_rails  {rail} drops {after_pct:.3f}% after the ECO, not below {before_pct:.3f}% before it")
        failed = True
    if scaled_pct > args.limit:
        print(f"FAIL  ir_rails  {rail} drops {scaled_pct:.3f}% at {args.scale} times the workload power, over {args.limit}%")
        failed = True

print("IR RAILS FAIL" if failed else "IR RAILS PASS")
sys.exit(1 if failed else 0)
