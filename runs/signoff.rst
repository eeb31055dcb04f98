Sign-off runs
=============

The first whole sign-off run of ``mie_slice`` read run S9's GDS, database, netlists and views:
``signoff run signoff/mie_slice.toml -D build=build/r2 -j 8``, 28 minutes. The top has not had a
whole run, since it has no routed database (``top_route.rst``).

Verdict on the slice: SIGNOFF FAIL. Sixteen checks failed only because their rows in
``signoff/pending`` had nothing left to judge, and those rows are gone: equiv, crossings, placement,
macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc, constrained and
exceptions all pass. Lock, size, design, bench, coverage and mutants pass. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - gatesim
     - 0 of 24 runs pass
     - On the synthesized and on the final netlist, from every start, the first signed write carries a
       MAC that no counter near the expected one gives (``test=workload`` at 657 ns). The RTL passes the
       same runs.
   * - rtl
     - 3 of 6
     - The RTL check finds dn_tag[2:0], 1,755 registers and 276 SRAM inputs of the netlist different
       from the RTL. Fourteen registers differ in their own next state: the commit buffer's install
       index and installed flags, and the leaf cache's install row slot and install-from-zero flag.
       Synthesis does not reproduce the RTL there. Every differing register and output is fed by
       ``to_index`` of a one-hot vector in the commit buffer (the install entry, the downstream choice),
       which points there first. A 32-bit adder and a 7-bit subtractor through the flow's adder map
       were proved equal to their RTL, so the carry map is not the cause.
   * - slack
     - setup -65 ps at SS, hold -12.7 ps at FF
     - 314 of 32,910 endpoints miss setup at SS (TNS -6.5 ns), worst dn_valid to dn_data. Hold misses
       on 29 endpoints at FF and 7 at TT, from rsp_ready into the commit buffer's response queue.
   * - clocks
     - 8 of 10
     - Clock-pin slew at TT is 75.7 ps against 60 on 32 of 16,248 pins, the commit buffer's line
       registers. Skew is 51.5 ps and port skew 26.0 ps.
   * - electrical
     - 6 of 13
     - Slew is over the limit on 336 to 380 pins, worst 1.6 ns into ``u_leaf_cache.t_hold_settled``.
       Six ports reach logic with no buffer (dn_ready, event_ready, in_valid, rsp_ready, slice_id[0]
       and one more): the flow inserts no port buffers.
   * - structure
     - 6 of 7
     - Six tag outputs are constant by design (a downstream tag's top bit and bit 4, a node tag's bits
       7 to 4). They are now listed under ``[[allow]]`` with the reason.

Figures from the run:

.. code-block:: text

   setup_slack_func_SS_ns -0.065023   setup_slack_func_FF_ns 0.124913   setup_slack_shift_SS_ns 5.548642
   hold_slack_func_FF_ns -0.012685    hold_slack_func_TT_ns -0.009877   hold_slack_func_SS_ns 0.001927
   clock_latency_ns 0.551346          clock_skew_ns 0.051488            clock_slew_ps 75.744
   power_mw 36.87                     ir_drop_pct 0.515                 drc_violations 0 (25448 stock markers)
   router_violations 0                wire_length_um 727133             vias 939155
   placed_cells 82441                 utilisation_pct 61.99             die 117.072 x 231.120 um
   lines_percent 98.87                branches_percent 98.64            mutants_percent 93.3 (control 85.0)

The gate-level failure comes first: the netlist that was placed, routed and timed is not the RTL that
the bench passes. The next step is to simulate the synthesized commit buffer and MAC unit alone
against their RTL and find the register that departs first. Until then every later figure of the slice
describes a netlist that does not do what the RTL does. The second whole run, on the same files with the six constant tag outputs listed and the pending rows
brought up to date, was made with ``--record`` (``runs/signoff.csv``, 28 minutes on 10 cores):

.. code-block:: text

   SIGNOFF OPEN mie_slice (not signed off): 22 passed; open: gatesim, rtl, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run S10
-------

``signoff run signoff/mie_slice.toml -D build=build/r3 -j 3``, 57 minutes, on S10's GDS, database,
netlists and views (``slice_closure.rst``). SIGNOFF FAIL, 21 checks passed. What changed against S9:

.. list-table::
   :header-rows: 1

   * - Check
     - S9
     - S10
   * - gatesim
     - 0 of 24 runs pass
     - all 24 runs pass on both netlists; the check failed only on its pending row
   * - rtl
     - 14 registers differ in their next state
     - every compare point equal; the check failed only on its pending row
   * - slack
     - setup -65 ps (314 endpoints), hold -12.7 ps
     - setup -57.5 ps at SS (270 endpoints, TNS -3.47 ns), worst from the commit buffer's
       downstream choice into dn_data; output setup -22.4 ps on dn_data[113]; hold -8.5 ps at FF
       (14 endpoints), rsp_ready into the response queue
   * - clocks
     - TT clock-pin slew 75.7 ps on 32 pins
     - 67.0 ps on 2 pins; the sign-off command's skew figure is 102 ps (one early leaf group)
   * - electrical
     - 380 pins over the slew limit, worst 1.6 ns; six ports without a buffer
     - 52 pins over at SS, worst 375 ps; every port buffered
   * - sdc
     - pass
     - fails on the ready inputs' new budget of 450 ps outside, which the sign-off configuration's
       port entry did not yet allow (it does now)
   * - record
     - no earlier record
     - cell area 11,996 um2 and wire length 792,760 um differ from S9's recorded figures

Cell area fell from 13,040 to 11,996 um2 and the hold delay cells from 12,887 to 2,603. IR drop is
0.515%, DRC 0 judged markers, LVS passes. S10 is not recorded in ``signoff.csv``; run S11 is the
slice's deciding run.

Run S11
-------

``signoff run signoff/mie_slice.toml -D build=build/r5 -j 6 --record``, 35 minutes, on S11's GDS,
database, netlists and views; its figures are in ``signoff.csv``. SIGNOFF FAIL, 21 checks passed.

