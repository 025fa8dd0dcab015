Run full-17: smaller clock-gate groups, clock-pin slew in the ECO
=================================================================

Run full-17 lays out the RTL of runs full-15 and full-16 (the issue-30
mends) after run full-16 missed sign-off's clock-pin slew at TT (80.3 ps
against 60 ps on 507 pins, all behind ICGx4 clock gates of 30 to 32
flops). Three flow changes:

- the clock step gives a clock gate's copies at most ``CTS_GATE_SINKS`` =
  24 flops, and the gate is an ICGx5, which has the ICGx4's clock-pin load;
  the leaf buffers keep 32 flops (commit 8ccbe0b);
- each ECO pass gives a leaf driver with a flop over ``ECO_CLOCK_SLEW_SS`` =
  68 ps at SS its SLVT twin and then a larger size, and the first pass's
  threshold-voltage step relaxes no leaf driver past that slew
  (``flow/clock_slew.tcl``, commit e793860);
- the ECO's last step puts repeaters on a net whose pin is still over the
  slew limit on an SLVT driver, and routes them (``flow/eco_slew.tcl``,
  commits 8eec853 and a277ad4).

It was ``make signoff`` in a clean clone of commit 8ccbe0b beside the lock
folder, with an empty build folder and an empty HOME, at the flow's thread
counts (8, and 14 for the routes), started at 16:20 on 26 December. The
ECO change was pulled into the clone during the clock routing, and the make
was stopped and started again as global route began (16:58), so that it
read the new Makefile; no stage before the ECO reads a changed file. The
last step's changes were pulled after it had stopped on the first of them,
and the make was started again from that step.

Why 24 flops and an ICGx5
-------------------------

A probe on run full-16's ECO database (OpenSTA with sign-off's TT
parasitics and TT Liberty; scripts not kept) read the worst flop clock pin
behind each clock gate. Behind ICGx4 gates it was at most 50.2 ps for 13 to
16 flops, 55.3 ps for 21 to 24 (18 gates) and 80.3 ps for 29 to 32 (344
gates, 102 of them over 55 ps). The BUFx6f leaf buffers drove 32 flops at
up to 45.4 ps, so they keep their limit. Within one size, the worst pin
varied by up to 22 ps about a fit to flop count and spread, so the count
alone does not bound it; the ECO step below takes the rest. The same probe
at SS read each flop clock pin's slew at 1.23 to 1.53 times its slew at TT
(10,882 pins over 40 ps at TT), which sets the ECO step's 68 ps at SS
(at most 55.3 ps at TT).

On run full-16's final database, with ICGx4 put at the head of the gate
chain for the trial, the ECO step resized 193 gates, legalization placed
them, and two stayed over (68.2 and 69.0 ps at SS, on ICGx8DC).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 16:21
     - 53,371 cells with the 24 macros, as in run full-16
   * - placement
     - 16:27
     - design area 34,954 um2 (58%), as in run full-16
   * - trees
     - 16:31
     - 938 gate copies added (1,125 gates in all, against 999 in full-16),
       as trial c1 of ``runs/clock-2.rst`` counted; 8,087 hold buffers
       (4.8% of the standard-cell area); clk_core skew 80.8 ps on the
       placement estimate
   * - clock routing
     - 16:58
     - clk_core 62.8 ps of skew, 263.0 ps latest; clk_fab 48.9 ps, clk_lnk
       45.5 ps; core-fab mean difference 22.4 ps
   * - global route and repair
     - 17:41
     - no overflow; 1,278,217 um of wire; 1,544 buffers in repair;
       +43.8 / +70.4 / +58.2 ps (core, fabric, link); design area 36,341
       um2 (61%)
   * - detailed route
     - 18:35
     - 49.4 min, 0 violations (43,774 at the first iteration)
   * - final database
     - 18:36
     - +1.4 ps at SS, hold -1.2 ps at FF; clk_core skew 75.3 ps, 296.4 ps
       latest
   * - ECO first pass
     - 19:09
     - clock cells swapped by threshold voltage (clk_core 162 to RVT, 606
       to LVT, 611 kept); one clock gate resized for clock-pin slew; 60 nets
       split for slew, 83 hold buffers, 265 cells in all; route 17.8 min, 0
       violations; +9.8 ps at SS, hold -4.3 ps at FF (15 endpoints)
   * - ECO second pass
     - 19:29
     - 13 drivers resized and 3 added for long-net slew, 96 hold buffers;
       route 15.7 min, 0 violations; +13.0 ps at SS, hold +4.8 ps at FF
   * - ECO third pass
     - 19:48
     - 5 cells; route 15.0 min, 0 violations; +13.0 ps at SS, hold +4.8 ps
       at FF; 3 pins over the slew limit at SS and FF
   * - ECO last step
     - 20:31
     - 4 threshold-voltage swaps, 4 repeaters; route 24.2 min, 0
       violations; no pin over the slew limit, +13.0 ps at SS, hold +4.8
       ps at FF
   * - views and own checks
     - 20:50
     - scan-shift simulation and its broken chain, clock-tree check, views

