Bentbill-HXE interface
======================

The halo exchange engine has one link port on its west edge, one fabric port
and one aggregation read port on its east edge, and a test port. This note
gives everything that can be seen at those ports, which is what the testbench
checks. Bit 0 is the least significant bit everywhere, and every count and
address is unsigned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.0 GHz in functional mode
   * - ``clk_fab``
     - in
     - Fabric clock, 500 MHz, ``clk_core`` divided by 2 and rise-aligned with it
   * - ``clk_lnk``
     - in
     - Link clock, 1.0 GHz, asynchronous to the other two
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous at the pin
   * - ``rst_fab_n``
     - in
     - Fabric port reset, active low, asynchronous at the pin
   * - ``rst_lnk_n``
     - in
     - Link port reset, active low, asynchronous at the pin

Every rising edge of ``clk_fab`` coincides with a rising edge of ``clk_core``.
The block needs no other phase information, because it reads the phase from a
toggle register of its own.

Each reset must be held low for at least 16 ns (16 cycles of ``clk_core`` or
``clk_lnk``, 8 of ``clk_fab``) with all three clocks running. That covers
three stages of synchronization in the slowest clock that sees the reset
(8 ns, since a first stage that resolves late adds a period), the flush
request into the other side of each link FIFO and its acknowledgement (12 ns
from the pin), and margin. A shorter pulse is not
supported. The resets may be asserted in any order and at any time, and may
overlap.

After a reset ends, each port becomes ready within a fixed bound:

.. list-table::
   :header-rows: 1

   * - Port
     - Ready after the last reset that it depends on ends
   * - fabric inbound (``fab_in_ready``)
     - 16 ``clk_core`` cycles
   * - link receive (``lnk_rx_ready``)
     - 16 ``clk_lnk`` cycles, once the core side of the receive FIFO has
       flushed as well
   * - aggregation (``agg_ready``)
     - 8 ``clk_core`` cycles

The link transmit side needs a longer bound after a core reset, because it
first finishes the packet at ``lnk_tx`` and, if it has read the next packet's
header, that packet too (see `Resets`_).

Link transmit and receive (``clk_lnk``)
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``lnk_tx_data[255:0]``
     - out
     - Flit
   * - ``lnk_tx_sop``
     - out
     - Set on the first flit (header) of a packet
   * - ``lnk_tx_valid``
     - out
     - Flit valid
   * - ``lnk_tx_ready``
     - in
     - The link controller takes the flit
   * - ``lnk_rx_data[255:0]``
     - in
     - Flit
   * - ``lnk_rx_sop``
     - in
     - Set on the first flit of a packet
   * - ``lnk_rx_valid``
     - in
     - Flit valid
   * - ``lnk_rx_ready``
     - out
     - The engine takes the flit

A flit moves on a rising edge of ``clk_lnk`` when valid and ready are both
high. Once ``lnk_tx_valid`` is high it stays high, with the flit unchanged,
until the flit is taken, unless ``rst_lnk_n`` is asserted. ``lnk_tx_valid`` may
wait for ``lnk_tx_ready``, and ``lnk_rx_ready`` may wait for ``lnk_rx_valid``.

Packet format
~~~~~~~~~~~~~

A packet is one header flit followed by two flits for each row. The header
flit has ``sop`` set and carries:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - ``[7:0]``
     - type
     - ``8'h01`` (halo rows)
   * - ``[11:8]``
     - row count
     - 1 to 7
   * - ``[14:12]``
     - destination peer
     - 0 to 7, the peer index in the send-list mask
   * - ``[15]``
     - reserved
     - 0
   * - ``[18:16]``
     - source chip
     - ``CHIP_ID`` register
   * - ``[31:19]``
     - reserved
     - 0
   * - ``[32*i+63:32*i+32]``
     - global node ID of row i
     - ``NODE_BASE`` + node index, for i below the row count; 0 otherwise

Row i follows as two flits: bits ``[255:0]`` of the 512-bit row, then bits
``[511:256]``. A packet sent by the block has 3 to 15 flits and is never
interrupted by another packet.

