#!/usr/bin/env python3
"""Print the synthesized RTL of one level: the "files" of designs/NAME.json,
or every rtl/*.sv until that file exists. SRAM models and testbench files
are never synthesized, since the macros are black boxes. A hardened block
named after --without is left out too, so that its Liberty view stands for it
(its module has a parameter, which a black box from the view lacks)."""
import glob
import json
import os
import sys

name = sys.argv[1]
hardened = sys.argv[sys.argv.index("--without") + 1:] if "--without" in sys.argv else []
design = f"designs/{name}.json"
if os.path.exists(design):
    with open(design) as handle:
        files = json.load(handle)["files"]
else:
    files = sorted(glob.glob("rtl/*.sv"))
files = [f for f in files if not f.startswith(("rtl/models/", "tb/"))]
files = [f for f in files if os.path.basename(f)[:-3] not in hardened]
missing = [f for f in files if not os.path.exists(f)]
if missing or not files:
    sys.exit(f"rtl_files: {name}: missing {missing or 'every file'}")
print(" ".join(files))
