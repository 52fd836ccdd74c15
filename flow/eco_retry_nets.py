# ============================================================================
# eco_retry_nets.py    Nets of the pins that stopped an incremental routing
# ============================================================================
"""Write REPORT_OUT as the router report REPORT_IN followed by a net: line for
each net on an instance whose pin stopped a routing with DRT-1231 in one of
the LOGS. The routed ECO round reroutes every net that its router report
names, so the next try routes those nets on guides of their own.

Usage: openroad -python -exit -no_init flow/eco_retry_nets.py DB REPORT_IN REPORT_OUT LOG...
"""
import re
import sys

import odb

PIN = re.compile(r"DRT-1231\] Pin (\S+) does not have access point")


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    db_path, report_in, report_out = sys.argv[1:4]
    logs = sys.argv[4:]

    pins = []
    for log in logs:
        with open(log) as source:
            pins += PIN.findall(source.read())
    if not pins:
        sys.exit(f"eco_retry_nets: no DRT-1231 pin in {' '.join(logs)}")

    db = odb.dbDatabase.create()
    odb.read_db(db, db_path)
    block = db.getChip().getBlock()

    nets = {}
    for pin in sorted(set(pins)):
        inst_name, _, term_name = pin.rpartition("/")
        inst = block.findInst(inst_name) if inst_name else None
        if inst is None:
            bterm = block.findBTerm(pin)
            if bterm is None or bterm.getNet() is None:
                sys.exit(f"eco_retry_nets: pin {pin} is not in {db_path}")
            nets[bterm.getNet().getName()] = pin
            continue
        if inst.findITerm(term_name) is None:
            sys.exit(f"eco_retry_nets: pin {pin} is not in {db_path}")
        # Every signal net of the instance goes, and the named pin's net even
        # when it is a clock net.
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial():
                continue
            if net.getSigType() == "CLOCK" and iterm.getMTerm().getName() != term_name:
                continue
            nets[net.getName()] = pin

    with open(report_in) as source:
        text = source.read()
    with open(report_out, "w") as sink:
        sink.write(text)
        for name, pin in sorted(nets.items()):
            sink.write(f"net:{name} (DRT-1231 on {pin})\n")
    print(f"eco_retry_nets: {len(set(pins))} pins without access point, {len(nets)} nets added to {report_out}")


if __name__ == "__main__":
    main()
