Jaluit-MIE design plan
======================

The engine is hardened in two levels. The slice partition ``mie_slice`` holds a MAC unit, a
leaf-counter cache and a commit buffer, and is placed four times. The top ``mie_top`` holds the port
registers, the address distributor, the response merge, the clk_mc crossing, the upper-tree node cache
and the config decoder. Each slice owns the data lines whose address bits 1:0 equal its number, their
leaf lines and the upper-tree lines above them.

Units
-----

============================ ======== ==============================================================
Unit                         Level    Files
============================ ======== ==============================================================
MAC unit                     slice    ``mie_mac.sv`` and its stage modules
commit buffer                slice    ``mie_commit_buffer.sv``
leaf-counter cache           slice    ``mie_leaf_cache.sv``
slice control                slice    ``mie_slice.sv``, ``mie_slice_*.sv``
address distributor          top      ``mie_distributor.sv``
response merge               top      ``mie_response_merge.sv``
clk_mc crossing              top      ``mie_crossing.sv``, ``mie_async_fifo*.sv``, ``mie_dn_port.sv``
node cache                   top      ``mie_node_cache*.sv``
config decoder, side band    top      ``mie_config.sv``, ``mie_sideband.sv``
slice input bus              top      ``mie_slice_bus.sv``
downstream request queue     top      ``mie_dn_queue.sv``
wrappers                     both     ``mie_sram_*.sv``, ``mie_regfile_64x64.sv``,
                                      ``mie_clock_gate.sv``, ``mie_sync.sv``, ``mie_reset_sync.sv``
============================ ======== ==============================================================

Memories
--------

=================== ===== ============================================================================
Macro               Count Use
=================== ===== ============================================================================
fakeram_256x128     8     leaf-counter cache data, two per slice (line i in rows 2i and 2i+1 of both)
fakeram7_128x64     4     leaf-counter cache tag and state, one word per line, one per slice
fakeram_256x128     2     node cache data at the top
fakeram7_256x32     1     node cache tag and state, two words per line
fakeregfile_64x64   10    crossing FIFOs, five for requests and five for responses (320 bits)
=================== ===== ============================================================================

All SRAMs are single-port with a registered read. A read issued in cycle t returns data in cycle t+1,
and the RTL uses read data only in that cycle. The register files write on clk_mc or clk_core and read
on the other clock.

Clocking and reset
------------------

- ``clk_core`` clocks the slices, the node cache, the distributor, the merge and the core side of the
  crossing. ``clk_mc`` clocks the downstream port registers, the write side of the response FIFO and
  the read side of the request FIFO.
- Each reset pin passes a two-flop synchronizer (``mie_reset_sync``) in its own domain. All other
  registers use a synchronous reset or none. The slices receive the synchronized core reset through one
  more register at the slice boundary, so a slice leaves reset one cycle after the top.
- Clock gates (``mie_clock_gate``, one ICG cell) have their test enable on ``scan_en``. Each commit
  buffer entry's line register, the MAC unit's message registers and each idle unit are gated. Synthesis
  adds fine-grained gates on enabled registers by script.

Clock trees
-----------

The tree builder runs once for each clock, with the clock pins of the SRAMs and of the hardened
slices taken off the net, since it would put them on a tree of their own and clock the SRAMs well
ahead of the registers. Tree nets above the leaf buffers route on M5 and M6 in the slice and on M5 to
M7 at the top, as rule 1 asks, at the default width and spacing. Clock wires are estimated at M5's
resistance, not the platform's average.

- The builder balances the branches behind clock gates only coarsely. A leaf group (the flip-flops on
  one clock net) that lies more than 45 ps ahead of the 99th percentile of the groups' mean latencies
  at the slow corner gets delay buffers in front of its driver, until it is within 25 ps of it. Where
  the driver also feeds other buffers or gates, the group's flip-flops first move behind a buffer of
  their own, so that the delay reaches them alone.
- Leaf clusters hold at most 12 sinks within 30 um, for the clock-pin slew limit of 60 ps at TT.
- Once the tree stands, each scan chain is stitched again with the same flip-flops, leaf net by leaf
  net, in an even number of bands of about 10 um that start at the chain's scan input and end near its
  scan output. Consecutive flip-flops then mostly share a leaf net and need no hold delay.
