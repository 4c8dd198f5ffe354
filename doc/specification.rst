.. =====================================================================
.. specification.rst: Creuse-HA home agent specification
.. =====================================================================

===========================
Creuse-HA specification
===========================

1. Design
=========

Creuse-HA is the directory home agent of one tile of a coherent
accelerator mesh. It checks each request against a world-ID permission
table, steers it by address hash to one of four home slices, tracks it
until its forwards and memory round trip complete, and answers the
requester. Line data never enters the block. The chip holds 16 such
blocks, 64 home slices in all.

The block is built in ASAP7 at 850 MHz (1.1765 ns). The top level,
``creuse_ha``, holds four copies of the hardened partition ``ha_slice``
(``u_slice0`` to ``u_slice3``) and two spill SRAMs. Each slice holds one
quarter of the directory in four SRAMs and its three tracker pools. The
ports, messages and registers are given in the Creuse-HA interface
document, which is the reference for verification.

2. Units
========

The units are listed below. SRAMs, clock gates and synchronizers stand
behind wrappers (``dir_ram``, ``spill_ram``, ``clock_gate``, ``cdc_sync``,
``rst_sync``).

================  =====  =====================================================
Unit              Level  Function
================  =====  =====================================================
``mesh_ingress``  top    input buffers, credit return, flit decode, slice hash
``perm_check``    top    world-ID check against eight regions, Err requests
``slice_steer``   top    wake, per-slice windows, refusal replay, parking
``spill_queue``   top    per-slice FIFOs in two ``fakeram_256x128``
``mesh_egress``   top    forward and response flits, output credits
``mem_port``      top    memory request arbiter, completion routing by tag
``reg_port``      top    ``reg_clk`` handshake, synchronizers, register file
``mbist_ctrl``    top    March C- on the spill SRAMs, slice BIST collection
``dir_pipe``      slice  lookup pipeline, tag compare, next state
``alloc_ctrl``    slice  single-cycle allocation of the three pools
``req_pool``      slice  request trackers, line match, memory sequencing
``fwd_pool``      slice  forward entries, one flit per target
``rsp_pool``      slice  response entries, grant and CompAck
``dir_ram``       slice  one ``fakeram_256x64`` with its BIST mux
``slice_mbist``   slice  March C- on the four ways in parallel
================  =====  =====================================================

3. Directory
============

A way entry is one 64-bit SRAM word, laid out below. Parity bit ``k`` is
the even parity of bits ``15k+14`` to ``15k`` of the other 60 bits.

=======  ============  =========================================
Bits     Field         Use
=======  ============  =========================================
25:0     ``tag``       address bits 39:18 and 9:6
27:26    ``state``     0 Invalid, 1 Shared, 2 Unique
59:28    ``sharers``   Shared: one bit per agent; Unique: owner in 4:0
63:60    ``parity``    even parity of four 15-bit groups
=======  ============  =========================================

A way whose parity does not match is taken as Invalid and adds one to
``PARITY_COUNT``. After each core reset the slice writes zero to all 256
sets of the four ways, which takes 256 cycles, and then reports itself
ready. The block returns its input credits once all four slices are ready.

4. Slice boundary
=================

Only the fields that a slice uses cross its boundary. Every slice port is
registered on both sides. The channels from the top into a slice and back
are listed below. Channels marked with a credit have a queue of four
entries at the receiver, and the sender starts with four credits.

================  ======  =====  =============================================
Channel           Dir     Bits   Fields
================  ======  =====  =============================================
wake              in      1      raised one cycle before anything is sent
request           in      59     opcode 3, agent 5, txn_id 12, world 4,
                                 line 34, restart 1; credit back
verdict           out     9      kind 3, blocker 6
retire            out     16     request tracker retired (valid, index 5,
                                 moved valid, response index 4), response
                                 entry retired (valid, index 4)
pool status       out     4      request normal free, request escape free,
                                 forward normal free, forward escape free
