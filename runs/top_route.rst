Top clock tree, first pass
==========================

Run T8 placed the frozen top (7062da2) against views of S9's placed slice, whose LEF is the same as
the routed slice's, and then built the tree against early views written from S9's global-routing
database (one corner a session). Both were run stage by stage outside make, because the Makefile
takes the slice's views from its routed database, which did not yet exist. Run T7 had started the
same placement against the slice's older outline and was stopped when the outline changed. The top's
clock pins are on M6 from T8 on.

Placement (T8)
--------------

.. code-block:: text

   clk_core wns -67.719162 ps tns -116.5 ps
   clk_mc wns -14.659163 ps tns -60.0 ps
   standard cells 80669, 12987.0 um2, utilization 31.6%
   flavour SL 5502 cells, 6.8%

The worst path runs from a side-band event queue's count to the event registers; T6, on the RTL
before the reset changes, had -12.1 ps. Only that path is beyond -20 ps.

Clock tree (T8)
---------------

.. code-block:: text

   round 0, clk_core: reference 789.5 ps, earliest group 640.8 ps
   round 0, clk_mc: reference 535.2 ps, earliest group 404.0 ps
   round 0: 3108 buffers, 10 early groups left on nets that feed other groups
   round 0: block pins 177.0 238.9 345.8 400.3 ps, 30 delay buffers
   round 2: block pins 462.6 464.4 475.2 488.7 ps, 5 delay buffers
   block pins 495.9 ps, inside the block 496.5 ps, top flip-flops 788.6 ps
   -14 delay buffers; block pins then 439.3 ps, top flip-flops 1047.1 ps

Three faults show here:

- The top's own tree reaches its clk_core flip-flops at about 790 ps at SS, against about 500 ps in
  the slice. Synthesized clock gates serve registers spread along the 550 um strip (the average wire
  to a sink is about 190 um on some gated nets), and the builder balances the rest to them.
- The taps' delay buffers are sized by a fixed 15 ps a buffer, and a buffer in front of a tap gave
  about twice that, so the first round overshot by 60 ps and the taps ended 26 ps apart.
- To bring the top's flip-flops to the slices' (496 + 496 ps), 14 buffers went in front of the
  register tree. They moved the top to 1047 ps and the slices' pins to 439 ps, 112 ps apart, since
  the step per buffer is again assumed, and the alignment is not measured again.

Repair against that tree found 1,683 setup endpoints short, the worst on the reset synchronizer's
first stage at -610 ps after repair (its input budget counts from the mean arrival of 1047 ps), and
21,181 hold endpoints short. Hold repair had not finished after 35 minutes and the run was stopped.
The top has no routed database.

Measured steps (T9)
-------------------

The trunk's taps and the alignment now take the delay of one buffer from what the last round moved,
and the alignment repeats until the two sides are within 15 ps. Run T9 built the tree again on T8's
placement, this time against the routed slice's own views (S9), and stopped after the tree:

.. code-block:: text

   tap round 0: block pins 177.0 238.9 345.8 400.3 ps, 15 11 3 0 delay buffers at 15.0 ps each
   tap round 1: block pins 462.6 445.9 401.0 389.7 ps, 0 1 3 4 delay buffers at 18.7 ps each
   tap round 3: block pins 462.6 464.4 475.3 470.2 ps, 0 0 0 0 delay buffers at 18.6 ps each
   alignment round 0: block pins 468.1 ps, inside the block 506.1 ps, top flip-flops 788.6 ps
   alignment round 1: block pins 411.5 ps, inside the block 506.1 ps, top flip-flops 1010.0 ps
   alignment round 2: block pins 485.5 ps, inside the block 506.1 ps, top flip-flops 1000.8 ps

The four slices' pins end within 12.7 ps of each other, and a slice's flip-flops (485.5 + 506.1 ps)
within 9.2 ps of the top's, at the placement estimate. The price is a clk_core latency of about 1 ns
at SS, which the next step must bring down.

Next steps
----------

- Bring the top's own latency down: build the clk_core tree with the strip's clock gates near their
  registers (the gated registers of the distributor and the crossing are spread by byte lane), or
  split those gates by lane in the RTL.
- Write the slice's final views before the top's tree, as the Makefile does, so that the top is
  balanced to them.

Run T10: the top on the corrected netlist
-----------------------------------------

T10 is the top synthesized without state-machine extraction (``slice_closure.rst``), placed with a
tie cell for each load and a buffer on every port, against the slice's routed LEF (unchanged since
S9). Its tree was built against early views that ``flow/abstract.tcl`` wrote from S10's
global-routing database (``EARLY``), taken as the slice's views with ``BLOCK_BUILD``; the slice
itself was still being routed. The reset pins' bound was raised from one period to two after the
tree (see below), and the placement and tree databases, whose inputs differ only in that bound, were
kept (their stage keys were written again by hand).

Placement, ideal clocks:

.. code-block:: text

   clk_core wns -193.5 ps tns -4211.9 ps
   clk_mc wns 55.5 ps tns 0.0 ps
   standard cells 81825, 13069.4 um2, utilization 31.8%, SLVT 4.9%

The worst paths are the slices' scan outputs in functional mode: slice 3's chain ended at its north
end, about 400 um from the top's scan output on the west edge. The slices' chains now end near
their scan outputs (``slice_closure.rst``); T10 still has S10's views, whose chains do not.

Tree, against S10's early views:

.. code-block:: text

   tap round 3: block pins 442.2 444.1 454.9 449.8 ps
   alignment round 2: block pins 488.0 ps, inside the block 475.7 ps, top flip-flops 956.3 ps
   chain 8 18986 flops, 17212 of 18985 links within one leaf net, 1774 leaf nets
   chain 9 1000 flops, 914 of 999 links within one leaf net, 86 leaf nets

A slice's flip-flops (488.0 + 475.7 ps) meet the top's (956.3 ps) within 7.4 ps.

