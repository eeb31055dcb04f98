Coverage
========

The sign-off command's coverage check measures lines and branches of the RTL over all twelve bench
runs, with each module's instances counted as one. The bar is 90% of each. Both levels were above it
before this work, and we added stimulus where the bench missed whole features rather than single
branches.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``mie_slice``
     - 97.33% (1204 of 1237)
     - 96.95% (573 of 591)
     - 98.86% (1219 of 1233)
     - 98.64% (579 of 587)
   * - ``mie_top``
     - 96.15% (2797 of 2909)
     - 95.14% (1232 of 1295)
     - 97.25% (2833 of 2913)
     - 96.45% (1248 of 1294)

Both columns come from ``signoff run signoff/NAME.toml --only coverage -j 4`` on each level. The
first was run on the working tree on top of 1639085, whose node cache change has since landed as
fba0d45. The second was run on the working tree on top of bdd5aa4, which also carries the new
side-band arbiter, so the top's point count moved by four besides the exclusions. The coverage check
passes at both levels, so ``signoff/pending`` needs no coverage row. After the top's response merge
ring and scan gates (43b5ca4, ``top_route.rst``) the top gives 97.27% of lines (2850 of 2930) and
96.48% of branches (1260 of 1306).

Stimulus added
--------------

- ``rates`` plants signed tree paths under root 1 of every slice, then sends cold reads into one slice
  while the other three have a backlog of writes to sign. The node cache's check jobs then find
  busy MAC units and wait in the slice's job buffer, which no run reached before. Every slice takes
  some buffered jobs (2 to 7 per slice over four seeds).
- ``reset_mc`` resets the channel side while the node cache has upper-tree reads outstanding, under
  a 200 ns extra tree latency, so its replay list is sent again.
- ``power_up`` starts with a reset in scan test mode, where the reset pins bypass their synchronizers,
  and then runs traffic.
- ``backpressure`` sends a config request to an unknown register and a reserved request in each block,
  with up_rsp_ready at 50%.

``tests/tb/run.sh --unplanted`` runs ``rates`` and ``reset_mc`` with the roots left at zero, so no
upper-tree line is ever read. Both runs must then fail on their own checks of the planted phase.

The twelve runs took 14.3 s of CPU in Verilator, against 11.7 s before.

Exclusions
----------

Only the default arms of full case statements are excluded, one point each:

.. list-table::
   :header-rows: 1

   * - Module
     - Line
     - Reason
   * - ``mie_commit_buffer``
     - ``default: head_ready = 1'b0;``
     - an entry's kind is loaded only with one of the five kinds at allocation
   * - ``mie_leaf_cache``
     - defaults of ``engine``, ``tag_state`` and ``counter_state``
     - each register is reset and loaded only with its own states, and every state has an arm
   * - ``mie_config``
     - ``default: state_q <= INIT;``
     - as above, for the seven sequence states

The node cache has two more such defaults (the entry phase in ``S_ENTRY`` and the engine state), but
their text ``default: begin`` also matches reachable lines, so they stay in the figures.

What is still not covered
-------------------------

The node cache holds 34 of the top's 46 missed branches. They are its contention cases: a lookup that
meets a line another entry is filling or evicting, no victim or no free entry, a fill under a failed
parent, the answer and event ports stalled, and victim writes still unacknowledged at a clk_mc reset.
The bench's traffic reaches the node cache from one slice request at a time, so these need requests of
several slices on the same upper-tree lines at once. The rest are:

- ``mie_leaf_cache``, lines 945 to 953. This fast path can never start. ``t_hold_settled`` is
  registered from ``TAG_HOLD && COUNTER_IDLE && !c_take``, and ``c_take`` is ``TAG_HOLD &&
  COUNTER_IDLE``, so the flag is always low and ``c_fast`` with it. It is reported as RTL that serves
  no function and is not excluded.
- ``mie_leaf_cache``, lines 617 and 682. A fill failure that arrives while an invalidation is pending
  or while the tag stage writes the same slot. The race next to these is a real fault (see the record
  on mutants).
- ``mie_leaf_cache``, line 1111. A re-sign entry that is not allocated in its first cycle.
- ``mie_config``, line 153. A config done that waits for the merge. A config is answered only on a
  quiet engine, so the merge is empty and takes it at once.
- ``mie_dn_queue``, lines 149 and 278. The request FIFO going down under a line in progress, which
  needs a clk_mc reset within the four cycles a slice line takes.
- ``mie_top_event_queue``, line 49. An event dropped from a full queue. The side band drains one event
  per cycle, and no source in the bench's traffic makes events that fast.
