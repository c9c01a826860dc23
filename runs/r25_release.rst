r25: the release run
====================

The run whose figures the README, the integration notes and the release
notes give. From a clean clone of commit 1f5fbd5 with an empty ``build/``
(a link to an empty folder outside the clone)::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make -k views-check

Both levels were built from synthesis to GDS with their ECO stages at 8
threads, the partition's whole sign-off run and the project's own checks
ran side by side, and the top's whole sign-off run then ran alone on the
machine (15 cores, 47 GB). ``make signoff`` started at 14:25 and ended at
15:45 (80 minutes; the top's sign-off run took 37 of them), with status 2
because checks stay open as listed below. The views and their read-back
followed. The flow's inputs are those of r24 with nothing changed but
records, and every figure of the flow and of both sign-off runs equals
r24's.

Flow
----

======================  ====================  =======================
figure (flow's final)   partition             top
======================  ====================  =======================
setup WNS, SS           +3.05 ps              +16.49 ps
hold WNS, FF            +5.14 ps              +7.01 ps
router violations       0                     0
design area             9,174 um2             128,790 um2 (partitions
                                              included)
electrical ECO          (none at this level)  1 cell resized
======================  ====================  =======================

Sign-off
--------

``signoff run signoff/cpr_partition.toml --record``::

    SIGNOFF PASS cpr_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_latency_cycles=174 bench_symbols_per_cycle=8 synth_cells=47272 die_area_um2=14250
      core_area_um2=13726 cell_area_um2=8837.4 wire_length_um=1.6445e+05 power_mw=49.089 period_ns=0.68966
      setup_slack_ns=0.001575 hold_slack_ns=0.006724 timed_endpoints=53402 exceptions=2 excepted_endpoints=0

``signoff run signoff/cpr_top.toml --record``::

    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: ...]
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_latency_cycles=174 bench_symbols_per_cycle=8 synth_cells=83935 die_area_um2=1.8849e+05
      core_area_um2=1.865e+05 cell_area_um2=14579 wire_length_um=8.563e+05 power_mw=476.71 period_ns=0.68966
      setup_slack_ns=0.016666 hold_slack_ns=0.007021 timed_endpoints=76832 exceptions=6 excepted_endpoints=652
      max_delays_ns=0.6896 latency_spread_cycles=0

The top's check of 2,198 s (DRC) was its longest. Figures from the two
reports:

=========================================  ============================  ===============================
figure                                     partition                     top
=========================================  ============================  ===============================
setup, func SS                             +1.575 ps                     +16.67 ps
hold, func FF                              +6.724 ps                     +7.02 ps
static drop VDD, VSS (TT, workload)        0.288% (2.02 mV), 0.272%      1.324% (9.27 mV), 1.675%
                                           (1.90 mV), limit 1%           (11.73 mV), limit 2%
power at TT on the workload (estimate)     49.09 mW                      476.71 mW (the partitions
                                                                         392.72 mW)
mean ``clk_core`` arrival, SS, TT, FF                                    531.8, 413.3, 345.9 ps
mean ``clk_fabric`` arrival, SS, TT, FF                                  182.7, 136.5, 111.0 ps
port registers from mean, ``clk_core``                                   6.2, 6.8, 8.5 ps (limit 34.5)
port registers from mean, ``clk_fabric``                                 3.0, 5.7, 7.0 ps (limit 125)
clock slew at TT, worst                                                  26.3 ps (limit 60)
cells, buffers and ties aside (size)       47,021                        83,756 (the partitions aside)
placed cells, utilization                  50,977, 66.8%                 94,630, 69.1%
mutants killed, all and control            96.7% and 80%                 96.7% and 95%
line and branch coverage                   100%, 100%                    100%, 99.7%
DRC markers judged, on sampled windows     0                             0 (385 of 1,922 windows)
=========================================  ============================  ===============================

The ``rtl`` check, which compares the synthesized netlist with the RTL,
notes that 1,909 of the top's 56,566 compare points (the AHB slave's ratio
calculator, ``u_ahb.u_calc``) and 685 of the partition's 40,133 (lane
registers such as ``high_i_q``) rest on 20,000 random cycles rather than a
proof; the ``equiv`` check, which compares the routed netlist with the
synthesized one, is a proof on every point. Both levels compare with
``scan_en`` low only.

Own checks
----------

``make signoff`` runs them with ``make -k``; each failure below is listed in
``signoff/pending``.

=========================================  ===========================================================
check                                      result
=========================================  ===========================================================
testbench self-test                        pass
scan shift, reset, their self-tests        pass at both levels (chains 3,322 x 3 and 3,319; top
                                           30,987 x 3, 30,963 and 322)
floorplan and scan check                   pass (channels 1.96 to 7.83 um)
SLVT share                                 pass: partition 10.1%, top 9.6% (limit 35%)
reference model self-test                  fail, sparse-pilot fast-drift case: 0.0514, 0.0504,
                                           0.0527 rad on seeds 1 to 3 against 0.05
RC correlation, partition and top          fail (correlation record, "The release run (r25)")
correlation self-test                      pass
flat timing, four sessions                 fail in func at FF, hold -3.39 ps on 21 top input
                                           registers; the other three pass (flat timing record)
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off
=========================================  ===========================================================

Views
-----

``make views`` built every view of both levels (status 0): for each level
the GDS, the LEF, Liberty at SS, TT and FF (one session a corner), the
netlist, the SPEF and the SDC of ``func`` and ``shift``. ``make
views-check`` ended with status 2:

- LEF: pass. 613.98 x 306.99 um, 945 signal pins on their sides and
  layers, ``VDD`` and ``VSS`` on M9 with 477 strap ends each on M5 to M8,
  the keep-out open from (460.485, 204.660) um on M1 to M7.
- GDS: pass. Top cell ``cpr_top``, all eight partitions found where the DEF
  places them, ``fakeregfile_128x64`` an empty cell, no shape of the kit
  below M8 inside the keep-out (only the blockage layer 31/0 and the outline
  layer 235/0, which are not the kit's).
- Port arcs against flat timing of the same layout, tolerance 2 ps: fail on
  13 fabric-clock hold arcs at SS (worst ``ahb_hwdata[12]``, 67.44 ps in the
  view against 48.04 ps flat) and 14 at FF (worst ``ahb_hwdata[3]``, 41.72
  against 30.31 ps); every other arc within 1.1 ps (for example the worst
  ``clk_core`` clock-to-output at FF, 471.24 against 470.39 ps). These are
  the figures of r15, as listed in ``signoff/pending`` (``views_read_back``).
- The script's self-test passed its 5 cases.

CI
--

After the views, ``.ci/run`` ran on another clean clone of 1f5fbd5 with an
empty ``HOME`` and nothing else on the machine. It ended::

    check: every step passed
    CI time: 1052 s

The time runs from the start of ``make -j3 check``, after the packages are
installed.