Timing after the tree, placement estimate, before repair: 2,076 endpoints miss setup at SS. The
misses are structural:

- The reset synchronizers' first stages missed the one-period bound by 738 ps. A reset pin's budget
  counts from the mean clock arrival (about 1 ns), and that arrival stays in the path when clock
  latency is ignored. The bound is now two periods, with the reason in the SDC.
- Slice outputs run through many levels of the top's logic into clock-gate enables: slice 0's
  dn_valid leaves the slice at 1,267 ps and reaches a gate enable through twelve cells and two long
  wires at 1,967 ps, against a gate clock at 1,764 ps (-310 ps).
- The node cache's line slot reaches the downstream queue's line register through 22 levels
  (-97.7 ps); the slice bus's head select reaches the bus data registers (-133.4 ps); up_rsp_ready
  reaches the response merge and the up_rsp_data outputs (-133 to -144 ps, 464 endpoints).
- The top's gated registers see their gate 200 ps before the register tree, as in the slice.

These want RTL changes in the top (registers on the slice outputs before arbitration, fewer levels
in the node cache's output select), which the freeze allows only with a report as the reason; this
record is that report. They are not made yet. Setup repair at global routing now works on the worst
path of each group for four passes at the top, and the ECO round writes the top's database through.

Repair at global routing, placement estimate: setup -260.8 ps over 2,083 endpoints after the first
round; hold repair put in 1,902 delay cells and left -23.8 ps.

Global routing of the top had not removed its overflow after 20 of its 30 extra iterations (80
minutes, three to five minutes an iteration next to the slice runs), and the run was stopped to give
the slice runs the machine's memory. The router prints no overflow count per iteration here, so the
size of the overflow is not known. The strip under the slices carries the four slices' pins, about
700 each, and the top's own 77,334 cells (T10's synthesis), six times the planned 13,000; the
slices leave only M7 free above them. The top has no routed database from this run.

Next steps for the top:

- Register the slice outputs before the top's arbitration and cut the node cache's output select,
  with this record as the reason for the RTL change.
- Make the strip taller, or move the top's wide queues under the slices' M7 channel, and judge the
  congestion at global routing with the overflow printed per iteration.
- Write the slice's views from its final database (S11 or later), whose chains end near their scan
  outputs.

Congestion of T10
-----------------

T10's global routing printed no overflow per iteration, so the same global routing was run again
on T10's tree database with four extra iterations and its congestion report kept (outside make).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              854625        676825           79.20%            15 /  2 / 223809
   M3             1506497        799722           53.08%             2 / 12 / 76714
   M4             1151507        845900           73.46%            12 /  2 / 166585
   M5             1152499        400117           34.72%             3 /  9 / 24149
   M6              408194        354199           86.77%            16 /  1 / 125236
   M7              400000         44139           11.03%             1 /  5 / 896
   Total          5473322       3120902           57.02%            49 / 31 / 617389

We binned the report's overflowed edges by place. Two thirds of the overflow lies on edges of no
capacity over the slices, between 0 and 75 um north of their south edge and next to the node cache
column, and the rest on horizontal edges all along the strip. The nets on the blocked edges are the
slice bus (``bus_aux``, ``bus_addr``, ``bus_data``, ``bus_level``), the slices' downstream data and
tags, and the side-band queues. The strip's horizontal layers were full, so the router pushed those
east-west buses over the slices, where only M7 is free and runs north and south.

The strip is now 70 um tall and the column 80 um wide (run T11), which gives the strip 40% more
horizontal tracks and the column's mouth a third more vertical ones. The top grows from 552 x 284
to 572 x 304 um.

Runs T11 to T13: strip, column, density and reserves
----------------------------------------------------

All three place the frozen top's T10 netlist against the slice views of S11, with
``BLOCK_BUILD`` naming S11's build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Strip, column (um)
     - Die (um)
     - Target density
     - Reserves (M3 to M7, M2)
     - clk_core placed (ps)
     - Global routing
   * - T11
     - 70, 80
     - 572 x 304
     - 60%
     - 0.2, 0.4
     - -193.8 (TNS -52.7 ns)
     - stopped after 24 extra iterations with overflow
   * - T12
     - 80, 100
     - 592 x 314
     - 40%
     - 0.2, 0.4
     - -209.7 (TNS -27.2 ns)
     - stopped after 14 extra iterations with overflow
   * - T13
     - 80, 100
     - 592 x 314
     - 40%
     - 0.0, 0.15
     - T12's placement and tree
     - see below

The worst placed paths of all three are the slices' scan outputs in the functional mode, which
cross the strip from the east slices to the west edge (-193.8 ps from slice 3 in T11), and the
crossing's control bank into the response merge (-166 ps in T11).

The router prints no overflow per iteration, so each setting was also judged by a short global
routing with eight extra iterations and a congestion report, outside make. On T11's tree the
overflow after four extra iterations was 207,000, a third of T10's, still mostly horizontal and
concentrated on both sides of the node cache column, where the placer had packed the top's logic up
to its target density of 60% while the strip averaged 22%. On T12's tree:

.. list-table::
   :header-rows: 1

   * - Reserves (M3 to M7, M2)
     - Total overflow after 8 extra iterations
     - Of it on M6
   * - 0.1, 0.25
     - 60,634
     - 47,720
   * - 0.0, 0.15
     - 29,105
     - 27,970

What is left sits on M6, the only horizontal layer that the clock trunks may use, near the crossing
register files east of the column. The top's cells cover a fifth of its strip and column, so the
top now keeps no reserve above M2 (T13).

