Layout checks
=============

The rule report, the cell figures and the flat timing with skew are the project's own layout checks.
They cover the targets that the sign-off command does not measure: the three manufacturability rules,
the south pin order, the SLVT share and the skew limits, and timing across the hierarchy. No routed
database or sign-off netlist exists yet, so this record gives what the scripts print on the placed and
clock-tree databases, on one development database with a routed clock tree, and on planted faults.

Rule report
-----------

``scripts/rule_report LEVEL ODB [SLICE_ODB]`` reads one level's routed database. It writes the report
next to the database (``NAME.rules.txt``), every offending shape in ``NAME.rules_detail.txt``, and
exits non-zero when an item fails. The top's report also reads the slice's routed database, by default
``build/mie_slice/final.odb``. The procedures common to the report and ``scripts/check_floorplan``
are in ``scripts/layout_common.tcl``.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - How it is judged
   * - ``routed``
     - every connected signal net has a wire
     - A placed database fails here, since the other items would have nothing to judge.
   * - ``clock_layers``
     - rule 1
     - Clock nets are followed from the clock ports through buffers, inverters and clock gates. A net
       that drives a register, SRAM or hardened block clock pin, or any other cell, is a leaf. Every
       other clock net may have shapes on M1 to M4 only inside the bounding box of a cell or port pin
       on the net (pin access). Shapes are wire segments, via landings and the router's patches, read
       with ``dbWireDecoder``.
   * - ``padding``
     - rule 2
     - The neighbour test of ``check_floorplan``. Filler cells are passed over, so only filler may
       stand in a padded cell's free site. Taps and decaps may not.
   * - ``reserved_tracks``
     - rule 3
     - Every signal wire, supply wire, via and block pin on M6 and M7 is tested against the reserved
       centre lines (0.016 um plus multiples of 0.256 um from the die origin). A shape fails when it
       overlaps the width of a wire on such a line.
   * - ``south_pin_order``
     - pin order as written (top)
     - The south-edge pins in x order must equal ``flow/mie_top.south_pins`` exactly.
   * - ``pin_sides``, ``pin_layers``
     - pin placement (slice)
     - The checks of ``check_floorplan``.
   * - ``slvt/LEVEL``, ``slvt/block``
     - at most 25% SLVT
     - Cells with the ``_SL`` suffix over all standard cells. The block figure adds the top's cells and
       the slice's cells once for each slice instance.

Standard cells exclude taps, filler and decaps (LEF classes CORE WELLTAP and CORE SPACER). The report
also prints the cell count and the utilization, which is their area over the core area less macros,
taps excluded.

We count a clock gate as a tree cell, so a net that drives only clock gates and buffers is above the
leaf level and must keep to M5 and up (44 nets of the slice reach clock gates). Whether the global
router counts a clock gate's clock pin as a register clock pin, and so routes such a net as a leaf, was
not checked.

At the top the slices' shapes are read from the slice's own routed database and moved to each
instance's origin. The slice's LEF abstract covers the whole of M6 with one obstruction, which says
nothing about the tracks. The report refuses a slice database whose size differs from the abstract's,
and a slice instance that is not placed R0. No kit cell or SRAM draws on M6 or M7. A master that did
would fail the item, because its shapes are not read.

Flat timing
-----------

``scripts/flat_timing [-s SLICE_OUT] [-t TOP_OUT] [-o REPORTS] [-j JOBS]`` reads
``layout/final.v`` and ``parasitics/CORNER.spef`` of each level, by default from
``build/signoff/mie_slice`` and ``build/signoff/mie_top``, where the sign-off command writes them. It
stops before any session when one of these files is missing. One ``sta`` session runs for each mode
(func, shift) and corner (SS, FF, TT). A session:

- reads the kit's Liberty for its corner and the SRAMs' Liberty, but no view of the slice
- reads both netlists, links ``mie_top`` and checks that it holds four instances of ``mie_slice``
  (``u_slice0`` to ``u_slice3``) and that every leaf cell is bound to Liberty
- reads the top's SPEF, and the slice's SPEF once for each instance with ``-path``
- sets ``clock_tree_built``, reads ``constraints/mie_top.MODE.sdc`` and propagates the clocks
- reads the SPEF again, because the SDC's ``set_load`` comes after the first read
- fails when a driver with a load has no parasitics (drivers of dangling nets have none)
- reports setup and hold WNS and TNS and fails on negative slack
- reports the skew

The latency of a register is the arrival of its active clock edge at its clock pin, less the edge's
time at the clock source. The spread of a group is the largest latency less the smallest, taken over
late and over early arrivals, and the larger of the two is judged. The groups are the clk_core
registers of each slice instance (limit 80 ps) and all registers of each clock in the block, top and
slices together (limit 100 ps). SRAM clock pins are listed apart and not judged. A register whose clock
pin sees no edge of its clock fails the group, because its latency cannot be measured.

