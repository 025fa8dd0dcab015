Bentbill-HXE integration notes
==============================

The chip carries four Bentbill-HXE blocks, one per chip-to-chip link port.
Each block's link port abuts its link controller on the west edge, and its
fabric and aggregation ports face the router and the aggregation engine on
the east edge. The block is one flat level, ``hxe``, 283.824 um wide and
218.160 um tall, routed on M1 to M7. The port-level behaviour is in
"Bentbill-HXE interface". These notes list what the chip gets, what it must
provide, and the figures that it needs for its own timing and power grid.

The block is signed off at release 1.0 (commit 32b0c6e, SIGNOFF PASS,
``runs/release-1.rst``). Figures that the notes take from a run name
that run. Every figure that depends on the fakeram and fakeregfile timing is
an estimate, because the kit gives those macros a typical view only, which
the block times at SS and FF alike with a 10% derate.

Hand-off views
--------------

``make views`` writes every view into ``build/views/`` from the final
database (``VIEWS_DB``, by default ``build/flow/final/hxe.final.odb``) and
the GDS beside it. It runs after ``make final``, and ``make signoff`` runs
it before the sign-off run. ``make update-views`` copies the LEF, the
Liberty files and the pin order into the repository, where sign-off
compares them with the views that it rebuilds.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept in the repository
     - Notes
   * - Layout
     - ``hxe.gds``
     - no
     - the standard cells' layouts from the kit. The fakeram and
       fakeregfile macros have no GDS in the kit and are empty cells of
       their names (black boxes), so the chip must merge their layouts
   * - Abstract
     - ``hxe.lef``
     - ``views/hxe.lef``
     - pins, one obstruction over the whole block on each layer that it
       uses (M1 to M7 and the implant layers), and the M7 supply straps as
       ``VDD`` and ``VSS`` pins. The chip routes over the block on M8 and M9
       only
   * - Timing, late
     - ``hxe_func_ss.lib``, ``hxe_func_ff.lib``, ``hxe_shift_ss.lib``,
       ``hxe_shift_ff.lib``
     - ``views/``
     - one OpenROAD session a view with one corner's Liberty loaded
       (``write_timing_model``). The SDC is the mode's own without its
       ``set_driving_cell`` and ``set_load`` lines, cut at each build by
       ``flow/views.mk``, so no driver or load of ours is counted into the
       arcs. The views carry no derate and no clock uncertainty
   * - Timing, early
     - ``hxe_func_ss_early.lib``, ``hxe_func_ff_early.lib``,
       ``hxe_shift_ss_early.lib``, ``hxe_shift_ff_early.lib``
     - ``views/``
     - the late view of the same mode and corner with its clock-to-output
       arcs moved to the block's earliest arrival (``flow/views_early.py``,
       see `Using the timing views`_)
   * - Netlist
     - ``hxe.v``, ``hxe_pg.v``
     - no
     - with the scan chains; ``hxe.v`` without the physical-only cells
       (taps, fill, decaps) for timing, ``hxe_pg.v`` with them and the
       supply pins for layout versus schematic
   * - Parasitics
     - ``hxe_ss.spef``, ``hxe_ff.spef``
     - no
     - OpenRCX with the kit's rules. The kit has one RC corner, so the two
       files hold one extraction
   * - Constraints
     - ``hxe_func.sdc``, ``hxe_shift.sdc``
     - no
     - each mode's SDC as read on the final database and written out
       (``write_sdc``), with the reference register of every port budget
       named (see `Port budgets`_)
   * - Pin order
     - ``hxe_pins.csv``, ``pin_order.rst``
     - ``doc/pin_order.rst``
     - every signal pin by edge and position, read from the database by
       ``flow/pin_order.py``
   * - Scan chains
     - ``hxe_chains.txt``
     - no
     - each chain's flops from ``scan_in`` to ``scan_out``

GDS, netlist, SPEF and the SDCs as written are built and never committed.
The LEF and Liberty files say in their first line that they are generated
and by which command.

Pins
----

The link pins are on the west edge, the fabric and aggregation pins on the
east edge, and the clocks of the core and fabric, their resets and the test
port at the centre of the north edge. ``clk_lnk`` and ``rst_lnk_n`` sit in
the middle of the west edge, between the receive pins (south) and the
transmit pins (north). Signal pins are 0.240 um long, on M4 and M6 (west
and east) and on M5 and M7 (north). The fabric pins in front of the halo
macros are on M6 only.

