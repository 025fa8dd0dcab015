Bentbill-HXE specification
==========================

Bentbill-HXE is the halo exchange engine of the GNN training accelerator. The
chip carries four of them, one per chip-to-chip link port. Each engine sends
the feature rows of its chip's boundary nodes to up to eight peer chips and
writes the rows that its peers send into a halo cache, which the aggregation
engine reads. A row is 512 bits (32 BF16 features).

The block is built in ASAP7 at a 1.0 GHz core clock. It holds about 74,500
standard cells once placed and repaired (about 48,000 in the plan, see `Cell
count by unit`_) and 24 SRAM macros. Everything seen at the ports, including
packet, configuration and status formats, is given in "Bentbill-HXE
interface" and is not repeated here. This note covers the design behind the
ports, its clocking and resets, the budgets that size it, its floorplan and
clock tree, test, and verification.

Block overview
--------------

.. code-block:: text

   west (clk_lnk)         centre (clk_core)                      east (clk_fab, clk_core)

   lnk_tx <-- TX FIFO <-- packer <-- pack buffers <-- tracker <-- fab_if <-- fab_in (returns)
                             |                         ^   |
                             |                 dedup --+   +--> fab_if --> fab_out (requests)
                             |                   ^
                             |            walker, send lists <-- cfg <-- fab_if <-- fab_in (configuration)
                             |                                   |
                             |                                   +--> fab_if --> fab_out (status)
   lnk_rx --> link_if --> RX FIFO --> unpacker, mapping --> halo cache <--> agg port

Send path:

- Configuration packets arrive on the fabric inbound stream. ``hxe_cfg``
  writes send-list entries into the idle buffer and mapping sets into the
  mapping table.
- A start-batch command starts ``hxe_walker`` on one send-list buffer. It
  passes one entry a cycle to ``hxe_dedup``.
- ``hxe_dedup`` reads the entry's sent bits, drops the peers already served
  in this epoch, sets the others and passes the node with its surviving mask
  to ``hxe_tracker``.
- ``hxe_tracker`` issues one fabric read per node, with the entry index as
  tag, and matches the returns, which may come out of order.
- ``hxe_packer`` copies each returned row into one pack slot per surviving
  peer and writes packets of up to seven rows into the transmit FIFO, from
  which the link side sends them.

Receive path:

- ``hxe_link_if`` registers the receive port, and the receive FIFO carries
  flits into the core domain.
- ``hxe_unpacker`` frames the packets, looks up each global ID in the mapping
  table and writes the row into the halo cache.
- ``hxe_halo`` serves the aggregation port at a fixed latency of four cycles.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_core``
     - 1.0 ns
     - chip PLL
     - every unit except the fabric stream registers and the link side
   * - ``clk_fab``
     - 2.0 ns
     - ``clk_core`` divided by 2 in the chip clock generator
     - fabric stream registers, phase toggle
   * - ``clk_lnk``
     - 1.0 ns
     - link controller PLL, asynchronous
     - receive port registers, link side of both link FIFOs

Core and fabric clocks
~~~~~~~~~~~~~~~~~~~~~~

``clk_fab`` is a synchronous 2:1 relative of ``clk_core``. Every rising edge
of ``clk_fab`` coincides with a rising edge of ``clk_core``. We call those core
edges shared edges and the core edges between them mid edges.

Every path between the two domains is timed by plain STA at one core period
(1.0 ns), which is what the tool derives for a launch at a shared edge and a
capture at the next mid edge, or a launch at a mid edge and a capture at the
next shared edge. There is no multicycle path. The 512-bit inbound beat is the
widest of these paths and drives the insertion match between the two trees
(see `Clock tree and hold`_).

The core learns the phase from a toggle register ``fab_phase`` in the fabric
domain, which inverts at every ``clk_fab`` edge. The core samples it at every
core edge into ``phase_sample`` and delays that once into
``phase_delayed``. ``fab_edge_next`` (their XOR) is high exactly in the core
cycles whose closing edge is a shared edge. Two rules follow from it:

- The core capture of an inbound beat loads only at mid edges (its clock
  gate is enabled while ``fab_edge_next`` is low). That is one core period
  after the fabric register changed, so each beat is taken exactly once.
- The outbound offer, the only core register that carries beats into the
  fabric domain, loads only at mid edges. It is then stable for one core
  period before the shared edge that samples it, and each offer is taken
  once. Levels that the fabric registers sample (skid fill, drain, resets)
  may change at any core edge.

``hxe_fab_if`` carries two assertions that ``fab_edge_next`` alternates
while the core is out of reset. The testbench checks every beat at the ports,
which a wrong phase would drop or duplicate.

Link clock
~~~~~~~~~~

``clk_lnk`` crosses to ``clk_core`` only inside the two ``hxe_link_fifo``
instances, through these paths:

- Gray-coded pointers and the transmit packet count, through ``hxe_sync``
  (two stages).
- The start-of-packet column of the receive FIFO, read on the core side only
  at places that the synchronized write pointer has passed.
- The flush request and acknowledgement of each side, through ``hxe_sync``.

The macro data paths cross inside the two-clock register files. Each
crossing path is constrained with ``set_max_delay -ignore_clock_latency`` of
1.0 ns and ``set_false_path -hold``, in both modes, at the D pins of the
first stages and of the start-of-packet sample. No clock groups are declared.
Reset synchronizers are the only other asynchronous inputs.

Resets
------

The three reset pins are asynchronous and active low. Each is taken into every
domain that must see it by its own ``hxe_reset_sync`` (three stages, the pin
sampled on assertion and on release, bypassed by ``scan_mode``). All other
flops use a synchronous active-high reset from those outputs, because no ASAP7
scan flop has an asynchronous reset. Only control state is reset. Wide data
registers are not.

.. list-table::
   :header-rows: 1

   * - Synchronizer output
     - Pin
     - Domain
     - Used by
   * - ``core_rst``
     - ``rst_core_n``
     - ``clk_core``
     - every core unit, core side of both link FIFOs
   * - ``fab_rst_c``
     - ``rst_fab_n``
     - ``clk_core``
     - ``hxe_fab_if`` (offer), ``hxe_cfg``, ``hxe_tracker``
   * - ``fab_rst_f``
     - ``rst_fab_n``
     - ``clk_fab``
     - fabric stream registers
   * - ``core_rst_f``
     - ``rst_core_n``
     - ``clk_fab``
     - fabric stream registers, phase toggle
   * - ``lnk_rst``
     - ``rst_lnk_n``
     - ``clk_lnk``
     - ``hxe_link_if``, link side of both link FIFOs

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

The effects seen at the ports are listed in "Bentbill-HXE interface", section
Resets. Inside the block they come about as follows.

- ``rst_core_n`` clears every core queue, pipeline, list and counter. Both link
  FIFOs flush through the handshake below. The link side of the transmit FIFO
  first finishes the packet at ``lnk_tx`` and, if it has read the next
  packet's header, that packet too. The tracker starts
  its drain, and ``hxe_cfg`` drops configuration beats until one with
  ``fab_in_sop`` set. The macros keep their contents, but the sent bits, send
  lists and mapping table count as undefined, so the epoch is marked broken.
- ``rst_fab_n`` clears the fabric stream registers and, in the core, the
  outbound offer and the tracker's request register. The tracker then walks
  its entries at one a cycle and counts every live one, sent or not, in
  ``FAB_DROPPED``,
  which marks the epoch broken. It starts its drain, and ``hxe_cfg`` waits for
  ``fab_in_sop`` as above and sends again, from beat 0, a status packet whose
  last beat the fabric has not taken. The walker and dedup stage hold until the tracker
  takes entries again. No macro and no configuration register is touched.
- ``rst_lnk_n`` clears the receive port registers and the link side of both
  FIFOs, and both FIFOs flush. On the transmit side the core reports the
  flits lost (``TX_FLUSHED``), and a packet that the packer is writing is
  dropped whole with its slots freed (``rows_lost``). Both mark the epoch
  broken. Rows still in pack slots are sent after the flush. On the receive
  side the unpacker drops its partial packet, withdraws a half row whose
  second half will not come, and waits for the next start of packet.

