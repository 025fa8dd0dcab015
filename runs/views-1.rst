Hand-off views of runs full-5 and full-6
========================================

The scripts were first run on run full-5's clock-routed database (the stage
after the trees, whose clock nets are routed and extracted and whose signal
nets have no wires yet), copied into the build folder: ``make views
check-views THREADS=1 -j 2``, 2 min 12 s for every view and the check. The
figures below are from that database. Those of the final database follow in
`ECO database of run full-6`_.

Shift views without arcs
------------------------

The first ``shift`` views had setup arcs on 27 inputs and clock-to-output
arcs on 20 outputs, against 815 and 607 in ``func``. Eleven of the 32
scan ports had none. In the ``shift`` session
``check_setup`` found 25,874 unconstrained endpoints. The ``shift`` SDC
holds ``scan_en`` at 1, which reaches the ``SE`` pin of every clock gate,
and OpenSTA then passes no rising edge through the gate, so every gated
flop was unclocked. The views are now written with the case on the
``SE`` pin of each of the 19,363 scan flops and the clock gates' ``SE``
left free: no endpoint is unconstrained, and each ``shift`` view has 818
setup arcs and 607 clock-to-output arcs. ``make check-views`` now requires
an arc on every port that a view's mode times, and it fails on the first
``shift`` view (11 ports without an arc).

Views against the block
-----------------------

Each ``func`` view was read back in OpenSTA on a wrapper with the block's
port names. The block side read the final database, its SPEF and one
corner's Liberty. Both sides had the ``func`` clocks, the test pins held
low, a zero port delay on the ports compared, the ``func`` loads, and no
derate, uncertainty or driving cell. The figures are slacks in ps. A view
passes where it lies within 1% of the period or 2 ps of the block.

Clock-routed database, from ``build/views/check/`` (``hxe_func_ss_at_ss.txt`` and ``hxe_func_ff_at_ff.txt``)::

   arc (ss)                   block ps    view ps     diff  verdict
   lnk_rx_data[0] setup         1020.2     1020.2      0.0  pass
   lnk_rx_data[0] hold           -59.4      -59.4     -0.0  pass
   fab_in_data[0] setup         2193.1     2193.1      0.0  pass
   fab_in_data[0] hold          -241.5     -241.5      0.0  pass
   agg_req_addr[0] setup        1047.4     1047.4      0.0  pass
   agg_req_addr[0] hold          -91.9      -91.9     -0.0  pass
   lnk_tx_data[0] max            746.2      746.2      0.0  pass
   lnk_tx_data[0] min            236.5      251.1     14.6  FAIL
   fab_out_data[0] max          1607.7     1607.7      0.0  pass
   fab_out_data[0] min           368.8      387.3     18.4  pass
   agg_rsp_data[0] max           655.1      655.1      0.0  pass
   agg_rsp_data[0] min           321.6      341.1     19.6  FAIL

   arc (ff)                   block ps    view ps     diff  verdict
   lnk_rx_data[0] setup         1032.3     1032.3      0.0  pass
   lnk_rx_data[0] hold           -58.0      -58.0      0.0  pass
   fab_in_data[0] setup         2136.8     2136.8      0.0  pass
   fab_in_data[0] hold          -165.6     -165.6      0.0  pass
   agg_req_addr[0] setup        1070.3     1070.3      0.0  pass
   agg_req_addr[0] hold          -97.5      -97.5     -0.0  pass
   lnk_tx_data[0] max            854.6      854.6      0.0  pass
   lnk_tx_data[0] min            137.4      145.3      7.9  pass
   fab_out_data[0] max          1769.4     1769.4      0.0  pass
   fab_out_data[0] min           220.3      230.3     10.0  pass
   agg_rsp_data[0] max           787.5      787.5      0.0  pass
   agg_rsp_data[0] min           201.0      212.4     11.4  FAIL

The inputs' setup and hold and the outputs' latest arrivals agree
to 0.1 ps at both corners. The outputs' earliest arrivals do not: ``write_timing_model``
builds each clock-to-output arc from the latest arrival at the output, and
the views use that table for hold too. The block's own earliest arrival
comes 14.6 to 19.6 ps (SS) and 7.9 to 11.4 ps (FF) sooner, because
the earliest clock arrival at the launching flop is 12.9 (``agg_rsp_data[0]`` at SS, 195.9 against 208.8 ps) ps below
the latest even without a derate, and the falling data edge is faster. The
views are therefore optimistic for hold at the chip by that much. The miss
stays in ``make check-views`` and in ``signoff/pending`` (row
``views_output_hold``, since run full-6 ``views_output_arcs``), and the integration notes ask the chip for that
margin or for flat hold timing.