The SDC finds the port budgets' reference register by the mean arrival over the registers it sees.
In the flat session that mean covers the slices' registers and the SRAMs too, since ``sta`` has no
database to tell macros apart, so the reference register can differ from the one of the top's own
run.

The summary goes to ``REPORTS/flat_timing.txt``, and each session leaves its report, its worst paths
and its annotation list beside it. A session of the whole block took 8 to 9 minutes and 8 GB, so the
default is one session at a time. ``-m`` and ``-c`` narrow the modes and corners for development, and
the summary's last line names what was run.

Until the sign-off command has written its files, ``scripts/flat_timing_inputs.tcl`` writes a netlist
and estimated parasitics of one database into a folder of the same layout.

Results
-------

No level has been routed by the flow, so every report below fails ``routed``. The databases were
copies taken under ``build/layoutchk/``: the slice's clock-tree database (``6_cts.odb``) and the top's
placed database (``5_place.odb`` of run T4). The top's report read the slice's placed database, from
which the abstract of that run was written.

.. list-table::
   :header-rows: 1

   * - Item
     - ``mie_slice`` 6_cts
     - ``mie_top`` 5_place
   * - ``routed``
     - FAIL, no wires
     - FAIL, no wires
   * - ``clock_layers``
     - FAIL, 1,283 nets above the leaf level unrouted
     - FAIL, no clock tree
   * - ``padding``
     - PASS
     - PASS
   * - ``reserved_tracks``
     - PASS, 10,114 M6 shapes
     - PASS, 129,647 M6 and 87,787 M7 shapes with the slices
   * - ``south_pin_order``
     -
     - FAIL, position 512 holds ``dn_req_addr[0]``, the file gives ``up_req_addr[0]``
   * - pins
     - PASS
     -
   * - standard cells
     - 68,967
     - 80,754, block 347,178
   * - utilization
     - 49.9%
     - 31.6%
   * - SLVT
     - 9.9%, PASS
     - 5.0%, PASS, and block 9.0%, PASS

The placed top keeps the control pins of the south edge in name order (``flow/floorplan_mie_top.tcl``),
while the pin order file groups them field by field, request beside response, so the two part at the
first address bit. The floorplan has to place the pins from the file.

Clock layers on a routed tree
-----------------------------

To try rule 1 on real router output, we routed the slice's clock tree alone. The copy of
``6_cts.odb`` kept the 2,473 clock nets and the cells on them, lost every other net and cell, and was
routed with the flow's layer settings (``set_routing_layers -signal M2-M6 -clock M5-M6``) by
``global_route`` and two iterations of ``detailed_route``, which left 6,113 violations. The report then
gave:

.. code-block:: text

   PASS routed
   NOTE clock_layers: 2473 clock nets, 1283 above the leaf level, 23679 pin-access shapes below M5
   NOTE clock_layers: shapes outside pin access by layer M4 5029 M2 1196 M3 3177, longest 26.385 um on clknet_1_0__leaf_u_commit_buffer.g_line\[2\].u_line.g_half\[1\].u_gate.gated_clk
   FAIL clock_layers: 9402 shapes below M5 and 0 unrouted nets among 1283 clock nets above the leaf level, first clk M4 segment (61.872 6.288) (62.229 6.312)
   PASS reserved_tracks

1,275 of the 1,283 nets above the leaf level have shapes below M5 outside their cells. Most are short:
3,151 of the 3,831 wire segments are under 0.5 um, jogs next to a pin that leave the cell's outline, or
wires between abutting cells of the delay chains. 60 nets have a segment of 2 um or more on M3 or M4,
which is routing, not pin access. The layer range of ``set_routing_layers -clock`` therefore does not
keep the trunk above M4 on its own, and the routing stage needs a further measure (per-net layer
ranges or guides) before the rule report can pass. Of the 1,283 nets, 1,239 drive only buffers, 29 only
clock gates and 15 both.

Faults
------

``scripts/rule_report_fault LEVEL ODB FAULT FOLDER [SLICE_ODB]`` plants one fault of
``scripts/rule_report_faults.tcl`` in a copy under ``FOLDER``. It requires the item to pass on the
clean database and the report to fail on that item in the copy. ``scripts/flat_timing_faults FOLDER
[-s SLICE_OUT] [-t TOP_OUT]`` does the same for the flat timing, in the func mode at FF.