T13 kept 682 overflowed edges (5,536 overflow in all, 5,071 on M6) after 30 extra iterations and
63 minutes, nearly all in a 30 um wide band at bank 2's register-file pair, which stood in the
middle of the strip and blocks M1 to M4. T14 moves every pair to the strip's south edge. Its
placement came out far better (clk_core TNS -0.88 ns against T12's -27.2 ns, the same worst path
from slice 3's scan output), but its global routing still kept 843 overflowed edges (6,099 in all,
5,578 on M6) after 30 extra iterations, again in a 20 um band at bank 2's pair, now along the whole
height of the strip. 755 of those 843 edges carry a clock net, which may run east and west only on
M6, and the register files' read data (``u_crossing.u_response_store`` and ``u_request_store``)
make up most of the rest. The next step is to move bank 2's pair, or the clock trunks that cross
it, off that band, and to judge it at global routing; the top has no routed database.

Top RTL changes for three misses of its own
-------------------------------------------

The timing of the placed top at the slow corner, at the placement estimate after setup repair, keeps
three groups of misses that come from the top's RTL rather than from its placement:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
     - Cause
   * - slices' ``scan_out`` pins to ``scan_out[7:0]``
     - -240 ps
     - the functional mode's 400 ps budget on scan ports, on a wire across the strip to the west edge
   * - ``scan_in[7:0]`` to the slices' ``scan_in`` pins
     - -155 ps
     - the same budget, from the west edge to the slices
   * - ``up_rsp_ready`` into the response merge
     - -182 ps
     - an input at 500 ps that shifted the merge's three entries (807 flip-flops spread by byte lane
       along the south edge) and steered their synthesized clock gates

This record is the reason for two RTL changes of the top. The slice's RTL is unchanged.

- Each of the slices' scan inputs and outputs passes an AND with ``scan_en`` in ``mie_top``. The
  functional SDC holds ``scan_en`` at 0, so these ports carry a constant there and have no timed path.
  In shift (``scan_en`` at 1) the chains are unchanged and keep the tester's budget. Neither SDC
  changed beyond a comment, and no exception was added. The scan shift trace now follows a chain
  through such a gate.
- The merge's entries stand in a ring. A push writes at a write position that only pushes move, and
  ``up_rsp_ready`` moves only the read position and the count. The ``up_rsp_`` outputs are the entry
  at the read position, a three-way select per bit after the entry registers. The interface note
  gives no rule that the outputs come straight from flip-flops, and the port budget of 500 ps leaves
  room for the select.

Traced from the port through logic in the synthesized netlists, ``up_rsp_ready`` reached 541 flip-flop
inputs and 3 clock-gate enables before the change, and reaches 6 flip-flop inputs and no clock gate
after it. The placed top has not been timed with the changes, so the slack they gain is not measured.

A miter of the old and the new merge, with the data narrowed to 4 bits and the crossing's line start
modelled as in ``mie_crossing`` and ``mie_slice_bus``, was proved with abc pdr: ``up_rsp_valid``,
``merge_room``, ``empty`` and both readies are equal in every cycle, and the beat fields in every
cycle with ``up_rsp_valid`` high. While it is low the new outputs show whichever entry the read
position points at. A planted fault in the read position fails the proof in three cycles. The miter
is not kept in the repository, since it needs the old module.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (9198a36)
     - After (43b5ca4)
   * - ``FIGURE data_latency_cycles``, ``status_latency_cycles``
     - 7, 56
     - 7, 56
   * - ``FIGURE lines_per_kcycle``
     - 285.8
     - 285.8
   * - random and streaming rates, cold walk
     - 223.8, 264.6, 476 and 55
     - 223.8, 264.6, 476 and 55
   * - top bench, slice bench (sign-off command)
     - 16 of 16, 15 of 15
     - 16 of 16, 15 of 15
   * - four-state reset simulation (RTL)
     - all nine outputs known
     - all nine outputs known
   * - mutants of the top
     - 27 of 30, 16 of 20 (one more proved equivalent), as recorded in ``mutants.rst``, not run again
     - 27 of 30, 16 of 20 (one more proved equivalent), the same survivors
   * - coverage of the top's runs, lines and branches
     - 97.25% and 96.45%, as recorded in ``coverage.rst``, not run again
     - 97.27% and 96.48%
   * - top's own synthesis, cells
     - 77,334
     - 78,136
   * - merge synthesized alone, cells
     - 3,348
     - 2,464

The bench logs differ only in the simulator's run times. The top's count moves with more than the
merge: the scan gates alone, 16 AND cells and a buffer on 9198a36, gave 79,036 cells, since ABC maps
the flat top differently after any change. The merge alone loses 884 cells, because each entry now
loads only the new beat instead of choosing between it and the next entry.

Not run: placement and timing of the changed top, its scan shift (the top has no final netlist), and
the early constraint check of the top, which needs the slice's views in the build folder.

Runs T15 to T17: a 100 um strip
-------------------------------

T15 is T14 with the strip 100 um tall, which makes the top 592 x 334 um. It places the frozen top's T10
netlist against the routed slice's own views (S15), and the Makefile took it from the floorplan to
detailed routing without a stop. Global routing then had no overflow after 8 extra iterations and
5 min 45 s, against T14's 843 overflowed edges after 30:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2538469        703759           27.72%             0 /  0 /  0
   M4             2991044        892451           29.84%             0 /  0 /  0
   M6             1016546        249754           24.57%             0 /  0 /  0
   Total         14393917       2881158           20.02%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1874902 um

The wire is 16% shorter than T14's 2.22 m, since east-west nets no longer detour round the register
files. Timing is worse:

.. list-table::
   :header-rows: 1

   * - SS, clk_core
     - T14
     - T15
   * - placed (ideal clocks)
     - -208.6 ps, TNS -0.88 ns
     - -251.1 ps, TNS -63.5 ns
   * - after the tree and setup repair, placement estimate
     - -230.7 ps, 2,142 endpoints
     - -399.2 ps, 2,421 endpoints
   * - after repair at global routing
     - not reached
     - -489.5 ps, TNS -496 ns; hold at FF -69.8 ps