ECO passes
----------

The first pass's clock steps (``build/flow/eco1/eco.log``)::

    clock_vt: clk_core 162 to RVT, 606 to LVT, 611 kept; sinks from 239.9 to 296.3 ps; setup 12.8 ps, hold -1.0 ps
    clock_vt: clk_fab 10 to RVT, 29 to LVT, 26 kept; sinks from 237.2 to 265.5 ps; setup 12.8 ps, hold -0.6 ps
    clock_vt: clk_lnk 16 to RVT, 16 to LVT, 42 kept; sinks from 138.5 to 172.4 ps; setup 12.8 ps, hold -0.6 ps
    eco: clock slew u_packer.u_claim_gate.u_icg ICGx5_ASAP7_75t_SL to ICGx6p67DC_ASAP7_75t_SL, 58.0 ps at SS
    eco: 1 leaf drivers with a flop over 68 ps at SS; 0 given SLVT, 1 resized, 0 still over

With 24 flops a gate, one leaf driver was over 68 ps at SS on sign-off's
parasitics of the final database; the second and third passes
found none. The first pass's route left 33 pins over the flow's slew limit
at SS, mostly on nets of placement buffers that cross the packer macros,
and the second pass gave 13 of their drivers a BUFx24 and added 3 drivers.
Two nets stayed over after the third pass: ``net16294``, a BUFx24 at
(224.3, 107.9) um driving two loads 122 to 143 um west, routed about 370
um on M2 and M3 round the packer macros (753.9 ps at SS), and
``net16528`` (585.0 ps). No threshold voltage mends such a wire, and the
last step stopped there (``eco_slew: ERROR _50457_/A is over the slew limit
(753.94 ps) and its driver place16294 (BUFx24_ASAP7_75t_SL) has no faster
threshold voltage``). The step now puts repeaters on such a net and routes
them (``build/flow/eco/eco.rpt``)::

    threshold voltages swapped 4: place16294, place16294, place16528, place16528
    repeaters 4: slew_repeat_030088, slew_repeat_130089, slew_repeat_230090, slew_repeat_330091
    before, third pass extraction:
    ss setup 13.0 ps hold 25.4 ps slew violations 3
    ff setup 241.1 ps hold 8.1 ps slew violations 3
    after, repeaters routed and extracted:
    ss setup 13.0 ps hold 25.4 ps slew violations 0
    ff setup 249.8 ps hold 4.8 ps slew violations 0

Its route took 24.2 minutes for four cells, since the router runs its
first passes on the whole design. The two drivers keep the SLVT twins that
the swaps gave them before the repeaters were placed.

Clock-tree check
----------------

``make check-clock-tree`` on the ECO database (inside ``make signoff``)
passes every target:

=================================  =============  =============
figure                             full-16        full-17
=================================  =============  =============
clk_core skew / latest ps          75.6 / 311.8   72.8 / 311.6
clk_fab skew / latest ps           38.8 / 267.8   28.5 / 265.0
clk_lnk skew / latest ps           41.8 / 181.9   33.9 / 172.4
core-to-fab mean difference ps     30.0           30.8
macro offset, clk_core / clk_lnk   38.0 / 32.8    31.7 / 26.9
hold buffers                       8,032, 4.6%    8,269, 4.7%
SLVT cells                         1.2% (870)     1.4% (1,079)
standard cells, area               74,198,        74,502,
                                   12,699.4 um2   12,771.2 um2
=================================  =============  =============

The scan-shift simulation on the ECO database passes, and its deliberate
broken chain is caught.

Sign-off
--------

