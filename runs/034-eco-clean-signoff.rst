Release 1.2: sign-off of the ECO from clean checkouts at both grades
====================================================================

Both grades ran ``make signoff`` in clean checkouts beside the working
folder, with an empty HOME, on the ECO of run 033 (commit c502abd; the
commits after it change only documents and records).

* 900 MHz: cloned at commit b8a5034, ``make GRADE=900 THREADS=6
  SIGNOFF_JOBS=4 signoff``. Its release 1.1 part ran to its end: both
  levels rebuilt from the RTL, SIGNOFF PASS for ``slow_tile-900`` (27
  checks) and ``akita_iq-900`` (29 checks), virus activity, ``make -k
  checks check-ir`` passing. The checkout was fast-forwarded to commits
  90545f4, a4fb622 and c502abd while that part ran, since the ECO's files
  changed (they are read by the ECO's steps alone), and the run was stopped
  in the ECO's sign-off when the trunks' spacing was mended (run 033). The
  rest of the target's commands then ran in the same checkout at commit
  c502abd: ``make GRADE=900 THREADS=4 eco-top``, ``signoff run
  signoff/akita_iq_eco.toml -D grade=900 -D period_ns=1.111 -j 4 --record``
  and ``make -k GRADE=900 THREADS=4 checks-eco``.
* 800 MHz: the clean checkout of run 032 (cloned at commit 9444dc8, whose
  release 1.1 stages were built there from the RTL at commit f3d82b2),
  fast-forwarded to commit c502abd, ran ``make GRADE=800 THREADS=4
  SIGNOFF_JOBS=4 signoff`` whole: the release 1.1 stages were up to date by
  their contents, and both levels' sign-off, the virus activity, the
  checks, the ECO, its sign-off and its checks ran again.

The ECO's final DEF, netlist and SPEF of each clean checkout are byte for
byte those of the working folder's run 033 (apart from the date lines).

Verdicts
--------

=====================  ===============================  ===============================
Configuration          800 MHz                          900 MHz
=====================  ===============================  ===============================
``slow_tile``          PASS, 27 checks                  PASS, 27 checks
``akita_iq``           PASS, 29 checks                  PASS, 29 checks
``akita_iq_eco``       PASS, 30 checks                  PASS, 30 checks
=====================  ===============================  ===============================

Figures of ``akita_iq_eco``
---------------------------

==============================  ====================  ====================
Figure                          800 MHz               900 MHz
==============================  ====================  ====================
setup at SS (ps)                +24.8 (release 1.1's  +11.6 (release 1.1's
                                flush port path)      flush port path)
hold at FF (ps)                 +7.4                  +6.9
worst slew at SS (ns)           0.2933 (0.3194)       0.307 (0.3194)
port registers from the mean    10.6 (62.5)           33.5 (55.6)
at SS (ps)
power in the burst (mW)         70.83                 80.71
static IR, VDD / VSS            1.36% / 1.47%         1.63% / 1.77%
equivalence                     5,707 registers, 607  5,707 registers, 607
                                outputs, 4,096 tile   outputs, 4,096 tile
                                inputs proven         inputs proven
frozen                          pass, 7 of 7          pass, 7 of 7
cells added / removed /         202 / 4 / 23 / 0      191 / 0 / 97 / 0
resized / moved
nets rerouted (goal 800)        462                   483
DRC, LVS                        pass, pass            pass, pass
coverage, lines / branches      100% / 99.2%          100% / 99.2%
mutants, all / control          29/30, 20/20          29/30, 20/20
==============================  ====================  ====================

The one branch not reached is release 1.1's clamp of a steering threshold
above eight (``dispatch.sv`` line 338 of the patched copy). The one
surviving mutant is release 1.1's grant gate that no input reaches, not in
the new logic.

The project's own checks on the ECO
-----------------------------------

``make -k GRADE=900 checks-eco`` in the clean checkout: scan shift through the
top's four chains (1,427, 1,427, 1,427 and 1,426 flops) and all 36 chains,
5,707 top flops on their chains; the four-state check of the patched RTL in
idle and traffic, 19 control outputs known; SLVT 9.6% of the top and 8.4%
of the block; flat skew 83.8 ps at SS and 47.3 ps at FF, insertion 559.9
ps; flat timing in both modes at both corners (func SS +10.5 ps, FF hold
+6.7 ps); IR at 1.2 times the virus power simulated on the ECO's netlist,
worst placement 16.84 mV (2.41%, T0 VSS) and the top's cells 17.74 mV
(2.53%); the proof that register 3 never written is release 1.1, and both
of its bad patches caught. Every check passed; the tail ended with exit 0
after 79 minutes.

``make GRADE=800 signoff``'s ``checks-eco``: scan shift through the top's
four chains and all 36 chains, 5,707 top flops on their chains; the
four-state check, 19 control outputs known; SLVT 6.8% of the top and 6.5%
of the block; flat skew 51.9 ps at SS and 52.8 ps at FF, insertion 498.9
ps; flat timing in both modes at both corners (func SS +21.9 ps, FF hold
+7.4 ps); IR at 1.2 times the virus power on the ECO's netlist, worst
placement 15.86 mV (2.27%, T0 VSS) and the top's cells 15.15 mV (2.16%);
the hidden-register proof and both of its bad patches caught. Every check
passed, and so did the release 1.1 checks that the same run made before
the ECO (``make -k checks check-ir``). The whole ``make GRADE=800 signoff``
ended with exit 0 after 158 minutes.
