Top, first synthesis
====================

The top was synthesized with ``slow_tile`` as a black box and the functional
SDC (``make synth-top``), in under a minute on 4 threads. The figures below
are of the RTL as it stood at the second run. The first run, on an earlier
draft, gave 38,742 cells and a miss of 53 ps on the same path.

========================  ===================
Figure                    Value
========================  ===================
cells                     36,416 and 8 tiles
flops (``DFFHQN``)        6,100
clock gates (``ICG``)     40
buffers                   84
inverters                 6,253
other logic               23,938
cell area                 5,204.4 µm²
LVT / RVT / SLVT          27.2% / 61.7% / 11.1%
========================  ===================

The top is more than twice the plan's estimate of 17,000 cells.

Synthesis estimates the clock as missed by 163 ps (13.1%). The latest path
runs from ``u_flush_control.flush_filter_age[1]`` to the enable of the clock
gate of issue port 5 (``u_global_select.gen_port[5].u_port_gate``), 41 cells
deep:

=================================================  ==========
Part of the path                                   Arrival
=================================================  ==========
flush age register, fanned out to 18 loads         111 ps
age compare (XNOR and carry cells)                 453 ps
admission and port assignment                      1,009 ps
select of the issue word, an ``INVx8`` to 102      1,162 ps
clock gate enable, due at 1,074 ps                 1,238 ps
=================================================  ==========

A clock gate's enable is due before the rising edge of the clock, so this
path has the least time of all. With wires by fan-out alone, the worst
endpoints are the issue words of port 5 (``gen_port[5].word[3]``, -402 ps),
from the same start.

A second path, from a tile's ``scan_out`` to the top's ``scan_out``, misses
only because a black box without a timing view has its outputs taken at 40%
of the period. It goes once the tile's Liberty view is used.

Synthesis warns that ``test_mode`` reaches the clock of most registers along
two ways (SV-265). That is the clock multiplexer at the root, and it is
expected, because ``test_mode`` changes only while both clocks are stopped.
