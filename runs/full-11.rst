Run full-11: smaller tree buffers from an empty build folder
=============================================================

Run full-11 is the first full run with the tree sizes of run power-1
(commit b20fc16): BUFx6f at level 1 and at the leaves, BUFx12f at level 2,
BUFx16f above and at each macro clock pin. It was ``make signoff`` in a
clean clone of b20fc16 beside the lock folder, with an empty build folder
and an empty HOME, at the flow's thread counts (8, and 14 for the routes),
started at 01:34 on 25 December. It shared the machine with the read-back
and sign-off runs of releases 1.0 and 1.0.1 for most of its length.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis to placement (with scan and stitching)
     - 01:41
   * - trees
     - 01:46
   * - clock routing
     - 02:20
   * - global route and repair
     - 02:50
   * - detailed route (1 h 6 min, 0 violations)
     - 04:02
   * - ECO first pass
     - 04:32
   * - ECO second pass
     - 04:50

Synthesis, floorplan and placement give the release's databases, since
their inputs are unchanged. The trees are the new sizes, and every stage
after them differs from the release.

Trees
-----

::

    clock     flop_min flop_mean flop_max macro_min macro_max  offset    skew
    clk_core    274.2   309.6   346.3   267.9   308.5    22.9    78.4   (tree stage)
    clk_core    208.8   234.3   255.9   199.5   224.3    23.7    56.4   (clock nets routed alone)
    clk_core    230.2   261.0   290.9   221.6   253.9    25.6    69.3   (detailed route)

At the tree stage 7,702 hold buffers went in (release 1.0: 7,428), and
setup after repair was +9.6 / +40.7 / +88.8 ps (core, fabric, link). The
macros sit 25.6 (core) and 34.8 ps (link) ahead of the flops after detailed
route, against 23.5 and 28.4 in the release, because their own BUFx16f is
now faster than the leaf stage of the flops.

Global route had no overflow and +42.7 / +75.8 / +65.1 ps after repair.
Detailed route ended with 0 violations after 1 h 6 min (peak 19.2 GB). By
the flow's extraction it read -5.3 ps of setup at SS and -3.9 ps of hold at
FF, against +3.5 and -5.6 ps in the release.

ECO
---

The first pass split 48 nets for slew and added 179 cells. Its detailed
route stopped at once with DRT-1231 on a pin that it had not touched
(``u_halo.g_bank[1].g_slot[0].word[22]/SE``), and the flow destroyed that
net's wires and started the route again in the same session. That second
route did not read the design again, and it stayed at 1,177 violations
from its fifth iteration to its twentieth: 660 shorts, 374 end-of-line
keep-outs, and spacing errors, nearly all on the pass's new nets
(``net28908`` to ``net29063``), routed through their neighbours and the
M4 supply straps. Its report::

    detailed route 20.7 min, 1177 violations
    after, flow extraction:
    ss setup -41.1 ps hold 30.4 ps failing hold endpoints 0 slew violations 0

The second pass, in a session of its own, routed the whole design clean
(172, 7, 1, 0 violations). It repaired setup on the first pass's broken
extraction, though, so it changed only five cells, and ended short::

    detailed route 13.8 min, 0 violations
    after, flow extraction:
    ss setup -2.3 ps hold 30.5 ps failing hold endpoints 0 slew violations 0
    ff setup 249.8 ps hold 4.5 ps failing hold endpoints 0 slew violations 0

Commit 4ac44b3 fixes the cause: a detailed route that stops with DRT-1231
now writes its database and counts and exits, and a new session routes
from them (run full-12).

Clock tree and sign-off
-----------------------

``make check-clock-tree`` passes every target on the ECO database:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - full-11
   * - clk_core skew / latest ps
     - 65.3 / 288.8
     - 69.1 / 290.7
   * - clk_fab skew / latest ps
     - 57.2 / 289.4
     - 67.6 / 261.8
   * - clk_lnk skew / latest ps
     - 39.2 / 165.5
     - 50.2 / 173.3
   * - core-to-fab mean difference ps
     - 16.0
     - 12.6
   * - hold buffers
     - 7,506, 4.3%
     - 7,727, 4.5%
   * - SLVT cells
     - 3.0%
     - 3.1%
   * - standard cells, area
     - 72,868, 12,642.5 um2
     - 73,037, 12,581.1 um2

The sign-off run at b20fc16 (05:02 to 05:41) fails setup by 2.3 ps, and
rebuilt and record are open on the pending rows that the commit carries::

    FAIL  slack        35 of 36 items passed, 307 s
            fail setup/func/SS: -0.00226 ns (at least 0), rx_enable/QN to u_halo.g_bank[1].g_slot[1].u_slot_gate.u_icg_clone_3/ENA; 2 of 43130 endpoints miss, by 0.004357 ns in all
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL hxe (not signed off): 28 passed; failed: slack; open: rebuilt, record; not applicable: frozen, antenna, levels

Every other check passes, DRC, LVS, routing, IR drop (1.45%), gate-level
simulation and mutants among them. Slack by corner (ps):

=========  ===============  ===============  ===============
mode       SS setup / hold  TT setup / hold  FF setup / hold
=========  ===============  ===============  ===============
func       -2.3 / +19.5     +185.4 / +9.4    +252.5 / +1.7
shift      +624.2 / +19.5   +744.8 / +9.4    +811.2 / +1.7
=========  ===============  ===============  ===============

Release 1.0 read +12.4 / +25.3, +188.0 / +14.7 and +247.4 / +7.4 in
func. Total power is 133.33 mW (136.14), clock power 8.27 mW (11.05),
1,108,758 um of wire (1,114,220).

Its power table (``power/instances.tsv``, the workload at TT) gives 21.06
mW in the standard cells, against 23.86 mW in release 1.0, so the goal of
21.4 mW is met by 0.34 mW. By cell class (``make power-breakdown``,
``runs/power-release-1.0.rst`` and ``runs/power-full-11.rst``), in mW:

=========================== =========== =========
cell class                  release 1.0 full-11
=========================== =========== =========
tree buffers, level 1       5.333       3.594
tree buffers, leaf          2.373       1.570
tree buffers, level 2       1.318       0.979
tree buffers, above         0.413       0.413
clock-gate copies           1.618       1.711
flops behind a gate         3.334       3.335
flops without a gate        3.028       3.017
repair buffers              3.723       3.698
hold buffers                0.296       0.329
logic                       2.428       2.414
standard cells              23.86       21.06
=========================== =========== =========

The saving is where run power-1 put it. Level 1 keeps 0.2 mW of its old
power in the 32 BUFx16f at the macro clock pins, and the gate copies take
0.09 mW more from the slower edge of their level-1 drivers.

.. figure:: full-11-units.png

   The ECO database of run full-11 (``make image-units
   UNITS_DB=build/flow/eco/hxe.eco.odb``, reduced to 640 pixels and 64
   colours with ImageMagick): macros by memory, standard cells by unit. The
   placement is release 1.0's, since the stages before the trees are.

Not checked
-----------

- The views of this run were written by the flow of b20fc16, which has no
  early views, and they were not committed. Its ``make check-views`` read
  the late views only.
- The tree sizes were not tried with LVT cells, and the gate copies keep
  ICGx4.
