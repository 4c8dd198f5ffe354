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
SIGNOFF PASS, also at the release bars (runs S9 and S10). The top's
whole run gives SIGNOFF OPEN (run T12): 28 checks pass, and the one that
fails is the top's mutants, where the bench catches 25 of 30 against a
bar of 26. The rule of no overflow at global route is also missed at
the top, by 19 gcell edges. Both are listed below and in
`signoff/pending`. The top's figures come from its layout built from the
files of commit `efaea2b` (run T9) and its sign-off at commit `316fd0d`
(run T12), the slice's from its layout built from the files of
`a52372b` (its RTL and layout scripts have not changed since) and its
sign-off at `316fd0d` (runs S9 and S10), and from the runs named in each
row (`runs/table.rst`). Later commits changed only the records, the
pending list and the documents.

## Targets and results

The customer's targets are compared below with the measured figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | setup +28.6 ps slice, +75.8 ps top, +24 ps flat | S9, T12, F3 |
| Hold at SS and FF | no violation | +18.3 ps slice, +13.7 ps top, +14 ps flat (FF) | S9, T12, F3 |
| Throughput | one request per cycle at a 95-cycle round trip | 1.0000 requests per cycle | bench `workload` |
| Latency | at most 12 cycles | 11 cycles | bench `latency` |
| Cells | about 111,000 | 159,766 routed (4 x 26,972 slice, 51,878 top) | F3 |
| Request trackers | 16 to 32 | 32 | S1 |
| SRAMs | 18 | 18 | S9, T12 |
| SLVT share | at most 28% | 2.6% of the routed block | F3 |
| Idle cell power | at most 15% of full load | block 8.7% (1.842 of 21.089 mW), slice 7.8% | P4 |
| Static IR drop at peak | top 1.7%, slice 0.7% | top 0.68% VDD and 0.72% VSS, slice 0.38% | S9, T12 |
| Static IR drop at 1.25 times peak | 3% a rail, both levels | 1.32% VDD, 1.34% VSS, with maps in `runs/ir_*.png` | T11 |
| Outline | 1.2:1, channels at most 12 um | 303.91 x 253.26 um (1.200:1), 11.02 um | T9, F3 |
| Starting utilization | 53% | 51.7% over the core | F3 |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | S9, T12 |
| Global-route overflow | none | slice 0, top 19 edges (detailed routing clean) | T9 |
| DRC, LVS | clean | slice and top clean | S9, T12 |
| Scan | chains of at most 1,600 flops, flushed | 29 chains, longest 1,555, all flushed on the final netlists | F3 |
| BIST | passes on the final netlists, fails on a planted fault | slice 2,566 and top 2,569 cycles, no fail; planted stuck bits found | F3, S8, T11 |
| Mutants | 26 of 30, 14 of 20 | slice 28 and 19 (27 and 18 by the top's bench alone, as a release counts), top 25 and 19 | S9, S10, T12 |
| Coverage | 90% of lines and branches | top 100% and 99.44%, slice 100% and 99.64% | T12, S9 |

## What is closed and what is open

Closed: the RTL of both levels with a self-checking testbench of twelve
runs and a slice-level bench, two protocol models, constraints for the
`func`, `shift` and `bist` modes, both levels routed to GDS with scan
chains, clock gates (a root gate in each slice and one for the top's
bands) and a bump-fed grid, the slice's whole sign-off, also at the
release bars, and the top's timing, electrical, clock, crossing, power,
IR, DRC, LVS, equivalence and gate-level checks in every mode and
corner. The project's own
checks pass on the final netlists: the four-state reset run, the scan
flush through all 29 chains, BIST, flat timing across the hierarchy,
SLVT share, idle against full-load power, the drop maps at 1.25 times
peak, and the floorplan targets.

Open, each with its figure in `signoff/pending`:

- the top's mutants, 25 of 30 against 26 (runs T11 and T12). The five
  survivors change nothing at the ports in any legal test: one changes
  slice 0's ready only when BIST starts in the last cycle of the
  directory clear, after which no credit is ever returned, one moves a
  free flag in a cycle that the pipeline's stall rules out, one needs
  2^26 parity events, one only keeps a slice's clock gate open, and one
  drops a wake term that matters only while the gate is open anyway;
- 19 gcell edges over the reserve at the top's global route, each one
  track over with free tracks left, which detailed routing clears
  (run T9). Placement density, the clock tree's routing rule, chain
  order, a sparser M5 grid in the bands and a full route after repair
  were tried; the last two brought it down from 70. Cuts in the M5
  straps over the hot columns, cell padding and closer west pins then
  gave between 7 and 148 edges with no dependable trend (run G1), so
  the layout of run T9 was kept.

The slice met its mutant bars only with its own bench until run V2.
The top's bench, which a release counts for the slice, now catches 27 of
30 and 18 of 20 of the slice's mutants on its own, and the slice passes
its sign-off at the release bars (run S10).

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
