#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_design.py : design description of the patched ECO 1 copy
# ----------------------------------------------------------------------------
"""Write a design.json whose sources are those of a patched copy.

The copy under SOURCE holds its own design.json with paths relative to
itself. The sign-off command reads paths relative to the project's root, so
the sources, the bench files and the include folders are prefixed with the
copy's folder. Every other entry (specification, model, flow) stays the
project's own.
"""
import json
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco1_design.py SOURCE_FOLDER OUTPUT.json")
    source = Path(sys.argv[1])
    design = json.loads((source / "design.json").read_text())

    def moved(path):
        target = source / path
        if not target.exists():
            sys.exit(f"eco1_design: FAIL: {target} does not exist")
        return str(target)

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]

    Path(sys.argv[2]).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco1_design: {len(design['files'])} sources and "
          f"{len(design['bench']['files'])} bench files under {source}")


if __name__ == "__main__":
    main()
