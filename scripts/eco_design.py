#!/usr/bin/env python3
# ============================================================================
# eco_design.py
# Design descriptions of the patched source copy
# ============================================================================

import argparse
import json
import sys
from pathlib import Path

# Entries that name files of the copied trees
COPIED = ("rtl/", "model/", "tb/", "tests/")


def relocate(value, source):
    if isinstance(value, str) and value.startswith(COPIED):
        return f"{source}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description="design descriptions of the patched copy")
    parser.add_argument("--source", required=True, help="patched copy, relative to the project")
    parser.add_argument("--out", required=True, help="folder for the rewritten descriptions")
    args = parser.parse_args()

    designs = sorted(Path(args.source, "designs").glob("*.json"))
    if not designs:
        print(f"eco_design: FAIL no design descriptions in {args.source}/designs", file=sys.stderr)
        return 1
    for path in designs:
        design = json.loads(path.read_text())
        design["files"] = [relocate(name, args.source) for name in design["files"]]
        bench = design["bench"]
        bench["files"] = [relocate(name, args.source) for name in bench["files"]]
        bench["data"] = [relocate(name, args.source) for name in bench["data"]]
        # The bench runs from the project's root, so it is told where the
        # copy's cases stand
        bench["plusargs"] = [f"{entry} +cases={args.source}/tests/cases" for entry in bench["plusargs"]]
        design["model"] = relocate(design["model"], args.source)
        for name in design["files"] + bench["files"] + [design["model"]]:
            if not Path(name).is_file():
                print(f"eco_design: FAIL {path.name} names {name}, which is missing", file=sys.stderr)
                return 1
        Path(args.out, path.name).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