The tables below are written by ``flow/pin_order.py`` from the database.
West and east pins are listed from south to north, north pins from west to
east. A run is a group of neighbouring pins of one bus. Where the pin
placer moved a pin to the next free track, two neighbouring bits trade
places. ``build/views/hxe_pins.csv`` gives the exact order and the centre
of every pin.

.. include:: pin_order.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional
     - Shift
     - Source and relation
   * - ``clk_core``
     - 1.0 GHz
     - 100 MHz
     - chip PLL
   * - ``clk_fab``
     - 500 MHz
     - 100 MHz
     - ``clk_core`` divided by 2 in the chip clock generator, every rising
       edge aligned with a rising edge of ``clk_core`` at the pins
   * - ``clk_lnk``
     - 1.0 GHz
     - 100 MHz
     - link controller PLL, asynchronous to the other two

- Every path between ``clk_core`` and ``clk_fab`` is timed at one core
  period, so the two must arrive at the block's pins with the same latency.
  Their phase error at the pins is part of the 50 ps setup uncertainty on
  ``clk_fab``. Inside the block the two trees match within 40 ps.
- The block needs no phase signal. It reads the phase from a toggle register
  of its own.
- In shift all three pins run in phase from the tester.
- The block's trees start at its pins. The timing views carry their
  insertion: each clock pin has ``min_clock_tree_path`` and
  ``max_clock_tree_path`` arcs, the clock-to-output arcs include the
  latency, and the setup and hold arcs of the inputs allow for it. The chip
  therefore balances its clocks to the block's pins, not to its registers.

.. list-table:: Insertion carried by the views (clock tree path arcs, rise, ps; release 1.0 views, two-pass ECO database of run full-9)
   :header-rows: 1

   * - Clock
     - SS min
     - SS max
     - FF min
     - FF max
   * - ``clk_core``
     - 185.0
     - 255.4
     - 134.3
     - 184.8
   * - ``clk_fab``
     - 202.1
     - 263.1
     - 140.0
     - 182.3
   * - ``clk_lnk``
     - 102.0
     - 142.5
     - 70.4
     - 97.0

Resets
------

- ``rst_core_n``, ``rst_fab_n`` and ``rst_lnk_n`` are asynchronous and active
  low. Each must be held low for at least 16 ns with all three clocks
  running. They may come in any order and may overlap.
- The router's port toward this block must be reset together with
  ``rst_fab_n``.
- The fabric's worst read latency, including any wait in the router that the
  block does not cause, must be below 2,048 core cycles (2.048 us). After a
  core or fabric reset the block drops every read return for that long.
- In ``scan_mode`` every reset synchronizer passes its pin straight through,
  so the tester drives the resets directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - Ports held low while it lasts
   * - ``rst_core_n``
     - Clears the whole core. Both link FIFOs flush, the transmit side
       after finishing a packet that it has started. The epoch is marked
       broken and the send lists, mapping table and sent bits must be
       loaded again. Read returns are dropped for 2,048 core cycles.
     - ``fab_in_ready``, ``fab_out_valid``, ``agg_ready``,
       ``agg_rsp_valid``, ``lnk_rx_ready``
   * - ``rst_fab_n``
     - Clears the fabric port registers. Outstanding reads are dropped and
       counted, which marks the epoch broken. Read returns are dropped for
       2,048 core cycles. Configuration and tables survive.
     - ``fab_in_ready``, ``fab_out_valid``
   * - ``rst_lnk_n``
     - Clears the link port registers and flushes both link FIFOs. Flits
       lost on transmit are counted and mark the epoch broken, and partly
       received packets are dropped. Configuration and tables survive.
     - ``lnk_rx_ready``, ``lnk_tx_valid``

Each of those ports falls within 10 ns of its reset pin's falling edge.
The bounds after release are in "Bentbill-HXE interface", section Clocks and
resets.

Port budgets
------------

