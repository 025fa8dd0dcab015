Clock trial 2: fewer clock-gate copies
======================================

Run full-15 missed the standard-cell power goal (22.01 mW against 21.4).
Its breakdown by cell class (``make power-breakdown`` on its sign-off run)
puts 7.96 mW in the clock trees and the 1,384 copies of the RTL's 187 clock
gates, and 3.19 mW in the 2,674 flops that no gate holds:

============================ ======== ======== ======== ======== ========
cell class                      cells   int mW    sw mW  leak mW total mW
============================ ======== ======== ======== ======== ========
repair buffer                   11110    0.904    3.233    0.008    4.145
flop behind a gate              16959    3.174    0.404    0.005    3.583
tree buffer, level 1              315    1.082    2.426    0.002    3.510
flop without a gate              2674    3.125    0.063    0.001    3.188
logic                           34071    1.011    1.571    0.031    2.613
clock-gate copy                  1384    1.082    0.587    0.041    1.709
tree buffer, leaf                 182    0.548    0.948    0.001    1.496
hold buffer                      9150    0.282    0.240    0.001    0.523
============================ ======== ======== ======== ======== ========

Against run full-14 (21.32 mW) the repair buffers gained 0.25 mW, the level-1
tree 0.12, the clock-gate copies 0.09, the hold buffers 0.09 and the flops
without a gate 0.09 (the mends' 76 new flops).

A probe script on full-15's ECO database, not kept, traced each repair
buffer to the net that its tree starts from: 5,875 nets, the largest with
64 uW of buffers; no net or bus stands out. A global placement whose timing-driven buffering was all undone
(``-keep_resize_below_overflow 0``) left 1,637 nets with slew misses, and
repair after placement put back 7,385 buffers, as many as it had kept, with
-536 ps before setup repair. That probe was dropped.

The copies come from ``flow/clone_gates.tcl``, which halved a gate's flops
until each group had at most ``CTS_LEAF_SINKS`` (24) pins within
``CTS_LEAF_SPAN`` (40 um). Halving leaves 25 pins as 12 and 13: the 1,384
copies held 12.3 flops each on average. Each copy costs its own internal
power and a clock pin on the level-1 net.

Trials
------

Each trial is the flow's clock step (``make cts``, five threads) on one
placement: commit bad053a's flow with the synthesis that maps arrays word
by word (commit 954a1ec's ``flow/synth.tcl``), in a scratch build folder. Power is ``scripts/cts_power.tcl`` on each
clock step's database: TT, placement parasitics, propagated clocks, an
activity of 0.1 everywhere. Its clock group counts the tree's cells and the
gate copies, still SLVT (the threshold-voltage step comes in the ECO), so
only the differences between trials mean anything. Skew and insertion are
the clock step's own report before routing (``clock_tree_built.rpt``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Clock group (mW)
     - clk_core skew (ps)
     - core-fab difference (ps)
     - Hold buffers
     - Setup WNS core / fab / link (ps)
   * - c0: halving, 24 pins, 40 um (full-15's flow)
     - 1,343
     - 16.7
     - 112.0
     - 4.2
     - 8,951
     - +10.1 / +15.5 / +68.8
   * - c1: fewest pieces, 24 pins, 40 um
     - 1,125
     - 15.2
     - 80.1
     - 25.8
     - 7,638
     - +6.2 / +6.2 / +56.7
   * - c3: fewest pieces, 32 pins, 40 um
     - 999
     - 14.6
     - 92.8
     - 27.7
     - 7,983
     - +5.7 / +5.3 / +48.3
   * - c2: fewest pieces, 24 pins, 60 um
     - 918
     - 14.3
     - 114.5
     - 14.5
     - 7,543
     - +1.0 / +22.5 / +36.8

Choice
------

c3 goes into the flow: ``flow/clone_gates.tcl`` cuts a group of too many
pins into the fewest pieces that the pin limit allows, and
``CTS_LEAF_SINKS`` is 32. It takes 2.1 mW out of the probe's clock group, 13%
of it, with the span of every group unchanged. Scaled to the 7.96 mW that
sign-off gave full-15's trees and copies, that is about 1.0 mW; this is an
estimate, and the next full run's sign-off measures it. c2 saves a little
more but doubles the area that one copy's net covers and left +1.0 ps of
setup at the clock step. The core-fab difference before routing (27.7 ps)
is within the target of 40 ps; routing and the ECO's clock steps have moved
it by up to 10 ps in earlier runs, so the next run's clock-tree check is the
figure that counts.

Laid out
--------

Run full-16 laid out c3 (``runs/full-16.rst``). Sign-off read 20.08 mW of
standard-cell power against full-15's 22.01 mW, 1.93 mW less where 1.0 mW
was estimated, and the clock-tree check passed (clk_core skew 75.6 ps,
core-fab 30.0 ps). It missed sign-off's clock-pin slew at TT, which these
trials did not read: 80.3 ps against 60 ps on 507 pins behind 31 clock
gates with 30 to 32 flops each. Run full-15's leaves, at most 24 pins,
passed. c1 keeps 24 pins and cuts into the fewest pieces; it has not been
laid out.
