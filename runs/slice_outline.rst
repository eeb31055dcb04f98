Slice outline (S3)
==================

A 91 um wide slice of 64,000 cells is 293 um tall, and four of them over the 50 um south strip make a
top of about 447 x 346 um, far from the 2:1 outline that the controller's edge needs. The slice
floorplan now takes the core area from the netlist at 48% utilization and makes the slice twice as tall
as it is wide. Four slices, the 60 um node cache column and two 10 um channels then give a top of about
546 x 282 um.

.. code-block:: text

   S2  die 90.720 x 293.220 um    clk_core wns -134.9 ps  tns -64.8 ns
   S3  die 115.776 x 229.230 um   clk_core wns -110.8 ps  tns -16.2 ns

The shorter slice also brought the SRAMs' pins closer to the commit buffer and the south pins, which
cut the total negative slack to a quarter. The remaining paths were the ones named in
``slice_first_place.rst``.