- Passing now: gatesim (24 of 24 runs on both netlists), rtl, sdc (with the ready inputs' budget in
  the configuration), clocks (clock-pin slew 54.6 ps at TT, skew 79.9 ps, port skew 24.5 ps; the
  check failed only on its pending row, which is gone), equiv, crossings, coverage (98.87% of lines,
  98.64% of branches), mutants (28 of 30, 17 of 20 in control), power (37.1 mW), IR drop (0.515%),
  corners, parasitics, constrained, exceptions, structure, macros, grid, placement, bench.
- slack: setup -37.3 ps at SS on 39 endpoints (TNS -0.43 ns), hold -5.8 ps at FF on 4 endpoints.
- electrical: 56 pins over the slew limit at SS, worst 433 ps.
- routing, drc, lvs: the ECO round wrote its database after its closing extraction, which drops the
  router's patches ("no wire has a patch"). The database, the DEF and the GDS lost them: 17,996
  Min_Area findings on M2 and corner-spacing findings on M2 to M6 in the routing check, 16,800
  findings in DRC, and 8 M2 jogs of the database that the GDS does not have. The round now writes
  its database first (47edfb1); run S12 has that fix and was still running when this was written.

Run S12
-------

``signoff run signoff/mie_slice.toml -D build=build/r6 -j 8``, 31 minutes, not recorded. SIGNOFF
FAIL, 22 checks passed. Routing, DRC (0 judged findings) and LVS pass: they fail only on S11's
pending rows. Clocks pass with 55.1 ps of skew and 48.1 ps of clock-pin slew at TT; gatesim, rtl,
sdc, coverage, mutants, IR drop (0.515%) and power (37.1 mW) pass. Open: setup -182.7 ps at SS on 74
endpoints (worst in_valid into its port register) and hold -3.5 ps at FF on 13; 18 pins over the
slew limit at SS. S11 stays the recorded run, since its setup is far better; the next run combines
S12's tree and ECO fixes with S11's global routing.

Run S13
-------

``signoff run signoff/mie_slice.toml -D build=build/r7 -j 8``, 32 minutes. SIGNOFF FAIL, 21 checks
passed. Routing, DRC and LVS pass and fail only on S11's pending rows (0 router violations, no wire
of the database missing from the GDS, no open or short). Hold passes at every corner (+5.4 ps at
FF). Clocks pass with 58.6 ps of clock-pin slew at TT and 22.9 ps of port skew at SS. Gatesim
(24 of 24), rtl, equiv, coverage (98.87% and 98.64%), mutants (28 of 30, 17 of 20), IR drop
(0.515%) and power (37.2 mW) pass. Open: setup -62.8 ps at SS on 112 endpoints (TNS -2.05 ns),
worst ``dn_valid`` into ``dn_data[71]``, and 13 pins over the slew limit, worst 427 ps on the same
path's select net. The lock check did not run, since the run started outside the project's usual
folder, and the record check failed on S11's recorded setup slack.

Run S14
-------

``signoff run signoff/mie_slice.toml -D build=build/r10 -j 8 --record``, 32 minutes, on S14's GDS,
database, netlists and views after its one ECO round; its figures are in ``signoff.csv``. SIGNOFF
FAIL, 25 checks passed. Electrical passes (no pin over the slew or capacitance limit at any corner)
and fails only on S11's pending row. Routing, DRC, LVS, clocks (clock-pin slew 57.1 ps at TT, skew
58.4 ps, port skew 24.2 ps), gatesim (24 of 24), rtl, equiv, coverage, mutants, IR drop (0.515%)
and power (37.1 mW) pass. Open: setup -5.5 ps at SS on one endpoint (``mc_restart_q`` into
``dn_data[48]``) and hold -5.9 ps at FF and -1.1 ps at TT on one scan link (``alloc_up_tag[2]``
into ``copy_request_slot``).

Run S15
-------

``signoff run signoff/mie_slice.toml -D build=build/r13 -j 10 --record``, 31 minutes, on S15's GDS,
database, netlists and views; its figures are in ``signoff.csv``. SIGNOFF PASS, 27 checks passed,
none failed or open. Setup +5.7 ps at SS and hold +4.3 ps at FF, clock-pin slew 57.7 ps at TT, skew
58.5 ps, port skew 24.4 ps, no pin over the slew or capacitance limit, 0 DRC findings beyond a stock
block's classes, LVS, routing, gatesim (24 of 24), rtl, equiv, coverage (98.87% and 98.64%),
mutants (28 of 30, 17 of 20), IR drop (0.515%) and power (37.2 mW).

S15 was built stage by stage: S12's tree (flow c25b9db), global routing and detailed routing of S14
(d0f7a7f), S14's ECO round (5bdf65c) and the second round (d5d8e8f), the two ECO rounds run by the
stage's own commands outside make. ``make signoff`` from a clean checkout has not rebuilt it.


Run S16: the slice from a clean checkout
----------------------------------------

S16 is the slice as ``make signoff`` builds it from a clean clone of 7499a2b, with 4 threads and 8
for detailed routing: 1_synth 94 s, placement 775 s, tree 145 s, global routing 685 s, detailed
routing 1508 s, the first ECO round 1897 s. The top's build was stopped after the slice's views, and
the slice's run was started by hand: ``signoff run signoff/mie_slice.toml -D build=build -j 4`` in
the clone, 32 minutes. SIGNOFF FAIL, 20 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equiv, rtl
     - 4 registers' next states differ from the synthesized netlist and the RTL: ``dn_data[29]``,
       ``install_buffer[157]`` and ``head[157]`` and ``tail[157]`` of the MAC's first message
   * - gatesim
     - 13 of 24; the final netlist fails all twelve runs, with a downstream write whose data is not
       the expected one (``test=workload`` at 851 ns)
   * - power, ir
     - error, since the workload run fails on the final netlist
   * - slack
     - setup -23.9 ps at SS, ``mc_restart_q`` to ``dn_data[112]``, 10 endpoints, -127.3 ps in all
   * - electrical
     - 3 pins over the slew limit at SS, the worst ``clkbuf_0_u_leaf_cache.u_line.clk_line/A`` at
       342.2 ps against 320 ps
   * - record
     - the figures differ from S15's