Flush handshake
~~~~~~~~~~~~~~~

Each link FIFO has a request and an acknowledgement in each direction, so a
reset of either side, or of both, flushes both sides.

1. A side in reset raises its request and holds its pointers and published
   count at zero.
2. The other side sees the request through two stages, clears its pointers and
   answers with its acknowledgement. It stays in flush while it sees the
   request. On the transmit FIFO after a core reset, the link side answers
   only once it has sent the packet at ``lnk_tx`` and, if it had read the
   next packet's header, that packet too.
3. When its reset has ended and the acknowledgement has been seen, the reset
   side drops its request two cycles later. It has cleared its published
   pointer by then, so the other side never leaves flush on a stale pointer.
4. The other side leaves flush when it sees the request fall.

A request depends only on its own side's reset and the acknowledgement it
receives, so the two directions cannot hold each other.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

The minimum length (16 ns, in "Bentbill-HXE interface", section Clocks and
resets) is set so that every domain that sees a reset is in reset, and every
flush handshake that the reset starts has been acknowledged, before the pin
is released. The release then needs only the fixed bounds of the interface.

Times below count from the pin's falling edge. A synchronizer's first stage
that resolves late adds a period, so a three-stage reset synchronizer asserts
within four periods of its clock, and a two-stage ``hxe_sync`` passes a level
within three periods of the receiving clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizers asserted
     - Handshake acknowledged
     - Longest
   * - ``rst_core_n``
     - ``clk_core`` 4 ns, ``clk_fab`` 8 ns
     - 4 + 1 + 3 + 1 + 3 = 12 ns (receive FIFO)
     - 12 ns
   * - ``rst_fab_n``
     - ``clk_core`` 4 ns, ``clk_fab`` 8 ns
     - none
     - 8 ns
   * - ``rst_lnk_n``
     - ``clk_lnk`` 4 ns
     - 4 + 1 + 3 + 1 + 3 = 12 ns (both FIFOs)
     - 12 ns

The handshake sum is the synchronizer, the request register, two stages into
the other clock, the acknowledgement register and two stages back. The longest
case is 12 ns, so 16 ns leaves 4 ns of margin. Core pipelines need one cycle of the synchronized reset and add
nothing. The transmit FIFO after a core reset is the exception. Its link side
acknowledges only after finishing the packet at ``lnk_tx`` and, if it has
read the next packet's header, that packet too. This depends on
``lnk_tx_ready``, so the transmit side is ready again only after those
packets have gone out.

Ports at reset entry
~~~~~~~~~~~~~~~~~~~~

A port follows its synchronized reset, not the pin. Every ready or valid that
must fall is low within 10 ns of the pin's falling edge and stays low until
the reset ends. A transfer accepted before that is lost with the rest of the
traffic that the reset cuts. The testbench uses this 10 ns bound.

.. list-table::
   :header-rows: 1

   * - Port
     - Reset
     - Low within
   * - ``fab_in_ready``, ``fab_out_valid``
     - ``rst_core_n`` or ``rst_fab_n``
     - 6 ns (core synchronizer, then the next fabric edge)
   * - ``agg_ready``, ``agg_rsp_valid``
     - ``rst_core_n``
     - 5 ns
   * - ``lnk_rx_ready``
     - ``rst_lnk_n``
     - 5 ns
   * - ``lnk_rx_ready``
     - ``rst_core_n``
     - 10 ns (flush request into ``clk_lnk``, space register, ready register)
   * - ``lnk_tx_valid``
     - ``rst_lnk_n``
     - 5 ns

Fabric tags after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After a core or fabric reset the tracker drains for 2,048 core cycles,
counted from the end of the later of the two synchronized resets. During the
drain it issues no read, ``fab_in_ready`` is held high and every read return
is counted as stale and dropped before the skid queue. The block therefore
never holds a return back during the drain, and a return of a read issued
before the reset arrives within the fabric's own worst latency. That latency
must stay below 2,048 core cycles (2.048 us, about 21 times the nominal
96 ns), which the integration notes ask of the chip.

Memories
--------

Every macro sits behind a wrapper of our own, with our own simulation model,
since the kit's models are wrong or missing for the register file and
``fakeram7_64x256``. Single-port macros take one access a cycle, and read data
is valid in the cycle after the address edge only.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro (wrapper)
     - Count
     - Organisation
     - Owner
   * - send lists
     - ``fakeram_256x64`` (``hxe_sram_256x64``)
     - 2
     - one per buffer, entries 2w and 2w + 1 in word w
     - ``hxe_walker``
   * - sent bits
     - ``fakeram_256x128`` (``hxe_sram_256x128``)
     - 2
     - word = node[12:4], 16 nodes x 8 peers, bit = node[3:0] x 8 + peer,
       even words (node[4] = 0) in macro 0, address node[12:5]
     - ``hxe_dedup``
   * - mapping table
     - ``fakeram_256x128``
     - 2
     - 256 sets, ways 0 and 1 in macro A, ways 2 and 3 in macro B
     - ``hxe_unpacker``
   * - pack buffers
     - ``fakeram7_64x256`` (``hxe_sram_64x256``)
     - 2
     - 64 shared slots, row bits [255:0] in one macro, [511:256] in the other
     - ``hxe_packer``
   * - halo cache
     - ``fakeram_256x128``
     - 8
     - bank = row[1:0], two macros wide, address {row[8:2], half}
     - ``hxe_halo``
   * - link FIFOs
     - ``fakeregfile_64x64`` (``hxe_regfile_64x64``)
     - 8
     - four in lockstep per FIFO, 64 flits of 256 bits, write mask tied high
     - ``hxe_link_fifo``

Macro area is 23,243 um2: 12 x 1,404.5 (256x128), 2 x 702.2 (256x64),
2 x 1,556.1 (64x256) and 8 x 234.1 (register file).

Units and pipeline
------------------

fab_if
~~~~~~

The fabric domain holds only the inbound and outbound stream registers and
the phase toggle. The inbound register takes a beat when ``fab_in_valid`` and
``fab_in_ready`` are high. Its core-side capture splits the beat by type into
a one-cycle ``return_valid`` or ``config_valid`` pulse, with the data held for
two core cycles.

``fab_in_ready`` is a fabric register. It is high during the tracker's drain
and otherwise when the skid queue, counting the return in the capture stage
and the one taken at this edge, has room for one more (see `Skid queue`_).
Configuration beats never lower it.

The outbound offer is a core register loaded at mid edges. Status beats win
over read requests, so a status packet that has started stays whole.
``fab_out_valid`` holds its beat until ``fab_out_ready``. Every reset that
clears ``fab_out_valid`` (``fab_rst_f``, ``core_rst_f``, ``fab_rst_c`` and
``core_rst``) also holds off the clock gate of ``fab_out_data``, so the data
moves only with a beat that raises the valid. The fabric registers
``status_done`` and ``request_done`` mark each take of a status packet's last
beat and of a read request (with its tag). They have the reset of
``fab_out_valid``, and the core reads each once at the next mid edge. A read
take goes to the tracker as ``request_taken``. A status take is held for three
more core cycles and dropped if ``fab_rst_c`` rises meanwhile, because a
``rst_fab_n`` that fell before the take reaches ``fab_rst_c`` within that time
even when the first synchronizer stage resolves late. ``hxe_cfg`` therefore
sees ``status_taken`` only for a packet that no fabric reset has cut.

cfg
~~~

``hxe_cfg`` decodes configuration packets at line rate and never waits on
engine state. Send-list and mapping data go through a queue of four 512-bit
beats. It writes one 64-bit send-list word a cycle (eight cycles a beat) and
one mapping set a cycle (two a beat). A mapping write takes both mapping
macros for its cycle, and a lookup waits. A data beat that finds the queue
full is dropped and counted in ``CFG_ERRORS``.

It refuses these commands, counts them in ``REFUSED`` and sends a status
packet:

- a send-list write to the buffer of the running batch,
- start batch while a batch runs or while the epoch is broken,
- new epoch unless the walker, dedup stage, tracker, skid queue and pack slots
  are all idle.

