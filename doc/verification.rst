.. =====================================================================
.. verification.rst: verification plan of Creuse-HA
.. =====================================================================

================================
Creuse-HA verification plan
================================

1. Design
=========

Creuse-HA is tested at its ports. The self-checking testbench drives
``creuse_ha`` through the mesh, memory and register ports, and each
message that leaves the block is compared with a reference model written
from the Creuse-HA interface. The hardened slice is tested inside the
block and by the sign-off checks of its level. Two Murphi models check
the protocol and the slice pipeline ahead of the RTL.

The same testbench runs on the RTL, on the synthesized netlist and on the
final netlists. It also gives the activity for the power analysis. The
rules that the bench checks are those of the interface, and the bench
reaches no signal inside the block.

2. Reference model
==================

The reference model is written in SystemVerilog from the interface alone,
apart from the RTL. It keeps the permission table, the directory state of
the lines that the bench uses and the agents' copies, and it predicts the
outcome of each request from interface 6.3 and 6.4.

The bench compares what the block sends with the model as follows:

* Every Comp, Err, forward and memory request is matched against the
  model's expected messages for its line, with the fields of interface 3
  and 4.
* Order is checked only where the interface fixes it (interface 6.5).
  Messages of one line must follow the line's order, and messages of
  different lines may arrive in any order.
* A MemRead of a line must not leave before the completion of an earlier
  MemWrite of that line (interface 4.2).
* Credits, valid/ready handshakes and register accesses are checked
  against interface 3.3, 4 and 5 in each cycle.
* A run ends with all transactions answered and all credits returned.

The bench's agents answer forwards and Comp after a delay that each run
chooses, 24 cycles in the workload. Its memory model completes each
request after a delay that each run chooses, 95 cycles in the workload, and
returns completions out of order in the other runs.

3. Testbench runs
=================

The bench has eleven tests, named by their ``+test`` argument, and runs
random with two seeds, so it makes twelve runs, the most that the
sign-off allows. Each passes when its last line is ``BENCH PASS``. All
twelve together take under 40
seconds in the simulator, because the netlist runs and mutants repeat them.
The runs are listed below with what each covers: a requirement of the
Creuse-HA requirements, a row of the Creuse-HA design review or a section
of the interface.

==============  ===============================================  ===================
Run             Checks                                           Covers
==============  ===============================================  ===================
opcodes         every request in every directory state, Err for  function, interface
                denied and malformed requests, the register      5, 6.1, 6.3
                map with ``LOCK`` and ``reg_err``, parity
                errors, ``DENIED_COUNT`` and ``PARITY_COUNT``
victims         misses in full sets, victim order, victim        interface 6.4
                snoops and dirty write-back, a set with all
                ways tracked, a set held in response entries
                beside a dirty victim in a high tracker, with a
                further miss into the set snooping none of them
collide         same-line requests from several agents, same-    O4, R1, R2,
                set lookups, WriteBack meeting a forward,        interface 6.5,
                retirement between line match and verdict,       specification 5
                fifteen forward entries waiting on held
                answers, one from a clean owner, and a victim
                with a single owner forwarded from the escape
                entry
spill           full pools, escape entries, parking and a full   O1, O5, L1, L3,
                parking table, FIFO spill to the SRAMs and       B3, R2
                drain order, the release queue, credits stopped
                by a near-full FIFO
stream          consecutive lines of one block (bits 9:6 fixed)  O2, R3,
                at one request per cycle, spread over slices     M3, interface 6.5,
                and sets, the normal response entries full
                with an Evict granted from the escape entry,     specification 5
                an Evict behind a read taking the escape         and 5.2
                tracker while completions are held, then after
                a core reset the 31 normal request trackers of
                one slice held by reads whose MemReads are
                held, six releases sent back to back, each
                completed on the escape tracker while the reads
                wait, and reads of the other slices granted
                meanwhile
