Seventh full run: halo push by bank, spacing rule on the upper clock nets, SLVT in setup repair
===============================================================================================

Run full-7 is the first layout of the RTL in which the unpacker sends one
push bit per halo bank from one-hot bank registers (commit 1b57c89; see the
specification's RTL freeze section). The flow changes since run full-6:

- The clock nets are routed with the ``clock_2s`` rule (double spacing on
  M4 to M7), and then every clock net that drives a register or a macro
  clock pin loses the rule before the signals are routed
  (``CLOCK_SPACING_NETS = upper``, ``flow/clockroute.tcl``). 369 of the
  1,906 clock nets keep it.
- Slew and capacitance repair aims 20% under the limits
  (``REPAIR_SLEW_MARGIN``) at the tree, global-route and ECO stages.
- Setup repair at global route and in the ECO may use SLVT
  (``SETUP_REPAIR_VT = L R SL``); the other repairs keep LVT and RVT.
- The flow times the reset pins' hold as ``shift`` does (the functional
  SDC's reset-pin hold exception is left out when the flow reads it), so
  the repairs see those paths.
- The ECO's hold margin is 10 ps (5 ps in full-6).
- The views are written without the SDC's port loads (`Hand-off views
  <views-1.rst>`_).

How it ran
----------

A fresh clone of commit 3f7e60d with an empty build folder and an empty
``HOME``, ``env -i PATH=$PATH HOME=... make signoff`` at the flow's thread
counts (8, and 14 for the routes). It ran without a stop. An earlier start
of the same flow at 55f1074 (which builds the same, its successor changing
only documents) was ended by a restart of the machine during detailed route;
its figures up to global route are the same as this run's to the last digit
(2,925 hold buffers at the tree stage, +22.3 ps setup at global route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis to placement (with scan and stitching)
     - 03:27
     - 7
   * - trees
     - 03:31
     - 4
   * - clock routing (global 10.1 min, detailed 12.1 min)
     - 03:57
     - 26
   * - global route and repair (global route 12.3 min)
     - 04:27
     - 30
   * - detailed route (46 min 36 s)
     - 05:19
     - 51
   * - final extraction and reports
     - 05:21
     - 2

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Reading
     - clk_core min / mean / latest (ps)
     - skew core / fab / link (ps)
     - core to fab mean (ps)
   * - tree stage, estimate
     - 280.4 / 310.9 / 347.6
     - 75.2 / 58.0 / 44.5
     - +2.4
   * - clock nets routed and extracted
     - 214.5 / 236.2 / 255.4
     - 51.2 / 45.1 / 36.2
     - -11.5
   * - final database, extracted by the flow
     - 236.0 / 261.3 / 288.5
     - 63.6 / 56.6 / 39.1
     - -11.9
   * - full-6 final, for comparison
     - 237.1 / 268.0 / 305.2
     - 78.7 / 68.2 / 37.5
     - +0.1

The tree stage's hold repair added 2,925 buffers (213.2 um2, 1.78% of
standard-cell area) against 5,252 in full-6; its estimate's skew was 75.2 ps
against 100.8. The signal wires added 33.1 ps to clk_core's latest arrival
and 12.4 ps to its skew (42.6 and 15.9 ps in full-6).

The clock-routing stage's global route reported GRT-0273 on five nets. Its
detailed route took 12 min 7 s.

Global route and setup
----------------------

No overflow in the final congestion report, 1,265,646 um. Slew repair
inserted 1,421 buffers in 766 nets and resized 124 cells. Setup repair on
the merged parasitics (the signals' estimate, the clock nets' extraction):

::

    [INFO RSZ-0094] Found 510 endpoints with setup violations.
        final | ... |   15.927 | ... | u_halo.g_bank\[2\].g_slot\[0\].word\[117\]/D
    [INFO RSZ-0051] Resized 168 instances: 23 up, 0 up match, 0 down, 145 VT
    clk_core wns 22.3 ps tns 0.0 ps failing endpoints 0
      slack 22.3 levels 9 from u_unpacker.way_id[3][29]/QN to u_unpacker.head_hit/D
      slack 27.9 levels 15 from u_core_rst_sync.stage[2]/QN to u_halo.g_bank[0].g_slot[1].u_slot_gate.u_icg_clone_4/ENA
    clk_fab wns 78.8 ps tns 0.0 ps failing endpoints 0
    clk_lnk wns 74.1 ps tns 0.0 ps failing endpoints 0

Global route met the +20 ps aim in every clock for the first time (full-6:
-32.3 ps). The halo slot clock-gate enables are still among the worst
endpoints, now from the core reset synchronizer's last stage, but 27.9 ps
clear instead of 141.8 ps short before repair.

The congestion file of the first global route
(``groute/congestion.rpt``) names two grid cells on pre-routed clock nets
(usage 204 against a capacity of 21 and 23), while the router's final
report reads no overflow on any layer. The cause of that entry was not
read further.

Detailed route and the final database
-------------------------------------

Detailed route took 46 min 36 s on 14 threads (peak 19.2 GB), against
1 h 55 min in full-6:

::

    34022, 5244, 3292, 869, 442, 269, 247, 209, 118, 53, 7, 2, 2 violations
    clock nets 1905 of 1906 with wires changed by the detailed route of the signals

It stopped at the iteration bound with two Metal3 spacing violations
between signal nets and the supply rails near (137.5, 106) um. The router
still changes nearly every clock net's wires among the signals, as in full-6
with the rule on every clock net, so the rule is not the cause of that; it
was the cause of most of full-6's route time.

The final database, extracted by the flow:

::

    clk_core wns -13.3 ps tns -65.7 ps failing endpoints 12
      slack -13.3 levels 15 from u_core_rst_sync.stage[2]/QN to u_halo.g_bank[0].g_slot[1].u_slot_gate.u_icg_clone_4/ENA
      slack -6.9 levels 11 from u_unpacker.row_read[0]/QN to u_halo.g_bank[2].g_slot[0].word[117]/D
      slack -6.2 levels 14 from beat_sop/QN to u_cfg.g_queue[2].u_gate.u_icg_clone_34/ENA
    clk_fab wns 47.3 ps tns 0.0 ps failing endpoints 0
    clk_lnk wns 86.3 ps tns 0.0 ps failing endpoints 0
    ss hold wns 4.2 ps
    ff hold wns -4.8 ps

.. figure:: full-7-units.png

   The ECO database of run full-7 (``make image-units
   UNITS_DB=build/flow/eco/hxe.eco.odb``, reduced to 32 colours): macros by
   memory, standard cells by unit.

Setup lost 35.6 ps from global route to extraction, as in full-6 (30 ps).
The worst path reaches the slot-gate copy over an OR3x2 whose output wire
takes 161.8 ps and then five wire buffers (``wire19399`` to ``wire19403``)
across the halo cache, and the copy is clocked 62.7 ps before the
synchronizer stage that launches. Read from the ECO database's DEF, the path
crosses the die twice: the synchronizer's last stage at (64.0, 168.5) um,
an ``OR3x1`` at (62.0, 57.0), the enable logic at (202.3, 93.7) to
(222.8, 107.5) beside the halo macros, and then the wire buffers back west to
the gate copy at (70.8, 160.7), the centre of a group of that slot's flops
placed in the west half.

ECO stage
---------

On sign-off's parasitics of the final database (``eco/eco.rpt``):

::

    before, sign-off parasitics:
    ss setup -13.3 ps hold 4.2 ps failing hold endpoints 0 slew violations 4
    ff setup 249.8 ps hold -6.5 ps failing hold endpoints 24 slew violations 1
    [INFO RSZ-0034] Found 128 slew violations.
    [INFO RSZ-0038] Inserted 107 buffers in 125 nets.
    [INFO RSZ-0094] Found 12 endpoints with setup violations.
        final | ... |    0.260 | ... |      0 | ...
    [INFO RSZ-0046] Found 940 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 988 hold buffers.
    cells added 1095 (hold buffers 988), removed 0, resized 6, moved 0
    nets rerouted 2165 (1069 changed, 1 for DRT-1231 in 1 restarts, 1095 new)
    detailed route 36.0 min, 385 violations
    after, flow extraction:
    ss setup -9.8 ps hold 25.7 ps failing hold endpoints 0 slew violations 2
    ff setup 255.8 ps hold 5.6 ps failing hold endpoints 0 slew violations 0

Slew repair counts pins against limits 20% lower, and hold repair against a
10 ps margin. The slew margin did its work before the ECO: 4 pins over the limit at SS
on the final database, against 145 in full-6. The ECO's 10 ps hold margin,
though, took in 940 endpoints, most of them a few picoseconds clear already,
and their 988 buffers were more than its detailed route could finish: the
count stood at 385 for the last eight iterations. Setup repair, aimed at
zero on sign-off's parasitics, read +0.3 ps, and the routes of its changes
and of the hold buffers left -9.8 ps on the same paths.

Sign-off
--------

``make signoff`` ended with ``signoff run signoff/hxe.toml -j 8`` on the ECO
database:

::

    SIGNOFF FAIL hxe (not signed off): 24 passed; failed: routing, lvs, slack, rebuilt, record; open: electrical; not applicable: lock, frozen, antenna, levels

.. list-table::
   :header-rows: 1

   * - Item
     - Run full-7, ECO database
     - Run full-6, ECO database
   * - setup, ``func``, SS
     - -9.8 ps, 4 of 43,130 endpoints, 21.9 ps in all, from
       ``u_core_rst_sync.stage[2]`` to two copies of
       ``u_halo.g_bank[0].g_slot[1].u_slot_gate``
     - -63.2 ps, 58 endpoints
   * - hold, FF / TT / SS (both modes)
     - +7.3 / +18.3 / +28.5 ps
     - -1.1 (``func``) and -3.9 (``shift``) ps at FF
   * - slew, SS / TT / FF
     - 2 / 1 / 1 pins, worst ``wire22745/A`` 322.4 ps at SS (323.4 at FF),
       limit 320
     - 41 / 20 / 20 pins, worst 402.4 ps
   * - routing and LVS
     - one short, ``VDD`` to ``net12829`` on M3 at (137.608, 107.730) um,
       the detailed route's last violation before the ECO; DRC passes
     - pass
   * - IR drop, power
     - 1.46% (10.2 mV), 136.02 mW
     - 1.46%, 135.76 mW
   * - bench, coverage, mutants, equivalence, gate-level simulation,
       crossings, DRC, clocks, constraints
     - pass
     - pass
   * - ``rebuilt``, ``record``
     - fail: the committed views and ``runs/signoff.csv`` are run full-6's
     - pass
   * - pending rows
     - the two hold rows fail, since nothing fails under them
     - rows written after the run

The own checks on the ECO database: ``make check-clock-tree`` passes every
target (clk_core 63.1 ps skew and 287.2 ps latest, clk_fab 56.7 and 286.9,
clk_lnk 39.1 and 165.4, core to fabric 13.0 ps, hold buffers 2.3% of
standard-cell area, SLVT 2.9% of 69,241 cells); the scan-shift simulation
passes on every chain and catches its broken chain; the four-state check
passes and catches its fault. ``make check-views`` fails on the same class
as before, the clock-to-output minimum arcs (``lnk_tx_data[0]`` 15.4 ps and
``agg_rsp_data[0]`` 19.6 ps at SS, ``agg_rsp_data[0]`` 11.4 ps at FF, over
the tolerance).

The short sits in a cluster of about 40 ``OAI22x1`` cells within 6 um that
share ``net12829`` on their A2 pins, around (131 to 138, 102 to 114) um.
Detailed route held its two violations there from the eleventh iteration to
its bound of 12, and the ECO did not touch that net.

What failed or went unchecked
-----------------------------

- Setup at SS in ``func``: -9.8 ps at four endpoints, the halo slot-gate
  copies fed from the core reset synchronizer's last stage through 15
  levels, five of them wire buffers across the halo cache. Global route
  read +27.9 ps on this path and the final database -13.3 ps.
- One short on M3 (routing and LVS) and two slew pins 2.4 and 0.1 ps over
  the limit.
- The views, the record and two pending rows were stale for this database,
  so ``rebuilt``, ``record`` and the hold rows fail. They were not written
  again from it, since run full-8 was started on the changes below before
  this sign-off ended.
- The cause of the congestion file's two entries at global route was not
  read.

Changes for the next run
------------------------

Commit d800d81, run full-8:

- The tree stage's hold margin goes from 5 to 15 ps, so that the main
  route carries the hold buffers that the ECO had to add (FF hold lost
  9.8 ps from the tree stage's estimate to the final database).
- The ECO's hold margin goes from 10 to 8 ps (sign-off read +7.3 ps at FF
  after an aim of 10).
- Global route's setup aim goes from 20 to 40 ps (35.6 ps lost to
  extraction), and the ECO's setup repair aims 10 ps past zero.
- Detailed route may take 20 iterations (12 before), for the two
  violations that it left.
