Slice closure after the first sign-off run
==========================================

Run S9's whole sign-off run (``signoff.rst``) left gatesim, rtl, slack, clocks and electrical open on
``mie_slice``. This record follows each cause and the runs that came after it. The RTL is still the
frozen 7062da2; every change below is in the flow, the constraints, the sign-off configuration or
the bench.

Gate-level failures
-------------------

Two faults stood behind the 24 failing gate-level runs of S9.

Synthesis re-encoded four registers as state machines. Yosys's ``fsm`` pass took the commit
buffer's install index (a data register), the commit buffer's tail source and the leaf cache's tag
state and engine user for state machines and recoded them one-hot. The RTL check's differing
registers were exactly those and the logic they feed. Synthesis now runs with ``-nofsm``
(``flow/1_synth.tcl``). The RTL check then passed on the synthesized netlist (read from the
floorplan database of the next run) and on S10's final netlist.

The gate-level runs still failed at the first signed write, 657 ns into ``test=workload``. The
synthesized netlist was cut after each synthesis step (coarse and fine mapping, clock gating, flop
mapping, full mapping) and run in the bench: every cut passed from a zero start and failed from a
randomized one (``+verilator+rand+reset+2``, as the sign-off command's gate-level runs start), and
so did the RTL itself. The sign-off command's RTL bench starts from zeros, which is why the RTL had
passed. The fault was in the bench: Verilator evaluates both arms of a conditional, and reading a
missing key of an associative array inserts the array's default, which a randomized start makes
random. The bench's model then held a leaf line that it had never been given and expected the
counter 8675699247409523768 for the first write. Its five conditional reads of associative arrays
are now ``if`` statements, and ``tests/tb/run.sh`` starts every run randomized. All twelve runs pass
from a randomized start on the RTL, with unchanged figures (285.8 lines per kcycle, 7 and 56
cycles), and S10's gatesim passed all 24 runs on both netlists.

Electrical
----------

- One tie-low cell drove 338 pins (clock-gate test enables, constant outputs, one flip-flop input)
  at a slew of 1.6 ns. Placement now gives each load a tie cell of its own
  (``repair_tie_fanout``).
- Six ports met logic without a buffer. Placement now buffers every data port (``buffer_ports``,
  with the scan enable's case lifted meanwhile).
- S10 still had 52 pins over the slew limit at SS once extracted, worst 375 ps against 320. The ECO
  round (below) repairs slew on the routed extraction first.

Hold and the scan order
-----------------------

S9 carried 12,887 hold delay cells, 16% of its cells, nearly all on scan links: placement stitches
the chains by location before the tree exists, so consecutive flip-flops sat on different leaf
nets, with the skew and the on-chip variation of two branches between them. Some of those cells sat
on a flip-flop's functional fan-out too, and one of 131 ps made a path that met setup at global
routing miss by 58 ps once routed.

The chains are now stitched again after the tree (``flow/scan_order.tcl``), with the same
flip-flops: leaf net by leaf net, in an even number of bands that start at the scan input, so that
each chain ends near its scan output (47 to 51 um away, against 234 to 248 before). On S10's tree,
92% of the links stay within one leaf net. Hold repair also keeps 30 ps of setup slack on every path
that it delays.

S10 has 2,603 hold cells, and 60,882 logic cells against S9's 82,441.

Clock-pin slew and skew
-----------------------

Leaf clusters of 16 sinks within 40 um gave BUFx8 leaves of up to 75.7 ps at TT. Clusters now hold
12 sinks within 30 um: S10 has 2 pins over 60 ps (67.0 ps).

S10's skew by the sign-off command is 102 ps: one leaf group on a net that also drives other clock
buffers stayed 100 ps early, because the skew trim only delayed drivers that feed flip-flops alone.
Such a group now moves behind a buffer of its own, and the delay goes in front of that buffer
(run S12).

Ready inputs
------------

At global routing S10 missed setup only on input paths: dn_ready into a clock-gate enable
(-32.7 ps) and event_ready into the event queue (-19.9 ps), and hold on rsp_ready (-9.6 ps at FF),
where the setup margin left hold repair no room. All four ready inputs (dn_ready, rsp_ready,
node_ready, event_ready) leave a top register with no logic after it, so the top keeps 450 ps of
the cycle for them instead of 600, and the slice gets 550 ps (``constraints/mie_slice.func.sdc``,
and the port entry of ``signoff/mie_slice.toml``). Run S11 has this split.

ECO round
---------

``flow/8_eco.tcl`` runs between detailed routing and the final stage. It extracts the routed layout,
reads the parasitics at SS and FF, and repairs slew, then setup, then hold keeping setup slack; each
hold miss that repair leaves gets a delay cell in front of its pin where 40 ps of setup slack
remain. Cells that repair leaves alone stay in place. A first version routed only the changed nets
again, on the routed layout: the detailed router found four million violations in its first pass
and stopped on a broken net (S11's first ECO attempt). The round now clears every signal and clock
wire and routes the layout again from a fresh global route. At the top the round writes the
database through, since the top's misses are structural (``top_route.rst``).

Run S11
-------

S11 reuses S10's synthesis, floorplan, grid and scan stages, whose inputs did not change, and runs
placement onwards with the ready inputs' budget (19d08fe), then the ECO round (f515a14). At global
routing it met setup at SS (+10.1 ps) and missed hold at FF by 1.3 ps. The ECO round's own report:

.. code-block:: text

   routed: SS setup wns -62.8 ps tns -1320.2 ps endpoints 92; FF hold wns -8.7 ps tns -223.0 ps endpoints 66;
   hold mending: 41 delay cells, 0 endpoints left for want of setup slack
   repair changed 236 cells
   wires cleared on 71199 nets
   detailed_route 1816 s, router violations 0
   after repair: SS setup wns -37.3 ps tns -308.8 ps endpoints 29; FF hold wns -5.8 ps tns -54.7 ps endpoints 23;

Repair on the routed extraction closed every endpoint by its own estimate, but routing the whole
layout again moved the parasitics, so a third of the misses came back. A round that keeps the
unchanged wiring would keep the repair; that needs the detailed router to take a routed layout with
a few nets open, which it did not here.

The project's own checks on S11: both scan chains pass (8,115 flip-flops each, inverting, all 16,230
scan flip-flops on the chains); the rule report fails rule 1 (10,909 clock-tree shapes below M5: a
fresh global route with the clock layer range did not remove the jogs next to pins) and padding
(four padded cells touch a neighbour, since the ECO round did not set the padding before
legalization; it does now), and passes reserved tracks, pins and SLVT (8.8%).

Run S12
-------

S12 starts from S11's placement. Its tree splits early groups off mixed nets: the flip-flops' latency
spread at the placement estimate fell from 104.0 ps (S10, S11) to 54.8 ps. Its global-routing stage
ended with a full global route, meant to keep every clock net in its layer range after repair; that
cost 49 ps of setup at SS (-48.8 ps, against +0.1 ps on an earlier pass without it), and the stage
keeps the incremental routes again (f742598). Its ECO round (47edfb1, which writes the database
before the closing extraction and sets the padding):

.. code-block:: text

   routed: SS setup wns -105.7 ps tns -8237.7 ps endpoints 266; FF hold wns -8.1 ps tns -231.5 ps endpoints 62;
   hold mending: 36 delay cells, 0 endpoints left for want of setup slack
   repair changed 295 cells
   detailed_route 2390 s, router violations 0
   after repair: SS setup wns -168.2 ps tns -708.5 ps endpoints 66; FF hold wns -9.0 ps tns -158.4 ps endpoints 43;

S12's whole sign-off run (``signoff.rst``, not recorded) passes routing, DRC and LVS, so the lost
patches were the cause of S11's failures there, and clocks (skew 55.1 ps, clock-pin slew 48.1 ps
at TT). Its setup is worse than S11's: -182.7 ps at SS on 74 endpoints, worst from in_valid into its
port register, after the closing global route and the second routing of the ECO round.

Run S13
-------

S13 starts from S12's tree (the early groups split off mixed nets) and runs global routing with the
incremental routes kept (f742598), detailed routing, and the ECO round of 397b86b. That round
repairs slew with a 10 ps margin, keeps delay cells and the weakest drives out of slew and setup
repair, and routes the layout again on the global routes it had instead of a fresh global route.
Its own report:

.. code-block:: text

   routed: SS setup wns -56.7 ps tns -2195.1 ps endpoints 131; FF hold wns -10.1 ps tns -309.1 ps endpoints 73;
   hold mending: 44 delay cells, 0 endpoints left for want of setup slack
   repair changed 379 cells
   wires cleared on 71254 nets, guides kept
   detailed_route 2076 s, router violations 0
   after repair: SS setup wns -62.8 ps tns -1648.3 ps endpoints 84; FF hold wns -2.6 ps tns -9.6 ps endpoints 8;

Hold came back from -10.1 to -2.6 ps at the round's own extraction, and the sign-off run met hold
at every corner. Setup did not improve. Setup repair ended at +10.2 ps by its own estimate, after
resizing 172 cells, but the worst endpoints after routing were the same ones as before
(``dn_valid`` and ``u_commit_buffer.dn_choice_write`` into ``dn_data`` and the leaf cache's install
buffer). Once repair touches a net, the repair tool times it with the global-routing estimate, and
that estimate was too fast.

We compared the estimate with the extraction of S13's routed database net by net (68,669 signal
nets, SS). The global route's layer RC reproduces the estimate exactly, so the difference lies in
the layer values:

.. list-table::
   :header-rows: 1

   * - Net length (HPWL)
     - Nets
     - Wire capacitance, extracted over estimated
     - Wire delay, extracted over estimated
   * - under 10 um
     - 54,533
     - 0.85
     - 0.98
   * - 10 to 30 um
     - 8,345
     - 1.07
     - 1.20
   * - 30 to 60 um
     - 3,754
     - 1.09
     - 1.24
   * - over 60 um
     - 2,037
     - 1.09
     - 1.28

On the worst path the slack fell from +30.2 ps (estimate) to -35.1 ps (extraction) at the same
pins: 49 ps in wire delay, nearly all on two select nets of fanout 18 and 53 over about 140 um,
and 21 ps in cell delay from the slower slews. Total resistance per micron matches the kit's
values, but the routed trees of high-fanout nets give the far loads 13 to 25% more series
resistance, and the extractor puts a long segment's coupling at its end node. The global-routing
estimates after the tree now take layer RC fitted to this extraction (``flow/wire_rc.tcl``):
the fitted capacitance on M3 to M5 and the kit's resistance times 1.2 there. With those values the
estimate of S13's routed database gives a wire-delay ratio of 1.04 on nets over 30 um and puts 115
of the 124 failing endpoints under 10 ps of slack. Run S14 repeats S13 from its tree with them.

