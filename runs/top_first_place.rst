Top, first placement (T1)
=========================

The first top placement used the 91 um slices of S2 as blocks, which made the top 447 x 346 um.
Global placement had not converged after 45 minutes.

.. code-block:: text

   [INFO GPL-0101]    Iter: 263, overflow: 0.633, keep resizer changes at: 1
   [INFO RSZ-0038] Inserted 5959 buffers in 2200 nets.
        6340 |   0.7769 |  2.367834e+07 |   -0.75% |  4.17e+07 |

The overflow rose again after the first timing-driven repair and stayed near 0.77, so the run was
stopped. The log does not name a cause, and no congestion map was written before the stop. The top's
own cells have room only in the south strip, the node cache column and the two channels between slices.
With the slices 293 um tall, the column and channels were long and thin while every wide port pin sits
on the south edge, which we take as the likely cause. The next run uses the 2:1 slices of S3, which
shorten the column and widen the strip.