- Each SRAM clock pin has a chain of its own from a buffer beside the clock's root: repeaters every
  100 um, delay cells and a buffer at the pin. The chain is set 40 ps ahead of the mean flip-flop
  latency of its clock, because the SRAMs' inputs need 50 ps of hold at every corner.
- At the top, the slices' clock pins hang on a trunk that runs from a buffer beside the clk_core pin
  east along the strip, just south of the slices, with a repeater every 100 um and a tap buffer under
  each slice's pin. Taps nearer the clk_core pin get delay buffers until all four slices see the clock
  together. The slice's views record the mean latency of its flip-flops, and the trunk or the top's
  own tree is then delayed so that a slice's flip-flops and the top's see the clock together.
- A clock gate stands at the root of its own subtree, so it sees the clock 170 to 220 ps before the
  flip-flops behind it, and its enable setup is 70 to 110 ps. An enable path therefore has about
  700 ps. In the slice, the commit buffer's line gates and one synthesized gate on a port input miss
  that at the slow corner (``runs/slice_route.rst``).

Slice interface
---------------

Every slice input is registered at the slice boundary and every slice output comes from a register, so
the wires between the top and a slice have a whole cycle. The ready inputs are the exception. They
drive only the enables of the output registers, so each handshake is an ordinary valid and ready pair.
The top drives each ready input from a register of its own with no logic after it, so the slice's
constraints give the top 450 ps of the cycle for them and 600 ps for every other port. ``CB_DEPTH`` (8 to 16, default 11) is the only
parameter. The top does not pass it to the slice instances, since the slice is hardened at its own
default, so the two defaults must be equal. With the top at 10 and the slices at 11, the top's read
table would drop the data of every read from entry 10.

==================== ===== ====== ===================================================================
Port                 Dir   Width  Description
==================== ===== ====== ===================================================================
clk                  in    1      clk_core
rst_n                in    1      Synchronous reset, active low
scan_en, test_mode   in    1      Test controls
scan_in, scan_out    in/out 2     Scan chains
slice_id             in    2      Slice number, tied at the top
in_valid             in    1      Input bus beat valid
in_kind              in    3      Message kind, see below
in_write             in    1      REQUEST: write
in_tag               in    8      REQUEST: upstream tag. DATA: engine tag. NODE: node tag. JOB: job id
in_addr              in    30     Line address (CONFIG: register number in bits 3:0)
in_aux               in    64     DATA: MAC in bits 27:0. NODE: counter. JOB: counter
in_level             in    3      JOB: flags word (tree level)
in_data              in    256    Beat data
in_last              in    1      Last beat of the message
req_credit           out   1      One REQUEST buffer freed (pulse)
job_credit           out   1      The JOB buffer freed (pulse)
dn_valid, dn_ready   out/in 1     Downstream request transfer
dn_write             out   1      Write
dn_tag               out   8      Engine tag
dn_addr              out   30     Line address
dn_mac               out   28     MAC (writes)
dn_data              out   128    Quarter line, bits 127:0 first
dn_last              out   1      Last transfer of the request
dn_forward           out   1      Read data also goes upstream
dn_up_tag            out   8      Upstream tag for forwarded read data
dn_accept            in    1      Oldest unacknowledged line of this slice accepted at dn_req_ (pulse)
mc_restart           in    1      The channel side was reset (pulse)
rsp_valid, rsp_ready out/in 1     Upstream response
rsp_kind             out   2      1 read status, 2 write done
rsp_tag              out   8      Upstream tag
rsp_status           out   2      0 ok, 1 poison, 2 error
node_valid,          out/in 1     Node request
node_ready
node_op              out   2      0 GET, 1 INC, 2 DONE
node_index           out   20     Slice-local leaf index
node_tag             out   8      Returned with the NODE answer
job_done             out   1      Upper-tree job result valid (pulse, no back-pressure)
job_id               out   8      Job id
job_mac              out   28     MAC of the job's line
event_valid,         out/in 1     Side-band event. The top holds event_ready high outside reset.
event_ready
event_kind           out   2      1 mac_fail, 2 tree_fail, 3 rebase_fail
event_addr           out   30     Line address
idle                 out   1      No entry in use, no buffered message, no job
==================== ===== ====== ===================================================================

