Slice timing at placement (S4, S5)
==================================

Both runs use the same copy of the flow scripts and the 2:1 outline, so they differ only in the RTL.

.. list-table::
   :header-rows: 1

   * - Placed, SS
     - S4 (82d7902)
     - S5 (820498a)
   * - WNS
     - -87.4 ps
     - +16.4 ps
   * - TNS
     - -14.6 ns
     - 0
   * - worst path
     - ``head`` to the data SRAM write data, ``head`` to ``dn_data``
     - ``dn_valid`` to ``dn_data``
   * - standard cells
     - 62,653
     - 66,496
   * - cell area
     - 10,687 um2
     - 11,146 um2
   * - SLVT
     - 14.0%
     - 10.2%

Changes
-------

- The commit buffer's shared read port became a MAC port and a downstream port. The MAC port's select
  is a one-hot register. The downstream port serves write bursts, then write starts, then fill installs,
  from registered one-hot vectors through a few gates.
- The head pointer has a one-hot copy, and the commit request is built per entry and picked by it.
- A fill install reads a half line into a 256-bit install buffer and writes the SRAM from it a cycle
  later, so the read port no longer reaches the SRAM write data.
- The response and event queues prepare both next states, so the late ready only selects one.

After the change all twelve top-level runs pass with ``lines_per_kcycle`` 285.8, status latency 56 and
data latency 7.

What is left
------------

The margin is 16 ps before the clock tree and routing. The worst paths are now the downstream port's
select fanning out to about 512 loads. A fully registered downstream select is the next step if routing
takes the margin.

Repeat runs
-----------

The two CI trial runs placed the same netlist with the same scripts on four threads (S6 and S7) and
gave +20.2 ps and +9.9 ps, with 66,581 and 66,637 cells. Global placement with repair is not exactly
repeatable here, so the margin should be read as about 10 ps.
