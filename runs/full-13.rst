Run full-13: the repaired RTL laid out from an empty build folder
=================================================================

Run full-13 is the first layout of the RTL with the five port repairs and
the batch overlap (commit 688afd9). It was ``make signoff`` in a clean clone
beside the lock folder, with an empty build folder and an empty HOME, at the
flow's thread counts (8, and 14 for the routes), started at 14:42 on
25 December. The clone took two later commits before the stages that read
them: a comment in the clock-tree stage (31915ce, before the trees) and the
bench, documents and pending rows (0fca4c9, before sign-off). No flow input
changed after synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis
     - 14:43
     - 52,931 cells with the 24 macros, 19,557 flip-flops, 8,839.8 um2 of
       standard cells (the port repairs alone: 52,066, 19,432, 8,733.1)
   * - placement
     - 14:51
     - +12.1 ps at SS with ideal clocks (its report as written again at 17:41,
       see the last item below)
   * - trees
     - 14:56
     - 8,684 hold buffers (5.1% of the standard-cell area); +10.7 / +18.0 /
       +83.4 ps (core, fabric, link) after repair
   * - clock routing
     - 15:31
     - clk_core 74.3 ps of skew, 268.7 ps latest
   * - global route and repair
     - 16:15
     - no overflow; +43.9 / +70.4 / +68.5 ps; hold +5.7 ps at FF
   * - detailed route
     - 17:08
     - 52 min, 1 violation (M2 spacing at a halo macro pin)
   * - ECO first pass
     - 18:34
     - route 70.6 min in four sessions (three DRT-1231 stops), 0 violations;
       +29.7 ps at SS, +0.9 ps hold at FF
   * - ECO second pass
     - 18:53
     - 11 cells (3 hold buffers), route 15.1 min, 0 violations; +29.5 ps at
       SS, +0.9 ps hold at FF, 5 slew violations at SS by the flow's count
   * - ECO third pass
     - 19:03
     - no change

Synthesis and placement
-----------------------

The batch overlap adds 865 cells and 125 flip-flops to the port repairs: the
batch parity in each tracker entry and skid place, the busy flags and the
flush counters of the eight peers. The standard-cell area stays inside the
range that gives the outline of release 1.0, so the floorplan is unchanged.
After the trees the worst clk_core path runs from ``u_cfg.status_beat`` to
the clock-gate enables of the tracker entries (13 levels, +10.7 ps), since a
status beat now holds the read requests back until the fabric has taken it.

Clock tree
----------

The clock figures by stage (``clock_tree.rpt`` of each stage, ps)::

    clock     flop_min flop_mean flop_max macro_min macro_max  offset    skew
    clk_core    264.2   314.0   377.6   251.1   334.8    25.4   126.5   (tree stage)
    clk_core    204.6   236.8   268.7   194.3   230.9    25.4    74.3   (clock nets routed alone)
    clk_core    229.0   264.5   306.7   217.5   262.8    27.5    89.2   (detailed route)
    clk_fab     236.0   272.1   287.3     0.0     0.0     0.0    51.3   (detailed route)
    clk_lnk     137.8   160.3   174.6   120.6   127.5    36.2    53.9   (detailed route)

clk_core misses the 80 ps skew target by 9.2 ps after detailed route, where
run full-11 read 69.3 ps. With the clock nets routed alone, the latest sinks
are ``u_halo.bank_data`` (268.7 ps, behind ``u_halo.g_data[2]``'s gate
copies) and the earliest flops sit behind gate copies that drive one flop
(206.3 ps), with the macro clock pins 10 ps earlier still. Two causes add
up:

- The tree builder groups sinks by place and does not balance the levels.
  On this placement the level-3 buffers take 48 to 77 ps, because
  ``clktree_clk_core_l3_5`` and ``_l3_7`` drive eight level-2 buffers over
  long wires (41 fF), against 48 ps for ``_l3_6``.
- The gate copies drive 1 to 16 flops, which spreads the leaf stage from 19
  to 43 ps.

