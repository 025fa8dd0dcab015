Run full-15: the issue-30 mends laid out from an empty build folder
===================================================================

Run full-15 is the first layout of the RTL with the three mends at the
ports (a status take held until a fabric reset would show, a transmit take
held until a link reset would show, and the tracker's sent bits; commit
abf13e2). It was ``make signoff`` in a clean clone beside the lock folder,
with an empty build folder and an empty HOME, at the flow's thread counts
(8, and 14 for the routes), started at 02:34 on 26 December. The clone took
later commits of the bench and documents before the sign-off step read them
(up to db6119f); no flow input changed after the start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 02:34
     - 53,400 cells with the 24 macros, 19,633 flip-flops, 8,890.4 um2 of
       standard cells; same core and die as before (53.8% starting
       utilization)
   * - placement
     - 02:41
     - -1.1 ps at SS with ideal clocks on one path, repaired after the trees
   * - trees
     - 02:45
     - 9,097 hold buffers (5.3% of the standard-cell area); +11.1 / +15.8 /
       +94.9 ps (core, fabric, link) after repair
   * - clock routing
     - 03:10
     - clk_core 63.8 ps of skew, 259.8 ps latest
   * - global route and repair
     - 03:53
     - no overflow; +40.4 / +69.4 / +58.9 ps; hold +7.8 ps at FF
   * - detailed route
     - 05:24
     - 91 min, 2 violations (M3 spacing, one at a packer macro)
   * - final database
     - 05:30
     - +3.6 ps at SS, hold +2.2 ps at FF; clk_core skew 77.8 ps
   * - ECO first pass
     - 06:16
     - route 26.2 min in one session, 0 violations; +12.2 ps at SS, +4.9 ps
       hold at FF
   * - ECO second pass
     - 06:42
     - 45 cells (38 hold buffers), route 21.0 min, 0 violations; +12.2 ps
       at SS, +4.9 ps hold at FF
   * - ECO third pass
     - 07:09
     - 1 cell, route 18.8 min, 0 violations; +12.2 ps at SS, +4.9 ps hold
       at FF

Synthesis and the trees
-----------------------

The mends add 469 cells, 76 flip-flops and 50.6 um2: a sent bit for each of
the 56 tracker entries with its set and clear, three stages of the held
status take, the read take report with its tag, and three stages of the
held transmit take. The standard-cell area stays inside the range that
gives the outline of release 1.0, so the floorplan is unchanged. After the
trees the worst clk_core path runs from ``u_unpacker.row_count[0]`` to the
halo slot-gate enables (17 levels, +11.1 ps). The stage's list of worst
paths names none of the new registers.

Detailed route
--------------

The signals' detailed route took 91 minutes against 52 in run full-13. It
started from 44,838 violations (36,249 in full-13) and needed nine
optimization iterations to come below 100, against four; it ended with two
M3 spacing violations, one at the pins of ``u_packer.u_high_half.u_macro``.
The ECO's first pass routed both clean. The final database reads +3.6 ps of
setup at SS, against +27.0 ps in full-13; the worst paths run from
``beat_sop`` to the clock-gate copies of ``u_cfg.g_queue[2]`` (13 levels).

ECO passes
----------

The first pass's clock step (``build/flow/eco1/eco.log``)::

    clock_vt: clk_core 1792 tree cells, 135 to RVT, 723 to LVT, 934 kept; sinks from 242.8 to 299.8 ps; setup 12.1 ps, hold 3.2 ps
    clock_vt: clk_fab 82 tree cells, 18 to RVT, 38 to LVT, 26 kept; sinks from 254.3 to 279.7 ps; setup 11.3 ps, hold 2.6 ps
    clock_vt: clk_lnk 90 tree cells, 15 to RVT, 20 to LVT, 55 kept; sinks from 136.3 to 169.7 ps; setup 11.3 ps, hold 2.6 ps
    eco: input scan_mode, 6 loads, buffered at (104.7, 214.0) um

The pass then split 44 nets for slew and added 15 hold buffers, 179 cells
in all. Its route ran in one session: no DRT-1231 stop, where runs full-13
and full-14 stopped three times on scan pins of unchanged flops::

    cells added 179 (hold buffers 15), removed 0, resized 1, threshold voltages swapped 0, moved 0
    nets rerouted 324 (145 changed, 0 for DRT-1231 in 0 restarts, 179 new)
    detailed route 26.2 min, 0 violations
    before, sign-off parasitics:
    ss setup 3.6 ps hold 18.4 ps failing hold endpoints 0 slew violations 25
    ff setup 240.8 ps hold 3.2 ps failing hold endpoints 0 slew violations 1
    after, flow extraction:
    ss setup 12.2 ps hold 22.1 ps failing hold endpoints 0 slew violations 0
    ff setup 244.8 ps hold 4.9 ps failing hold endpoints 0 slew violations 0

The second pass gave no driver a new size or a buffer for slew and added
38 hold buffers for the margin at FF (45 cells, route 21.0 min), and the
third added one cell (route 18.8 min). Both routed clean in one session and
ended with the first pass's setup and hold by the flow's extraction. The
ECO stage ended at 07:09, 4 hours 35 minutes after the start.

