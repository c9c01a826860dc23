r33: a whole run of commit d717d3d
==================================

The first whole ``make signoff`` of the top without the hold ECO's padding
(run record r32). From a clean clone of commit d717d3d with an empty
``build/``::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make -k views-check

``make signoff`` started at 07:08 and ended at 08:50 with status 2 (the own
checks below). The partition's sign-off run ended at 07:25, the own checks
at 07:56, and the top's sign-off run then ran alone on the machine at 8
cores for 53 minutes, of which its DRC check 3,191 s.

Both layouts are those of earlier runs: the partition's final DEF is byte
for byte r31's (and so r25's), the top's r32's. This run is therefore the
whole sign-off that r32 lacked. It was not made a release, because the flow
change of commits c1d990f and a31fed3 followed the same day (run record
r38).

Sign-off
--------

``signoff run signoff/cpr_partition.toml --record``::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... cell_area_um2=8837.4 ... power_mw=49.089 period_ns=0.68966
      setup_slack_ns=0.001575 hold_slack_ns=0.006724 timed_endpoints=53402 exceptions=2 excepted_endpoints=0

``signoff run signoff/cpr_top.toml -j 8 --record``::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: ...]
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=14595 wire_length_um=8.5624e+05 power_mw=476.85 period_ns=0.68966
      setup_slack_ns=0.011647 hold_slack_ns=0.005922 timed_endpoints=76832 exceptions=6 excepted_endpoints=652

The top's drop is 1.324% on ``VDD`` and 1.675% on ``VSS`` (limit 2%), the
partition's 0.288% and 0.272% (limit 1%), as on r31.

=========================================  ===========================================================
own check                                  result
=========================================  ===========================================================
testbench self-test                        pass
scan shift, reset, their self-tests        pass at both levels
floorplan and scan check                   pass
SLVT share                                 pass: partition 10.1%, top 9.6% (limit 35%)
reference model self-test                  fail, sparse-pilot fast-drift case: 0.0514, 0.0504,
                                           0.0527 rad on seeds 1 to 3 against 0.05
RC correlation, partition                  fail, as on r31: M4 -6.28%, M5 -7.08%, 9 endpoints
                                           beyond 20 ps
RC correlation, top                        fail, as on r32: every layer within 3.7%, 8 endpoints
                                           beyond 20 ps
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +11.65 ps, func FF hold +5.92 ps,
                                           shift SS +396.88 ps, shift FF +5.92 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off
=========================================  ===========================================================

``--record`` changed five figures of the top in ``runs/signoff.csv`` from
r31: hold slack 0.007019 to 0.005922 ns, cell area 14,599.8 to 14,594.8
um2, power 476.856 to 476.846 mW and wire length 856,269 to 856,238 um.

Views
-----

``make views`` built every view (status 0). ``make -k views-check`` was
running when the machine was replaced, and its result was not read; the
views of this layout therefore have no read-back in this run. The views of
release 1.4 are read back on run r38.
