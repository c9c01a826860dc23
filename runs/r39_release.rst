r39: release run of 1.4
=======================

From a clean clone of commit 18d9d72 with an empty ``build/``::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make -k views-check

Commit 18d9d72 is a31fed3 (run record r38) with the top's port register ECO
mended. ``make signoff`` started at 12:07 and ended at 15:36 with status 2,
from the own checks that fail as listed below. Up to the top's sign-off run
it took 91 minutes, beside the end of run r38's top sign-off (its DRC) and
three short trials of the port register ECO on r38's layout; the top's
sign-off run then ran alone from 13:38 to 15:34 at 8 cores, of which its
DRC check 6,973 s. For the last 20 minutes of that check, the CI run on a
clean clone of bd045d7 shared the machine, in its memory-light part.

Partition
---------

The partition's figures equal r38's in every digit that the reports give.
Its sign-off run read the lock, which r38's had not::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... die_area_um2=14250 core_area_um2=13726 cell_area_um2=8794.5 wire_length_um=1.6277e+05
      power_mw=48.864 period_ns=0.68966 setup_slack_ns=0.002046 hold_slack_ns=0.003866
      timed_endpoints=53402 exceptions=2 excepted_endpoints=0

The flow's final stage read +2.09 ps of setup at SS and +3.94 ps of hold at
FF. Drop 0.251% on ``VDD`` (1.76 mV) and 0.262% on ``VSS`` (1.84 mV)
against 1%; 48.86 mW at TT on the workload, of which the SRAM 9.46 mW
(estimate); mutants 96.7% of all and 80% of the control logic; 66.5% of
the core in cells after routing.

Top
---

The port register ECO took out the two tree buffers that r38 had left::

    port_skew: clkbuf_11_13_0_clk_core taken out (16.80 ps on the routed tree), 1 loads to clknet_10_10_0_clk_core, 172 of 172 late port registers below
    port_skew: clkbuf_11_14_0_clk_core taken out (17.85 ps on the routed tree), 1 loads to clknet_10_11_0_clk_core, 142 of 142 late port registers below
    port_skew after clk_core slow: mean 472.33 ps over 17644 registers, 849 port registers from -8.90 to +20.41 ps, 0 beyond 34.48 ps
    port_skew after clk_core fast: mean 304.10 ps over 17644 registers, 849 port registers from -7.48 to +26.64 ps, 0 beyond 34.48 ps

The flow's final stage read +7.19 ps of setup at SS and +4.99 ps of hold at
FF, as on r38. Sign-off::

    PASS  clocks       16 of 16 items passed, 2428 s
    PASS  drc          3 of 3 items passed, 6973 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: ...]
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... die_area_um2=1.8849e+05 core_area_um2=1.865e+05 cell_area_um2=14537 wire_length_um=8.4989e+05
      power_mw=474.81 period_ns=0.68966 setup_slack_ns=0.007493 hold_slack_ns=0.004971
      timed_endpoints=76832 exceptions=6 excepted_endpoints=652

Port registers of ``clk_core`` within 20.4, 24.1 and 26.6 ps of the mean
clock arrival at SS, TT and FF (limit 34.5 ps), those of ``clk_fabric``
within 1.0, 4.2 and 6.0 ps (limit 125 ps). Drop 1.318% on ``VDD`` (9.22 mV)
and 1.668% on ``VSS`` (11.7 mV) against 2%. 474.8 mW at TT on the
workload, of which the eight partitions 390.9 mW (estimate). Mutants 96.7%
of all and 95% of the control logic.

``--record`` changed the top's cell area (14,599.8 to 14,537.4 um2), hold
slack (7.019 to 4.971 ps), power (476.856 to 474.81 mW), setup slack
(11.647 to 7.493 ps), synthesized cells (83,935 to 83,736) and wire length
(856,269 to 849,891 um) in ``runs/signoff.csv``, against release 1.3, and
the partition's as in run record r38.

Own checks
----------

=========================================  ===========================================================
own check                                  result
=========================================  ===========================================================
testbench self-test                        pass (33 of 33)
scan shift, reset, their self-tests        pass at both levels; partition chains 3,322, 3,322,
                                           3,322, 3,319, top chains 30,987 (three), 30,963 and 322
floorplan and scan check                   pass (partition 12, top 16 items)
SLVT share                                 pass: partition 7.2%, top 9.7% (limit 35%)
reference model self-test                  fail on seeds 1 to 3, the sparse-pilot fast-drift case:
                                           0.0514, 0.0504, 0.0527 rad against 0.05, EVM 9.19, 9.13,
                                           9.26%, as on r31
RC correlation, partition                  fail: M5 -6.42%, 7 endpoints beyond 20 ps
RC correlation, top                        fail: M2 -5.87%, M4 +6.92%, 13 endpoints beyond 20 ps
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +7.49 ps, func FF hold +4.70 ps,
                                           shift SS +399.06 ps, shift FF +4.70 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off,
                                           at either level
=========================================  ===========================================================

The correlation figures are discussed in the correlation record, section
"Eighth attempt". Judged on this run, which none of the margins was
measured on, the tree stage lost more setup than its margin among endpoints
within 50 ps of failing there: the partition's register data 30 ps against
23 ps. At the top the largest class loss after the tree was 27 ps
(register data) against 38 ps, and after global routing 6 ps (input ports)
against 6 ps.

The input registers behind ``in_*`` have at least 21.5 ps of setup slack
at SS on the extraction, timed by the correlation's session of the flow's
timer (r31: 12.7 ps).

Views
-----

``make views`` built every view (status 0), and ``make -k views-check``
passed (status 0, 15:37 to 16:19, beside the CI run for its first 22
minutes)::

    views check: layout view 613.98 x 306.99 um, 945 signal pins, 2 supply pins, keep-out from (460.485, 204.660) um
    views check: layout view PASS
    views check: port arcs at slow PASS   (every arc within 0.92 ps of flat timing, tolerance 2 ps)
    views check: port arcs at fast PASS   (every arc within 0.71 ps)
    views check: GDS PASS                 (top cell, the eight partitions, the SRAM an empty cell, the keep-out)
    5 passed, 0 failed                    (the read-back's self-test)
    views check: PASS

CI
--

``.ci/run`` on a clean clone of bd045d7 (the record of r38, with the code
of 18d9d72), with an empty ``HOME``, passed with ``CI time: 2258 s``. It
started at 15:14, beside the last 20 minutes of this run's top sign-off
(its DRC) and then beside ``make views-check``, so the time is not that of
the machine alone.
