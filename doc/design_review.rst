Bentbill-HXE design review
==========================

The plan was reviewed twice before design work, each time from the
requirements and the plan alone, by working concrete cases through it. Every
finding below held for the plan, and the specification carries its fix. A
run or script marked "not built yet" does not exist at this point, so the
finding it covers stays open until it runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Dedup with read, data, merge and write-back in separate stages. Entries
       A (word 2), B (word 3), A' (word 2) let A' read word 2 before A's
       write-back lands, while the single forward register holds B. A pair
       is then sent twice or a sent bit is lost. A same-word run also costs a
       read and a write per entry, 0.5 entries a cycle against the 0.933
       needed when half the pairs are already served.
     - serious
     - Same-word runs skip the read and merge into a pending word that is
       written back once. Every merge takes the youngest of the pending,
       write and written copies. A port collision stalls the walker one
       cycle. One entry a cycle on node-ordered lists.
     - bench run ``dedup``
   * - DR-2
     - Packets framed by the header's row count alone. A core or link reset
       in mid-packet leaves the unpacker taking row flits as headers for
       good, and a transmit flush in mid-packet leaves the peer out of step.
     - serious
     - Start-of-packet bit on both link ports and a column for it in the
       receive FIFO. The transmit FIFO publishes whole packets and its link
       side finishes a started one. After any flush the unpacker waits for a
       start of packet, and malformed packets are counted.
     - bench runs ``reset_core``, ``reset_lnk``, ``reset_all`` (mid-packet,
       then traffic checked row by row)
   * - DR-3
     - After ``rst_fab_n`` alone the freed tags are reused while the router
       still returns the old ones, so node 100's row goes out under node
       200's ID.
     - serious
     - Returns with no live tag are dropped and counted. No read is issued
       for 2,048 core cycles after the reset. The integration notes ask for
       the router's port reset with ``rst_fab_n``.
     - bench runs ``tracker`` (stale tag), ``reset_fab``, ``reset_core``
       (late returns)
   * - DR-4
     - A reset drops rows whose sent bits are already set. Replaying the
       batch in the same epoch skips them, and the peer keeps stale features
       without any report.
     - serious
     - Any drop marks the epoch broken in status. Start batch is refused
       until new epoch clears the sent bits.
     - bench runs ``reset_core``, ``reset_fab``, ``reset_lnk`` (new epoch,
       replay, every pair arrives)
   * - DR-5
     - The throughput runs cannot see the sizing parameter, because with one
       to three peers per node 32 tracker entries still pass 443. A waiver
       for the single-peer stream relaxes the link-bound requirement,
       although eight slots per peer suffice with a skid queue and quick slot
       reuse.
     - serious
     - Workload run with one peer per node over all eight peers, and a
       single-peer run, both held to 443. Skid queue of 4 rows, slot free
       again in the cycle after its read. The figure at 32 entries is
       recorded.
     - bench runs ``workload`` and ``single_peer`` with locked goals, run
       record at ``GATHER_ENTRIES`` = 32 (303 rows per 1,000 link cycles,
       in the trial netlist record)
   * - DR-6
     - One in-order halo write queue behind reads that win their bank gives
       0.75 writes a cycle against 0.933 at link rate, and rows for free
       banks wait behind a stalled one (13 cycles against 7).
     - serious
     - One write queue per bank, so writes to a free bank pass. Halo writes
       are part of the throughput budget.
     - bench run ``receive`` (link rate with an aggregation read every
       cycle)
   * - DR-7
     - Configuration and status had ports of their own, but they belong
       in-band on the fabric streams. Moving them there as they were would
       queue configuration behind returns that wait on pack slots, and a
       send-list write waiting for its busy buffer would deadlock.
     - serious
     - Typed inbound and outbound streams. The decoder takes every beat at
       line rate. A write to the busy buffer is refused and reported.
     - bench run ``config``
   * - DR-8
     - Macro clock taps 40 to 60 ps early, on top of a tree spread of about
       30 ps and OCV, give 77 to 97 ps of skew against 80 ps once macro clock
       pins count. The offset also halves at FF.
     - serious
     - Taps 30 to 35 ps early at SS, skew measured with macro clock pins,
       one hold buffer on inputs that still miss.
     - skew and hold-buffer scripts on the routed design (not built yet)
   * - DR-9
     - RVT clock buffers put insertion near 370 ps at SS before clock gates,
       over 350 ps, and ``clk_fab`` must match ``clk_core`` within 40 ps.
     - serious
     - SLVT clock buffers and gates, clock wire estimated on M5, clock pins
       at north centre, clock nets routed first with double spacing on M4 to
       M7 (kept on the tree nets above the leaf drivers once the signals are
       routed), ``clk_fab`` root delay set against the extracted trees.
     - ``make check-clock-tree`` on the routed, extracted design (figures in
       the README and the run records)
   * - DR-10
     - East pins in front of the halo macros cannot reach the port channel on
       M6 alone, and no repeater can stand over a macro.
     - minor
     - Aggregation pins within the channel's span. Fabric pins cross the
       macros on M6, then M5 or M7, with the strap pitch leaving tracks
       free.
     - floorplan and pin check in CI, global-route overflow at the east
       edge (routing not built yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 28 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Eight fixed slots per peer, node i to peer i mod 8, returns in
       order. All eight peers reach 7 rows within eight rows and queue eight
       packets (120 link cycles). Peer 7's ninth row blocks the claim stage
       until its packet leaves, so each peer restarts with only 2 rows and
       the link idles from about cycle 120 to 170. That is about 330 rows per
       1,000 cycles, and more tracker entries do not help.
     - serious
     - 64 slots shared by all peers, with a free list and a list of slots per
       peer. Incomplete packets hold at most 48 slots, so the claim stage
       cannot deadlock.
     - bench runs ``workload`` (this pattern), ``flush``
   * - 2
     - The transmit write pointer, published a packet at a time, moves by up
       to 15 places and changes several Gray bits at once (15 to 30 changes
       three). A capture during the change can read 31. The link side then
       sends a flit from a place not yet written, and its read pointer is
       wrong from then on. RTL simulation and a structural crossing check
       both miss it.
     - serious
     - The core side publishes a Gray packet count that steps by one per
       packet. The link side takes each packet's length from the header's
       row count.
     - by construction (one-bit steps, registered). Bench runs
       ``reset_core`` and ``reset_all`` cover the finish of a started packet
       and resets in each cycle of the crossing. A simulation cannot show a
       mixed capture.
   * - 3
     - With ``lnk_tx_ready`` held low the slots and skid queue are full and
       ``fab_in_ready`` is low. ``rst_fab_n`` is pulsed with the router's port
       reset. Node A's row (tag 5) reaches the router afterwards and waits
       there, because ready follows the still-full skid queue. The drain
       ends, tag 5 is reused for node B, and node A's row then matches and
       goes out under B's ID. The wait is caused by the block, so the
       fabric's worst latency does not bound it.
     - serious
     - During the drain no read is issued, ``fab_in_ready`` is high and
       every return is dropped ahead of the skid queue.
     - bench runs ``reset_fab`` and ``reset_core`` with the link held back
   * - 4
     - ``rst_core_n`` alone after beat 10 of a mapping packet. The router
       holds beat 11, and after the reset the decoder takes that table data
       as a command, which can write registers or tables or start a batch.
       Waiting for the next last beat instead would lose a good packet when
       the reset falls between packets.
     - serious
     - ``fab_in_sop`` on the inbound stream. After a core or fabric reset,
       configuration beats are dropped until one with it set.
     - bench runs ``reset_core`` and ``reset_fab`` (mid configuration
       packet)
   * - 5
     - New epoch posted behind the last start batch of a layer clears the
       sent bits while the walker is at entry 200 of 512. Entry 400 then sets
       its bit in the new epoch, the pair is dropped as served in the next
       layer and the peer keeps old features, with no report.
     - serious
     - New epoch is refused and reported unless the walker, dedup stage,
       tracker, skid queue and pack slots are idle. The rule is stated in
       the interface.
     - bench run ``config``
   * - 6
     - Each send-list buffer is one single-port 64-bit macro. A full beat
       needs 8 core cycles to write, but beats arrive every 2, so words are
       lost or the stream stalls. Beats of two words instead make a
       512-entry layer 640 inbound beats, and sending falls to 400 rows per
       1,000 cycles.
     - serious
     - Full beats, at most four data beats a packet, packets at least 32
       core cycles apart, and a four-beat queue. Loading during a batch then
       costs at most 552 beats per 512 rows, which keeps sending at 464.
     - bench runs ``config`` (minimum spacing) and ``workload`` (next list
       loaded during the window)
