"""Wire length of the clock nets in two routed databases.

Usage: openroad -python -exit clock_wire_length.py FIRST.odb SECOND.odb NAMES

NAMES lists the clock nets, one per line, as the clock-routing stage writes
them (build/flow/clockroute/clock.spef.names). Prints each database's total
and how many nets kept their length.
"""
import sys

import odb


def lengths(path, names):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    found = {}
    for name in names:
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        if net is None or net.getWire() is None:
            sys.exit(f"clock_wire_length: ERROR no routed net {name} in {path}")
        found[name] = net.getWire().getLength() / block.getDbUnitsPerMicron()
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    with open(sys.argv[3]) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        sys.exit(f"clock_wire_length: ERROR no names in {sys.argv[3]}")
    first = lengths(sys.argv[1], names)
    second = lengths(sys.argv[2], names)
    for path, found in ((sys.argv[1], first), (sys.argv[2], second)):
        print(f"{path}: {len(found)} clock nets, {sum(found.values()):.1f} um")
    same = sum(1 for name in names if abs(second[name] - first[name]) < 1e-6)
    longer = sum(1 for name in names if second[name] > 1.02 * first[name])
    shorter = sum(1 for name in names if second[name] < 0.98 * first[name])
    print(f"same length {same}, longer by over 2% {longer}, shorter by over 2% {shorter}")


if __name__ == "__main__":
    main()
