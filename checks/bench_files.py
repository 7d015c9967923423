#!/usr/bin/env python3
import json
import os
import sys

# A copy's design.json names its files under the folder it was made in, so a
# scratch copy of it takes the same names under its own folder.
origin, copy, *extra = sys.argv[1:]
design = json.load(open(os.path.join(copy, "design.json")))
files = []
for path in design["files"] + design["bench"]["files"]:
    if not path.startswith(origin + "/"):
        sys.exit(f"{path} lies outside {origin}")
    files.append(os.path.join(copy, path[len(origin) + 1:]))
files += [os.path.join(copy, "sim", name + ".sv") for name in design["macros"]]
files += extra
for path in files:
    if not os.path.isfile(path):
        sys.exit(f"missing: {path}")
    print(path)
