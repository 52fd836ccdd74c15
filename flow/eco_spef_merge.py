#!/usr/bin/env python3
# ============================================================================
# eco_spef_merge.py    Sign-off SPEF with some nets' parasitics replaced
# ============================================================================
"""Copy BASE to OUT, with each net of LUMPED (written by flow/eco_lumped.tcl)
in place of the same net of BASE, and the nets that BASE lacks added at the
end. Names are compared without their escapes, since BASE maps them through
its name map and LUMPED writes them out. Fails on a LUMPED file without nets
and on a BASE without a *D_NET, so that a wrong file is never read as a
merge.

Usage: eco_spef_merge.py BASE LUMPED OUT
"""
import sys


def key(name):
    return name.replace("\\", "")


def lumped_blocks(path):
    blocks = {}
    current = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET "):
                current = [line]
                blocks[key(line.split()[1])] = current
            elif current is not None:
                current.append(line)
                if line.startswith("*END"):
                    current = None
    if current is not None:
        sys.exit(f"eco_spef_merge: {path} ends inside a net")
    return blocks


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, lumped, out = sys.argv[1:]
    blocks = lumped_blocks(lumped)
    if not blocks:
        sys.exit(f"eco_spef_merge: {lumped} holds no net")
    names = {}
    in_map = False
    skipping = False
    replaced = set()
    nets = 0
    with open(base) as source, open(out, "w") as sink:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET "):
                in_map = False
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    names[parts[0]] = key(parts[1].strip())
            if line.startswith("*D_NET "):
                nets += 1
                ref = line.split()[1]
                name = names.get(ref, key(ref))
                if name in blocks:
                    replaced.add(name)
                    sink.write("".join(blocks[name]))
                    skipping = True
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            sink.write(line)
        if nets == 0:
            sys.exit(f"eco_spef_merge: {base} holds no *D_NET")
        added = 0
        for name, block in blocks.items():
            if name not in replaced:
                sink.write("\n" + "".join(block))
                added += 1
    print(f"eco_spef_merge: {out}: {nets} nets of {base}, {len(replaced)} replaced, {added} added")


if __name__ == "__main__":
    main()