After ``rst_n`` rises the top sends a slice no message until its ``idle`` output is high.

Input bus
~~~~~~~~~

The input bus is driven from one register in the top and broadcast to all four slices, each with its
own ``in_valid``. A two-beat message is sent on two consecutive cycles. The slice accepts every beat
that arrives, and the top sends only what the slice has room for:

===== ========= ====== ==============================================================================
Kind  Name      Beats  Rule
===== ========= ====== ==============================================================================
0     REQUEST   1 or 2 Upstream read (one beat) or write (two). Sent only against a credit. The top
                       holds two credits per slice after reset and regains one per ``req_credit``.
1     DATA      2      Read response for an engine tag of this slice. The whole MAC is in
                       ``in_aux[27:0]`` of beat 1. Always taken.
2     NODE      1      Answer to a GET or INC, ``in_data[1:0]`` is 0 ok or 1 tree failure. Always
                       taken.
3     JOB       2      Upper-tree MAC job. Sent only against the one JOB credit.
4     CONFIG    2      KEY or RANGE register, broadcast. Sent only while every slice is idle.
===== ========= ====== ==============================================================================

Fields not listed for a kind are ignored.

Downstream request bus
~~~~~~~~~~~~~~~~~~~~~~

Each slice has its own 128-bit bus to the downstream request queue. A read is one transfer and a write
four, sent back to back. The top acknowledges lines in the order the slice sent them, with one
``dn_accept`` pulse per line once that line's last beat has been accepted at ``dn_req_``. After a clk_mc
reset the top pulses ``mc_restart`` once the crossing is usable again. The slice then sends again,
oldest entry first, every line that it has not seen acknowledged and every read whose DATA has not
arrived. Such a read is sent with ``dn_forward`` high, because its data never went upstream.

The top takes every transfer into a two-place buffer beside its slice, ahead of the arbiter, because
the slice outputs arrive late in the cycle. ``dn_ready`` is high while the buffer will have a place free
in the next cycle, so a slice can hand over up to two transfers before its line is granted. While the
channel side restarts, ``dn_ready`` stays low between lines and the lines left in the buffers are granted
and dropped, since the slices send them again. ``mc_restart`` is pulsed only when every buffer is empty
and no slice is part way through a line. ``dn_ready`` is low in the cycle of the ``mc_restart`` pulse
and in the four cycles after it.

Engine tags
~~~~~~~~~~~

=========== ===================================================================================
Tag bits    Meaning
=========== ===================================================================================
7           0 slice request, 1 node cache request
6:5         slice (slice requests)
4:0         commit buffer entry (slice requests)
6:0         node cache request number (node cache requests)
=========== ===================================================================================

The top keeps the upstream tag and forward bit of each slice read in a table indexed by engine tag,
written when the read passes the downstream request queue. The table registers the write before it
decodes the entry, and it registers the tag of each response beat as it leaves the register file, so
the 48-way select starts at flip-flops and answers for beat 0 in beat 1's cycle. Both the write and
the lookup move by one cycle, so every lookup sees the table as it would without the registers.

Response merge
~~~~~~~~~~~~~~

The merge keeps each slice's response in a register of its own and writes read data, slice responses
and config done into a queue of three entries, read data first. A read line starts only when the queue
can take both of its beats with no entry leaving, so read data never waits at the merge.

A read line's beats are written at the write position and the one after it in the two cycles they
leave the register file, whether or not the line goes upstream, so the entries' write enables depend
on registers only. The table's forward bit arrives in beat 1's cycle, and only then do the write
position and the count take both beats, with the upstream tag written into both entries. Both slots
are free then, because the line started with at most one entry in use and nothing else is written while
its beats arrive. A line that is not forwarded leaves the two slots as free as before.

