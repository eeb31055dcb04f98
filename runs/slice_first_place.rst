Slice, first placements (S1, S2)
================================

The first full-size slice went through synthesis, floorplan, power grid, scan flop replacement and
timing-driven placement at 1.0 GHz with the plan's 91 um width.

.. code-block:: text

   S1  clk_core wns -266.971680 ps tns -169090.0 ps
       standard cells 74921, 11806.3 um2, utilization 48.4%
       die 90.720 x 313.200 um
   S2  clk_core wns -134.937500 ps tns -64808.1 ps
       standard cells 64647, 11053.4 um2, utilization 48.9%

Diagnosis
---------

- The worst paths started at the commit buffer's kind, head and failure flags and ended at the leaf
  cache's data SRAM inputs and the ``dn_data`` output registers. About fourteen levels of issue decision
  drove the select of the line read port, which fans out to every bit of a 256-bit half line, so
  placement added five levels of buffers after the decision.
- The slice came out 2.7 times the planned cell count (see ``size.rst``). With the width fixed at 91 um
  the outline grew to 313 um, which would give the top a 1.3:1 outline instead of 2:1.

Fix
---

- Between S1 and S2 the commit buffer shared one write value over its sources and the depth went from
  12 to 11, which removed 10,000 cells and half the negative slack.
- The read-port select was then registered (``slice_timing.rst``), and the floorplan now sizes the
  slice at twice as tall as wide (``slice_outline.rst``).