Clock-tree check
----------------

``make check-clock-tree`` on the ECO database (inside ``make signoff``)
passes every target:

=================================  =============  =============
figure                             full-14        full-15
=================================  =============  =============
clk_core skew / latest ps          69.3 / 306.6   56.9 / 299.2
clk_fab skew / latest ps           23.1 / 286.2   25.4 / 279.4
clk_lnk skew / latest ps           34.8 / 174.5   33.4 / 169.7
core-to-fab mean difference ps     6.1            10.7
macro offset, clk_core / clk_lnk   29.2 / 28.2    26.6 / 26.2
hold buffers                       8,735, 5.0%    9,150, 5.2%
SLVT cells                         1.7% (1,274)   2.0% (1,503)
standard cells, area               74,730,        75,928,
                                   12,757.2 um2   12,920.4 um2
=================================  =============  =============

The clock step took clk_core from 77.8 ps of skew on the final database to
56.9 ps, with the latest flop unchanged (300.0 to 299.2 ps). The macro
clock pins' mean offset stays under the planned 30 to 35 ps, as in run
full-14. The scan-shift simulation on the ECO database passes, and its
deliberate broken chain is caught.

Sign-off
--------

``make signoff`` ran its own checks and the views, and then ``signoff run
signoff/hxe.toml`` into ``build/signoff-runs/full`` (to 08:06). The views
were committed as soon as they were built (commit 2d57bcd), and ``signoff
run signoff/hxe.toml --record`` started beside it at that commit (-j 7,
07:28 to 08:03, ``build/signoff-runs/record15``). The record run ends::

    PASS  slack        36 of 36 items passed, 293 s
    PASS  lvs          7 of 7 items passed, 373 s
    PASS  routing      5 of 5 items passed, 1128 s
    PASS  power        5 of 5 items passed, 1216 s
    PASS  ir           2 of 2 items passed, 1506 s
    PASS  gatesim      24 of 24 items passed, 1755 s
    FAIL  rtl          5 of 6 items passed, 1915 s
            fail registers: 32 of 19668 registers' next states differ from the RTL: u_packer.flush_left[1][0], u_packer.flush_left[1][1], ...
    PASS  mutants      2 of 2 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2084 s
    FAIL  goals        3 of 4 items passed, 0 s
            fail standard_cell_power_mw: 22.007 (at most 21.4)
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL hxe (not signed off): 28 passed; failed: rtl, goals; not applicable: frozen, antenna, levels, record

``make check-views`` passes min and max arcs at SS and FF in both modes on
this run's views, and ``make check-views-bad`` catches its two bad cases.
The run inside ``make signoff`` gives the same verdict and also fails
``record``, since ``runs/signoff.csv`` holds run full-14's figures. The
figures that the record run wrote were not committed, because the run
failed. Slack (ps):

=========  ===============  ===============  ===============
run        SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
full-14    +22.1 / +27.2    +183.0 / +14.9   +244.5 / +8.1
full-15    +12.2 / +26.2    +154.1 / +18.9   +225.7 / +8.2
=========  ===============  ===============  ===============

Hold at FF is +8.2 ps in ``shift`` too, and setup in ``shift`` +665.3 ps at
SS. IR drop is 1.40% (9.8 mV), total power 134.29 mW, of which the macros
take 112.29 mW.

The ``rtl`` miss is a naming one. The check pairs the netlist's registers
with the RTL's by name. Synthesis now writes the packer's per-peer arrays
``flush_left`` (eight peers of 7 bits) and ``send_slot`` as two flat words
each (``flush_left[0][0..27]`` and ``flush_left[1][0..27]``), where run
full-14's netlist had one (``flush_left[0][0..55]``). The check then pairs
``flush_left[1][k]`` of the netlist, which holds peer 4 and up, with the
RTL's peer 1, finds 32 next states different, and 19 netlist registers
without a partner (``flush_left[0][7..13]`` and others). The other items of
the check pass: all 592 outputs, 19,633 clocks and resets and 3,500 macro
inputs are proved equal to the RTL, and gate-level simulation of the
synthesized and final netlists and equivalence pass. A synthesis that keeps
one register name per array element is the fix; it changes the netlist and
needs a new layout, which this session did not run.

Standard-cell power is 22.007 mW against the goal of 21.4 mW and
21.316 mW in run full-14. The mends add 469 cells and 76 flops, the layout
is new, and the clock step swapped 858 clk_core tree cells against 915;
``make power-breakdown`` has not been run on this run, so how the 0.69 mW
divides is not known. Both misses are listed in ``signoff/pending``, with
``record``.

Layout
------

.. figure:: full-15-units.png

   The ECO database of run full-15 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, reduced to 640 pixels and 64 colours with
   ImageMagick): macros by memory, standard cells by unit.

Not checked
-----------

- No release run was made on this layout.
- The power breakdown by cell class (``make power-breakdown``) and a
  synthesis with one register name per array element were not run.
