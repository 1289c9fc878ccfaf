#!/usr/bin/env python3
# --------------------------------------------------------------
# review_reset_bypass.py    Reset bypass multiplexer broken in a DEF
# --------------------------------------------------------------
"""Copy a routed DEF with one pin of an instance moved onto the net of
another of its pins. Moving the scan-mode input A1 of a reset bypass
multiplexer onto the net of A0 lets the reset stage reach the reset pins
in shift mode. The routing of both nets is kept as it is."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pin", default="A1")
    parser.add_argument("--onto", default="A0")
    args = parser.parse_args()

    moved = "( %s %s )" % (args.instance, args.pin)
    anchor = "( %s %s )" % (args.instance, args.onto)
    pattern = re.compile(r"\(\s*%s\s+%s\s*\)" % (re.escape(args.instance), re.escape(args.pin)))
    removed = added = 0
    in_nets = False

    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                line, count = pattern.subn("", line)
                removed += count
                if anchor in line:
                    line = line.replace(anchor, anchor + " " + moved, 1)
                    added += 1
            target.write(line)

    if removed != 1 or added != 1:
        sys.exit("review_reset_bypass.py: %s removed %d times and added %d times, expected once"
                 % (moved, removed, added))
    print("moved %s onto the net of %s" % (moved, anchor))


if __name__ == "__main__":
    main()