The entries stand in a ring. A push writes at the write position, which only pushes move, and
``up_rsp_ready`` moves only the read position and the count. The ready input arrives half way through
the cycle, so it must not steer the 807 entry flip-flops along the strip or their clock gates, which
missed setup at the placement estimate (``runs/top_route.rst``). The ``up_rsp_`` outputs are the entry
at the read position, a three-way select by a registered one-hot position, inside the 500 ps output
budget. While ``up_rsp_valid`` is low they show whichever entry the read position points at.

The read position is held in four equal copies, one for each 64-bit quarter of ``up_rsp_data``, so
that no flip-flop drives selects along the whole south edge. Kind, tag, status and last use the copy
of bytes 16 to 23, since most of their pins lie in the east half of the node cache column. Synthesis
keeps the copies apart, and ``up_rsp_ready`` then reaches 15 flip-flops.

Node requests
~~~~~~~~~~~~~

The node cache serves each slice's node requests in order.

== ===== ================================================================================================
Op Name  Meaning
== ===== ================================================================================================
0  GET   Return the parent counter of leaf ``node_index`` (a NODE answer). The node cache fetches and checks
         the upper-tree lines on the way as needed.
1  INC   Raise the parent counter of leaf ``node_index`` by one and return the new value.
2  DONE  The fill or evict that was given a counter of leaf ``node_index`` has finished (fill checked,
         or evict write accepted). No answer.
== ===== ================================================================================================

Before the node cache re-signs the children of an overflowing upper-tree line it waits until every GET
and INC already answered from that line has been followed by its DONE, and it answers no new GET or INC
from that line until the re-sign has finished. DONE is taken on arrival and never queues behind a GET
or INC, because an INC that waits at the head of the queue for a DONE behind it would never proceed.
The node cache also holds a slice's GET or INC while ``CB_DEPTH`` counters granted to that slice are
not yet done, which keeps the bounded lag.

Re-sign and replay
~~~~~~~~~~~~~~~~~~

The protocol models showed that replaying stale-counter users after a leaf re-sign goes wrong in
three ways (see the protocol models note). A re-sign therefore starts only when no entry that took a
counter from the leaf line is left in the commit buffer. The overflowing write waits at lookup, no
younger request on that leaf line is looked up meanwhile, and the re-sign entries are allocated ahead of
the write. No entry can then hold a counter that the re-sign changed, so a stale-counter use cannot
occur and the commit buffer has no replay path. The cost is one drain of the line's users per impossible
rebase, which is rare.

Reset epoch
~~~~~~~~~~~

The protocol models showed that a controller that still answers a read accepted before a clk_mc reset
gets the read twice, once from before the reset and once after the engine sends it again. Their fix is
a one-bit reset epoch in the engine tag, stepped at each clk_mc reset, with answers from an older epoch
dropped. The RTL does not carry the epoch yet. The interface therefore requires the controller to drop
every read that it accepted before a clk_mc reset, and the epoch is an open item.

Upper-tree jobs
~~~~~~~~~~~~~~~

The node cache sends MAC work as JOB messages to any slice holding a JOB credit, so a walk up the tree
runs its compressions side by side. Inside the slice, jobs take the MAC unit first, then metadata lines,
then data lines. The MAC comes back on ``job_done`` with the job's id.

MAC unit
--------

One half-round unit of four G functions alternates column and diagonal steps. Each G is cut into three
pipeline stages, so a compression takes 42 cycles and three compressions are interleaved, one per
stage. A new compression can start every 14 cycles on average. The next job is staged while the current
ones run, and a compression starts on the line's first beat, because the first column step reads only
message words 0 to 7.

Latency budget
--------------

Both latency paths are counted from the clk_mc edge that accepts the last beat of a read response at
``dn_rsp_``. The crossing publishes a line only when both beats are in the FIFO, so the plan's credit of
one clk_mc cycle for the first beat does not apply.

=============================================== =========== =====================================
Step                                            Registers   Time
=============================================== =========== =====================================
``dn_rsp_`` port register                       1           1.25 ns (clk_mc)
FIFO write and pointer publish                  1           1.25 ns (clk_mc)
pointer synchronizer                            2           2 to 3 cycles with the clock phase
register-file read                              1           1 cycle
merge capture, ``up_rsp_`` queue entry          2           2 cycles
read table answer for beat 0, in beat 1's cycle 1           1 cycle
data path total                                             at most 10 cycles, 8 measured
=============================================== =========== =====================================

