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

**Status: not signed off.** The slice's whole sign-off run gives SIGNOFF
PASS, also at the release bars (runs S11 and S12), and again from a
clean build (runs R2 and R5). The top's whole run gives SIGNOFF OPEN
(runs R4 and R5): 28 checks pass, and the one that stays open is the top's mutants, where
the bench catches 25 of 30 against a bar of 26 and the command's proofs,
which would set aside mutants that change no output, stop at time limits
that its own setting for large designs does not raise (a `tool:` row,
below, in `signoff/pending`). The top's final global route also ends 2
gcell edges over its reserve, an open item of the project's own
(below). The figures below come from one whole run,
`make signoff`, in a clean clone of commit `10c1a2a` with an empty
build folder (run R5). It rebuilt both layouts byte for byte as runs
R2 and R4 had made them, gave SIGNOFF PASS for the slice and the same
SIGNOFF OPEN for the top, and every project check passed. The few
figures that come from other runs name them in their row
(`runs/table.rst`).

## Targets and results

The customer's targets are compared below with the measured figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | setup +47.6 ps slice, +105.8 ps top, +47 ps flat | R5 |
| Hold at SS and FF | no violation | +16.4 ps slice, +14.3 ps top, +14 ps flat (FF) | R5 |
| Throughput | one request per cycle at a 95-cycle round trip | 1.0000 requests per cycle | bench `workload` |
| Latency | at most 12 cycles | 11 cycles | bench `latency` |
| Cells | about 111,000 | 143,928 routed (4 x 24,301 slice, 46,724 top) | R5 |
| Request trackers | 16 to 32 | 32 | S1 |
| SRAMs | 18 | 18 | R5 |
| SLVT share | at most 28% | 2.5% of the routed block | R5 |
| Idle cell power | at most 15% of full load | block 8.4% (1.770 of 21.183 mW), slice 7.2% | R5 |
| Static IR drop at peak | top 1.7%, slice 0.7% | top 0.59% VDD and 0.75% VSS, slice 0.41% and 0.43% | R5 |
| Static IR drop at 1.25 times peak | 3% a rail, both levels | 1.24% VDD, 1.48% VSS, with maps in `runs/ir_*.png` | R5 |
| Outline | 1.2:1, channels at most 12 um | 303.91 x 253.26 um (1.200:1), 11.02 um | R5 |
| Starting utilization | 53% | 51.4% over the core | R5 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | R5 |
| Global-route overflow | none | slice 0; top 2 edges, each one track over the reserve, none over the tracks (open) | R5 |
| DRC, LVS | clean | slice and top clean | R5 |
| Scan | chains of at most 1,600 flops, flushed | 29 chains, longest 1,561, all flushed on the final netlists | R5 |
| BIST | passes on the final netlists, fails on a planted fault | slice 2,566 and top 2,569 cycles, no fail; planted stuck bits found | R5, S8, T11 |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 19 (27 and 18 by the top's bench alone, as a release counts), top 25 and 19 | R5, S12 |
| Coverage | 90% of lines and branches | top 100% and 99.44%, slice 100% and 99.64% | R5 |

## What is closed and what is open

Closed: the RTL of both levels with a self-checking testbench of twelve
runs and a slice-level bench, two protocol models, constraints for the
`func`, `shift` and `bist` modes, both levels routed to GDS with scan
chains, clock gates (a root gate in each slice and one for the top's
bands) and a bump-fed grid, the slice's whole sign-off, also at the
release bars, and the top's timing, electrical, clock, crossing, power,
IR, DRC, LVS, equivalence and gate-level checks in every mode and
corner. The scan chains are stitched by clock gate, which took the
block's hold buffers from 18,326 to 4,132 (runs R2 and R4, counting the
cells that hold repair added). The top's placement again estimates its
routed slack (+89.0 ps placed, +88.8 ps after detailed routing, run R4),
since setup repair now follows the placer's slew buffering, and its
spill SRAMs are clocked within 4 ps of the registers that write them.
The project's own checks pass on the final netlists (runs F6 and R5): the
four-state reset run, the scan flush through all 29 chains, BIST, flat
timing across the hierarchy, SLVT share, idle against full-load power,
the drop maps at 1.25 times peak, and the floorplan targets.

Open, with its figure in `signoff/pending`:

- the top's mutants, 25 of 30 against 26 (runs T11 to T13, R1, R3 to R5),
  listed as a fault of the sign-off command (a `tool:` row). The check
  sets aside a mutant that a proof shows to change no output, but its
  proofs keep CPU limits of 20 and 60 s that its `patience` setting
  does not multiply, although its help says that setting multiplies
  every time-out (run T12, tried again in run V5), and on this top the
  proofs of all survivors stop undecided. Two survivors only keep a
  slice's clock gate open or drop a redundant term of the bands' wake,
  the kind that a finished proof would be expected to set aside. Of the
  other three, one changes slice 0's ready only when BIST starts in the
  last cycle of the directory clear, after which no credit is ever
  returned, one moves the slice's pool status by a cycle, which only
  retimes the replay of a refused request, and one needs 2^26 parity
  events. The project's own check in its place: with each survivor
  switched on, every output port of the twelve bench runs is the same
  as without it in every cycle (run V3).

- the top's final global route, which ends with 2 gcell edges over the
  reserve, each one track over with free tracks left, in the routing
  strip beside the upper spill SRAM, where the SRAMs' 532 nets climb
  into the north band (run R4). Detailed routing clears them with no
  violation. Run R3 had ended with none, after partial blockages over
  the band's corner and each channel, and the placement repair and SRAM
  clock buffers of run R4 moved them. Keeping the routing reserve over
  the rows alone gave 71, and the SRAM clock buffers over the middle of
  the column 11 (run R4), and holding the SRAM clock nets to the upper
  layers 2, one still in the strip (run R5). The slice ends with none
  (run R2).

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
From a clean clone it takes about 20 minutes (1,260 s in run C10 and
1,189 s in run C11, against an aim of 20 minutes), most of it in the
sign-off command's build of the bench, which runs four jobs whatever
`-j` it is given.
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