memory request    out     61     write 1, agent 5, tracker 5, line 34,
                                 world 4, txn_id 12; credit back
completion        in      5      tracker; no credit, always taken
forward           out     45     opcode 2, target 5, entry 4, line 34;
                                 credit back
response          out     23     opcode 2, state 2, agent 5, txn_id 12,
                                 entry 4; credit back
response in       in      6      CompAck or SnpResp 1, entry 4, dirty 1;
                                 no credit, always taken
ready             out     1      directory clear done
bist start        in      1      one-cycle pulse, BIST restarts in every
                                 cycle in which it is high
bist done         out     1      BIST finished
bist fail         out     4      one bit per way
================  ======  =====  =============================================

The forward opcodes take the mesh values (SnpInv 1, SnpToShared 2,
SnpToInvalid 3), and so do the response opcodes (Comp 1, Err 2). The
opcode bit of the response in channel is 1 for SnpResp and 0 for
CompAck. The slice's reset ``rst`` is high in reset.

A request normal entry is free when at least two request trackers are
free, and the escape entry when at least one is. The forward bits follow
the same rule for forward entries.

Each request that a slice takes from its input queue gets exactly one
verdict, in the order of the requests. The verdict kinds are: accepted;
refused because its line, or the only usable victim, is tracked (blocker
names the entry: bit 5 clear for a request tracker 4:0, set for a
response entry 3:0); refused because the request pool has no usable entry;
refused because the forward pool has no usable entry; refused for a retry,
when the named blocker retired before the verdict left; and refused behind
an earlier refusal.

After any refusal the slice refuses every later request of the same class
until a request of that class arrives with ``restart`` set. The classes are
reads (ReadShared, ReadUnique, CleanUnique) and releases (WriteBack,
Evict). The top sets ``restart`` on the first request of the class that it
sends after it has taken back every request refused behind.

When several reasons apply, the verdict names the first of: behind an
earlier refusal, own line tracked, request pool full, every way of the set
tracked, forward pool full. For the fourth, the blocker is the entry that
holds the way after the victim pointer. ``blocker`` is zero unless the kind
is line or retry.

A refusal naming a blocker never leaves after that blocker's retirement
notice. If the blocker retires in cycle 6, 7 or 8 of the refused request,
the kind becomes retry, so the notice can at most arrive in the same cycle
as the verdict. The top matches the retirement notices
of the cycle in which a refusal arrives and of every later cycle against
that request until it is parked, so a retirement is never missed.

When a request tracker hands its line to a response entry, the retire
notice says so (moved valid), and the top moves requests parked on that
tracker to the response entry.

5. Pools, spill and ordering
============================

5.1 Pools
---------

Each slice has ``REQUEST_TRACKERS`` request trackers (32, accepted range
16 to 32), 16 forward entries and 16 response entries. Each pool keeps its
last free entry as an escape entry. The request pool's escape entry serves
WriteBack and Evict, which retire after at most one memory write. The
forward pool's escape entry serves a forward to a single owner. The
response pool's escape entry serves a Comp that takes no CompAck.

Allocation is decided in one cycle (cycle 7). It reads the free count of
each pool, the escape rule, the line match against request trackers and
response entries, and the forward entries in flight. A request takes one
request tracker, and a forward entry if it needs forwards. A response
entry is taken when the grant is ready to send, after the memory
completion and all forward responses, so it is not part of the cycle-7
decision.

5.2 Spill and drain
-------------------

The top keeps, for each slice and class, a window of requests that are
sent and not yet accepted, in the order sent: two for reads and four for
releases. The round trip from a send to its verdict is about seven
cycles, so two reads in flight carry more than the 0.25 requests per
cycle that a slice receives on average, and the FIFO absorbs bursts. A request leaves the window when
its verdict accepts it. After a refusal the top waits for the verdicts of
every request sent behind it, handles the refused one as below, and sends
the rest again, the first of them with ``restart``.