A start batch takes effect once the data beats queued ahead of it have been
written, so a list loaded just before its start command is complete when the
walker reads it. The batch completes once the walker has passed its last entry
and the dedup stage has handed every surviving node to the tracker. Its reads,
returns and rows then finish while the next batch may start. Each read carries
the batch parity (``batch_parity``, toggled by every accepted start batch),
which the tracker keeps in the entry and the skid queue, and the packer's
claim stage with the row. When no live entry, queued return or claim of the
completed batch's parity is left (``reads_busy`` and ``claims_busy``,
registered in the same cycle, so a row moving between the two is seen in
exactly one), ``send_flush`` pulses. The next batch completes only after that
pulse, so two parities are enough. Overlapping batches keep the link busy
across a batch boundary, because the next batch's reads follow the last ones
of the batch before without waiting for its returns. Up to four status requests and refusals wait for their
status packets, and a batch completion has a flag of its own. A report stays
at the head of its queue until ``status_taken`` shows that the fabric has
taken the last beat of its packet. Once the last beat is offered, no other
status packet starts until then, and read requests may use the port. A
``fab_rst_c`` before ``status_taken`` restarts the packet from beat 0, so a
status packet cut by a fabric reset after any number of beats, the last one
included, is sent again whole.
The completion flag is cleared when its packet starts and set again if that
packet is cut, so a batch that completes while the packet is on its way gets
a packet of its own. A core reset clears the queue and the flag.

It owns the registers, counters and the status packet builder. The epoch is
marked broken by a core reset, by a read counted in ``FAB_DROPPED``, by a
transmit flush that dropped flits and by a packet that the packer lost to a
flush. Only new epoch clears it.

walker
~~~~~~

The walker owns both send-list macros. On start batch it reads its buffer from
entry 0 on, one macro read giving two entries, and passes one entry a cycle to
the dedup stage on a valid/ready handshake. It stops after the first entry
with the last flag, or after entry 511. ``hxe_cfg`` writes the other buffer
through the walker's write port at the same time.

dedup
~~~~~

The sent-bit update is a read-modify-write loop, pipelined as follows:

.. list-table::
   :header-rows: 1

   * - Stage
     - Action
   * - s1
     - address to the sent-bit macro, unless the entry continues a run
   * - s2
     - macro read, data registered at the end of the stage
   * - s3
     - merge of the entry's mask into the youngest copy of its word, surviving
       mask out
   * - pending
     - the run's merged word, written back once when the run ends
   * - write
     - write-back to the macro
   * - written
     - copy kept for a lookup whose read was issued before the write landed

An entry whose word equals that of the entry just ahead skips the macro read
and merges into the pending word. Every merge compares its word with the
pending, write and written copies and takes the youngest, falling back to the
registered macro data. This closes the A-B-A case, where A' would otherwise
read word A before A's write lands. A read that meets a write-back in the same
macro stalls the walker for one cycle. The merge and compare form a
single-cycle loop on registers, and the macro data is registered before use.

Nodes with a surviving mask go to the tracker through an eight-entry queue.
New epoch clears the 512 words in 256 cycles, both macros at once.

tracker
~~~~~~~

``GATHER_ENTRIES`` entries (56, legal 32 to 96). An entry holds the node, its
surviving mask, the batch parity, a live bit and a sent bit, and its index is
the tag. Allocation is a registered two-level find-first-free over groups of
eight, and sets the live bit. The request address is ``ROW_BASE`` + node. The
sent bit is set by ``request_taken`` two core cycles after the fabric takes
the request, so a return taken at that ``clk_fab`` edge or earlier finds it
clear, and one taken at the next edge finds it set. A return reads its entry
by tag in one stage, clears the live and sent bits and pushes the row, node
and mask into the skid queue in the next. A return whose entry is not sent,
or that arrives during the drain, is counted in ``STALE_RETURNS`` and
dropped, and the entry stays live.

The drain rule is given under `Fabric tags after a reset`_. A tag freed by
the reset is never reused before the drain ends, because no entry is
allocated during the drain.

packer
~~~~~~

The 64 pack slots are shared by all peers. A free-slot FIFO holds the free
slot numbers, and each peer keeps a linked list of its slots in claim order.

- Claim. The head row of the skid queue takes one slot per surviving peer, one
  peer a cycle, lowest peer first. Both pack-buffer macros are written in the
  same cycle. With no free slot the claim waits, and the skid queue fills
  behind it.
- Packet. A peer is eligible with 7 rows, or while it holds rows marked by a
  batch-end flush. The flush marks every row that each peer holds at that
  moment (less those of a packet being popped), and the peer stays eligible
  until the packets started since have taken them all. A peer therefore sends
  one short packet at a batch end, which may carry rows of the next batch.
  Eligible peers are served round robin, so the order of packets between peers
  is free. The chosen peer's slots are popped one a cycle, and their global
  IDs (``NODE_BASE`` + node) are built for the header while the previous
  packet is still being sent.
- Launch. A packet starts only when ``tx_space`` covers its 3 to 15 flits plus
  every flit still owed by the packet before and one more. It is then written
  one flit a cycle with no gap. The next packet is prepared meanwhile (peer
  choice, one cycle for each row popped, the IDs), which keeps up with packets
  of three rows or more. Such packets, with their rows already in the pack
  slots, are written back to back, so a batch end with three rows for each
  peer leaves at link rate.
- Read. A row is read from both macros in one cycle, at launch and then while
  the low flit of the row before is presented. The high half waits in a hold
  register. Claims write in the other cycles. The slot returns to the free
  FIFO in the cycle of its read, so it can be claimed again in the next.

If the transmit FIFO starts a flush while a packet is being written, the
whole packet is dropped and its slots are freed. Incomplete packets hold at
most 6 x 8 = 48 slots, so whenever all 64 are taken some peer has 7 rows and
can send. The claim stage cannot deadlock as long as the link drains.

Link FIFOs
~~~~~~~~~~

Both FIFOs are ``hxe_link_fifo``, four register files in lockstep with 7-bit
pointers (six address bits and a wrap bit). The read side has an output
register and reads the macro again every cycle until that register takes the
flit, so backpressure needs no skid buffer. A place is released when its flit
has left the output register, and the released pointer goes back to the write
side in Gray code. On the transmit side a take at ``lnk_tx`` is released only
three ``clk_lnk`` cycles later, and dropped if ``lnk_rst`` has risen by then.
A ``rst_lnk_n`` that fell before the take reaches ``lnk_rst`` within that
time, so a flit taken after the pin fell stays in the FIFO and is counted with
the flush.

- Receive (write ``clk_lnk``, read ``clk_core``). The write pointer crosses in
  Gray code. Each flit's start-of-packet bit is written into a 64 x 1 flop
  column beside the macros and read at the head place.
- Transmit (write ``clk_core``, read ``clk_lnk``). The core side publishes a
  6-bit Gray-coded packet count, which steps by one when a packet's last
  flit is written, so one bit changes at a time. The link side reads each
  header, takes the packet's length (1 + 2 x rows) from its row count one
  cycle later and reads on to the end of the packet. It marks the header with
  ``lnk_tx_sop`` from this framing, so the transmit FIFO needs no
  start-of-packet column. The FIFO's output register drives the
  ``lnk_tx_*`` pins.

Publishing whole packets lets the link side finish the packets that it has
started reading after a core reset, since the flits are already in the macros and the length is
already known.

link_if
~~~~~~~

``hxe_link_if`` holds the receive port registers. The flit and its
start-of-packet bit are registered on ``clk_lnk``. ``lnk_rx_ready`` is
registered and is high only while the receive FIFO has room for 3 flits, for
the flit in the input register, the one that can be taken while ready is
high and the one taken as it falls. The FIFO reports no room in reset and
in flush. The transmit pins are driven by the transmit FIFO's output
register.

unpacker
~~~~~~~~

The unpacker takes one flit a cycle from the receive FIFO. After any flush it
drops flits until one with start of packet. It checks each header, counts a
malformed packet once in ``RX_ERRORS`` and drops it up to the next start of
packet. A start of packet inside a packet cuts it. The new header waits only
for the flits ahead of it to leave the row queue, so every row of the cut
packet that arrived whole is written as usual. As the header is taken, the
cut packet's remaining lookups, those in the lookup pipeline and their
results are dropped.

