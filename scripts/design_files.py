#!/usr/bin/env python3
"""Print the RTL files of a level.

The list comes from the design description designs/LEVEL.json. Until that
exists, the level's flow settings give a fallback list of globs.
"""
import glob
import json
import pathlib
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design_files.py LEVEL")
    level = sys.argv[1]
    description = pathlib.Path(f"designs/{level}.json")
    if description.is_file():
        files = json.loads(description.read_text())["files"]
    else:
        config = pathlib.Path(f"flow/{level}/config.tcl").read_text()
        match = re.search(r"^set rtl_fallback \{([^}]*)\}", config, re.M)
        if not match:
            sys.exit(f"design_files: no {description} and no rtl_fallback in the flow settings")
        files = [name for pattern in match.group(1).split() for name in sorted(glob.glob(pattern))]
    missing = [name for name in files if not pathlib.Path(name).is_file()]
    if not files or missing:
        sys.exit(f"design_files: missing RTL for {level}: {' '.join(missing) or 'no files'}")
    print(" ".join(files))


if __name__ == "__main__":
    main()
