.. =====================================================================
.. design_review.rst: review findings of the Creuse-HA plan
.. =====================================================================

============================
Creuse-HA design review
============================

1. Design
=========

Creuse-HA is the directory home agent of one tile of the coherent
accelerator mesh. Requests pass a world-ID permission check, are steered
by an address hash to one of four home slices (``ha_slice``), and are
tracked there until their forwards and memory round trip have completed.
Refused requests are spilled at the top level and drained in dependency
order. The block is built in ASAP7 at 850 MHz.

Before design work the plan was reviewed by working concrete cases
through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, clock and power plans, and the design's
hazards. A second review of the corrected plan looked again at the
refusal, spill and reset rules. Each finding was fixed in the plan and
then checked against the current Creuse-HA specification and Creuse-HA
interface, whose sections are cited below as "specification" and
"interface".

A finding is serious when it breaks a requirement or a protocol rule
(deadlock, lost state, throughput or a budget). It is moderate when it
breaks a corner case or a margin that the design can absorb without a
change of architecture. Bench runs are named as in the verification plan
(Creuse-HA verification plan, section 3).

2. First review
===============

The first review looked at ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). Its findings are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - One refusal sent all later requests of the slice into its FIFO,
       and the FIFO head was offered again only after a retirement, one
       verdict at a time. The FIFO drained at about 0.2 requests per
       cycle against 0.25 arriving, filled within about 2,600 cycles, and
       the block fell to 0.5 to 0.8 requests per cycle.
     - Requests are drained by dependency. A request refused for a
       tracked line is parked on its blocker and replayed when the blocker
       retires. A request refused for a full pool is offered in each
       cycle in which the slice reports a usable entry, and the requests
       behind a refusal are streamed again at once (specification 5.2).
     - workload, spill
   * - O2
     - serious
     - The slice hash folded only the tag bits 39:14, so the 256 lines of
       a 16 KB buffer all went to one slice, which can take about 0.3
       requests per cycle. Request credits stopped for all slices and the
       burst took about 800 cycles instead of 256.
     - The hash folds all address bits above the chip's block selection
       (bits 39:10) into two bits, so consecutive lines of one block
       rotate over the four slices (interface 6.2, and row R3).
     - stream
   * - O3
     - serious
     - A response entry taken at lookup and held until CompAck lived at
       least 111 cycles. Fifteen usable entries in each of four slices
       then capped the block at 4 x 15 / 111, about 0.54 requests per
       cycle, whatever the number of request trackers.
     - The response entry is taken when the grant is ready, after the
       memory completion and all forward responses, and holds the line
       until CompAck. It is held about 30 cycles when agents answer in
       24, so about 8 of the 15 usable entries are busy
       (specification 5.1 and 6).
     - workload
   * - O4
     - moderate
     - The top learned of a refusal only in cycle 9. A request for the
       same line sent four cycles later could reach the slice after the
       blocker retired and be served ahead of the refused request.
     - After a refusal the slice refuses all later requests of the same
       class until one arrives with ``restart`` set. The top sets it only
       after it has taken back the requests refused behind
       (specification 4).
     - collide
   * - O5
     - moderate
     - Spill FIFOs split by entry parity leave a single-port SRAM that
       must be written and read in one cycle. This is the fault of L3
       and B3.
     - As B3.
     - spill
   * - L1
     - serious
     - A ReadShared blocked on its line held the FIFO head while 23
       unrelated requests queued behind it and the request pool ran
       empty. A WriteBack behind it could not reach the escape entry that
       would have freed a tracker.
     - Line-blocked requests leave the head and are parked as in O1.
       WriteBack and Evict form a separate class with an eight-entry
       queue and window for each slice, so they reach the request pool's
       escape entry while a read waits (specification 5.1 and 5.2).
     - spill, random, pipeline model
   * - L2
     - serious
     - A core reset cleared the block's credit counters and input buffers
       while the router kept its counts. Output channels could stay at
       zero credits for good, input buffers could be overrun by up to two
       flits, and credits returned while the reset released unevenly were
       lost.
     - ``rst_n`` also resets the mesh link and the memory port, and the
       router and memory controller reset their side with it. Input
       credits are returned after the directory clear, output counters
       start at zero, and the block takes output credits from the fifth
       rising edge of ``clk`` after ``rst_n`` rises (interface 3.3 and
       7.1).
     - core_reset
   * - L3
     - serious
     - With all four FIFOs active the spill store needs two accesses per
       cycle on two single-port SRAMs. They collide about half the time,
       and the store carries only about 0.75 requests per cycle.
     - As B3.
     - spill, workload
   * - L4
     - moderate
     - The bist mode had the pin values of func, so a register write
       could start BIST under traffic, overwrite the spilled requests and
       the directory, and leave no reset to clear them. The slice root
       clock gates also gave BIST no clock.
     - BIST starts only with ``test_mode`` high and ``scan_en`` low, the
       slice root gates stay open while it runs, and a core reset must
       follow before traffic (interface 8, specification 7.4).
     - bist
   * - L5
     - moderate
     - A core reset during a register access forced ``reg_ack`` low. The
       core then saw ``reg_req`` still high and did the write again, and
       ``reg_ack`` fell while ``reg_req`` was high.
     - The handshake belongs to ``reg_rst_n`` on both sides. A core reset
       neither repeats an acknowledged access nor drops ``reg_ack``, and
       an access that has not reached the register file is done after
       the core leaves reset (interface 7.1).
     - core_reset
   * - B1
     - serious
     - The north and south bands were about 10 um high, while the north
       band's east-west buses alone needed 9 to 13 um, because the top has
       only M7 over the slices and M7 runs north to south. The spill SRAM
       pins could not face north as drawn.
     - Only the fields that a slice uses cross its boundary (request 59
       bits, forward 45, response 23). The bands are sized from their
       buses, about 14 um north and 8 um south. The outline is derived at
       53% with the slices near 66%, and the spill SRAMs are mirrored with
       their pins east beside a routing strip (specification 4).
     - floorplan script, placement run, global route congestion
   * - B2
     - serious
     - A request tracker is held about 104 cycles, not 100, so 24 entries
       (23 usable) sustain only about 0.88 requests per cycle and the
       plan's figure of 0.84 was wrong. Even 28 entries would be 96% busy
       and full in about a third of all 104-cycle windows.
     - ``REQUEST_TRACKERS`` is 32 (31 usable, about 84% busy), inside the
       accepted range of 16 to 32. The slice cell estimate is corrected at
       first synthesis (specification 5.1 and 6).
     - workload
   * - B3
     - serious
     - FIFOs split by entry parity collide whenever a write and a read
       need the same SRAM, which is half of all cycles. With all requests
       written and read, the store carries 0.67 to 0.75 requests per
       cycle.
     - Two requests are packed in each 128-bit word. FIFOs 0 and 1 share
       one SRAM and FIFOs 2 and 3 the other, and two-entry head and tail
       registers let a short backlog bypass the SRAM. One access moves two
       requests, so a collision slips a cycle and loses nothing
       (specification 5.2).
     - spill, workload
   * - B4
     - moderate
     - The enable flop of a slice's root clock gate must be set at the end
       of cycle 4, so the wake must leave the top in cycle 3. The plan
       computed the hash in cycle 4, and the first request after an idle
       phase reached the slice a cycle before its clock ran.
     - The hash is computed in cycle 2 and the wake raised in cycle 3,
       even for a request that is later denied (specification 6 and 7.1).
     - latency, workload
   * - B5
     - moderate
     - The fixed SRAM figures of 2.0 and 3.5 mW were added to the SRAM
       Liberty power (about 2.4 mW each at 850 MHz). This counted 82.6 mW
       of SRAM power against the required 39.0 mW and would have called
       for denser straps over the slice's read path.
     - The fixed figures replace the SRAM Liberty power. Power and IR runs
       read a copy of each SRAM Liberty, made at build time, without its
       power groups.
     - power and IR runs

