# ----------------------------------------------------------------------------
# reset_damage.py
# Copies the RTL with one pointer reset removed
# ----------------------------------------------------------------------------

import shutil
import sys
from pathlib import Path

target, sources = Path(sys.argv[1]), sys.argv[2:]
if target.exists():
    shutil.rmtree(target)

# The output ring's head pointer rotates, so without its reset value it
# stays X for good and reaches mem_valid.
victim = "rtl/output_buffer.sv"
line = "ring_head_late     <= 3'b001;"

removed = 0
for source in sources:
    copy = target / source
    copy.parent.mkdir(parents=True, exist_ok=True)
    text = Path(source).read_text()
    if source == victim:
        kept = [row for row in text.split("\n") if row.strip() != line]
        removed = len(text.split("\n")) - len(kept)
        text = "\n".join(kept)
    copy.write_text(text)

if removed != 1:
    sys.exit(f"reset_damage: removed {removed} lines of '{line}' from {victim}, expected one")
print(f"reset_damage: {len(sources)} files copied to {target}, '{line}' removed from {victim}")
