r24: first ``make signoff`` from a clean checkout
=================================================

The first run of the whole sign-off sequence (``make -j3 signoff
SIGNOFF_FLAGS=--record``) from a clean clone with an empty ``build/``, at
commit 7f853c6: both levels from synthesis to GDS with their ECOs, a whole
run of the sign-off command at the partition, the project's own checks, and
then the top's whole run alone on the machine. A first start at 45c3b0a was
stopped because the layout simulations started before the flow had written
their netlists (fixed in 7f853c6). The top's first whole run failed one
electrical check; the fix is a new ECO stage of the top (a54d3e3), after
which only the top's ECO stages and its sign-off run were redone.

The run's build folder and logs did not survive a change of build machine.
The figures below are those taken from its reports while it ran, and those
that the sign-off command recorded with ``--record`` (``runs/signoff.csv`` at
commit 1f5fbd5). Run r25 repeats the whole sequence at a later commit, so
nothing in the README's targets table rests on this record alone.

Partition
---------

The flow's results were identical to r15's (setup +3.05 ps at SS, hold
+5.14 ps at FF, no router violation), as the flow's inputs had not changed
for the partition. The whole sign-off run ended SIGNOFF PASS with 28 checks
passed, the lock check among them, in 29 minutes:

=====================================  ============================
figure                                 r24, partition
=====================================  ============================
setup slack, SS                        +1.575 ps
hold slack, FF                         +6.724 ps
static drop                            0.29% (2.02 mV)
power at TT (estimate)                 49.09 mW, the SRAM 9.46 mW
synthesized cells                      47,272
cell area                              8,837 um2
mutants killed                         96.7% (bound 80%)
line and branch coverage               100%
=====================================  ============================

Top: an electrical miss, and a new ECO stage
--------------------------------------------

The top's first whole run failed the electrical check at SS: a slew of
326.2 ps against 320 ps at ``smp_y_q_q[0][17]/D``, a register of the input
stage, driven by a repair buffer (BUFx3, SLVT) 145 um away across the middle
channel (x 71.1 um against 216.6 um). Why the flow's repair before routing
left that net so close to the limit was not traced; the hold ECO, which reads
sign-off's extraction, repairs hold only.

Commit a54d3e3 adds a stage ahead of the top's hold ECO that reads sign-off's
extraction of the routed top, repairs slew and capacitance there (each
failing driver takes the smallest cell of its kind with at least twice its
drive), reroutes, and fails if any pin is still over its limit. On r24 it
resized that one buffer to BUFx6f and routed without violations; the hold
ECO and the final figures were unchanged (setup +16.49 ps, hold +7.01 ps in
the flow). The top's second whole run, with nothing else on the machine but
one of the own checks at a time, ended::

    SIGNOFF OPEN cpr_top: 28 passed; open: goals (die_area_um2 188486 against 188155)

=====================================  ============================
figure                                 r24, top
=====================================  ============================
setup slack, SS                        +16.67 ps
hold slack, FF                         +7.02 ps
static drop, VDD and VSS               1.32% (9.27 mV), 1.68% (11.7 mV)
power at TT (estimate)                 476.7 mW
cells placed                           94,630
utilization, routed                    69.1%
port skew                              8.5 ps
mutants killed                         96.7% (bound 95%)
electrical checks                      13 of 13 pass
=====================================  ============================

Own checks
----------

- Scan shift and reset simulations of both layout netlists pass (chains of
  3,322, 3,322, 3,322 and 3,319 registers in the partition; 30,987 three
  times, 30,963 and 322 at the top), and their self-tests.
- The floorplan check passes (channels 1.96 to 7.83 um); SLVT share 10.1%
  in the partition and 9.6% at the top.
- The reference model's self-test fails on its sparse-pilot fast-drift case
  alone (0.0514, 0.0504 and 0.0527 rad on seeds 1 to 3 against 0.05), as
  listed in ``signoff/pending``.
- RC correlation fails at both levels as on r15 (correlation record).
- Flat timing fails in the functional mode at FF (hold -3.39 ps on top input
  port paths) and passes the other three sessions (flat timing record).
- The hand-off views built; their read-back failed on the fabric-clock hold
  arcs of the top's timing view, as on r15, and passed its LEF and GDS checks.
- The stage margins: on both levels' whole runs, no endpoint that meets its
  stage margin fails sign-off.
