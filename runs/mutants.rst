Mutants
=======

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control logic, and
the twelve bench runs must catch 26 and 14 of them. Both levels pass. The first figures are those of
the CI trial run of f766ccc on a clean clone. The second were run on the working tree on top of
bdd5aa4, with the RTL of 32f7c1a before the leaf-cache fix, by
``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 4``.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules before
     - Control before
     - All modules after
     - Control after
     - Time after
   * - ``mie_slice``
     - 27 of 30
     - 17 of 20
     - 28 of 30
     - 17 of 20
     - 427 s
   * - ``mie_top``
     - 27 of 30
     - 16 of 20, one more proved equivalent
     - 27 of 30
     - 16 of 20, one more proved equivalent
     - 1234 s

After the top's response merge ring and scan gates (43b5ca4, ``top_route.rst``) the top gives 27 of 30
and 16 of 20 again, with one more proved equivalent, in 1202 s. The two mutants drawn in the merge (a bit
of the new output select and a bit of the count) are caught, and the survivors are those listed below.
The config idle check's survivor, 22 at ``mie_top.sv:575`` before, is now drawn as 21.

After the registered read table lookup, the merge's beat writes and its round robin (dbba9bb,
``top_route.rst``) the top gives 27 of 30 and 17 of 20, with one more proved equivalent, in 1027 s. The
four mutants drawn in the read table and the merge (two in the table's write decode, a bit of a held
slice tag and a bit of the count) are caught. The survivors are those listed below, drawn as 15 and 22
where they were 16 and 21. The job select survivor (110 before) is not drawn.

With all three sets of top timing changes of ``top_route.rst`` together (5104001: the read table and
merge, the registers after the slice outputs, the node cache), the top gives 28 of 30 and 15 of 20,
with one more proved equivalent, in 1256 s. Both thresholds are met. The survivors are 22, 25, 95,
100, 101 and 110 of the table below and a new one, 102, in the read table's registered write decode.
The bench has not yet been extended for 102.
The downstream port's output places (``top_route.rst``) leave the draw and every verdict as they
were, in 1248 s.

What the bench gained
---------------------

- ``review`` queues two more reads behind the leaf fill that fails in case R8, both expected to be
  poisoned. The second one reaches the counter stage in the cycle the failure is reported, which is
  where mutant 21 of the slice moves ``alloc_poisoned``. That mutant now fails the run with an
  unexpected mac_fail.
- ``rates`` now reaches the slice's job buffer (see the record on coverage). This was aimed at mutant
  110 of the top, which still survives for the reason given below.

An RTL fault found on the way
-----------------------------

With four more requests queued in the R8 case, a write that should be refused is sent downstream:

.. code-block:: text

   [1477500] trace 00002c10: accepted opcode 1 tag 20 data 4bef0687
   [2047500] trace 140000b0: side-band event 2
   [2119745] trace 00002c10: downstream write beat 0
   [2120995] BENCH FAIL downstream write to 00002c10 that no request explains

The write's tag lookup decides a hit on the failing leaf line in the same cycle as
``fill_failed_valid`` (``tag_state`` is ``TAG_DECIDE``). The leaf cache poisons only a request in
``TAG_WRITE`` or ``TAG_HOLD``, and the invalidation of the line is applied only after this request has
left the tag stage. The counter stage then finds neither a pending nor a failed fill on the slot,
takes its counter from the failed line and allocates the write unpoisoned, so it is signed and sent.
This breaks the interface note's rule that a write under a tree line that fails its check is not
sent. A related hazard is that ``COUNTER_PORT`` never loads ``alloc_poisoned``, so an allocation in
the first cycle of ``COUNTER_ALLOC`` takes the previous request's value.

The leaf cache now poisons a request whose hit meets a failure being reported or an invalidation
still pending, and ``COUNTER_PORT`` loads ``alloc_poisoned``. The case runs in ``test=review`` with the
rest of R8, failed on the RTL before the fix and passes after it, with all twelve runs.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why the bench misses it
   * - ``mie_slice``
     - 1, ``mie_commit_buffer.sv:1036``, ``live[5]`` stuck at 1 in the fill link
     - a dead fill in entry 5 links a new entry for one cycle, because the link is cleared on the next
       cycle by the true ``live``. That is one cycle of latency inside every bound of the interface note.
   * - ``mie_slice``
     - 6, ``mie_mac.sv:316``, ``busy`` stuck at 0
     - ``busy`` feeds only the slice's idle flag. A compression with no entry behind it is an upper-tree
       job, and then the node cache is not idle, so the config decoder still waits.
   * - ``mie_slice``
     - 93 (control), lost reset of ``fill_failed_valid``
     - the register is a one-cycle pulse from ``live``, which is reset, so it falls in the second reset
       cycle while the leaf cache is still in reset.
   * - ``mie_slice``
     - 103 (control), a kept place of the slice's event queue
     - the top's event queue is ready in every cycle after reset, so the slice's queue never holds more
       than one event and no place above the first is read.
   * - ``mie_slice``
     - 107 (control), ``choice_meta`` inverted
     - changes only which waiting line the MAC unit takes first. The interface note sets no order or
       bound for fills against data lines.
   * - ``mie_top``
     - 16, ``mie_dn_queue.sv:195``, ``beat_sink_q`` stuck at 0
     - it matters only if the request FIFO goes down and comes back within one line. A slice line takes
       four cycles from its grant, and a clk_mc reset keeps the FIFO down for at least 16 cycles.
   * - ``mie_top``
     - 21, ``mie_top.sv:585``, ``response_available`` in the config idle check
     - every response in the FIFO belongs to a read whose slice entry or node cache entry is still
       live, so the engine is never idle while one waits. Only a response to no read would show it, and
       the interface note does not allow one.
   * - ``mie_top``
     - 25, ``mie_node_adder.sv:62``, ``ready`` inverted
     - ``ready`` toggles while the adder is idle, so a node-cache sum read two or more cycles after its
       start can come a cycle late. The sums stay correct. The interface note bounds only resident
       reads and the sustained rate, which never use the node cache, and the cold walk is reported
       without a bound, so no specified figure covers this latency.
   * - ``mie_top``
     - 95 (control), ``mie_sideband.sv:94``, round-robin pointer not updated
     - the order of events from different sources is free in the interface note.
   * - ``mie_top``
     - 100, 101 (control), leaf-cache victim choice
     - the interface note does not specify the replacement order, so the bench does not check it.
   * - ``mie_top``
     - 110 (control), ``select_buffer_job`` stuck at 0 as seen by ``select_direct_job``
     - the bench now buffers jobs, but a slice holds one JOB credit, so a new job's first beat never
       meets a buffered job and the two selects never compete.
   * - ``mie_top``
     - 102 (control), ``mie_top_read_table.sv:47``, ``write_slice_q == 2'(slice)`` stuck at 1 for
       ``forward_q``
     - a write of entry e by one slice also writes the forward bit of entry e of the other three
       slices. It shows only while another slice has a read outstanding in entry e whose forward bit
       differs. No bench run was found to make that overlap, and no test for it has been written yet.
