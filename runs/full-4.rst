Fourth full run: clock nets routed before the signals
=====================================================

Runs full-2 and full-3 showed the trees balanced at placement (clk_core skew
76.6 ps) and lost in routing (317.8 ps extracted, 625.0 ps latest), because
the router detoured tree nets through the crowded channels; routed alone, on
the same tree database, they kept 61.4 ps (`Second full run <full-2.rst>`_,
"Clock nets routed first"). Run full-4 makes that a stage of the flow.

How it ran
----------

A clone of the repository with the flow of commit 17a8525 and the stages up
to the clock trees copied from full-3's build folder (their inputs'
content is unchanged, so their stamps kept them); ``make -f flow/Makefile
final`` then ran the new clock-routing stage and everything after it, eight
threads, 14 for the two detailed routes. The clock-routing and global-route
stages each failed once before this, and were fixed and started again:

.. list-table::
   :header-rows: 1

   * - Start
     - Stopped in
     - The tool's line
     - Cause and fix
   * - 11:56
     - clock routing, writing the clock SPEF
     - ``rcx::Parser::mkWords`` (signal 11) under ``write_spef -nets``
     - ``write_spef -nets`` stops on the 1,895 clock net names; the full SPEF
       is written and ``flow/spef_nets.py`` keeps the clock nets (with its own
       check, ``make check-spef-nets``, in CI). Also found: given as names,
       ``set_nets_to_route`` dropped the 942 names with escaped brackets
       (``Routed nets: 953``); the timer's net objects are passed now
       (``Routed nets: 1895``).
   * - 12:47
     - global route, ``repair_design``
     - ``grt::GlobalRouter::addDirtyNet`` (signal 11), from
       ``TritonRoute::updateDirtyPAData`` under ``ensureWireParasitic``
     - ``pin_access`` run in the stage is brought up to date after each
       resizer move, and its update of a clock cell's pin reaches the router
       for a net that it does not route. The stage no longer runs
       ``pin_access``: the clock-routing stage's detailed route left access
       points on every instance.
   * - 14:49
     - (ran through)
     -
     -

Clock routing
-------------

The 1,895 clock nets: global route 65,970 um on their own, no overflow;
detailed route in four iterations (5,128 violations after the first, 16, 3,
0), 49,835 um and 75,497 vias, 6 min 30 s for the stage. The 21,255 cells on
clock nets are held (placement status FIRM; the clock nets dont_touch). The
clock nets' extracted parasitics::

    clock     flop_min flop_mean flop_max macro_min macro_max  offset    skew  sinks
    clk_core    264.0   293.9   315.9   254.5   283.5    25.6    61.4  17831
    clk_fab     269.0   300.6   310.8     0.0     0.0     0.0    41.8    605
    clk_lnk     163.8   180.5   190.1   145.8   153.2    31.1    44.3    959
    clk_core to clk_fab mean insertion difference -6.6 ps

Global route of the signals
---------------------------

69,885 nets were routed around the clock wires (the wires count as used
tracks: M6 resources derated 32.0% against 25.3 to 28.2% on M2 to M5), 0
overflow, 1,239,121 um; slew repair found 574 slew and 1 capacitance
violations (1,070 buffers, 31 resized). The check that every signal net has
guides passed, and the cells on clock nets kept their places and cells.
DR-10: 598 fabric pins face the halo macros; guides over the macros lie on
M5 (233), M6 (74) and M7 (14) only.

**A fault in this stage, found after the run.** The stage read the clock
nets' SPEF after each estimate of the wires, and ``read_spef`` drops every
parasitic already annotated: the signals were timed as if unloaded. Two
probes on this run's global-route database show it::

    estimate_parasitics -global_routing     worst setup -254.87 ps, 128 drivers unannotated
    then read_spef of the clock nets        worst setup +122.69 ps, 70,011 drivers unannotated
    read_spef first, then the estimate      worst setup -254.87 ps, 128 drivers unannotated,
                                            clk_core 294.0 / 331.8 / 356.4 ps (min / mean / max)

So the stage's own figures (setup +123.6 / +122.7 / +221.2 ps, hold -36.7 ps
at FF) and its ``RSZ-0098 No setup violations found`` are not to be trusted,
and setup was in effect not repaired at global route. In the third probe
the clock nets are estimated from their guides, which the router loads from
the database when it has no routes of its own; their latency (331.8 ps mean)
lies between the clock nets' own extraction (293.9 ps, no signal wires yet)
and the final extraction (352.1 ps). A fourth probe repeated the stage's
order of work on the same database (the signals routed globally in the
process, then ``read_spef`` of the clock nets and the estimate): 2,023
drivers unannotated and clk_core at 169.9 ps mean, so in the stage's own
process the estimate drops the clock nets' SPEF too, and the clock nets are
left without wire load. Neither order serves; the next run needs one set of
parasitics holding both, for instance the signals' estimate written as SPEF
(``estimate_parasitics -spef_file``) and read in one file with the clock
nets' extraction.

Detailed route and final stage
------------------------------