Besides the slices' scan outputs, T15's placement lost time on one path family: the response store's
bank 4 (tags and control) through the read table into the merge's entry registers (469 endpoints,
-169 ps placed). The placer put the read table at y = 80 um and x = 404 um, 70 um north of where T14
had it, halfway to the slices that write it, so the lookup runs 130 um east and back. After the tree
the worst paths are clock-gate enables: the merge's gates from the bank 4 read (-468 ps before repair),
``up_rsp_ready`` into the merge (-354 ps) and slice 0's ``dn_valid`` into the read table's entry gates
(-294 ps).

T15's detailed routing (8 threads, 64 iterations at most) did not converge in the time this
record covers. Its violations by iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 16
     - 39
   * - Violations
     - 71,814
     - 21,748
     - 17,235
     - 2,647
     - 1,111
     - 532
     - 395
     - 352
     - 352

The first three iterations took 26, 26 and 21 minutes, and the slice's own routing needed five
iterations in all (S13). From the eighth on, each iteration takes 5 to 8 minutes with only two of the
eight threads busy, so the rest lies in a few places. After 40 of its 64 iterations, 352 were left
when the runs stopped, and the router had written no database. The global routes point to them. Counted per
5 um tile, the M2 guides peak at 648 (median 242, 99th percentile 509) in two places: at the
column's mouth next to slice 2's south-west corner (x 340 to 360 um, y 70 to 100 um) and next to
slice 1's south-east corner (x 220 to 250 um, y 70 to 95 um), with about 250 cell pins a tile. The
cells there fill 35% and 44% of the area and are mostly repair, hold and clock buffers beside the
node cache's and the side band's logic, which the placer gathered at its 40% target density where the
column meets the strip. The next run lowers the top's target density to 30%, which the strip's 16%
utilization leaves room for.

``images/mie_top_grt.png`` is T15 after global routing: the four slices above the strip, the node
cache's SRAMs at the top of the column, and the five register-file pairs along the south edge.

Run T16 was an idea judged on T15's placement: each synthesized clock gate whose registers span more
than 60 um was split, its registers halved along the longer side of their box until each part fits,
with a copy of the gate at each part's centre. It split 77 gates into 410 more copies. The tree then
needed 1,666 skew-trim buffers against T15's 3,193, and its flip-flops spread over 547 ps against 602.
But setup after repair at the placement estimate came out at -491.0 ps and TNS -47.2 ns, against
T15's -399.2 ps and -34.5 ns. The enables of the widest gates (the merge's and the dn port's) come
from one place, so the copies moved their wire from the gated clock onto the enable, and the repair
left it longer. The split is not kept, and T16 was stopped in global routing's repair.

T17 is T15 with the top's RTL changes of this record (scan gates and the merge's ring), on T15's
settings:

.. list-table::
   :header-rows: 1

   * - SS, clk_core
     - T15
     - T17
   * - placed (ideal clocks)
     - -251.1 ps, TNS -63.5 ns
     - -148.7 ps, TNS -41.4 ns
   * - after the tree and setup repair, placement estimate
     - -399.2 ps, TNS -34.5 ns, 2,421 endpoints
     - -299.6 ps, TNS -12.0 ns, 1,987 endpoints
   * - global routing
     - no overflow after 8 extra iterations
     - no overflow after 8 extra iterations, 1.90 m of wire
   * - after repair at global routing, clk_core
     - -489.5 ps, TNS -496 ns
     - -474.4 ps, TNS -467 ns
   * - after repair at global routing, clk_mc
     - -60.6 ps
     - -352.1 ps
   * - hold at FF after repair at global routing
     - -69.8 ps
     - -51.3 ps

T17's worst placed path is again the bank 4 read through the read table into the merge's entries
(-148.7 ps, 585 endpoints). The scan paths and ``up_rsp_ready`` no longer appear among the placed
misses, but the merge's read position now reaches the ``up_rsp_`` outputs through the select by a
net that runs along the whole south edge (213 endpoints, -83.1 ps placed). A copy of the read
position for each group of byte lanes would shorten it.

Both runs lose far more at global routing than at the placement estimate (T17's TNS goes from -12.0
to -467 ns), so the estimate after the tree misleads the top's repair. T17's new clk_mc miss shows
one way: ``dn_req_ready`` (450 ps outside) reaches the read address of bank 3's request file through
two HB4 delay cells of 131 and 146 ps, which hold repair put there to give the register file its
50 ps of hold from an input whose earliest arrival is 0.

Run T18: the top's target density at 30%
----------------------------------------

T18 is T17 with the top's target density lowered from 40% to 30%, judged at placement against T17's
placement of the same netlist:

.. list-table::
   :header-rows: 1

   * - Placed
     - T17 (40%)
     - T18 (30%)
   * - clk_core
     - -148.7 ps, TNS -41.4 ns
     - -153.1 ps, TNS -48.9 ns
   * - cells, area
     - 82,227, 13,072.0 um2
     - 83,592, 13,264.3 um2
   * - cell pins per 5 um tile, 99th percentile and most
     - 289, 322
     - 226, 257
   * - cell area over the two corners' boxes (x 340 to 360 and 220 to 250 um, y 70 to 100 um)
     - 34%, 37%
     - 25%, 27%

