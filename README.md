# Jaluit-MIE

Jaluit-MIE is the memory-integrity engine for one DDR5 subchannel of a server SoC. It sits between the
home agent and the channel controller, checks every line read from the protected range against a 28-bit
MAC (keyed BLAKE3 compression) and a counter tree, signs every line written there, and returns read data
upstream before the check ends, with the verdict as a separate status response. It is built for ASAP7
at 1.0 GHz and hardened as a slice partition (`mie_slice`), placed four times, and a top (`mie_top`).

![mie_top after placement](runs/images/mie_top_place.png)

The design is not signed off. The state of every target is in the table below and every open item is
listed in `signoff/pending`.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core | 1.0 GHz at SS, 0.63 V, 100 C | placed, ideal clocks: slice WNS +20.2 ps and +9.9 ps in two runs of one netlist, TNS 0; top against the slice's placed views WNS -12.1 ps, TNS -0.20 ns (target -50 ps at placement) | runs S6, S7 and T6, `runs/runs.rst` |
| clk_mc | 800 MHz | placed, ideal clocks: top WNS +118.4 ps | run T6 |
| Setup and hold uncertainty | 30 / 40 ps setup, 10 ps hold | in the SDC; early `sdc` check passes on both levels | `make test` |
| Port budgets | 500 ps up, 450 ps down, 400 ps side band | in the SDC; early `sdc` check passes on both levels | `make test` |
| SLVT share | at most 25% of instances | slice 10.4%, top 4.8% after placement | runs S6 and T6 |
| Sustained rate | at least 285 lines per 1000 cycles | 285.8 | bench `test=workload` |
| Data latency | at most 12 cycles | 7 | bench `test=latency` |
| Status latency | at most 58 cycles | 56 | bench `test=latency` |
| Random and streaming rates | reported only | 223.8 and 264.6 | bench `test=rates` |
| Cold-walk status latency | reported only | 476 cycles from request, 55 from the data's last beat | bench `test=latency` |
| Slice size | about 27,000 cells (estimate) | 67,668 synthesized, 66,581 placed, CB_DEPTH 11 | run S6, `runs/size.rst` |
| Top's own size | about 13,000 cells (estimate), 39,000 at most by the size check | 80,236 synthesized, not met | `runs/size.rst` |
| Mutants | 26 of 30, and 14 of 20 in control | slice 27 of 30 and 17 of 20; top 27 of 30 and 16 of 20 | `make test` on f766ccc, `runs/mutants.rst` |
| Skew, IR drop, rule report, DRC, LVS | as specified | not reached: no clock tree or routing yet | |

## Test command

```
make test
```

It runs the unit tests of the reference model, the sign-off command's lock, design and bench checks on
both levels, the flow of `mie_slice` through placement with its floorplan checks, and the early
constraint checks of both levels. `.ci/run` installs what it needs and calls it.

Other targets:

| Command | What it does |
|---|---|
| `make place-mie_slice`, `make place-mie_top` | synthesis, floorplan, power grid, scan flops and placement of one level |
| `make model` | the Murphi models of the protocol and the lookup-commit pipeline (needs `rumur`) |
| `tests/tb/run.sh` | the twelve runs of the top-level testbench in Verilator |
| `make -C tests/mac` | the MAC unit's own bench against the reference vectors |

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
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `designs/`, `signoff/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification (`plan.rst`, `interface.rst`), design review, protocol models |
| `runs/` | run table, run records and layout pictures |
| `tests/` | unit benches and test inputs (`tests/cases/`) |

## Open items

The design has not been through a whole sign-off run. What is open:

- Clock trees, routing, GDS and every check that needs them (hold, skew, clock slew, IR drop, DRC,
  LVS, the rule report). `signoff/pending` lists each with its reason.
- The top's own logic is about 80,000 cells against a size bound of 39,000 (`runs/size.rst`).
- The top misses the placement margin by 7 ps against the current slice (run T4, node cache path),
  and one of two placements stopped in detailed placement on a repair buffer (run T3).
- Coverage, gate-level simulation, equivalence and crossings have not been run by the sign-off
  command. The project's own scripts for scan shift, the four-state reset simulation, flat timing,
  skew and the rule report are not written yet.
- Mutant survivors that the bars allow are listed in `runs/mutants.rst`. Each still wants a better test.
- The reset epoch that the protocol models call for on read tags is not built. Until it is, the
  controller must drop reads that it accepted before a clk_mc reset (`doc/interface.rst`).
- The commit buffer has no replay path. The protocol models showed that replaying stale-counter users
  after a re-sign goes wrong, so a re-sign first drains the leaf line's users and no stale counter can
  be used (`doc/plan.rst`, Re-sign and replay).