core_reset      ``rst_n`` in mid-traffic with a register access  L2, L5, R4,
                in flight, quiet ports during reset, credits     interface 7.1
                after the directory clear, a request with the
                first credit
reg_reset       ``reg_rst_n`` in mid-access, a write whole or    R5, interface 5.1,
                absent, core traffic undisturbed, an access in   7.2
                the first cycle after release, a reset between
                an access with ``reg_err`` and one without
bist            start by pin and by register, no start in func,  requirement 3, L4,
                all 18 SRAMs with ``bist_fail`` low and          R5, interface 8
                ``BIST_FAIL_MAP`` clear, stuck bits planted in
                one way and one spill SRAM, a clean run after
                the failed one, permitted requests held until
                the following core reset
latency         single requests after an idle phase, one of      requirement 10, B4
                each first message, ``FIGURE latency_cycles``
workload        saturation with every lookup hitting a Shared    throughput,
                line, an idle phase, ``FIGURE                    requirements 7 and
                requests_per_cycle`` and the power windows       9, O1, O3, B2, B3
random          constrained random opcodes, agents, lines in a   L1, R1, interface
                few sets, delays, and permission writes during   6.5
                traffic, seeded from the run's argument
==============  ===============================================  ===================

In every run the reference model also fails a Comp that repeats the tag
of a grant still waiting for its CompAck, and a sixteenth such grant in
one slice, since the escape response entry serves only Comps that take
no CompAck. The memory model can hold completions and release them by
slice and tracker, and the agents can hold back CompAck and SnpResp, so
that a run can fill chosen entries of a slice's pools.

In every run the register host checks that ``reg_rdata`` and ``reg_err``
change only in the ``reg_clk`` cycle before ``reg_ack`` rises, and that a
register-port reset clears them by the fourth rising edge of ``reg_clk``
after ``reg_rst_n`` falls, two edges later than interface 7.2 gives, and
holds them at zero until the next result.
reg_reset places such a reset between an access with an error and one
without, so a stale ``reg_err`` would fail it. After its BIST runs, bist
sends eight permitted requests, two to each slice, and fails on any
forward, memory request or response in the 1,000 cycles before the core
reset that drops them.

The SRAM models can read one bit as a constant, so that a BIST which
never compares what it reads fails both benches. Each model file holds a
fault package ahead of the module (``fakeram_256x64_faults`` and
``fakeram_256x128_faults``), whose variables are listed below. An
instance applies the stuck bit on every read when its hierarchical name
contains the pieces of the pattern in their order. The pieces are parts
of the name that the RTL and the flattened netlists share, so the
gate-level runs plant the same fault. The bench sets the variables
before a BIST start and clears them once the result is checked.

====================  =========================================  =======
Variable              Meaning                                    Default
====================  =========================================  =======
``instance_pattern``  pieces of the instance name, separated by  empty
                      ``*``, empty for no fault
``stuck_bit``         bit of the read word that is stuck         -1
``stuck_value``       value that the bit reads as                0
``stuck_address``     word that is affected, -1 for every word   -1
====================  =========================================  =======

After its two clean runs, bist plants a stuck bit in every word of way 1
of slice 2 (``u_slice2*g_way[1]``, a 1 on bit 37) and of spill SRAM 1
(``g_ram[1]``, a 0 on bit 90), and starts BIST by the pin. It expects
``bist_fail`` high with ``bist_done``, ``BIST_DONE`` and ``BIST_FAIL``
set in ``STATUS``, and ``BIST_FAIL_MAP`` equal to 0x0002_0200 (way 9 and
spill SRAM 1). The faults are then cleared, and a start by the register
must lower both pins and end with ``bist_fail`` low. The slice-level
bench's bist test runs BIST three times and plants a 0 on bit 5 of word
141 of way 2 in the second run, which must raise bit 2 of the slice's
``bist_fail`` and hold it with ``bist_done``. The slice raises a way's
bit as soon as its compare fails, so that bit may rise before
``bist_done``, while the other ways' bits must stay low throughout. The
third run must be clean again. The BIST script of section 7 plants its
own stuck bit in a copy of the way model on the final netlists.

