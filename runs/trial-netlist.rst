Trial netlist: synthesis and placement at 1.0 GHz
==================================================

The whole design, with all 24 macros and every unit, was synthesized and
placed on the first floorplan at the specified clocks. Three placements
decided something. Runs made while the RTL was still being edited are not
listed, because their netlists cannot be rebuilt.

Cell count and tracker size
---------------------------

The first synthesis (RTL of 2bff4e1, ``GATHER_ENTRIES`` = 64) gave::

    48282 3.06E+04 cells
    17113 4.99E+03   DFFHQNx1_ASAP7_75t_R
      185   51.249   ICGx2_ASAP7_75t_R
   Chip area for module '\hxe': 30567.241480

A third of the cells are flip-flops, mostly 256- and 512-bit row and flit
registers. Placement adds scan flops, port buffers and repair buffers, so
every legal tracker size lands above the planned 48,000 placed cells. We
measured the sending runs of the bench at several sizes (own Verilator runs
of ``tb/hxe_tb.sv`` on the RTL of 67fe94b, with the top parameter edited in a
scratch copy):

.. list-table::
   :header-rows: 1

   * - ``GATHER_ENTRIES``
     - ``tx_rows_per_kcycle``
     - ``tx_single_peer_rows_per_kcycle``
   * - 32
     - 303 (BENCH FAIL)
     - 307 (BENCH FAIL)
   * - 40
     - 368 (BENCH FAIL)
     - 369 (BENCH FAIL)
   * - 48
     - 445
     - 446
   * - 56
     - 466
     - 466
   * - 64
     - 466
     - 466

At 32 entries the workload reaches 303 rows per 1,000 link cycles, as the
plan expected (about 300). At 48 the goal of 443 holds by 0.5%, which any
extra fabric latency would take, so we set ``GATHER_ENTRIES`` to 56, the
smallest size that keeps the full link rate of 466. The synthesized netlist
at 56 entries has 52,893 cells (31,461 um2 with macros), and placement has
61,949 standard cells. The count is 29% above the planned 48,000; we neither
pad nor cut the design to move it.

place-1: scan enable and the first RTL misses
---------------------------------------------

The flow's first SDC left ``scan_en`` free in ``func``, so the 17,000 scan
enable pins were timed from the port at 1.0 GHz::

    slack -2304.0 levels 46 from scan_en to u_halo.data[3]$_DFF_P_/SE

The signoff configuration holds ``scan_en`` low in ``func`` and times it in
``shift``, so the flow now does the same. Read again with ``scan_en`` held
low, the same database showed the RTL's own misses:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Slack (ps)
     - Cause
   * - ``u_cfg.batches_completed[*]``
     - -303
     - batch-complete condition across units (20 levels) into a 32-bit
       increment
   * - ``u_tx_fifo.g_regfile[*]/ren_in``
     - -164
     - ``lnk_tx_ready`` (400 ps input delay) through 12 gates to the regfile
       read enable and address
   * - ``u_halo.data[*]``
     - -108
     - bank select register fanning out to the 256-bit bank mux after the
       macro read (600 ps of buffer tree)
   * - ``request_address[*]``
     - -49
     - 32-bit add of the row base after other logic

The fixes went into the RTL (67fe94b): counter events are registered before
they increment, the tracker adds between registers, the link FIFO reads its
macros from registered state behind a skid stage, and each halo bank has its
own output register ahead of a one-hot mux. The bench passed all twelve runs
afterwards.

place-2: weak drivers on the mapping compare
--------------------------------------------

With the RTL of 67fe94b, clk_link and clk_fab met, and clk_core missed on
72 endpoints::

    clk_core wns -166.8 ps tns -10843.7 ps failing endpoints 72
      slack -166.8 levels 12 from u_unpacker.way_id[2][1]/QN to u_unpacker.results[3][8]/D

The path is the 4-way ID compare of the receive lookup: 12 levels, but with
x1 OR5 cells driving a fanout of 10 (126 ps each). The flow ran only
``repair_design`` at placement, which fixes slew and capacitance and not
slack.

place-3: setup repair at placement
----------------------------------

``repair_timing -setup`` after ``repair_design`` (flow/resize.tcl) sized
those drivers::

    clk_core wns 0.6 ps tns 0.0 ps failing endpoints 0
    clk_fab wns 241.5 ps tns 0.0 ps failing endpoints 0
    clk_lnk wns 154.2 ps tns 0.0 ps failing endpoints 0
    Design area 34724 um^2 58% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
     - place-3
   * - clk_core WNS / TNS
     - -166.8 ps / -10.8 ns
     - +0.6 ps / 0
   * - clk_fab WNS
     - +241.5 ps
     - +241.5 ps
   * - clk_lnk WNS
     - +154.2 ps
     - +154.2 ps
   * - standard cells
     - 61,944
     - 61,949
   * - design area
     - 34,723 um2
     - 34,724 um2

The worst core path is still the mapping compare (14 levels after sizing).
The floorplan is 279.50 x 213.84 um of core, sized from 8,704 um2 of cells
and 23,243 um2 of macros at 53.5% and 1.301:1.

.. image:: place-3.png

Not checked here
----------------

- Timing is at SS with ideal clocks and placement parasitics only; hold at FF
  before the clock tree is -8.3 ps, which the tree stage repairs.
- No SLVT cell is used yet, so the 25% cap is not approached; nothing
  measures it yet.
- Scan flops are swapped but not stitched in these runs.
- The runs used 8 threads; results were not repeated at another count.