Detailed route: 0 violations after 12 iterations (35,189 after the first),
1,091,362 um, 872,316 vias, 18 min 33 s on 14 threads, 18.7 GB. Of the 1,895
clock nets, 220 had their wires changed by it (``clock_wires.rpt``, by each
wire's entries and shapes). Extracted at the final stage (SS; hold at FF)::

    ss setup wns -245.8 ps
    ss hold wns -5.3 ps
    ff setup wns 134.3 ps
    ff hold wns -17.6 ps
    clk_core wns -245.8 ps tns -43513.7 ps failing endpoints 734
      slack -245.8 levels 19 from u_halo.g_bank[3].read/QN to u_halo.g_bank[1].g_slot[1].u_slot_gate.u_icg/ENA
    clk_fab wns -60.1 ps tns -145.9 ps failing endpoints 6   (reset pins, -8 to -11 ps at clock-gate enables)
    clk_lnk wns 114.0 ps tns 0.0 ps failing endpoints 0

    clock     flop_min flop_mean flop_max macro_min macro_max  offset    skew  sinks
    clk_core    319.6   352.1   385.9   303.9   352.3    26.4    82.1  17831
    clk_fab     321.7   362.2   371.4     0.0     0.0     0.0    49.7    605
    clk_lnk     166.1   186.2   198.4   147.7   156.4    33.7    50.6    959

Against full-3 (same tree database): hold at FF -17.6 ps against -184.0,
clk_core skew 82.1 against 317.8 ps and latest 385.9 against 625.0 ps.
Setup is worse (-245.8 against -185.8 ps, 734 endpoints): the clock-gate
enables in the halo cache (19 levels from a bank's read flop) and the
configuration queue's list outputs (14 levels) were not repaired at global
route because of the fault above. The signals' wires, routed beside the
clock wires, add about 58 ps to the clock latency and 20 ps to clk_core's
skew (coupling): next, wider spacing for the upper tree nets in the
clock-routing stage.

Own checks on the final database::

    SCAN-SHIFT PASS
    check_clock_tree: FAIL clk_core skew with macro clock pins, ps: 82.1 (at most 80)
    check_clock_tree: FAIL clk_core insertion, ps: 385.9 (at most 350)
    check_clock_tree: PASS clk_fab skew with macro clock pins, ps: 49.7 (at most 80)
    check_clock_tree: FAIL clk_fab insertion, ps: 371.4 (at most 350)
    check_clock_tree: PASS clk_lnk skew with macro clock pins, ps: 50.6 (at most 80)
    check_clock_tree: PASS clk_lnk insertion, ps: 198.4 (at most 350)
    check_clock_tree: PASS clk_core to clk_fab mean insertion difference, ps: 10.1 (at most 40)
    check_clock_tree: PASS hold-buffer share of standard-cell area, %: 2.0 (under 10)
    check_clock_tree: PASS SLVT share of standard cells, %: 0.0 (at most 25)
    check_clock_tree: PASS clock-net drivers without extracted parasitics: 0.0 (none)

.. image:: full-4-routed.png

Routed layout of full-4, drawn from the GDS by ``make image-routed``.

ECO on the routed database (a trial beside the run)
---------------------------------------------------

On full-3's routed database, with the cells on clock nets held: extracted
parasitics read back, the router's incremental mode opened, ``repair_design``
(67 slew violations, 38 buffers) and ``repair_timing -hold`` (2,774
endpoints; 1,759 buffers; worst -179.2 to -158.6 ps, ``RSZ-0064 Unable to
repair all hold checks within margin``, as the skew of that database calls
for), legalization, then the incremental global route (``rerouting 14322
nets``, 2 min 14 s). The detailed route that followed did not converge: 3.0
million violations within its first iteration, ``pin not visited`` on the
rerouted nets and ``checkConnectivity break, net _00000_``, then a crash. With
the trees' cells marked dont_touch instead, hold repair stopped at once on
``RSZ-3009 insert_buffer failed`` (the loads in front of which it would put a
buffer were clock-gate enables and flop inputs that may not be touched), so
only the clock nets are dont_touch now. No ECO stage is in the flow yet.

Sign-off
--------

``signoff run signoff/hxe.toml -j 8`` on the final database, 24 min. The
tool's last line::

    SIGNOFF FAIL hxe (not signed off): 25 passed; failed: clocks, record; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

- clocks, 22 of 25: ``nothing fails under the pending row
  hxe:clocks:port_skew/func/{SS,TT,FF}/clk_core: remove the row`` (port-register
  skew 36.4 ps now, limit 50); the rows are removed.
- record: ``setup_slack_ns -0.24576, recorded as -0.18577 (within 0.02)``
  and ``hold_slack_ns -0.11306, recorded as -0.18399 (within 0.02)``; both
  are pending rows now. A check run with those rows was started and stopped
  at its time-out before it reported, so whether the tool takes them is not
  known.
- slack: setup/func/SS -245.8 ps (740 endpoints); hold -5.3 / -7.5 / -15.0 ps
  in ``func``, -113.1 / -103.1 / -98.6 ps in ``shift``. electrical: 83 / 6 / 5
  pins over the slew limit. All pending, with the figures of this run.
- Figures: clock latency 338.6 ps, clock skew 61.5 ps, port skew 36.4 ps,
  clock-pin slew 58.0 ps; IR drop 1.35% (9.5 mV); power 134.1 mW; 68,400
  placed cells. DRC, LVS, equivalence, gate-level simulation, bench,
  coverage (99.8 / 99.6%) and mutants (86.7%) pass.

Next
----

1. One set of parasitics at global route for signals and clock nets (the
   fault above), then setup repair there.
2. Wider spacing or shielding for the upper clock-tree nets, for the 58 ps
   that coupling adds.
3. An ECO stage whose detailed route keeps the existing wires, for the last
   hold and slew misses.
4. A full run with ``--record`` to write ``runs/signoff.csv`` again.