The functional fault is the tree stage's scan restitch. Placement's repair had put a wire buffer
(``wire9771``) on the QN net of chain 0's last flip-flop, ``line[413]`` of commit buffer line 4, and
that buffer fed both the flip-flop's logic and the way to ``scan_out[0]``. The restitch moved the
last buffer before the flip-flop to the chain's new last flip-flop, and the logic went with it: in
S16's tree database the commit buffer's two loads of ``line[413]`` hang on ``third_half[5]`` of the
first G unit. S15 had no shared buffer at either chain's tail, so it kept its function. The restitch
now moves only buffers that serve ``scan_out`` alone (611b5e8). On the placement of S16 the chain's
tail becomes ``wire9770``, the buffer after the shared one. The top's T30 has no shared buffer at
any tail.

The slack and slew misses are those of this build's placement and routing, which differ from the
stage-by-stage build of S15. They have not been worked on. The slice has not been rebuilt with the
restitch fix.

Run S17: the slice from a clean checkout, with the restitch fix
--------------------------------------------------------------

S17 is S16's clean clone brought to f7d250a, which holds the restitch fix, and built on by ``make``:
the tree stage and every later one ran again (6_cts 206 s, global routing 1,135 s, detailed routing
1,966 s, the two ECO rounds 3,036 and 2,463 s, final 128 s, GDS 19 s, the three views 310 s; 4
threads, 8 for detailed routing). The sign-off run was started by hand in the clone:
``signoff run signoff/mie_slice.toml -D build=build -j 6``, 40 minutes. SIGNOFF FAIL, 25 checks
passed, among them equiv, rtl, gatesim (24 of 24), lvs, drc, routing, electrical, ir and power, so the
restitch fix holds on a full build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -17.3 ps at SS, ``mc_restart_q`` to ``dn_data[78]``, 7 endpoints, -54.8 ps in all;
       hold -3.9 ps at SS (not at FF), ``c_max[4]`` into the scan input of ``line[260]`` of the leaf
       cache, 2 endpoints, -5.6 ps in all, in both modes
   * - clocks
     - clock-pin slew 60.184 ps at TT against 60 on one pin, ``line[232]`` of commit buffer line 10
       (71.6 ps at SS, 55.3 ps at FF)
   * - record
     - bench figures recorded with S15 differ from today's bench (cold data latency 7 against 6, cold
       request to status 495 against 476, random lines 219 against 223.8 per kcycle), and the setup
       slack from S15's

The ECO stage's own reports show how the setup miss stays. Its first round found -29.3 ps on the
routed extraction, repaired to +10.95 ps on its estimate (margin 10 ps), and read -17.0 ps after
routing again; the second round repaired 15 cells to +10.6 ps and read -17.3 ps. The worst path runs
from ``mc_restart_q`` through the select nets of the downstream data multiplexer, one of them with 28
loads, whose wires change with each routing. Its launch clock is 82 ps later than its capture clock.
Hold mending works at FF only, and S17's two hold misses are at SS. The ECO stage now repairs setup
to 30 ps above zero, mends hold at FF and then at SS, and takes each clock leaf driver whose
flip-flop pins pass 65 ps of slew at SS one drive up (four such leaves in S17).

