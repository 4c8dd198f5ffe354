.. =====================================================================
.. t9_top_grid_route.rst: top rebuilt for global-route overflow
.. =====================================================================

================================================
T9: top grid and final global route for overflow
================================================

Run T7 ended global routing with 70 gcell edges one track over the
reserve, a miss of the rule of no overflow there. The congestion reports
placed them in two groups, both horizontal and in the first 20 um of the
north band. One lies at slice 0's north-west corner, where the spill
SRAMs' wiring leaves the column, on the gcell columns of the M5 straps at
23.9 um and 45.5 um. The other lies over the west end of slice 2, among
the parking and window tables of the steering. The nets named there were
local register and buffer nets of those units.

Each change below was built from the same netlist in a scratch folder
and judged at global route::

    T7 as built                          70 edges over   setup +57.5 ps
    placement density 0.52               61              +16.3
    density 0.52, clock rule on roots    2,258           +36.1
    band M5 and M6 pairs at 10.8 um      40              +36.0
    band M5 pairs at 10.8 um             33              +62.4
    the same, full route after repair    19              +62.4
    M5 pairs moved 5.4 um east           33              +15.1

The M5 straps' via stacks to the rails cut the M4 tracks, and halving
the pairs freed them where the wiring is densest. The flow's incremental
routes after timing repair (1,700 hold buffers) stop after three passes,
and a full route of the repaired netlist leaves 14 fewer edges. Both went
into the flow (commit ``efaea2b``), and the top was rebuilt from its
placement to GDS with them. Global routing ended with 19 gcell edges
over the adjusted capacity, each with free tracks, and detailed routing
and antenna repair ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The sign-off command's layout and timing groups were then run on it
(``--only layout,timing``). All 14 passed. The drop rose from 0.53% to
0.68% on VDD and 0.72% on VSS, against the top's share of 1.7%, and the
worst slacks moved to +75.8 ps for setup and +13.7 ps for hold::

    figures: ... power_mw=60.108 period_ns=1.1765 setup_slack_ns=0.075798 hold_slack_ns=0.013709
    SIGNOFF PARTIAL creuse_ha (not signed off): 14 passed; not applicable: antenna; ...

==========================  ==========  ==========
Figure                      T7          T9
==========================  ==========  ==========
Edges over at global route  70          19
Detailed-route passes       6           5
Routed top cells            52,298      51,878
Hold buffers, routed        6,790       6,608
Setup WNS, SS (flow)        +62.5 ps    +64.4 ps
Hold WNS, FF (flow)         +14.3 ps    +16.4 ps
IR drop, VDD / VSS          0.53%       0.68% / 0.72%
Setup, sign-off             +72.4 ps    +75.8 ps
Hold, sign-off              +7.4 ps     +13.7 ps
==========================  ==========  ==========

Not met: the rule of no overflow at global route. The 19 edges are in
the same two places, each one track over the reserve, and detailed
routing clears them.
