Protocol models
===============

We checked the slice's message protocol and its lookup-commit pipeline in Murphi before
the commit buffer RTL is written. Both models are explicit-state models for rumur, at
the smallest sizes at which requests collide on one data line, one leaf line and one
parent line. ``make model`` runs them through ``model/murphi/run.sh``, which needs the
``rumur`` package and a C compiler. Each configuration is a copy of a model with some
constants changed, and each must finish within five minutes on four threads. The whole
set takes about five minutes. A failing configuration stops at its first error, so its
state count varies with thread timing.

Message model
-------------

``model/murphi/protocol.m`` holds one slice, the node cache, the ``clk_mc`` crossing,
the channel controller and DRAM. The home agent sends reads and writes to two data lines
(A and B) that share the leaf line L. Every unit acts on messages, and a message that the
receiving state does not expect stops the run with an error.

- The commit buffer has two entries of the kinds read, write, fill, evict and re-sign.
  Entries are allocated in arrival order and retire in order.
- The leaf-counter cache holds one line, so each miss fills and each dirty victim
  evicts. A resident line may be evicted at any time when no entry uses it.
- Deltas are one bit wide, so a second write to a line rebases or re-signs the group.
- The node cache holds the parent line P with one delta per child. The child is L, and
  in the node configurations a second leaf line without data lines is added. P's own
  counter is on die.
- GET, INC and DONE travel between slice and node cache. GET and INC are applied in
  order. DONE travels apart from them.
- The crossing carries requests in a FIFO, write accepts back to the core and read
  responses to the core. The controller accepts a write at its second beat, keeps every
  accepted request and performs them in order for one line and in any order between
  lines.
- DRAM keeps per line the data version, the counter that its MAC was computed with and
  whether the MAC matches the data. A MAC check passes when the counter matches and the
  MAC is good. Tampering marks the MAC bad. A replayed old line with its old MAC looks
  the same to the check, because its counter is older.
- One tamper of A, B or L, one ``clk_mc`` reset alone or one ``clk_core`` reset alone
  may happen at any point.

The model checks the following in every reachable state.

- A read with status ok returns the data of the latest write ahead of it. A read is
  poisoned, a write fails and ``tree_fail`` or ``mac_fail`` is raised only if the line
  or its leaf line was tampered with.
- No counter signs one line twice. Every line leaves the chip under a counter larger
  than any it left under before.
- Writes to one line reach DRAM in arrival order.
- At most ``CB_DEPTH`` parent counters are granted and not yet reported done.
- No state is stuck with work left.

Pipeline model
--------------

``model/murphi/pipeline.m`` holds the commit buffer of one slice cycle by cycle, with
three entries over two data lines of one resident, verified leaf line. One rule firing is
one ``clk_core`` cycle. In each cycle the channel may perform one accepted request, then
the buffer retires its head or replays it, verifies answered lines, signs, issues the
oldest ready request and looks up the next request or replay. The home agent may present
a new request in the same cycle. Signing and verification take one cycle each here,
because their length does not change any order that the rules set. The checks are those
of the message model, and a cycle in which nothing moves while the channel is empty and
work is left is reported as a deadlock.

Results
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - what it adds
     - expected
     - states
     - time (s)
   * - ``protocol_tamper``
     - tamper
     - pass
     - 14,431,449
     - 59
   * - ``protocol_mc_reset``
     - ``clk_mc`` reset
     - pass
     - 13,922,544
     - 60
   * - ``protocol_core_reset``
     - ``clk_core`` reset
     - pass
     - 13,084,581
     - 55
   * - ``protocol_node``
     - second leaf line, parent counters 2 and 1
     - pass
     - 14,932,061
     - 61
   * - ``protocol_node_early``
     - node re-sign without waiting for DONE
     - fails
     - 214,313
     - 1
   * - ``protocol_stale_response``
     - no reset epoch on reads
     - fails
     - 1,209
     - 0
   * - ``protocol_cut_burst``
     - ``clk_core`` reset cuts a started burst
     - fails
     - 10,753
     - 0
   * - ``pipeline``
     - tamper
     - pass
     - 259,250
     - 2
   * - ``pipeline_replay``
     - re-sign with stale-counter replay
     - fails
     - 12,355
     - 0

The message configurations use four requests, at most three writes and at most two
evicts of L. The pipeline uses six requests and at most four writes. Each passing
configuration reports the cover points it reached. The six cases below were all reached
in at least one passing configuration.

.. list-table::
   :header-rows: 1

   * - case
     - where it is reached
   * - power-up with zero roots
     - every start state, and the cover point for a leaf line under a zero parent counter
   * - upper overflow while leaf evicts hold parent counters
     - ``protocol_node``, cover point for an upper overflow with grants out
   * - re-sign over a tampered line
     - ``protocol_tamper`` and ``pipeline``
   * - replayed read after re-sign
     - ``pipeline_replay`` (fails), no replay remains after finding 1
   * - ``clk_mc`` reset with a read then a write to one line in flight
     - ``protocol_mc_reset``
   * - ``clk_core`` reset with a write burst in the crossing
     - ``protocol_core_reset``

