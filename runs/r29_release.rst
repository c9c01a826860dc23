r29: the release run of 1.2
===========================

The run whose figures the README, the integration notes and the release
notes give for release 1.2. From a clean clone of commit 0f145bc with an
empty ``build/`` (a link to an empty folder outside the clone)::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make signoff-top-run SIGNOFF_FLAGS=--record    # at dfbb436, see below
    make -k signoff-margins
    make views
    make -k views-check

The flow's inputs differ from r27's in the top's repair after global
routing alone, which now takes the symbol inputs 20 ps past their hold
budget as the hold ECO does (run record r28). Both levels were built from
synthesis to GDS with their ECO stages at 8 threads, and the partition's
whole sign-off run and the project's own checks ran side by side.
``make signoff`` started at 21:50 and ended at 22:46 (56 minutes) with
status 2.

The top's sign-off run then ran alone on the machine (15 cores, 47 GB) and
was killed for memory after 347 s, while the equivalence, routing and
timing checks ran together: the kernel's log lists the sign-off command's
own process at 13.3 GB, two Yosys processes of its equivalence check at
12.4 and 8.8 GB and an OpenROAD session at 8.5 GB. r25 and r27 had passed the same run at the same
cores. The Makefile now gives the top's run 8 cores (``SIGNOFF_TOP_CORES``,
commit dfbb436, which changes nothing else), and the run was made again
from the same tree with that commit's Makefile, after a 16 GB swap file had
been added to the build machine. It took 65.5 minutes (r27: 40 at 15
cores), its memory peaked at 43.2 GB, and the swap was not used. The stage
margins were then judged against both runs.

Both layouts are byte for byte those of r28. The partition is r25's
layout: every flow and sign-off figure equals r25's.

Flow
----

======================  ====================  =======================
figure (flow's final)   partition             top
======================  ====================  =======================
setup WNS, SS           +3.05 ps              +11.51 ps
hold WNS, FF            +5.14 ps              +7.01 ps
router violations       0                     0
design area             9,174 um2             128,811 um2 (partitions
                                              included)
hold ECO                147 cells added       69 cells added, 322
                                              ports with the margin
electrical ECO          (none at this level)  none
======================  ====================  =======================

Sign-off
--------

``signoff run signoff/cpr_partition.toml --record``::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_latency_cycles=174 bench_symbols_per_cycle=8 synth_cells=47272 die_area_um2=14250
      core_area_um2=13726 cell_area_um2=8837.4 wire_length_um=1.6445e+05 power_mw=49.089 period_ns=0.68966
      setup_slack_ns=0.001575 hold_slack_ns=0.006724 timed_endpoints=53402 exceptions=2 excepted_endpoints=0

``signoff run signoff/cpr_top.toml -j 8 --record``::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: ...]
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_latency_cycles=174 bench_symbols_per_cycle=8 synth_cells=83935 die_area_um2=1.8849e+05
      core_area_um2=1.865e+05 cell_area_um2=14600 wire_length_um=8.5627e+05 power_mw=476.86 period_ns=0.68966
      setup_slack_ns=0.011647 hold_slack_ns=0.007019 timed_endpoints=76832 exceptions=6 excepted_endpoints=652
      max_delays_ns=0.6896 latency_spread_cycles=0

The top's check of 3,918 s (DRC) was its longest. Figures from the two
reports, with r27's where the top's differ:

=========================================  ============================  ===============================
figure                                     partition                     top (r27)
=========================================  ============================  ===============================
setup, func SS                             +1.575 ps                     +11.65 ps (+16.67)
hold, func FF                              +6.724 ps                     +7.02 ps
static drop VDD, VSS (TT, workload)        0.288% (2.02 mV), 0.272%      1.324% (9.27 mV), 1.675%
                                           (1.90 mV), limit 1%           (11.7 mV), limit 2%