The signals' route adds 15 ps of skew through coupling on the leaf nets,
which keep no spacing rule (run full-11: 13 ps). A level-balancing step in
the tree builder, or one delay cell ahead of the early level-3 branches, is
the next change. The miss is listed as ``clock_tree:clk_core_skew`` in
``signoff/pending``.

Timing at detailed route
------------------------

The flow's extraction after detailed route::

    ss setup wns 27.0 ps
    ss hold wns 12.0 ps
    ff setup wns 255.6 ps
    ff hold wns -6.8 ps

Sign-off's parasitics of the final database, read by the ECO's first pass,
gave the same setup and -7.3 ps of hold at FF on 13 endpoints, with 51 slew
violations at SS and 22 at FF. Setup is 24 ps better than in run full-11
at this point (-5.3 ps by the flow's extraction then).

ECO first pass
--------------

The first pass split 54 nets for slew and added 277 cells (75 hold
buffers). Its detailed route stopped with DRT-1231 three times, each time
on a pin of a different flop that the pass had not moved, and each new
session removed that net's wires and routed again from the stopped
session's database (commit 4ac44b3)::

    session 0  stopped at once               u_cfg.g_queue[0].stored[271]/SE
    session 1  4,565, 193 violations         u_packer.claim_row[81]/SI
    session 2  4,565, 193 violations         u_packer.claim_row[112]/SI
    session 3  4,565, 193, 3, 2, ... 0       routed

The flops are unchanged and FIRM on their clock nets, and each abuts a hold
buffer or a gate copy. Each session routed the same 4,565 violations down to
193 before it met the next scan pin without an access point, and the fourth
session, the last but one that the ECO script allows, routed clean. The
route took 70.6 minutes in all. Its report::

    nets rerouted 503 (223 changed, 3 for DRT-1231 in 3 restarts, 277 new)
    detailed route 70.6 min, 0 violations
    before, sign-off parasitics:
    ss setup 27.0 ps hold 12.0 ps failing hold endpoints 0 slew violations 51
    ff setup 248.1 ps hold -7.3 ps failing hold endpoints 13 slew violations 22
    after, flow extraction:
    ss setup 29.7 ps hold 27.7 ps failing hold endpoints 0 slew violations 5
    ff setup 260.8 ps hold 0.9 ps failing hold endpoints 0 slew violations 0

Setup and hold both pass by the flow's extraction after the first pass.
The second pass added 11 cells and routed clean in one session, and the
third changed nothing. The ECO database reads +29.5 ps of setup at SS and
+0.9 ps of hold at FF by the flow's extraction, and clk_core's skew is
90.0 ps (307.3 ps latest).

Clock-tree check
----------------

``make check-clock-tree`` on the ECO database passes every target but
clk_core's skew, which it prints as listed under the pending row:

.. list-table::
   :header-rows: 1

   * - figure
     - full-11
     - full-13
   * - clk_core skew / latest ps
     - 69.1 / 290.7
     - 90.0 / 307.3 (listed)
   * - clk_fab skew / latest ps
     - 67.6 / 261.8
     - 51.2 / 286.4
   * - clk_lnk skew / latest ps
     - 50.2 / 173.3
     - 53.9 / 174.6
   * - core-to-fab mean difference ps
     - 12.6
     - 6.9
   * - hold buffers
     - 7,727, 4.5%
     - 8,762, 5.0%
   * - SLVT cells
     - 3.1%
     - 3.0% (2,277)
   * - standard cells, area
     - 73,037, 12,581.1 um2
     - 74,757, 12,758.8 um2

The scan-shift simulation on the ECO database passes, and its deliberate
broken chain is caught.

Sign-off
--------

One ``signoff run signoff/hxe.toml`` on the ECO database (its own ``--out``,
19:12 to 19:46, started while ``make signoff`` built the views) ends::

    FAIL  electrical   11 of 13 items passed, 211 s
            fail slew/func/SS: 5 pins over; worst _51574_/B 0.3808 ns (at most 0.32), _51573_/B 0.3808 ns (at most 0.32)
            fail slew/shift/SS: 5 pins over; worst _51574_/B 0.3808 ns (at most 0.32), _51573_/B 0.3808 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 218 s
            fail pending/setup/func/SS: nothing fails under the pending row hxe:slack:setup/func/SS: remove the row
    FAIL  goals        3 of 4 items passed, 0 s
            fail standard_cell_power_mw: 21.951 (at most 21.4)
    SIGNOFF FAIL hxe (not signed off): 26 passed; failed: slack, electrical, goals; open: rebuilt, record; not applicable: frozen, antenna, levels

Setup and hold pass at every corner in both modes. The slack check fails
only on the stale row, which is now removed. Slack in func (ps):

=========  ===============  ===============  ===============
run        SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
full-11    -2.3 / +19.5     +185.4 / +9.4    +252.5 / +1.7
full-13    +29.5 / +32.7    +195.1 / +19.8   +247.6 / +9.0
=========  ===============  ===============  ===============

Routing, DRC, LVS, IR drop (1.46% on VDD, 1.17% on VSS), gate-level
simulation, equivalence, the bench, coverage, mutants, faults and the SDC
checks pass. Total power is 133.33 mW in full-11 and 134.24 mW here.

The five slew misses are the loads of the input ``scan_mode``. The port
drives four cells from x = 45 to 126 um with no buffer: ``buffer_ports``
in the resize stage skips an input under case analysis, and the SDCs hold
``scan_mode`` at 0 or 1. The ECO's slew repair leaves it for the same
reason. An explicit buffer beside the pin is the fix. Both modes are listed
as ``electrical:slew`` in ``signoff/pending``.

Standard-cell power is 21.95 mW against the goal of 21.4 mW, with the
activity of the workload run up to the end of release 1.0's sequence (the
new ``[power]`` window). By cell class (``make power-breakdown``,
``runs/power-full-13.rst``), in mW:

=========================== ========= =========
cell class                  full-11   full-13
=========================== ========= =========
tree buffers, level 1       3.594     3.572
tree buffers, leaf          1.570     1.594
tree buffers, level 2       0.979     0.974
tree buffers, above         0.413     0.421
clock-gate copies           1.711     1.758
flops behind a gate         3.335     3.591
flops without a gate        3.017     3.107
repair buffers              3.698     3.900
hold buffers                0.329     0.443
logic                       2.414     2.592
standard cells              21.06     21.95
=========================== ========= =========

The trees cost the same. The rise is in the flops behind a gate (the
netlist has 125 more flops), the repair buffers, the logic and the hold
buffers; the breakdown does not say how much of it comes from the RTL's
activity and how much from the new placement. The goal is listed as
``goals:standard_cell_power_mw``.

``make check-views`` passes min and max arcs at SS and FF in both modes on
this run's views, and ``make check-views-bad`` catches its two bad cases.
The views are committed, and ``signoff run --only lock,rebuilt`` then
passes 10 of 10, so the ``rebuilt`` row is removed.

Layout
------

.. figure:: full-13-units.png

   The final database of run full-13 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, reduced to 640 pixels and 64 colours with
   ImageMagick): macros by memory, standard cells by unit.

Not checked
-----------

- The figures above are from the sign-off run beside ``make signoff`` on
  the same database. The run inside ``make signoff`` (to 19:56) ends with the
  same verdict and figures; both read the pending rows and views of their
  start, so both list ``rebuilt`` as open and fail on the stale slack row.
- No record was written (``--record``), so ``record`` stays open.
- An image-units make target started on the running build folder at
  17:32 with THREADS=1 ran the placement, tree and global-route stages
  again in that folder before it was stopped. Their outputs came out byte
  for byte the same (the clock-routing and route stamps hold the same
  hashes of the tree and global-route databases), and the stamps were set
  back to the flow's thread count, but the logs of those stages are the
  single-thread ones, and the global-route log was cut short. The figures
  above come from the stage reports, which are the original ones for global
  route.
