# Creuse-HA

Creuse-HA is the directory home agent of one tile of a coherent accelerator
mesh. It checks every request against an eight-region world-ID permission
table, steers it by address hash to one of four home slices, tracks it
through its forwards and memory round trip in request, forward and
response pools with escape entries, and answers the requester. Requests
that a slice refuses are spilled to two SRAMs at the top and drained in
dependency order. Line data never enters the block. It is built in ASAP7
at 850 MHz as the top level `creuse_ha`, holding four copies of the
hardened slice `ha_slice` and 18 SRAMs in all.

![creuse_ha, routed: four slices in a row, north and south bands, spill SRAMs in the west column](runs/creuse_ha_final.png)

**Status: not signed off.** The figures below come from run R8, a
`make signoff` of commit `07cfe46` from a clean clone (the later commits
change only documents, run records and the pending list). The
slice gives SIGNOFF PASS. The top gives SIGNOFF OPEN: 28 checks pass,
and its mutants stay open on their `tool:` row (25 of 30 against a bar
of 26), a fault of the sign-off command's proofs that the pending list
describes. The project's own checks pass on the final netlists of the
same run.

## Targets and results

The customer's targets are compared below with the measured figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | setup +64.7 ps slice, +69.2 ps top, +63 ps flat with every SRAM at 10% | R8 |
| Hold at SS and FF | no violation | +17.8 ps slice, +9.0 ps top (FF, shift mode, from `scan_en`), +9 ps flat (FF) | R8 |
| Throughput | one request per cycle at a 95-cycle round trip | 1.0000 requests per cycle | bench `workload` |
| Latency | at most 12 cycles | 11 cycles | bench `latency` |
| Cells | about 111,000 | 143,870 routed (4 x 24,483 slice, 45,938 top) | R8 |
| Request trackers | 16 to 32 | 32 | S1 |
| SRAMs | 18 | 18 | R8 |
| SLVT share | at most 28% | 3.4% of the routed block | R8 |
| Idle cell power | at most 15% of full load | block 8.8% (1.822 of 20.790 mW) | R8 |
| Static IR drop at peak | top 1.7%, slice 0.7% | top 0.66% VDD and 0.72% VSS, slice 0.36% and 0.34% | R8 |
| Static IR drop at 1.25 times peak | 3% a rail, both levels | 1.27% VDD, 1.33% VSS, with maps in `runs/ir_*.png` | R8 |
| Outline | 1.2:1, channels at most 12 um | 303.91 x 253.26 um (1.200:1), 11.02 um | R8 |
| Starting utilization | 53% | 51.3% over the core | R8 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | R8 |
| Global-route overflow | none | slice 0, top 0 edges over the reserve | R8 |
| DRC, LVS | clean | slice and top clean | R8 |
| Slew and load | within the sign-off limits | slice and top clean, worst slew 245.8 ps in the top against 320 ps | R8 |
| Scan | chains of at most 1,600 flops, flushed | 29 chains, longest 1,569, all flushed on the final netlists | R8 |
| BIST | passes on the final netlists, fails on a planted fault | slice 2,566 and top 2,569 cycles, no fail; planted stuck bits found | R8, S8, T11 |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 19 (26 and 18 by the top's bench alone, as a release counts), top 25 and 19 (open) | R8 |
| Coverage | 90% of lines and branches | top 100% and 99.44%, slice 100% and 99.64% | R8 |

## What is closed and what is open

Closed: the RTL of both levels with a self-checking testbench of twelve
runs and a slice-level bench, two protocol models, constraints for the
`func`, `shift` and `bist` modes (with `scan_en` free and timed in
`shift`), both levels routed to GDS with scan chains, clock gates (a
root gate in each slice and one for the top's bands) and a bump-fed
grid, the slice's whole sign-off, also at the release bars, and the
top's timing, electrical, clock, crossing, power, IR, DRC, LVS,
equivalence and gate-level checks in every mode and corner (runs R7 and R8).
After routing, each level checks slew and capacitance again on the
SPEF of the open extractor that sign-off also runs, and buffers every
pin within 5% of its limit, because the router's own extraction reads
long, strongly coupled nets faster than sign-off (run R7). A release
refused for a full request pool is offered again as soon as the escape
tracker is free; run `stream` of the bench fails on the previous RTL and
passes on this one. The slice bench's reference model judges every
verdict on the exact view of cycle 6 and fails a line refusal that names
a blocker after its retire notice, and its random traffic depends on
`+seed` alone under both simulators (run V8). The structure check's allowances name the reserved
and unused port bits one by one, and the flat timing check gives all 18
SRAMs their 10% margin. The top's final global route ends with no edge
over the reserve. The scan chains are stitched by clock gate, which took
the block's hold buffers from 18,326 to 4,132 (runs R2 and R4, counting
the cells that hold repair added). The project's own checks pass on the
final netlists of run R8: the four-state reset run, the scan flush
through all 29 chains, BIST, flat timing across the hierarchy, SLVT
share, idle against full-load power, the drop maps at 1.25 times peak,
and the floorplan targets. `make signoff` ran whole from a clean clone
in runs R7 and R8, with the hand-off views.

Open:

- the top's mutants, 25 of 30 against 26 (runs T11 to T13, R1, R3 to R8,
  CI runs C12 to C15), listed in `signoff/pending` as a fault of the
  sign-off command (a `tool:` row). The check sets aside a mutant that a
  proof shows to change no output, but its proofs keep CPU limits of 20
  and 60 s that its `patience` setting does not multiply, although its
  help says that setting multiplies every time-out (run T12, tried again
  in run V5), and on this top the proofs of all survivors stop
  undecided. Two survivors only keep a slice's clock gate open or drop a
  redundant term of the bands' wake, the kind that a finished proof
  would be expected to set aside. Of the other three, one changes slice
  0's ready only when BIST starts in the last cycle of the directory
  clear, after which no credit is ever returned, one inverts one
  tracker's free bit in the cycle after each accept, when only the
  slice's pool status reads it, which only retimes the replay of a
  refused request, and one needs 2^26 parity events. The project's own check in
  its place: with each survivor switched on, every output port of the
  twelve bench runs is the same as without it in every cycle (run V3,
  and run V6 on the current RTL).

