Jaluit-MIE interface
====================

Jaluit-MIE sits between the home agent and one DDR5 subchannel controller. Every line read from the
protected range is checked against a 28-bit MAC, and every line written there is signed. Read data is
returned upstream as soon as it arrives from the channel, and the verdict follows as a separate status
response. This note specifies what is seen at the ports, fully enough to verify the block from it.

All four wide ports move 64-byte lines as two 256-bit beats. Beat 0 carries bytes 0 to 31 of the line
(line bits 255:0) and beat 1 carries bytes 32 to 63. Addresses are 64-byte line addresses.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
clk_core       in    1     Core clock, 1.0 GHz
clk_mc         in    1     Channel controller clock, 800 MHz, asynchronous to clk_core
rst_core_n     in    1     Core domain reset, active low, asynchronous at the pin
rst_mc_n       in    1     Channel domain reset, active low, asynchronous at the pin
scan_en        in    1     Scan shift enable
test_mode      in    1     Scan test mode (reset synchronizers bypassed)
scan_in        in    10    Scan chain inputs
scan_out       out   10    Scan chain outputs
============== ===== ===== ==============================================================

Scan chains 0 to 7 run through the slices (two per slice, slice s owns chains 2s and 2s+1). Chain 8
covers the top's clk_core registers and chain 9 its clk_mc registers. In functional mode scan_en and
test_mode are held low. The top passes chains 0 to 7 to and from the slices only while scan_en is high,
so scan_out[7:0] are low and scan_in[7:0] are ignored while it is low.

