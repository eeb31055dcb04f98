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

Mutant 102 is one cell of the unrolled write decode. Any slice's read from entry 5 then also writes
the forward bit of slice 1's entry 5. Only slice reads write the table, and their forward bit is high
for a data read and low for a leaf fill or a re-sign read. The mutant therefore shows only while
slice 1's entry 5 waits for a response of one kind and another slice sends a read of the other kind
from its own entry 5. Either slice 1's read data is then never sent upstream, or its fill goes upstream
as read data under an old tag. A leaf line is read downstream only after it has been written back and
evicted, because a leaf under a zero counter is taken as zeros without a read. We counted the
overlap in the twelve runs as they were, with a scratch copy of the RTL that keeps a second forward
table written the way the mutant writes every slice's entries. Lookups of the two tables differ in
``rates`` (8), ``rebase`` (129, of which 128 are slice 2's entry 10) and ``reset_mc`` (7), but none is
for slice 1's entry 5, so the cell that was drawn was never reached.

The ``ordering`` run now ends with a case that makes this overlap for every slice (see below). With
it the top gives 28 of 30 and 16 of 20, with one more proved equivalent, in 1190 s
(``signoff run signoff/mie_top.toml --only lock,design,bench,mutants -j 4`` on a600a1a). Mutant 102 is
caught by ``test=ordering``, and the survivors are 22, 25, 95, 100, 101 and 110 of the table below.

The downstream port's output places (``top_route.rst``) were drawn on 5104001 without the read table
case. They leave the draw and every verdict as they were (28 of 30 and 15 of 20 in 1248 s). The
mutant check has not run on both changes together.

The port register's capture and the late selects of the distributor and the node queues (49c10e5
and 5c5b6e6, ``top_route.rst``), drawn with the downstream port's output places and the read table
case, give 28 of 30 and 15 of 20, both thresholds met, in 974 s (``signoff run signoff/mie_top.toml
--only lock,design,bench,mutants -j 5`` on 5c5b6e6). The survivors are 22, 25 and 110 as before,
94 in the side band's round robin (the condition of its last-winner register stuck at 0, the same
class as 95 below), 99 and 100 in the leaf cache's victim choice (as 100 and 101 below), and a new
one, 105: a node queue's ready flag after a push (``ready_if_push``) stuck at 0. The queue then
drops ready for a cycle after every push that no pop meets, so a slice's node requests are taken at
most every other cycle. Requests and sums stay correct, and no specified figure covers the node
cache's request rate (see 25 below), so no run fails.

Mutant 105 cannot be seen at the top's ports. A slice's node sender loads a new request only while
``node_valid`` is low, so after each request is taken ``node_valid`` stays low for at least one cycle,
and the queue's ready in the cycle after a push is never sampled. With the mutant applied by hand to
all four queues in a scratch copy of the RTL, the twelve runs of the top-level testbench (built as
``tests/tb/run.sh`` builds them, on two threads) give the same verdicts, figures and cycle counts as
the RTL as it stands, among them 285.6 lines per 1000 cycles, a data latency of 7 cycles and a status
latency of 55. The sign-off command has not proved that it changes no output, so 105 stays a
survivor in its draw, and no run of the top-level testbench can kill it.

The node cache's own testbench (``tests/node``) now kills it. Its slice model may offer a request in
the cycle after one was taken, which the port allows. A GET or INC that the bench has not yet seen
answered may still hold a place in its slice's queue, so while a slice has fewer than 16 of them
unanswered, its port must take every request offered, DONE included. Each test also counts the offers
made in the cycle after a GET or INC was taken, and fails if there are none. A copy of the bench whose
slice model never offers in that cycle fails ``walk`` and ``overflow`` on this count.

The testbench was run with ``make -C tests/node run`` (``BUILD`` and ``VERILATOR_FLAGS`` set on the
command line to build outside the checkout on two threads), on the RTL as it stands and with ``RTL``
naming a scratch copy of the node cache's files in which ``ready_if_push`` is tied to 0. The drawn
mutant sits in one queue of the flattened design, so the same Verilator command was also run on four
more copies, each with the mutant in one slice's queue alone. The table gives the failed checks of each
test. Every failure printed (596 lines, at most 20 of each run) is a refusal in the cycle after a GET
or INC was taken, for example
``FAIL cycle 134: slice 0 refused a request with 1 GET and INC unanswered, one cycle after taking one``.

