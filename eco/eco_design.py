# ----------------------------------------------------------------------------
# eco_design.py
# Design file of the patched copy, read from the root
# ----------------------------------------------------------------------------

import json
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
copied = ("rtl/", "tb/", "model/", "doc/interface.rst")


def moved(value):
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.startswith(copied):
        path = source / value
        if not path.exists():
            sys.exit(f"eco_design: {value} is named in the design file but not in {source}")
        return str(path)
    return value


# Paths outside the copied folders, such as the specification and the
# constraints, stay as they are and are read from the root.
design = moved(json.loads((source / "design.json").read_text()))
target.write_text(json.dumps(design, indent=2) + "\n")

files = design["files"] + design["bench"]["files"]
print(f"eco_design: {target} names {len(files)} source files, all below {source}")
if not all(name.startswith(str(source) + "/") for name in files):
    sys.exit("eco_design: a source file of the design lies outside the patched copy")
