Run full-16: names kept per array element, fewer clock-gate copies
===================================================================

Run full-16 lays out the RTL of run full-15 (the issue-30 mends) with two
flow changes: synthesis maps each array of registers word by word, so that
every flip-flop keeps its RTL element's name (commit 954a1ec), and the
clock step cuts a clock gate's group into the fewest pieces that the pin
limit allows, at 32 pins a leaf (commit 495443d, ``runs/clock-2.rst``).
It was ``make signoff`` in a clean clone of commit 495443d beside the lock
folder, with an empty build folder and an empty HOME, at the flow's thread
counts (8, and 14 for the routes), started at 10:30 on 26 December. No flow
input changed after the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 10:31
     - 53,371 cells with the 24 macros, 19,619 flip-flops, 8,889.7 um2 of
       standard cells; same core and die as before
   * - placement
     - 10:37
     - +2.6 ps at SS with ideal clocks; design area 34,954 um2 (58%)
   * - trees
     - 10:41
     - 812 gate copies added (999 gates in all, against 1,384 in
       full-15); 7,983 hold buffers (4.7% of the standard-cell area);
       +5.7 / +5.3 / +48.3 ps (core, fabric, link) after repair
   * - clock routing
     - 11:03
     - clk_core 73.8 ps of skew, 269.7 ps latest; clk_fab 53.5 ps,
       clk_lnk 54.1 ps; core-fab mean difference 20.7 ps
   * - global route and repair
     - 11:45
     - no overflow; 1,282,304 um of wire; 1,617 buffers in repair;
       +40.7 / +52.4 / +44.5 ps; design area 36,285 um2 (61%)
   * - detailed route
     - 12:47
     - 57.7 min, 0 violations (42,496 at the first iteration)
   * - final database
     - 12:49
     - -31.6 ps at SS (4 endpoints), hold -1.3 ps at FF; clk_core skew
       92.4 ps, 312.2 ps latest
   * - ECO first pass
     - 13:18
     - clock cells swapped by threshold voltage (clk_core 210 to RVT, 495
       to LVT), 57 nets split for slew, 49 hold buffers, 248 cells in all;
       route 16.2 min in one session, 0 violations; -3.6 ps at SS, hold
       +1.5 ps at FF
   * - ECO second pass
     - 13:36
     - 4 cells; route 13.6 min, 0 violations; +11.0 ps at SS, hold +5.5 ps
       at FF
   * - ECO third pass
     - 13:53
     - 1 cell; route 13.6 min, 0 violations; +11.0 ps at SS, hold +5.5 ps
       at FF
   * - views and own checks
     - 14:10
     - scan-shift simulation, clock-tree check, views

Synthesis and the trees
-----------------------

Synthesis now maps each array of registers to flip-flops word by word
before generic synthesis, so every flip-flop keeps its RTL element's name
(peer 4 of the packer's ``flush_left`` is ``u_packer.flush_left[4][0..6]``,
where run full-15's netlist had ``flush_left[1][0..6]``). The netlist has 29 cells and 14 flip-flops fewer
than run full-15's, and gives the same outline.

The clock step cut the 187 RTL clock gates' groups into 999 gates, 812 of
them copies, against 1,384 in run full-15: a group with more than 32 pins
is cut into the fewest pieces that the limit allows, and one that is only
too wide is halved (``flow/clone_gates.tcl``). The figures after the trees
equal trial c3 of ``runs/clock-2.rst``, which ran the same step on the same
placement. The tree added 7,983 hold buffers, against 9,097 in run full-15.

Detailed route and the final database
--------------------------------------

Detailed route took 57.7 minutes against 91 in run full-15, from 42,496
violations at the first iteration to none. The final database reads
-31.6 ps of setup at SS on four endpoints, against +3.6 ps in run full-15.
The worst path runs from ``u_tracker.queue_head[0]`` through a 59-load
buffer to ``u_packer.claim_row[282]`` (launch clock 282.7 ps, capture
224.6 ps). clk_core skew is 92.4 ps, against 77.8 ps in run full-15. The
three others below zero are the halo slot-gate enables, -4.4 ps and up.

ECO passes
----------

The first pass's clock step (``build/flow/eco1/eco.log``)::

    clock_vt: clk_core 210 to RVT, 495 to LVT, 544 kept; sinks from 236.9 to 311.7 ps; setup -7.9 ps, hold 0.5 ps
    clock_vt: clk_fab 20 to RVT, 20 to LVT, 26 kept; sinks from 228.9 to 268.0 ps; setup -7.9 ps, hold -2.6 ps
    clock_vt: clk_lnk 18 to RVT, 15 to LVT, 34 kept; sinks from 140.1 to 181.9 ps; setup -7.9 ps, hold -2.6 ps
    eco: input scan_mode, 7 loads, buffered at (104.7, 214.0) um

The pass then split 57 nets for slew and added 49 hold buffers::

    cells added 248 (hold buffers 49), removed 0, resized 1, threshold voltages swapped 2, moved 1
    nets rerouted 432 (184 changed, 0 for DRT-1231 in 0 restarts, 248 new)
    detailed route 16.2 min, 0 violations
    before, sign-off parasitics:
    ss setup -31.6 ps hold 17.6 ps failing hold endpoints 0 slew violations 27
    ff setup 231.7 ps hold 0.4 ps failing hold endpoints 0 slew violations 10
    after, flow extraction:
    ss setup -3.6 ps hold 23.0 ps failing hold endpoints 0 slew violations 1
    ff setup 238.5 ps hold 1.5 ps failing hold endpoints 0 slew violations 0

After the first pass the worst setup paths ran from
``u_fab_if.phase_sample`` through one of the pass's slew splits (a BUFx4f
with 31 loads, 155.9 ps of slew) to the tracker's entry gates (-3.6 and
-2.2 ps). The second pass added four cells and took setup to +11.0 ps at
SS, with hold +5.5 ps at FF by the flow's extraction; the third added one.
Each route ran in one session. By the flow's extraction one pin at SS stays
over the flow's slew limit after the third pass; the flow's report does not
name it. The ECO stage ended at 13:53, 3 hours 23 minutes after the start,
against 4 hours 35 minutes in run full-15.

