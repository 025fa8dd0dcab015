Run full-9: the ECO's long-net slew split
========================================

Commit 6997d45, a clean clone with an empty build folder and an empty HOME,
``make signoff`` (``env -i PATH=... HOME=... make signoff``), started at
10:09 and ended at 13:33 with exit status 2 (sign-off FAIL). Stages ran at 8
threads, clock routing, detailed route and the ECO at 14.

What changed against run full-8
-------------------------------

Only the ECO stage (commit 6997d45): after its repair_design, each net with
a load over 270 ps at SS gets one BUFx4f halfway in a straight line between
its driver and its far loads (``runs/full-8.rst``, Slew diagnosis).

Stages before the ECO
---------------------

Their input stamps are those of run full-8, and they gave the same
databases: the global-route and detailed-route databases have the same
SHA-256 as full-8's (``c03cf743...`` and ``443126cc...``). So the figures of
``runs/full-8.rst`` hold up to the final database: global route +45.6 /
+85.3 / +66.3 ps (core / fab / link), 7,428 tree-stage hold buffers, final
database setup +3.5 ps at SS and FF hold -8.3 ps on sign-off's parasitics.

ECO
---

``build/flow/eco/eco.rpt``:

::

    cells added 260 (hold buffers 77), removed 0, resized 1, moved 0
    nets rerouted 465 (205 changed, 0 for DRT-1231 in 0 restarts, 260 new)
    detailed route 21.2 min, 0 violations
    stage 24.4 min
    before, sign-off parasitics:
    ss setup 3.5 ps hold 1.4 ps failing hold endpoints 0 slew violations 15
    ff setup 246.9 ps hold -8.3 ps failing hold endpoints 6 slew violations 4
    after, flow extraction:
    ss setup 12.1 ps hold 25.7 ps failing hold endpoints 0 slew violations 2
    ff setup 253.2 ps hold 5.0 ps failing hold endpoints 0 slew violations 1

