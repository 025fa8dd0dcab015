Run full-14: the ECO passes again, with the clock trees' threshold voltages balanced
===================================================================================

Run full-14 lays out the same RTL as run full-13 (commit 688afd9) and keeps
its stages up to the final database: a clean clone at commit d33bf73 was
given a copy of full-13's build folder (stages, stamps and sign-off's
parasitics of the final database), and ``make eco`` ran again only the ECO
passes, whose inputs changed (``flow/eco.tcl``, ``flow/eco_route.tcl``,
``flow/clock_vt.tcl``, ``flow/config.mk``). Every stage before them read
the same inputs, so their stamps held. It ran at the flow's thread counts
(14 for the routes), from 20:59 on 25 December, with an empty HOME.

What the first pass does now, ahead of its repairs:

- Each clock-tree cell, from the root down, takes the slowest of RVT and LVT
  that keeps every flop below it no later than its clock's latest flop, every
  macro clock pin 25 ps ahead of that, and each sink's setup slack on the
  paths that it launches at 10 ps or more and its hold slack on those that it
  captures at -10 ps or more (``flow/clock_vt.tcl``). A clock gate's own
  enable slacks are checked after its swap. The RVT and LVT cells have the
  SLVT cells' layout but for the threshold-voltage layers, so the clock wires
  stay.
- An input whose net drives more than one pin, or a pin that is not a
  buffer's, gets a BUFx4f beside its pin. On this database that is
  ``scan_mode`` alone, which drove its four loads through the port's own wire.
- A cell that only changed its threshold voltage counts as unchanged for
  legalization and routing.

Trials before the run
---------------------

``flow/clock_vt.tcl`` was run on its own on full-13's final database with
sign-off's parasitics (4 threads, 3 to 4 minutes a trial):

======================================  =============  =======  =======  ============
macro ahead, setup floor, hold floor    clk_core skew  setup    hold     macro offset
======================================  =============  =======  =======  ============
before the step                         89.2 ps        +27.0    -7.3     27.5 ps
30 ps, 15 ps, 0 ps                      78.7 ps        +15.0    -5.1     29.8 ps
25 ps, 10 ps, -10 ps                    69.1 ps        +17.5    -3.0     29.2 ps
25 ps, 10 ps, -10 ps, ceiling +25 ps    91.3 ps        +17.6    -3.0     not read
======================================  =============  =======  =======  ============

The first trial judged each swap by a full timing update and was stopped
after 15 minutes in clk_core; the guard per sink replaced it. A trial without
the clock gates' own enable checks lost setup to 8.7 ps against a floor of
15 ps: an RVT or LVT gate has longer setup and hold times on its enable. With
the ceiling raised by 25 ps, the upper levels took the room and fewer cells
were swapped (729 in clk_core against 915), so the ceiling stays at the
latest flop. ``make power-estimate`` with the second setting's swaps on
full-13's ECO database read 21.20 mW of standard-cell power against 21.83 mW
without them (sign-off read 21.95 mW on that database), which decided the
setting (``ECO_CLOCK_*`` in ``flow/config.mk``).

ECO passes
----------

The first pass's clock step (``build/flow/eco1/eco.log``)::

    clock_vt: clk_core 1733 tree cells, 146 to RVT, 769 to LVT, 818 kept; sinks from 237.6 to 306.7 ps; setup 13.5 ps, hold -7.3 ps
    clock_vt: clk_fab 70 tree cells, 11 to RVT, 27 to LVT, 32 kept; sinks from 263.9 to 287.1 ps; setup 17.5 ps, hold -3.0 ps
    clock_vt: clk_lnk 88 tree cells, 12 to RVT, 38 to LVT, 38 kept; sinks from 139.7 to 174.5 ps; setup 17.5 ps, hold -3.0 ps
    eco: input scan_mode, 4 loads, buffered at (104.7, 214.0) um

(The log's sink counts, 19,225 for clk_core, include the 1,201 clock gates
that stand among their drivers' sinks for their enables' hold.) The pass
then split 54 nets for slew and added 51 hold buffers, 254 cells in all.
Its split step still named ``scan_mode`` as a port-driven net with a slow
load, on the parasitics of the port's old wire, which the new buffer's
input no longer has once routed. Its route stopped with DRT-1231 on the same
three scan pins as in run full-13 and routed clean in its fourth session::

    cells added 254 (hold buffers 51), removed 0, resized 0, threshold voltages swapped 0, moved 0
    nets rerouted 458 (201 changed, 3 for DRT-1231 in 3 restarts, 254 new)
    detailed route 57.2 min, 0 violations
    before, sign-off parasitics:
    ss setup 27.0 ps hold 12.0 ps failing hold endpoints 0 slew violations 51
    ff setup 248.1 ps hold -7.3 ps failing hold endpoints 13 slew violations 22
    after, flow extraction:
    ss setup 22.1 ps hold 26.1 ps failing hold endpoints 0 slew violations 0
    ff setup 234.6 ps hold 4.2 ps failing hold endpoints 0 slew violations 0