The ID lookup runs one ID a cycle from the header, ahead of the rows. The
first ID goes to the mapping macros straight from the flit, a cycle before the
header register, to keep row 0 within the receive budget. The set is the XOR
of the ID's four bytes. The way data is registered after the macro read, and
the four-way compare has a stage of its own. Results wait in an eight-entry
queue and rows in a four-flit queue. A row's first half takes the head result,
and its second half goes to the same halo row. The head result and the head
flit's half are registers, loaded from each queue's next state, so the halo
write decision starts at flops and not at the queues' read muxes. A first half left without its
second half by a cut or a flush is withdrawn from the halo queue.

halo
~~~~

Four banks by ``row[1:0]``, each two ``fakeram_256x128`` wide (256 bits) and
256 deep (128 rows x 2 halves). The aggregation read pipeline is given under
`Aggregation latency`_. A read wins its bank.

Each bank has its own write queue of three half-row places
(``QUEUE_DEPTH``), so a write to a free bank passes one that waits for a busy
bank, and one bank's writes stay in order. A first half waits uncommitted
until its second half arrives. A packet cut between the
two halves therefore leaves the row unchanged. ``agg_ready`` is a register
that goes high one cycle after ``core_rst`` falls.

Throughput and port budgets
---------------------------

The link sets the send rate. A full packet is 15 flits carrying 7 rows, so
the link carries 7/15 = 0.467 rows per ``clk_lnk`` cycle, 466.7 per 1,000
cycles or 239 Gb/s of payload. The locked goal is 443 rows per 1,000 cycles,
95% of that. The demands below are at link rate with k peers per node.

.. list-table::
   :header-rows: 1

   * - Resource
     - Demand
     - Capacity
     - Margin at k = 1
   * - link flits
     - 15 per packet
     - 1 per ``clk_lnk`` cycle
     - none, sets the rate
   * - fabric requests, returns
     - 0.467 / k per core cycle
     - 0.5 (one beat per fabric cycle)
     - 7%
   * - tracker entries
     - 0.467 x 104 = 49
     - ``GATHER_ENTRIES`` (56)
     - 14%
   * - pack-buffer claim writes
     - 0.467 per cycle (one per row copy)
     - 8 free cycles per 15-flit packet = 0.533
     - 14%
   * - walker and dedup
     - 0.467 / k entries per cycle, 0.933 with half the pairs served
     - 1 per cycle
     - 7%
   * - halo writes
     - 14/15 = 0.933 half rows per cycle
     - 3 free banks of 4 while reads take one
     - about 3x

Tracker depth
~~~~~~~~~~~~~

An entry lives from allocation to the return's match. That is the 96 ns
fabric latency plus about 4 core cycles on the way out (request register,
offer at a mid edge, fabric register) and about 4 back (fabric register, mid
edge capture, match, push), so about 104 cycles. At one peer per node the
link needs 0.467 rows a cycle, so 0.467 x 104 = 49 entries must be
outstanding. We expect the workload to miss 443 below about 47 entries
(0.443 x 104), and at 32 entries to reach 32 / 104 = 0.31 rows a cycle,
about 300 per 1,000.

The first synthesis counted 48,282 cells at 64 entries, and placement about
60,000, so every legal setting is above the planned 48,000. We therefore
take the smallest setting that keeps the link rate. The workload run gave
303 rows per 1,000 link cycles at 32 entries, 368 at 40, 445 at 48 and 466
at 56 and 64. At 48 the goal of 443 would hold by 0.5%, so
``GATHER_ENTRIES`` is 56. From 56 entries up the fabric's 0.5 beats a cycle
is the limit rather than the tracker.

Skid queue
~~~~~~~~~~

The skid queue holds 4 rows. ``fab_in_ready`` is a fabric register, so the
value set at fabric edge E admits a return at E + 2. It must leave a place for
that return and for one taken at E itself, which the core has not seen yet.
The fill that ready is set from counts the queue and the return in the
capture stage, but not the pops. Ready is set when that fill is at most 3, or
at most 2 when a return is taken at E.

At one return per fabric cycle the capture stage always holds one, so ready
stays high as long as the queue holds at most one row when ready is set. A
claim stage that takes each row within two cycles therefore never stops the
stream. The remaining place covers short claim stalls, which come from the
pack-buffer reads during a packet and from rows with more than one peer. With
3 places a row waiting one cycle longer would already drop ready. An
assertion in the tracker checks that the queue never overflows.

Halo write queues
~~~~~~~~~~~~~~~~~

Each bank queue holds three half rows, which is one whole row and the first
half of the next. A row waiting for a bank that the aggregation port is
reading therefore does not hold up rows for the other three banks, and the
next row for the same bank can still enter. Reads take at most one bank a
cycle, so three banks can always be written. A single shared queue would give
0.75 writes a cycle against the 0.933 needed.

The unpacker may push a half row into a bank when the bank's last place is
free or its head is written in that cycle. This room is a register per bank.
It is set at the edge before the cycle from the queue's next state and from
the read registered at the same edge, so it has the same value as a room
decoded within the cycle and the receive timing does not change. A half row
is held in the unpacker only while its bank's three places are full and the
head is not written in that cycle.
The unpacker sends each bank a push bit of its own. It keeps the bank of
the head result and of the pending row one-hot in registers beside them, so
a bank's push is an AND-OR of flops, that bank's room and the flush, and no
bank decodes the row.
A row that is not written (a mapping miss, or ``RX_ENABLE`` clear) waits
for no bank.

Configuration queue and send-list spacing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A full 512-bit send-list beat is eight 64-bit words and takes eight core
cycles to write, while beats can arrive every two. The four-beat queue holds
one packet's data. At one word a cycle a four-beat packet drains in 32 core
cycles, so packets that start at least 32 core cycles (16 fabric cycles)
apart never overflow it. A 512-entry list is 32 data beats in 8 packets, 40
beats in all, and loads in 256 core cycles. Mapping data drains at two sets a
cycle, which is line rate.

Loading the next list while sending is a budget on the inbound stream. A
512-entry batch at one peer per node returns 512 rows, and with its 40
configuration beats the stream carries 552 beats, which take 1,104 core
cycles. The link needs 512 / 0.467 = 1,097 cycles for the same rows, so
sending falls at most to 512 / 1,104 x 1,000 = 464 rows per 1,000 cycles,
above 443. Loading the mapping table (160 beats) during a batch is not
budgeted. It belongs to the start of a graph.

Aggregation latency
~~~~~~~~~~~~~~~~~~~

A request present at the pins in core cycle n has its data at the pins in
cycle n + 4.

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
     - Budget in the cycle before
   * - n + 1
     - request registered
     - 450 ps input delay, 550 ps to the register
   * - n + 2
     - bank macros take the address (read wins the bank)
     - bank decode, address mux
   * - n + 3
     - macro data registered
     - 240 ps macro read, wire
   * - n + 4
     - ``agg_rsp_data`` launched
     - 4:1 bank mux
   * - (pins)
     - data valid in cycle n + 4
     - 450 ps output delay

The request, data and response registers are placed in the east channel
between the halo rows, so every stage stays short.

Receive budget
~~~~~~~~~~~~~~

A row's first flit leaves the receive FIFO at edge r when the unpacker takes
it, and both halves must be written into the halo cache by edge r + 7 unless
its bank is busy with reads. For row 0 of a packet (the tightest case, since
its lookup starts only one cycle earlier from the header flit):

.. list-table::
   :header-rows: 1

   * - Edge
     - Action
   * - r - 1
     - header taken, mapping macros take the set of ID 0
   * - r
     - first flit into the row queue, way data registered
   * - r + 1
     - second flit into the row queue, compare result into the result queue
   * - r + 2
     - first half into its bank queue, uncommitted
   * - r + 3
     - second half into the bank queue, first half committed
   * - r + 4
     - first half written
   * - r + 5
     - second half written