repair_design inserted 120 buffers in 135 nets; the split then placed 62
buffers (``eco: 62 nets split for slew``), and one port-driven net with a
slow load, ``scan_mode``, was left as it was (the log's warning). The
same ECO run beforehand at 7 threads on a copy of full-8's build folder gave
the same figures and the same two slew pins.

.. figure:: full-9-units.png

   The ECO database of run full-9 (``flow/unit_cells.py`` and
   ``flow/unit_image.py``, as ``make image-units
   UNITS_DB=build/flow/eco/hxe.eco.odb``, reduced to 32 colours): macros by
   memory, standard cells by unit.

Sign-off
--------

``signoff run signoff/hxe.toml -j 8 --out build/signoff-runs/full``, inside
``make signoff``:

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst slew_split_1828786/A 0.39 ns (at most 0.32), wire28684/A 0.3667 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst slew_split_1828786/A 0.3519 ns (at most 0.32)
            fail slew/func/FF: 1 pins over; worst slew_split_1828786/A 0.3347 ns (at most 0.32)
            (the same in shift)
    PASS  slack        36 of 36 items passed
    OPEN  rebuilt      2 of 6 items passed (the committed views are run full-6's)
    OPEN  record       15 of 18 items passed (runs/signoff.csv holds run full-6's figures)
    PASS  size, structure, placement, grid, crossings, design, equiv, parasitics,
          corners, lvs, coverage, bench, macros, power, routing, rtl, ir, clocks,
          constrained, exceptions, sdc, gatesim, drc, mutants, goals, faults
    N/A   lock (no lock folder beside this clone), frozen, antenna, levels
    figures: ... cell_area_um2=12641 wire_length_um=1.1147e+06 power_mw=136.15
             period_ns=1 setup_slack_ns=0.012101 hold_slack_ns=0.007297 ...
    SIGNOFF FAIL hxe (not signed off): 27 passed; failed: electrical; open: rebuilt, record

Every check passes but slew: setup +12.1 ps at SS and hold +7.3 ps at FF in
both modes, routing and LVS clean, DRC, IR drop 1.46% (10.2 mV), power
136.15 mW. The mutants check passes with two survivors, both in
synchronizer logic (``u_tx_fifo.u_released_sync``, ``u_rx_fifo.u_rd_ack_sync``).

Other checks on the ECO database (``make signoff``):

- ``check-clock-tree`` passes every target: clk_core skew 65.6 ps and latest
  289.1 ps, clk_fab 57.2 and 289.4, clk_lnk 39.2 and 165.5, core to fabric
  mean insertion 15.9 ps, hold buffers 4.3% of standard-cell area (7,505
  buffers, 547.1 of 12,640.5 um2), SLVT 3.0% (2,165 of 72,856 standard
  cells).
- The scan-shift simulation passes on all 16 chains and catches its broken
  chain; the four-state check passes and catches its fault.
- ``check-views`` fails 3 of 24 compared arcs, all earliest output changes
  (views_output_arcs): ``lnk_tx_data[0]`` min 15.3 ps and ``agg_rsp_data[0]``
  min 18.9 ps late at SS, ``agg_rsp_data[0]`` min 11.2 ps late at FF.

Slew: what the straight-line split missed
-----------------------------------------

Both pins were read on the ECO database with sign-off's SS parasitics:

- ``slew_split_1828786/A``, 390.0 ps: net28650 runs from ``wire28652``
  (BUFx3, at (207, 98) um) to six loads beside it and to the split buffer.
  The split put that buffer at (152.6, 101.5) um, inside the packer's
  ``u_high_half`` macro (141.5 to 174.8, 60.2 to 107.0 um), and legalization
  moved it to the macro's west edge at (138.9, 102.1) um, so the wire still
  crosses the macro: 39.1 fF of wire.
- ``wire28684/A``, 366.7 ps: net13277 runs from ``place13277`` at (200, 91)
  um to one load at (139, 91) um, 61 um in a line, but is routed north round
  the packer macros and back (the DEF's segments reach y = 159.6 um): 41.7
  fF of wire. repair_design in this ECO had put ``wire28684`` there, so the
  split, which ran after it, saw the net without a wire or parasitics.

Fix (commit c2b209a): the split runs before repair_design, while every net
has its routed wire and sign-off's parasitics, measures halfway along the
routed wire (shortest path over the wire's shapes, from the driver to the
farthest slow load) and gives the buffer the loads beyond that point; its
threshold is 256 ps, repair_design's own aim. Tried on full-9's final
database with sign-off's parasitics, without routing, it split 131 nets,
all along their wires, net13277 among them (reach 174.7 um along the wire,
buffer at (138.6, 76.5) um).

What was not checked
--------------------

- Whether the two pins would also have been fixed by the straight-line
  split at a lower threshold was not tried.
- The views of this database were built and committed (``views/``,
  ``doc/pin_order.rst``); ``runs/signoff.csv`` was not written, since the
  run is not clean.

Second ECO on the same final database (commit c2b209a)
-------------------------------------------------------

The clone of run full-9 was moved to commit c2b209a and ``make signoff`` run
again in its build folder at 14:41: every stage before the ECO kept its
input stamp and was not run again, and the ECO ran with the split along the
routed wire, before repair_design, at 256 ps. ``build/flow/eco/eco.rpt``:

::

    cells added 225 (hold buffers 75), removed 0, resized 0, moved 0
    nets rerouted 437 (212 changed, 0 for DRT-1231 in 0 restarts, 225 new)
    detailed route 22.5 min, 0 violations
    stage 26.6 min
    after, flow extraction:
    ss setup 11.0 ps hold 25.7 ps failing hold endpoints 0 slew violations 4
    ff setup 253.0 ps hold 5.0 ps failing hold endpoints 0 slew violations 0

The split placed 131 buffers, all along the routed wire, and repair_design
after it found 25 violations with its margin (136 in full-9) and inserted 18
buffers. net13277 and net28650 no longer fail. Four pins do, by the flow's
extraction: the inputs of four split buffers (368.3, 360.6, 357.6 and 339.3
ps). Each sits on a point-to-point net from a buffer at x = 202 to 228 um
(``place16209``, ``place16236``, ``place16220``, ``place16215``) that is
routed west through the 4 um channel between the packer's two macros
(y = 107.0 to 111.1 um). Halfway along the wire fell in that channel (for
example (155.9, 108.8) um for net16220), where the macros' 2 um halos leave
no row, and legalization moved each buffer out to the channel's west end at
x = 136 to 137 um, so the driver's wire still runs the whole channel.

So the split must not place a buffer inside a macro or its halo: the next
version takes the point along the wire nearest to halfway that lies
outside every macro and halo, and puts a second buffer on a wire that still
runs longer than about 70 um after the split (the channel is 33 um long).
That is not written yet.

The run's sign-off had not ended when this record was written, so its
verdict is not read; by the flow's extraction it misses slew at four pins.
The committed views stay run full-9's (commit 6997d45).

Next split, tried to the split step only (commit after b6a07f0)
---------------------------------------------------------------

The split now cuts the wire into pieces of at most 70 um
(``ECO_SLEW_SPLIT_UM``), each cut at the point of the wire nearest its aim
outside every macro widened by its halo and 1 um. On full-9's final database
with sign-off's parasitics (the ECO's first steps, without repair, route or
extraction) it placed 205 buffers on 131 nets, all along their wires. The
four nets of the second ECO each got one buffer at the channel's east end
(x = 177.9 to 191.4 um) and one at its west end or beyond (x = 124.2 to
136.9 um); net16209 got one only, at 32.4 of 129.6 um, since the aim of its
single cut lay in the channel, so its 97 um from that buffer on still runs
the channel. Whether the routed result meets the limit was not run.

Third ECO on the same final database (commit f37a545)
------------------------------------------------------

The clone was moved to commit dd9cdfd (flow of f37a545) and ``make signoff``
run again at 15:31; only the ECO and later stages ran. The ECO took 30.6
min (detailed route 26.2 min, 0 violations). ``build/flow/eco/eco.rpt``:

::

    cells added 297 (hold buffers 75), removed 0, resized 0, moved 0
    nets rerouted 509 (212 changed, 0 for DRT-1231 in 0 restarts, 297 new)
    after, flow extraction:
    ss setup -9.7 ps hold 25.7 ps failing hold endpoints 0 slew violations 7
    ff setup 253.2 ps hold 4.9 ps failing hold endpoints 0 slew violations 6

This is worse than both earlier splits, and the run was stopped during the
views, before sign-off. Read on its ECO database with the flow's extraction
(``report_check_types -max_slew``, ``report_net``, the nets' wire shapes):

- Setup -9.7 ps, ``config_valid`` to ``u_cfg.cfg_error_event``: two split
  buffers in series on one point-to-point net (``slew_split_22`` and
  ``slew_split_21``, 64.8 and 140.6 ps) added about 205 ps.
- The seven SS pins are the input of ``slew_split_145`` (417.5 ps, driven by
  ``place16156``, a BUFx2 at (206, 115) um, to (138, 105) um) and six loads
  of net28835 (390.4 to 395.0 ps), which a split buffer at (138, 105) um,
  the west end of the channel between the packer macros, drives to five
  clock-gate SE pins and a split buffer at x = 178 to 194 um.
- Both nets are routed about 200 um long for 56 to 68 um in a line
  (net28835: 62 um of M3, 57 of M4, 52 of M5, 119 vias; net16156: 79 um of
  M5, 47 of M6, 98 vias). On run full-9's ECO database its two failing
  nets were the same: net28650 236 um and 137 vias, net13277 226 um and 82
  vias, driver at x = 200 um, load at x = 139 um, routed north round the
  packer's upper macro (M6 and M7 at y = 160 to 164 um) and back.

So wherever the split stands, the piece that crosses the packer macros is
routed round their north edge, and a buffer at either end of the channel
only moves that crossing to another net. What the extraction says instead
is that the driver decides: the same routed wires, with the driver replaced
in place and the parasitics kept (``replace_cell`` in OpenSTA):

::

    full-9 ECO database, sign-off SS parasitics
    pin                    BUFx3 (as routed)  BUFx6f  BUFx12f  BUFx16f  BUFx24
    slew_split_1828786/A   390.0              349.3   320.0    313.4    307.9
    wire28684/A            366.7              298.8   270.2    264.1    259.2

    f37a545 ECO database, flow extraction
    pin                                 as routed  BUFx6f  BUFx12f  BUFx16f  BUFx24
    slew_split_14528793/A   (BUFx2)     417.5      295.1   270.5    264.9    260.5
    u_tracker...icg_clone_35/SE (BUFx4f) 395.0     364.5   336.6    330.4    325.5

A strong driver is enough for a single far load (259 to 308 ps), and not
for net28835, whose near and far loads share one wire (325.5 ps). The flow
goes back to run full-9's split and adds a second pass (commit f0daa04).

Two-pass ECO on the same final database (commit f0daa04)
---------------------------------------------------------

The clone was moved to commit f0daa04 and ``make signoff`` run again at
16:32; every stage before the ECO kept its input stamp. The ECO now runs
in two passes (``flow/eco.tcl``, ``ECO_PASS``):

- The first pass (``build/flow/eco1/``) is run full-9's ECO, with the
  straight-line split at 270 ps restored from commit 6997d45. Its database
  has the same SHA-256 as full-9's ECO database (``892e60eb...``), and its
  report the same figures (setup +12.1 ps at SS, 2 slew pins at SS and 1 at
  FF by the flow's extraction). Detailed route took 31.6 min against 21.2,
  since another run shared the cores.
- The second pass (``build/flow/eco/``) reads the first pass's extraction,
  and gives each net with a load over 300 ps at SS (``ECO_SLEW_FIX_PS``) a
  BUFx24 (``ECO_SLEW_DRIVER``) for its far loads. ``build/flow/eco/eco.log``:

::

    eco: net net13277, 366.7 ps at 62.3 um: driver place13277 resized from BUFx3_ASAP7_75t_R
    eco: net net28650, 390.0 ps at 72.6 um: 1 of 7 loads to a new driver beside wire28652 (BUFx3_ASAP7_75t_L)
    eco: net net28722, 305.4 ps at 88.6 um: driver wire28724 resized from BUFx2_ASAP7_75t_L
    eco: WARNING 1 nets with a slow load are driven by a port, not changed: scan_mode
    eco: 12 cells added (1 hold buffers), 0 removed, 2 resized, 2 moved

``build/flow/eco/eco.rpt``:

::

    cells added 12 (hold buffers 1), removed 0, resized 2, moved 2
    nets rerouted 28 (16 changed, 0 for DRT-1231 in 0 restarts, 12 new)
    detailed route 21.0 min, 0 violations
    stage 24.4 min
    before, first pass extraction:
    ss setup 12.1 ps hold 25.7 ps failing hold endpoints 0 slew violations 2
    ff setup 246.9 ps hold 7.9 ps failing hold endpoints 0 slew violations 1
    after, flow extraction:
    ss setup 12.4 ps hold 25.7 ps failing hold endpoints 0 slew violations 0
    ff setup 253.2 ps hold 5.0 ps failing hold endpoints 0 slew violations 0

repair_design in the second pass found 23 nets over its aim on its own
estimate and buffered 10 of them; those are among the 16 changed nets.

Sign-off (``build/signoff-runs/full``, ended 18:23): SIGNOFF OPEN, 28
checks passed, open only rebuilt (the committed views were the first
pass's) and record (``runs/signoff.csv`` still full-6's). Electrical passes
(13 of 13 items). Figures from ``report.json``:

::

    setup slack, SS, func          +12.4 ps     hold slack, FF, func and shift  +7.4 ps
    setup slack, SS, shift        +628.2 ps     hold slack, TT, func            +14.7 ps
    placed cells                   72,868       cell area                       12,642.5 um2
    wire length                 1,114,220 um    router violations, DRC          0, 0
    power                         136.14 mW     static IR drop                  1.46% (10.2 mV)
    clock skew (sign-off)           52.0 ps     latest clock arrival            257.5 ps
    mutants                         93.3%       coverage, lines / branches      99.8% / 99.6%

Lock, frozen, antenna and levels read N/A (no lock folder beside the clone;
nothing frozen; the kit has no antenna rules; no hardened block).

The other checks of ``make signoff`` on this ECO database:

- ``make check-clock-tree`` passes every target: clk_core skew 65.3 ps and
  latest 288.8 ps, clk_fab 57.2 / 289.4 ps, clk_lnk 39.2 / 165.5 ps,
  core-to-fab mean insertion 16.0 ps, hold buffers 4.3% of standard-cell
  area (7,506 buffers, 547.2 of 12,642.5 um2), SLVT 3.0% (2,165 of
  72,868), no clock driver without extracted parasitics.
- Scan shift passes (and catches the broken chain 5); four-state passes
  (and catches ``fab_out_last`` without reset).
- ``make check-views``: the same 3 of 24 arcs over the tolerance as on
  full-9's database, the outputs' earliest change 15.3 and 18.9 ps (SS) and
  11.2 ps (FF) later in the views (``views_output_arcs``).

The views were committed from this database (commit 903b4d2).

.. figure:: full-9-2pass-units.png

   The two-pass ECO database (``make image-units
   UNITS_DB=build/flow/eco/hxe.eco.odb``, reduced to 640 pixels and 64
   colours with ImageMagick): macros by memory, standard cells by unit.

What was not checked:

- The second pass resizes a driver in place, or adds one beside it; both
  rest on the first pass's routed extraction. A net that the second pass's
  own route made slower would not be seen until sign-off; here sign-off
  found none.
- ``scan_mode`` is driven by its port, so neither pass changes it; its
  slew passes at sign-off.

Record run (commit 903b4d2)
---------------------------

A clone of commit 903b4d2 (views committed from the two-pass ECO database)
beside the lock folder, with a copy of this build folder, ran ``signoff run
signoff/hxe.toml --record -j 8 --out build/signoff-runs/record`` from 18:29
to 19:03. The lock check passed (2 of 2 items), every check that passed
above passed again, and ``rebuilt`` passed all six views; the verdict was
SIGNOFF FAIL only because the pending rows ``hxe:rebuilt`` and
``hxe:record`` now had nothing under them ("remove the row"). The run wrote
``runs/signoff.csv`` (generated by ``signoff run --record``): cell area
12,642.5 um2, setup +12.4 ps, hold +7.4 ps, power 136.143 mW, 52,115
synthesized cells, 87,470 timed endpoints, 1,114,220 um of wire. The next
commit takes that file and removes the two rows.
