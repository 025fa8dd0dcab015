Third full run: one make signoff from a clean checkout
======================================================

Run full-2 reached the GDS and a complete sign-off report only over four
starts of ``make signoff`` in one clone (`Second full run <full-2.rst>`_).
Run full-3 is the single uninterrupted one: a fresh clone of commit 5a69cb3,
no build folder, an empty ``HOME``, started at 10:33 with
``make signoff JOBS=8`` (eight threads for every OpenROAD stage, 14 for
detailed route alone, eight jobs for ``signoff``). It ended at 11:57 with
exit status 0, 84 min 11 s of wall time.

Stages
------

Times from the stage logs' last writes:

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Took
   * - synthesis to detailed placement
     - 10:38:46
     - 5 min 37 s
   * - clock trees and repair
     - 10:42:42
     - 3 min 56 s
   * - global route and repair
     - 11:10:31
     - 27 min 49 s
   * - detailed route
     - 11:30:59
     - 20 min 28 s
   * - final stage, GDS (KLayout)
     - 11:32:45
     - 1 min 46 s
   * - four-state check and its fault, scan shift and its fault, clock check
     - 11:36:50
     - 4 min 5 s
   * - ``signoff run signoff/hxe.toml`` in full
     - 11:57:13
     - 20 min 23 s

The result is the same as full-2's to the last digit: 1,096,083.873 um of
wire, 901,684 vias, 0 router violations, 68,569 placed cells, 134.2 mW, the
same slacks below. At fixed thread counts the flow repeats exactly, so
full-2's diagnoses (`Second full run <full-2.rst>`_) hold for this database.

Sign-off
--------

The tool's summary lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  placement    4 of 4 items passed, 26 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  crossings    7 of 7 items passed, 79 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  lvs          7 of 7 items passed, 194 s
    PASS  parasitics   3 of 3 items passed, 204 s
    OPEN  electrical   7 of 13 items passed, 204 s
    PASS  corners      11 of 11 items passed, 205 s
    OPEN  slack        29 of 36 items passed, 206 s
    PASS  bench        17 of 17 items passed, 360 s
    PASS  rtl          7 of 7 items passed, 361 s
    PASS  power        5 of 5 items passed, 384 s
    PASS  routing      5 of 5 items passed, 620 s
    PASS  ir           2 of 2 items passed, 726 s
    PASS  macros       19 of 19 items passed, 742 s
    PASS  gatesim      24 of 24 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 1086 s
    OPEN  clocks       19 of 22 items passed, 1086 s
    PASS  constrained  19 of 19 items passed, 1086 s
    PASS  sdc          24 of 24 items passed, 1087 s
    PASS  drc          3 of 3 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN hxe (not signed off): 26 passed; open: slack, clocks, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

Figures from its report: setup slack in ``func`` -185.8 / +63.6 / +133.5 ps
(SS / TT / FF), in ``shift`` +6,822 / +7,068 / +7,207 ps; hold -155.7 /
-171.8 / -184.0 ps in both modes; clock latency 373.6 ps, clock skew 281.4
ps, port-register skew 193.8 ps, clock-pin slew 59.5 ps; IR drop 1.47%
(10.3 mV); lines 99.8%, branches 99.6%, mutants 86.7% (control 95.0%).
Every open item is a row of ``signoff/pending``, unchanged from full-2.

Own checks in the same run::

    FOURSTATE PASS: 15373 samples of 9 control outputs, none unknown
    FOURSTATE-FAULT PASS: the check caught fab_out_last without reset
    check-clock-tree-bad: PASS every broken target was caught
    SCAN-SHIFT PASS
    check_clock_tree: FAIL clk_core skew with macro clock pins, ps: 317.8 (at most 80)
    check_clock_tree: FAIL clk_core insertion, ps: 625.0 (at most 350)
    check_clock_tree: FAIL clk_fab skew with macro clock pins, ps: 106.4 (at most 80)
    check_clock_tree: FAIL clk_fab insertion, ps: 438.8 (at most 350)
    check_clock_tree: PASS clk_lnk skew with macro clock pins, ps: 50.4 (at most 80)
    check_clock_tree: PASS clk_lnk insertion, ps: 197.5 (at most 350)
    check_clock_tree: PASS clk_core to clk_fab mean insertion difference, ps: 34.2 (at most 40)
    check_clock_tree: PASS hold-buffer share of standard-cell area, %: 2.0 (under 10)
    check_clock_tree: PASS SLVT share of standard cells, %: 0.0 (at most 25)
    check_clock_tree: PASS clock-net drivers without extracted parasitics: 0.0 (none)

The clock check's failure does not stop ``make signoff`` (its recipe line
is marked to go on), so that the sign-off run follows; its misses are the
pending rows ``clock_skew`` and ``clock_insertion``.

What this run settles and what it leaves
----------------------------------------

It is the run that the first full pass asked for: one ``make signoff`` from a
clean checkout reached the GDS and a complete sign-off report in both modes,
with every miss listed with its figure. It changes no design figure; the
misses and their causes are full-2's.