This leaves 2 cycles of slack. Later rows have their results ready before
their flits. A mapping write from ``hxe_cfg`` takes the mapping macros for a
cycle and delays the lookup by that cycle, and a whole mapping packet (up to
eight sets) delays it by up to eight. The 7-cycle budget therefore holds only
while no mapping packet is being written, and the integration notes ask
software to load the mapping table while no packets are received. The
port-level consequence, when a received row can be read, is given in
"Bentbill-HXE interface", section Aggregation read port.

Floorplan
---------

Outline
~~~~~~~

The plan started from an estimate: about 48,000 standard cells at about
0.14 um2 (6,700 um2) and 23,243 um2 of macros, which at 54% starting
utilization (cells and macros over core) and 1.3:1 (west to east over south
to north) gave a core of about 268 um by 207 um.

The outline is now derived from the synthesized area of the frozen RTL (see
`RTL freeze`_), as ``flow/floorplan.tcl`` computes it in the flow run that
the run table calls full-1:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - synthesized standard-cell area
     - 8,708.0 um2 (52,926 cells with the 24 macros; Yosys reports 31,464.6 um2 with its own macro areas)
   * - macro area (LEF outlines)
     - 23,243.1 um2
   * - core
     - 279.50 um x 213.84 um, 59,769.1 um2
   * - die
     - 283.82 um x 218.16 um, 61,919.0 um2 (2.16 um margin)
   * - utilization and aspect
     - 53.5% (54% before the height is rounded to whole rows and the width to whole sites), 1.301 : 1

The core is 8% larger than first estimated because the cells are: the
synthesized standard-cell area is 30% above the estimate at the
``GATHER_ENTRIES`` that keeps the send goal (see `Tracker depth`_).

Cell count by unit
~~~~~~~~~~~~~~~~~~

The plan asked for about 48,000 standard cells as placed. At
``GATHER_ENTRIES`` = 56 the flow's flat netlist has 52,171 standard cells
(52,195 with the 24 macros), 19,422 of them flip-flops, in 8,732.3 um2. This
synthesized count replaces the plan's figure as the size of the design, as
the synthesized area replaced the estimate in the outline above. Placement
adds repair buffers and tie cells to it, and the clock trees and hold repair
add more, as the run records give.

The table below is the output of ``make cell-count`` at commit ``f48af94``,
on the RTL of ``4ea7a72``. It runs the flow's synthesis script with the same
libraries and settings, keeps every instance of ``hxe`` as a module of its
own and sets the total against the flat netlist. Cells do not include the
macros, and the area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
     - Macros
   * - ``u_fab_if``
     - 2,544
     - 1,199
     - 4
     - 416.5
     - 0
   * - ``u_cfg``
     - 7,542
     - 2,909
     - 5
     - 1,371.4
     - 0
   * - ``u_walker``
     - 458
     - 113
     - 2
     - 65.0
     - 2
   * - ``u_dedup``
     - 3,763
     - 797
     - 12
     - 498.7
     - 2
   * - ``u_tracker``
     - 7,935
     - 3,481
     - 62
     - 1,503.5
     - 0
   * - ``u_packer``
     - 10,369
     - 3,225
     - 74
     - 1,604.1
     - 2
   * - ``u_tx_fifo``
     - 1,768
     - 631
     - 2
     - 277.6
     - 4
   * - ``u_link_if``
     - 525
     - 259
     - 1
     - 87.6
     - 0
   * - ``u_rx_fifo``
     - 2,048
     - 677
     - 2
     - 309.3
     - 4
   * - ``u_unpacker``
     - 4,765
     - 1,620
     - 6
     - 782.5
     - 2
   * - ``u_halo``
     - 10,953
     - 4,499
     - 17
     - 1,887.8
     - 8
   * - reset synchronizers (5)
     - 35
     - 15
     - 0
     - 5.8
     - 0
   * - top level (buffers, tie cell)
     - 17
     - 0
     - 0
     - 1.2
     - 0
   * - total with units kept
     - 52,722
     - 19,425
     - 187
     - 8,811.0
     - 24
   * - flat netlist of the flow
     - 52,171
     - 19,422
     - 187
     - 8,732.3
     - 24

The kept units add 551 cells (1.1%) and 78.7 um2 to the flat count. Most of
it (516 cells) is logic that ABC maps one unit at a time, so it cannot be
shared across unit ports. Each unit also buffers its own port connections and
ties its own constants, which gives 29 buffers and 3 tie cells more. The flat
netlist has 3 flip-flops fewer. Two of them hold bit 6 of the read request
tag in ``hxe_fab_if``, which is always 0 with 56 entries and is seen as a
constant only once the tracker and the fabric interface are one module. The
clock gates and macros agree exactly.

The count is above the plan for these reasons:

- Flip-flops are 37% of the cells, and about 12,900 of them hold rows and
  flits. These are the configuration queue (4 beats), the tracker's skid
  queue (4 rows), the halo bank queues (4 banks of 3 half rows) and the read
  register of each bank, the 512-bit fabric registers, the unpacker's row
  queue (4 flits), the packer's claim and flit registers, and the output and
  spare registers of the link FIFOs.
- The halo cache and the link FIFOs grew after the first synthesis. With the
  same command on the RTL of ``2bff4e1`` at 64 entries, the flat netlist has
  48,207 standard cells. Counted with the units kept, the halo cache has since
  grown by 3,053 cells (1,846 flip-flops), because each bank's macro output is
  registered before the response mux and each bank queue holds a third half
  row (see `Halo write queues`_). Each link FIFO has grown by about 830 cells,
  mostly for the spare register on its read side, which keeps the ready input
  away from the macro read. The configuration decoder has shrunk by 886 cells
  and the tracker by 250.
- The tracker does not put the count above the plan. With the units kept, its
  56 entries take 1,161 cells more than 32 would (about 48 cells an entry,
  from the same command with ``TOP_PARAMETERS="GATHER_ENTRIES 32"``), and at
  32 entries the flat netlist still has 50,957 standard cells. `Tracker
  depth`_ needs 56.

Macro placement
~~~~~~~~~~~~~~~

Macros are placed by data flow, in R0 or MY only, on the manufacturing grid,
with 2 um halos and channels of at least 8 um on pin sides. Soft blockages
keep logic out of narrower channels.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Reason
   * - transmit FIFO (4)
     - north-west, 2 x 2
     - MY (pins face east)
     - link pins on the west edge, core side toward the centre
   * - receive FIFO (4)
     - south-west, 2 x 2
     - MY
     - as above
   * - halo cache (8)
     - east edge, one row of four at north-east and one at south-east
     - R0 (pins face west)
     - fixed 4-cycle aggregation latency at the east port
   * - pack buffers (2)
     - stacked just west of the east channel
     - R0 (pins face west, toward the packer)
     - the 512-bit return enters at the east edge
   * - mapping (2)
     - centre-south
     - R0
     - lookup between receive FIFO and halo cache
   * - sent bits (2), send lists (2)
     - centre-north
     - R0
     - with walker, dedup and configuration logic

Tracker and packer logic sits between the pack buffers and the transmit
FIFOs. The transmit and receive flits each get one register stage on their
way across the block (the packer's flit register and the unpacker's row
queue).

Pins by edge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Layers
   * - west
     - link transmit and receive, ``clk_lnk``, ``rst_lnk_n``
     - 520
     - M4, M6
   * - east
     - fabric inbound (524), fabric outbound (75), aggregation (269)
     - 868
     - M4, M6
   * - north
     - ``clk_core``, ``clk_fab``, ``rst_core_n``, ``rst_fab_n``, test port
     - 38
     - M5

The east edge is 207 um long and has 4,300 M4 and 3,230 M6 tracks. The
aggregation pins stay within the span of the channel. Clock pins sit at north
centre.

East channel
~~~~~~~~~~~~

The two halo rows are 168 um tall together (2 x 84 um), which leaves a
channel of about 39 um at the east edge between them. It holds the
aggregation pipeline, the fabric stream registers and the core-side capture
of the 512-bit return. The fabric pins in front of the halo macros reach the
channel over the macros, which block M1 to M4 only, by M6 and then M5 or M7.
No repeater can stand over a macro, so the supply straps over the halo rows
are spaced to leave those tracks free.

