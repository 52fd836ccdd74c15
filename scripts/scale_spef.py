#!/usr/bin/env python3
# ============================================================================
# scale_spef.py    Scales every capacitance of a SPEF file
# ============================================================================

import argparse
import gzip
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("factor", type=float)
parser.add_argument("output")
args = parser.parse_args()

opener = gzip.open if args.spef.endswith(".gz") else open
section = None
nets = 0
values = 0

with opener(args.spef, "rt") as source, open(args.output, "w") as target:
    for line in source:
        fields = line.split()

        # Section headers
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"scale_spef: unparsed line: {line.rstrip()}")
                fields[2] = f"{float(fields[2]) * args.factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CAP", "*RES", "*CONN", "*END"):
                section = keyword
            target.write(line)
            continue

        # Ground and coupling capacitances: the value is the last field
        if section == "*CAP" and fields:
            if len(fields) not in (3, 4):
                sys.exit(f"scale_spef: unparsed line: {line.rstrip()}")
            fields[-1] = f"{float(fields[-1]) * args.factor:.6g}"
            line = " ".join(fields) + "\n"
            values += 1
        target.write(line)

if nets == 0 or values == 0:
    sys.exit(f"scale_spef: {args.spef} holds no net capacitance")
print(f"scale_spef: {nets} nets, {values} capacitances scaled by {args.factor}")
