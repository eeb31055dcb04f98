# Jaluit-MIE

Jaluit-MIE is the memory-integrity engine for one DDR5 subchannel of a server SoC. It sits between the
home agent and the channel controller, checks every line read from the protected range against a 28-bit
MAC (keyed BLAKE3 compression) and a counter tree, signs every line written there, and returns read data
upstream before the check ends, with the verdict as a separate status response. It is built for ASAP7
at 1.0 GHz and hardened as a slice partition (`mie_slice`), placed four times, and a top (`mie_top`).

![mie_slice after routing, run S25 with the clock-leaf split of its second fix](runs/images/mie_slice_route.png)

![mie_top after two ECO rounds and the trim, run T34, with the four slices as abstracts](runs/images/mie_top_route.png)

The design is not signed off.

The last finished layout of the whole block is run T34: the top built by `make` at 2f463c2 in a clean
clone with run S19's slices (built at adcfb1b), through two ECO rounds and the threshold trim to GDS.
Its slices predate the seven slice mends listed under "RTL freeze", two of which close integrity
holes (a read or write meeting a failing leaf fill, and a re-sign from an unchecked leaf line). T34's
whole sign-off run (SIGNOFF FAIL) passes the functional, equivalence, crossing, DRC, grid and level
checks, misses setup by 88.6 ps on 35 endpoints and hold by 21.0 ps, fails routing and LVS on one
short at a slice corner, and misses the clock, slew, IR drop and size limits. It was timed in shift
under the earlier shift constraints only. Every figure of the top below from the sign-off command
is T34's.

On the current RTL, the slice's last finished layout is run S25 (S24's routes through the fix stage,
run by hand with the Makefile's command lines): its whole sign-off run passes 26 checks, slack and
electrical included (setup +7.74 ps, hold +0.47 ps), and fails only clocks, on 2 of 16,235 register
clock pins at up to 66.9 ps at TT against 60 (`runs/signoff.rst`, "Run S25"). S25's fix stage gave
those leaves' drivers one drive up (bda2534); the stage on main instead splits each slow leaf, a copy
of its driver taking the half of its flip-flops farther from the driver, which no sign-off run has
yet read.

No top layout on the current slice RTL has finished. Run S26, the slice built by `make` from an
empty build folder on main's scripts, was at its fix stage when these records were written; its two
ECO rounds routed to no violation, and after the second it reads setup -34.9 ps at SS (11 endpoints)
and hold -1.18 ps at FF (1 endpoint) on its own extraction, before the fix stage and the threshold trim
(`runs/signoff.rst`, "Run S26"). Run T39, the top on S26's early views, was routed
with no router violation and was in its first ECO round; after repair at global routing it read setup
-16.0 ps and hold -120.7 ps at SS (`runs/top_route.rst`, "Run T39").

## Targets