On receive the block checks each header. A packet is malformed when its
type is not ``8'h01``, its row count is 0 or above 7, or a flit with ``sop``
set arrives before the packet's last flit. ``RX_ERRORS`` counts a malformed
packet once. A packet with a bad header is dropped up to the next flit with
``sop`` set. Every row of a packet cut short that arrived whole before the
cut is handled like a row of a well-formed packet (see `Receive operation`_),
and a row cut between its two flits is not written. A flit with ``sop`` set
that cuts a packet short is itself taken as a new header. After
any flush of the receive FIFO, flits are dropped until one with ``sop`` set.
Flits without ``sop`` outside a packet are dropped and not counted.
The destination peer and source chip of a received header are not checked.

Fabric inbound stream (``clk_fab``)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fab_in_valid``
     - in
     - Beat valid
   * - ``fab_in_type``
     - in
     - 0: read return, 1: configuration
   * - ``fab_in_sop``
     - in
     - Set on the first beat of a packet
   * - ``fab_in_last``
     - in
     - Set on the last beat of a packet
   * - ``fab_in_tag[6:0]``
     - in
     - Tag of a read return; 0 on configuration beats
   * - ``fab_in_data[511:0]``
     - in
     - Beat data
   * - ``fab_in_ready``
     - out
     - The engine takes the beat

A beat moves on a rising edge of ``clk_fab`` when valid and ready are both
high. Packets of the two types may interleave only at packet boundaries. A
read return is one beat with ``sop`` and ``last`` both set, carrying the
512-bit row (32 BF16 features) of the request with the same tag.
``fab_in_ready`` falls when the return queue fills, so a configuration beat
can wait behind a read return that has not been taken, and is then taken as
soon as the return is. Configuration beats themselves never cause
``fab_in_ready`` to fall.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

The first beat of a configuration packet carries a command in bits
``[63:0]``; the rest of that beat is ignored. Commands take effect in the
order in which their first beats are taken.

.. list-table::
   :header-rows: 1

   * - Bits of beat 0
     - Field
   * - ``[7:0]``
     - opcode
   * - ``[15:8]``
     - argument A
   * - ``[31:16]``
     - argument B
   * - ``[63:32]``
     - value

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Beats
     - Action
   * - ``8'h01``
     - write register
     - 1
     - register A takes the value
   * - ``8'h02``
     - write send list
     - 2 to 5
     - send-list buffer A[0] takes 16 entries per data beat, from entry
       16 x B[4:0] on
   * - ``8'h03``
     - write mapping
     - 2 to 5
     - mapping sets take two sets per data beat, from set 2 x B[6:0] on
   * - ``8'h04``
     - start batch
     - 1
     - the walker starts on send-list buffer A[0]
   * - ``8'h05``
     - new epoch
     - 1
     - clears every sent bit, and the broken-epoch flag
   * - ``8'h06``
     - status request
     - 1
     - sends a status packet

A packet whose opcode is not in the table, whose beat count does not match
its opcode, or whose first beat lacks ``sop`` is dropped and counted in
``CFG_ERRORS``. A send-list or mapping packet that runs past four data beats,
or is cut short by a first beat, is counted once in ``CFG_ERRORS``, and its
data beats up to that point are written. After a core or fabric reset, configuration beats are dropped
without count until a beat with ``sop`` set arrives, so the remains of a packet
cut by the reset are never decoded as commands.

Send-list entries are 32 bits: node index in ``[12:0]``, peer mask in
``[20:13]`` (bit p is peer p), last flag in ``[21]``, and zeros above. Data beat
k of a send-list packet holds entries n to n + 15 of the buffer, entry n + j in
bits ``[32*j+31:32*j]``, with n = 16 x (B[4:0] + k). Each buffer holds 512
entries. Entry and set numbers wrap at 512 and 256.

Each data beat of a mapping packet holds two sets, the lower set in bits
``[255:0]``. A set is four 64-bit ways, way w in bits ``[64*w+63:64*w]`` of its
half. A way holds the global node ID in ``[31:0]``, the halo row (0 to 511) in
``[40:32]`` and a valid bit in ``[63]``; the other bits are zero.

