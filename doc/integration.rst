Bentbill-HXE integration notes
==============================

The chip carries four Bentbill-HXE blocks, one per chip-to-chip link port.
Each block's link port abuts its link controller on the west edge, and its
fabric and aggregation ports face the router and the aggregation engine on
the east edge. The port-level behaviour is in "Bentbill-HXE interface". These
notes list what the chip must provide and what it gets.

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

Resets
------

- ``rst_core_n``, ``rst_fab_n`` and ``rst_lnk_n`` are asynchronous and active
  low. Each must be held low for at least 16 ns with all three clocks running.
  They may come in any order and may overlap.
- The router's port toward this block must be reset together with
  ``rst_fab_n``.
- The fabric's worst read latency, including any wait in the router that the
  block does not cause, must be below 2,048 core cycles (2.048 us). After a
  core or fabric reset the block drops every read return for that long.
- In ``scan_mode`` every reset synchronizer passes its pin straight through,
  so the tester drives the resets directly.

Software rules
--------------

- Send-list and mapping packets carry full data beats, at most four a packet.
- Send-list packets start at least 32 core cycles (16 fabric cycles) apart.
- New epoch is issued only after the batch-complete status. Earlier, it is
  refused.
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
crosses a clock domain. Chains are stitched by the flow. Until then
``scan_out`` is tied low.

Pins and power
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Port budget (SS, at the pins)
   * - west
     - link transmit and receive, ``clk_lnk``, ``rst_lnk_n``
     - 400 ps input and output delay on ``clk_lnk``
   * - east
     - fabric inbound and outbound streams
     - 1.0 ns input and output delay on ``clk_fab``
   * - east
     - aggregation read port, within the east channel's span
     - 450 ps input and output delay on ``clk_core``
   * - north
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``, test port
     - 500 ps (functional), 2.0 ns (shift)

The pin order and exact pin positions are written by the flow's pin
placement and handed over with the LEF. The supply pins are the M7 straps.
The block's static IR drop is held to 3% per rail from those pins, and the
chip's own grid drop adds to it, so the chip must budget its share on top.

Hand-off views
--------------

The hand-off will hold the GDS, the LEF, Liberty timing abstracts at SS and FF
for each mode (``func`` and ``shift``), the netlist, SPEF, the SDC of each mode
and the pin order. None of them has been built yet, and the block is not
signed off.