* Refused for a tracked line: the request is parked in the slice's table
  of eight parked requests with the blocker's index. It is replayed ahead
  of the FIFO when the blocker retires.
* Refused for a full pool: the request stays at the head of the window and
  is offered in every cycle in which the slice reports a usable entry of
  that pool. For the request pool a read needs a normal entry and a
  release the escape entry, so a release refused for a full request pool
  is offered again as soon as the escape tracker is free, and releases
  complete on it while reads hold the other trackers. For the forward
  pool either free bit is enough.
* Refused for a retry: the request is offered again at once.

A request whose line matches a parked request is parked behind it, so one
line is served in arrival order and a parked request cannot be starved.
Reads of one slice reach the pools in order, so a read refused for the
forward pool holds back the later reads of its slice, even one that needs
only a single-owner forward.
If the parking table is full, a request refused for a tracked line waits
at the head of the window until its blocker retires.

Requests that find the window full, or a backlog in the FIFO, join the
slice's FIFO in the spill store. The spill store packs two requests in
each 128-bit word. FIFOs 0 and 1 share one ``fakeram_256x128`` and FIFOs 2
and 3 the other, 256 requests each. Two-entry registers at each FIFO's head
and tail let a short backlog bypass the SRAM. An SRAM write moves a full
tail pair, and an SRAM read fills the head pair once it is empty, so one
access moves two requests and a collision on one SRAM slips a cycle
without losing a request. The SRAM's address and read data are
registered beside it, so an access takes three cycles and a FIFO drains
at about 0.33 requests per cycle, above the 0.25 that a slice receives on
average. When any FIFO has fewer than 16 free places, the ingress stops
taking requests from its buffer, so request credits stop.

WriteBack and Evict are queued apart from the reads, in a four-entry
queue and a window of their own for each slice, so they can reach the
escape entry while a read waits at the head. The ingress stops taking
requests while any release waits in a queue. Parked requests released by
a retirement are replayed in turn across both classes, and a class with a
released request waiting sends no new request.

5.3 Same-set hazard
-------------------

The directory is written once per request, in cycle 8, with the line's
final state. A line stays tracked until its transaction ends, so a later
request for it is refused before it reads that entry. Two requests in
flight in one slice can still touch the same set. A lookup whose set
matches a request in cycle 7 or a directory write not yet done waits in
cycle 6, and a directory write has priority over a lookup read. A lookup
therefore also waits whenever the request in cycle 8 was accepted, so a
slice does at most two lookups in three cycles, against the 0.25 per
cycle that it receives on average.

A final state of Invalid is written as an all-zero word, and a WriteBack
or Evict that misses writes nothing. A dirty SnpResp causes a MemWrite
only when the forward went to an owner. The victim pointer of a slice
moves only when a victim is replaced, and an empty way is filled lowest
first.

6. Pipeline, latency and throughput
===================================

The stages of a request are listed below.

=====  =========================================================
Cycle  Stage
=====  =========================================================
1      mesh input register
2      ingress buffer (bypassed when empty), decode, slice hash
3      permission check, wake to the hashed slice
4      window or FIFO, top output register
5      slice input register
6      line match against trackers, SRAM address and read
7      SRAM data, parity, tag compare, allocation
8      memory request or forward built, tracker and directory write
9      slice output register
10     top arbiter register
11     output port register
=====  =========================================================

Cycle 7 is the critical stage. It starts at the SRAM clock-to-output
(218 ps typical, derated by 10% since the SRAM has a typical view only)
and ends in the allocation decision, so the tag compare of each way is
placed beside that way's SRAM pins. The wake is raised in cycle 3, even for
a request that is later denied, so that the slice's gated clock runs when
the request arrives.

A ReadShared that hits a Shared line is allocated in cycle 7, its memory
request leaves in cycle 11 and is accepted in cycle 12, the completion
arrives 95 cycles later, and the tracker hands the line to a response
entry about cycle 110. A tracker is therefore held about 104 cycles, and
one request per cycle keeps about 104 trackers busy, 26 per slice. With
32 trackers (31 usable) the pool is about 84% busy. A response entry is
held from the grant to the CompAck, about 30 cycles when agents answer in
24, so about 8 of the 15 usable entries are busy.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