Power grid
~~~~~~~~~~

- M1 and M2 rails on the standard-cell rows.
- M5 and M6 straps over the core.
- M7 straps as the block's supply pins.
- M5 straps onto every macro's M4 supply pins.

Signals use M2 to M7. The static IR-drop limit is 3% per rail, with the
macros taken at 1.2 mW for each 256x128 or 64x256 macro and 0.6 mW for each
smaller one (22.8 mW in all). Logic power comes from the workload run's
activity once the design is placed.

Clock tree and hold
-------------------

.. list-table::
   :header-rows: 1

   * - Target (SS)
     - Value
   * - skew per domain, macro clock pins included
     - 80 ps
   * - insertion delay per domain
     - 350 ps at most
   * - ``clk_core`` to ``clk_fab`` insertion
     - within 40 ps
   * - hold buffers
     - under 10% of standard-cell area

- Three trees, one per clock, from pins at north centre.
- Clock buffers and clock gates are built as SLVT. With RVT buffers the insertion from
  the north-centre pins to the far corners is estimated at about 370 ps before
  clock gates, over the limit. LVT buffers left ``clk_core`` at 388 ps latest
  at the tree stage and 386 ps once routed and extracted (run full-4); SLVT
  took the tree stage to 335 ps (run clock-1). Clock wire is estimated on M5.
- ``clk_core`` and ``clk_fab`` are matched in insertion because STA checks
  hold on the 512-bit inbound beat against the core edge that coincides with
  its launch, across the two trees.
- The fakeram hold requirement is 50 ps at every corner. Macro clock pins
  are hung on early taps, 30 to 35 ps ahead of the flops that feed them at
  SS. Macro inputs then need few hold buffers, and the 240 ps macro read paths
  gain the same margin. The offset shrinks to about half at FF. A larger offset
  would add to a tree spread of about 30 ps and OCV and break the 80 ps skew
  limit, which we measure with the macro clock pins included. Inputs that
  still miss hold get one buffer.
- Hold buffers are expected on the 512-bit fab-to-core transfer, on about
  3,500 macro input pins at FF and on scan shift inside each domain. Our
  estimate is about 6% of standard-cell area.
