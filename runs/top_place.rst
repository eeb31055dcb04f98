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