The status path shares the first four steps, then runs through the slice. Beat 0 of the copy reaches
the slice a cycle before beat 1 and starts the compression, so the slice's share counts from beat 1.

=============================================== =====================================
Step                                            Cycles
=============================================== =====================================
crossing, as above, to the register-file read   6 to 7
input bus register                              1
MAC staging and launch, from beat 1             2
compression                                     42
compare register                                1
retire into the slice response register         1
merge capture and ``up_rsp_`` queue entry       2
status path total on an idle engine             55 to 56, 56 measured
=============================================== =====================================

On an idle engine every MAC slot is free when the copy arrives. Under load a compression can wait up to
two more cycles for its slot's phase, which the bound does not cover.

The MAC unit registers its stage-1 inputs ahead of the first stage, which costs one cycle over the
plan's 42 and leaves no slack beyond the two cycles of the slot phase. A fourth pipeline stage per G
would break the bound.

Throughput
----------

Each slice starts one compression every 14 cycles, so the block sustains four lines per 14 cycles, 285.7
lines per 1000 cycles. A read entry lives about 62 cycles plus the memory latency L, so one line per 14
cycles needs ``CB_DEPTH`` of at least (62 + L) / 14. The channel model's 60 ns needs 9 entries, and 12
entries cover L up to 106 ns.

Size
----

The counts at first synthesis are in the run record on cell counts. The slice maps to about 64,000
cells at ``CB_DEPTH`` 11 and the top's own logic to about 80,000, against estimates of 27,000 and
13,000. Most of the difference is storage that the function needs and the plan did not count.

- Each commit-buffer entry holds a whole line, and the buffer has two 256-bit read ports over all
  entries, one toward the MAC unit and one toward the downstream bus.
- The MAC unit keeps a 512-bit message and a 512-bit state for each of its three slots, a staging
  register and the stage registers, 4,094 flip-flops in all.
- The distributor holds four whole requests for each slice, and the node cache holds 16 root counters,
  a 16-deep request queue per slice and 16 transit entries.

``CB_DEPTH`` is 11, the smallest depth that keeps the sustained workload at 285 lines per 1000 cycles
(250.1 at 9, 268.4 at 10, 285.7 at 11). A read holds its entry from lookup to retire, which with the
crossing in both directions is longer than the 62 cycles plus 60 ns of the first estimate.

Floorplan
---------

The outline follows from the slice's area and the 2:1 rule.

- A slice's core is its cell area over 48%, plus its three SRAMs (3,170 um2). It is made twice as tall
  as it is wide, which gives about 117 x 231 um. The two 256x128 SRAMs stand in the north corners with
  their pins facing each other and the 128x64 tag SRAM between them, so the cache control sits in the
  space they enclose and the commit buffer lies between it and the south pins.
- The top places S0, S1, the 100 um node cache column, S2 and S3 in a row, with 10 um channels
  between S0 and S1 and between S2 and S3. The row is about 587 um wide. Under it an 80 um south strip
  holds the port registers, distributor, merge, crossing and config decoder, so the top is about
  592 x 314 um.
  The slices block M2 to M6, so every wire of the top runs in the strip or the column. With a 50 um
  strip and a 60 um column the top's global routing overflowed along the strip, where the slice
  bus, the downstream data and the response merge run east and west, and spilled over the slices
  (run T10, ``runs/top_route.rst``). With 70 and 80 um it still overflowed around the column, where
  the placer had packed the top's logic to its target density of 60%; the top now places at 40%.
- Slice origins sit on a 0.768 um grid, a common multiple of the M5 pitch and of the four-track period
  of M6 and M7, so the slices' reserved tracks stay in phase with the top's.
- The ten crossing register files stand in five pairs along the strip, each request file beside the
  response file of the same 64 bits.
- All slice pins are on the slice's south edge. The top's wide ports are on its south edge, and
  clocks, resets, scan and side band on its west edge.
