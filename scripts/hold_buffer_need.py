"""How many hold buffers a routed design could lose with hold still met.

Usage: hold_buffer_need.py HOLD_TSV [MARGIN_PS ...]

HOLD_TSV is scripts/hold_buffer_slack.tcl's table. Buffers that share their
worst hold slack are taken as one chain on one path; a chain can lose its
fastest buffers while the slack stays above the margin. This is an estimate:
it ignores the wire that a removed buffer leaves, and paths that share only
part of a chain.
"""
import sys
from collections import defaultdict


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    chains = defaultdict(list)
    count = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            try:
                hold, delay = float(fields[2]), float(fields[4])
            except (IndexError, ValueError):
                sys.exit(f"hold_buffer_need: ERROR unparsed line: {line!r}")
            chains[round(hold, 3)].append(delay)
            count += 1
    if not count:
        sys.exit(f"hold_buffer_need: ERROR no buffers in {sys.argv[1]}")
    for margin in [float(value) for value in sys.argv[2:]] or [0.0]:
        removable = 0
        for hold, delays in chains.items():
            room = hold - margin
            for delay in sorted(delays):
                if room - delay < 0:
                    break
                room -= delay
                removable += 1
        print(f"margin {margin:g} ps: {removable} of {count} hold buffers removable ({len(chains)} chains)")


if __name__ == "__main__":
    main()
