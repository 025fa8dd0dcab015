#!/usr/bin/env python3
"""Checks the clock tree and cell figures of a routed database.

Reads the "key value" lines that scripts/clock_figures.tcl writes and holds
them to the targets of the specification (Clock tree and hold):

- skew of each clock, flop and macro clock pins together, at most 80 ps;
- insertion of each clock (latest arrival at any of its sinks) at most 350 ps;
- clk_core and clk_fab mean flop insertion within 40 ps of each other;
- hold buffers under 10% of the standard-cell area;
- SLVT cells at most 25% of the standard cells;
- every clock net annotated with extracted parasitics (figures read on a
  design whose clock wires have no load are worthless: run full-2).

Lines that start with # are comments. Every item prints PASS or FAIL. A missing key, a line that does not parse,
a clock without flops or a figure that is not a number is a FAIL, never a
pass. Exits 1 on any FAIL.

With --pending, a target miss whose key (clock_tree:ITEM, ITEM as printed in
brackets) has a row in that file is printed as listed and does not fail the
check. A missing or unparsed figure can't be listed, and a row under which
nothing fails is itself a FAIL.
"""
import argparse
import sys

CLOCKS = ("clk_core", "clk_fab", "clk_lnk")


def read_figures(path, failures):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return figures
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        parts = line.split()
        if len(parts) != 2:
            failures.append(f"{path}:{number}: line not understood: {line!r}")
            continue
        figures[parts[0]] = parts[1]
    return figures


def read_pending(path, failures):
    listed = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"cannot read {path}: {error}")
        return listed
    for line in lines:
        parts = line.split(None, 1)
        if parts and parts[0].startswith("clock_tree:"):
            listed[parts[0][len("clock_tree:"):]] = parts[1].strip() if len(parts) > 1 else ""
    return listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("figures")
    parser.add_argument("--skew-ps", type=float, default=80.0)
    parser.add_argument("--insertion-ps", type=float, default=350.0)
    parser.add_argument("--core-fab-ps", type=float, default=40.0)
    parser.add_argument("--hold-share-pct", type=float, default=10.0)
    parser.add_argument("--slvt-share-pct", type=float, default=25.0)
    parser.add_argument("--pending", help="pending list whose clock_tree: rows name accepted misses")
    args = parser.parse_args()

    failures = []
    figures = read_figures(args.figures, failures)
    listed = read_pending(args.pending, failures) if args.pending else {}
    results = []

    def number(key):
        if key not in figures:
            failures.append(f"figure {key} missing")
            return None
        try:
            return float(figures[key])
        except ValueError:
            failures.append(f"figure {key} is not a number: {figures[key]!r}")
            return None

    def judge(item, name, value, passed, limit):
        if value is None:
            results.append(("FAIL", item, name, "no figure"))
        elif passed:
            results.append(("PASS", item, name, f"{value:.1f} ({limit})"))
        elif item in listed:
            results.append(("LISTED", item, name, f"{value:.1f} ({limit}), pending: {listed[item]}"))
        else:
            results.append(("FAIL", item, name, f"{value:.1f} ({limit})"))

    for clock in CLOCKS:
        flops = number(f"{clock}_flops")
        if flops is not None and flops < 1:
            failures.append(f"{clock} has no flops")
        skew = number(f"{clock}_skew_ps")
        judge(f"{clock}_skew", f"{clock} skew with macro clock pins, ps", skew,
              skew is not None and skew <= args.skew_ps, f"at most {args.skew_ps:g}")
        insertion = number(f"{clock}_insertion_max_ps")
        judge(f"{clock}_insertion", f"{clock} insertion, ps", insertion,
              insertion is not None and insertion <= args.insertion_ps, f"at most {args.insertion_ps:g}")

    core = number("clk_core_flop_mean_ps")
    fab = number("clk_fab_flop_mean_ps")
    difference = None if core is None or fab is None else abs(core - fab)
    judge("core_fab_match", "clk_core to clk_fab mean insertion difference, ps", difference,
          difference is not None and difference <= args.core_fab_ps, f"at most {args.core_fab_ps:g}")

    area = number("standard_cell_area_um2")
    hold = number("hold_buffer_area_um2")
    share = None if not area or hold is None else 100.0 * hold / area
    judge("hold_buffer_share", "hold-buffer share of standard-cell area, %", share,
          share is not None and share < args.hold_share_pct, f"under {args.hold_share_pct:g}")

    cells = number("standard_cells")
    slvt = number("slvt_cells")
    share = None if not cells or slvt is None else 100.0 * slvt / cells
    judge("slvt_share", "SLVT share of standard cells, %", share,
          share is not None and share <= args.slvt_share_pct, f"at most {args.slvt_share_pct:g}")

    unannotated = number("unannotated_clock_drivers")
    judge("clock_parasitics", "clock-net drivers without extracted parasitics", unannotated,
          unannotated is not None and unannotated == 0, "none")

    missed = {item for verdict, item, _, _ in results if verdict in ("FAIL", "LISTED")}
    for item in listed:
        if item not in missed:
            failures.append(f"pending row clock_tree:{item} lists no miss")
    for verdict, item, name, detail in results:
        print(f"check_clock_tree: {verdict} {name} [{item}]: {detail}")
    for failure in failures:
        print(f"check_clock_tree: FAIL {failure}")
    failed = failures or any(verdict == "FAIL" for verdict, _, _, _ in results)
    print(f"check_clock_tree: {'FAIL' if failed else 'PASS'} {args.figures}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
