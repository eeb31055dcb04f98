Slice clock tree and routing
============================

Run S8 took the placed slice of run S7 (the slice RTL of f766ccc, before the leaf-cache fix) through
the clock tree and global routing, to find what the new stages need. Run S9 is the same flow on the
frozen RTL from synthesis on.

Clock tree (S8)
---------------

The tree builder put the 110 clock gates on a tree of their own and balanced the ungated registers
against the gated subtrees with a chain of 13 delay buffers at the root of the register tree. The
groups' mean latencies still spread over 80 ps at the slow corner, with the leaf-cache line registers
early. Padding each early group in front of its driver (784 buffers in the first round, 798 in all)
left the flip-flops within 52.9 ps:

.. code-block:: text

   round 0, clk: reference 556.1 ps, earliest group 476.6 ps
   round 0: 784 buffers
   flip-flop clock latency at SS, placement estimate: 510.3 to 563.3 ps, spread 52.9 ps

The SRAMs first hung on a copy of the nearest ungated leaf buffer, 72 to 139 um away. They saw the
clock 60 ps after the flip-flops, and their inputs then missed hold by up to 112 ps at the fast corner,
since fakeram wants 50 ps. Copies moved up the tree loaded its nets and spread the flip-flops to
84.5 ps. Each SRAM now has a chain of its own from a buffer beside the clock port, set 40 ps ahead
of the flip-flops; in a trial on S7's placement they came to 503 to 535 ps against 493 ps wanted, and
the flip-flops stayed at 52.9 ps.

Global routing (S8)
-------------------

The first global routing did not converge: after more than 100 extra iterations the router was still
removing overflow, and it had begun to drop the tree's double-spacing rule net by net to make room:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 16360 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_commit_buffer...

Three changes followed. The tree's nets keep the default width and spacing, since every tree net above
the leaves must use M5 and M6. The scan enable, which reaches every flip-flop and which the functional
mode holds at 0, is released from case analysis while drivers are repaired, so that it gets a buffer
tree. The layers keep a fifth of their tracks free for the detailed router, and M2 two fifths, in place
of a quarter and a half. The next global routing finished in 27 s with no overflow, on 81,350 nets and
888,555 um of wire.

Timing after global routing (S8)
--------------------------------

.. code-block:: text

   SS clk_core setup wns -87.786667 ps tns -556.0 ps
   SS clk_core hold wns -2.826683 ps tns -2.8 ps
   FF clk_core setup wns 108.066780 ps tns 0.0 ps
   FF clk_core hold wns -23.592934 ps tns -185.3 ps

Hold repair after the tree added 5,289 buffers (8.8% of the area) with a margin of 8 ps; the fast
corner still had 800 endpoints short after global routing. The short paths come from the 500 ps of
latency: with 5% derates on both branches of the tree, two flip-flops that share only the root lose
about 40 ps of hold at the fast corner.

The setup misses are clock-gate enables. A gate stands at the root of its subtree and sees the clock
about 220 ps before the flip-flops behind it, and its enable setup is 70 to 110 ps. The worst paths
run from the registered input valid through the commit buffer's entry decode to the line gates, six
gates and a long wire, and from the dn_ready port through two gates to a gate that synthesis added:

.. code-block:: text

   ENA -163.113861 u_commit_buffer.g_line[7].u_line.g_half[1].u_gate.u_icg/ENA
   ENA -153.365875 _109246_/ENA

(before repair, on the tree's database). Repair brought the worst to -88 ps. The fix is in the RTL: the
line gates' enables should come from a decode registered with the input bus, and the gate on dn_ready
from a registered copy of it. That change is not made, since it would restart the slice's layout; it
is listed in ``signoff/pending``.

The frozen slice to GDS (S9)
----------------------------

Run S9 built the slice of 9ba0eaa (the frozen slice RTL) from synthesis to GDS with ``make
BUILD=build/r2 final-mie_slice abstract-mie_slice`` on 4 threads, and detailed routing on 8. The
floorplan gave the outline that is now fixed, 117.072 x 231.120 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - 65,933 cells, 48.0% utilization, SLVT 8.3%, setup WNS +6.6 ps (ideal clocks)
     - 1336 s
   * - clock tree
     - 578 delay buffers; flip-flops at 566 to 621 ps at SS (placement estimate), 54.9 ps apart;
       SRAM pins at 537 to 574 ps
     - 208 s
   * - repair and global routing
     - no overflow, global routing 29 s; SS setup WNS -58.6 ps, TNS -4.32 ns; FF hold WNS -15.7 ps,
       TNS -0.17 ns
     - 1733 s
   * - detailed routing
     - 0 violations, 727,133 um of wire, 939,155 vias
     - 2058 s
   * - final views
     - extracted at SS: setup WNS +69.5 ps on the register paths that the flow's report lists; GDS
       148 MB with 0 missing cells (the SRAMs are empty, as the kit ships them)
     - 124 s

The setup misses at global routing are the clock-gate enables of S8, which repair cannot reach. The
flow's own final report reads only register-to-register groups at SS, so the sign-off run is the
measure (``runs/signoff.rst``).

The rule report on S9's routed database passes padding, the reserved tracks, pin sides and layers and
the SLVT share (6.8%), and fails rule 1:

.. code-block:: text

   NOTE clock_layers: 2265 clock nets, 1085 above the leaf level, 22231 pin-access shapes below M5
   NOTE clock_layers: shapes outside pin access by layer M4 5401 M3 3080 M2 905, longest 44.883 um on clksram_0_trunk
   FAIL clock_layers: 9386 shapes below M5 and 0 unrouted nets among 1085 clock nets above the leaf level

Global routing keeps the tree's nets on M5 and M6, but the detailed router leaves the guides near the
pins, where it steps down to the buffers' M1 pins, and on some nets for tens of microns. The router has
no layer range per net. Routing the tree first on M5 and M6 alone, with the other nets held, and then
the rest, is the next step. The scan shift simulation passes on S9's final netlist: both chains of
8,124 flip-flops return the pattern after 8,124 cycles.

The routed slice's picture, ``images/mie_slice_route.png``, now shows run S19 (``signoff.rst``).