Clock-tree check
----------------

``make check-clock-tree`` on the ECO database (inside ``make signoff``)
passes every target:

=================================  =============  =============
figure                             full-15        full-16
=================================  =============  =============
clk_core skew / latest ps          56.9 / 299.2   75.6 / 311.8
clk_fab skew / latest ps           25.4 / 279.4   38.8 / 267.8
clk_lnk skew / latest ps           33.4 / 169.7   41.8 / 181.9
core-to-fab mean difference ps     10.7           30.0
macro offset, clk_core / clk_lnk   26.6 / 26.2    38.0 / 32.8
hold buffers                       9,150, 5.2%    8,032, 4.6%
SLVT cells                         2.0% (1,503)   1.2% (870)
standard cells, area               75,928,        74,198,
                                   12,920.4 um2   12,699.4 um2
=================================  =============  =============

Skew rises with the fewer, larger clock-gate groups: clk_core from 56.9 to
75.6 ps, 4.4 ps inside the limit of 80, and the core-to-fab difference from
10.7 to 30.0 ps, inside 40. The macro clock pins' mean offset is 38.0 ps in
clk_core, above the planned 30 to 35 ps, and 32.8 ps in clk_lnk. The
scan-shift simulation on the ECO database passes, and its deliberate broken
chain is caught.

Sign-off
--------