Figures from the sign-off command are from the whole run of `mie_slice` on run S19, which gives
SIGNOFF PASS, or on S24 where a row names it (S24's figures are those in `runs/signoff.csv`), and from the top's whole run on T34 (`runs/signoff.rst`, both recorded in
`runs/signoff.csv`); flat timing, the top's rule report and its scan shift are from T34 with S19's
slices. Both were built by `make` in a clean clone, whose stage keys matched those of earlier commits
with equal stage inputs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | slice routed: setup +7.74 ps at SS (S25), +7.67 ps (S24), +19.0 ps (S22); top routed on the current RTL: -165.2 ps on T38's own extraction before ECO; top routed: -88.6 ps, 35 endpoints, -0.90 ns (sign-off's slack check); flat -362.1 ps | S22, S24, S25, T34, T38 |
| clk_mc | 800 MHz | top routed: output setup -41.1 ps on `up_rsp_data`, 21 endpoints (sign-off, T32); in T34 the five worst setup paths that the report lists are all clk_core, and clk_mc's own worst was not read | T32, T34 |
| Hold | 10 ps uncertainty | slice routed: +0.47 ps (S25), +0.41 ps (S24), +0.08 ps at FF (S22), +2.5 ps (S19), -9.6 ps at FF on 10 input endpoints in S20; top routed: -11.7 ps at SS on 3 endpoints, -21.0 ps at FF on 134 (sign-off's slack check) | S19, S20, S22, T34 |
| Shift-mode setup and hold | every mode, every flop clocked | slice: shift hold +0.08 ps at FF, setup +3,644 ps at SS, by the sign-off command with the new shift SDC; top: not yet timed with the new shift SDC, which clocks the flops behind gates (T34's flat timing left 80,218 register clock pins without a clk_core edge in shift) | S22, T34 |
| Setup and hold uncertainty | 30 / 40 ps setup, 10 ps hold | in the SDC; the `sdc` check passes | S15 |
| Port budgets | 500 ps up, 450 ps down, 400 ps side band | in the SDC; slice port skew 26.7 ps | S19 |
| SLVT share | at most 25% of instances | slice 9.1%, top 12.8%, block 10.1%, routed (rule report) | S19, T34 |
| Skew | 80 ps within a slice, 100 ps over the block | within each slice 76.5 ps at most; over the block 230.0 ps (clk_core) and 174.0 ps (clk_mc) at SS, flat | T34 with S19's slices |
| Clock-pin slew | 60 ps at TT | slice 66.9 ps at TT on 2 of 16,235 pins in S25 and 63.5 ps on 1 in S24 (the clocks check fails), 53.3 ps in S19; top 178.5 ps, 521 of 22,713 pins over | S19, S24, S25, T34 |
| Static IR drop | 3% per rail (1% slice, 2% top) | slice 0.52%; top 3.33% on VDD and 3.30% on VSS, both at a register file | S19, T34 |
| DRC, LVS | no error beyond a stock block's | slice: DRC, LVS and the routing check pass; top: DRC passes, LVS and the routing check fail on one short at slice 1's south-east corner (7 router violations there) | S19, T34 |
| Rule report | zero rule 1, 2 and 3 findings, pin order as written | rule 1 fails on both levels (slice 13,362 in S19, top 29,090 in T34 clock shapes below M5), the rest pass | S19, T34 |
| Sustained rate | at least 285 lines per 1000 cycles | 285.6 | bench `test=workload` |
| Data latency | at most 12 cycles | 7 | bench `test=latency` |
| Status latency | at most 58 cycles | 55 | bench `test=latency` |
| Random and streaming rates | reported only | 219.0 and 260.8 | bench `test=rates` |
| Cold-walk status latency | reported only | 495 cycles from request, 55 from the data's last beat | bench `test=latency` |
| Coverage | 90% of lines and of branches | slice 98.87% and 98.64% (S15); top 97.27% and 96.48% | `runs/coverage.rst` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 28 of 30 and 17 of 20 (S15); top 28 of 30 and 15 of 20 (5c5b6e6) | `runs/mutants.rst` |
| Gate-level simulation | every bench run on both netlists | all runs pass on both levels' synthesized and final netlists | S19, T34, `runs/signoff.rst` |
| Slice size | about 27,000 cells (estimate) | 68,183 synthesized, 72,562 routed, CB_DEPTH 11 | S15, `runs/size.rst` |
| Top's own size | about 13,000 cells (estimate), 39,000 at most by the size check | 77,082 by the size check, not met | 5c5b6e6 (run T30), `runs/size.rst` |
| Control outputs after reset | none unknown (four-state simulation) | all nine known on the RTL and on the synthesized netlists | `runs/simulation_checks.rst` |
| Scan shift | every chain | every chain passes: both of S19's final netlist, all ten of T34's with S19's slices | S19, T34 |

## Test command

```
make test
```

It runs the unit tests of the reference model, the MAC, node cache and slice testbenches with their
self-checks, the sign-off command's lock, design, bench and mutant checks on both levels, the flow of `mie_slice` through placement with its floorplan checks, and the
early constraint checks of both levels. `.ci/run` installs what it needs and calls it.

Other targets:

| Command | What it does |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command on the slice (beside the top's build) and then on the top, and the project's own checks below; hours, outside CI |
| `make place-mie_slice`, `make final-mie_slice`, `make abstract-mie_slice` | one level through placement, to GDS, and the slice's LEF and Liberty views (one corner a session) |
| `make eco-mie_slice` | two ECO rounds on the routed slice: each extracts in one session, then repairs on that extraction, mends hold and routes the nets on changed cells; a routing that stops on a pin without access runs again with that pin's nets cleared too (`scripts/route_attempts`) |
| `make fix-mie_slice` | the fix stage after the ECO rounds: buffers for loads over 295 ps of slew, and slow clock leaves split in two (one drive up for leaves of under four flip-flops), chosen on the extraction and routed net by net in a second session |
| `make reroute-mie_top` | the top's routing repair after its last ECO round: the detailed router again on the routed database, wires and guides kept |
| `make BLOCK_BUILD=DIR ...` | take the top's hardened blocks as they stand in another build folder |
| `make rule-report` | rules 1 to 3, the south pin order, SLVT share and utilization on both routed levels |
| `make flat-timing` | both levels flat in one session per mode and corner, with skew within each slice and over the block |
| `make scan-shift-mie_slice`, `make scan-shift-mie_top` | a pattern flushed through every scan chain of the final netlists |
| `make reset-sim-rtl`, `make reset-sim-netlist` | the four-state reset simulation in Icarus |
| `make model` | the Murphi models of the protocol and the lookup-commit pipeline (needs `rumur`) |
| `tests/tb/run.sh` | the fifteen runs of the top-level testbench in Verilator: the sign-off bench's twelve, and `range_end`, `key_missing` and `fill_fail` (reads and writes meeting a failing leaf fill at every spacing from 40 to 190 cycles under 45, 60 and 75 ns channel latencies), which the sign-off command's limit of twelve bench runs leaves out |

Each of the project's own checks has a target that plants faults and must see it fail
(`rule-report-faults`, `flat-timing-faults`, `check-simulation-faults`, `check-floorplan-faults`,
`check-flow-faults`).

## RTL freeze

The RTL is frozen at commit 7062da2. The south pin order is written in `flow/mie_top.south_pins`
(generated by `scripts/south_pins.py`): byte lanes 0 to 15 bit by bit with the four data ports side
by side, then the MAC, address and control pins field by field with each request next to its
response, then lanes 16 to 31. The slice outline is fixed at 117.072 x 231.120 um. Later RTL changes
need a reason from a report, a review or a failing test. The slice's RTL changed after the freeze
for four defects against the interface specification, each with a slice bench test that failed before
the change (`fill_fail`, `leaf_fail_overflow`, `resign_range_end`, `key_missing`):

- 9661c2e: a line is protected only once a KEY has been loaded, so a RANGE load alone protects nothing.
- 4156f04: a leaf re-sign skips the lines of its group beyond the protected range.
- 0a705ab: a request allocated against a leaf fill that has failed its check, or fails in that cycle,
  is poisoned, and no rebase or re-sign starts on a leaf line whose check has not passed.

Three more followed from slice bench tests that load the slice with failing leaf lines
(`leaf_fail_pair`, `leaf_fail_storm`), each failing before its change (`runs/signoff.rst`, "Runs S23
and S24"):

- d042825: the leaf cache writes a failed fill's invalidation in every tag state that waits with the
  tag port idle, so a request held behind a write no longer hangs the slice.
- 177e344: it also writes it in `TAG_DECIDE` while no way is free.
- 65e8add: the commit buffer retires an entry only once its compression has returned, so a late MAC
  result never reaches the entry's next occupant.

The top's RTL has also changed since the freeze, for its own misses recorded in `runs/top_route.rst`. At 8b9d85f the
slices' scan chains pass an AND with `scan_en` at the top, and the response merge keeps its entries in
a ring that `up_rsp_ready` does not steer. At 527aae5 the merge holds its read position in four
copies, one for each quarter of the response data (run T17). At 08260dd, for the misses of T17 after
repair at global routing, the top registers the read table's write and lookup, writes the merge's
entries on every response beat, buffers each slice's downstream transfers beside the slice, registers
the config decoder's idle flags, the side band's events and the slice bus's grant copies, and
pipelines the node cache's line port, dispatch, results and SRAM write data. At e7a4385 it queues only
the live bits of a slice's engine tag, and at b83a1d1 the downstream port holds two output places so
that `dn_req_ready` reaches no register file. At 1a53c99, for the clock-gate enables that missed
after T24's tree, the distributor's port fields and the node queues' tail slots load whenever they
are ready, and the ready logic of both takes its valid input as the last select. The slice's
clock-gate enables that an input reaches late are covered by the ready inputs' budget instead of an
RTL change (`runs/slice_closure.rst`).

## Tools

The repository builds with the tools installed on the machine: Yosys with its built-in `read_slang`,
OpenROAD, Verilator, Icarus, KLayout, `rumur` (Debian) for the models, and Python 3 with `pytest` and
`blake3` from PyPI for the unit tests. The ASAP7 platform of OpenROAD-flow-scripts is read where it is
installed (`$FLOW_HOME`). The machine's `signoff` command is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds behavioural models of the SRAM macros |
| `tb/` | the top-level self-checking testbench |
| `model/` | BLAKE3 and transaction-level reference models in Python, Murphi models in `model/murphi/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and each level's own steps in files named after the level (`floorplan_`, `pdn_`, `cts_`; the routing stages also read a `grt_` file where one exists) |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | run table, run records and layout pictures |
| `tests/` | unit benches and test inputs (`tests/cases/`) |

## Open items

The design is not signed off. Every miss stands in `signoff/pending` with its figure. The main ones:

- No top layout on the current slice RTL has finished, so the layout that would be handed over is
  T34's, whose slices predate the slice mends. S26 and T39 are the builds on the current RTL.
- The slice on the current RTL, S25 (S24 with the fix stage), fails only the clocks check: 2 clock
  pins at up to 66.9 ps at TT against 60. Upsizing the slow leaves' drivers does not reach leaves whose
  wire sets the slew, and splitting them with the copy on the upper half (S25's second fix) read 70.3
  ps; the fix stage on main now gives the copy the half farther from the driver, which no sign-off
  run has yet read.
- The ECO rounds and the fix stage extract in a session of their own and route only the nets on
  changed cells. When the router stops on a pin without access (DRT-1231), the session ends and runs
  again with that pin's nets cleared too; S26's first round routed that way to no violation. The top's
  rounds have not yet run in this form.
- The second ECO round leaves setup worse than it finds it (S24: -4.2 to -27.1 ps; S26: -12.2 to
  -34.9 ps), and in S26 a hold miss of 1.18 ps at FF that neither the fix stage nor the threshold trim
  mends.
- The top's global-routing stage now keeps the trunk on its layers (taps 3 um off the trunk's row),
  repairs setup on every endpoint, and gives the scan enable a buffer tree. Run T37 took the top
  through global routing with these on S22's slices: setup -81.5 ps at SS on 14 endpoints, shift setup
  +526.4 ps, hold -128.6 ps at SS and -102.1 ps at FF on about 1,200 and 1,900 endpoints, most of them
  slice outputs into top registers (`runs/top_route.rst`, "Run T37"). Timed without derates, T36's global
  routes after the same setup repair meet setup and hold at SS (run X44): the misses come from the 5% derate on the clock paths
  that launch and capture do not share, about 1 ns each at SS, since the slices and the top's
  registers part at the clock port. The top's tree needs a longer common path.
- The top, run T34, built by `make` in a clean clone with S19's slices through two ECO rounds and
  the threshold trim, misses setup by 88.6 ps at SS on 35 endpoints and hold by 21.0 ps at FF, by the
  sign-off command with the slice's views. Its routing keeps 7 violations at slice 1's south-east
  corner after the second ECO round, one of them a short that LVS reports. Flat timing gives -362.1
  ps on the slice bus into slice 3's inputs, where a hold delay cell that the slice put between its
  input pin and input buffer drives the wire inside the slice, and the block's skew is 230.0 ps
  (clk_core) and 174.0 ps (clk_mc) against 100. 521 register clock pins exceed the clock slew limit
  (178.5 ps at TT), since the tree builder's clustering lets leaves stretch along long, narrow gated
  nets. Port registers spread 120.5 ps (clk_mc) and 84.9 ps (clk_core), slew misses on 68 pins, and
  both supply nets drop 3.3% at the register files (`runs/signoff.rst`).
- The register files' own M5 straps (`flow/pdn_mie_top.tcl`) and the top's routing-repair stage
  (`flow/8_reroute.tcl`) are on main; T39 carries the straps, and neither has been through a finished
  top.
- `make signoff` has not yet run to its end in one go.
- Rule 1 fails on both levels: 13,362 clock-tree shapes below M5 in the slice (run S19), mostly jogs
  next to the pins of clock buffers and delay chains of abutting buffers, and 29,090 at the top (run
  T34), the longest 108.0 um on an SRAM clock wire; S20's slice has 15,133. The slices' clock trunk
  keeps to M5 and M6. The branch `clock-layers` routes the slice's trunk nets first and alone, with M2
  to M4 obstructed outside the cells they reach, and holds their wires while the rest is routed. On a
  clock-only copy of the slice that left 3,132 shapes, none longer than 1.7 um, so the rule still
  fails; the full slice has not been routed that way (`runs/slice_clock_trunks.rst` on that branch).
- The top's own logic is 77,082 cells by the size check against a bound of 39,000 (`runs/size.rst`).
- Mutant survivors that the bars allow are listed in `runs/mutants.rst`.
- The reset epoch that the protocol models call for on read tags is not built. Until it is, the
  controller must drop reads that it accepted before a clk_mc reset (`doc/interface.rst`).
- The commit buffer has no replay path. The protocol models showed that replaying stale-counter users
  after a re-sign goes wrong, so a re-sign first drains the leaf line's users and no stale counter can
  be used (`doc/plan.rst`, Re-sign and replay).
