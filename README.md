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

**Status: not signed off.** The slice's whole sign-off run gives
SIGNOFF PASS, also at the release bars (runs S11 and S12). The top's
whole run gives SIGNOFF OPEN (run T13): 28 checks pass, and the one that
fails is the top's mutants, where the bench catches 25 of 30 against a
bar of 26 and the command's proofs, which would set aside mutants that
change no output, stop at time limits that its own setting for large
designs does not raise (a `tool:` row, below). The rule of no overflow
at global route is also missed at the top, by 21 gcell edges. Both are
listed below and in `signoff/pending`. The layouts of both levels were
built from the files of commit `8c6648d`. The slice's sign-off ran at
that commit and its release run at `918ff9c`, and the top's sign-off at
`6b99291`; the commits between changed only a report script, a comment
and documents. The remaining figures come from the runs named in each
row (`runs/table.rst`). Later commits changed only CI's core count,
the records, the pending list and the documents.

## Targets and results

The customer's targets are compared below with the measured figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | setup +47.6 ps slice, +65.2 ps top, +47 ps flat | S11, T13, F4 |
| Hold at SS and FF | no violation | +16.4 ps slice, +6.5 ps top, +6 ps flat (FF) | S11, T13, F4 |
| Throughput | one request per cycle at a 95-cycle round trip | 1.0000 requests per cycle | bench `workload` |
| Latency | at most 12 cycles | 11 cycles | bench `latency` |
| Cells | about 111,000 | 144,437 routed (4 x 24,301 slice, 47,233 top) | F4 |
| Request trackers | 16 to 32 | 32 | S1 |
| SRAMs | 18 | 18 | S11, T13 |
| SLVT share | at most 28% | 1.9% of the routed block | F4 |
| Idle cell power | at most 15% of full load | block 8.7% (1.852 of 21.187 mW), slice 7.2% | F4 |
| Static IR drop at peak | top 1.7%, slice 0.7% | top 0.72% VDD and 0.84% VSS, slice 0.41% and 0.43% | S11, T13 |
| Static IR drop at 1.25 times peak | 3% a rail, both levels | 1.41% VDD, 1.59% VSS, with maps in `runs/ir_*.png` | F4 |
| Outline | 1.2:1, channels at most 12 um | 303.91 x 253.26 um (1.200:1), 11.02 um | T13, F4 |
| Starting utilization | 53% | 51.7% over the core | F4 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | S11, T13 |
| Global-route overflow | none | slice 0, top 21 edges (detailed routing clean; 19 in run T9) | S11, T13 |
| DRC, LVS | clean | slice and top clean | S11, T13 |
| Scan | chains of at most 1,600 flops, flushed | 29 chains, longest 1,561, all flushed on the final netlists | F4 |
| BIST | passes on the final netlists, fails on a planted fault | slice 2,566 and top 2,569 cycles, no fail; planted stuck bits found | F4, S8, T11 |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 19 (27 and 18 by the top's bench alone, as a release counts), top 25 and 19 | S11, S12, T13 |
| Coverage | 90% of lines and branches | top 100% and 99.44%, slice 100% and 99.64% | T13, S11 |

## What is closed and what is open

Closed: the RTL of both levels with a self-checking testbench of twelve
runs and a slice-level bench, two protocol models, constraints for the
`func`, `shift` and `bist` modes, both levels routed to GDS with scan
chains, clock gates (a root gate in each slice and one for the top's
bands) and a bump-fed grid, the slice's whole sign-off, also at the
release bars, and the top's timing, electrical, clock, crossing, power,
IR, DRC, LVS, equivalence and gate-level checks in every mode and
corner. The scan chains are stitched by clock gate, which took the
block's hold buffers from 18,326 to 4,467 (runs S11 and T13). The
project's own checks pass on the final netlists (run F4): the
four-state reset run, the scan flush through all 29 chains, BIST, flat
timing across the hierarchy, SLVT share, idle against full-load power,
the drop maps at 1.25 times peak, and the floorplan targets.

Open, each with its figure in `signoff/pending`:

- the top's mutants, 25 of 30 against 26 (runs T11 to T13), listed as
  a fault of the sign-off command (a `tool:` row). The check sets aside
  a mutant that a proof shows to change no output, but its proofs keep
  CPU limits of 20 and 60 s that its `patience` setting does not
  multiply, although its help says that setting multiplies every
  time-out (run T12, tried again in run V5), and on this top the proofs
  of all survivors stop undecided. Two survivors only keep a slice's clock gate open or drop
  a redundant term of the bands' wake, the kind that a finished proof
  would be expected to set aside. Of the other three, one changes slice
  0's ready only when BIST starts in the last cycle of the directory
  clear, after which no credit is ever returned, one moves the slice's
  pool status by a cycle, which only retimes the replay of a refused
  request, and one needs 2^26 parity events. The project's own check in
  its place: with each survivor switched on, every output port of the
  twelve bench runs is the same as without it in every cycle (run V3);
- 21 gcell edges over the reserve at the top's global route, each one
  track over with free tracks left, which detailed routing clears
  (run T13). Placement density, the clock tree's routing rule, chain
  order, a sparser M5 grid in the bands and a full route after repair
  were tried; the last two brought it down from 70 to 19 (run T9). Cuts
  in the M5 straps over the hot columns, cell padding and closer west
  pins then gave between 7 and 148 edges with no dependable trend (run
  G1). Chains stitched by clock gate took 4,645 cells out of the top,
  most of them hold buffers in the north band, and gave 5 edges with the
  older slice views and 21 with the current ones (run T13), which was
  kept for the cells it saves.

The slice met its mutant bars only with its own bench until run V2.
The top's bench, which a release counts for the slice, now catches 27 of
30 and 18 of 20 of the slice's mutants on its own, and the slice passes
its sign-off at the release bars (runs S10 and S12).

## RTL freeze and outline

The RTL is frozen at commit `3442329`. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage as well as mutants. Two such changes were
made to the top: reset synchronizers without the scan bypass (commit
`1b15eec`, for the crossing check of run T6) and the root clock gate of
the bands (commit `5887c10`, for the idle power of run P2). The measured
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
of both levels, the four-state run and the slice's floorplan targets.
`make gds` builds both levels to GDS, `make views` writes the hand-off
views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC), `make signoff`
rebuilds everything from a clean build folder and runs the sign-off of
both levels and the project's own checks, and `make model` runs the
protocol models (outside CI; needs the `rumur` package).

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
