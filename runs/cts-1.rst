First clock trees and global route
==================================

The scan chains were stitched after global placement and the design was taken
through placement, clock tree synthesis, timing repair and global routing on
the netlist of place-3. Global routing has no overflow. The clock trees miss
the insertion and skew targets of the specification (Clock tree and hold), and
with global-route parasitics the core misses setup by 621 ps, so detailed
routing was not started.

Scan stitching
--------------

``flow/stitch.py`` orders the flops of each domain by location. A domain is
cut into vertical strips of equal flop count, one a chain, and each chain runs
south through the west half of its strip and back north, because its
``scan_in`` and ``scan_out`` pins are both on the north edge. A synchronizer's
first stage is never the last flop of a chain. The order is written to
``build/flow/stitch/chains.txt`` for the shift simulation. SDFH has only QN,
so every flop inverts the shifted bit once.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 11
     - ``clk_core``
     - 1,483 to 1,484
   * - 12, 13
     - ``clk_fab``
     - 302, 303
   * - 14, 15
     - ``clk_lnk``
     - 475, 476

``check_floorplan.py`` passes on the stitched, placed and globally routed
databases (16 chains checked, every scan flop on a chain, no chain across a
domain). Placement after stitching gives setup +0.9 / +239.8 / +120.0 ps
(core, fab, link) with ideal clocks and 62,028 cells.

Clock trees
-----------

The first tree, with the buffer list of the plan (BUFx4 to BUFx12 LVT) and
the builder's defaults, put ``clk_core`` at 607 ps mean and 687 ps worst
insertion at SS. The builder treats the 182 clock gates of ``clk_core`` as
macros on a tree of their own, and then evens the gated and free branches
with delay buffers::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 182 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2263 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 69 delay buffers

Most flops sit behind gates of 300 to 590 flops each that are spread over
the die, so a gated branch needs three or four levels below its gate, and
the free branch gets up to eight delay buffers to match it. At SS each LVT
stage costs 28 to 40 ps. The port's own driver (BUFx2 in the SDC) adds
about 120 ps before the first buffer.

We then used BUFx16f and BUFx24 as well, with sink clusters of 30 within
60 um. A strong buffer at each clock pin made the builder add more delay
buffers (108 on ``clk_core``), so it was dropped. Macro clock pins are taken
off the nets before the tree is built. Each then gets a BUFx4 beside it, fed
from an ungated tree net chosen by arrival, and moved once to correct the
measured error. Delay buffers at the ``clk_fab`` root match it to
``clk_core``.

.. list-table::
   :header-rows: 1

   * - Tree (SS, placement parasitics)
     - ``clk_core`` mean / max
     - ``clk_core`` skew
     - ``clk_fab`` mean
     - ``clk_lnk`` mean / skew
   * - BUFx4 to BUFx12, default clusters, no macros
     - 607 / 687
     - 180
     - 430
     - 260 / 27
   * - BUFx4 to BUFx24, clusters of 30, no macros
     - 567 / 614
     - 107
     - 456
     - 269 / 20
   * - as above, macros on own tap buffers, ``clk_fab`` matched (``make cts``)
     - 573 / 626
     - 137
     - 585
     - 280 / 108

Figures are in ps, skew is the spread of every flop and macro clock pin of
the domain. The first two rows are trial runs of the tree alone on the same
placement. In the stage as built the macro pins are 17 to 83 ps ahead of the
mean flop arrival of their clock (7 of 32 within 25 to 40 ps), the mean
offset is 40 ps on ``clk_core`` and 58 ps on ``clk_lnk``, and ``clk_fab``
is 11 ps behind ``clk_core``. A further trial with clusters of 50 within
100 um gave 565 / 640 ps and 128 ps of skew, so cluster size is not what
sets the insertion.

Repair after the tree
---------------------

The SDC is read again with ``clock_tree_built`` set, then setup and hold are
repaired at both corners with a 5 ps hold margin::

    [INFO RSZ-0094] Found 1132 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 8145 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13999 hold buffers.
    hold buffers 13999 area 1020.5 um2 of 12838.8 um2 standard cells (7.95%)

The setup misses left are the three reset pins into their synchronizers
(core -228.9 ps, fab -217.3 ps). Their input delay now counts from the mean
arrival of the tree, about 570 ps, against the 1.0 ns bound, so they pass
only once the insertion is within 350 ps. Hold at FF ends at -42.9 ps on
scan-in paths.

Worst slack by corner, in ps:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placement, after repair
     - -226.7
     - -6.3
     - +25.4
     - -42.9
   * - global route
     - -621.0
     - -379.7
     - -117.6
     - -366.1

Global route
------------

M2 to M7 with 0.25 adjustment, clock nets on M4 to M7::

    Total          6602189       1914670           29.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1286761 um
    [INFO ANT-0002] Found 0 net violations.

Layer usage is 34% on M2, 41% on M3, 32% on M4, 24% on M5, 34% on M6 and 7%
on M7, with no overflow on any layer. With global-route parasitics the clock
trees grow: ``clk_core`` reaches 640 ps mean and 959 ps worst, 427 ps of
skew. Clock nets get about twice their Steiner length (one five-pin net: 52
fF of wire against 27 fF estimated). Setup is -621.0 ps on ``clk_core``
(1,498 endpoints, -173.7 ns), -254.3 ps on ``clk_fab``, +80.1 ps on
``clk_lnk``. Hold at FF is -366.1 ps on the 512-bit inbound transfer.

Of the fabric pins, 598 lie in front of a halo macro. The route guides of
their nets, and of the nets behind their port buffers, cross the halo macros
on M5 (460 guides), M6 (263) and M7 (58), never on M4 or below, as the plan
has it (DR-10). Only the detailed route can show the tracks are really free.

Not done
--------

- Detailed route, fill, final database, DEF and GDS were not run. The stages
  exist (``make route``, ``make final``). Fill and the KLayout stream were
  tried on the globally routed database and wrote a GDS with the four macro
  types as black boxes.
- Insertion (DR-9), skew and the macro tap offset (DR-8) stay open.
- No scan shift simulation was run on the stitched netlist.