``make check-views-bad`` times the SS view against the block at FF and
catches it (9 of 12 arcs off by 15 to 217 ps, on the database after the trees with estimated wires).

Not run
-------

- The views were not read into a chip: there is no chip netlist here.
- Chip-level LVS with ``hxe_pg.v`` and a merge of the GDS with the macros'
  layouts were not tried; the kit has no layouts for the fakeram and
  fakeregfile macros.
- The ``shift`` views were checked for arcs only, not against the block.

ECO database of run full-6
--------------------------

``make views`` and ``make check-views`` ran inside run full-6's ``make
signoff`` on its ECO database (``build/flow/eco/hxe.eco.odb``), and ``make
update-views`` copied the LEF, the four Liberty files and the pin order
into ``views/`` and ``doc/`` before the sign-off run. The inputs match the
block exactly. The outputs do not:

::

    arc (ss)                   block ps    view ps     diff  verdict
    lnk_tx_data[0] max            684.8      677.2     -7.5  pass
    lnk_tx_data[0] min            289.2      311.3     22.1  FAIL
    fab_out_data[0] max          1518.0     1497.6    -20.3  FAIL
    fab_out_data[0] min           447.1      482.1     35.0  FAIL
    agg_rsp_data[0] max           560.3      545.9    -14.3  FAIL
    agg_rsp_data[0] min           410.8      443.1     32.3  FAIL
    arc (ff)
    lnk_tx_data[0] min            164.6      176.0     11.4  FAIL
    agg_rsp_data[0] min           261.4      279.5     18.1  FAIL

On the routed and extracted database the earliest output change is 11 to
35 ps later in the view than in the block, and at SS the latest is up to
20 ps earlier. Both are optimistic for the chip, for hold and for setup.
On the database after the trees the latest arrivals had matched to 0.1 ps,
so the difference grows with the routed output nets, whose wire delay the
model appears to take from a different load. This is not proven. The miss
stays in ``make check-views`` and in ``signoff/pending``.

Output arcs of the ECO database
-------------------------------

We read the arcs of ``lnk_tx_data[0]``, ``fab_out_data[0]`` and
``agg_rsp_data[0]`` in the views, timed the same outputs in the block with
``report_checks -fields {slew cap input_pins} -digits 2`` (the latest and
earliest path of each edge), and read the model writer of OpenSTA
(``MakeTimingModel``). The database was run full-6's ECO database, copied
into the build folder, with ``make views check-views THREADS=1 -j 2`` (4 min
22 s from an empty views folder) and ``make check-views-bad``.

The section above has the sign of the latest arrivals wrong. Every output
changed later in the views than in the block (``fab_out_data[0]`` at SS:
502.4 against 482.0 ps), so the views were pessimistic for setup, and only
their earliest arrivals were optimistic.