Send-list and mapping packets carry at most four data beats, and a data beat
must be full. The decoder writes one 64-bit send-list word per core cycle
from a four-beat queue that mapping data shares, so software must start each
send-list or mapping packet at least 32 core cycles (16 fabric cycles) after
the first data beat of the previous send-list packet. A data beat that finds the queue full is
dropped and counted in ``CFG_ERRORS``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address (A)
     - Name
     - Bits
     - Reset
     - Description
   * - ``8'h00``
     - ``CHIP_ID``
     - 3
     - 0
     - source chip in transmitted headers
   * - ``8'h01``
     - ``NODE_BASE``
     - 32
     - 0
     - global node ID = ``NODE_BASE`` + node index
   * - ``8'h02``
     - ``ROW_BASE``
     - 32
     - 0
     - fabric row address = ``ROW_BASE`` + node index, in 64-byte rows
   * - ``8'h03``
     - ``CONTROL``
     - 1
     - 0
     - bit 0 ``RX_ENABLE``: received rows are written to the halo cache;
       it applies to rows that leave the receive FIFO 16 core cycles or more
       after the write's beat is taken

Writes to other addresses are ignored and counted in ``CFG_ERRORS``. All
registers lose their values at a core reset only. Software writes
``CHIP_ID``, ``NODE_BASE`` and ``ROW_BASE`` only while no batch runs and no
row of an earlier batch is in flight, as after an accepted new epoch.