``clk`` runs at 1.1765 ns in func and bist and at 10 ns in shift.
``reg_clk`` runs at 10 ns and is asynchronous to ``clk``. Uncertainty is
35 ps for setup and 8 ps for hold. OCV is 5% on cells and nets and 10% on
the SRAMs. Setup and hold are signed off at SS (0.63 V, 100 C), and hold
also at FF.

Each slice has a root ``clock_gate`` whose enable comes from a flop on
the ungated clock. The flop takes the slice's wake input, any valid or
credit pulse at its inputs, or its own busy flag (trackers, queues,
boundary registers, directory clear or BIST in progress). The top
raises wake one cycle before it sends the slice anything, so the enable
never waits on logic in the same cycle. Tracker entries and pipeline
registers are gated by their write enables, and the SRAMs are deselected
when idle. Every clock gate's test enable is ``scan_en``.

The top's bands run behind a root ``clock_gate`` of their own, whose
enable also comes from a flop on the ungated clock. The flop has no
reset, and core reset is one of the terms that set it, so every gated
register sees its synchronous reset. Only the registers that take a
pulse or a level from outside the bands stay on the ungated clock: the
mesh input registers, the output credit registers, the slice boundary
registers, the slice status registers (ready and parity error), the
memory completion path to the slices, the core side of the register
port, the reset registers and the BIST start synchronizer, 811 flops in
all. The enable flop is set by any valid, credit, retire or parity
pulse that these registers take in the same cycle, by a register
access level seen in the core domain, and by work in any unit. Work is
a buffered, queued, parked or sent request, an output valid, a credit
owed, the credit release from core reset until the last of the 16
credits has gone, or core reset itself. Each unit registers its busy
flag beside it, a cycle late, so the flop stays set for seven cycles
after the last term, which also lets the status registers that follow
the queues settle before the clock stops. A register access starts two
cycles after its level is seen, so every edge of it is gated open.
``test_mode`` holds the gate open, so BIST runs on a free clock; in scan
capture the enable flop holds the value that the pattern shifted in.

The idle power follows from what keeps its clock. With the bands
stopped, only the tree above the root gate and the 811 ungated flops
are clocked in the top, and the slices stop behind their own gates.
The block was measured at 8.7% of its full-load standard-cell power
when idle in run P3 (requirement 9 allows 15%).

7.2 Resets
----------

Each reset is asserted asynchronously into a ``rst_sync`` in each domain
that uses it. The ``rst_sync`` releases through two stages with
asynchronous reset and then passes one more plain flop, so both edges
reach the synchronous-reset logic on a clock edge. All other registers use
synchronous reset, because no ASAP7 scan flop has an asynchronous reset,
and datapath registers have none. The synchronizers have no scan bypass
in any mode. In shift each flop's scan multiplexer overrides its
synchronous reset, so the reset value does not matter there.

A core reset alone clears the trackers, the spill queues and the register
file, drops the transactions in flight, and stops the mesh credits and the
memory handshakes. The register handshake belongs to ``reg_rst_n`` on both
sides. A register-port reset alone drops an access in flight, and a write
is then done whole or not at all.

7.3 Register port crossing
--------------------------

The request is captured in the ``reg_clk`` domain with its address and
data, and passed to ``clk`` as a level through a two-flop ``cdc_sync``. The
address and data are held stable while the level is high and are read in
the core domain only after the synchronized level rises. The access takes
three core cycles, since the read multiplexer of the register file spans
the north band, and its result is held in core flops. The done level
returns through a second ``cdc_sync``, and ``reg_rdata`` and ``reg_err``
are captured in the ``reg_clk`` domain one cycle after it rises, before
``reg_ack`` rises.

7.4 Test
--------

