Eighth full run: hold margin at the tree stage, setup margins at global route and in the ECO
============================================================================================

Run full-8 is run full-7's RTL and flow with the margins of commit d800d81
(see "Changes for the next run" in `Seventh full run <full-7.rst>`_):

- hold repair at the tree stage aims 15 ps past zero (5 before), so that
  the main route carries the hold buffers that the ECO had to add;
- the ECO's hold margin is 8 ps (10 before);
- setup repair at global route aims 40 ps past zero (20 before), and the
  ECO's setup repair 10 ps (0 before);
- detailed route may take 20 iterations (12 before).

How it ran
----------

A fresh clone of commit d800d81 with an empty build folder and an empty
``HOME``, ``env -i PATH=$PATH HOME=... make signoff`` at the flow's thread
counts (8, and 14 for the routes), started at 06:07. Its first 45 minutes
shared the machine with run full-7's checks and sign-off. This record was
written while the run went on; what it had not reached when the session's
work was landed is listed at the end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
   * - synthesis to placement (with scan and stitching)
     - 06:14
   * - trees
     - 06:18
   * - clock routing
     - 06:49
   * - global route and repair (global route 10.2 min)
     - 07:16

Trees and hold
--------------

The trees are built as in full-7 and come out the same (clk_core 75.2 ps
skew and 347.6 ps latest at the tree stage, 51.2 and 255.4 ps once the
clock nets are routed and extracted). Hold repair at 15 ps added 7,428
buffers (541.5 um2, 4.39% of standard-cell area) against 2,925 (1.78%) at
5 ps. Setup after the tree stage's repair: clk_core +10.4 ps, clk_fab +15.3
ps (+21.7 in full-7), clk_lnk +92.1 ps.

Global route and setup
----------------------

No overflow, 1,264,826 um (full-7: 1,265,646). Slew repair inserted 1,361
buffers in 717 nets. Setup repair on the merged parasitics:

::

    [INFO RSZ-0094] Found 587 endpoints with setup violations.
           0* | ... | -123.894 | ... |    587 | u_halo.g_bank\[1\].g_slot\[2\].u_slot_gate.u_icg_clone_3/ENA
        final | ... |   41.335 | ... |      0 | u_unpacker.head_bank\[3\]/D
    [INFO RSZ-0051] Resized 353 instances: 53 up, 0 up match, 0 down, 300 VT
    clk_core wns 45.6 ps tns 0.0 ps failing endpoints 0
      slack 45.6 levels 14 from u_cfg.batches_completed[2]/QN to u_cfg.batches_completed[31]/D
      slack 47.4 levels 14 from u_packer.round_robin[0]/QN to _77746_/D
    clk_fab wns 85.3 ps tns 0.0 ps failing endpoints 0
    clk_lnk wns 66.3 ps tns 0.0 ps failing endpoints 0

With the 40 ps aim the repair reached +41.3 ps on its own reading and
+45.6 ps in the stage's report, and the halo slot-gate enables are no longer
among the worst five paths of clk_core. 300 of the 353 resized cells were
threshold-voltage swaps (145 of 168 in full-7).

Detailed route
--------------

Detailed route counted, iteration by iteration (``route/route.log``):

::

    35045, 6186, 4036, 1402, 958, 734, 496, 415, 328, 214, 43, 8, 7

Run full-7 had 34,022, 5,244, 3,292, 869, 442, 269 in its first six
iterations, so the route runs slower with 4,500 more hold buffers among the
signals.

It reached no violation at the 15th iteration and took 1 h 3 min 50 s on
14 threads (peak 19.1 GB; full-7: 46 min 36 s, two violations left at 12).
It still changed the wires of 1,905 of the 1,906 clock nets.

The final database
------------------

Extracted by the flow:

::

    clk_core wns 3.5 ps tns 0.0 ps failing endpoints 0
      slack 3.5 levels 11 from u_cfg.map_select[4]/QN to map_wr_data[90]/D
      slack 4.3 levels 16 from config_valid/QN to u_cfg.g_queue[3].u_gate.u_icg_clone_34/ENA
    ss setup wns 3.5 ps
    ss hold wns 1.4 ps
    ff setup wns 253.2 ps
    ff hold wns -5.6 ps

Setup is met on the final database for the first time (full-7: -13.3 ps,
full-6: -62.2 ps); it lost 42.1 ps from global route, against 35.6 ps in
full-7. The worst paths are now the configuration table's clock-gate
enables and its mapping write data, not the halo slot gates. FF hold still
misses by 5.6 ps at ``scan_in[1]`` into ``u_dedup.g_queue[1].stored[20]``
and by 5.5 ps into a halo macro's data input, so the extra tree-stage margin
did not remove the worst misses, which move by more than 15 ps between the
placement estimate and extraction.

.. list-table:: Clock trees on the final database (flow extraction, ps)
   :header-rows: 1

   * - Clock
     - min / mean / latest
     - skew
   * - clk_core
     - 234.5 / 260.6 / 289.0
     - 65.2
   * - clk_fab
     - 232.2 / 276.2 / 289.4
     - 57.2
   * - clk_lnk
     - 140.1 / 156.2 / 165.5
     - 39.2

ECO stage
---------

On sign-off's parasitics of the final database (``eco/eco.rpt``):

::

    cells added 196 (hold buffers 75), removed 0, resized 1, moved 0
    nets rerouted 387 (191 changed, 0 for DRT-1231 in 0 restarts, 196 new)
    detailed route 17.5 min, 0 violations
    stage 20.4 min
    before, sign-off parasitics:
    ss setup 3.5 ps hold 1.4 ps failing hold endpoints 0 slew violations 15
    ff setup 246.9 ps hold -8.3 ps failing hold endpoints 6 slew violations 4
    after, flow extraction:
    ss setup 14.0 ps hold 25.7 ps failing hold endpoints 0 slew violations 15
    ff setup 253.0 ps hold 4.9 ps failing hold endpoints 0 slew violations 3

