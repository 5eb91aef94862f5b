#!/usr/bin/env python3
# ============================================================================
# eco_frozen.py
# Frozen table of a functional ECO from its edit report
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

STATE = re.compile(r"^sky130_fd_sc_hd__(s?e?df|dlx|dlr)")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def quoted(names):
    return ",\n".join(f'    "{name}"' for name in names)


def main():
    parser = argparse.ArgumentParser(description="frozen table of a functional ECO")
    parser.add_argument("--report", required=True, help="edit report of the ECO")
    parser.add_argument("--start", required=True, help="released layout that the ECO started from")
    parser.add_argument("--change", required=True, help="the change, for the table's reason")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    added_flops = []
    removed = []
    for line in Path(args.report).read_text().splitlines():
        words = line.split()
        if not words or words[0] not in ("added", "removed"):
            continue
        if len(words) != 3:
            print(f"eco_frozen: FAIL unparsed line: {line}", file=sys.stderr)
            return 1
        kind, name, master = words
        if kind == "added" and STATE.match(master):
            added_flops.append(plain(name))
        elif kind == "removed":
            removed.append(plain(name))
    if not added_flops and not removed:
        print(f"eco_frozen: FAIL {args.report} lists no added register and no removed cell", file=sys.stderr)
        return 1

    text = f"""# Frozen table of the ECO, written by scripts/eco_frozen.py from the ECO's
# edit report ({Path(args.report).name}); make eco-frozen writes it again
[frozen]
start  = "{args.start}"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "{args.change}; the registers that it adds are new sinks of the clock tree, and the gates that it removes drove only the replaced cones"
except = [
    # registers added by the change ({len(added_flops)})
{quoted(sorted(added_flops))},
    # gates of the release's replaced cones, removed ({len(removed)})
{quoted(sorted(removed))}
]
"""
    Path(args.out).write_text(text)
    print(f"eco_frozen: {len(added_flops)} added registers, {len(removed)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
