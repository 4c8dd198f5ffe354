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

**Status: not signed off.** The slice's last whole sign-off run passed
every check but coverage, where a run of the slice-level bench failed
under the coverage build, and the record of its figures. The open items
are listed below and in `signoff/pending`. The figures come from the layouts built at commit
`aa6f435` and from the runs named in each row (`runs/table.rst`). Later
commits changed the benches, the sign-off configuration, the checks and
one comment in the top's constraints, but not the RTL or the layout
scripts.

## Targets and results

The customer's targets are compared below with the measured figures.

| Target | Required | Measured | Run |
|---|---|---|---|
| Clock | 850 MHz (1.1765 ns) at SS 0.63 V 100 C | setup +28.6 ps slice, +78.8 ps top, +24 ps flat | S4, T6, F1 |
| Hold at SS and FF | no violation | +18.3 ps slice, +7.3 ps top, +7 ps flat (FF) | S4, T6, F1 |
| Throughput | one request per cycle at a 95-cycle round trip | 1.0000 requests per cycle | bench `workload` |
| Latency | at most 12 cycles | 11 cycles | bench `latency` |
| Cells | about 111,000 | 156,493 routed (4 x 26,972 slice, 48,587 top) | F1 |
| Request trackers | 16 to 32 | 32 | S1 |
| SRAMs | 18 | 18 | S3, T5 |
| SLVT share | at most 28% | 1.6% slice, 2.7% block at synthesis | S3, `check-slvt` |
| Idle cell power | at most 15% of full load | slice 7.5%, block 40.6% (missed) | P1, P2 |
| Static IR drop at peak | top 1.7%, slice 0.7% | top 0.35%, slice 0.37% | S5, T6 |
| Outline | 1.2:1, channels at most 12 um | 303.91 x 253.26 um (1.200:1), 11.02 um | T5 |
| Starting utilization | 53% | 51.6% over the core | `check-targets` |
| Layers | slice M1 to M6, top M1 to M7, M8 and M9 power | as required | S3, T5 |
| Global-route overflow | none | slice 0, top 24 edges (detailed routing clean) | T5 |
| DRC, LVS | clean | slice and top clean | S5, T6 |
| Scan | chains of at most 1,600 flops, flushed | 29 chains, longest 1,554, all flushed on the final netlists | F1 |
| BIST | passes on the final netlists | slice 2,566 and top 2,569 cycles, no fail | F1 |
| Mutants | 26 of 30, 14 of 20 | slice 26 and 19, top 25 and 19 | S5, V1 |
| Coverage | 90% of lines and branches | 99.75% and 99.0% | bench |

## What is closed and what is open

Closed: the RTL of both levels with a self-checking testbench of twelve
runs and a slice-level bench, two protocol models, constraints for the
`func`, `shift` and `bist` modes, both levels routed to GDS with scan
chains, clock gates and a bump-fed grid, and the sign-off's timing,
electrical, clock, power, IR, DRC, LVS, equivalence and gate-level checks of
both levels in every mode and corner. The project's own checks pass on
the final netlists: the four-state reset run, the scan flush through
all 29 chains, BIST, flat timing across the hierarchy, SLVT share and
the floorplan targets.

Open, each with its figure in `signoff/pending`:

- idle power: the block idles at 40.6% of full load against 15%,
  because the top's flops keep their clock while the mesh is quiet; the
  slices alone idle at 7.5% (runs P1, P2);
- the reset crossing of the top, which the sign-off's search finds
  through the shift bypass after each reset synchronizer (run T6);
- the top's mutants, 25 of 30 against 26, whose five survivors change
  nothing at the ports (run V1);
- 24 gcell edges over capacity at the top's global route, which
  detailed routing clears (run T5);
- one run of the slice-level bench that fails under the coverage
  build's seed, with the fault not yet placed in the model or the
  slice.

The fixes for the first two are RTL changes (a root clock gate for the
top's bands, and a reset synchronizer without the bypass) and need the
top laid out again. Where the whole sign-off of a level had not
finished when these figures were taken, the table names the partial
runs that measured each figure.

## RTL freeze and outline

The RTL is frozen at commit `3442329`. After it, an RTL change needs a
reason from a report, a review or a failing test, written in its commit
message, and CI runs coverage as well as mutants. The measured outlines,
to join the limits, are listed below.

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