Each counterexample of the protocol models becomes a directed case in
collide, spill or random, kept with the test inputs that the project writes.

4. Figures
==========

The bench prints its figures as ``FIGURE`` lines, which the sign-off
command reads. They are listed below.

============================  ========  ==========================================
Figure                        Run       Meaning
============================  ========  ==========================================
``requests_per_cycle``        workload  requests accepted at the mesh port per
                                        cycle over at least 8,000 cycles of steady
                                        state
``latency_cycles``            latency   largest number of cycles from a request
                                        flit at the mesh port to its first forward
                                        or memory request at the port
``full_start_ns``             workload  start of the full-load window
``full_end_ns``               workload  end of the full-load window
``idle_start_ns``             workload  start of the idle window (nothing in
                                        flight, mesh quiet)
``idle_end_ns``               workload  end of the idle window
============================  ========  ==========================================

The workload fills the directory with Shared lines before it measures, so
every lookup in the full-load window hits a Shared line. This window is the
peak workload of requirement 7, and the sign-off power check reads it. The
idle window follows the last completion and lasts at least 2,000 cycles.

5. Protocol models
==================

Two Murphi models are run by ``make model``, outside CI. Each is compiled
with ``-O2 -mcx16``, and a model that runs past five minutes is cut down.

=========  ==========================================  ===========================
Model      Scope                                       Size
=========  ==========================================  ===========================
message    home, agents and an unordered network of    three agents, one line
           messages, with memory reads and writes
pipeline   the slice pipeline cycle by cycle (line     two or three agents, one or
           match, lookup, allocation, directory        two lines in one set, pools
           write, retirement) with the top's window,   of two entries with one
           parking table and FIFO                      escape entry each
=========  ==========================================  ===========================

Both models check that a line has at most one owner and no sharer beside
it, that an agent reads the last written data, that one line is served
in arrival order, and that every request is answered (no deadlock). In the
message model a message that a state does not expect is an error. The
models leave out the permission check, parity, the register port, BIST, the
spill SRAM packing and the credit counts. Idle fields are undefined to keep
the state count down.

6. Sign-off checks
==================

The sign-off command checks both levels, ``ha_slice`` and ``creuse_ha``.
The checks that verify function and logic are listed below. The timing,
layout and deck checks are described in the implementation document.

============  ================================================================
Check         What it runs
============  ================================================================
bench         all runs on the RTL
gatesim       all runs on the synthesized and the final netlist, from three
              random start states and from all ones
coverage      90% of lines and branches over all runs, from RTL freeze on
mutants       26 of 30 mutants over all modules and 14 of 20 in control
              logic caught, from the first landing whose bench passes
equiv, rtl    final netlist against the synthesized one and against the RTL
crossings     every crossing in the final netlist has a listed scheme
============  ================================================================

The slice is tested where it stands, by the top's bench. Its own bench
(``ha_slice_tb``) counts towards the slice's mutant bars as well, but a
release counts only the top's bench, which alone catches 26 of 30 and 18
of 20 of the slice's mutants (run R8). The slice bench drives
the slice's ports as the top does and compares every verdict with a
model of the slice boundary of specification 4. The model judges the
request on its line and pools as they stood in cycle 6, accepts a retry
only for a holder that retired in cycles 6 to 8, and fails a line
refusal that names a blocker after that blocker's retire notice.