Each budget is the input or output delay of the block's SDC, counted from
the mean arrival of the clock at the block's registers, so it already
allows for the insertion above. In the SDCs as written the reference
register of each budget is named (``-reference_pin``). With the timing
views the same budget is read against the clock at the pin plus the
insertion that the views carry.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Input and output delay (``func``)
     - Load on each output
   * - link transmit and receive
     - west
     - ``clk_lnk``
     - 400 ps
     - 2 fF
   * - fabric inbound and outbound
     - east
     - ``clk_fab``
     - 1.0 ns
     - 6 fF
   * - aggregation read
     - east
     - ``clk_core``
     - 450 ps
     - 4 fF
   * - resets, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - north, west
     - clock of the domain
     - 500 ps
     - 4 fF

Every hold budget is 0 ps (``-min 0``). In ``shift`` every port has 2.0 ns
at 100 MHz and 4 fF. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` in the
block's own sign-off. The reset pins have a bound of one core period
(``set_max_delay 1000 -ignore_clock_latency``) and no hold check, since
their synchronizers take them asynchronously.

Software rules
--------------

- Send-list and mapping packets carry full data beats, at most four a packet.
- Send-list packets start at least 32 core cycles (16 fabric cycles) apart.
- New epoch is issued after the batch-complete status of a layer's last
  batch, and again after each refusal status of new epoch (reason 2,
  opcode 5) until one is accepted. It is refused until every row of earlier batches has
  been read from the fabric and written to the transmit FIFO, which takes the
  fabric's read latency and the time to pack the last rows. Software changes
  the fabric rows of a layer only once its new epoch is accepted.
- The mapping table is loaded while no packets are received. A mapping packet
  takes the mapping macros for up to eight cycles, which can push a received
  row past its 7-cycle write budget and delay when it becomes readable.
- A broken epoch (status beat 0, bit 17) is repaired with new epoch and a
  replay of the layer.

Test
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Use
   * - ``scan_en``
     - shift enable, opens every clock gate
   * - ``scan_mode``
     - held high in test, bypasses the reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chains 0 to 11 on ``clk_core``, 12 and 13 on ``clk_fab``, 14 and 15 on
       ``clk_lnk``

In functional use ``scan_en`` and ``scan_mode`` are held low. No chain
crosses a clock domain, and no chain ends on a synchronizer's first stage.

.. list-table:: Chains (run full-5)
   :header-rows: 1

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 11
     - ``clk_core``
     - 1,483 (chain 0) or 1,484
   * - 12, 13
     - ``clk_fab``
     - 302, 303
   * - 14, 15
     - ``clk_lnk``
     - 475, 476

To shift, hold ``scan_mode`` and ``scan_en`` high and the three resets
high, and clock all three pins in phase at up to 100 MHz. Every scan flop
(``SDFH``) passes its bit on from ``QN``, so a bit leaves a chain of n flops
n cycles after it entered, inverted when n is odd. Filling the longest chain
takes 1,484 cycles. ``make scan-shift`` shifts random patterns
through every chain of the final netlist in this way and compares them.

Power
-----

The supply pins are the M7 straps of the block's grid: ``VDD`` and ``VSS``
alternate across the whole width, 0.544 um wide, each net's straps 10.8 um
apart (the supply table above gives their places). Below them are M6 and M5
straps over the core, M1 and M2 rails on the rows, and M5 straps onto each
macro's M4 supply pins. The chip feeds the block from M8 down onto the M7
straps. The block's ``hxe_pg.v`` names the two nets ``VDD`` and ``VSS``.

The limit of 3% static drop per rail covers the chip's grid and the block's
together, since their drops add. The block's own drop is measured with
every M7 strap held at the supply and at the sign-off workload's power.
Sign-off takes each macro's power as its model's Liberty power plus the
specified 1.2 mW (256x128, 64x256) or 0.6 mW (others). The block power below
therefore holds 112.28 mW of macros (89.48 mW from the models' Liberty and
22.8 mW specified) and 23.86 mW of standard cells, and the drop rests on the
same basis, which is above the specified macro power alone. At the SS supply
of 0.63 V, at which the requirements state their targets, the 3% is 18.9 mV.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - block power, sign-off workload
     - 136.14 mW
     - full-9 two-pass ECO sign-off
   * - block's own static drop, worst rail
     - 1.46% (9.2 mV at 0.63 V)
     - full-9 two-pass ECO sign-off
   * - left to the chip's grid, to the M7 pins
     - 1.54% (9.7 mV at 0.63 V)
     -

Clock tree figures
------------------

The hold-buffer share and the match of the core and fabric insertion are
measured on the routed and extracted design by ``make check-clock-tree``.
They rest on the macros' typical-only views and are estimates.

.. list-table:: Two-pass ECO database of run full-9, SS, extracted parasitics (``make check-clock-tree``)
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - hold buffers, share of standard-cell area
     - under 10%
     - 4.3% (7,506 buffers, 547.2 of 12,642.5 um2)
   * - ``clk_core`` to ``clk_fab`` mean insertion
     - within 40 ps
     - 16.0 ps (``clk_fab`` later)
   * - ``clk_core`` insertion, latest
     - at most 350 ps
     - 288.8 ps
   * - ``clk_fab`` insertion, latest
     - at most 350 ps
     - 289.4 ps
   * - ``clk_lnk`` insertion, latest
     - at most 350 ps
     - 165.5 ps

Using the timing views
----------------------

Each mode and corner has a late and an early view of the one cell ``hxe``.
The late view's clock-to-output arcs carry the block's latest arrival at
each output, and the early view's the earliest. The chip reads the late
view for max and the early view for min, both of the same corner. In
OpenSTA, with the ``func`` views at both corners in one session::

   define_corners ss ff
   read_liberty -corner ss -max views/hxe_func_ss.lib
   read_liberty -corner ss -min views/hxe_func_ss_early.lib
   read_liberty -corner ff -max views/hxe_func_ff.lib
   read_liberty -corner ff -min views/hxe_func_ff_early.lib

With one corner a session, ``read_liberty -max`` and ``read_liberty -min``
take the pair of that corner. A view must not be read at another corner,
because the SS arcs at FF hide hold misses. A timing tool that reads one
library for both sides of the analysis would give the late arrival for
hold, which is up to 24.8 ps (SS) and 14.1 ps (FF) late.

The early arcs rest on the following:

- Each clock-to-output table is the late view's, moved earlier by the
  block's latest less its earliest arrival at that output, for the same
  clock edge and output transition. Both arrivals are read in the session
  that writes the late view, at one corner, with no derate and no port
  load. The move is 10.7 to 24.8 ps at SS and 5.8 to 14.1 ps at FF,
  the same in ``func`` and ``shift``.
- The table's slope over the load is the late analysis's (the output
  driver at the input slew of the late analysis) in both views.
- The output transition tables are the late view's. The block's earliest
  and latest slew at the outputs differ by less than 0.1 ps.
- Setup, hold and clock-tree arcs are copied from the late view unchanged,
  so the input hold margins are as pessimistic as before.
- The views carry no derate, so the chip's own derate applies to their arcs,
  clock insertion included.

``make check-views`` reads every view back in OpenSTA. Each must have an
arc on every port that its mode times. The late and early views of each
mode are then read together and timed against the block's own netlist and
parasitics at SS and FF, under the same clocks and loads. The ``func``
check covers one input and one output of each interface, and the ``shift``
check the scan ports of each clock and the same three outputs. On the
two-pass ECO database of run full-9 every compared arc agrees within
0.9 ps (``runs/views-2.rst``):

.. list-table:: View slack less block slack, ps (both corners alike)
   :header-rows: 1

   * - Arcs
     - ``func``
     - ``shift``
   * - input setup and hold
     - 0.0
     - 0.0
   * - output, latest change (max)
     - +0.2 to +0.9
     - +0.2 to +0.9
   * - output, earliest change (min)
     - -0.8 to -0.2
     - -0.8 to -0.2

A negative ``min`` figure means that the early view changes sooner than
the block, which is on the safe side for the chip's hold. The positive
``max`` figures mean that the late view changes up to 0.9 ps sooner than
the block, which is optimistic for the chip's setup by that much.

In OpenSTA a clock gate whose ``SE`` is held at 1 passes no rising edge.
The ``shift`` SDC holds ``scan_en`` at 1, so a flat ``shift`` timing of the
netlist leaves every gated flop unclocked. The ``shift`` views were
written with the case on each scan flop's ``SE`` pin instead and the clock
gates' ``SE`` free, and a flat timing of the chip must do the same.
