Runs
====

One line for each run that decided something. Timing is at SS in ``func``
with ideal clocks, placement parasitics, 30 ps (core, link) and 50 ps
(fabric) setup uncertainty and 5% derates (10% on the macros). Cells are
placed standard cells without taps. Hold is at FF unless stated. From cts-1 on, clocks are propagated, and
groute-1 and the full-1 and full-2 groute rows use global-route parasitics. The full-2 final
row is sign-off's reading of the routed design: extracted parasitics, SS, TT and FF, both
modes; its DRC column is the router's and sign-off's count.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS core / fab / link (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - 2bff4e1 drafts
     - detailed placement
     - -2,304 / -2,151 / -2,095 as the flow read it; -303 / +189 / -164 with scan_en held low
     - -19,043 as the flow read it
     - not read
     -
     -
     - not read
     - 33,607
     - `Trial netlist <trial-netlist.rst>`_
   * - place-2
     - 67fe94b
     - detailed placement
     - -167 / +242 / +154
     - -10.8
     - not read
     -
     -
     - 61,944
     - 34,723
     - `Trial netlist <trial-netlist.rst>`_
   * - place-3
     - 67fe94b, setup repair at placement
     - detailed placement
     - +0.6 / +242 / +154
     - 0
     - -8.3
     -
     -
     - 61,949
     - 34,724
     - `Trial netlist <trial-netlist.rst>`_
   * - place-4
     - 67fe94b, chains stitched
     - detailed placement
     - +0.9 / +240 / +120
     - 0
     - -8.4
     -
     -
     - 62,028
     - not read
     - `First clock trees and global route <cts-1.rst>`_
   * - cts-1
     - 67fe94b
     - clock tree and repair
     - -229 / -217 / +105 (reset pins only)
     - -0.71
     - -42.9 at FF
     -
     -
     - 77,897
     - not read
     - `First clock trees and global route <cts-1.rst>`_
   * - groute-1
     - 67fe94b
     - global route
     - -621 / -254 / +80
     - -173.7
     - -380 at SS, -366 at FF
     - 0
     - not run
     - 77,897
     - not read
     - `First clock trees and global route <cts-1.rst>`_
   * - full-1 place
     - e54a155 (flow d57c416)
     - detailed placement
     - +23.5 / +138.8 / +116.0
     - 0
     - not read
     -
     -
     - 62,034
     - not read
     - `First full run <full-1.rst>`_
   * - full-1 cts
     - e54a155 (flow d57c416)
     - own clock trees and repair
     - -143.8 / -128.8 / +94.7 (gate enables, reset pins)
     - -5.2
     - +4.9 at FF, 3,368 hold buffers (2.06%)
     -
     -
     - not read
     - 11,897.9 standard cells
     - `First full run <full-1.rst>`_
   * - full-1 groute
     - e54a155 (flow a8b2755)
     - global route and repair
     - -304.4 before repair, -239.9 after (worst, all clocks)
     - -7.6 after repair
     - -186.9 before hold repair
     - 0
     -
     - not read
     - not read
     - `First full run <full-1.rst>`_
   * - full-2 groute, first start
     - e54a155 (flow 174525e)
     - global route and repair, clock tree nets on M6-M7
     - -221.5 before repair, -164.5 after (worst, all clocks; reset pin)
     - -3.9 after repair
     - -158.9 before hold repair, 2,785 endpoints (stopped there)
     - 0
     -
     - not read
     - not read
     - `Second full run <full-2.rst>`_
   * - full-2 cts
     - e54a155 (flow 029b3dd)
     - own clock trees, slew repair, setup and hold repair
     - -125.5 / -128.8 / +94.7 (reset pins only)
     - -0.2
     - +5.0 at FF, 3,362 hold buffers (2.05%)
     -
     -
     - not read
     - 11,935.7 standard cells
     - `Second full run <full-2.rst>`_
   * - full-2 groute
     - e54a155 (flow 029b3dd)
     - global route and setup repair, no hold repair
     - -249.7 / -127.8 / +81.6
     - -41.0
     - -252.1 at FF (not repaired)
     - 0
     -
     - not read
     - not read
     - `Second full run <full-2.rst>`_
   * - full-2 final and sign-off
     - e54a155 (flow 774e6d8)
     - detailed route, GDS, full sign-off (extracted)
     - -185.8 at SS (func; TT +63.6, FF +133.5)
     - -23.5
     - -184.0 at FF (-155.7 at SS)
     - 0
     - 0 (router and sign-off DRC)
     - 68,569 placed (sign-off's count)
     - 12,199.1 standard cells
     - `Second full run <full-2.rst>`_
   * - full-3
     - e54a155 (flow 5a69cb3)
     - one clean ``make signoff``: synthesis to GDS, own checks, full sign-off
     - -185.8 at SS (func; TT +63.6, FF +133.5), as full-2
     - -23.4 (final stage, clk_core)
     - -184.0 at FF (-155.7 at SS), as full-2
     - 0
     - 0 (router and sign-off DRC)
     - 68,569 placed (sign-off's count)
     - 12,199.1 standard cells
     - `Third full run <full-3.rst>`_
   * - full-4
     - e54a155 (flow ee822d5)
     - clock nets routed first, then the signals; final and sign-off (extracted)
     - -245.8 / -60.1 / +114.0 at SS (func; TT +38.4, FF +122.4); global route did not repair setup (signals read without parasitics)
     - -43.5 (final stage, clk_core)
     - -15.0 at FF in func, -113.1 at SS in shift
     - 0
     - 0 (router and sign-off DRC)
     - 68,400 placed (sign-off's count)
     - 12,169 standard cells (sign-off)
     - `Fourth full run <full-4.rst>`_
   * - clock-1
     - e54a155 (flow b53a8f2 with trial changes)
     - SLVT tree and clock spacing rules, up to the clock nets' detailed route (run ended by a machine restart)
     - -238.0 (probe on full-4's global-route database with the merged SPEF; -100 after 30 repair iterations)
     - not read
     - not read
     - 0 (clock nets alone)
     - not reached
     - not read
     - not read
     - `Clock trial <clock-1.rst>`_
   * - shift-sdc
     - e54a155 (flow 4193513)
     - global placement and stitching, shift SDC read by OpenSTA
     - not read
     - not read
     - -128.6 in shift at the link FIFO first stages (full-4's latencies set as ideal), none once excepted
     -
     -
     - not read
     - not read
     - `Shift hold at the link FIFO synchronizers <shift-sdc.rst>`_
   * - full-5 groute
     - e54a155 (flow 3a90411)
     - merged parasitics at global route, SLVT tree, clock nets spaced on M4-M7; stopped in detailed route
     - -197.4 before repair, +4.8 / +40.6 / +95.7 after
     - 0 after repair
     - -9.7 at FF (not repaired at this stage)
     - 0
     - not reached
     - not read
     - not read
     - `Fifth full run <full-5.rst>`_
   * - eco-1
     - e54a155 (flow 3a90411 with the ECO stage)
     - ECO stage probes on full-5's stitched and tree databases; trial waiting for full-6's final database
     - not read
     - not read
     - 1,363 hold buffers at a 10 ps margin on the tree database (worst +4.7 ps at FF before), all placed with the other cells locked
     -
     - not reached
     - not read
     - not read
     - `ECO stage on the routed database <eco-1.rst>`_
   * - full-6 groute
     - 4ea7a72 (flow 5c6b47f)
     - changed RTL; global route and repair on merged parasitics
     - -228.4 before repair, -32.3 / +58.5 / +90.5 after (core reset into the halo slot-gate enables, 19 levels)
     - -0.73 after repair
     - -1.1 at FF (not repaired at this stage)
     - 0
     -
     - not read
     - not read
     - `Sixth full run <full-6.rst>`_
   * - full-6 final
     - 4ea7a72 (flow 5c6b47f)
     - detailed route (1 h 55 min), final database, the flow's extraction
     - -62.2 / +42.9 / +118.6 (halo cancel into the slot-gate enables, 17 levels)
     - -1.53
     - -7.3 at FF
     - 0
     - 0 (router)
     - not read
     - not read
     - `Sixth full run <full-6.rst>`_
   * - full-6 ECO and sign-off
     - 4ea7a72 (flow 5553c8a)
     - ECO stage (276 cells, 575 nets rerouted), views, full sign-off with ``--record`` (extracted)
     - -63.2 at SS (func; fab and link pass)
     - -1.05
     - -1.1 at FF in func, -3.9 at FF in shift (before the ECO -9.1)
     - 0
     - 1,141 of the router's own (clock spacing rule); sign-off DRC 0, LVS clean
     - 68,835 standard cells
     - 12,065.8 standard cells
     - `Sixth full run <full-6.rst>`_
   * - full-7 groute
     - 1b57c89 (flow 55f1074, run at 3f7e60d)
     - halo push by bank; clock spacing rule on the upper tree nets; SLVT in setup repair; global route and repair on merged parasitics
     - -141.8 before repair, +22.3 / +78.8 / +74.1 after
     - 0 after repair
     - not repaired at this stage
     - 0
     -
     - not read
     - not read
     - `Seventh full run <full-7.rst>`_
   * - full-7 final
     - 1b57c89 (run at 3f7e60d)
     - detailed route (46 min 36 s), final database, the flow's extraction
     - -13.3 / +47.3 / +86.3 (core reset synchronizer into the halo slot-gate copies, 15 levels)
     - -0.07
     - -4.8 at FF
     - 0
     - 2 (router)
     - not read
     - not read
     - `Seventh full run <full-7.rst>`_
   * - full-7 ECO and sign-off
     - 1b57c89 (run at 3f7e60d)
     - ECO stage (1,095 cells, 2,165 nets rerouted), views, full sign-off (extracted)
     - -9.8 at SS (func, 4 endpoints; fab and link pass)
     - -0.02
     - +7.3 at FF, +18.3 at TT, +28.5 at SS (both modes)
     - 0
     - 385 of the router's own; sign-off DRC 0; one M3 short (routing, LVS)
     - 69,241 standard cells
     - 12,381.9 standard cells
     - `Seventh full run <full-7.rst>`_
   * - full-8 groute
     - 1b57c89 (flow d800d81)
     - full-7 with hold margin 15 ps at the tree stage (7,428 hold buffers, 4.39%) and a 40 ps setup aim at global route
     - -123.9 before repair, +45.6 / +85.3 / +66.3 after
     - 0 after repair
     - not repaired at this stage
     - 0
     -
     - not read
     - not read
     - `Eighth full run <full-8.rst>`_
   * - full-8 final
     - 1b57c89 (flow d800d81)
     - detailed route (1 h 4 min, 0 violations), final database, the flow's extraction
     - +3.5 / +36.3 / +84.4 (configuration table's gate enables and mapping write data)
     - 0
     - -5.6 at FF
     - 0
     - 0 (router)
     - not read
     - not read
     - `Eighth full run <full-8.rst>`_
   * - full-8 ECO
     - 1b57c89 (flow d800d81)
     - ECO stage (196 cells, 387 nets rerouted, 0 violations); sign-off's slack and electrical groups only (extracted)
     - +14.0 at SS (func and shift)
     - 0
     - +7.3 at FF, +14.6 at TT, +25.4 at SS (both modes)
     - 0
     - 0 (router); sign-off's routing and LVS pass, its DRC did not report (session stop)
     - not read
     - not read
     - `Eighth full run <full-8.rst>`_
   * - full-9 ECO
     - 1b57c89 (flow 6997d45)
     - stages up to the final database identical to full-8 (same database hashes); ECO with the straight-line long-net split (260 cells, 465 nets rerouted, 0 violations); full sign-off: FAIL on 2 slew pins at SS (1 at TT and FF), rebuilt and record open
     - +12.1 at SS (func and shift)
     - 0
     - +7.3 at FF (both modes)
     - 0
     - 0 (router); sign-off's routing, DRC and LVS pass
     - 72,856 standard cells
     - 12,640.5 (standard cells)
     - `Ninth full run <full-9.rst>`_
   * - full-9 second ECO
     - 1b57c89 (flow c2b209a)
     - full-9's final database; ECO with the split along the routed wire before repair_design (225 cells, 437 nets rerouted, 0 violations); the flow's extraction only, sign-off not read
     - +11.0 at SS (flow extraction)
     - 0
     - +5.0 at FF (flow extraction)
     - 0
     - 0 (router)
     - not read
     - not read
     - `Ninth full run <full-9.rst>`_
   * - full-9 third ECO
     - 1b57c89 (flow f37a545)
     - full-9's final database; ECO with the split along the wire kept out of macros and halos, pieces of at most 70 um (297 cells, 509 nets rerouted, 0 violations); stopped before sign-off
     - -9.7 at SS (flow extraction; two split buffers in series on a setup path)
     - 0
     - +4.9 at FF (flow extraction)
     - 0
     - 0 (router); 7 slew pins at SS, 6 at FF (flow extraction)
     - not read
     - not read
     - `Ninth full run <full-9.rst>`_
   * - full-9 two-pass ECO
     - 1b57c89 (flow f0daa04)
     - full-9's final database; first ECO pass identical to full-9's ECO (same database hash), second pass gives 3 nets a BUFx24 driver (12 cells, 28 nets rerouted, 0 violations); full sign-off: SIGNOFF OPEN, every check passes, slew included, with rebuilt and record open
     - +12.4 at SS (func)
     - 0
     - +7.4 at FF (both modes)
     - 0
     - 0 (router); sign-off's routing, DRC and LVS pass
     - 72,868 standard cells
     - 12,642.5 (standard cells)
     - `Ninth full run <full-9.rst>`_
   * - release 1.0
     - 1b57c89 (commit 32b0c6e, flow f0daa04)
     - make signoff and signoff --release at the release commit, beside the lock folder, on full-9's two-pass ECO database: both SIGNOFF PASS (31 passed; frozen, antenna, levels N/A)
     - +12.4 at SS (func)
     - 0
     - +7.4 at FF (both modes)
     - 0
     - 0; sign-off's routing, DRC and LVS pass
     - 72,868 standard cells
     - 12,642 (standard cells)
     - `Release 1.0 <release-1.rst>`_
   * - full-10
     - 1b57c89 (commit dd02858, flow f0daa04)
     - clean clone, empty build folder and HOME, make signoff: global route, detailed route and both ECO passes give databases with the same SHA-256 as the released ones on this machine; finished at tag v1.0 on the same build folder: SIGNOFF PASS (31 passed), clock-tree check as the README, check-views 3 of 24 arcs over
     - as release 1.0 (same database)
     - 0
     - as release 1.0
     - 0
     - 0 (router)
     - as release 1.0
     - as release 1.0
     - `Release 1.0 <release-1.rst>`_
   * - views-2
     - 1b57c89 (commit aaf024f, flow f0daa04)
     - early views beside the late ones on release 1.0's database (make views check-views check-views-bad, no flow stage): every compared arc of func and shift within 0.9 ps, min and max, at SS and FF
     - as release 1.0 (same database)
     - 0
     - as release 1.0
     - 0
     - 0 (router)
     - as release 1.0
     - as release 1.0
     - `Early timing views <views-2.rst>`_
   * - release 1.0.1
     - 1b57c89 (commit 71ae1ad, flow f0daa04)
     - signoff --release at the release commit, beside the lock folder, on full-10's build folder (release 1.0's database): SIGNOFF PASS (31 passed, 10 rebuilt views); check-views passes min and max, both modes, SS and FF
     - +12.4 at SS (func)
     - 0
     - +7.4 at FF (both modes)
     - 0
     - 0; sign-off's routing, DRC and LVS pass
     - 72,868 standard cells
     - 12,642 (standard cells)
     - `Release 1.0 <release-1.rst>`_
   * - power-1
     - 1b57c89 (commit 5c727f6)
     - tree buffers resized in place on release 1.0's routed database, timed at SS and FF on sign-off's parasitics and read with its workload activity at TT (make power-estimate): c7 (BUFx6f level 1 and leaves, BUFx12f level 2) 20.75 against 23.75 mW, latest insertion 288.9 ps, skew 63.0 / 66.9 / 41.9 ps
     - setup +14.4 at SS (estimate)
     - not read
     - +4.9 at FF (estimate)
     - not routed again
     - not routed again
     - 72,868 standard cells
     - not read
     - `Tree buffer sizes <power-1.rst>`_
   * - full-11
     - 1b57c89 (commit b20fc16)
     - clean clone, empty build folder and HOME, make signoff: standard cells 21.06 mW (goal 21.4); clock-tree check passes; sign-off misses setup (ECO first pass left 1,177 route violations in its same-session restart)
     - -2.3 at SS (func, 2 endpoints)
     - -0.004
     - +4.5 at FF (flow extraction)
     - 0
     - 0 (router, second ECO pass); sign-off's routing, DRC and LVS pass
     - 73,037 standard cells
     - 12,581.1 (standard cells)
     - `Eleventh full run <full-11.rst>`_
   * - full-12
     - 1b57c89 (commits 4ac44b3 and eb7c024)
     - the ECO again on full-11's final database: route restart in a new session (first pass 0 violations, -42.0 ps), second pass -2.3 ps, third pass one pin swap read as +18.2 ps, no net changed, -5.3 ps
     - -5.3 at SS (flow extraction)
     - not read
     - +4.5 at FF (flow extraction)
     - not routed again
     - 0 (router, every pass)
     - 73,037 standard cells
     - not read
     - `Twelfth full run <full-12.rst>`_
   * - full-13
     - 688afd9 (port repairs and batch overlap)
     - clean clone, empty build folder and HOME, make signoff: the ECO's first pass routed clean in its fourth session after three DRT-1231 stops; sign-off meets timing at every corner, misses clk_core skew (90.0 ps), scan_mode's slew (0.381 ns) and the power goal (21.95 mW)
     - +29.5 at SS (func)
     - 0.0
     - +9.0 at FF
     - 0
     - 0 (router, every ECO pass); sign-off's routing, DRC and LVS pass
     - 74,757 standard cells
     - 12,758.8 (standard cells)
     - `Thirteenth full run <full-13.rst>`_
   * - full-14
     - 688afd9 (full-13's stages to the final database; ECO at d33bf73)
     - the ECO passes again with the clock trees balanced by threshold voltage and a buffer on scan_mode: clk_core skew 69.3 ps, no slew miss, 21.32 mW; sign-off passes every check (record run at bceb753)
     - +22.1 at SS (func)
     - 0.0
     - +8.1 at FF (func), +6.8 (shift)
     - 0
     - 0 (router, every ECO pass); sign-off's routing, DRC and LVS pass
     - 74,730 standard cells
     - 12,757.2 (standard cells)
     - `Fourteenth full run <full-14.rst>`_
   * - full-15
     - abf13e2 (status and transmit takes after a reset pin fell, tracker sent bits)
     - clean clone, empty build folder and HOME, make signoff, and signoff run --record at 2d57bcd: every ECO route clean in one session; setup, hold, slew, IR, routing, DRC, LVS pass and the clock-tree check passes (clk_core skew 56.9 ps); misses rtl (32 packer registers paired by name with the wrong RTL registers) and the power goal (22.01 mW)
     - +12.2 at SS (func)
     - 0.0
     - +8.2 at FF (both modes)
     - 0
     - 0 (router, every ECO pass); sign-off's routing, DRC and LVS pass
     - 75,928 standard cells
     - 12,920.4 (standard cells)
     - `Fifteenth full run <full-15.rst>`_
   * - clock-2
     - abf13e2 (flow 954a1ec with trial changes)
     - clock step on one placement, four ways of cutting clock-gate groups; power by scripts/cts_power.tcl (activity 0.1, TT, before the threshold-voltage step)
     - +5.7 / +5.3 / +48.3 (chosen trial c3, at the clock step)
     - 0.0
     - not read
     - not reached
     - not reached
     - 999 clock-gate copies against 1,343
     - 35,919 (design area at the clock step)
     - `Clock trial 2 <clock-2.rst>`_
   * - full-16
     - abf13e2 (flow 495443d: register names kept per array element, clock-gate groups cut into the fewest pieces of at most 32 pins; ECO's last step 9a4f777)
     - clean clone, empty build folder and HOME, make signoff; signoff run --record at ec8111d: setup, hold, routing, DRC, LVS, IR, rtl and the power goal (20.08 mW) pass, the clock-tree check passes (clk_core skew 75.6 ps); misses clock-pin slew at TT (80.3 ps against 60, 507 pins) and one data pin's slew at SS (330.7 ps against 320), which the ECO's new last step mends; signoff run at bc61d10 after that step: SIGNOFF OPEN, 29 passed, open clocks and record
     - +11.0 at SS (func)
     - 0.0
     - +8.0 at FF (both modes)
     - 0
     - 0 (router, every ECO pass); sign-off's routing, DRC and LVS pass
     - 74,198 standard cells
     - 12,699.4 (standard cells)
     - `Sixteenth full run <full-16.rst>`_
   * - full-17
     - abf13e2 (flow 8ccbe0b: clock-gate copies of at most 24 flops, ICGx5; ECO clock-pin slew step e793860; last step with repeaters 8eec853, a277ad4)
     - clean clone, empty build folder and HOME, make signoff; signoff run --record at 23aeeb7: SIGNOFF FAIL, 27 passed; clock-pin slew at TT (49.4 ps by a probe), setup, hold, electrical, IR, rtl and the power goal (20.499 mW) pass, the clock-tree check passes (clk_core skew 72.8 ps); routing, drc and lvs fail on the database that the last step wrote after extraction (34,553 rule violations, 34 wires missing from the GDS), mended in 4d16587 and not yet signed off
     - +12.98 (worst over corners and modes)
     - 0.0
     - +1.17 (worst over corners and modes)
     - 0
     - 0 (router, every ECO pass and the last step); sign-off's routing check 34,553, DRC 4 rules, LVS gds/wires
     - 74,502 standard cells
     - 12,771.2 (standard cells)
     - `Seventeenth full run <full-17.rst>`_
   * - full-18
     - abf13e2 (flow 174b011: the ECO's last step writes its database before the extraction, 4d16587)
     - clean clone, empty build folder and HOME, make signoff; signoff run --record at 2b053f2: SIGNOFF PASS, 30 passed; the clock-tree check passes (clk_core skew 72.8 ps, core-fab 30.8 ps, hold buffers 4.7%); routing, DRC and LVS pass
     - +12.98 (worst over corners and modes)
     - 0.0
     - +1.17 (worst over corners and modes)
     - 0
     - 0 (router, every ECO pass and the last step; sign-off's routing, DRC and LVS)
     - 74,502 standard cells
     - 12,771.2 (standard cells)
     - `Eighteenth full run <full-18.rst>`_
