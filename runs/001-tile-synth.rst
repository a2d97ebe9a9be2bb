Tile, first synthesis
=====================

The tile was synthesized at ``ENTRIES`` = 24 with the functional SDC, the
slow-corner Liberty in LVT, RVT and SLVT, and every register kept
(``make synth-tile``). The run took 9 s on 4 threads.

========================  ============
Figure                    Value
========================  ============
cells                     13,312
flops (``DFFHQN``)        3,400
clock gates (``ICG``)     24
buffers                   4
inverters                 1,807
other logic               8,076
tie cells                 1
cell area                 2,110.6 µm²
flop area                 991.4 µm²
LVT / RVT / SLVT          27.8% / 71.2% / 1.0%
========================  ============

Synthesis estimates the clock of 1,250 ps as met with 12 ps to spare. Its
latest path starts at ``fl_age[2]`` and ends at ``cr_free[3]``: the flush
compare clears the next valid bits, and the free count adds up the free
entries of the next state. Timing with wires by fan-out alone, before any
buffering, gives -131 ps on the lowest-free-entry chain behind ``valid``,
which the layout's buffering removes (see the placement record).

The plan's estimate of a tile is 22,000 cells, and the tile comes out at 60%
of it. The entry fields (100 bits an entry) load through one clock gate an
entry and need no multiplexer to hold their value, which keeps them small.

Not run yet: equivalence to the RTL and netlist simulation.
