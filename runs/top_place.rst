Top placement (T2)
==================

With the 2:1 slices of S3 as blocks the top is 546 x 282 um, and global placement converged in 381
timing-driven iterations where T1 had not converged after 6,340.

.. code-block:: text

   [INFO GPL-0101]    Iter: 381, overflow: 0.193, keep resizer changes at: 1
   chain 8 clk_core 19238 flops
   chain 9 clk_mc 1000 flops
   clk_core wns -49.705906 ps tns -1574.2 ps
   clk_mc wns 163.792648 ps tns 0.0 ps
   standard cells 82095, 13214.9 um2, utilization 32.6%
   flavour SL 5531 cells, 6.7%

Both clocks are inside the placement margin of the trial netlist (-50 ps on clk_core, -62 ps on
clk_mc). The slice abstract in this run came from the slice RTL before its read-port change (S3), so the
top's paths into and out of the slices were timed against that version's port timing. A placement of
the top against the S6 slice follows as T3.

The placed database did not pass the flow's own check at the end of the stage:

.. code-block:: text

   Error: 5_place.tcl, 199 unconstrained endpoints or ports:
     u_node_cache.g_queue[3].u_queue.g_slot[9].request[7]$_DFF_P_/D

All 256 endpoints it names are the node cache's queue flops for bits 7 to 4 of each slice's
``node_tag``. The slice's tags are commit-buffer entry numbers below 16, so synthesis ties those four
outputs low, and the slice's abstract has no timing arc for them. The stage is therefore counted as
failed, and its figures above are those of the database that the check refused.

Rerun against the current slice (T3)
------------------------------------

T3 placed the top of f766ccc, which keeps no flops for the tied tag bits, against the abstract of the
slice from run S6. Global placement converged as in T2 (overflow 0.19 after 381 iterations), but
detailed placement left one repair buffer without a legal site:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Diamond Move Failure:              1
   Rip-up and replace Failure:        1
   [INFO DPL-0035]  place14799
   [ERROR DPL-0036] Detailed placement failed.

The stage stops on the error and writes no database, so where the buffer was put was not read. The
next step is to write the database before legalization on such a failure and look at the buffer's
neighbourhood. The top's placement at the current slice is open.

Placement against the current slice (T4)
----------------------------------------

A second placement of the same top netlist with the same scripts passed detailed placement, so the
failure of T3 does not repeat on every run. It misses the clk_core margin by 7 ps:

.. code-block:: text

   clk_core wns -57.339577 ps tns -5068.6 ps
   clk_mc wns 64.425133 ps tns 0.0 ps
   standard cells 80754, 13033.0 um2, utilization 31.6%
   flavour SL 3999 cells, 5.0%

The worst path runs from ``u_node_cache.returned_id`` to the node cache's transit entries, which is
logic depth in the RTL rather than placement. Registering the returned id's decode ahead of the entry
update is the next change.

Node cache and side-band fixes (T5, T6)
---------------------------------------

The node cache now keeps each returned job's entry number decoded and compares the returned MAC with
every entry's own, so no entry's MAC is selected by a number on the way to the entry table (fba0d45).
Run T5 placed that netlist. Its repair reached a worst clk_core slack of -61.4 ps, now on the side-band
event registers (``sb_addr``), and detailed placement then failed again, on two repair buffers:

.. code-block:: text

       final |       3 |     420 |        0 |      0 |     0 |    -0.0% |  -61.379 |     -693.5 |    -2727.8 |    179 | sb_addr\[21\]$_DFF_P_/D
   [INFO DPL-0035]  place14596
   [INFO DPL-0035]  place15107
   [ERROR DPL-0036] Detailed placement failed.

Two changes followed. The side-band round robin picks its winner with a mask and a lowest-bit pick,
and the event registers take a one-hot select (bdd5aa4), in place of five chained modulo compares and
a select by number. Detailed placement may now move a cell up to 3,000 sites and 400 rows, since a
repair buffer put over a slice has no row nearer than half a slice's width.

Run T6 placed bdd5aa4 with those scripts. It was run stage by stage outside make, against a copy of
the slice's placed views, because the Makefile now takes the slice's views from its routed database.

.. code-block:: text

   clk_core wns -12.098878 ps tns -197.9 ps
   clk_mc wns 118.418388 ps tns 0.0 ps
   standard cells 80284, 12993.8 um2, utilization 31.6%
   flavour SL 3832 cells, 4.8%

The worst paths now run from the node line's slot register to the downstream queue's line register,
12 ps short. The layout picture is ``images/mie_top_place.png``.