S18 is the same clone at 3e11c1e, built on by ``make`` from global routing, whose key the hold mending's
change moved (global routing 1,006 s, detailed routing 2,719 s, the ECO rounds 3,008 and 2,798 s; the
runs were niced beside the top's ECO round). Global and detailed routing came out as S17's (-29.3 ps
routed). The ECO stage's own extractions read:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (SS setup / FF hold)
     - Changes
     - After (SS setup / FF hold)
   * - 1
     - -29.3 ps, 15 endpoints / -20.4 ps, 219 endpoints
     - 3 clock leaf drivers upsized, 278 delay cells at FF and 2 at SS, 418 cells changed
     - -8.9 ps, 2 endpoints / -0.37 ps, 2 endpoints
   * - 2
     - -8.9 ps / -0.37 ps
     - 2 delay cells at FF and 1 at SS, 28 cells changed
     - -29.9 ps, 10 endpoints, -107.3 ps in all / +0.70 ps

No clock leaf passed 65 ps at SS after the first round, and hold met at FF after the second. The
second round's routing undid its repair and more: each round removes every wire and routes the whole
slice again on the kept guides, and its setup moved by +20.4 and then -21.0 ps for a repair of a few
cells. The sign-off run of S18 (``signoff run signoff/mie_slice.toml -D build=build -j 12`` in the
clone, 31 minutes) gives SIGNOFF FAIL with 26 checks passed: clocks now pass (the clock-pin slew
included) and so does hold in every mode and corner, and only slack (setup -29.9 ps at SS,
``mc_restart_q`` to ``install_buffer[106]`` of the leaf cache, 10 endpoints, -107.3 ps in all) and
the record (the bench figures recorded with S15) fail. A round that keeps the wires of the nets that repair did
not touch would not have this spread, but S11's attempt at it left four million violations in the
router's first pass (``flow/8_eco.tcl``).

Run S19: the slice built by make, with the threshold trim
--------------------------------------------------------

S19 is S18's clone brought to adcfb1b, which adds the threshold trim (``flow/8_trim.tcl``) between the
ECO rounds and the final stage, and built on by ``make final-mie_slice abstract-mie_slice``: only the
trim (choose 313 s, apply 6 s), final (116 s), GDS (16 s) and the three views (423 s) ran, and make
found every earlier stage's key equal to adcfb1b's content. The trim read S18's second ECO database:

.. list-table::
   :header-rows: 1

   * - Step
     - SS setup
     - Hold (FF, TT, SS)
   * - routed (S18's ``8_eco``)
     - -29.9 ps, 10 endpoints, -107.3 ps in all
     - +0.70, +7.79, +2.48 ps
   * - one pass: 13 paths under 5 ps, 36 cells swapped (27 to L, 9 to SL), none taken back for hold
     - +7.8 ps, no endpoint under zero
     - +0.70, +7.79, +2.48 ps

The swapped cells are the OA22, OA211, AO32 and AND5 gates and repair buffers of the paths from
``mc_restart_q`` into the downstream data and the leaf cache's install buffer; SL cells stay at 9.13%
of the slice's cells. The trim keeps every wire, so its extraction is the final one.

``signoff run signoff/mie_slice.toml -D build=build -j 5 --record --out build/so_s19`` in the clone,
53 minutes beside the top's run: SIGNOFF PASS, 27 checks passed, none failed or open. Setup +7.8 ps at
SS and hold +2.5 ps, power 37.4 mW, wire 790,396 um, clock-pin slew 53.3 ps at TT, port skew 26.7 ps at SS, IR drop 0.515%,
no DRC finding beyond a stock block's classes; slack (36 of 36), clocks, electrical, drc,
lvs, routing, ir, gatesim (24 of 24), equiv, rtl, coverage and mutants pass. Its figures replace
S15's in ``signoff.csv``. S19 is the first slice that ``make`` built in a clean clone and that passes;
its stages ran at 7499a2b (synthesis to placement), f7d250a (tree), 3e11c1e (global routing to the
ECO rounds) and adcfb1b, and at adcfb1b make rebuilds none of them.


Run T30: the first sign-off run of the top
------------------------------------------

T30 is the first top with a routed database, a final netlist and a GDS (``top_route.rst``). Its
sign-off run read T30's final database and netlists with S15's slice views and GDS, from a build
folder that links both: ``signoff run signoff/mie_top.toml -D build=build/h30 -j 8``. The run stopped
after 67 minutes, at the IR drop check, when the disk filled, so the remaining checks were run again
on their own (``--only``, each with its own ``--out``), together with crossings, rtl and lvs after the
configuration fixes below and drc and lvs on the corrected GDS.

Fixes that the run called for:

- The top's GDS had lost every standard cell placed in the slices. The stream copied the slice's
  shapes by a cell mapping, which leaves out the instances of cells that the layout already holds
  (lvs: ``mie_slice is not drawn as in its library``). The stream now reads the slice's GDS with
  existing cells skipped and points the slices' instances at it (7274640). In the new GDS the slice
  cell holds 1,474,319 instances of 203 cells, as in S15's own GDS.
- The crossings named the Gray pointers by their registers inside the pointer modules, but the
  netlist names them by the nets they drive in the crossing, and synthesis merges each Gray code's top
  bit with its binary pointer's. The entry now names the netlist's registers (323cffb).
- The rtl check found registers that synthesis removes or ties: the node cache's downstream tag bit 7
  and event kind bit 1, which always load 1, the side band's node queue kind bit 1 behind them, and
  victim index bits that levels 2 and 3 never read. None is reset. They are listed under
  ``[[retimed]]`` with that reason (323cffb), and rtl then passes.
- The slice's layout is judged by S15's sign-off report (``report`` under the slice's macro entry).

.. list-table::
   :header-rows: 1

   * - Check
     - Result on T30
   * - lock, design, bench, coverage, mutants
     - pass; mutants 28 of 30 and 15 of 20 drawn on the final RTL, survivors as in ``mutants.rst``
   * - gatesim
     - pass, all runs on the synthesized and final netlists
   * - equiv, rtl, structure, crossings
     - pass (rtl and crossings after the configuration fixes)
   * - placement, grid, power, parasitics, corners
     - pass
   * - size
     - open: 77,082 cells, buffers and ties aside, against 39,000
   * - slack
     - open: setup -164.2 ps at SS (``port_zero`` into the node cache's data SRAM), 1,000 of 48,220
       endpoints, -45.7 ns in all; output setup -38.4 ps on 27 of 619 (``up_rsp_data[127]``); hold
       -65.9 ps at FF (``node_rsp_mac[17]`` into the node cache's response register), 731 endpoints,
       -8.3 ns in all, and -68.8 ps at SS
   * - electrical
     - open: 367 pins over the slew limit at SS, 77 at FF, 33 at TT. The worst is the ``test_mode``
       net (3.64 ns at its port buffer), a 627 um net from the port to the four slices that no
       repair buffered, since the mode holds it by case analysis; one pin 0.1 fF over its
       capacitance limit in shift
   * - ir
     - open: 3.89% drop on VDD (limit 2%), 27.2 mV at a request-store register file at the strip's
       south edge
   * - lvs, routing
     - pass, on the corrected GDS (``--only drc,lvs,routing``, 63 minutes)
   * - drc
     - open: 1,765 faults of V7 spacing (45 nm) in the 408 of 2,040 windows that the deck ran on,
       all in the grid's M7 to M8 via arrays, which need a wider cut pitch; 178,092 markers of 15
       rules that stock blocks break too are not judged
   * - sdc, constrained, exceptions, macros
     - pass (``--only``, 73 minutes with clocks)
   * - clocks
     - open: clock-pin slew 258.9 ps at TT against 60 ps on 888 of 22,713 register clock pins;
       port-register skew of clk_mc 146.0 ps at SS against 62.5 ps on 348 of 953 registers, and of
       clk_core 54.7 ps at FF against 50 ps on one

The project's own checks on T30's final database and netlist, with S15's slices:

- Scan shift (``scripts/scan_shift``): all ten chains return their pattern, chains 0 to 7 of
  8,115 flip-flops each in the slices, chain 8 of 21,697 and chain 9 of 1,016 at the top, and all
  87,633 scan flip-flops lie on the chains.
- Rule report (``scripts/rule_report mie_top``): rule 1 fails (``top_route.rst``), the rest pass.
- Flat timing (``scripts/flat_timing -c "SS FF"``, both netlists and their parasitics in one session
  per mode and corner; the sign-off run extracts no TT parasitics for the top). It fails:

  .. list-table::
     :header-rows: 1

     * - Mode and corner
       - Setup
       - Hold
       - Block skew, clk_core
       - Block skew, clk_mc
     * - func, SS
       - -529.9 ps, -128.0 ns
       - -95.4 ps, -27.7 ns
       - 172.9 ps
       - 242.9 ps
     * - func, FF
       - -55.7 ps
       - -65.9 ps, -14.5 ns
       - 133.0 ps
       - 184.0 ps
     * - shift, SS
       - +1144.1 ps
       - -44.1 ps, -0.5 ns
       - not measured
       - not measured
     * - shift, FF
       - +1458.8 ps
       - -45.1 ps, -1.2 ns
       - not measured
       - not measured

  Skew within each slice is at most 61.6 ps (limit 80). The worst setup path runs from the slice
  bus's ``bus_level[0]`` into slice 3's ``in_level_q[0]``, 1,246 ps of data path, where the
  sign-off command, timing the slices by their views, finds no path worse than -164.2 ps. In shift
  mode the skew items fail, since 80,218 register clock pins see no clk_core edge there: the mode
  holds the clock gates' test enable at 1, and the timer then passes no edge through the gate. The
  shift mode's hold figures leave those registers out for the same reason.

Run T32: the top's first whole sign-off run
-------------------------------------------

``signoff run signoff/mie_top.toml -D build=build/h32r -j 6 --record --out build/so_t32w``, 3 h 4 min
(11,028 s to the last check, beside the slice's S19 run and an ECO attempt), on T32 as routed
(``top_route.rst``, "Run T32"): its detailed routing's database through the final stage and GDS
without an ECO round, with S15's slices. This is the first sign-off run of the top that ran every
check; its figures are in ``signoff.csv``. SIGNOFF FAIL, 22 checks passed, among them bench, equiv,
rtl, gatesim (24 of 24), crossings, placement, grid, lvs, routing, macros, power (256.3 mW), sdc,
constrained, exceptions, corners, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc
     - no finding beyond a stock block's classes in the 408 of 2,040 windows that the deck ran on;
       the V7 faults of T30 are gone with the spread VIA78 pairs. It fails only on its pending row,
       which is now removed
   * - record
     - fails only on its pending row (no whole run of the top was on record), now removed
   * - levels
     - the slice's report is S15's, which predates later changes to RTL files that the check lists;
       S19's report is current, and T32 has not been run with it
   * - slack
     - setup -168.4 ps at SS (``u_dn_queue.last_grant_q[1]`` into ``request_data[32]``), 846 of 48,220
       endpoints, -36.2 ns in all; output setup -41.1 ps (``up_rsp_data[93]``, 21 endpoints); hold
       -61.1 ps at SS (``u_slice3/dn_up_tag[1]`` into a place of the downstream queue, 455
       endpoints), -49.6 ps at TT, -47.7 ps at FF (``up_req_data[112]`` into ``config_data[112]``)
   * - clocks
     - clock-pin slew 215.1 ps at TT on 904 of 22,713 pins (T30: 258.9 ps on 888); port skew of
       clk_mc 106.1 ps at SS against 62.5 (215 of 953 registers; T30: 146.0 ps), of clk_core 53.1 ps
       at SS, 59.8 ps at TT and 63.6 ps at FF against 50 (one register, ``u_response_merge.entry_q[387]``)
   * - electrical
     - 356 pins over the slew limit at SS, 46 at TT, 60 at FF; the worst ``_078613_/A`` at 3.23 ns and
       the ``test_mode`` net at 1.03 ns at SS, which only the ECO round buffers
   * - ir
     - VDD 3.33% against 2% (23.3 mV at a request-store register file on the strip's south edge; T30:
       3.89%); VSS 21.9% (153 mV at ``clkbuf_1_0_0__078465_``, 397.9, 99.36)
   * - size
     - 77,082 cells against 39,000 (its pending row)

The VSS drop lies along one rail: all of the 1,899 nodes above 20 mV sit at y = 99.36 um, the VSS
rail at the top of the last row below the slices, 2.016 um under their south edge. On T32's grid
that rail has 23 via stacks from M2 to M5, against 110 on each rail below it (read from T32's grid
database), since the M5 straps end 2.0 um below the slices (ff9a239) and pdngen leaves out a stack
whose enclosure the strap's end does not cover. Under each slice the rail is then fed only from its
two ends, 117 um apart. The grid script now ends the straps 1.8 um below the slices. Its grid stage,
run on T32's floorplan by itself (``build/x33pdn``), puts 110 stacks on that rail, as on the rails
below, and pdngen reports both nets connected; no top has been placed or routed on it, and its drop
has not been analysed.

Run T33e: timing, clock, electrical and drop checks after the ECO round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T33e's trimmed database (``runs/top_route.rst``) went through the final stage and the GDS stream
with main's scripts at 2f463c2 and S19's slice views and GDS (``build/r33e_final.sh``, the Makefile's
commands; 9_final 206 s, GDS 54 s). Only the checks that the ECO round changes were
run: ``signoff run signoff/mie_top.toml -D build=build/h33e -j 4 --only
parasitics,slack,clocks,electrical,ir,power,levels --out build/so_t33e``, 1 h 32 min (ir the last), beside T34's
stages. SIGNOFF PARTIAL: parasitics and power pass (108.0 mW); the rest stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - T32 (routed, before an ECO round)
     - T33e (one ECO round and the trim)
   * - setup, SS
     - -168.4 ps, 846 endpoints, -36.2 ns
     - -90.2 ps (``u_node_cache.port_zero`` into the node data SRAM's ``wd_in[49]``), 56 of 48,220
       endpoints, -1.49 ns
   * - hold
     - -61.1 ps at SS, 455 endpoints
     - -45.3 ps at SS (20 endpoints), -32.4 ps at TT (10), -27.4 ps at FF (130, -0.70 ns); the worst
       is a scan path (``u_sideband`` queue register into ``u_read_table.up_tag_q[2][10]/SI``), the
       next ones ``up_req_data`` into ``config_data`` at FF
   * - clock-pin slew, TT
     - 215.1 ps, 904 of 22,713 pins
     - 202.1 ps (``u_distributor.high_q[2][592]``), 588 pins
   * - port skew
     - clk_mc 106.1 ps (215 registers); clk_core 53.1 to 63.6 ps (one register)
     - clk_mc 110.6 ps at SS (220 of 953), 99.1 ps at TT, 95.1 ps at FF; clk_core passes at SS and TT
       and reads 57.8 ps at FF (``u_response_merge.entry_q[387]``)
   * - slew
     - 356 pins at SS, 46 at TT, 60 at FF
     - 101 at SS, 49 at TT, 51 at FF; the worst 0.430 ns (``load_slew31214/A``), repair buffers of the
       round
   * - ir
     - VDD 3.33%, VSS 21.9%
     - VDD 3.33%, VSS 22.6% (T32's grid, built before the strap fix)
   * - levels
     - S15's report, stale
     - fails: the slice's GDS was read from a copy of S19's (``s19/mie_slice``), which no slice
       report names

The VDD drop comes from the ten register files alone. In T33e's drop map (``ir/VDD.voltage.csv``,
2.16 million nodes) they read 15.0 to 23.3 mV (2.1 to 3.3%), all at y = 17.0 um on the strip's south
edge, and the worst standard cell reads 7.6 mV (1.1%). A register file's supply pins are M4 bars,
which the grid reaches only where the core's M5 straps (0.12 um at a 5.4 um pitch) cross the
macro's 8.3 um width, once or twice. More M5 over the register files in their macro grid is the
next change to the grid; it has not been built.

Flat timing on T33e (``scripts/flat_timing`` on the sign-off run's netlist and SPEF of T33e and of
S19, whose parasitics came from ``signoff run signoff/mie_slice.toml --only parasitics``): func
setup -442.0 ps at SS (TNS -53.8 ns), -172.3 ps at TT, +19.9 ps at FF; hold -55.7 ps at SS, -39.7 ps
at TT, -32.9 ps at FF; shift hold -24.8, -18.3 and -22.6 ps. Skew within each slice 76.5 ps at SS
(limit 80); over the block 134.6 ps for clk_core and 180.2 ps for clk_mc at SS, 108.3 and 140.3 ps at
FF (limit 100). In shift the skew items fail as before, since no register clock pin sees a clock
edge in that mode's constraints. The worst setup path is the slice bus into slice 3's inputs, as in
T30: ``bus_tag[1]`` into ``u_slice3/in_tag_q[1]``, 980 ps of it in ``u_slice3/hold10559``, an
HB4xp67 delay cell that the slice's hold mending put between the input pin and the input buffer,
which then drives the wire inside the slice. The slice's views time the path far better (-90.2 ps is
the worst of the whole top with them), so the views do not show what an input pin's slew does to
that cell.

Rule report on T33e (``scripts/rule_report mie_top`` on T33e's final database with S19's): routing,
padding, reserved tracks, the south pin order and the SLVT share pass (top 11.2% of 103,495 cells,
block 9.7% of 396,919); rule 1 fails with 32,938 clock shapes below M5 outside pin access (M2 6,800,
M3 13,572, M4 12,566), the longest 106.4 um on ``clksram_7_wire_1``.

Scan shift on T33e (``scripts/scan_shift mie_top`` on T33e's final netlist with S19's): all ten
chains pass, 87,633 scan flops (chain 8 21,697 flip-flops of clk_core, inverting; chain 9 1,016 of
clk_mc); built in 400 s, 43,458 cycles shifted in 53 s.

Run T34: the top built by make, whole sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

T34 is the top that ``make final-mie_top`` built in a clean clone, with S19's slice views and GDS
(``runs/top_route.rst``, "Run T34"). Its build folder was then moved into the clone's own
``build``, next to S19's slice and S19's sign-off report, and the whole run read it from there:
``signoff run signoff/mie_top.toml -D build=build -j 8 --record`` in the clone at 7fcf1c1, 7,010 s,
beside a slice rebuild and the own checks below. SIGNOFF FAIL: 21 checks pass, routing, lvs and
levels fail, and size, ir, slack, clocks and electrical stay open.

.. list-table::
   :header-rows: 1

   * - Check
     - T33e (one ECO round and the trim, partial run)
     - T34 (two ECO rounds and the trim, whole run)
   * - setup, SS
     - -90.2 ps, 56 endpoints, -1.49 ns
     - -88.6 ps (``u_sideband.g_queue[2].u_queue.out_valid`` into ``sb_addr[28]``), 35 of 48,220
       endpoints, -0.90 ns
   * - hold
     - -45.3 ps at SS, -32.4 ps at TT, -27.4 ps at FF (130)
     - -11.7 ps at SS (3), -8.7 ps at TT (2), -21.0 ps at FF (134, -0.29 ns); ``up_req_data`` into
       ``config_data`` the worst
   * - clock-pin slew, TT
     - 202.1 ps, 588 pins
     - 178.5 ps (``u_crossing.response_write_data[162]``), 521 pins
   * - port skew, SS
     - clk_mc 110.6 ps; clk_core passes (57.8 ps at FF)
     - clk_mc 120.5 ps (250 of 953); clk_core 84.9 ps (107 of 1,167), 57.1 ps at FF
   * - slew
     - 101 pins at SS, 49 at TT, 51 at FF
     - 68 at SS, 42 at TT, 59 at FF; the worst 0.443 ns (``load_slew33588/A``)
   * - ir
     - VDD 3.33%, VSS 22.6%
     - VDD 3.33%, VSS 3.30%, both at ``u_crossing.u_request_store.g_bank[1]``
   * - routing and lvs
     - not run
     - 7 router violations at slice 1's south-east corner; LVS finds one short, ``bus_data[45]`` to
       ``net31236`` on M2
   * - levels
     - fails (a copied slice GDS)
     - passes; the pending row is removed
   * - power
     - 108.0 mW (T32's whole run: 256.3 mW)
     - 257.3 mW, 225.6 mW of it in the macros' own figures

The grid's straps now end 1.8 um below the slices, and the VSS drop under the slices' last row
is gone: both nets read 3.3% at the register files alone, as the drop map of T33e showed for VDD.
Bench, coverage, gate-level simulation, equivalence, crossings, mutants, DRC, grid, placement,
macros, the constraint checks and the goals pass. ``--record`` wrote the run's figures to
``signoff.csv``, in place of T32's.

Flat timing on T34 (``scripts/flat_timing -j 2`` on the run's netlist and SPEF and on S19's, 18
minutes): func setup -362.1 ps at SS, -117.5 ps at TT, +51.7 ps at FF; hold -38.3 ps at SS, -27.3 ps
at TT, -31.5 ps at FF; shift hold -38.3, -25.4 and -22.3 ps. Skew within each slice 76.5 ps at SS
(limit 80); over the block 230.0 ps for clk_core and 174.0 ps for clk_mc at SS (limit 100). The worst
setup path is again the slice bus into slice 3: ``bus_aux[52]`` into ``u_slice3/in_aux_q[52]``, 889
ps of it in the HB4xp67 ``u_slice3/hold10629`` behind the input pin. The branch
``slice-input-hold`` (``runs/top_route.rst``) moves those cells behind the input buffers.

Rule report on T34 (``scripts/rule_report mie_top`` with S19's database): routing, padding, reserved
tracks, the south pin order and SLVT pass (top 12.8% of 103,717 cells, block 10.1% of 397,141);
rule 1 fails with 29,090 clock shapes below M5 outside pin access (M4 12,133, M3 11,639, M2 5,318),
the longest 108.0 um on ``clksram_5_wire_1``.

Scan shift on T34 (``scripts/scan_shift mie_top`` with S19's final netlist): the first attempt
stopped with no simulation model for ``ICGx1_ASAP7_75t_SL``, since the trim swapped two clock gates
to SL. With models for the L and SL flavours made from the R one (ee06466), all ten chains pass,
87,633 scan flops, built in 337 s, 43,458 cycles shifted in 22 s.

Run S20: the slice built by ``make signoff`` in an empty build folder
--------------------------------------------------------------------

The machine was replaced and every earlier build folder was lost, so ``make signoff`` ran in a clean
clone at 16585a9 with an empty build folder. That commit adds the slice's input hold (hold repair
at global routing leaves the nets from the input pins to their input buffers alone, run X39 in
``runs/top_route.rst``), the top's register-file straps and leaf partition, a routing-repair stage
for the top, and runs the slice's sign-off beside the top's build. The slice's stages, on 4 threads
and 8 for routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to scan
     - 241 s
     - 16,230 flip-flops on two chains of 8,115
   * - 5_place
     - 1,056 s
     - 68,247 cells, 48.7% utilization, SL 8.9%; +0.9 ps at SS (ideal clocks)
   * - 6_cts
     - 243 s
     - 1,659 delay buffers; flip-flops at 532.2 to 588.7 ps, spread 56.5 ps (placement estimate)
   * - 7_grt
     - 1,047 s
     - no overflow; after repair +7.6 ps setup at SS, hold +11.9 ps at SS and -3.2 ps at FF
   * - 8_route
     - 2,428 s
     - no violation
   * - 8_eco_1, 8_eco_2
     - 2,396 s and 2,270 s
     - after the second round's routing -4.8 ps setup at SS on 3 endpoints, hold +1.05 ps at FF; no
       router violation in either round
   * - trim, final, GDS and views
     - 561 s
     - 6 cells swapped, -4.0 ps on one endpoint; SL 9.04% of 73,455 cells

``signoff run signoff/mie_slice.toml -D build=build --out build/signoff/mie_slice -j 6``, 1,707 s
beside the top's build: SIGNOFF FAIL, 26 checks pass and slack fails. Setup +7.1 ps at SS, clock-pin
slew 52.9 ps at TT, port skew 28.9 ps, IR drop 0.52%, power 37.7 mW, wire 788,400 um; DRC, LVS,
routing, gate-level simulation, equivalence, coverage (98.87% lines, 98.47% branches) and mutants
pass. The lock check did not run (the clone had no lock folder beside it); the lock passes in CI.

.. code-block:: text

   fail hold/func/FF: -0.009579 ns (at least 0), in_addr[3] to in_addr_q[3]$_DFF_P_/D; 10 of 32874 endpoints miss, by 0.02697 ns in all
   fail hold/func/SS: -0.004223 ns (at least 0), in_addr[3] to in_addr_q[3]$_DFF_P_/D; 1 of 32874 endpoints miss, by 0.004223 ns in all

The misses are the input bus's hold paths, which S19 met through the delay cells at its input pins.
The ECO rounds saw +1.05 ps on the same layout. The port budgets are set against the register whose
clock arrives nearest the mean (``at_mean_arrival``), and the ECO stage and the trim read the mode
before the routed extraction, when the clock tree has no wire, so they took another reference
register than sign-off does. Run X41 read S20's trimmed database and extraction at FF both ways:

.. list-table::
   :header-rows: 1

   * - Mode read
     - Reference register
     - Hold at ``in_addr_q[3]``
   * - before the extraction (the stages at 16585a9)
     - ``u_commit_buffer.g_line[5].u_line.line[108]``
     - +1.82 ps
   * - after it (e8c13e5)
     - ``u_mac.g_message[0].u_message.head[209]``
     - -9.98 ps

Both stages now read the mode after the extraction (e8c13e5), so their hold mending sees what
sign-off sees. Run S21 took S20's routed database through the two ECO rounds, the trim and the
views at that commit. Its first round mended 2 hold endpoints (-1.07 ps at FF on its own extraction)
and left setup +10.2 ps and hold +0.78 ps, and the second found nothing to repair. Its sign-off run
was killed by the kernel's out-of-memory handler beside the top's first ECO round (T35), so S21 has no
verdict, and both builds were lost when the machine was replaced.

Run S22: the slice after the four RTL defects and the shift-mode constraints
-----------------------------------------------------------------------------

Four defects in the slice broke the interface specification with legal input (Reads, Writes,
Configuration). Each now has a test in the slice bench that failed before the mend and passes after it:

.. list-table::
   :header-rows: 1

   * - Test
     - Fault
     - Mend
   * - ``fill_fail``
     - A read or write allocated against a leaf fill that had failed its check, or failed in that
       cycle, was linked to the fill and lost the failure when the fill retired on the same edge. The
       read returned status ok and the write was signed and sent.
     - The commit buffer poisons a request linked to a fill that has failed. The leaf cache passes a
       failure of its own slot to the allocation in the same cycle, and a failure reported while the
       tag stage writes a hit no longer clears the pending invalidation (``t_hit``).
   * - ``leaf_fail_overflow``
     - A write at delta 127 under a leaf line that failed its check started the re-sign or rebase
       from the unchecked line: a rebase_fail event and 64 reads and writes of the group.
     - ``COUNTER_SCAN_DECIDE`` answers a poisoned write with error, and starts a rebase or re-sign only
       once the leaf fill has passed its check (``slot_fill_unverified``), scanning again otherwise.
   * - ``resign_range_end``
     - A leaf re-sign read, checked and wrote the lines of its group beyond the protected range.
     - The re-sign ends after the last line of the group inside the range.
   * - ``key_missing``
     - A RANGE load without a KEY load protected the range under the all-zero key.
     - The slice records a KEY load, and a line is protected only with a key loaded.

The top bench has ``range_end`` and ``key_missing`` for the last two, both failing before the mends.
The bench figures did not change: 285.6 lines per 1000 cycles, data latency 7, status latency 55.

The shift SDCs held ``scan_en`` at 1, which the scan stage ties to every clock gate's SE too. OpenSTA
passes no clock edge through an ICG whose SE is held at 1, so the flow's shift timing and flat timing
left the flops behind gates without a clock. On the slice's clock-tree database the old shift SDC left
15,191 of 16,230 scan flops unclocked and timed 2,490 endpoints; the new one holds only the scan
flops' SE pins at 1 and times 33,304, the functional mode 33,193. Both modes miss hold on the same
1,337 endpoints there, because the SDFH's scan-input hold arc has no condition, so the functional
mode had always timed the scan links. The sign-off command's own copy of the clock gate's Liberty
drops the condition on its clock arc, so its slack check had already timed the gated flops with the
old SDC. The flow now reads the shift mode in the global-routing and ECO stages and mends its hold
misses with delay cells that leave 30 ps (40 ps in the ECO rounds) of setup slack in both modes.

S22 is ``make final-mie_slice abstract-mie_slice`` at 9ba978c in a clean clone with an empty build
folder, 4 threads and 8 for routing, beside the CI runs for its first hour:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis to scan
     - 346 s
     - 16,234 flip-flops on two chains of 8,117 (four more than S20)
   * - 5_place
     - 1,916 s
     - 67,712 cells, 48.7% utilization, SL 9.2%; +4.5 ps at SS (ideal clocks)
   * - 6_cts
     - 295 s
     - 1,343 delay buffers
   * - 7_grt
     - 2,189 s
     - no overflow; setup +4.0 ps at SS, hold +0.02 ps at FF; shift hold mending 231 delay cells on
       the placement estimate and 77 on the global-routing one; shift hold +14.8 ps at SS, 0.0 ps at FF
   * - 8_route
     - 3,654 s
     - no violation
   * - 8_eco_1
     - 5,430 s
     - on its extraction before the round: setup +3.5 ps, hold -1.07 ps at FF on 1 endpoint in both
       modes; 1 shift delay cell, 148 cells changed; after its routing (3,873 s, no violation) setup
       +8.5 ps, hold -2.26 ps at FF on 1 endpoint
   * - 8_eco_2
     - 5,747 s
     - one shift delay cell, 24 cells changed; after its routing (3,972 s, no violation) setup
       +19.0 ps, hold -0.07 ps at FF on 1 endpoint (functional), shift hold +0.2 ps at FF
   * - trim, final, views
     - 365 s, 175 s, 366 s
     - no swap (setup +19.0 ps, hold +0.17 ps at FF on the trim's extraction); SL 9.08% of 72,581
       cells

The second round and the rest ran in a later session at e9684f4, whose flow files and keys equal
9ba978c's. The whole sign-off run (``signoff run signoff/mie_slice.toml -D build=build -j 8 --record``,
3,293 s beside the top's placement and the RTL benches) ends in SIGNOFF FAIL with 26 checks passed,
and only on the pending row::

    FAIL  slack        36 of 37 items passed, 1359 s
            fail pending/*: nothing fails under the pending row mie_slice:slack: remove the row
    PASS  gatesim      24 of 24 items passed, 1795 s
    PASS  drc          3 of 3 items passed, 1836 s
    PASS  mutants      2 of 2 items passed, 2009 s
    PASS  routing      5 of 5 items passed, 3293 s
    figures: ... setup_slack_ns=0.019004 hold_slack_ns=7.8e-05 timed_endpoints=66513 ...

Every timing item passes in both modes at every corner: setup +19.0 ps and hold +0.08 ps, on 66,513
timed endpoints against S20's 66,386. The hold margin is far below the 4 to 6 ps by which a block's
hold reads worse in flat timing than alone, so the top's flat timing is where S22's hold will show.
The mutant check keeps the six survivors of the CI draw (1, 6, 92, 103, 106, 107). The row was not
removed and the run not repeated, because the slice's RTL changed again before the run ended (two
hangs under failing leaf lines, see "Run S23"), so S22 stands for its own RTL only.

The shift mending of the flow's first version (9ba978c) also took the shift misses
that the functional mode shares, in effect a second functional hold repair. In a trial build of the
same flow on the earlier RTL all 310 of its cells at global routing sat on flip-flop D pins and the
SRAMs' write-data pins; S22's 308 were not traced to their pins. A later version that leaves
those misses to the functional repair is kept off main, since it would change S22's stage keys from
global routing on.