The top's bench catches 25 of the top's 30 mutants over all modules, one
short of the bar (runs T13, R3 and R4). The five survivors were each
switched on in all twelve runs with every output port traced in every
cycle, and no trace differed from the run without a mutant (run V3).
Three of them can change no port under any legal input: slice 0's ready
after a BIST that starts in the last cycle of the directory clear, a
term of slice 3's clock-gate busy flag, and slice 3's retire notice in
the bands' wake. Bit 26 of the parity counter shows only after 2^26
parity errors, which no run of the bench's length reaches. The fifth
inverts tracker 8's free bit in slice 1 in the cycle after each accept.
No allocation reads that bit then, because an accepted request leaves
cycle 7 empty two cycles behind it, so the fault reaches only the pool
status. It can only move the replay of a request refused for a full
pool, whose timing the interface leaves free. The check would
set aside a mutant that a proof shows to change no output, but on this
top its proofs stop undecided at CPU limits that its patience setting
does not raise (runs T12 and V5), so the miss is listed as a fault of
the command, with run V3 as the project's check in its place.

The crossings listed for the block are the register request and done
levels through ``cdc_sync`` with their held address and data
(specification 7.3), each reset through its ``rst_sync``, and the test pins,
which are static in each mode.

CI runs the lock, design and bench groups on each landing, with mutants
and later coverage, and the early check on each level. The flow is run in
CI through global placement of the slice, and the netlist it gives is
proved equal to the RTL.

7. Project checks
=================

The project's scripts cover what the sign-off command does not
measure. ``make signoff`` runs them after the sign-off command. Each must
be seen to fail once on a broken input before its result is trusted.

==================  ===========================================================
Script              Check
==================  ===========================================================
scan shift          shift a pattern through every chain of the final netlists
                    of both levels in shift mode, and compare it at
                    ``scan_out`` after the chain's length
four-state          reset the RTL and the final netlist from unknown state,
                    and fail when any valid, credit, ready, ``reg_ack``,
                    ``bist_done`` or ``bist_fail`` output is unknown after
                    reset
BIST                run memory BIST on the final netlists, once clean and once
                    with a fault planted in one SRAM model
flat timing         time the top with the four slices' netlists and
                    parasitics in each mode and corner, across the boundary
power               standard-cell power of the final netlists in the idle and
                    full-load windows, against requirement 9
SLVT share          SLVT cells over all cells of the block, each slice counted
                    four times, against requirement 8
IR maps             static drop maps of VDD and VSS at 1.25 times peak power,
                    the top's drop added to the slice's
floorplan           placed design and flow settings held to the outline, pin
                    sides, keep-outs, macro orientation, chains and layers
==================  ===========================================================

A figure that misses its target stays on the sign-off pending list with
its value until it is met.

8. Targets
==========

A figure is recorded in the target table at the head of the repository's
overview, in the table of runs, in the sign-off report or in the
implementation document. Each target, what measures it and where its
figure will be recorded are listed below.

===================  ========================  ====================  ===============
Requirement          Target                    Measured by           Recorded in
===================  ========================  ====================  ===============
1 size               slice about 24,000        synthesis, size       implementation
                     cells, top about 15,000   check                 document
1 trackers           32 per slice (16 to 32)   design parameter      specification
2 clocks             850 MHz core, 100 MHz     slack and corners     table of runs
                     register and shift, SS    checks
                     and FF
3 modes              func, shift, bist timed   slack check, scan     table of runs
                     and simulated             shift, BIST
4 port delay         470 ps mesh, 640 ps       sdc check             sign-off report
                     memory, 5 ns register
5 outline            1.2 to 1, 53% start,      floorplan script      implementation
                     channels at most 12 um                          document
6 layers             slices M1 to M6, top M1   routing check,        sign-off report
                     to M7, M8 and M9 power    floorplan script
7 IR drop            3% per rail at 1.25 x     ir check, IR maps     target table
                     peak (top 1.7%, slice
                     0.7% at peak)
8 SLVT               at most 28% of cells      SLVT share            target table
9 idle power         at most 15% of full load  power script          target table
10 allocation        one cycle                 slack check           table of runs
10 latency           at most 12 cycles         latency figure        target table
throughput           at least 0.99 requests    throughput figure     target table
                     per cycle at 95 cycles
exit                 scan and BIST pass on     scan shift, BIST      target table
                     final netlists
===================  ========================  ====================  ===============
