900 MHz grade, attempts 2 to 4: repairs, useful skew, the flush compare
=======================================================================

After run 027 the tile met 1.111 ns once the flow read its feedthroughs as
sign-off does (run 028), and the top missed on flush port paths alone. Each
attempt below changed the top's back end from the same placement of run
027's netlist, except attempt 4, which changed the RTL. Figures are the
flow's final timing on the SPEF that sign-off extracts (run 028), func, with
the clock figures of ``flow/top/clock_figures.tcl`` (no derates); skew is
the latest register arrival less the earliest, over both levels. Where a
sign-off column is filled, ``signoff run --only slack`` ran on the same
layout.

=======  =================================  ========  ========  ========  =========  =======
Attempt  Change                             setup SS  sign-off  hold FF   insertion  skew SS
                                            (ps)      (ps)      (ps)      SS (ps)    (ps)
=======  =================================  ========  ========  ========  =========  =======
1        synthesis at 1.111 ns (run 027,    −26.5     n/a       +7.2      491.5      n/a
         the tool's own SPEF)
2        price of speed 20, one buffer      −18.2     −16.3     +7.8      572.0      90.6
         ahead of the issue words, slow
         candidates, ``flushed_by_age``
2a       as 2, two buffers ahead of the     +1.0      n/a       +7.9      597.5      117.2
         issue words, one ahead of
         ``removed``
3        as 2 at high repair effort, one    +6.1      +5.6      +7.7      574.8      91.7
         buffer ahead of ``removed``
3a       as 3 at a price of 30 and a tile   +4.7      n/a       +7.6      573.4      91.1
         clock window of 20 ps
4        the RTL change of the flush        +16.7     run 030   +8.1      558.1      run 030
         compare, high effort, one buffer
         ahead of the issue words and the
         slow candidates
=======  =================================  ========  ========  ========  =========  =======

Attempt 2. The repairs' price of speed (20% of area for 1% of the period,
``price_of_speed`` in the tool layer's hooks) and one clock buffer ahead of the registers
whose onward paths had slack (run 027) closed the slow candidates and
``flushed_by_age``. ``removed`` stayed at −18.2 ps: it feeds the issue
words, and its own onward slack was +9.7 ps in run 027. Two buffers on the
issue words and one on ``removed`` (2a) met setup but put the issue words
at 597.5 ps, 2.5 ps inside the 600 ps insertion limit, and the skew over
both levels at 117 ps, over its 100 ps. It was not taken.

Attempt 3. High repair effort and one buffer on ``removed`` met setup at
+6.1 ps, +5.6 ps at sign-off, with the skew at 91.7 ps. A higher price
and delay buffers for the tiles within 20 ps (3a) gave less. This attempt
passes, with 5.6 ps to spare on 13 cells of SLVT logic between the flush
pins and ``removed``: the compare of each slot's age and each entry's age,
the choice of the written slot's result and the filter.

Attempt 4. The fast queue's flush compare was rewritten to choose each
entry's age of the next cycle first and compare it once with the pins
(doc/plan.rst, section Flush; review in doc/design_review.rst, Review of
the flush compare). ``make check-rewrite`` proves every register and output
of the fast queue equal to release 1.0's, and fails on a copy in which a
written entry compares its old age (``tests/cases/fast_queue_written_age.patch``).
With the buffer on ``removed`` kept, the now short path from the flush pins
took hold buffers at FF and ended at +2.6 ps; without it, ``removed`` keeps
the tree's clock and the worst end moves to the slow candidates
(``flush_age[2]`` to ``slow_alu[4]``, +16.7 ps). Into ``removed`` the
paths then meet at +28.2 ps from the flush pins and +30.9 ps from registers
(the allocation and wakeup side), with +12.0 ps of hold at FF. Attempt 4 is
the grade's layout; its figures at sign-off stand in the record of the
clean runs (run 030).

Runs: the top's back end from ``place.odb`` of run 027 (attempts 2 to 3a,
6 threads, copies of the flow with the settings above), and ``make GRADE=900
THREADS=6`` for attempt 4.