Upstream request (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ============================================================
Port             Dir   Width Description
================ ===== ===== ============================================================
up_req_valid     in    1     Beat valid
up_req_ready     out   1     Beat accepted when valid and ready are both high
up_req_opcode    in    2     0 read, 1 write, 2 config, 3 reserved
up_req_tag       in    8     Request tag, returned with every response to the request
up_req_addr      in    30    Line address (config: register number in bits 3:0)
up_req_data      in    256   Beat data (write and config only)
up_req_last      in    1     Last beat of the request
================ ===== ===== ============================================================

A read and a reserved request are one beat. A write and a config request are two beats, beat 1 with
last high. Opcode, tag and address are taken from beat 0. The beats of one request are accepted in
order, and the home agent may insert idle cycles between them. Once up_req_valid is high the home agent
holds it high, with the beat unchanged, until the beat is accepted. A tag must not be reused until the
last response to its request has been sent.

Upstream response (clk_core)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ============================================================
Port             Dir   Width Description
================ ===== ===== ============================================================
up_rsp_valid     out   1     Beat valid
up_rsp_ready     in    1     Beat accepted when valid and ready are both high
up_rsp_kind      out   2     0 read data, 1 read status, 2 write done, 3 config done
up_rsp_tag       out   8     Tag of the request
up_rsp_status    out   2     0 ok, 1 poison, 2 error
up_rsp_data      out   256   Read data beat (kind 0 only, zero otherwise)
up_rsp_last      out   1     Last beat of the response
================ ===== ===== ============================================================

Every read gets a read data response (two beats, status ok) and later a read status response (one
beat). Every write gets one write done response and every config or reserved request one config done
response. The two beats of a read data response are sent on consecutive accepted beats and are never
interleaved with another response. Once up_rsp_valid is high it stays high, with the beat unchanged,
until the beat is accepted.

Downstream request (clk_mc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ============================================================
Port             Dir   Width Description
================ ===== ===== ============================================================
dn_req_valid     out   1     Beat valid
dn_req_ready     in    1     Beat accepted when valid and ready are both high
dn_req_write     out   1     1 write, 0 read
dn_req_tag       out   8     Engine tag, returned by the controller with the read response
dn_req_addr      out   30    Line address
dn_req_data      out   256   Write data beat
dn_req_mac       out   14    MAC bits 13:0 on beat 0, bits 27:14 on beat 1
dn_req_last      out   1     Last beat of the request
================ ===== ===== ============================================================

A downstream read is one beat and a downstream write two. Once dn_req_valid is high it stays high,
with the beat unchanged, until the beat is accepted, and beat 1 of a write follows beat 0 with no other
request between them. A request is accepted when its last beat is accepted. Up to 128 engine tags may
be outstanding, and a tag is not reused before its response has been received. Besides data lines the
engine reads and writes counter-tree lines in the tree region.

Downstream response (clk_mc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================ ===== ===== ============================================================
Port             Dir   Width Description
================ ===== ===== ============================================================
dn_rsp_valid     in    1     Beat valid
dn_rsp_ready     out   1     Beat accepted when valid and ready are both high
dn_rsp_tag       in    8     Tag of the read
dn_rsp_data      in    256   Read data beat
dn_rsp_mac       in    14    MAC bits 13:0 on beat 0, bits 27:14 on beat 1
dn_rsp_last      in    1     Last beat of the response
================ ===== ===== ============================================================

The controller answers every accepted read with two beats, in any order between different tags, but
never interleaves the beats of two responses. It may leave idle cycles between the two beats of a
response. Once dn_rsp_valid is high the controller holds it high, with the beat unchanged, until the
beat is accepted.

Outside reset the engine keeps dn_rsp_ready high, except that it takes no first beat while its 32-line
response buffer is full. Such a stall has no bound, because up_rsp_ready held low keeps the buffer
full.

Side band (clk_core)
~~~~~~~~~~~~~~~~~~~~

============ ===== ===== ================================================================
Port         Dir   Width Description
============ ===== ===== ================================================================
sb_valid     out   1     Event valid for one cycle
sb_event     out   2     1 mac_fail, 2 tree_fail, 3 rebase_fail
sb_addr      out   30    Line address of the event
sb_lost      out   1     At least one event from the same source was dropped before this one
============ ===== ===== ================================================================

The side band has no back-pressure. Each slice and the node cache queue up to four events. A slice
raises mac_fail and rebase_fail for its data lines and tree_fail for the leaf lines that it fills. The
node cache raises tree_fail for L1 to L3 lines and for the leaf lines that it re-signs, and rebase_fail
for upper-tree overflows. An event that finds its queue full is dropped, and the next event reported
from that source carries sb_lost. For mac_fail sb_addr is the data line address. For rebase_fail it is
the address of the line whose counter overflowed (a data line, or a child tree line for an upper-tree
overflow). For tree_fail it is the address of the tree line that failed.

Configuration
-------------

A config request (opcode 2) writes one register, selected by up_req_addr[3:0], from its 512 bits of
data. Until a key and a non-empty range are loaded, nothing is protected.

======== ========== =======================================================================
Register Name       Contents
======== ========== =======================================================================
0        KEY        Beat 0: 256-bit MAC key. Beat 1 is ignored.
1        RANGE      Beat 0: bits 1:0 protected region (the range starts at line address
                    region * 2^28), bits 60:32 range size in lines (0 to 2^28, 0 disables
                    protection), bits 102:96 tree base (the tree region starts at line address
                    tree base * 2^23). Other bits and beat 1 are ignored.
2        ROOTS_LO   Root counters 0 to 7. Root k is in bits 64k+63 to 64k of the 512-bit
                    request data, so roots 0 to 3 are in beat 0 and roots 4 to 7 in beat 1.
3        ROOTS_HI   Root counters 8 to 15, in the same layout
======== ========== =======================================================================

Any other register number is answered with config done and status error, and changes nothing. A reserved
request (opcode 3) is ordered and answered like a config request to an unknown register. A size above
2^28 lines is taken as 2^28. Any KEY write counts as a loaded key, including an all-zero one. Software
must place the tree region outside the protected range and must not access it upstream. An upstream
access to it is handled as an unprotected line, with no order against the engine's own tree traffic.

A config request waits until every older request in every slice has received its last response, and
younger requests wait until its config done has been sent. Loading KEY or RANGE leaves the roots
unchanged, invalidates every cached tree line without writing it back, and resets the four slices'
counter caches. Loading roots alone keeps the caches. After reset the key, range and roots are zero.

Counter tree and MAC
--------------------

Lines in the protected range are split over four slices by address bits 1:0. For a data line at
address A with offset O = A - region * 2^28, the slice is s = O[1:0] and the slice-local index is
J = O[27:2]. The tree lines above it are:

====== ================= ============= ======================================================
Level  Index             Slot in line  Address in the tree region
====== ================= ============= ======================================================
leaf   J[25:6]           J[5:0]        tree base * 2^23 + (J[25:6] * 4 + s)
L1     J[25:12]          J[11:6]       tree base * 2^23 + 2^22 + (J[25:12] * 4 + s)
L2     J[25:18]          J[17:12]      tree base * 2^23 + 2^22 + 2^16 + (J[25:18] * 4 + s)
L3     J[25:24]          J[23:18]      tree base * 2^23 + 2^22 + 2^16 + 2^10 + (J[25:24] * 4 + s)
root   s * 4 + J[25:24]  on die
====== ================= ============= ======================================================

The slot column gives which counter of the line covers the level below (the data line for a leaf
line). Every tree line has one format. Bits 63:0 hold the base and bits 64 + 7k + 6 to 64 + 7k hold
delta k, for k from 0 to 63. Counter k of the line is base + delta k, a 64-bit sum.

A counter of zero means that the line below was never written. A data line under a zero counter is
returned with status ok and is not checked. A tree line under a zero counter is taken as all zeros. Its
read may still be issued while its parent line is being fetched, and that data is then dropped. Zero
roots therefore start an empty tree.

The MAC of a line is bits 27:0 of output word 0 of the BLAKE3 compression function (7 rounds)
with these inputs:

================= =======================================================================
Input             Value
================= =======================================================================
chaining value    the key, word i = key bits 32i+31 to 32i
message           the line, word i = line bits 32i+31 to 32i
counter           the line's counter, taken from its parent (low word first)
block length      the line's own address, zero-extended to 32 bits
flags             the line's level: 0 data, 1 leaf, 2 L1, 3 L2, 4 L3
================= =======================================================================

Output word 0 is v0 xor v8 after the last round. Lines outside the protected range carry a MAC of
zero on writes, and their read MAC is ignored.

Transactions
------------

Reads
~~~~~

A read outside the protected range returns the line's data and then status ok. A read inside it
returns the data as soon as it arrives from the channel, then a status once the line's MAC has been
checked against its counter:

======================================== ===============================================
Case                                     Read status and events
======================================== ===============================================
MAC matches, or counter zero             ok
MAC does not match                       poison, mac_fail
a tree line on its path fails its check  poison, tree_fail for the tree line
======================================== ===============================================

Writes
~~~~~~

A write outside the protected range is sent downstream unchanged and answered with write done ok once it
has been accepted at dn_req_. A write inside it raises its counter by one, signs the line with the new
counter and sends it downstream, then answers write done ok once the write has been accepted at dn_req_.
A write under a tree line that fails its check, at any level of its path, is not sent and is answered
with status error. Each failed check of a fetched tree line raises one tree_fail event, and the line is
not installed, so a later request fetches and checks it again.

When a delta would pass 127 its leaf line is rebased. The base rises by the smallest delta and every
delta falls by it, so no counter changes and no other request sees the rebase. When the smallest delta
is zero the rebase is impossible. The slice then raises rebase_fail for the write's address and
re-signs the group. The new base is the largest counter of the line plus one and every delta is cleared.
Each of the 64 data lines of the group is read, checked with its old counter, signed with its new
counter and written back. A line that fails its check raises mac_fail and is not written back, so it
stays poisoned. A line whose old counter is zero is read without a check and signed. Lines of the group
that lie beyond the protected range are skipped. The write that overflowed waits until the re-sign has
finished.

Upper-tree lines overflow the same way when one of their counters is raised by an evict. The event is
rebase_fail with the address of the child tree line whose counter overflowed, and the node cache
re-signs every child of the line. A child tree line that fails its check raises tree_fail and is not
written back. A child under a zero old counter is taken as all zeros, signed and written. A victim
whose parent line fails its check is dropped without a write, with a tree_fail event.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

- Requests to one line are carried out in arrival order. A read returns the data of the latest
  earlier write to the line, or of the line in memory if there is none. Of two writes the later one is
  what remains.
- Within one slice, read status and write done responses are sent in arrival order. Between slices and
  between kinds, including a read's data against other responses, the order is free.
- A read's data always precedes its status.
- A config request is ordered against every request, as stated above.
- The downstream requests for one line leave in arrival order, and a request for a line is not sent
  until every older request for it has been accepted and, for a read, answered.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

The figures hold for a read whose leaf line is resident and verified, on an otherwise idle engine,
with ready held high on up_rsp_ and dn_req_.

================================================ ===================
Figure                                           Bound (clk_core)
================================================ ===================
dn_rsp_ last beat to up_rsp_ first data beat     12 cycles at most
dn_rsp_ last beat to up_rsp_ read status         58 cycles at most
sustained rate, traffic spread over the slices   285 lines per 1000 cycles at least
================================================ ===================

The sustained rate is measured with reads and writes in equal numbers, spread evenly over the four
slices, with the working set resident in the leaf caches. Each slice then starts one compression every
14 cycles.

Channel model
~~~~~~~~~~~~~

The testbench's channel model answers a read 60 ns after its request is accepted and takes a write when
its last beat is accepted. The controller is reset by rst_mc_n together with the engine's channel side, and it takes and offers
no beat while rst_mc_n is low.
It keeps every write that it accepted, drops a write of which it took only beat 0, and never answers
after the reset a read that it accepted before it. The run that meets a failing leaf fill
(``test=fill_fail``) also sets the read latency to 45 ns and 75 ns.

Resets
------

Each reset pin is synchronized in its own domain. A reset is held low for at least 16 cycles of each
clock (20 ns), which covers the synchronizers and the reset of both crossing buffers. The two resets may
be asserted in any order and overlap.

=============================== ============================================================
Event                           Behaviour
=============================== ============================================================
rst_core_n alone                Clears the engine's state, key, range and roots. Requests in
                                flight are lost without responses. up_req_ready, up_rsp_valid
                                and sb_valid are low from the second clk_core edge after
                                rst_core_n falls until initialization ends, at most 300
                                clk_core cycles after the reset pin rises. The channel side
                                finishes a downstream write whose beat 0 has been accepted,
                                drops responses to reads issued before the reset, and sends
                                no new downstream read until those responses have arrived. A
                                read counts as issued before the reset if it leaves dn_req_
                                at or before the second clk_mc edge after rst_core_n falls,
                                or is offered at dn_req_ in the cycle after that edge.
rst_mc_n alone                  Clears the channel side. dn_req_valid and dn_rsp_ready are
                                low from the second clk_mc edge after rst_mc_n falls and
                                while it stays low. The core side finishes a read data
                                response whose beat 0 has been sent, keeps every request that
                                was not accepted at dn_req_ and every read whose response did
                                not arrive, and sends them again after the reset. Nothing is
                                lost upstream.
both                            As rst_core_n alone, and the channel side holds no state.
=============================== ============================================================

A write accepted at dn_req_ is never sent again. A read sent again after a clk_mc reset returns the
data of the line as it was when the read was first issued, because a later write to the same line is
not sent until every older read of that line has been answered.