.. list-table::
   :header-rows: 1

   * - Fault
     - Database
     - Result
   * - ``routed``: one clock net's wire removed
     - clock-routed slice
     - caught, 1 of 2473 nets without a wire
   * - ``clock_layers``: a 12 um M3 wire added to a net above the leaf level
     - clock-routed slice
     - the item fails on the clean copy already, so the count rose from 9,402 to 9,403 and the
       detail file lists the planted segment
   * - ``padding``: a cell moved against a majority cell
     - slice 6_cts
     - caught, ``_061155_ and _059753_``
   * - ``reserved_tracks``: an M6 wire on the reserved line at y = 10.256 um
     - slice 6_cts and clock-routed slice
     - caught, 1 shape on a reserved track
   * - ``pin_sides``: ``in_valid`` moved to the north edge
     - slice 6_cts
     - caught
   * - ``slvt/mie_slice``: every second LVT or RVT cell swapped to SLVT
     - slice 6_cts
     - caught, 54.9% of 68,967 cells
   * - ``slvt/block``: the top read with that slice
     - top 5_place
     - caught, 43.6% of 356,622 cells
   * - ``south_pin_order``: ``up_req_data[0]`` and ``dn_rsp_data[0]`` swapped
     - top 5_place, against an order file written from the same copy
     - caught, position 0 holds ``dn_rsp_data[0]``
   * - ``missing_spef``, ``missing_netlist``
     - flat timing inputs
     - caught, ``FAIL inputs`` and no session started
   * - ``slow_clock_leaf``: one leaf clock net's resistance times 10,000 in the slice's SPEF
     - flat timing, func at FF
     - caught on ``clknet_3_1_0__059749_`` (19 registers): the u_slice0 skew went from 47.7 ps
       (pass) to 24,994 ps, and hold WNS from -16,386 to -25,329 ps

Because the committed pin order does not match the placed top, the ``south_pin_order`` fault was shown
against an order file written from the placed copy itself (``SOUTH_PINS`` set in the environment).

Flat timing on development inputs
---------------------------------

The inputs were the slice's clock-tree netlist and the top's placed netlist, both with parasitics
estimated from placement (``scripts/flat_timing_inputs.tcl``). The top has no clock tree yet, so
clk_core reaches about 19,000 top registers and the four slice pins through one net, and every latency
and slack of the top is meaningless. The runs only show that the sessions link, annotate and measure.

All six sessions linked the four slices, bound every cell and found parasitics on every loaded driver
(9,677 drivers of dangling nets have none). Six sessions took 19 minutes at two at a time.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Skew in the slices (ps)
     - clk_core skew, block (ps)
   * - func SS
     - -24,984
     - -24,390
     - 78.6, 104.1, 121.4, 123.5
     - 24,048
   * - func FF
     - -17,227
     - -16,386
     - 47.7, 52.0, 55.0, 55.4
     - 15,577
   * - func TT
     - -20,926
     - -20,806
     - 68.3, 105.9, 130.6, 133.6
     - 20,039
   * - shift SS, FF, TT
     - -14,863, -13,416, -13,230
     - -14,857, -15,034, -13,676
     - 15,188 registers of each slice without a clock edge
     - 78,138 registers without a clock edge

The slice's own clock-tree report gives a spread of 52.9 ps at SS with an ideal clock at its pin. In
the flat run the spread grows from 48 ps to 134 ps along the top's unbuffered clock net, which reaches
the four slices' registers 7 to 22 ns after the clock edge at FF. These figures say nothing about the
design until the top has a tree.

Shift mode
----------

In the shift mode every clock gate's ``SE`` pin is held at 1 through ``scan_en``. OpenSTA then
disables the rising clock arc of the ASAP7 clock gate (``report_disabled_edges`` gives
``CLK GCLK constant SE=1``), so the registers behind clock gates see no rising clock edge. In the
slice alone with ``constraints/mie_slice.shift.sdc``, 15,188 of 16,251 register clock pins have no
arrival. Their shift paths are then not timed in that mode, and the flat run fails the shift-mode skew
groups for it. The constraints or the clock gate's timing view need a change before the shift mode can
be judged.

Not done
--------

- No report has run on a routed database of either level, and the flat timing has not run on the
  sign-off command's netlists and parasitics.
- The top has no clock tree. The clock tree stage, as it stood during this work, stopped with CTS-0065
  on the copy of the placed top, so the top's clock layers and the block skew were not measured on a
  real tree.
- The clock-routed slice is a development database. Its router violations were not cleared, and its
  figures of cells, utilization and padding are those of the reduced copy.
- The ``clock_layers`` fault could not be shown against a clean pass, since no database passes that
  item yet.
- The top's clock ports are on M4 (west edge). Their wire inside the pin counts as pin access, and any
  M4 wire beyond it fails rule 1.
