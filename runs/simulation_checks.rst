Scan shift and reset simulations
================================

Two of the project's own checks are simulations that the sign-off command does not make. The scan
shift simulation (``scripts/scan_shift``) flushes a pseudo-random sequence through every chain of a
level's gate netlist. The four-state reset simulation (``scripts/reset_sim``) holds both resets for
their minimum length and then watches every one-bit output of ``mie_top`` for X and Z.

Scan shift
----------

The script first follows each chain in the netlist from ``scan_out`` back to ``scan_in``. Only scan
flops, buffers, inverters and the ``mie_slice`` blocks may lie on the way, and the walk gives each
chain's flop count and inversion parity. It then builds the netlist in Verilator with cell models read
from the kit's Liberty, the hand-written clock gate model and the macro models, with ``scan_en`` and
``test_mode`` high and both clocks at 100 MHz. All chains shift at once for twice the longest chain
plus 64 cycles. A chain passes when ``scan_out`` repeats ``scan_in`` after exactly the counted number
of cycles, with the counted parity, in every cycle from then on. The count must also match the chain
line of the placement report. At the top, chains 0 to 7 pass through the slices, so the top netlist is
built together with the slice netlist.

The final netlists do not exist yet. We wrote both netlists from the placed databases
(``write_verilog -remove_cells {TAPCELL*}``): the slice database with 8,124 flops per chain, and the top
database of run T6.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
     - Parity
     - Returned after
     - Result
   * - ``mie_slice``
     - 0, 1
     - clk
     - 8,124 each
     - even
     - 8,124 cycles
     - pass
   * - ``mie_top``
     - 0 to 7 (slices)
     - clk_core
     - 8,124 each
     - even
     - 8,124 cycles
     - pass
   * - ``mie_top``
     - 8
     - clk_core
     - 18,989
     - odd
     - 18,989 cycles
     - pass
   * - ``mie_top``
     - 9
     - clk_mc
     - 1,000
     - even
     - 1,000 cycles
     - pass

Every one of the 16,248 scan flops of the slice and the 84,981 of the top lies on a chain. The counts
agree with the placement reports. No chain has an inverter or a repair buffer that inverts.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells simulated
     - Build
     - Shift
     - Whole run
   * - ``mie_slice``
     - about 67,000
     - 112 s
     - 16,312 cycles, 4 s
     - 2 min 0 s
   * - ``mie_top``
     - about 80,000 and four slices
     - 435 s
     - 38,042 cycles, 24 s
     - 7 min 45 s

Verilator is two-state, so an X cannot be seen as such. Every register starts from a random value
instead (``+verilator+rand+reset+2``). Any value at ``scan_out`` that does not come from ``scan_in``
then breaks the match, which is how a chain that returns X after the flush would show.

Reset simulation
----------------

The testbench (``tests/reset/reset_tb.sv``) runs ``mie_top`` in Icarus with clk_core at 1.0 GHz and
clk_mc at 800 MHz from time zero. Every input is held at an idle value (valid low, ready high, data,
scan and test pins low). Both resets are low for 20 ns, the minimum that the interface specification
gives (16 clk_mc cycles, 20 clk_core cycles), and rise together between clock edges. From then on each
one-bit output is sampled at every falling edge of its own clock, for 1,000 clk_core cycles and 800
clk_mc cycles. Registers without reset and all memories start at X.

Icarus cannot elaborate the RTL as written (variable indices inside constant selects, in the commit
buffer). Yosys therefore writes the design out first with ``read_slang --keep-hierarchy``, ``proc``,
``bwmuxmap`` and ``opt_clean``, and nothing else, so no register gets an initial value. The script
stops if the written Verilog holds an ``initial`` statement or a Yosys cell. A flat conversion gave the
same results as the hierarchical one.

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
     - RTL (9ba0eaa)
     - Synthesized netlists
   * - ``up_req_ready``
     - clk_core
     - known
     - known
   * - ``up_rsp_valid``
     - clk_core
     - known
     - known
   * - ``up_rsp_last``
     - clk_core
     - X in every cycle
     - X in every cycle
   * - ``sb_valid``
     - clk_core
     - known
     - known
   * - ``sb_lost``
     - clk_core
     - X in every cycle
     - X in every cycle
   * - ``dn_req_valid``
     - clk_mc
     - known
     - known
   * - ``dn_req_write``
     - clk_mc
     - X in every cycle
     - X in every cycle
   * - ``dn_req_last``
     - clk_mc
     - X in every cycle
     - X in every cycle
   * - ``dn_rsp_ready``
     - clk_mc
     - known
     - known

The check fails on four outputs. Each comes from a register that is loaded only with a transfer and
has no reset:

- ``up_rsp_last`` is ``entry_q[0].last`` of the response merge.
- ``dn_req_write`` and ``dn_req_last`` are ``port_beat.write`` and ``port_beat.last`` of the
  downstream port, loaded on ``port_load``.
- ``sb_lost`` is loaded in the side band only when an event is sent.

