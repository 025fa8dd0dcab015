Run power-1: tree buffer sizes judged on the routed release
============================================================

Release 1.0 spends 23.86 mW in its standard cells under the workload at TT
(sign-off's power table of run full-9's two-pass ECO database, broken down
in ``runs/power-release-1.0.rst`` by ``make power-breakdown``). The clock
trees take 9.44 mW of it, and level 1 alone 5.33 mW: 315 BUFx16f, each
driving at most eight gate copies or leaf buffers within 80 um. The leaf
buffers (BUFx12, at most 24 flops within 40 um) take 2.37 mW. Both sizes
date from the tree work of runs clock-1 and full-5, when insertion was over
its limit; the routed tree now has 288.8 ps against 350.

Method
------

We resized the tree's cells in place on the released routed database and
read the result with the routed parasitics kept (``make power-estimate``
with ``POWER_RESIZE``; flow/power_estimate.tcl reads sign-off's TT
parasitics, port loads and pin activities of the release run). The same
resizing was timed in OpenROAD at SS and FF with sign-off's extracted SPEF,
under the flow constraints, with the clock figures of
scripts/clock_figures.tcl (latest insertion and skew over flops and macro
clock pins). The unchanged database reads 23.75 mW here against sign-off's
23.86, and the same insertion, skew and slacks as sign-off and
``make check-clock-tree``.

Resized cells keep their names and pins, so the activities and parasitics
still apply, but the pins' own shapes were not extracted again and nothing
was legalized or routed. These are estimates to choose sizes, not results.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - level 1
     - level 2
     - leaf
     - gate copies
     - cells mW
     - clk_core latest / skew ps
     - clk_fab latest / skew ps
     - clk_lnk latest / skew ps
     - setup SS / hold FF ps
   * - release
     - BUFx16f
     - BUFx16f
     - BUFx12
     - ICGx4
     - 23.75
     - 288.8 / 65.3
     - 289.4 / 57.2
     - 165.5 / 39.2
     - +12.4 / +8.0
   * - c1
     - BUFx6f
     - BUFx16f
     - BUFx6f
     - ICGx2
     - 20.85
     - 304.2 / 75.6
     - 302.5 / 75.8
     - 182.6 / 51.8
     - +14.3 / -4.2
   * - c2
     - BUFx6f
     - BUFx16f
     - BUFx6f
     - ICGx4
     - 20.94
     - 291.6 / 63.0
     - 292.3 / 65.6
     - 172.6 / 41.9
     - +14.4 / +4.3
   * - c3
     - BUFx4f
     - BUFx16f
     - BUFx8
     - ICGx4
     - 20.97
     - 298.6 / 60.6
     - 301.0 / 67.3
     - 183.9 / 45.2
     - +5.9 / +4.2
   * - c4
     - BUFx4f
     - BUFx8
     - BUFx6f
     - ICGx4
     - 20.28
     - 303.1 / 66.2
     - 313.6 / 79.4
     - 190.0 / 49.9
     - +11.1 / +1.1
   * - c5
     - BUFx6f
     - BUFx8
     - BUFx6f
     - ICGx4
     - 20.51
     - 296.3 / 65.6
     - 304.1 / 70.9
     - 178.8 / 41.9
     - +14.0 / +3.5
   * - c7
     - BUFx6f
     - BUFx12f
     - BUFx6f
     - ICGx4
     - 20.75
     - 288.9 / 63.0
     - 290.4 / 66.9
     - 170.8 / 41.9
     - +14.4 / +4.9

The limits are 80 ps of skew and 350 ps of insertion.

- Most of the gain is internal power of the level-1 and leaf buffers (level
  1 from 2.96 to 1.04 mW, leaf from 1.47 to 0.67 mW). The wire's switching
  power stays, since the nets are the same.
- Smaller gate copies save nothing. ICGx2 in c1 read 1.63 mW against 1.62,
  because the slower clock edge from a smaller level-1 buffer raises the
  copies' internal power about as much as the smaller cell saves. The same
  effect costs 0.1 to 0.2 mW wherever level 1 gets smaller (c3, c4).
