#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# design_json.py : design description of the patched copy
# ------------------------------------------------------------------------------
"""Print design.json with every source, bench and data path moved into the
patched copy, so that the ECO's sign-off reads the patched files."""

import json
import sys


def moved(path, root):
    return f"{root}/{path}"


def main():
    source, root = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Sources, bench and data
    design["files"] = [moved(path, root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, root) for path in bench["files"]]
    bench["data"] = [moved(path, root) for path in bench["data"]]

    # The bench reads its cases from the copy, named by a plusarg
    bench["plusargs"] = [f"{entry} +case_dir={root}/tests/cases/" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"], root)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