Port load counted twice
~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` sets the SDC's port loads aside, times the block and
writes each clock-to-output arc as a table over the chip's load. A table
entry is the latest arrival at the port, plus the output buffer's delay at
that load, less its delay at the net's own capacitance (the port's
``capacitance`` in the view, 2.30 fF on ``fab_out_data[0]``). On a routed net
the load is not set aside. OpenSTA reduces the net's parasitics at the first
timing update, which the SDC itself brings about when it measures the clock
arrival for the port budgets, and the reduction keeps the 6 fF port load.
The arrival in the table therefore holds the load already, and the chip's
load is added on top. At the net's own capacitance the view's rise table
gives 482.0 ps, which is the block's arrival with the load:

::

    block, SS, latest rise:
       8.30   69.69   72.89  479.31 ^ output19244/Y (BUFx2_ASAP7_75t_R)
              70.00    2.73  482.05 ^ fab_out_data[0] (out)

    view as written, cell_rise at 1.44 and 2.88 fF: 478.74 and 484.28 ps

A session that timed the block with 6 fF on the port and then set the load
to 0 read 482.05 ps both times. A session that timed it first with no load
read 460.84 ps. On the database after the trees the signal nets had no
parasitics, so the loads were set aside as intended and the latest arrivals
matched.

The views are now written from the mode's SDC without its ``set_load``
lines, which ``flow/views.mk`` cuts like ``set_driving_cell``. Only the 607
clock-to-output arcs of each view change, each table by a constant (6.6 to
21.9 ps at SS, 3.2 to 9.9 ps at FF). ``views/`` was written again with
``make update-views``. The LEF and the pin order are unchanged, and
``signoff run --only rebuilt`` passes.

Figures of ``make check-views`` (view slack less block slack in ps, with
the verdict at a tolerance of 10 ps for ``clk_lnk`` and ``clk_core`` and
20 ps for ``clk_fab``). The input arcs stay at 0.0:

=====================  ============  ===========  ============  ===========
arc                    SS before     SS after     FF before     FF after
=====================  ============  ===========  ============  ===========
lnk_tx_data[0] max     -7.5          0.2          -3.3          0.2
lnk_tx_data[0] min     22.1 FAIL     15.3 FAIL    11.4 FAIL     8.1
fab_out_data[0] max    -20.3 FAIL    0.9          -8.5          0.9
fab_out_data[0] min    35.0 FAIL     17.6         18.1          9.4
agg_rsp_data[0] max    -14.3 FAIL    0.4          -6.1          0.4
agg_rsp_data[0] min    32.3 FAIL     19.8 FAIL    18.1 FAIL     11.9 FAIL
=====================  ============  ===========  ============  ===========

``make check-views-bad`` still catches the SS view timed against the block
at FF (10 of 12 arcs off by 15.1 to 203.3 ps).

We also timed every functional output once on both sides, with the check's
clocks and zero port delays and the SDC's port loads, by a script that is
not kept. The figures are the view's arrival less the block's, in ps:

=========================  ===============  ===============  ===============
outputs                    latest, before   latest, after    earliest, after
=========================  ===============  ===============  ===============
``clk_lnk`` (259), SS      6.6 to 7.9       -0.2 to -0.1     10.7 to 20.2
``clk_fab`` (74), SS       19.7 to 20.9     -1.7 to -0.6     13.6 to 18.5
``clk_core`` (258), SS     14.0 to 14.6     -0.6 to -0.2     17.4 to 22.1
``clk_lnk`` (259), FF      3.2 to 3.4       -0.2 to -0.1     5.9 to 10.3
``clk_fab`` (74), FF       8.2 to 8.8       -1.4 to -0.6     7.2 to 10.0
``clk_core`` (258), FF     6.0 to 6.3       -0.6 to -0.2     11.0 to 13.0
=========================  ===============  ===============  ===============

The latest arrivals now agree within 1.7 ps, and the view is the earlier
one by that much.

Earliest arrivals
~~~~~~~~~~~~~~~~~

The earliest arrivals remain 10.7 to 22.1 ps (SS) and 5.9 to 13.0 ps (FF)
late in the views. The cause is in ``write_timing_model``. Its
``findClkedOutputPaths`` collects the earliest and the latest arrival of
each output edge, but builds the table from
``delays.value(output_rf, min_max_)`` alone, with ``min_max_`` set to
``MinMax::max()`` in the constructor, and ``makeGateModelTable`` evaluates
the driver at the same analysis point. The view has one ``cell_rise`` and
one ``cell_fall`` table an arc, which OpenSTA reads for min and max alike,
so its earliest change of an edge is the block's latest. In the block the
early analysis takes the low end of every pin's ``rise_capacitance_range``
and ``fall_capacitance_range`` in the cell Liberty, and the smaller slews
that follow, with no derate. On the falling edge of ``fab_out_data[0]`` at
SS the clock reaches the launching flop 11.9 ps sooner (238.06 against
249.93 ps) and the data path is 6.5 ps shorter.

The writer has no option for a min table, and it sets derates, port delays
and clock insertion aside, so no SDC or session setting of ours can supply
one. The three misses stay in ``make check-views``. The chip must keep
22.1 ps (SS) and 13.0 ps (FF) of hold margin on the paths that start at the
block's outputs, or time hold flat with ``hxe.v``, the SPEF and the block's
SDC.

Not run: views at TT, the ``shift`` views against the block (arcs only),
and the views in a chip.