``make signoff`` ran its own checks and the views. The views were committed
as soon as they were built (commit ec8111d), with the rows for ``rtl``, the
power goal and ``record`` taken out of ``signoff/pending``, and
``signoff run signoff/hxe.toml --record`` started at that commit (-j 7,
14:10 to 14:45, ``build/signoff-runs/record16``). The sign-off step of
``make signoff`` was stopped at 14:34, once the record run had read the
same database, to give the record run the cores. The record run ends::

    FAIL  electrical   11 of 13 items passed, 256 s
            fail slew/func/SS: 1 pins over; worst _80022_/Y 0.3307 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst _80022_/Y 0.3307 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 264 s
    PASS  rtl          7 of 7 items passed, 950 s
    FAIL  clocks       20 of 22 items passed, 1416 s
            fail slew/func/TT: 80.285 ps (at most 60), u_tracker.g_queue[1].stored[292]/CLK; 507 of 19619 pins over
            fail slew/shift/TT: 80.285 ps (at most 60), u_tracker.g_queue[1].stored[292]/CLK; 507 of 19619 pins over
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 172 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hxe (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, levels, record

Every other check passes: lock, rebuilt (the ten views), placement, size,
structure, design, grid, crossings, equiv, parasitics, corners, lvs,
coverage, bench, routing, power, exceptions, constrained, sdc, macros, ir,
gatesim, drc and mutants. The ``rtl`` check now pairs every register by its
own name and proves all compare points but 20 (``u_cfg.report_entry``
bits, 20,000 random cycles). The figures that the record run wrote were not
committed, because the run failed. Slack (ps):

=========  ===============  ===============  ===============
run        SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
full-14    +22.1 / +27.2    +183.0 / +14.9   +244.5 / +8.1
full-15    +12.2 / +26.2    +154.1 / +18.9   +225.7 / +8.2
full-16    +11.0 / +24.0    +159.3 / +16.6   +230.0 / +8.0
=========  ===============  ===============  ===============

Hold at FF is +8.0 ps in ``shift`` too, and setup in ``shift`` +659.0 ps at
SS. IR drop is 1.48% (10.4 mV), total power 132.37 mW, of which the macros
take 112.30 mW. Standard-cell power is 20.075 mW against the goal of 21.4
mW and 22.007 mW in run full-15: 1.93 mW less. The clock group alone was
2.1 mW lower in clock trial 2's probe. On the final database, before the
ECO's threshold-voltage step, ``signoff run -D layout=final --only power``
read 20.61 mW (``build/signoff-runs/power-final``).

The slew miss at SS
~~~~~~~~~~~~~~~~~~~

``_80022_`` is a BUFx2 (RVT) at (180.5, 213.8) um that drives the output
``fab_out_tag[6]``, whose pin is on the east edge at (284, 69) um: 34.3 fF
of wire and 6 fF of port load. Its input is a tie-low cell: the tags run
from 0 to 55, so bit 6 is constant and the port never switches, but
sign-off's slew check counts the pin all the same, and the views give the
port no arc. The ECO passes' slew steps (``flow/eco.tcl``,
LONG-NET SLEW) count only cell input pins as a net's loads, so this net was
left to ``repair_design``, which did not change it in the second and third
passes. The ECO now ends with a step that gives each driver still over the
slew limit its next faster threshold voltage (``flow/eco_slew.tcl``, commit
9a4f777). The twins have one layout, so no wire changes. On this run's
third-pass database the step swapped ``_80022_`` to LVT: 267.5 ps on
sign-off's parasitics, with setup (+11.0 ps at SS) and hold (+8.0 ps at FF)
unchanged by the flow's extraction, and the rebuilt views equal the
committed ones. ``make eco`` then ran only that step,
since the third pass's folder was copied to ``build/flow/eco3`` with
unchanged inputs. After it the scan-shift simulation, the clock-tree check,
the views and their check were run again.

The sign-off run on the database after that step (``signoff run
signoff/hxe.toml -j 8`` at commit bc61d10, with rows for the clock slew
and ``record`` in ``signoff/pending``; 15:04 to 15:34,
``build/signoff-runs/full16b``) ends::

    PASS  electrical   13 of 13 items passed, 215 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  rtl          7 of 7 items passed, 929 s
            fail slew/func/TT: 80.285 ps (at most 60), u_tracker.g_queue[1].stored[292]/CLK; 507 of 19619 pins over [open: ...]
            fail slew/shift/TT: 80.285 ps (at most 60), u_tracker.g_queue[1].stored[292]/CLK; 507 of 19619 pins over [open: ...]
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       4 of 4 items passed, 114 s
    OPEN  record       21 of 22 items passed, 0 s
            fail standard_cell_power_mw: 20.075, recorded as 21.316 (within 0.426) [open: ...]
    SIGNOFF OPEN hxe (not signed off): 29 passed; open: clocks, record; not applicable: frozen, antenna, levels

Slack, IR drop and power equal the record run's to the figures above.
``make check-clock-tree``, the scan-shift simulation and its broken chain,
and ``make check-views`` with ``make check-views-bad`` pass again on this
database (the build folder's logs, not committed).
``make ci`` in a fresh clone of commit 9a4f777, with an empty HOME and
build folder, passes every step (15:02 to 15:17).

The clock-pin slew miss at TT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off holds the clock pins to 60 ps of slew at TT. A probe (OpenSTA on the
ECO database with sign-off's TT parasitics, scripts not kept) put the pins
over 60 ps behind 32 drivers: 31 clock gates (ICGx4; 28 SLVT and 3 that the ECO's clock step made LVT) with 30 to
32 flops each, and one level-1 buffer. The clock step now allows 32 pins a
leaf (``CTS_LEAF_SINKS``). In run full-15, at 24 with halving, this item
passed. Neither the clock step nor clock trial 2 reads clock slew at TT, so
the trial chose 32 without seeing it. A threshold-voltage swap cannot mend
it: 28 of the 31 gates are SLVT already, and the other three were made LVT by
the ECO's clock step to balance skew. Nor can a stronger gate alone: with
each of the 31 given ICGx5, ICGx6p67DC or ICGx8DC in the same probe, the
worst of their flops read 72.9, 64.0 and 60.5 ps, and 87, 21 and 5 pins
stayed over 60 ps (507 with ICGx4). Smaller leaves mean a new layout from the
clock step on, about three and a half hours with its ECO; it has not been
run. The rows for both modes are in ``signoff/pending``.

Layout
------

.. figure:: full-16-units.png

   The ECO database of run full-16 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, reduced to 640 pixels and 64 colours with
   ImageMagick): macros by memory, standard cells by unit.