The views were committed as soon as ``make signoff`` had built them
(commit 23aeeb7), with the clock-slew and ``record`` rows taken out of
``signoff/pending``: a probe on sign-off's TT parasitics of the ECO
database (the same OpenSTA probe as for run full-16, on the parasitics of
a ``signoff run --only clocks`` that was stopped once they were written)
read the worst flop clock pin at 49.4 ps against 60
(``u_cfg.g_queue[1].stored[9]/CLK``, behind an ICGx5 with 24 flops).
``signoff run signoff/hxe.toml --record -j 7`` ran at that commit (20:46 to
21:21, ``build/signoff-runs/record17``); the sign-off step of ``make
signoff`` was stopped as it began, to give the record run the cores. It
ends::

    PASS  electrical   13 of 13 items passed, 372 s
    PASS  slack        36 of 36 items passed, 380 s
    PASS  power        5 of 5 items passed, 842 s
    PASS  ir           2 of 2 items passed, 1205 s
    PASS  clocks       22 of 22 items passed, 1530 s
    PASS  rtl          7 of 7 items passed, 1691 s
    FAIL  routing      4 of 15 items passed, 1797 s
            fail rules/Corner_Spacing/M3: 4533 in .../record17/routing/violations.txt: ...
            fail rules/Min_Area/M2: 20866 in .../record17/routing/violations.txt: ...
    FAIL  drc          2 of 7 items passed, 1951 s
            fail gds/wires: 34 wires, vias or pins of the database are missing from the GDS: ...
            fail rule/V1.M2.EN.2: 23364 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs          6 of 7 items passed, 292 s
            fail gds/wires: 34 wires, vias or pins of the database are missing from the GDS: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    SIGNOFF FAIL hxe (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, levels, record

Every other check passes, clock-pin slew at TT in both modes among them:
lock, rebuilt, size, structure, placement, design, grid, crossings,
coverage, equiv, bench, electrical, parasitics, corners, slack, power,
macros, ir, exceptions, constrained, clocks, sdc, gatesim, rtl, mutants,
goals and faults. Its figures: setup +12.98 ps and hold +1.17 ps, the worst
over corners and modes; standard-cell power 20.499 mW against the goal of
21.4 (full-16: 20.075); total power 132.79 mW; IR drop 9.9 mV on VDD
(1.41%) and 8.2 mV on VSS; 53,347 cells in sign-off's synthesis count. The
figures that it wrote to ``runs/signoff.csv`` were not committed, since the
run failed. The eleven routing items and the four DRC rules are each in
``signoff/pending`` with their counts.

The routing misses
~~~~~~~~~~~~~~~~~~

The router reported no violation in any pass or in the last step, and
sign-off's routing check passed on run full-16's ECO database, whose last
step changed no wire. The last step of this run wrote its database and DEF
after ``extract_and_annotate``, where the ECO passes write theirs before it
(``flow/eco_route.tcl``). Sign-off's note names the cause: the extractor
drops every wire's patches. A probe on the third pass's routed database
(``extract_parasitics`` with the flow's rules, each routed net's wire
length and entry count read before and after it) found all 77,876 routed
wires changed, for example ``_00001_`` from 282 to 132 in length and from
127 to 23 entries. The step now writes the routed database and DEF before
the extraction and takes its outputs from them (commit 4d16587). ``make
eco`` ran the step again at that commit in the run's build folder (21:21
to 21:51; route 25.7 min, 0 violations; ``build/flow/eco/eco.rpt`` as
above: no pin over the slew limit, +13.0 ps at SS, hold +4.8 ps at FF).
The same probe read its wires against the third pass's: 12 of the 77,876
routed nets differ (the two cut nets and ten that the router moved beside
them), where the database that sign-off failed differed on all 77,876.
``signoff run signoff/hxe.toml --only routing -j 12`` on this database
(21:53 to 21:59, ``build/signoff-runs/route17b``) ends ``PASS  routing  5
of 5 items passed``, and ``--only lvs`` (22:00 to 22:03,
``build/signoff-runs/lvs17b``) ``PASS  lvs  7 of 7 items passed``, with no
wire missing from the GDS, so the routing and LVS rows are out of
``signoff/pending``. The views, the clock-tree check, DRC and the record
run have not been run on this database, and the DRC rows stand. ``make ci`` in a fresh clone of commit
798747c, with an empty HOME and build folder, passed every step (21:24 to
21:41).

Layout
------

.. figure:: full-17-units.png

   The ECO database of run full-17 as the record run read it
   (``flow/unit_cells.py`` and ``flow/unit_image.py``, reduced to 640
   pixels and 64 colours with ImageMagick): macros by memory, standard
   cells by unit.
