r41: release run of 1.5
=======================

From a clean clone of commit 80fcfc5 with an empty ``build/``::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make views-check

and then, after commit bdfe484 took the outline goal's row out of
``signoff/pending`` in the same clone, the top's sign-off run again::

    make signoff-top-run SIGNOFF_FLAGS=--record

Commit 80fcfc5 is release 1.4's code with two changes (trial r40): the top's
middle channel at 28 rows, the outline of the RTL freeze, and the port
register ECO's swap of tree buffers to SLVT. ``make signoff`` started at
00:08 and ended at 02:01 with status 2, from the own checks that fail as
listed below and from the top's goals check. The top's first sign-off run
took 64 minutes (00:55 to 01:59), of which its DRC check 3,835 s. ``make views`` and
``make views-check`` ran beside that sign-off run.

Partition
---------

The partition's code and flow are those of release 1.4, and its figures
equal r39's in every digit that the reports give::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=14250 core_area_um2=13726 cell_area_um2=8794.5 wire_length_um=1.6277e+05
      power_mw=48.864 period_ns=0.68966 setup_slack_ns=0.002046 hold_slack_ns=0.003866

The flow's final stage read +2.09 ps of setup at SS and +3.94 ps of hold at
FF. Drop 0.251% on ``VDD`` and 0.262% on ``VSS`` against 1%, and 48.86 mW
at TT on the workload (estimate).

Top
---

The floorplan is the trial's: a die of 613.44 x 306.72 um with a 7.56 um
middle channel. The flow's steps repeated the trial r40 in every figure
that both give: global route 596 tracks over on 584 gcell edges, none
short, no router violation, and the port register ECO's 27 swaps::

    port_skew after clk_core slow: mean 473.77 ps over 17644 registers, 849 port registers from -13.60 to +0.97 ps, 0 beyond 34.48 ps
    port_skew after clk_core fast: mean 303.72 ps over 17644 registers, 849 port registers from -6.36 to +29.05 ps, 0 beyond 34.48 ps

The flow's final stage read +15.68 ps of setup at SS and +8.25 ps of hold
at FF. The first sign-off run passed every check but the goals check, which
failed only on the pending row::

    PASS  clocks       16 of 16 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 3835 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row cpr_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL cpr_top (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=1.8815e+05 core_area_um2=1.8617e+05 cell_area_um2=14515 wire_length_um=8.6805e+05
      power_mw=475.17 period_ns=0.68966 setup_slack_ns=0.015576 hold_slack_ns=0.008279

After commit bdfe484, which changes ``signoff/pending`` alone, the top's
second sign-off run (02:08 to 03:07, of which its DRC check 3,558 s)
passed::

    PASS  drc          3 of 3 items passed, 3558 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS cpr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's in every digit, and ``--record`` wrote the
same ``runs/signoff.csv``. DRC ran on the same 385 of the die's 1,922
windows.

Port registers of ``clk_core`` lie within 13.6, 16.5 and 29.0 ps of the
mean clock arrival (473.7, 365.1 and 303.7 ps) at SS, TT and FF, against
34.5 ps; those of ``clk_fabric`` lie within 2.6, 5.0 and 6.3 ps, against
125 ps. Drop is 1.318% on ``VDD`` (9.22 mV) and 1.675% on ``VSS``
(11.72 mV), against 2%. Power is 475.2 mW at TT on the workload, of which
the eight partitions take 390.9 mW (estimate).

``--record`` changed the top's die area (188,486 to 188,154 um2), core
area, cell area (14,537.4 to 14,515.2 um2), setup slack (7.493 to
15.576 ps), hold slack (4.971 to 8.279 ps), power (474.81 to 475.173 mW)
and wire length (849,891 to 868,047 um) in ``runs/signoff.csv``, against
release 1.4.

Own checks
----------

=========================================  ===========================================================
own check                                  result
=========================================  ===========================================================
testbench self-test                        pass (33 of 33)
scan shift, reset, their self-tests        pass at both levels; partition chains 3,322, 3,322,
                                           3,322, 3,319, top chains 30,987 (three), 30,963 and 322
floorplan and scan check                   pass (channels 1.96 to 7.56 um)
SLVT share                                 pass: partition 7.2%, top 9.4% (limit 35%)
reference model self-test                  fail on seeds 1 to 3, the sparse-pilot fast-drift case:
                                           0.0514, 0.0504, 0.0527 rad against 0.05, EVM 9.19, 9.13,
                                           9.26%, as on r39
RC correlation, partition                  fail: M5 -6.42%, 7 endpoints beyond 20 ps, as on r39
RC correlation, top                        fail: M4 +10.11%, M5 +18.89%, M7 -6.27%, 14 endpoints
                                           beyond 20 ps
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +3.29 ps, func FF hold +8.28 ps,
                                           shift SS +392.32 ps, shift FF +8.28 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off,
                                           at either level
=========================================  ===========================================================

The top's correlation is worse than on r39 (M2 -5.87%, M4 +6.92%, 13
endpoints). Five of its 14 endpoints beyond 20 ps are output stage
registers that global routing read 45 to 80 ps more optimistic than the
extraction. Their clock came earlier after global routing, since the port
register ECO put their branch on SLVT. That is a change of the clock, not
of the parasitics that the bound compares. The other nine are pessimistic
at global route, as before: scan inputs, channel registers of the top and
partition pins.

The worst setup path of flat timing at SS, +3.29 ps, is the symbol input
``in_y_q[4]`` into ``u_input.y_q[4]``. Flat timing counts the input delay
from the register that its session finds nearest the mean clock arrival,
among the flat netlist's registers, the partitions' included. That register
is ``u_output.lane_line[8][2]``, clocked at 520.2 ps at SS. Sign-off counts
the top's ports from the mean of the top's own registers, 473.7 ps, and
reads +15.58 ps for the top.

Stage margins, judged on this run, which none of them was measured on:

- Partition: the figures of r39. The tree stage's register data lost 30 ps
  against a margin of 23 ps.
- Top: the largest class loss after the tree was 22 ps (register data),
  against 38 ps. After global routing it was 7 ps (register data), against
  a margin of 6 ps.

Views
-----

``make views`` built every view (status 0). ``make views-check`` passed:
the LEF and GDS of both levels read back, and every port arc of the timing
views lies within 1.09 ps of flat timing at SS and FF, against 2 ps.

CI
--

``.ci/run`` on a clean clone of bdfe484, with an empty ``HOME`` and alone
on the machine, passed::

    check: every step passed
    CI time: 926 s
