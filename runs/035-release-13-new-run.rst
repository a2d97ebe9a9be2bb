Release 1.3: the dispatch port closed in reset, a new run at both grades
=========================================================================

Release 1.2 took a group offered in the first cycle of a reset. The
``disp_ready`` register is loaded at the end of each cycle from the
``rst_n`` pin of that cycle, so in *R*, the first cycle with ``rst_n`` low,
it still held the 1 formed in *R* − 1, the group transferred, and the reset
removed it in *R* + 1. Commit 9a9e5cd drives ``disp_ready`` as the register
ANDed with the pin. The credit count and the tile-enables wait read the
register, so the new path from the pin ends only at the port and at the
input registers' accept.

Release 1.3 is a new run rather than an ECO: ``rtl/`` and ``model/`` took
release 1.2's patches and this change, and ``make signoff`` rebuilt both
levels of both grades from the RTL with the flow of release 1.1. The
release 1.2 ECO's files stay in the tree and run at commit 723bb49.

The bench
---------

The locked bench reads ``disp_ready`` in the middle of each cycle, before it
drives ``rst_n``, so its twelve runs pass on both RTLs. The new run
``reset_offer`` of ``bench/tb.patch`` checks ``disp_ready`` at every clock
edge, after ``rst_n`` has fallen, and offers groups in *R* after a cycle with
``disp_ready`` high. In copies of the RTL with the bench patched:

==========================  ==================================================
RTL                         ``+test=reset_offer +seed=28``
==========================  ==================================================
release 1.2 (rtl.patch of   BENCH FAIL, 14 errors: "disp_ready is 1 in cycle
commit 723bb49)             18 with rst_n low, so the group on the pins is
                            taken", "the group offered in R = 18 is taken:
                            disp_ready is 1 once rst_n is low", and the same
                            for R = 59, 100, 143 and the resets in traffic
release 1.3 (commit         BENCH PASS; "disp_ready 1 before and 0 after
9a9e5cd)                    rst_n fell" for each of the four groups
==========================  ==================================================

``make bench`` at commit 9a9e5cd: all 20 runs pass (the locked 12, the tile
enables' 7 and ``reset_offer``), 14.5 s of simulation. The model's 78
tests pass, among them the new one of a group offered in *R*.

Layout
------

Both grades ran ``make GRADE=G THREADS=4 SIGNOFF_JOBS=4 signoff`` in clean
clones of commit 9a9e5cd beside the working folder, with an empty HOME and
no build folder, side by side: 104.5 min at 800 MHz and 107.1 min at 900
MHz, exit 0. The tile is byte for byte release 1.1's (the same RTL and
scripts: 20,081 and 20,128 cells). The top's final DEF and netlist are byte
for byte those that the working folder built from the same commit.

=============================  ==================  ==================
Figure                         800 MHz             900 MHz
=============================  ==================  ==================
top cells, routed              59,527 (8,309.7     62,648 (8,554.7
                               µm²)                µm²)
top SLVT / block SLVT          5.7% / 6.2%         10.3% / 8.5%
placement WNS (flow)           +74.2 ps            +26.8 ps
global overflow, router        0, 0                0, 0
violations
flow final, func SS / FF hold  +16.9 / +7.2 ps     +9.7 / +7.4 ps
sign-off setup SS / hold FF    +19.7 / +7.3 ps     +10.0 / +7.4 ps
``rst_n`` to ``disp_ready``,   +68.7 / +59.3 ps    +19.8 / +66.0 ps
sign-off setup SS / hold FF
worst slew at SS               0.2391 ns (0.3195)  0.2596 ns (0.32)
port registers from the mean   9.9 ps (62.5)       40.0 ps (55.6)
at SS
insertion / skew at SS         494.1 / 53.6 ps     529.6 / 75.3 ps
power in the burst             70.74 mW            81.11 mW
sign-off IR, VDD / VSS         1.37% / 1.30%       1.51% / 1.45%
IR at 1.2 times, worst         15.40 mV (T0 VSS)   16.66 mV (T0 VSS)
placement
coverage, lines / branches     100% / 99.2%        100% / 99.2%
mutants, all / control         29/30, 20/20        29/30, 20/20
DRC, LVS                       pass, pass          pass, pass
=============================  ==================  ==================

Release 1.1's tops (run 030) read +26.8 and +10.9 ps of setup at sign-off;
the new netlists (42,492 and 44,145 cells from synthesis, against 44,583
and 43,513) place differently, and the worst path stays a flush port path
into the candidate stage at both grades. The ``rst_n`` pin moved from
y = 138.7 to 96.9 µm on the west edge at 800 MHz, nearer ``disp_ready`` on
the south edge, as the pin placement follows the new path
(doc/integration_pins_800.rst, doc/integration_pins_900.rst). The one
router marker left with the fill in place is the VSS obstruction on M2 at
the notch corner that release 1.1 also had; the sign-off DRC passes.

Verdicts: ``slow_tile`` PASS (27 checks) and ``akita_iq`` PASS (29 checks)
at both grades. ``make -k checks check-ir`` passed at both grades: scan
shift through the top's four chains (1,426, 1,427, 1,427, 1,427 flops) and
all 36 chains, the four-state check with 19 control outputs known, SLVT
share, utilization (52.0% and 51.8% at the start), channels, clock
insertion and skew, the fast queue's rewrite proof, flat timing in both
modes at both corners (func SS +16.9 and +9.7 ps, FF hold +7.2 and +6.7
ps), and IR of every placement. The one uncovered branch is the clamp of a
steering threshold above eight (``dispatch.sv`` line 339), and the one
surviving mutant is release 1.1's grant gate that no input reaches.

Not changed
-----------

A tile consumer of a return tag still issues in *R* + 6, one cycle over the
requirement for a slow-bank consumer (doc/design_review.rst P2). It is
listed as a miss in the README. CI was not part of these runs; it ran
separately on the release commit.
