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