The corners where T15's detailed routing stalled hold a quarter fewer cells, for 4 ps of placed setup.
The Makefile now places the top at 30%. After the tree, setup repair at the placement estimate left
T18 at -361.2 ps and TNS -20.3 ns over 2,560 endpoints, against T17's -299.6 ps and -12.0 ns over
1,987, so the spread costs about 60 ps once the clock is built. The next run has to weigh that
against detailed routing that converges. T18's global routing had no overflow after 8 extra
iterations (7 min 52 s, 21.9% usage, 2.03 m of wire against T17's 1.90 m). Its repair at global
routing had not ended when the runs stopped, and it has not been routed in detail.

Copies of the merge's read position
-----------------------------------

T17's placement put a new miss on the ``up_rsp_`` outputs: the merge's three read position flip-flops
drive the select of every output bit, about 270 selects spread by byte lane along the whole 590 um of
the south edge (213 endpoints, -83.1 ps placed). The merge now holds the read position in four
copies, one for each 64-bit quarter of ``up_rsp_data`` (bytes 8k to 8k + 7). Every copy resets and
moves exactly like the old register, so the outputs are unchanged in every cycle. Kind, tag, status
and last take the copy of bytes 16 to 23. In the written pin order these 13 pins lie under the node
cache column, whose pins are spread evenly between lanes 15 and 16. Status and tag stand at 101 to 132
of its 139 pins from the west, so ten of the 13 are nearer lane 16. Kind and last stand at 61 to 64,
near the middle.

The copies carry a keep attribute, since synthesis would merge equal registers. The top's netlist
holds all twelve flip-flops (``u_response_merge.read_q[0]`` to ``[11]``, with bits 0, 3, 6 and 9
reset to 1), and each drives its own loads: 2 to 3 cell inputs for each bit of the data copies, 6 to 7 for the
copy of bytes 16 to 23.

A miter of the old and the new merge at full width was proved with abc pdr (SBY), with every
flip-flop of both starting at 0 and every input free in every cycle, reset included: all outputs are
equal in every cycle. A planted fault (one copy reset to ``3'b010``) fails it at step 2. The miter is
not kept in the repository, since it needs the old module.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (8321a54)
     - After
   * - ``FIGURE data_latency_cycles``, ``status_latency_cycles``
     - 7, 56
     - 7, 56
   * - ``FIGURE lines_per_kcycle``
     - 285.8
     - 285.8
   * - random and streaming rates, cold walk
     - 223.8, 264.6, 476 and 55
     - 223.8, 264.6, 476 and 55
   * - top bench (sign-off command)
     - 16 of 16
     - 16 of 16, every FIGURE line as before
   * - four-state reset simulation (RTL)
     - all nine outputs known
     - all nine outputs known
   * - top's own synthesis, cells
     - 78,136, as recorded above (same RTL), not run again
     - 77,854

The count falls by 282 cells although nine flip-flops were added, since ABC maps the flat top
differently after any change (see the previous record). Not run: the mutants, coverage, the slice
bench, and placement and timing of the changed top, so the slack gained on the ``up_rsp_`` outputs is
not measured.

The response path: read table and merge entries
-----------------------------------------------

T17's worst family after repair at global routing is the response store's bank 4 read, whose
``response_tag`` (read data bits 277:270) went through the read table's 48-way select (four slices by
``CB_DEPTH`` entries) into ``table_forward`` and on to the merge's push. The push chose each entry's
new contents and enabled its clock gate, so the three gates of 268 flip-flops along the south edge,
whose clock arrives about 330 ps ahead of their flip-flops, missed by up to 474 ps. The read table's
47 gates of 8 flip-flops missed by up to 290 ps:

.. code-block:: text

   clk_core n=1 tns=-474.4 worst=-474.4 | u_crossing.u_response_store.g_bank[].u_regfile.u_ram/rdata_out[] -> _130627_
   clk_core n=798 tns=-201516.3 worst=-324.0 | u_crossing.u_response_store.g_bank[].u_regfile.u_ram/rdata_out[] -> u_response_merge.entry_q[]
   clk_core n=1 tns=-290.5 worst=-290.5 | u_slice0 -> _130590_
   clk_core n=44 tns=-6805.5 worst=-185.1 | u_slice0 -> u_read_table.forward_q[][]
   clk_core n=3 tns=-457.4 worst=-167.9 | u_response_merge.last_source_q[] -> u_response_merge.entry_q[]

The same cone reached the merge's ``up_tag_q`` (-173 ps), ``used_q`` (-153 ps) and ``write_q``
(-142 ps). The read table's own write came from the slice ports through the downstream queue's
select straight into its entry decode. We changed both ends:

- The read table registers its write (write, slice, entry, forward bit and upstream tag, 17
  flip-flops without an enable) before it decodes the entry, and it registers ``response_tag`` every
  cycle as it leaves the register file. The 48-way select then starts at flip-flops and answers for
  beat 0 in beat 1's cycle. Both the write and the lookup move by one cycle, so every lookup sees the
  table as before.
- The merge writes each response beat into the ring at once, beat 0 at the write position and beat 1
  at the next, whether or not the line goes upstream. The entries' write enables then depend only on
  registers (``valid_q`` and ``index_q`` of the crossing, ``write_q``, ``used_q`` and the merge's
  held responses). The forward bit arrives in beat 1's cycle, and only then do the write position and
  the count take both beats, with the upstream tag written into both entries. The two slots are free,
  because a line starts only with at most one entry in use and no other push is taken while its beats
  arrive. ``merge_room`` is now low in any cycle with a response beat, since a line that is taken in
  that cycle adds two entries at once. Before, such a start was refused anyway unless the line ending
  there was not forwarded.

- The merge's round robin over the four held slice responses and config done kept the number of the
  source served last (``last_source_q``) and found the next one with a modulo sum. It now keeps a
  mask of the sources after that one (``later_q``, reset to ``5'b11110``) and forms a one-hot grant
  that selects the new entry's kind, tag and status with an AND-OR. The order of service is the same.

The merge's ``forward_q`` and ``up_tag_q`` are gone. A forwarded line reaches ``up_rsp_`` one cycle
later, so the data latency goes from 7 to 8 cycles (the plan's count gains the table's row). The
status path does not pass the table and keeps 56.

A miter of the old and the new read table (``CB_DEPTH`` 11) was proved with abc pdr in 110 s: from a
reset in the first cycle, with every input free, the new ``lookup_forward`` equals the old one
delayed by a register in every cycle after one out of reset, and the upstream tags are equal
whenever it is high. A planted fault (the registered entry number off by one) fails at step 3. The
merge's new write and commit change its cycle behaviour at ``up_rsp_``, so they are covered by the
benches below and not by a miter. The round robin was proved on its own: a miter of the merge before
and after it, every flip-flop of both starting at 0, reset in the first cycle and every input free,
gives equal outputs (all ``up_rsp_`` fields, both readies, ``merge_room`` and ``empty``) in every
later cycle with abc pdr in 20 s, and a planted fault (``later_q`` reset to ``5'b11111``) fails at
step 3. The bench logs of the two versions print the same figures. No miter file is kept in the
repository.

We traced the synthesized netlists backwards from each endpoint to the first flip-flop, port or
macro, and give the most cells on the way:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - T17's netlist
     - After
   * - merge entry gates (3 of 268, now 3 of 260 and 3 of 8 for the tags)
     - 13 cells from bank 4's read data
     - 7 cells from ``u_config.state_q`` (config done)
   * - read table entry gates (8 flip-flops each)
     - 12 cells from the downstream queue's grant and the slice ports
     - 6 cells from the table's write registers
   * - merge ``entry_q`` D pins
     - 18 cells from ``last_source_q`` and ``held_valid_q``, 17 from ``u_config.state_q``, 15 from
       bank 4's read data
     - 11 from ``later_q`` and ``held_valid_q``, 12 from ``u_config.state_q``, 15 from the registered
       tag through the select
   * - merge ``used_q`` D pins
     - 15 cells from bank 4's read data
     - 15 cells from the registered tag

.. list-table::
   :header-rows: 1

   * - Check
     - Before (4f6e1bc)
     - After
   * - ``FIGURE data_latency_cycles``, ``status_latency_cycles``
     - 7, 56
     - 8, 56
   * - ``FIGURE cold_data_latency_cycles``, ``cold_status_latency_cycles``
     - 6, 55
     - 7, 55
   * - ``FIGURE lines_per_kcycle``
     - 285.8
     - 285.7
   * - random and streaming rates
     - 223.8, 264.6
     - 212.2, 263.0
   * - bench runs (``tests/tb/run.sh``)
     - 12 of 12
     - 12 of 12
   * - top bench (``make -C tests/top``)
     - 8 of 8, data latency 7
     - 8 of 8, data latency 8
   * - four-state reset simulation (RTL)
     - all nine outputs known
     - all nine outputs known
   * - mutants of the top (sign-off command)
     - 27 of 30, 16 of 20, as recorded in ``mutants.rst``, not run again
     - 27 of 30, 17 of 20 (one more proved equivalent)
   * - top's own synthesis, cells (flip-flops, clock gates)
     - 77,854 (20,001, 239)
     - 77,297 (20,018, 242)

The random rate moves with the simulator's seed more than with the change. Over the bench seeds 1 to 5
it averages 219.8 before and 216.0 after, the streaming rate 263.6 and 263.2. A forwarded line now
holds its two entries for one more cycle, so ``merge_room`` stays low one cycle longer after each.

The top's count falls by 557 cells although 17 flip-flops were added. The read table and the merge's
new write gave 78,133 cells (77c75ef), and the round robin then took off 836, more than it can hold
itself, since ABC maps the flat top differently after any change. The placed top has not been timed with these changes, so the slack
they gain is not measured. The enables of the merge's wide gates still come from one place, so we did
not split them per data quarter. A registered enable for each quarter would need the config decoder's
next state and the slices' response valid before its register, or one more cycle on the status path,
and T16 lost 92 ps when the same gates were split with their enable left in one place.

Registers after the slice outputs
---------------------------------

T17's repair at global routing left many families that start at a slice output port or at one
flip-flop whose loads run along the whole strip. The slice's own output delay leaves the top 600 ps of
the cycle, and these paths then ran through the top's arbiters and selects, often into clock-gate
enables, whose gates see the clock 90 to 330 ps before their flip-flops. We registered each group
before any logic and took the wide enables from flip-flops:

.. list-table::
   :header-rows: 1

   * - T17 families (endpoints, worst slack)
     - Change
   * - ``u_slice0/dn_data`` and ``u_slice3/dn_data`` to ``request_data`` (106 and 124, -288.6 and
       -221.8 ps); slice outputs to ``last_grant_q`` (-180.0 ps), ``beat_source_q``, ``reserve_q``,
       ``sink_q``, ``node_step_q``, ``dnq_ready`` (-146.8 ps) and ``dn_ready`` (-201.5 ps); slice 0 to the
       read table's entry gates (47 gates, up to -290.7 ps) and the line register's two gates
     - The downstream request queue takes each slice's transfers into a two-place buffer beside the
       slice. Its ``dn_ready`` is a register that stays high while a place will be free, and a place
       loads whenever it is free, so its gate enable comes from flip-flops. The arbiter, the line
       register and the read table's write port see only the buffers.
   * - ``u_slice3`` to ``u_config.state_q``, ``done_status``, ``cfg_roots_lo`` and ``_hi`` (-234.0 ps),
       ``quiet_count_q`` (-113.7 ps)
     - The config decoder registers all ten idle flags once before its quiet count. The flags are
       delayed alike, so the seven-cycle window covers the same gaps as before.
   * - ``count_q`` of the side-band queues to their entry gates (16 gates, -227.8 to -1.2 ps);
       ``ev_ready`` to slice 3 (-93.4 ps)
     - Each queue registers its event, and has a fifth place so that the place at its tail is always
       free. That place is written every cycle, and a push only steps the tail, so the entry enables
       are a decode of the tail. Synthesis had merged the five ready flip-flops into one
       (``ev_ready``), and each now has its own. The output registers load from one flip-flop
       that says an event waits.
   * - ``u_distributor.port_slice`` to the queue entry gates (8 gates, -101.3 to -64.7 ps)
     - The distributor registers the room of the port register's queue with the port register.
   * - ``head_slice`` to ``bus_data`` (242, -165.2 ps) and ``bus_tag`` (-124.2 ps); ``grant_q`` to
       ``bus_tag`` (-107.6 ps) and ``u_node_cache.answered`` (-95.7 ps); ``bus_tag`` to the node cache's
       SRAM inputs (-97.6 ps)
     - The slice bus keeps five copies of its grant as one-hot load selects: one for each 64-bit
       quarter of the bus data, which also steers that quarter of the distributor's head mux, and one
       for the other fields. ``ans_ready`` and the tag of a fetched tree line come from registers of
       their own.

Copies of equal registers must be written by a process with a keep attribute. A keep attribute on
the variable alone did not stop synthesis from merging them, and the first netlist had one flip-flop
and buffers for each group of copies. The arbiter's own ``grant_slice_q`` has no such attribute and
is merged into one of the kept copies, which then also drives the arbiter.

The first three changes move cycles at the ports. A transfer reaches the arbiter one cycle after the
slice offers it, so a downstream request leaves a cycle later, and a slice can now hand over two
transfers before its line is granted. Side-band events leave one cycle later, and initialization and
every config request end one cycle later.
The latency paths do not cross the buffers, so data and status latency are unchanged.

The buffers needed one change to the clk_mc restart. A slice counts a transfer as sent once the
buffer takes it, so a buffer can hold lines that the slice will send again after ``mc_restart``, and
a slice can be part way through a line when the channel side goes down. While the restart is
pending the buffers take no new line, finish the lines in progress, and the arbiter grants their lines
and drops them. ``mc_restart`` is pulsed only when every buffer is empty and no slice is part way
through a line. In the top bench's ``mc_reset_sweep`` run the arbiter dropped 13 lines this way, and
a slice was part way through a line in 39 cycles while the reset was seen (counted with a temporary
print, not kept).

We proved the unchanged cycle behaviour of the last two changes with a miter of the old and new
distributor and slice bus, with the 64-bit data quarters narrowed to 2 bits, every flip-flop of both
starting at 0 and every input free, reset included. Every output is equal in every cycle, and
``node_rsp_tag`` whenever ``node_rsp_valid`` is high. The final RTL passes by k-induction at depth 2
with the state equalities as helper assertions (smtbmc yices), and the version before the copies
moved into kept processes also passed abc pdr on the outputs alone. A copy of ``head_slice`` that lags
the grant by a cycle fails at step 6 on ``bus_data``. Full-width runs (abc pdr, and k-induction) were
stopped unfinished after a few minutes. A second miter compares the new side band against the old one
fed with every accepted event one cycle later, with the address narrowed to 3 bits. All outputs and
readies are equal (k-induction at depth 3, with the queue contents mapped between the four-place and
five-place rings as helpers). With four places the same miter fails at step 9 on ``sb_addr``. Neither
miter is kept in the repository, since both need the old modules.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (4f6e1bc)
     - After
   * - ``FIGURE data_latency_cycles``, ``status_latency_cycles``
     - 7, 56
     - 7, 56
   * - ``FIGURE lines_per_kcycle``
     - 285.8
     - 285.6
   * - random and streaming rates, cold walk
     - 223.8, 264.6, 476 and 55
     - 216.8, 263.6, 479 and 55
   * - bench (``tests/tb/run.sh``), top bench
     - 12 of 12, 8 of 8
     - 12 of 12, 8 of 8
   * - four-state reset simulation (RTL)
     - all nine outputs known
     - all nine outputs known
   * - sign-off command: bench, mutants of the top
     - 16 of 16; 27 of 30 and 16 of 20, as recorded in ``mutants.rst``
     - 16 of 16; 28 of 30 and 16 of 20 (one more proved equivalent)
   * - top's own synthesis: cells, flip-flops, clock gates
     - 77,854, 20,001, 239
     - 82,398, 22,063, 256

With the downstream buffers alone the bench gave 285.8 lines per 1000 cycles, data and status
latency 6 and 55, since the clk_mc phase of the responses moved. The config decoder's extra cycle
shifts the whole run by one core cycle, which gives 285.6, 7 and 56. The random rate falls by 7 lines
per 1000 cycles, most likely because a downstream read leaves a cycle later and so holds its
commit-buffer entry a cycle longer. Of the 2,062 added flip-flops, 1,652 are the downstream buffers
(two places of 205 bits for each slice) and about 350 the side-band queues' input registers and fifth
places. The draw of mutants moved with the edits. Mutant 18 now sets the arbiter's restart grant
(``drain``) to 0 and is caught by ``test=reset_mc``, and mutant 16 lies in the read table. The six
survivors are 21, 25, 95, 100 and 101 of ``mutants.rst`` and ``select_buffer_job``, now numbered 109.

Not run: placement and timing of the changed top, so the slack these changes gain is not measured.
The bus register still drives all four slices' inputs from one place (``bus_data`` to slice 3's
``in_data``, -69.7 ps in T17), and the response pointer's synchronizer still reaches the queue's source
record (-54.6 ps), neither changed here.

Node cache registers
--------------------

After repair at global routing, T17 kept 1,205 endpoints in or into the node cache short (TNS
-147 ns), nearly all of them at the end of five kinds of cone: the 64-way select of the slot's delta in the line register, the
round-robin selects of the slice heads and the entry table into the engine record, the job results'
comparison with every entry's MAC, the serviced entry's select into addresses, roots and the adder,
and clock-gate enables of the entry table and the walk registers taken from the engine's decisions.
The SRAMs' write data came through the line port's grant. We put a register at the end of each cone,
next to its loads.

.. list-table::
   :header-rows: 1

   * - T17 family (endpoints, worst slack)
     - Change
     - Cycles added
   * - ``u_line.slot`` to the line register (448, -279 ps), its gate (-275), the adder's operand gate
       (-240) and ``y_q`` (-183), the engine (-120), the search gate (-119) and ``delta_max`` (-77)
     - The line unit registers the delta at the slot, the delta plus one, its full flag and the one-hot
       slot in every cycle. The engine reads them one cycle after a line load ends.
     - 1 for each parent, use, data and spawn load
   * - ``head_q`` to ``eng`` (19, -278), the queues' ``head`` to ``eng`` (-221), ``head_q`` to
       ``ans_launch_tag`` (-156)
     - The next child, entry or slice head is chosen in a register one cycle ahead and is taken only
       if the engine stayed idle in that cycle, since only the engine can withdraw a choice.
     - 1 for each dispatch
   * - ``ans_launch_slice`` to ``head_q`` (6, -266), ``grant_q`` to ``answered`` (-96)
     - Head updates and queue pops take a one-hot copy of the engine's slice. Answers and events start
       only into an empty register, so ``ans_ready`` and ``ev_ready`` no longer reach the engine.
     - 1 when an answer or event follows another at once
   * - ``returned_mac`` to ``ent`` (73, -152), ``returned_valid`` to ``ent`` (-62)
     - The chosen result, its entry and its comparison with every entry's MAC are registered before
       they reach the entry table.
     - 1 for each job result
   * - ``broadcast_id`` (the engine's entry number) to ``u_add.x`` (64, -128), the tag SRAM (-95, -73),
       ``ev_addr`` (-43) and ``dnq_addr`` (-22), ``ent`` to ``eng`` (-81)
     - A fetch cycle loads the serviced entry into a register and the selected root into another
       before the service starts. A replay still reads the live phase.
     - 1 for each entry service and replay
   * - ``eng`` and ``ent`` to about 30 clock gates of the entry table and walk (-217 to -76), ``eng`` to
       ``result_q`` (-81)
     - The owner, pin and tag-match searches of a way and the free-entry search are registered a cycle
       before they are used, which is exact since only the engine creates or frees entries. Every
       state that can create writes the first free entry and marks it busy only on a creation. A
       better victim is written a cycle after its way is evaluated.
     - none
   * - ``dnq_write`` to the data SRAMs' ``wd_in`` (250, -227), ``bus_tag`` to ``wd_in`` (-98)
     - The write data no longer depends on the port's grant, since the SRAM ignores it unless it
       writes. Node responses are registered beside the SRAMs and written in the two cycles after
       their arrival.
     - 1 for each node response

A miter of the data SRAMs' inputs before and after the grant change was proved with abc pdr (SBY)
at full width: enable and write are equal in every case, the address whenever the SRAM is enabled,
and the write data whenever it writes. A planted fault fails it. The miter is not kept in the
repository. The registered searches keep the node cache's cycle behaviour at its ports, but they went
in with the changes that add cycles, so no miter of the whole node cache was run. They were checked
in simulation instead. A temporary copy of the node cache compared every registered search, the
fetched entry and its flags, the root, the head and dispatch choices, the slot delta and the victims
with their live values wherever they are used, and the spacing of node responses, in all 12 bench
runs with three seeds each. No difference was found after the first reset.

The added cycles fall on the cold walk and on node requests, not on the resident-line figures:
a walk dispatches, services entries and reads slots many times. The cold walk of ``test=latency`` went
from 476 to 492 cycles from request to status, and the streaming rate, where each leaf fill waits for
a GET, from 264.6 to 261.0 lines per 1000 cycles. Both are reported only. No count in the plan's
latency budget changes.

We timed T17's own netlist and the new one with OpenSTA at SS, without wires, with every clock gate's
clock 200 ps ahead of the flip-flops and macros as a rough stand-in for the top's tree. These figures
show the logic that each change removed, not the slack at global routing:

.. list-table::
   :header-rows: 1

   * - Worst slack into (ps)
     - T17 netlist
     - After (f78c4df)
   * - line register
     - 327.9
     - 358.5
   * - line register's clock gate
     - 192.3
     - 313.6
   * - adder's operand gate, operands
     - 150.2, 331.3
     - 280.7, 472.3
   * - search gate
     - 209.2
     - 398.1
   * - engine record, slice heads
     - 316.1, 327.6
     - 426.4, 377.7
   * - entry table's clock gates
     - 96.0
     - 328.6
   * - walk registers' clock gates
     - 104.0
     - 338.8
   * - data SRAMs' write data, tag SRAM inputs
     - 357.1, 295.3
     - 549.1, 403.5

.. list-table::
   :header-rows: 1

   * - Check
     - Before (4f6e1bc)
     - After (f78c4df)
   * - ``FIGURE lines_per_kcycle``
     - 285.8
     - 285.9
   * - ``FIGURE data_latency_cycles``, ``status_latency_cycles``
     - 7, 56
     - 7, 56
   * - cold walk: request to status, last beat to status and to data
     - 476, 55, 6
     - 492, 55, 6
   * - random and streaming rates, ``raw_status_latency_cycles``
     - 223.8, 264.6, 55
     - 224.0, 261.0, 56
   * - bench, node cache bench
     - 12 of 12, 7 of 7
     - 12 of 12, 7 of 7
   * - four-state reset simulation (RTL)
     - all nine outputs known
     - all nine outputs known
   * - sign-off command: bench, mutants of the top
     - 16 of 16, 27 of 30 and 16 of 20 (one more proved equivalent), as recorded in ``mutants.rst``
     - 16 of 16, 27 of 30 and 16 of 20 (one more proved equivalent), the same survivors
   * - top's own synthesis, cells
     - 77,854
     - 79,845

The node cache holds 641 more flip-flops, most of them the response's low half (256), the slot
registers (79), the fetched entry (74) and the root (64). The response registers rely on node
responses at least two cycles apart, which the slice bus gives today, since a line crosses it in two
beats. The downstream request
register still takes its enable from the live phase of a replayed entry (198 ps in the estimate
above), which was not among T17's misses.

Not run: placement and timing of the changed top, so the slack gained at global routing is not
measured. The top's own bench replaces the node cache with a stand-in and does not exercise these
changes.
