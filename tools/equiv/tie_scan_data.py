#!/usr/bin/env python3
# ============================================================================
# tie_scan_data.py
# Tie open scan data pins low
# ============================================================================
"""Copy a layout netlist with every open scan data pin tied to 1'b0.

The equivalence check refuses a compared cell pin that has no source, and
the scan data pins stay open until the chains are stitched. With scan_en
held at 0 their value never reaches a flip-flop. Outputs named by
--remove-port (the scan outputs, which the RTL ties low) become plain wires,
as the reference drops them too.
"""

import argparse
import re
import sys


def statements(text):
    """Split Verilog text at semicolons that lie outside escaped names and comments."""
    start = 0
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            while index < length and not text[index].isspace():
                index += 1
            continue
        if text.startswith("//", index):
            end = text.find("\n", index)
            index = length if end < 0 else end
            continue
        if text.startswith("/*", index):
            end = text.find("*/", index + 2)
            if end < 0:
                raise ValueError("unterminated block comment")
            index = end + 2
            continue
        if char == ";":
            yield text[start:index + 1]
            start = index + 1
        index += 1
    yield text[start:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--cells", required=True,
                        help="regular expression for the scan flip-flop cells")
    parser.add_argument("--pin", required=True, help="scan data pin")
    parser.add_argument("--remove-port", action="append", default=[],
                        help="an output port to turn into a wire")
    args = parser.parse_args()

    cell = re.compile(r"\s*(%s)\s" % args.cells)
    connected = re.compile(r"\.%s\s*\(" % re.escape(args.pin))

    with open(args.netlist) as source:
        text = source.read()

    parts = []
    flops = 0
    tied = 0
    removed = 0
    for statement in statements(text):
        for port in args.remove_port:
            name = re.escape(port)
            if re.match(r"\s*module\s", statement):
                statement, count = re.subn(r"(?<=[(,])\s*%s\s*,|,\s*%s\s*(?=\))" % (name, name), "", statement)
                removed += count
            else:
                statement = re.sub(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % name, r"\1wire\2", statement)
        if cell.match(statement):
            flops += 1
            if not connected.search(statement):
                close = statement.rstrip().rstrip(";").rstrip()
                if not close.endswith(")"):
                    sys.exit("cannot read instance: %s" % statement.strip()[:200])
                head = close[:-1].rstrip()
                tail = statement[len(close):]
                statement = "%s,\n    .%s(1'b0))%s" % (head, args.pin, tail)
                tied += 1
        parts.append(statement)

    if flops == 0:
        sys.exit("%s: no scan flip-flop matches %s" % (args.netlist, args.cells))
    if removed != len(args.remove_port):
        sys.exit("%s: %d of the ports %s found in the module header" % (args.netlist, removed, args.remove_port))

    with open(args.output, "w") as target:
        target.write("".join(parts))
    print("%s: %d scan flip-flops, %d open %s pins tied low" % (args.output, flops, tied, args.pin))


if __name__ == "__main__":
    main()