Every valid and ready output is known, so no handshake sees an X, but the four bits stayed X until
the first transfer. Each of the four registers now takes 0 on its domain's reset (the downstream port's
on ``mc_down``). The RTL run after that change prints a PASS line for all nine outputs. The netlists
of the frozen RTL, synthesized without state-machine extraction (the top from T10's synthesis script,
the slice from S11's), print a PASS line for all nine outputs too
(``make BUILD=build/r5 reset-sim-netlist``).

The RTL run takes 35 s (conversion 20 s, build 7 s, simulation 8 s). The synthesized netlists
(``build/mie_top/1_synth.v`` of run T6 and ``build/mie_slice/1_synth.v``, with cells from Liberty)
take 95 s (build 47 s, simulation 46 s), so they are practical to run as well.

Faults
------

Each planted fault must make its check fail with the expected line. The scan faults are planted in a
copy of the slice netlist by ``scripts/scan_shift_fault``, and the reset fault in a copy of
``rtl/mie_config.sv`` by ``scripts/reset_sim --fault``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Line printed
   * - SI of a chain-0 flop half way along moved to its own D input
     - ``FAIL chain 0: netlist trace passes OA21x2_ASAP7_75t_R _077692_ pin Y in mie_slice, which is not
       a scan path; the pattern never returned at scan_out``
   * - SE of the same flop tied low
     - ``FAIL chain 0: the pattern never returned at scan_out``
   * - chain 0 of the placement report one flop longer
     - ``FAIL chain 0: the placement report has 8125 flops, the netlist 8124``
   * - netlist missing
     - ``FAIL input: .../absent.v is missing or empty``
   * - reset of the configuration sequencer's state removed
     - ``FAIL up_req_ready: X or Z in 434 of 1000 clk_core cycles after reset, first in cycle 3``

The SE fault leaves the netlist walk intact, so only the simulation can catch it. A clock gate whose
test enable is not on ``scan_en`` would also pass the walk and fail only in simulation, but that fault
was not planted.

Problems met
------------

- Verilator did not finish the top in over ten minutes with its DFG optimization on. With ``-fno-dfg``
  and C++ compiled at ``-O0`` it builds in about seven minutes. A hierarchical build with the slice as
  its own block built in four minutes but simulated six times slower, and was dropped.
- In Verilator 5.046 an unpacked array of dynamic arrays kept none of its writes, and every chain
  seemed to return after 0 cycles. The testbench now uses one flat dynamic array per direction.
- The first testbench drove the chains in a window that held the clk_mc edge, so chain 9 came back
  after 999 cycles for 1,000 flops. Driving at 1 ns and sampling at 4 ns into the period, with
  clk_core rising at 5 ns and clk_mc at 7.5 ns, gives 1,000.
- Icarus shifts the slice at about 17 cycles per second and crashed on the top, so it is not used for
  the scan shift.

What was not run
----------------

- The scan shift ran on netlists of placed databases, before clock tree and routing, so clock buffers
  and hold buffers on the chains are not yet in it. It must be repeated on ``final.v`` of both levels.
- The top's scan run takes about eight minutes, over the few minutes aimed at.
- A chain that passes from a clk_core flop to a clk_mc flop loses a cycle and fails, but one that passes
  the other way shifts correctly and is not caught here.
- The reset simulation covers both resets together at their minimum length from an all-X start, with
  idle inputs. Each reset alone, mid-traffic resets and random start states are left to the testbench.
- The reset simulation has not been run on the final netlists.

Randomized start
----------------

``tests/tb/run.sh`` starts every bench run with ``+verilator+rand+reset+2``: every register, memory
and bench variable without an initial value starts random, as in the sign-off command's gate-level
runs. Without it the bench had run from zeros, and a fault in the bench itself (a conditional read of
an associative array, which Verilator evaluates in both arms and which inserts a random default for
a missing key) stayed hidden while every gate-level run failed (``slice_closure.rst``). All twelve
runs pass from a randomized start, with the same figures.


Run S14
-------

The scan shift on S14's final netlist passes both chains (8,115 flip-flops each, inverting, all
16,230 scan flip-flops on the chains), built in 119 s and shifted in 2 s.

The scan shift on S15's final netlist passes both chains the same way (built in 125 s).


Scan gates at the top
---------------------

Since 43b5ca4 the top passes the slices' chains through an AND with ``scan_en`` on each side, and the
trace follows a chain through a two-input AND or NAND whose other input is ``scan_en`` or a buffered
copy of it. With that trace, S15's final netlist passes both chains as before, and the four planted
faults (``broken_link``, ``scan_enable``, ``report_count``, ``missing_netlist``) are caught with their
expected lines. A planted OR in place of a scan gate fails the trace on a small netlist written for
the test, which is not kept. The top has no final netlist. On T17's netlist after its tree (the RTL
of 43b5ca4, with S15's final slice netlist inside), all ten chains pass through the gates: chains 0
to 7 with 8,115 flip-flops each, chain 8 with 18,992 and chain 9 with 1,000, and all 84,912 scan
flip-flops lie on the chains.