3. Second review
================

The second review worked the corrected plan through refusal, parking,
address use and resets. Its findings and the project's answers are listed
in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - A request could be parked on an entry that had already retired.
       This happens when a request tracker retires between the line match
       in cycle 6 and the refusal in cycle 7, or when a CompAck frees the
       blocking response entry before the top parks the request. No
       retirement then releases it, and the slice refuses everything
       behind it.
     - A refusal does not leave after its blocker's retirement notice. If
       the blocker retires between the line match and the verdict
       register, the verdict becomes a retry. The top matches the
       retirement notices from the cycle in which a refusal arrives until
       the request is parked (specification 4).
     - collide, random, pipeline model
   * - R2
     - serious
     - The slice kept refusing for as long as any request was parked, so
       one parked request stalled the slice, and a WriteBack behind a
       refused read could not reach the escape entry.
     - The refusal period ends with ``restart``, which the top sets once
       it has taken back the requests refused behind. Periods are kept per
       class (reads, releases), and releases have a separate queue, so a
       parked request no longer blocks the slice (specification 4 and
       5.2).
     - spill, collide
   * - R3
     - serious
     - Set and slice selection ignored the chip's choice of one block in
       16. With blocks interleaved on address bits 9:6, a set taken from
       bits 13:6 uses only 16 of the 256 sets, and a block choice made by
       a fold would send all requests of a block to one slice.
     - The chip's block function is stated (bits 9:6). The set is bits
       17:10, the slice fold covers bits 39:10, and the tag holds bits
       39:18 and 9:6, so set and tag give back the whole line (interface
       6.2, specification 3).
     - stream
   * - R4
     - serious
     - A core reset alone forgets lines that agents still own, and
       responses sent before it can arrive afterwards and be taken for new
       ones.
     - Before the first credit returns, every agent must drop its lines
       homed in the block and the mesh must remove older messages. A core
       reset is correct only as part of a reset of the whole coherence
       domain (interface 7.1).
     - core_reset
   * - R5
     - serious
     - Resets asserted asynchronously reached the data inputs of
       synchronous-reset flops, so ``reg_rst_n`` could tear a register
       write. The ``test_mode`` bypass also made the reset release after
       BIST asynchronous.
     - ``rst_sync`` ends in a plain flop, so both edges of a reset reach
       the logic on a clock edge. Each receiving domain has a
       ``rst_sync``, with no bypass in any mode (specification 7.2).
     - reg_reset, bist

