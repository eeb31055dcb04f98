Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the
requirements and the plan. They worked concrete cases through it and reported faults that they could
show. A second reading of the plan against the requirements added cases C1 to C6. The table keeps each
fault, its severity, the fix taken or the reason for none, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=rebase`` is the run with ``+test=rebase``).

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One line of a leaf group is written 128 times while its 63 siblings stay idle. The smallest delta
       is zero, so the rebase is impossible and every later write to the line fails, which stops
       retirement and blocks ``up_req_`` for all slices.
     - High
     - An impossible rebase raises ``rebase_fail`` and re-signs the group under a new base (largest
       counter plus one, deltas cleared). The overflowing write waits. Upper levels re-sign their
       children the same way.
     - ``test=rebase``
   * - R2
     - The MAC start rate equals the target, so random slice order (about 266 lines per 1000 cycles)
       and streaming (277 to 281) fall short of 285.7.
     - High
     - A full round of eight G functions is not taken, since it doubles the MAC. The distributor queues
       four requests per slice, the next compression is staged, and the sustained rate is stated for
       traffic spread evenly with counters resident. Random and streaming rates are measured and
       reported.
     - ``test=workload``, ``test=rates``
   * - R3
     - W(X) then R(X). The read takes the old counter while the write signs with the new one, then reads
       the write's data, so good data is poisoned or eleven entries replay.
     - High
     - Lookup forwards the counter of the youngest older uncommitted write to the same line. Replay is
       kept for counters changed by a re-sign.
     - ``test=ordering``
   * - R4
     - Eight entries cannot cover a read's lifetime of about 62 cycles plus the memory latency.
     - Medium
     - The channel model's read latency is 60 ns, and ``CB_DEPTH`` is at least (62 + L) / 14, which
       is 9.
     - ``test=workload`` at the chosen depth
   * - R5
     - A cold read walks the leaf and L1 to L3 on one slice, which puts its status 75 to 103 cycles
       after the last beat.
     - Medium
     - Upper-tree jobs go to any slice with a free slot. The latency bounds are stated for a resident
       verified leaf on an idle engine, and the cold walk is measured and reported.
     - ``test=latency``
   * - R6
     - Two carry-propagate adds per stage do not close at the SS corner in LVT, and SLVT would be needed
       on about 6,400 cells.
     - Medium
     - Three stages per G, 42 cycles per compression, three compressions interleaved, and a start on the
       first beat. The status path is recounted at 56 of 58 cycles.
     - placed timing at the slow corner, SLVT share script, ``test=latency``
   * - R7
     - ``rst_mc_n`` asserts after a leaf's parent counter was raised and before its evict write leaves.
       Memory keeps the line signed with the old counter, so 64 lines become unreadable.
     - High
     - A request accepted at ``dn_req_`` is never dropped. Requests not accepted and reads not answered
       are sent again after a clk_mc reset, and evicts and node victims are kept until accepted.
     - ``test=reset_mc``
   * - R8
     - A write takes its counter from a fill whose parent is still being fetched and reaches memory
       before the fill's check fails.
     - High
     - A write whose counter comes from an unverified fill holds its downstream request until the fill
       is verified.
     - ``test=integrity``, ``test=fill_fail``
   * - R9
     - ``rst_core_n`` asserts while beat 1 of a write is in the request FIFO. The controller then takes
       the next read as the write's second beat, and a pointer reset can replay an old entry.
     - High
     - Each crossing FIFO is reset as a whole, both pointers through their own synchronizers, and
       neither side uses it until both have left reset. A line's two beats are published in one pointer
       step.
     - ``test=reset_core``, ``test=reset_both``
   * - C1
     - At power-up memory holds arbitrary bits, so the first access walks to L3 and fails against the
       root. Software cannot build a tree, because ``up_req_`` carries no MAC.
     - High
     - A counter of zero means never written. A tree line under a zero counter is taken as all zeros,
       and a data line under one is not checked. Zero roots start an empty tree.
     - ``test=power_up``
   * - C2
     - An upper-tree line overflows while leaf evicts already hold counters from it. The re-sign reads
       a child still signed with the old counter, or an evict lands after the re-sign with a stale MAC.
     - High
     - Before re-signing a node line's children, the node cache waits until every fill and evict given a
       counter from that line has reported DONE, and grants no new counter from it until the re-sign
       ends.
     - ``test=rebase``
   * - C3
     - A line of a group is tampered with before the group is re-signed. The re-sign would sign the
       tampered data with the new counter and make it readable with status ok.
     - High
     - A re-sign entry that fails its check raises ``mac_fail`` and is not written back, so its old MAC
       fails under the new counter on every later read.
     - ``test=integrity``
   * - C4
     - W(X) and R(X) look up before a re-sign. At retire R is replayed and checked from its copy, whose
       MAC was made with W's first counter, so good data is poisoned.
     - Medium
     - A replayed read fetches its line again after the replayed writes to it, checks that fetch with
       the new counter, and compares its data with the copy already returned upstream.
     - ``test=rebase``
   * - C5
     - A reset of one domain clears the FIFO pointers while the other domain's port has sent beat 0 of
       a line, so the port sends a cut burst or repeats beat 0.
     - High
     - Each reading side finishes a line it has begun before clearing its pointer. The response FIFO
       also publishes both beats in one pointer step.
     - ``test=reset_core``, ``test=reset_mc``
   * - C6
     - R(A) and W(A) are both accepted downstream while R's response is still in flight, and a clk_mc
       reset loses the response. R is sent again and returns W's data.
     - High
     - A request for a line is not sent downstream until every older request for it has been accepted
       and, for a read, answered.
     - ``test=reset_mc``