Scan flops are swapped in after the floorplan and stitched after global
placement, the flops of each clock gate together and in order of
location. Each slice exports five chains on its own ports.
The top's ``clk`` registers form eight chains and its ``reg_clk`` registers
a ninth, so no chain mixes clocks. No chain ends on a synchronizer's first
stage.

Memory BIST runs March C- at speed on all 18 SRAMs. It starts only with
``test_mode`` high and ``scan_en`` low, and the slice root gates stay open
while it runs. The results are on ``bist_done``, ``bist_fail`` and the
``STATUS`` and ``BIST_FAIL_MAP`` registers.

8. Floorplan
============

The outline is a 1.2:1 rectangle, wider than it is tall. The four slices
stand in one row across the middle, all in R0, with channels of 11 um
between them (at most 12 um). A north band above them holds the mesh
ingress, the permission check, the steering with its spill store, the
egress, the register port and BIST. A south band below them holds the
memory arbiter and the completion routing. A west column holds the two
spill SRAMs, mirrored (MY) with their pins east, and a routing strip of
about 5 um beside slice 0. Every slice touches both bands, so requests,
forwards and responses cross its north edge and memory traffic its south
edge, and no header crosses a channel. Over a slice the top has only M7,
which runs north to south, so every east-west top wire runs in a band.

The mesh port is on the north edge, with the input channels left of
centre, the output channels right of centre, and ``clk`` and ``rst_n`` at
the centre. The memory port is on the south edge, centred over the
arbiter. Register and test pins are on the west edge.

Inside a slice the four ``fakeram_256x64`` stand in one column along the
west edge, mirrored (MY) so that their pins face east toward the tag
compare of each way. Slice pins are on the north edge (request, verdict,
forward and response channels) and the south edge (memory request and
completion). The sizes below follow from the first synthesis and are
derived in the Creuse-HA implementation document, sections 1.2 and 2.2.

=====================  =================================
Item                   Size
=====================  =================================
Slice                  61.56 um by 180.09 um
Top die                303.91 um by 253.26 um
Slice channel          11.016 um
West column            22.03 um
South band             15.12 um
North band             55.89 um
=====================  =================================

9. Layers, grid and IR drop
===========================

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9
carry power only. The slice grid has M1 and M2 rails and M5 and M6
straps, and its supply pins are its M6 straps. Over the path from the
SRAM pins to the tag compare one M5 strap pair is left out, so the via
stacks leave M3 and M4 tracks for the read data. The top grid has M5 and
M6 straps over its own rows, M7 straps down onto the slices' M6 pins, and
M8 and M9 straps under a bump array at 50 um pitch, VDD and VSS
alternating. Sign-off feeds each rail at points on the M9 straps under
each bump.

The drop limit is 3% per rail at 1.25 times peak power. Static drop is
linear in current, so this is 2.4% at the peak power that sign-off
measures. The top is given 1.7% and the slice 0.7%, since their drops
add. Each ``fakeram_256x64`` counts 2.0 mW and each ``fakeram_256x128``
3.5 mW at full access. These figures replace the SRAMs' Liberty power,
which is a placeholder.

10. Budgets
===========

The main budgets are listed below. Cell counts are from synthesis with
clock gating at 32 request trackers, and replace the plan's estimates of
24,000 and 15,000 cells.

===================================  ===========================================
Budget                               Value
===================================  ===========================================
Slice cells                          about 21,500 with four SRAMs
Top cells                            about 37,300 with two SRAMs (limit 45,000)
Starting utilization                 53% over the core (52% placed)
Mesh port delay                      470 ps in and out
Memory port delay                    640 ps in and out
Register port delay                  5 ns in and out
Slice port budget                    60% of the period outside the slice
SLVT share                           at most 28% of cells
Idle standard-cell power             at most 15% of full load
Static IR drop at peak               top 1.7%, slice 0.7%
Latency                              at most 12 cycles (11 measured)
Throughput                           one request per cycle at 95 cycles
===================================  ===========================================