(The report's swap count compares the databases from after the clock step,
so the step's own swaps are in the lines above it.) The second pass gave one
net a BUFx24 driver (6 cells, route 13.7 min), and the third added one cell
(route 12.9 min); both ended with the first pass's figures. The ECO stage
ended at 22:43.

Clock-tree check
----------------

``make check-clock-tree`` on the ECO database (inside ``make signoff``)
passes every target:

=================================  =============  =============
figure                             full-13        full-14
=================================  =============  =============
clk_core skew / latest ps          90.0 / 307.3   69.3 / 306.6
clk_fab skew / latest ps           51.2 / 286.4   23.1 / 286.2
clk_lnk skew / latest ps           53.9 / 174.6   34.8 / 174.5
core-to-fab mean difference ps     6.9            6.1
macro offset, clk_core / clk_lnk   27.4 / 36.2    29.2 / 28.2
hold buffers                       8,762, 5.0%    8,735, 5.0%
SLVT cells                         3.0%           1.7% (1,274)
standard cells, area               74,757         74,730, 12,757.2 um2
=================================  =============  =============

The scan-shift simulation on the ECO database passes, and its deliberate
broken chain is caught. Its first start stopped at once: the RVT ICGx4 had
no model under ``tb/cells`` (commit 693f8ee adds it). Commit fe42996
instead writes the model of a clock gate from its Liberty kind where no
hand model exists (the locked hand models of the LVT and SLVT ICGx4 stay,
commit 95f7104); with it, the simulation on this ECO database passes on
every chain and catches the broken chain 5 (32 mismatches, all in that
chain), run by ``scripts/scan_shift.py`` outside ``make signoff``.

Sign-off
--------

``make signoff`` in the clone (views, ``make check-views`` and
``check-views-bad`` pass, then ``signoff run signoff/hxe.toml`` into
``build/signoff-runs/full``, 23:01 to 23:28) ends::

    FAIL  rebuilt      2 of 10 items passed, 4 s
    PASS  electrical   13 of 13 items passed, 250 s
    PASS  slack        36 of 36 items passed, 258 s
    PASS  power        5 of 5 items passed, 735 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL hxe (not signed off): 29 passed; failed: rebuilt; open: record; not applicable: frozen, antenna, levels

``rebuilt`` failed because the committed views were still run full-13's;
the views were then committed (``make update-views``, commit bf5b40c).
Every other check passes: slack, electrical, routing, DRC, LVS, IR drop,
power and the goals, gate-level simulation, equivalence, the bench,
coverage, mutants, faults and the SDC checks. Slack in ``func`` (ps):

=========  ===============  ===============  ===============
run        SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
full-13    +29.5 / +32.7    +195.1 / +19.8   +247.6 / +9.0
full-14    +22.1 / +27.2    +183.0 / +14.9   +244.5 / +8.1
=========  ===============  ===============  ===============

(The SS setup path runs from ``beat_sop`` to a clock-gate copy's enable in
``u_cfg``. In ``shift`` the least hold slack is +6.8 ps at FF, ``rst_fab_n``
into its synchronizer, and setup has +668.5 ps at SS.) No pin is over the slew
limit in either mode at any corner (worst 0.268 ns at SS, a clock gate's
SE pin); ``scan_mode``'s loads no longer appear. IR drop is 1.34% on VDD
and 1.17% on VSS.

Standard-cell power is 21.32 mW against the goal of 21.4 mW (total 133.6
mW), with the activity of the workload run up to the end of release 1.0's
sequence. By cell class (``make power-breakdown`` in the clone after
``make signoff``, ``runs/power-full-14.rst``), in mW:

=========================== ========= =========
cell class                  full-13   full-14
=========================== ========= =========
tree buffers, level 1       3.572     3.387
tree buffers, leaf          1.594     1.476
tree buffers, level 2       0.974     0.823
tree buffers, above         0.421     0.388
clock-gate copies           1.758     1.620
flops behind a gate         3.591     3.591
flops without a gate        3.107     3.102
repair buffers              3.900     3.900
hold buffers                0.443     0.438
logic                       2.592     2.592
standard cells              21.95     21.32
=========================== ========= =========

The 0.63 mW come from the tree cells' internal power (and a little of their
input capacitance); everything else is unchanged within 0.01 mW.

Record
------

With the views committed and the ``record`` row removed, ``signoff run
signoff/hxe.toml -j 8 --record --out build/signoff-runs/record14`` in the
clone at commit bceb753 (23:40 to 00:11, empty HOME) ends::

    SIGNOFF PASS hxe: 30 passed; not applicable: frozen, antenna, levels, record

and writes ``runs/signoff.csv`` with this run's figures (setup 0.022135 ns,
hold 0.006813 ns, power 133.6 mW, standard-cell power 21.316 mW, 164
excepted endpoints, 12,757.2 um2 of standard cells). ``rebuilt`` passes 10
of 10 on the committed views.

Layout
------

.. figure:: full-14-units.png

   The ECO database of run full-14 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, reduced to 640 pixels and 64 colours with
   ImageMagick): macros by memory, standard cells by unit.

Not checked
-----------

- The stages up to the final database are run full-13's, copied; they were
  not run again from an empty folder under this commit. Their inputs are
  unchanged (the stamps compare content), so ``make`` in an empty folder
  repeats them, but that was not run.
- The per-sink guard does not count gains or paths whose two ends move
  together, so it swaps fewer cells than a full timing update would allow;
  how many was not measured.