Fabric outbound stream (``clk_fab``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fab_out_valid``
     - out
     - Beat valid
   * - ``fab_out_type``
     - out
     - 0: read request, 1: status
   * - ``fab_out_tag[6:0]``
     - out
     - Tag of a read request; 0 in status beats
   * - ``fab_out_last``
     - out
     - Set on the last beat of a packet
   * - ``fab_out_data[63:0]``
     - out
     - Beat data
   * - ``fab_out_ready``
     - in
     - The fabric takes the beat

A read request is one beat with ``last`` set. Its data holds the row address
(``ROW_BASE`` + node index) in ``[31:0]`` and zeros above. The tag is a
tracker entry, 0 to ``GATHER_ENTRIES`` - 1. A read is outstanding from the
fabric's take of its request to the take of its return, and at most one read
per tag is outstanding. Requests and status packets interleave only at packet
boundaries. Once ``fab_out_valid`` is high it stays high with its beat
unchanged until the beat is taken, unless a reset of the core or fabric port
intervenes. While ``fab_out_valid`` is low, the other outbound outputs keep the
values of the last beat. A core or fabric reset sets ``fab_out_type``,
``fab_out_tag`` and ``fab_out_last`` to 0 within the bound given under
`Resets`_, and they stay 0 until the next beat. ``fab_out_data`` is not reset.

Status packets
~~~~~~~~~~~~~~

A status packet has five 64-bit beats. It is sent after a status request,
after a refused command and when a batch completes. At most four status
requests and refusals, and one batch completion, wait to be sent. An event
that finds its place taken is still counted, but sends no packet of its own.
Each beat reports its fields as they stand when the beat is formed for
sending, at or after the event. A batch runs from its accepted start batch
until it completes. It completes once its walker has read its last entry and
every read that it needs has been queued for the fabric. Its last reads,
returns and packets then finish while the next batch may run.
Counters are 16 bits wide, wrap around, and are cleared only by a core reset.

A status packet whose last beat the fabric has not taken when ``rst_fab_n``
falls is sent again whole after the fabric reset. A packet whose last beat was
taken less than one ``clk_core`` period before the pin fell can be sent again
too. Such a copy repeats the batch count of beat 0 and the ``REFUSED`` count
of beat 3, which tell software that it is a copy.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - 0
     - ``[7:0]``
     - reason: 0 request, 1 batch complete, 2 command refused
   * - 0
     - ``[15:8]``
     - opcode of the refused command, else 0
   * - 0
     - ``[16]``
     - batch running
   * - 0
     - ``[17]``
     - epoch broken
   * - 0
     - ``[18]``
     - sent-bit clear running
   * - 0
     - ``[19]``
     - buffer of the running or last batch
   * - 0
     - ``[20]``
     - ``RX_ENABLE``
   * - 0
     - ``[63:32]``
     - batches completed (32 bits)
   * - 1
     - ``[31:0]``, ``[63:32]``
     - ``ROWS_SENT`` (rows written to the transmit FIFO), ``PACKETS_SENT``
   * - 2
     - ``[31:0]``, ``[63:32]``
     - ``ROWS_RECEIVED`` (rows written to the halo cache), ``PACKETS_RECEIVED``
   * - 3
     - ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``
     - ``REFUSED``, ``CFG_ERRORS``, ``STALE_RETURNS``, ``MAP_MISSES``
   * - 4
     - ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``
     - ``RX_ERRORS``, ``RX_DROPPED`` (rows), ``TX_FLUSHED`` (flushes that
       dropped flits), ``FAB_DROPPED`` (reads lost at a reset)

``ROWS_SENT``, ``PACKETS_SENT``, ``ROWS_RECEIVED`` and ``PACKETS_RECEIVED`` are
32 bits and wrap. ``PACKETS_RECEIVED`` counts every well-formed packet taken
whole, whatever became of its rows.

Aggregation read port (``clk_core``)
------------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``agg_req_valid``
     - in
     - Read request
   * - ``agg_req_addr[9:0]``
     - in
     - {halo row[8:0], half}
   * - ``agg_rsp_valid``
     - out
     - Read data valid
   * - ``agg_rsp_data[255:0]``
     - out
     - Half-row: row bits ``[255:0]`` for half 0, ``[511:256]`` for half 1
   * - ``agg_ready``
     - out
     - The halo cache takes requests

A request that is present at the pins in core cycle n, with ``agg_ready``
high, has ``agg_rsp_valid`` high and its data at the pins in cycle n + 4. A
request may be made every cycle. Requests made while ``agg_ready`` is low are
ignored and get no response. ``agg_rsp_data`` is undefined while
``agg_rsp_valid`` is low. Reads always win their bank, so they never wait.

A half-row of a received row can be read, with its new data, by a request
present at the pins in a core cycle that begins 12 core cycles or more after
the row's last flit has been taken at ``lnk_rx``, plus 2 ``clk_lnk`` cycles,
unless requests to the same bank (``row[1:0]``) were made in the cycles
between. This holds while the unpacker takes each flit as it arrives, which
is the case when ``clk_lnk`` is no faster than ``clk_core``, no mapping
packet is being written and no row waits for a bank whose three write places
are full. A request made earlier returns
either the old or the new data. A request for a row that no received row has
written since the last core reset returns undefined data.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable; also opens every clock gate
   * - ``scan_mode``
     - in
     - Test mode: each reset synchronizer passes its pin straight through
   * - ``scan_in[15:0]``
     - in
     - Chain inputs
   * - ``scan_out[15:0]``
     - out
     - Chain outputs

Chains 0 to 11 are clocked by ``clk_core``, 12 and 13 by ``clk_fab``, and 14
and 15 by ``clk_lnk``. In functional use ``scan_en`` and ``scan_mode`` are held
low. Before the scan stage the outputs are tied low.

Send operation
--------------

Software loads a send list into buffer b, then issues start batch for b. The
walker reads entries 0, 1, 2 and on, up to and including the first entry with
the last flag set. For each entry, the pairs (node, p) for every bit p of the
peer mask are checked against the sent bits of the current epoch. Pairs
already sent are dropped, and the sent bits of the others are set. If any
peer survives, the node's row is read from the fabric once and sent to every
surviving peer.

Each peer's rows go out in packets of up to seven rows. A packet is sent as
soon as its peer has seven rows. Once every return of a completed batch has
arrived and its rows are in the pack slots, each peer's remaining rows are
sent as one short packet, together with any rows of the next batch that are
there by then. Within one peer, rows leave in the order in which their returns were
taken at the fabric port. No row is sent twice to a peer in one epoch, and
with no reset and no refused command every surviving pair is sent exactly
once. The order of packets between peers is free.

Sending sustains at least 443 rows per 1,000 ``clk_lnk`` cycles when
``lnk_tx_ready`` is always high, the fabric returns every read 96 ns after its
request, and each entry has one peer. This holds across batches when each
start batch follows the previous batch-complete status at once and the next
list is loaded while a batch runs.

Receive operation
-----------------

With ``RX_ENABLE`` set, each row of a well-formed packet is looked up by its
global node ID in the mapping table. The set is the XOR of the ID's four
bytes. If a valid way of the set holds the ID, the row is written to that
way's halo row; the lowest such way wins. Otherwise the row is dropped and
counted in ``MAP_MISSES``. With ``RX_ENABLE`` clear, rows of well-formed
packets are dropped and counted in ``RX_DROPPED``. Writes to one halo row keep
the order of arrival.

Places where requests meet
--------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Aggregation read and received write of the same half-row in one cycle
     - The read returns the old data; the write follows.
   * - Two entries of one batch with the same sent-bit word (16 nodes)
     - Processed in list order; each sees the bits set by the earlier one.
   * - The same (node, peer) twice in one epoch
     - The second is dropped.
   * - Mapping write against a lookup of the same set
     - Commands and received packets are not ordered against each other.
       Software changes a way only while no packet in flight uses it; a
       lookup after the write's beat is taken plus 16 core cycles sees it.
       Mapping writes stall the lookups, so the receive latency above holds
       only while no mapping packet is being written.
   * - Send-list write to the buffer of a running batch
     - Refused: the packet is dropped, ``REFUSED`` counts it and a status
       packet reports it. The other buffer may be written at any time.
   * - Start batch while a batch runs, or while the epoch is broken
     - Refused, as above.
   * - New epoch while a batch runs, reads are outstanding or rows wait to be
       sent
     - Refused, as above. A new epoch sent right after the batch-complete
       status is usually refused, because the batch's last reads are still
       outstanding; software sends it again after the refusal status.
   * - Configuration beat against a read return
     - Beats are taken in stream order; each type keeps its own order.
   * - Two rows for one peer against its pack slots
     - The 64 slots are shared by all peers. A row that finds no free slot
       waits, and so do the returns behind it.
   * - Read return with a tag that has no outstanding read
     - Dropped and counted in ``STALE_RETURNS``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Clears every register, counter and queue of the core. Reads in flight
       are forgotten. The epoch is marked broken, ``RX_ENABLE`` is clear, and
       the contents of the send lists, mapping table and sent bits are
       undefined until software writes them and starts a new epoch. Both link
       FIFOs are flushed: the link side of the transmit FIFO first finishes the
       packet at ``lnk_tx`` and, if it has read the next packet's header, that
       packet too. After the reset, no read is issued for
       2,048 core cycles, ``fab_in_ready`` stays high, and every read return
       in that time is dropped and counted as stale.
   * - ``rst_fab_n``
     - Clears the fabric port registers. Every read that is outstanding or
       waits to be sent is dropped, counted in ``FAB_DROPPED`` and marks the
       epoch broken. From the end of
       the reset, no read is issued for 2,048 core cycles, ``fab_in_ready``
       stays high and every read return is dropped and counted as stale.
       Configuration state, send lists, mapping table and sent bits survive.
   * - ``rst_lnk_n``
     - Clears the link port registers and flushes both link FIFOs. Flits
       already in the transmit FIFO are lost, counted in ``TX_FLUSHED`` (not
       those of a packet that the link side is finishing after a core reset)
       and mark the epoch broken. A flit taken at ``lnk_tx`` after the pin
       fell counts as lost, and so can one taken less than one ``clk_lnk``
       period before; rows in pack slots are sent afterwards. Partly
       received packets are dropped. Configuration state, send lists, mapping
       table and sent bits survive.

While a domain is in reset, no port behind it asserts a ready or valid. Each
such signal is low within 10 ns of the reset pin's falling edge, because the
reset is sampled by its synchronizer first, and it stays low until the reset
has ended:
``fab_in_ready`` and ``fab_out_valid`` are low during a core or fabric reset,
``agg_ready`` and ``agg_rsp_valid`` during a core reset, ``lnk_rx_ready`` during
a link or core reset, and ``lnk_tx_valid`` during a link reset. The fabric's
worst read latency must be below 2,048 core cycles, and the router's port
should be reset together with ``rst_fab_n``.

A broken epoch is repaired by software: it issues new epoch once the batch
has completed, and again after each refusal, reloads what a core reset lost,
and replays the layer.