Weaknesses found and not mended:

- the release test relies on the pipeline's timing: the first two
  releases share a set, so that the second's refusal reaches the top
  after the first has left the escape tracker.
- a release that can never be served still stalls every slice, since
  the ingress takes no request while a release waits (a rule of the
  specification).
- the benches report failure by their printed lines, and the simulator
  exits 0 either way; the sign-off reads the `BENCH PASS` line.
- the bench's memory model, when holding completions, also holds
  writes.
- the check of slew and load after routing puts a buffer half way along
  a wire only where a row is free. On the top's `reg_rdata[17]` feed the
  SRAM column left none, so the buffer sits beside the driver and the
  slew was mended by routing the net again. A pin still over its limit
  after three rounds is only warned about in the layout log, and the
  sign-off's electrical check is then what fails.

The slice met its mutant bars only with its own bench until run V2.
The top's bench, which a release counts for the slice, now catches 26 of
30 and 18 of 20 of the slice's mutants on its own, and the slice passes
its sign-off at the release bars (runs S10, S12 and R8).

## RTL freeze and outline

The RTL is frozen at commit `3442329`. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage as well as mutants. Three such changes
were made: reset synchronizers without the scan bypass (commit
`1b15eec`, for the crossing check of run T6), the root clock gate of
the bands (commit `5887c10`, for the idle power of run P2), and the
re-offer of a refused release when the escape tracker is free, with the
pool status bit that reports it (commit `6441a8e`, for a failing bench
test). The measured
outlines, to join the limits, are listed below.

| Level | Die | Core |
|---|---|---|
| `creuse_ha` | 303.912 x 253.260 um | 301.320 x 251.100 um |
| `ha_slice` | 61.560 x 180.090 um | 59.400 x 177.930 um |

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
slice through global placement with its equivalence check, early sign-off
of both levels, the four-state run and the slice's floorplan targets,
against an aim of 20 minutes. From a clean clone it took 910 s on eleven
cores in run C14, and 1,397 s on five cores beside a sign-off run in run
C13. Most of the time goes to the sign-off command's mutants, whose bench
build runs four jobs whatever `-j` it is given.

`make gds` builds both levels to GDS, `make views` writes the hand-off
views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), `make signoff`
rebuilds everything from a clean build folder and runs the sign-off of
both levels and the project's own checks (117 minutes with `CORES=10` in
run R7), and `make model` runs the protocol models (outside CI; needs the
`rumur` package).

## Tools

The project needs the `signoff` command, which is the project's sign-off,
and the tools listed in `tools/README.rst`, which also says which tool
runs each step. OpenROAD-flow-scripts with the ASAP7 platform is expected
in `$FLOW_HOME`.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | the specification, with floorplan, clocking and budgets |
| `doc/interface.rst` | ports, messages, registers and ordering rules |
| `doc/implementation.rst`, `doc/implementation_top.rst` | floorplan, grid, constraints and results of each level |
| `doc/integration.rst` | notes for chip integration |
| `doc/verification.rst` | the verification plan |
| `doc/design_review.rst` | review findings and their fixes |
| `runs/table.rst` | the run table and a record of each run that decided something |
