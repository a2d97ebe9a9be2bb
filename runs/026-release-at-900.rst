Release 1.0 timed at 1.111 ns
=============================

The first run of the 900 MHz grade times the layouts of release 1.0 at the
grade's period before anything is changed. The layouts are those that commit
e04df43 rebuilds at 800 MHz from synthesis, whose DEF, netlist, SPEF and
tile views are byte for byte those of release 1.0 (commit 5af612a). Each
level was timed in functional mode in a session of its own with the flow's
stage timing (``flow/common/stage_timing.tcl``, the place-and-route tool's
timer, 3 threads), on the final netlist with the flow's SPEF and, at the
top, the tile's SS timing view of release 1.0. The constraints are the
committed ones with ``AKITA_PERIOD_NS`` set; ``FAILING_ENDS`` wrote every
failing end with the start of its worst path.

.. code-block:: text

   AKITA_PERIOD_NS=1.111 FAILING_ENDS=failing_ss.txt BUILD_DIR=... STAGE=final MODE=func CORNER=ss \
     CORNER_LIBS="$SLOW_LIBS slow_tile_ss.lib" PARASITICS=final.spef SDC=backend_func.sdc \
     $PNR -threads 3 -no_init -no_splash -exit flow/common/stage_timing.tcl

Result
------

=====================  ==============  ==============  ==============  ==============
Level                  1.111 ns setup  TNS             1.176 ns setup  1.111 ns hold
                       (ps)            (ns)            (ps)            at FF (ps)
=====================  ==============  ==============  ==============  ==============
akita_iq               −121.6          −63.84          −56.6           +7.2
slow_tile              −69.8           −1.25           −30.8           +2.1
=====================  ==============  ==============  ==============  ==============

The top has 1,512 failing ends and the tile 129. The tile's figure holds
the flow timer's pessimism on the feedthroughs (about 31 ps, see run 028);
hold does not depend on the period. At 1.176 ns the top misses by 56.6 ps
and the tile by 30.8 ps.

Failing ends by class
---------------------

=================================================  =====  ==========  ========
Class, akita_iq                                    Ends   Worst (ps)  TNS (ns)
=================================================  =====  ==========  ========
flush port into the fast queue and global select   91     −121.6      −7.75
load-tag port into the global select               16     −117.4      −1.45
top register paths                                 1,325  −117.2      −52.58
top registers to tile inputs                       48     −94.3       −1.30
tile outputs into the top                          32     −50.8       −0.75
dispatch port paths, issue outputs                 0      none        0
=================================================  =====  ==========  ========

=================================================  =====  ==========  ========
Class, slow_tile                                   Ends   Worst (ps)  TNS (ns)
=================================================  =====  ==========  ========
tile inputs (``fl_age`` to the free count and      38     −69.8       −0.66
candidate valid bits, ``wk_tag`` to ready bits)
tile register paths (ready and valid bits to the   65     −28.9       −0.56
candidate payload)
feedthrough budgets                                26     −2.9        −0.02
candidate and free-count outputs                   0      none        0
=================================================  =====  ==========  ========

The worst top paths start at ``flush_age`` (625 ps budget) and end at the
global select's slow candidate registers (``slow_muldiv``, ``slow_memory``,
``slow_branch``, ``slow_alu``), the fast queue's ``removed`` and
``flushed_by_age`` and the flush filter's age; the load tags (685 ps)
end at ``return_tag``. Among the register paths the fast queue's
dependence matrix to the issue words (498 ends, −97.5 ps) and the return
tags to the dispatch write payload (120 ends, −94.5 ps) lead. Into the
tiles, the arm registers of the flush age and the wakeup tags miss by
−94.3 and −69.2 ps. The release's cells are 68% RVT, 28% LVT and 3%
SLVT in the tile and 65%, 28% and 6% at the top, from synthesis at
1.25 ns.

The slack that each class needs and the change that closes it stand in
doc/plan.rst, section Speed grades.