Run S14
-------

S14 repeats S13 from its tree with the fitted layer RC in global routing and in the ECO round. At
global routing it met setup at SS (+5.9 ps) and missed hold at FF by 6.2 ps. Routed and extracted,
before any repair, it missed setup by 24.4 ps on 48 endpoints, against 56.7 ps on 131 in S13 with
the same tree and placement:

.. code-block:: text

   routed: SS setup wns -24.4 ps tns -248.8 ps endpoints 28; FF hold wns -12.1 ps tns -485.6 ps endpoints 86;

The first ECO round of S14 made it worse:

.. code-block:: text

   hold mending: 50 delay cells, 0 endpoints left for want of setup slack
   repair changed 260 cells
   detailed_route 2188 s, router violations 0
   after repair: SS setup wns -184.9 ps tns -346.6 ps endpoints 18; FF hold wns -4.6 ps tns -4.6 ps endpoints 1;

The -184.9 ps path runs from ``in_valid`` to its register, which the placer put 140 um from the
port. The repair tool's hold repair put an HB4xp67 delay cell halfway along that wire, where it
drove the remaining 70 um at 283 ps of slew (251 ps for the stage). The round now mends hold only
with a delay cell right in front of each missing pin, where 40 ps of setup slack remain, and
leaves out the repair tool's hold repair. S14's round was run again with that change on the same
routed database, by the stage's own commands outside make, since the placement script has changed
since S14 started (only in the top's target density).

The round run again with hold mended at the pins:

.. code-block:: text

   routed: SS setup wns -24.4 ps tns -248.8 ps endpoints 28; FF hold wns -12.1 ps tns -485.6 ps endpoints 86;
   hold mending: 88 delay cells, 0 endpoints left for want of setup slack
   repair changed 217 cells
   wires cleared on 71645 nets, guides kept
   detailed_route 2271 s, router violations 0
   after repair: SS setup wns -5.5 ps tns -5.5 ps endpoints 1; FF hold wns -5.9 ps tns -6.9 ps endpoints 3;

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS, routed (ps)
     - Setup after the ECO round (ps)
     - Hold at FF after the ECO round (ps)
   * - S11
     - -62.8 (92 endpoints)
     - -37.3 (29)
     - -5.8 (23)
   * - S13
     - -56.7 (131)
     - -62.8 (84)
     - -2.6 (8)
   * - S14
     - -24.4 (28)
     - -5.5 (1)
     - -5.9 (3)

The figures are the round's own, from OpenRCX at SS and FF.

Run S15
-------

S15 is S14 with the ECO stage's second round, which runs the same round on the first round's
database (d5d8e8f). The second round was run by the stage's own command outside make, on a copy of
S14's database:

.. code-block:: text

   routed: SS setup wns -5.5 ps tns -5.5 ps endpoints 1; FF hold wns -5.9 ps tns -6.9 ps endpoints 3;
   hold mending: 3 delay cells, 0 endpoints left for want of setup slack
   repair changed 23 cells
   wires cleared on 72079 nets, guides kept
   detailed_route 2200 s, router violations 0
   after repair: SS setup wns +10.3 ps tns 0.0 ps endpoints 0; FF hold wns +1.0 ps tns 0.0 ps endpoints 0;

Every endpoint meets setup at SS and hold at FF by the round's own extraction.
The whole sign-off run on S15 gives SIGNOFF PASS (``signoff.rst``). The project's own checks on
S15: both scan chains pass, and the rule report fails rule 1 only (11,192 clock-tree shapes below
M5, the longest 38.9 um), with padding, reserved tracks, pins and SLVT (9.1%) passing.