power at TT on the workload (estimate)     49.09 mW                      476.86 mW (476.84)
mean ``clk_core`` arrival, SS, TT, FF                                    524.7, 407.1, 340.4 ps (531.8,
                                                                         413.2, 345.9)
mean ``clk_fabric`` arrival, SS, TT, FF                                  182.2, 136.1, 110.7 ps (182.7,
                                                                         136.5, 111.0)
port registers from mean, ``clk_core``                                   11.6, 14.3, 16.1 ps (6.2, 6.9,
                                                                         8.5), limit 34.5
port registers from mean, ``clk_fabric``                                 2.9, 5.5, 6.8 ps (3.0, 5.7,
                                                                         7.0), limit 125
placed cells, utilization                  50,977, 66.8%                 94,917, 69.1% (94,884)
signal nets, all routed                    as r25                        103,218 (103,185)
mutants killed, all and control            96.7% and 80%                 96.7% and 95%
line and branch coverage                   100%, 100%                    100%, 99.7%
DRC markers judged, on sampled windows     0 (36 of 150 windows)         0 (385 of 1,922 windows)
=========================================  ============================  ===============================

The top's worst setup endpoint is a smoother register, and its output
registers now sit up to 16.1 ps from the mean clock arrival at FF, where
the hold buffers of the global route stage and its routing again moved
the wires around them. As on r27, the ``rtl`` check notes that 1,909 of the
top's 56,566 compare points and 685 of the partition's 40,133 rest on
20,000 random cycles rather than a proof, and both levels compare with
``scan_en`` low only.

Own checks
----------

``make signoff`` runs them with ``make -k``; each failure below is listed in
``signoff/pending``.

=========================================  ===========================================================
check                                      result
=========================================  ===========================================================
testbench self-test                        pass
scan shift, reset, their self-tests        pass at both levels
floorplan and scan check                   pass
SLVT share                                 pass: partition 10.1%, top 9.6% (limit 35%)
reference model self-test                  fail, sparse-pilot fast-drift case: 0.0514, 0.0504,
                                           0.0527 rad on seeds 1 to 3 against 0.05
RC correlation, partition and top          fail (correlation record, "The runs r28 and r29"): the
                                           partition as on r25; the top 11 endpoints beyond 20 ps
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +11.65 ps, func FF hold +7.02 ps,
                                           shift SS setup +396.88 ps, shift FF hold +7.02 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off
=========================================  ===========================================================

Views
-----

``make views`` built every view of both levels (status 0, 50 s), and ``make
-k views-check`` ended with status 2 after 25 minutes:

- LEF: pass. 613.98 x 306.99 um, 945 signal pins on their sides and
  layers, ``VDD`` and ``VSS`` on M9 with 477 strap ends each on M5 to M8,
  the keep-out open from (460.485, 204.660) um on M1 to M7.
- GDS: pass. Top cell ``cpr_top``, all eight partitions found where the DEF
  places them, ``fakeregfile_128x64`` an empty cell, no shape of the kit
  below M8 inside the keep-out.
- Port arcs against flat timing of the same layout, tolerance 2 ps: fail on
  13 fabric-clock hold arcs at SS (worst ``ahb_hwdata[11]``, 65.94 ps in the
  view against 46.29 ps flat) and 14 at FF (worst ``ahb_hwdata[11]``, 43.28
  against 31.54 ps), the same inputs as on r27 (``views_read_back``). Every
  other arc lies within 1.3 ps (setup at ``scan_en``, 1.29 ps at SS).
- The script's self-test passed its 5 cases.

CI
--

After the views, ``.ci/run`` ran on another clean clone of dfbb436 with an
empty ``HOME`` and nothing else on the machine. It ended::

    check: every step passed
    CI time: 1052 s

It passed again on a clean clone of b887af0, the commit of this record's
first version, in 1,010 s.

The layout picture of the README (``make picture-top``) was drawn from this
run's routed top.
