#!/usr/bin/env python3
# Design file of the patched RTL

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description="Write a design file whose sources are a patched copy of the RTL")
parser.add_argument("--design", required=True, help="the release's design file")
parser.add_argument("--rtl", required=True, help="folder of the patched sources")
parser.add_argument("--output", required=True, help="design file to write")
arguments = parser.parse_args()

# Keep the release's order, then add the sources that the patches created
design = json.loads(pathlib.Path(arguments.design).read_text())
folder = pathlib.Path(arguments.rtl)
names = [pathlib.Path(name).name for name in design["files"]]
added = sorted(path.name for path in folder.glob("*.sv") if path.name not in names)
missing = [name for name in names if not (folder / name).is_file()]
if missing:
    print(f"eco design: {folder} lacks {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)
design["files"] = [str(folder / name) for name in names + added]

pathlib.Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")
print(f"eco design: {len(design['files'])} sources from {folder}, {len(added)} added by the patches, in {arguments.output}")
