#!/usr/bin/env python3
"""Writes the design description of the patched copy of the sources.

Usage: patched_design.py DESIGN_JSON COPY_DIR OUTPUT_JSON

Every RTL, bench and model file that the copy holds is named by its path in the copy; files that the patches
leave alone are named there too, since the copy holds all of rtl/, model/, tb/ and tests/. Paths stay relative
to the project's root. Fails if a named file is missing from the copy.
"""

import json
import os
import sys


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    design_path, copy_dir, output_path = sys.argv[1:]
    with open(design_path) as handle:
        design = json.load(handle)

    def moved(path):
        copied = os.path.join(copy_dir, path)
        if not os.path.isfile(copied):
            raise SystemExit(f"FAIL patched design: {path} is not in {copy_dir}")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    with open(output_path + ".part", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(output_path + ".part", output_path)
    print(f"patched design: {len(design['files'])} RTL files, {len(design['bench']['files'])} bench files "
          f"from {copy_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