With the hold margin moved to the tree stage the ECO buffered 71 endpoints
(75 cells) instead of 940 (988), and its detailed route ended with no
violation in 17.5 minutes (full-7: 385 left after 36 minutes). Its setup
repair aimed 10 ps past zero and the routed result kept +14.0 ps. Slew
repair inserted 120 buffers in 135 nets, yet 15 pins at SS stay over the
limit before and after; which pins the flow's count names was not read.

Timing on the ECO database
--------------------------

``make check-clock-tree`` passes every target (clk_core 65.5 ps skew and
288.8 ps latest, clk_fab 57.2 and 289.6, clk_lnk 39.2 and 165.5, core to
fabric 16.3 ps, hold buffers 4.3% of standard-cell area). The scan-shift
simulation passes on every chain and catches its broken chain.

``signoff run signoff/hxe.toml --only slack,electrical -j 6`` on the ECO
database, run beside the run's own checks with an output folder of its own:

::

    figures: period_ns=1 setup_slack_ns=0.013973 hold_slack_ns=0.007264
    slew/func/SS fail 15 pins over; worst u_packer.u_claim_gate.u_icg_clone_36/SE 0.3542 ns (at most 0.32), u_halo.g_bank[0].g_slot[2].word[93]/D 0.3507 ns (at most 0.32)
    slew/func/TT fail 4 pins over; worst u_packer.u_claim_gate.u_icg_clone_36/SE 0.3479 ns (at most 0.32), u_packer.u_claim_gate.u_icg_clone_35/SE 0.3362 ns (at most 0.32)

Setup passes at every corner in both modes (+14.0 ps at SS), and hold too
(+7.3 ps at FF, +14.6 ps at TT, +25.4 ps at SS). The setup and hold rows of
``signoff/pending`` had nothing under them and were removed. The one class
of timing miss left is slew: 15 pins at SS and 4 at TT and FF, worst at the
test-enable pins of the packer's claim clock-gate copies, which the flow
holds as clock cells.

Sign-off of the ECO database
----------------------------

``make signoff``'s own sign-off run (``signoff run signoff/hxe.toml -j 8``,
output ``build/signoff-runs/full``) was read in the next session. The
session stop had ended it after the checks below; mutants, gate-level
simulation, DRC, IR, clocks, the SDC checks, goals, faults and record had not
reported, so their verdicts on this database are not known.

::

    FAIL  rebuilt      2 of 6 items passed
            fail views/hxe_func_ss.lib: 5934 entries differ from build/views/hxe_func_ss.lib: hxe/area (34834.453 against 35404.598), ...
    PASS  placement, size, structure, grid, design, crossings, equiv, bench, coverage, parasitics, corners
    OPEN  electrical   7 of 13 items passed (the six slew rows, as above)
    FAIL  slack        36 of 39 items passed
            fail pending/setup/func/SS: nothing fails under the pending row hxe:slack:setup/func/SS: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  macros, rtl, power
    PASS  routing      5 of 5 items passed

Routing and LVS pass: the M3 short of run full-7 is not in this route, and
its three pending rows were removed. ``rebuilt`` fails because the committed
views are run full-6's; the ``slack`` failures are the pending rows that
commit 3472030 removed after this run had started from d800d81.

Slew diagnosis
--------------

The 15 pins over 320 ps at SS were read on the ECO database with sign-off's
SS parasitics (``report_net`` and the SPEF's resistances). They sit on three
nets:

============ ======================== ===== ====== ======= ============ =========
net          driver                   loads C (fF) R (kOhm) driver slew worst load
============ ======================== ===== ====== ======= ============ =========
net28667     wire28669, BUFx2         7     35.7   5.3     245.7 ps     350.7 ps
net19395     load_slew19397, BUFx16f  12    45.6   7.4     29.3 ps      354.2 ps
net28695     wire28697, BUFx2         4     36.3   4.2     247.8 ps     329.8 ps
============ ======================== ===== ====== ======= ============ =========

(R is the sum of the net's SPEF resistors.) Each driver is 80 to 100 um
from its far loads (for example (176, 54) to (232, 99) um for net28667), and
the routed wires carry 4 to 7 kOhm. net19395 is the scan_en branch into the
packer's twelve claim clock-gate copies: its BUFx16f switches in 29 ps, and
the wire alone brings the far SE pins to 342 and 354 ps. The clock-gate
copies being held as clock cells does not matter here; the fault is the
wire. The two BUFx2 were placed by repair_design before the ECO, and the
ECO's repair_design found these pins, yet changed nothing on them: it judges
a net on its Steiner tree and the average wire RC (32 Ohm/um), which gives
about 3.3 kOhm for net28667's 101 um reach against the 5.3 kOhm that the
SPEF's resistors sum to. On which layers the three nets were routed was
not read.

Fix (commit 6997d45): after its repair_design, the ECO gives each net with a
load over 270 ps at SS (``ECO_SLEW_SPLIT_PS``) one BUFx4f halfway between the
driver and the centroid of its far loads (those at least half as far as the
farthest slow one), and moves those loads to it. Tried on this database
with sign-off's parasitics, without routing, the step split 17 nets. Over
270 ps there were 64 pins, over 256 ps 99, on nets of 40 um or more.

What was not reached
--------------------

- Mutants, gate-level simulation, DRC, IR, clocks, the SDC checks, goals,
  faults and record did not report on this database (the session stop).
- The views of this database were built but not committed, and
  ``runs/signoff.csv`` was not written from it; ``rebuilt`` and ``record``
  stay pending.
- Release 1.0 is not made.
