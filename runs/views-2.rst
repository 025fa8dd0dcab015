Early timing views on the release database
==========================================

The views of release 1.0 had one clock-to-output table an arc, built from
the latest arrival at the port. OpenSTA reads that table for min as well,
so at the chip an output of the block seemed to change 15.3 to 18.9 ps (SS)
and 7.9 to 11.2 ps (FF) later than it does (``make check-views`` on the
two-pass ECO database of run full-9, row ``views_output_arcs``). We now
write an early view beside each late one and read the two together.

All figures below are from that database, read in place from the build
folder of the release runs with ``make views check-views VIEWS_DB=...
THREADS=4`` (8 min 16 s for the eight views and the check) and ``make
check-views-bad``. No flow stage ran.

Cause
-----

``write_timing_model`` fixes its analysis side to max. For each output and
launching clock edge it takes the latest arrival at the port, less the
edge time, and writes a table over the load axis: that arrival plus the
driver's delay at each load, less the driver's delay at the port's own
load. The earliest arrival is collected as well but never written, and the
writer has no option for it.

Fix
---

The session that writes a view now reads, right after the writer, the
earliest and the latest arrival of every output for each clock edge and
output transition (``flow/views_timing.tcl``). The writer times the block
without derates and port delays and restores both when it is done, so the
derates are removed again before the arrivals are read. Input delays could
not be removed the same way:

::

    Error: views_timing.tcl, 37 agg_req_addr[0] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Paths launched by an input delay are skipped instead. The views have no
combinational arc, so no such path reaches an output today.

``flow/views_early.py`` then checks that each late table, read at the
port's own load, gives back the latest arrival, and writes the early view
with every clock-to-output table moved earlier by the latest less the
earliest arrival. All 1,214 tables of each view agree within 0.0002 ps
(limit 0.01 ps), which confirms the writer's arithmetic above on the
installed OpenSTA. The move is the same in both modes (outputs of each
clock in brackets):

=========  ====================  ====================  ====================
corner     ``clk_lnk`` (261)     ``clk_fab`` (76)      ``clk_core`` (270)
=========  ====================  ====================  ====================
SS         10.7 to 21.6 ps       14.8 to 20.7 ps       15.1 to 24.8 ps
FF         5.8 to 11.3 ps        8.5 to 11.4 ps        9.0 to 14.1 ps
=========  ====================  ====================  ====================

The early view is otherwise the late one: setup, hold and clock-tree
arcs, transition tables and port capacitances are copied unchanged. The
LEF, the four late views and the pin order were rebuilt byte for byte
identical to the committed ones.

Read-back
---------

``make check-views`` now reads each late view with ``read_liberty -max``
and its early view with ``read_liberty -min``, and times them against the
block at SS and FF in both modes. In ``shift`` the block is set up as the
shift views were written (the case on each scan flop's ``SE`` pin, the
clock gates' ``SE`` free) and the check compares the scan ports of each
clock as well as one output of each interface. Both modes use the
functional periods, so the tolerance stays 10 ps (20 ps on ``clk_fab``).

Outputs, view slack less block slack in ps (a positive ``min`` figure is
optimistic for the chip's hold):

=====================  ==========  ==========  ==========  ==========
arc                    SS before   SS after    FF before   FF after
=====================  ==========  ==========  ==========  ==========
lnk_tx_data[0] max     0.2         0.2         0.2         0.2
lnk_tx_data[0] min     15.3 FAIL   -0.2        7.9         -0.2
fab_out_data[0] max    0.9         0.9         0.9         0.9
fab_out_data[0] min    17.3        -0.8        9.3         -0.8
agg_rsp_data[0] max    0.3         0.3         0.3         0.3
agg_rsp_data[0] min    18.9 FAIL   -0.3        11.2 FAIL   -0.3
=====================  ==========  ==========  ==========  ==========

The six input arcs stay at 0.0 in ``func``. In ``shift`` every compared
arc passes at both corners: the inputs ``scan_in[14]``, ``scan_in[12]``
and ``scan_in[0]`` at 0.0, the outputs' latest arrivals 0.2 to 0.9 ps and
their earliest 0.2 to 0.8 ps sooner in the views than in the block. The
earliest are thus on the safe side for hold. The latest differed by the
same 0.2 to 0.9 ps in ``func`` before this change. From the report at
SS::

    hxe_shift_ss.lib and hxe_shift_ss_early.lib against the block, shift at ss
    scan_out[14] min              487.7      487.5     -0.2  pass
    scan_out[12] min              596.8      596.5     -0.3  pass
    scan_out[0] min               560.7      560.4     -0.3  pass

``make check-views-bad`` passes: the SS views timed against the block at
FF fail 11 of 12 arcs (13.4 to 193.3 ps), and the late SS view read as its
own early view fails ``lnk_tx_data[0]`` min (15.3 ps) and
``agg_rsp_data[0]`` min (18.9 ps), the figures of release 1.0.

The four ``func`` views read into one OpenSTA session, with
``define_corners ss ff`` and ``read_liberty -corner ... -min`` and
``-max``, give the same slacks as the check at both corners.

We also read the block's earliest and latest port slew at the check's
loads once, by a script that is not kept. They differ by less than 0.1 ps
on the three outputs at both corners (``fab_out_data[0]`` at SS: 70.24
and 70.28 ps rising), so the late transition tables serve the early view.

Not run
-------

- ``signoff`` was not run, so the four new ``[[rebuilt]]`` entries have
  not been compared by it. ``make signoff``, which now stops on a failing
  ``check-views``, was not run either.
- The check compares three outputs in ``func`` and six in ``shift``. The
  other outputs rest on the table check in ``flow/views_early.py``.
- The early tables keep the late analysis's load slope, and the views were
  not read into a chip. There are still no views at TT.