Findings
--------

Each finding changes or fixes a rule, and each has a testbench case.

.. list-table::
   :header-rows: 1

   * - finding
     - counterexample (shortened)
     - rule now
     - testbench case
   * - 1. Replay after a leaf re-sign is wrong in three ways.
     - (a) W(A) with counter 1 is accepted and not committed. W(A) again overflows, and
       the new base is the largest committed counter plus one, which is 1 again. (b) R(A)
       took counter 1 and is older than the overflowing write. It replays at retire and
       fetches A before the younger re-sign entry has written A under the new base, so
       the check fails on good data. (c) R(B) is younger and still waits for its data
       when the head replays, so its response meets an entry back in lookup.
     - A re-sign starts only when no entry that took a counter from the leaf line is in
       the buffer. The overflowing write waits at lookup, and the re-sign entries are
       allocated ahead of it. No entry then holds a changed counter, so stale-counter
       replay is removed.
     - A line written 200 times with idle siblings, with a read of the same line and a
       read of a sibling just ahead of each overflowing write. Every read returns ok
       with its data.
   * - 2. After a ``clk_mc`` reset a read can be answered twice.
     - R(A) is accepted at ``dn_req_``. ``rst_mc_n`` asserts before its response. The
       core sends R(A) again. The controller answers the first copy and later the second.
     - A read carries a reset epoch in the spare tag bits. The core steps the epoch on a
       ``clk_mc`` reset and drops every response from an older epoch. The RTL does not
       carry the epoch yet, and the interface instead requires the controller to drop the
       reads that it accepted before its reset.
     - ``clk_mc`` reset alone while a read of line X is accepted and unanswered and a
       write to X waits behind it. The read returns once, and a later read of X returns
       the write's data with status ok.
   * - 3. A ``clk_core`` reset can cut a write burst that has started on ``dn_req_``.
     - W(B) has beat 0 accepted when ``rst_core_n`` asserts. The FIFO reset drops beat 1,
       and the next request's beat is taken as the second beat.
     - The mc side ends a started write burst across a ``clk_core`` reset and reports no
       accept for it.
     - ``clk_core`` reset alone in each cycle of a write burst, with a burst checker on
       ``dn_req_``.
   * - 4. The node cache must wait for DONE before it re-signs children.
     - The sibling leaf's fill holds parent counter 1. An INC of L overflows and the node
       cache re-signs both children at once. The fill then reads the sibling under the
       new counter and raises ``tree_fail`` on untampered memory.
     - Kept as planned. DONE travels apart from GET and INC, because an INC that waits
       at the head of the ordered queue for a DONE behind it never proceeds.
     - Evict one leaf line over 128 times while a fill of a sibling leaf line is in
       flight. No ``tree_fail`` is raised.
   * - 5. Fills and clean evictions can run ahead of DONE messages.
     - A fill verifies, the line is evicted clean and filled again before the node cache
       has seen the first DONE, so the node cache counts more grants than the buffer
       holds entries.
     - The node cache holds a GET or INC while ``CB_DEPTH`` grants of that slice are not
       yet done. This keeps the bounded lag.
     - A streaming read run through new memory with clean evictions. The node cache
       never has more than ``CB_DEPTH`` grants of one slice outstanding.

We also had to settle these points, which the models then held.

- A data line whose counter is zero is read and returned with status ok, and DRAM
  starts with bad MACs everywhere. No read or fill of a line under a zero counter
  checks a MAC.
- A re-sign entry for a line whose old counter is zero writes back what DRAM holds,
  signed under the new counter. The line becomes a written line with unknown data.
- The node cache re-signs a child whose old counter is zero as an all-zero line under
  the new counter, because a nonzero counter makes the next fill read DRAM.
- The controller discards a half write on its own reset. A write counts as accepted at
  its second beat.
- The signing order that matters is the order in which lines leave for DRAM, not the
  order in which MACs finish.

What the models leave out
-------------------------

- One slice and one node cache line. Node cache fills, evictions and their own counters
  are not modeled, and neither are config packets, the key or the protected range.
- Two data lines under one leaf line, and a second leaf line without data lines in the
  node configurations. Deltas are one bit wide and counters stop at 7.
- At most one tamper and one reset per run. The two resets are never combined, and a
  second ``clk_mc`` reset before the first epoch's responses drain is not checked.
- The MAC is reduced to a counter comparison and a good or bad flag. Its latency and
  the 14-cycle start rate are not modeled.
- The pipeline model has no fills, evicts or resets. The message model does not time
  the pipeline.
- At a ``clk_mc`` reset the message model loses the write accepts still in the crossing
  and sends those writes again. The design keeps its count of accepted lines through
  ``rst_mc_n``, and that count is not modeled.
