Tile, first placement
=====================

The synthesized tile at ``ENTRIES`` = 24 was floorplanned, given scan flops,
placed, stitched into four chains and repaired (``make place-tile``), then
timed at SS in both modes with the kit's wire values, ideal clocks, 5% derate
and the uncertainty of the SDC. Floorplan and placement take 3 s and 35 s.

The first placement left most ports without a buffer of their own, which
sign-off's electrical check asks for. Port buffers were added after the scan
stitching, and setup repair was told to keep them. Counted only after
placement, they took the tile to 55.4%, near the top of the 50 to 56% band of
the floorplan check, so the outline now counts a buffer at every port along
with the scan flops.

================================  ===========  ==============  ==============
Figure                            First        Port buffers    Outline counts
                                                               them
================================  ===========  ==============  ==============
core (µm)                         67.4 × 67.5  67.4 × 67.5     68.0 × 68.0
utilization at floorplan          51.8%        51.8%           51.9%
utilization placed                54.5%        55.4%           54.5%
func WNS (ps)                     +68.8        +66.4           +77.3
func hold before the tree (ps)    -12.7        +11.8           +12.0
================================  ===========  ==============  ==============

The present figures:

=======================  ==================================================
Figure                   Value
=======================  ==================================================
die                      70.15 × 70.20 µm, core 67.99 × 68.04 µm
placed cells             15,022 and 758 tap cells
buffers                  954, and a buffer of its own at each port but ``clk``
scan chains              4 of 850 flops, each ending uninverted
LVT / RVT / SLVT         25.4% / 72.9% / 1.7%
func WNS / TNS           +77.3 ps / 0
shift WNS / TNS          +5,333.4 ps / 0
hold, both modes         +12.0 ps, before the clock tree
=======================  ==================================================

The latest functional paths:

=====================  ======================  =====  =======
Start                  End                     Cells  Slack
=====================  ======================  =====  =======
``src1_ready[5]``      ``candidate[180]``      22     +77.3
``src1_ready[5]``      ``candidate[181]``             +78.4
``src1_ready[5]``      ``candidate[139]``             +80.4
``wk_tag[5]``          ``src1_ready[15]``      11     +83.4
``fl_age[1]``          ``cr_free[3]``          22     +86.7
=====================  ======================  =====  =======

Slack is in ps.

The worst path is the pre-select: a ready bit makes its entry eligible, the
age matrix picks the two oldest, and the candidate multiplexer loads the
candidate register.

``clk`` drives its 1,000 ungated flops and 24 clock gates directly until the
clock tree is built.

The floorplan check passes on the placed DEF (``make check-tile-floorplan``).
Not run yet: clock tree, routing, extraction and sign-off timing. The slack
rests on ideal clocks and estimated wires.
