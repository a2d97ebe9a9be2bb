Release 1.2: sign-off of the ECO at both grades
================================================

The 800 MHz grade ran ``make GRADE=800 THREADS=6 SIGNOFF_JOBS=4 signoff``
from a clean checkout beside the working folder with an empty HOME, which
ended with exit 0 after 224 minutes (the ECO's sign-off is OPEN, which
exits 0). The
checkout was cloned at commit 9444dc8 and fast-forwarded to commits dedee3d
and 7886668 and f3d82b2 while its release 1.1 stages ran; the files that
changed are read only by the ECO's stages, which ran on f3d82b2. Its ECO
layout is byte for byte the working folder's (final DEF and netlist).

The 900 MHz grade's clean checkout (commit dedee3d, then f3d82b2) lost its
top sign-off to the machine's memory, with four sign-off runs side by side,
and was stopped. Its sign-off ran in the working folder instead, on the
layouts of run 031 (the ECO stage of commit f3d82b2): ``signoff run
signoff/slow_tile.toml -D grade=900 -D period_ns=1.111`` and ``signoff run
signoff/akita_iq_eco.toml -D grade=900 -D period_ns=1.111 --record`` at
commit 7ffc7cc, and ``make GRADE=900 checks-eco``. A clean ``make GRADE=900
signoff`` of release 1.2 was not run to its end.

Verdicts
--------

=====================  ===============================  ===============================
Configuration          800 MHz (clean checkout)         900 MHz (working folder)
=====================  ===============================  ===============================
``slow_tile``          PASS, 27 checks                  PASS, 28 checks
``akita_iq``           PASS, 29 checks                  run 030, PASS (not run again)
``akita_iq_eco``       OPEN, 29 checks passed, goals    OPEN, 29 checks passed, goals
                       open (cells removed, nets        open (nets rerouted)
                       rerouted)
=====================  ===============================  ===============================

Figures of ``akita_iq_eco``
---------------------------

==============================  ==================  ==================
Figure                          800 MHz             900 MHz
==============================  ==================  ==================
setup at SS (ps)                +24.8 (flush port)  +10.9 (flush port)
hold at FF (ps)                 +7.0                +6.9
worst slew at SS (ns)           0.2875 (0.3194)     0.3073 (0.3194)
port registers from the mean    10.7 (62.5)         33.2 (55.6)
at SS (ps)
power in the burst (mW)         70.81               80.68
static IR, VDD / VSS            1.36% / 1.47%       1.63% / 1.77%
equivalence                     5,707 registers,    5,707 registers, 607
                                607 outputs, 4,096  outputs, 4,096 tile
                                tile inputs proven  inputs proven
frozen                          pass, 7 of 7        pass, 7 of 7
cells added / removed /         216 / 37 / 0 / 0    189 / 0 / 53 / 0
resized / moved
cells removed (goal 20)         37, open            0
nets rerouted (goal 800)        986, open           990, open
DRC, LVS                        pass, pass          pass, pass
coverage, lines / branches      100% / 99.2%        100% / 99.2%
mutants, all / control          29/30, 20/20        29/30, 20/20
==============================  ==================  ==================

The one branch not reached is the clamp of a steering threshold above
eight, as in release 1.1. The one surviving mutant is release 1.1's grant
gate that no input reaches (``gr_valid[5]`` stuck at 1 in
``grant_now``), not in the new logic. The worst setup path is release
1.1's flush port path at both grades (release 1.1: +26.8 and +10.9 ps);
the paths through the new logic keep +23.8 ps and more (run 031). At 800
MHz the worst hold path ends at a new register's scan input, +7.0 ps.
Sign-off's timer reads 2.3 ps more setup at 800 MHz than the flow (+22.5
ps) and 1.5 ps less at 900 MHz (+12.4 ps).

The project's own checks on the ECO
-----------------------------------

``make GRADE=800 checks-eco``, in the clean run: scan shift through the
top's four chains and all 36 chains, 5,707 top flops on their chains; the
four-state check, 19 control outputs known; SLVT 6.8% of the top and 6.5%
of the block; flat skew 51.9 ps at SS and 52.7 ps at FF, insertion 498.9
ps; flat timing in both modes at both corners; IR at 1.2 times the virus
power on the ECO's netlist, worst placement 15.85 mV (2.26%, T0 VSS) and
the top's cells 15.12 mV (2.16%); the hidden-register proof and both of its
bad patches caught. Every check passed. The release 1.1 checks that the
same run made before the ECO (``make -k checks check-ir``) passed as well.

``make GRADE=900 checks-eco``: scan shift through the top's four chains
(1,427, 1,427, 1,427 and 1,426 flops) and all 36 chains, 5,707 top flops
on their chains; the four-state check of the patched RTL, 19 control
outputs known; SLVT 9.6% of the top and 8.3% of the block; flat skew 83.3
ps at SS and 47.1 ps at FF, insertion 559.4 ps; flat timing in both modes
at both corners; IR at 1.2 times the virus power simulated on the ECO's
netlist, worst placement 16.84 mV (2.41%, T0 VSS) and the top's cells
17.71 mV (2.53%); the proof that register 3 never written is release 1.1,
and both of its bad patches caught. Every check passed.
