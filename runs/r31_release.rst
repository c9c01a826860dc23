r31: the release run of 1.3
===========================

The run whose figures the README, the integration notes and the release
notes give for release 1.3. From a clean clone of commit 9a80329 with an
empty ``build/`` (a link to an empty folder outside the clone)::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make -k views-check

The flow's inputs differ from r29's in ``tools/tools.mk`` alone, where the
top's hand-off timing views gained the layout tool's setting that times the
inputs of a cell on one net one at a time (run record r30). That file is an
input of every stage, so both levels were built again from synthesis to
GDS, at 8 threads. Both layouts are byte for byte those of r29 (the same
DEF hashes in the sign-off reports), and every flow and sign-off figure
equals r29's.

``make signoff`` started at 02:03 and ended at 03:44 with status 2 (the own
checks below). The partition's whole sign-off run and the project's own
checks ran side by side and were done at 02:44. The top's sign-off run then
ran alone on the machine at 8 cores and took 58.6 minutes, of which its DRC
check 3,517 s; the stage margins were then judged against both runs.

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

``--record`` wrote ``runs/signoff.csv`` unchanged from r29. The figures
of both reports are those of the table in run record r29: setup +1.575 ps
and +11.65 ps at SS, hold +6.724 ps and +7.02 ps at FF, drop 0.288% in the
partition and 1.324% (``VDD``) and 1.675% (``VSS``) at the top, port
registers within 11.6, 14.3 and 16.1 ps of the mean ``clk_core`` arrival at
SS, TT and FF, 49.09 mW and 476.86 mW at TT.

Own checks
----------

=========================================  ===========================================================
check                                      result
=========================================  ===========================================================
testbench self-test                        pass
scan shift, reset, their self-tests        pass at both levels
floorplan and scan check                   pass
SLVT share                                 pass: partition 10.1%, top 9.6% (limit 35%)
reference model self-test                  fail, sparse-pilot fast-drift case: 0.0514, 0.0504,
                                           0.0527 rad on seeds 1 to 3 against 0.05
RC correlation, partition and top          fail, as on r29: 11 figures out of bound at each level
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +11.65 ps, func FF hold +7.02 ps,
                                           shift SS +396.88 ps, shift FF +7.02 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off
=========================================  ===========================================================

Views
-----

``make views`` built every view of both levels (status 0, 55 s), and ``make
-k views-check`` passed (status 0, 30 minutes):

- LEF: pass. 613.98 x 306.99 um, 945 signal pins on their sides and
  layers, ``VDD`` and ``VSS`` on M9 with 477 strap ends each on M5 to M8,
  the keep-out open from (460.485, 204.660) um on M1 to M7.
- GDS: pass. Top cell ``cpr_top``, all eight partitions found where the DEF
  places them, ``fakeregfile_128x64`` an empty cell, no shape of the kit
  below M8 inside the keep-out.
- Port arcs against flat timing of the same layout, tolerance 2 ps: pass at
  both corners, the views now written with the inputs of one net timed one
  at a time. Worst differences by class:

  =====================  ======================================  ======================================
  arc class              SS: worst port, view, flat (ps)         FF: worst port, view, flat (ps)
  =====================  ======================================  ======================================
  setup, ``clk_core``    scan_en, 3043.52, 3042.23 (+1.29)       scan_en, 1434.72, 1434.49 (+0.23)
  setup, ``clk_fabric``  ahb_hwdata[10], 416.35, 415.84 (+0.51)  scan_en, 477.05, 476.78 (+0.27)
  hold, ``clk_core``     in_y_q[54], 340.44, 340.55 (-0.11)      scan_in[1], 225.90, 225.65 (+0.25)
  hold, ``clk_fabric``   ahb_hwdata[11], 46.13, 46.29 (-0.16)    ahb_hsize[1], -11.42, -11.28 (-0.14)
  clock to output, max   out_y_q[47], 752.19, 751.29 (+0.90)     out_y_i[40], 459.36, 458.49 (+0.87)
  clock to output, min   out_y_i[40], 635.43, 635.89 (-0.46)     out_y_i[1], 405.27, 405.14 (+0.13)
  =====================  ======================================  ======================================

  On r29 ``ahb_hwdata[11]`` read 65.94 ps in the view at SS and 43.28 ps at
  FF.
- The script's self-test passed its 5 cases.

The views that did not change equal those that r30 wrote from the same
layouts: the LEF, netlists, SDC and the partition's Liberty views byte for
byte, the SPEF but for its date line, and the GDS but for its time stamps
(KLayout's layout comparison finds them equal).

The layout picture of the README (``make picture-top``) was drawn from this
run's routed top, and is byte for byte r29's.

CI
--

After the views, ``.ci/run`` ran on another clean clone, of 6ccf6fd (this
record's first commit, which changes records, documents and
``signoff/pending`` from 9a80329), with an empty ``HOME`` and nothing else
on the machine. It ended::

    check: every step passed
    CI time: 1087 s