- Flops use RVT; clock buffers and gates are built as SLVT, as above (DR-9),
  and the ECO's first pass swaps the early branches to LVT or RVT. Repair
  uses LVT and RVT, and setup repair at global route and in the ECO may also
  use SLVT; SLVT stays at or below 25% of cells (about 3% in run full-6,
  nearly all of them the clock tree's cells).

Tree structure
~~~~~~~~~~~~~~

The trees are built by the flow's own script, not by the stock tree builder,
which made a binary tree nine to eleven buffers deep with the 182
``clk_core`` clock gates on a branch of their own, padded the ungated branch
with delay buffers to match, and reached 573 ps of mean insertion (run
cts-1).

- Every RTL clock gate (``hxe_clock_gate``) drives up to 533 flops spread
  over the die. The gate is copied, with the same clock, enable and test
  enable, once for each group of at most 24 of its flops within 40 um (half
  perimeter), and each copy stands at the centre of its group. The copies are
  the leaf drivers of the gated flops.
- Ungated flops are cut into groups of the same size, each behind a leaf
  buffer at its centre, so that gated and ungated flops see one leaf stage
  each.
- The leaf drivers are grouped by location, level by level, each group
  behind a tree buffer at its centre, until one root buffer is left; a buffer
  beside the clock pin drives the root. Every flop is thus at the same depth.
- Each macro clock pin (25 fF) has a tree buffer of its own beside the pin
  on the first level above the leaf drivers, so it is clocked when the leaf
  drivers are, one leaf stage ahead of the flops: this is the early tap.
- The buffers are sized by level for power. Leaf buffers and level 1 are
  BUFx6f, level 2 is BUFx12f, and the levels above, the port buffer and
  each macro pin's buffer are BUFx16f, all built as SLVT. The gate copies are ICGx4.
  Against BUFx16f and BUFx12 throughout, this took 2.8 mW off the standard
  cells under the workload, with the latest insertion within 2 ps (runs
  power-1 and full-11).
- On the routed design, the ECO's first pass gives each tree cell, from the
  root down, the slowest of RVT and LVT that keeps every flop below it no
  later than its clock's latest flop and every macro clock pin 25 ps ahead
  of that, with each sink's setup slack on the paths that it launches at
  10 ps or more and its hold slack on the paths that it captures at -10 ps
  or more, which the hold repair that follows takes up
  (``flow/clock_vt.tcl``). An RVT or LVT cell has the SLVT cell's layout but
  for the threshold-voltage layers, so the clock wires stay as routed. Early
  branches are thereby slowed towards the late ones, which keep their SLVT
  cells, and the swapped cells draw less internal power. The trees are still
  built as SLVT, since the insertion limit binds at the tree stage.
- ``clk_fab`` gets delay buffers at its root while ``clk_core``'s mean flop
  arrival is 35 ps or more later than its own at the tree stage. The
  placement estimate reads the large ``clk_core`` tree late against its
  extraction: three buffers matched the estimate and left ``clk_fab`` 37 ps
  late once the clock nets were extracted (run full-5).
- The SDC is then read again, so that port delays count from the mean clock
  arrival; slew and capacitance are repaired (the copies of a gate share its
  enable), then setup and hold at both corners.
- The clock nets are routed before any signal, globally and in detail, in
  a stage of their own after the trees: the tree nets above the leaf drivers
  on M6 and M7, the nets into flops, clock gates and macros on M2 to M7. The
  cells on clock nets then keep their places and sizes, and the signals are
  routed around the clock wires. Every clock net is routed with double
  spacing on M4 to M7, since coupling to the signal wires routed beside them
  added about 58 ps of insertion and 20 ps of skew (run full-4). Before the
  signals are routed, the nets that drive a flop, a clock gate's copy or a
  macro clock pin lose the rule and the tree nets above them keep it (369
  of 1,906 nets in run full-7). With the rule on every net, detailed route
  took 1 h 55 min and the ECO's route stopped at 1,141 violations against
  the rule (run full-6); with the leaf nets released it took 47 min (run
  full-7). Giving the rule to the upper nets alone from the start made the
  clock route's global route loop, dropping the rule from one net about
  every 50 iterations (a trial on run full-6's trees). Double spacing on M2
  and M3 crowded the clock route (run clock-1), and the router drops the
  rule on a few tree nets where it cannot be kept. Routed together with the signals, the tree
  nets were detoured through the crowded channels and the trees lost their
  balance (run full-2); routed first they keep it (run full-4).

The measured figures are in the run table (``runs/index.rst``) and the
README; the insertion, skew and hold targets above are checked on the routed
design by ``make check-clock-tree``.

Design for test
---------------

- Full scan with 16 chains, sorted by domain: chains 0 to 11 on
  ``clk_core``, 12 and 13 on ``clk_fab``, 14 and 15 on ``clk_lnk``. No chain
  crosses a domain, so no lockup latch is needed.
- No chain ends on the first stage of a synchronizer.
- Flops are swapped to scan flops and stitched after synthesis. Until then
  ``scan_out`` is tied low and ``scan_in`` is unused.
- Every wide register group (row, flit and entry registers) sits behind an
  ``hxe_clock_gate``, whose SE input is ``scan_en``, so shift opens every gate.
- ``scan_mode`` makes every reset synchronizer pass its pin straight through.
- Shift runs at 100 MHz on all three clock pins, in phase. With ``scan_en``
  high every scan flop loads its scan input, but STA still checks the D pin,
  because the scan flop's Liberty has a D check without a condition on SE.
  The link FIFO crossings therefore keep their functional exceptions in
  shift (see `Link clock`_). Every other path, the chains included, keeps
  its hold check in shift, since it lies within a domain or between
  ``clk_core`` and ``clk_fab``.

Verification
------------

The reference model (``model/``, Python) follows "Bentbill-HXE interface" at
the level of packets, rows and counters. It covers dedup over an epoch, the
per-peer row sets and packet rules, status counters, and on receive the hash,
four-way lookup, halo contents, mapping misses and malformed packets. Its
generator writes the stimulus and expected results into ``tests/cases/``.

The self-checking top-level testbench is written from the interface, apart
from the RTL. It has at most 12 runs, under 40 s together, each with a
watchdog, and ends with ``BENCH PASS`` or ``BENCH FAIL`` and a reason.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - sustained send, one peer per node over all eight peers, link always
       ready, 96 ns fabric latency, the next send list loaded during the
       window, prints ``FIGURE tx_batch_rows_per_kcycle`` inside batches;
       then six back-to-back batches of 512 entries at ``clk_lnk`` 1.0 GHz,
       each start batch in the fabric cycle after the previous
       batch-complete status, prints ``FIGURE tx_rows_per_kcycle`` from the
       first flit to the last; both at least 443; activity for power
   * - ``single_peer``
     - every row to one peer, the same two measurements, prints
       ``FIGURE tx_single_peer_batch_rows_per_kcycle`` and
       ``FIGURE tx_single_peer_rows_per_kcycle`` (at least 443)
   * - ``dedup``
     - same-word runs, A-B-A word patterns, repeated pairs, a second list in
       one epoch with half its pairs served
   * - ``tracker``
     - tracker full, out-of-order returns, a return with a stale tag, a
       return on the tag of a read that waits at ``fab_out`` or that the
       fabric takes at the same edge (stale), a return at the edge after
       its read is taken
   * - ``config``
     - configuration between returns under pack-slot backpressure, refused
       commands (busy buffer, start batch, new epoch while busy), send-list
       packets at the minimum spacing, malformed packets
   * - ``receive``
     - packets at link rate with an aggregation read every cycle, latency
       n + 4, when each received row becomes readable (timed from its own
       last flit), lookups while the mapping table is written, mapping miss,
       misses and rows for three banks taken at link rate while reads keep
       the fourth bank's queue full, ``RX_ENABLE`` clear, malformed packets,
       a row right after a header cut by the next packet read once at its
       deadline
   * - ``backpressure``
     - random ready patterns on the link and fabric streams
   * - ``reset_core``, ``reset_fab``, ``reset_lnk``
     - each reset alone in mid-traffic (mid-packet both ways, mid
       configuration packet), late returns, framing recovery, broken epoch,
       new epoch and replay until every pair arrives, an access on each port
       in the first cycle after the reset, no transfer accepted in reset;
       in ``reset_fab`` also a requested and a batch-complete status packet
       cut after 0 to 4 beats, sent again whole, with ``fab_out_data`` held
       while ``fab_out_valid`` is low, and both kinds sent again whole when
       the fabric takes their last beat 0.1 to 3.9 ns after ``rst_fab_n``
       falls
   * - ``reset_all``
     - all resets together at 16 ns from a random start state, and a 16 ns
       pulse placed in each cycle of a transmit and a receive crossing
   * - ``flush``
     - partial packets at batch end, the slot and skid cases behind the send
       rate, packets of three rows at a batch end with no idle link cycle
       between them, one short packet per peer when the link opens as the
       last claims of a batch land

Scripts of our own cover what ``signoff`` does not measure:

- a scan shift simulation through every chain of the stitched netlist
  (``make scan-shift``), with a broken chain that it must catch,
- a short four-state simulation (Icarus, ``make fourstate``) in which no
  control output is unknown after reset, with a deliberate fault that it
  must catch (``make fourstate-fault``),
- the floorplan and scan check in CI on the placed design,
- skew with macro clock pins, insertion and the core-to-fabric match, and the
  hold-buffer share, on the routed design.

The run records keep the workload figure at ``GATHER_ENTRIES`` = 32 (see
`Tracker depth`_). The scripts that need a routed design run on the ECO
database of each full run. The measured figures are in the run records and
the README; the estimates in `Floorplan`_ and `Clock tree and hold`_ are
kept as the plan that they were.

Surviving mutants
~~~~~~~~~~~~~~~~~

``signoff`` draws 30 mutants over all modules and 20 more in control logic,
and the bench must catch 26 and 14 of them. Three survivors were answered
with checks at the ports: a miss that waited for room in a halo bank (the
``receive`` run), packet preparation held a cycle longer (the ``flush`` run)
and ``fab_out_type`` reset to 1 (every run). Each of these faults is also
planted by the sign-off's fault check (``tests/faults/bench_*.patch``). Two
survivors remain, and we found no way to catch them at the ports, because the
flush handshake of the link FIFOs hides what they change, or leaves a change
that the interface allows. They are listed by
place, since their numbers move when the RTL changes.

- Transmit FIFO, released-pointer synchronizer into ``clk_core``
  (``u_tx_fifo.u_released_sync``). The first stage loses its reset and keeps
  sampling through a core reset, and the second stage is still reset. The
  core side holds its flush request until the link side acknowledges, and
  the link side clears its released pointer at the same edge at which it
  raises the acknowledgement. Both cross in two stages, and the request
  falls no earlier than three cycles after the acknowledgement is seen and
  the reset has ended. So the synchronizer has held 0 for at least three
  cycles, with or without its reset, before the core side can leave its
  flush. Until then ``wr_space`` is forced to 0, and ``wr_dropped`` looks at
  the released pointer only when an active core side stops. A link reset
  alone does not reset this synchronizer.
- Receive FIFO, acknowledgement synchronizer into ``clk_lnk``
  (``u_rx_fifo.u_rd_ack_sync``). The first stage is never written, since the
  mutant sends its data to the second stage, where the copy of the first
  stage overrides it. The second stage then keeps the start value for good.
  Mutant runs start from all ones, so the link side always sees the
  acknowledgement. The acknowledgement only lets the link side drop its own
  flush request, and the link side still takes no flit while it sees the
  core side's request. With a link reset of at least 16 ns the core side has
  seen the link side's request and cleared its pointers within 9 ns (see
  `Minimum reset length`_), long before the link reset ends. When the core
  is in reset as well, its own request holds the link side until the core
  side has cleared. Only when a core reset ends after a link reset does
  the mutant change a port: ``lnk_rx_ready`` rises a few link cycles
  earlier, still after the core side has cleared, and every flit arrives as
  it should. The interface bounds that rise only from above, so no check at
  the ports can call it wrong. From a start of zeros the same mutant would
  hold the link side in flush after the first link reset, which every
  receive run would show.

A wrong reset value in a pointer synchronizer is a different case, because
its second stage passes the value for one cycle after the release, when the
reading side may already be active. In the synchronizers of the receive
FIFO's write pointer (into ``clk_core``) and the transmit FIFO's packet count
(into ``clk_lnk``) it gives phantom entries, which the reset runs see as old
packets received again or as a flit at ``lnk_tx`` that is not a header. In
either released-pointer synchronizer it gives one cycle of extra free places
in an empty FIFO, which no write can fill, so nothing shows at the ports.

RTL freeze
----------

The RTL is frozen at commit ``e54a155`` ("Reset lnk_tx_sop with its FIFO's
output stage"): the files that ``design.json`` lists under ``rtl/`` and the
macro models under ``rtl/macros/``. The commit that adds this section declares
the freeze; the full run full-1 was built from this RTL. From here on, every
RTL change needs a reason from a report, a review or a failing test, and is
listed here with that reason and its commit. CI runs the bench, coverage
(90% of lines and branches) and mutants on every submission (``make
function``, part of ``make ci``).

Changes since the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Run full-4 was built from the frozen RTL. Its setup misses at SS were led by
two classes of long paths that ended at clock-gate enables and wide output
registers, so we moved the start of each path to a register of its own. Every
change keeps the behaviour at the ports, the 4-cycle aggregation latency and
the 7-cycle receive bound, and the bench, coverage, mutants and the
four-state check passed after each.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (setup path of run full-4 at SS)
     - Commit
   * - Halo write room: one register per bank, set at the edge before the
       cycle from the bank queue's next state and the read registered at the
       same edge (see `Halo write queues`_)
     - slack -245.8 ps, 19 levels, from ``u_halo.g_bank[3].read`` through the
       bank's room, the unpacker's push and the slot decode to
       ``u_halo.g_bank[1].g_slot[1].u_slot_gate`` ENA (the worst path)
     - ``81897dd``
   * - Configuration table writer: one-hot entry (4), list-word (32) and
       mapping-half (8) selects, registered from the next queue head and word
       index, in place of the decode of the queue pointer
     - 14 levels from the configuration queue head to the list outputs
       (``list_data``); the run record names the class but gives no slack of
       its own for it
     - ``5bd7f07``
   * - Unpacker: head result and head flit half registered from the queues'
       next state, result queue as one register per place
     - the path left once the first is removed, from
       ``u_unpacker.result_read`` through the head row, the room select and
       ``fire_first`` to a slot-gate ENA; not listed in the run record
     - ``4ea7a72``
   * - Halo writes decoded by bank in the unpacker: one push bit for each
       bank (``halo_push``), from one-hot bank registers kept beside the head
       result and the pending row, in place of the write valid and the decode
       of the row's bank in each bank of the halo cache
     - run full-6, sign-off at SS: slack -63.2 ps, 17 levels, from
       ``halo_cancel_bank[1]`` (the pending row) through the room select,
       ``fire_second``, the write valid and the bank decode to
       ``u_halo.g_bank[2].g_slot[2].u_slot_gate.u_icg_clone_1`` ENA
     - ``1b57c89``

The synthesized netlist after each change, from ``make synth``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells (with 24 macros)
     - Flip-flops
     - Standard-cell area
   * - frozen (``e54a155``)
     - 52,926
     - 19,363
     - 8,708.0 um2
   * - halo write room
     - 52,820
     - 19,367
     - 8,681.8 um2
   * - configuration selects
     - 51,971
     - 19,411
     - 8,719.6 um2
   * - unpacker head registers
     - 52,195
     - 19,422
     - 8,732.3 um2
   * - halo writes decoded by bank
     - 52,139
     - 19,430
     - 8,726.9 um2
   * - port repairs (below)
     - 52,066
     - 19,432
     - 8,733.1 um2
   * - batch overlap (below)
     - 52,931
     - 19,557
     - 8,839.8 um2
   * - reset takes and sent bits (below)
     - 53,400
     - 19,633
     - 8,890.4 um2
   * - same RTL; synthesis maps each array of registers word by word
       (below)
     - 53,371
     - 19,619
     - 8,889.7 um2

The outline of `Outline`_ is unchanged, because the core height is rounded
to whole rows and every standard-cell area from 8,683 to 9,333 um2 gives the
same core and die. The halo change alone fell 1.3 um2 below that range and
would have given a die one row shorter.

The changes were checked with a timing run on the synthesized netlist at SS,
with buffering for fanout, no wire parasitics and ideal clocks. In that run no
path from a halo bank's read reaches the unpacker, no path from the
configuration queue pointer reaches the table writer's outputs, and no path
from the unpacker's queue pointers reaches a slot-gate enable. The worst
slot-gate enable path now starts at the core reset synchronizer, which reaches
the unpacker's fire condition through the receive FIFO's flush (15 levels and
+192.6 ps in that run, against 16 levels and +244.4 ps with the frozen RTL).
No placement or routing has been run on the changed RTL, so the routed slack
of these paths is not measured yet.

The later changes repair behaviour at the ports, each against a rule of
"Bentbill-HXE interface" or of this specification that a port-level case
broke. They were checked with the bench, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (the failing case)
     - Commit
   * - Status packets: a report, or the completion flag, is released when the
       fabric takes the packet's last beat (``status_taken``), and a fabric
       reset before that sends the packet again from beat 0 (see `cfg`_)
     - a status packet cut by a fabric reset after three or four taken beats
       was never sent again, because its report left the queue when the last
       beat entered the outbound offer
     - ``f459b43``
   * - Unpacker: a header that cuts a packet waits only for the row queue and
       drops the cut packet's remaining lookups (see `unpacker`_)
     - after a header with six or seven IDs was cut at once, the next packet's
       row became readable one cycle after the deadline of the aggregation
       read port, because the cutting header waited for every remaining lookup
     - ``5c474b8``
   * - Outbound data gate (``out_take``) held off by ``fab_rst_f`` and
       ``core_rst_f`` as well (see `fab_if`_)
     - ``fab_out_data`` changed one ``clk_fab`` cycle before
       ``fab_out_valid`` rose after a fabric or core reset, because the core
       side of each reset is released about 3 ns before the fabric side
     - ``392859f``
   * - Batch overlap: a batch completes once the tracker holds all its reads,
       and the next start batch is taken while its last reads, returns and
       rows finish, each tagged with the batch parity (see `cfg`_)
     - six back-to-back batches of 512 entries to one peer, each started
       right after the batch-complete status before it, sent 406 rows per
       1,000 link cycles against 443, because the link idled for 160 to 270
       cycles at each boundary while the next batch's first reads came back
     - ``b37bcbd``
   * - Batch-end flush once the batch's last claim has landed, and then for
       the rows each peer holds at that moment (see `packer`_)
     - a peer got two one-row packets at a batch end, because the flush made
       peers eligible while the claim stage still held the last row
     - ``b37bcbd``
   * - Status take held three core cycles and dropped by ``fab_rst_c``, and
       every report that meets ``fab_rst_c`` counts as cut (see `fab_if`_)
     - a requested or batch-complete status packet whose last beat the fabric
       took 0.1 to 2.6 ns after ``rst_fab_n`` fell was never sent again,
       because the take reached ``hxe_cfg`` before the reset had passed its
       synchronizer
     - ``c62ba0d``
   * - Transmit FIFO: a take at ``lnk_tx`` released three ``clk_lnk`` cycles
       later and dropped by ``lnk_rst`` (see `Link FIFOs`_)
     - the same cause at the link port: a flit taken after ``rst_lnk_n`` fell
       was released before ``lnk_rst`` acted, so a flush that lost only such
       flits counted nothing in ``TX_FLUSHED`` and left the epoch whole
     - ``c62ba0d``
   * - Tracker: a return matches only an entry whose request the fabric has
       taken (sent bit, set by ``request_taken``), and only such a return
       clears the entry (see `tracker`_)
     - a read return on the tag of a read request waiting at ``fab_out`` was
       taken as that read's return, its row sent to the node's peers and the
       fabric's own return dropped, and it freed the tag before the request
       was sent
     - ``8cbcf44``

The last row of the netlist table changes no RTL. Synthesis maps each unpacked
array of registers to flip-flops word by word before generic synthesis
(``flow/synth.tcl``), so every flip-flop keeps the name of its RTL element.
Before that, Yosys joined the words of an array that is written only at
constant indexes into wider words named after the first word of each. When it
joined the packer's ``flush_left`` and ``send_slot`` into two and four such
words, sign-off's comparison with the RTL paired each flip-flop of a later
word with the RTL register of the same name, for example a bit of element 4
with the same bit of element 1, and failed. The netlist also has 14 fewer
flip-flops: the earlier netlist had 14 registers with generated names, and
this one has none.

Release 1.0
-----------

Release 1.0 is commit 32b0c6e (tag ``v1.0``). Its ``make signoff`` and one
``signoff run signoff/hxe.toml --release`` both end SIGNOFF PASS (31
checks passed; frozen, antenna and levels not applicable), on the two-pass
ECO database of run full-9. The same ``make signoff`` from a clean clone
and an empty build folder (run full-10) gives the same verdict and
figures (``runs/release-1.rst``). The cell count stays above the plan (Cell
count by unit).

Release 1.0.1
-------------

Release 1.0.1 is commit 71ae1ad (tag ``v1.0.1``): the layout of release
1.0 with an early timing view beside each late one, whose clock-to-output
arcs carry the block's earliest arrival, so that the chip's hold no longer
rests on the latest (``runs/views-2.rst``). One ``signoff run
signoff/hxe.toml --release`` at that commit ends SIGNOFF PASS (31 checks,
ten rebuilt views), and ``make check-views`` passes min and max arcs at SS
and FF in both modes (``runs/release-1.rst``). The row
``views_output_arcs`` is closed; ``cell_count`` stays open.