4. Protocol model findings
==========================

The two protocol models (message level and slice pipeline) were run
before the RTL was complete. Their findings, and the answer to each, are
listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - moderate
     - A read of line L1 is refused because its victim L0 is tracked, and
       while that verdict is in flight a WriteBack of L1 from another
       agent is accepted through the release window, ahead of the read.
     - Both orders are coherent. The interface now states that two reads,
       or two releases, of one line keep their order, while a read and a
       release of one line are served in either order (interface 6.5).
     - collide, random, pipeline model
   * - M2
     - serious
     - An agent that takes read data only after its own WriteBack has
       completed deadlocks the line: its WriteBack of a victim line is
       parked on the evicting tracker, which waits for that agent's
       CompAck.
     - Agents must take a Comp and its data, and return CompAck, without
       waiting for their own releases (interface 6.5). The bench's agents
       follow the rule.
     - victims, pipeline model
   * - M3
     - moderate
     - The pool status has no bit for the request pool's escape entry, so
       a release refused for a full request pool could wait for two free
       trackers.
     - The pool status reports the escape entry as well, and the top
       offers a release refused for the request pool again whenever the
       escape entry is free, whatever the latency of the refusal
       (specification 4 and 5.2).
     - escape, spill, pipeline model

5. Review of the top's root clock gate
======================================

The root clock gate of the top's bands (specification 7.1) changed the
clocking after RTL freeze, so the change was reviewed against the
requirements and the specification alone. No case failed under the
strict reading of the text, but seven cases failed under a reading that
the text still allowed, or needed something it left unsaid. They are
listed in the table below with the answer to each.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 36 16

   * - Row
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - If the credit release after reset counted as work only while
       credits were sent, the gate would close before the slices finish
       their directory clear, and the rise of their ready level, which
       is no pulse, would never start the release. The router would hold
       no credits.
     - The release counts as work from core reset until the last of the
       16 credits has gone (specification 7.1). The RTL already did so.
     - core_reset, every run's start
   * - G2
     - moderate
     - If an access began in the cycle in which the register request
       level is first seen, its first edge would come before the gate
       opens, and a write would be lost while ``reg_ack`` still rose.
     - An access starts two cycles after the level is seen, so every
       edge of it is gated open (specification 7.1).
     - reg_reset, core_reset
   * - G3
     - moderate
     - The enable flop gathers some 40 same-cycle pulses from both edges
       of four slices and the mesh port, and the plan gave that path no
       budget.
     - Only the pulses reach the flop in their own cycle; each unit's
       busy flag is registered beside it. The flop stands beside the
       root gate under the ``clk`` pin. In the routed top its worst path
       (slice 1's ``mem_req_valid``) has 191 ps of setup slack at SS, and
       the gate's enable pin 557 ps.
     - T7, T8
   * - G4
     - moderate
     - The plan did not derive idle power, and about 1,300 ungated flops
       could keep most of the top's tree running.
     - The wide boundary data registers load only with their valid, so
       they stop behind inferred gates; 811 flops stay ungated. Idle
       standard-cell power is 8.7% of full load.
     - P3
   * - G5
     - minor
     - A parity error is no valid or credit pulse, so a count could be
       lost while the gate is shut.
     - The slice's parity error is one of the pulses that set the enable
       flop, and its status register is on the ungated clock.
     - none; a parity error needs a lookup, so the gate is open then
   * - G6
     - minor
     - If the enable flop were cleared by core reset, an idle core reset
       would stop the clock before the gated registers saw their reset.
     - The flop has no reset, and core reset sets it.
     - core_reset
   * - G7
     - minor
     - ``test_mode`` enters through the flop, so in scan capture the gate
       follows the shifted bit.
     - Kept. In capture the enable is a scan flop that the pattern sets,
       and BIST sees ``test_mode`` from the second edge on.
     - scan flush