.. list-table::
   :header-rows: 1

   * - Test
     - RTL as it stands
     - All four queues
     - Slice 0 only
     - Slice 1 only
     - Slice 2 only
     - Slice 3 only
   * - ``zero``
     - pass
     - 111
     - 24
     - 23
     - 32
     - 32
   * - ``walk``
     - pass
     - 87
     - 20
     - 21
     - 25
     - 21
   * - ``fail``
     - pass
     - 59
     - 16
     - 13
     - 15
     - 15
   * - ``overflow``
     - pass
     - 99
     - pass
     - 99
     - pass
     - pass
   * - ``upper``
     - pass
     - 610
     - 12
     - 16
     - 571
     - 11
   * - ``restart``
     - pass
     - 90
     - 27
     - 22
     - 18
     - 23
   * - ``invalidate``
     - pass
     - 184
     - 44
     - 50
     - 45
     - 45

``overflow`` sends requests from slice 1 alone, so it passes with the mutant in another slice's
queue. Note that the check never fills a queue, because the slice model keeps at most 12 GET and INC
outstanding, so the refusal at 16 places is not tested. ``make test``, and so CI, runs the node
cache's testbench with its self-check, but the sign-off command does not count it.

What the bench gained
---------------------

- ``review`` queues two more reads behind the leaf fill that fails in case R8, both expected to be
  poisoned. The second one reaches the counter stage in the cycle the failure is reported, which is
  where mutant 21 of the slice moves ``alloc_poisoned``. That mutant now fails the run with an
  unexpected mac_fail.
- ``rates`` now reaches the slice's job buffer (see the record on coverage). This was aimed at mutant
  110 of the top, which still survives for the reason given below.
- ``ordering`` ends with a read table case. It is part of that run because the sign-off command takes
  twelve runs at most. In each slice twelve leaf lines of one set are written, so they evict one
  another and every later read of one of them fetches its leaf line. Rounds of 96 reads then go to
  random slices, half of them to these lines and half to resident lines, so each slice's entry indices
  fall out of step with the others'. There are two to six rounds, ending early once every index is
  shared. The bench watches ``dn_req_`` and counts an entry index of a slice (tag bits 6:0) as shared
  when a read of it is unanswered while another slice sends a read of the other kind, fill or data
  line, under the same entry. The run fails if no index
  is shared. At seed 1, 43 of the 44 indices are shared (entry 1 of slice 1 is not), and the run takes
  21,173 cycles against 6,935 before. The scoreboard checks, as in every run, that each read gets its
  two data beats once, before its status and under its own tag, and that no data comes for any other
  tag. Mutant 102 applied by hand to a copy of the RTL fails the run with a read status before its
  data (tag 214). A first version, in which only slice 1 fetched leaf lines, failed on the mutant
  applied to all four slices but not on the one drawn, which needs slice 1's own fill to be the
  waiting one.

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
     - 22 (21 before), ``mie_top.sv:585``, ``response_available`` in the config idle check
     - every response in the FIFO belongs to a read whose slice entry or node cache entry is still
       live, so the engine is never idle while one waits. Only a response to no read would show it, and
       the interface note does not allow one. Responses to reads sent before a core reset do not reach
       the FIFO either, because the channel side counts its unanswered reads and drops their responses
       before the FIFO write.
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

Draw on the slice after the four RTL mends
------------------------------------------

The CI dry runs of d44847d and a0d02e5 (``signoff run --only lock,design,bench,mutants``) pass the
slice's mutant check with six survivors: 1, 6, 92, 103, 106 and 107. Survivor 106 sits in the new
logic: ``slot_fill_unverified`` stuck at 0, which lets a rebase or re-sign start on a leaf line whose
check has not yet passed. The sign-off bench never reaches that wait, because the check of a leaf
fill always ends before the 64-cycle scan does, and the slice bench's ``leaf_fail_overflow`` does not
either. A test that delays the fill's check past the scan is still to be written, so 106 stands as a
listed survivor. The others were not traced on this RTL.

Draw after the three fixes under failing leaf lines
---------------------------------------------------

The CI dry run of 6cc9f57 (``signoff run --only lock,design,bench,mutants``, 365 s for the slice and
1,034 s for the top) passes both mutant checks. The slice keeps six survivors, 1, 6, 92, 102, 105 and
106, the same mutants as the draw above with two renumbered (103 is now 102, 106 is now 105 and 107 is
now 106). The top has seven: 22, 25, 94, 99, 100, 105 and 110.

Survivor 105 of the slice (``slot_fill_unverified`` stuck at 0) now has a test that reaches its wait,
the slice bench's ``leaf_fail_late``, and still survives it. The mutant starts a rebase on the failing
leaf line at once instead of waiting for its check. A rebase changes no counter, the write stays linked
to the failing fill and ends with status error, and nothing goes downstream, so the only difference
at the ports is that the error response comes 7 cycles later (cycle 539 against 532). The interface
specification sets no bound on that, so no test of the specification can tell the mutant from the
design. The sign-off command's mutant check runs the top bench, which does not include the slice
bench's tests. The other survivors were not traced on this RTL.

