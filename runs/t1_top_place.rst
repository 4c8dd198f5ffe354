.. =====================================================================
.. t1_top_place.rst: first placements of the top
.. =====================================================================

==============================
T1, T2: first top placements
==============================

The top was floorplanned as a 1.2:1 outline of 303.9 um by 253.3 um
around a row of four slices with 11 um channels, a west column for the
spill SRAMs and bands to the north and south. Run T1 used a placeholder
view of the slice. Run T2 used the placed slice's views and the first
full top netlist, which was far larger than planned (63,862 cells and
15,049 flops against about 15,000 cells).

The figures of both runs are listed below.

==========================  ===========  ===========
Figure                      T1           T2
==========================  ===========  ===========
Worst setup slack           -3,275 ps    -493 ps
Total negative slack        -167 ns      -208 ns
Worst hold slack            +13.4 ps     +12 ps
Top cells                   73,670       72,919
North band fill             57.5%        57.7%
==========================  ===========  ===========

The worst paths of T2 were these:

* slice ``mem_req_valid`` into every entry enable of the top's
  four-entry memory queues (-493 ps), and ``fwd_valid`` into the egress
  queues (-300 ps), because the top wrote its queues straight from the
  slice's output register,
* ``mc_req_ready`` into the arbiter and the 96-bit hold multiplexer of
  the port register (-266 ps),
* in earlier trials, the single core reset flop driving 15,000
  synchronous resets and the one-cycle register read multiplexer (600 to
  700 ps late).

The fixes taken into the next netlist: the steering unit was cut from
50,800 to 30,900 cells, synthesis infers clock gates (run C1), the slice
outputs get a top-side boundary register with a bypass into the
arbiters, the memory port gets a skid stage, each unit gets its own
reset register, and the register read takes several core cycles.
The north band was grown to 62.9 um to hold the spill store and the
register file, which missed by 1.7 ns when placed in the west column.