- A BUFx8 at level 2 pushes the small clk_fab tree towards its skew limit
  (79.4 ps in c4), while BUFx12f keeps the release's insertion.

We took c7 into the flow (flow/config.mk, clock tree), with one change: a
macro clock pin keeps a BUFx16f of its own (``CTS_MACRO_BUFFER``), so that
the macros stay a leaf stage ahead of the flops. That costs about 0.15 mW of
c7's 3.0 mW.

Tree stage of the new flow
--------------------------

The CTS stage with these sizes, on release 1.0's placement (placement
estimate, ``build/flow/cts/clock_tree.rpt``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - new sizes
   * - clk_core latest / skew / macro offset ps
     - 347.6 / 75.2 / 20.6
     - 346.3 / 78.4 / 22.9
   * - clk_fab latest / skew ps
     - 321.8 / 58.0
     - 296.9 / 69.4
   * - clk_lnk latest / skew ps
     - 188.0 / 44.5
     - 196.1 / 55.9
   * - clk_core to clk_fab mean difference ps
     - 2.4
     - 26.6
   * - hold buffers
     - 7,428
     - 7,702
   * - setup clk_core / clk_fab / clk_lnk ps
     - +10.4 / +15.3 / +92.1
     - +9.6 / +40.7 / +88.8

The placement estimate reads clk_core late against extraction. In release
1.0 the core-to-fab difference went from 2.4 ps (core later) at this stage
to 16.0 ps (fab later) once routed, so about 8 ps is expected here, against
the 40 ps limit.

Clock wire
----------

Detailed route rewrites the wires of 1,905 of the 1,906 clock nets that the
clock-routing stage routed first (run full-8). scripts/clock_wire_length.py
compared their lengths in run full-10's clock-routing and ECO databases
(the same SHA-256 as the release's):

::

    build/flow/clockroute/hxe.odb: 1906 clock nets, 51125.8 um
    build/flow/eco/hxe.eco.odb: 1906 clock nets, 51320.4 um
    same length 1590, longer by over 2% 112, shorter by over 2% 5

So the wires are rewritten, but 1,590 nets keep their exact length and the
total grows by 0.4%. The clock wire's length, and with it most of its
switching power, is set by the clock-routing stage, and the rewiring is not
a lever for power. Why the router rewrites the shapes at all was not found.
The extracted clock-net capacitance grows from 5.7 pF (clock nets alone) to
8.5 pF at sign-off, which is the coupling to the signals routed around
them.

Hold buffers
------------

Release 1.0 holds 7,506 hold buffers (0.30 mW, 1.2% of the standard-cell
power), most of them from the tree stage's repair with a 15 ps margin on the
placement estimate. scripts/hold_buffer_slack.tcl read each one's worst hold
slack and own delay on the released database with sign-off's SS and FF
parasitics, and scripts/hold_buffer_need.py counted the buffers that a chain
could lose while its slack stays above a margin:

::

    margin 0 ps: 5408 of 7506 hold buffers removable (4334 chains)
    margin 5 ps: 4579 of 7506 hold buffers removable (4334 chains)
    margin 8 ps: 3758 of 7506 hold buffers removable (4334 chains)

So the routed design needs only about half of them at the ECO's 8 ps margin.
That is worth at most 0.15 mW and about 270 um2, so we left the margin as it
is. The count is an estimate: buffers are grouped into chains by equal
slack, and the wire that a removed buffer leaves is not timed.

Not done
--------

- ``repair_timing -recover_power 100`` on the routed release database
  crashed at its first resize (signal 11 in ``grt::GlobalRouter::addDirtyNet``
  from ``dbInst::swapMaster``), so power recovery of the repair buffers and
  logic was not judged.
- Gating the 2,531 flops that have no clock gate (3.03 mW, 1.2 uW each
  against 0.2 uW behind a gate) needs an RTL change and a run from
  synthesis, and was not tried. The largest groups are the packer's
  ``slot_next`` and ``free_slot`` arrays (384 flops each, 0.43 mW each),
  then the unpacker's result entries (80), the receive FIFO's
  ``sop_column`` (64) and the halo banks' ``slot_index`` (64).
