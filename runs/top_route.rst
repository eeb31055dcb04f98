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
