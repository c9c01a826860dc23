r38: a whole run of commit a31fed3
==================================

The whole run that judges the eighth attempt at the correlation bounds
(correlation record, "Eighth attempt"): the partition's values fitted on
runs of the present RTL, both levels' stage margins measured on runs with
fitted values, and every stage reading the constraints after its
parasitics. From a clean clone of commit a31fed3 with an empty ``build/``::

    make -j3 signoff SIGNOFF_FLAGS=--record

``make signoff`` started at 09:13. The partition's sign-off run and the own
checks ran beside each other; the top's sign-off run started at 10:35.

Result: the partition passes sign-off and the top fails its clock check on
the port registers, so this run is no release. Commit 18d9d72 mends the
cause, and run r39 repeats the whole run with it.

The lock check
--------------

The machine had been replaced before this run, and the folder that holds
the clones had no link to the specification's lock beside them. The
partition's sign-off run therefore reported::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    SIGNOFF PASS cpr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The link was made while the own checks ran, so the top's run read the lock
(``PASS lock 2 of 2 items passed``), and run r39 has it at both levels.

Partition
---------

Every figure below equals that of trial r37 (run record r34), which ran the
same code; the layouts were not compared, since r37's folder was lost with
the machine. The flow's final stage read setup
+2.09 ps at SS and hold +3.94 ps at FF; sign-off::

    figures: ... die_area_um2=14250 core_area_um2=13726 cell_area_um2=8794.5 wire_length_um=1.6277e+05
      power_mw=48.864 period_ns=0.68966 setup_slack_ns=0.002046 hold_slack_ns=0.003866
      timed_endpoints=53402 exceptions=2 excepted_endpoints=0

Drop 0.251% on ``VDD`` (1.76 mV) and 0.262% on ``VSS`` (1.84 mV) against
1%; power 48.86 mW at TT, of which the SRAM 9.46 mW (estimate).

Top
---

The flow's final stage read setup +7.19 ps at SS and hold +4.99 ps at FF
(r33: +11.51 and +5.93 ps), with 613 clock tree cells (r33: 815) and 4,308
hold buffers. Sign-off's clock check failed::

    FAIL  clocks       13 of 16 items passed, 2853 s
      fail port_skew/func/SS/clk_core: 0.034829 ns (at most 0.034483),
        u_output.out_y_phase[81]$_SDFF_PP0_/CLK at 0.5075, mean 0.4727; 20 of 849 port registers over
      fail port_skew/func/TT/clk_core: 0.034967 ns (at most 0.034483), ...; 41 of 849 port registers over
      fail port_skew/func/FF/clk_core: 0.035478 ns (at most 0.034483), ...; 46 of 849 port registers over

Timing (``slack``: 36 of 36 items), LVS, drop, routing, electrical, the
bench, equivalence and mutants passed; DRC passed after 8,219 s, slowed by
the trial runs that shared the machine once the clock check had failed. The
outline goal stayed open as before (188,486 against 188,155 um2)::

    SIGNOFF FAIL cpr_top (not signed off): 27 passed; failed: clocks; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=14538 wire_length_um=8.4989e+05 power_mw=474.83 period_ns=0.68966
      setup_slack_ns=0.007493 hold_slack_ns=0.004971 timed_endpoints=76832 exceptions=6 ...

``--record`` wrote these figures into the clone's ``runs/signoff.csv``; they
were not carried into the project's copy, since the run failed.

The cause
~~~~~~~~~

The port register ECO (``flow/cpr_top/port_skew.tcl``) saw the same
registers late and changed nothing::

    port_skew before clk_core slow: mean 472.80 ps over 17644 registers, 849 port registers from -9.38 to +34.81 ps, 19 beyond 34.48 ps
    port_skew before clk_core fast: mean 304.39 ps over 17644 registers, 849 port registers from -7.77 to +35.53 ps, 46 beyond 34.48 ps
    port_skew: 0 tree buffers taken out:

The stage takes out a single-load tree buffer above late port registers
only where its driver stands within ``PORT_SKEW_NEAR`` (10 um), so that no
unbuffered clock wire grows much. On this layout the output stage's branch
runs from the root at x = 68 um to x = 604 um, and the single-load
buffers above the late leaves, ``clkbuf_11_13_0_clk_core`` and
``clkbuf_11_14_0_clk_core``, stood 10.2 and 13.9 um from their drivers. All
314 port registers late against the stage's target (34.48 ps less 5 ps) in
either corner lie below these two buffers. The stage did not fail on what it
left, so the miss showed only in sign-off.

Commit 18d9d72 sets ``PORT_SKEW_NEAR`` to 15 um and makes the stage stop
with an error while any port register stays beyond the bound. Both were run
on this run's routed top (``5_0_skew_in.odb``) in a scratch folder:

- The stage as committed but with 10 um fails, as it should::

      Error: port_skew.tcl, 277 port_skew: 65 port register offsets beyond 34.48 ps after the stage

- With 15 um it takes both buffers out and passes::

      port_skew: clkbuf_11_13_0_clk_core taken out (16.80 ps on the routed tree), 1 loads to clknet_10_10_0_clk_core, 172 of 172 late port registers below
      port_skew: clkbuf_11_14_0_clk_core taken out (17.85 ps on the routed tree), 1 loads to clknet_10_11_0_clk_core, 142 of 142 late port registers below
      port_skew after clk_core slow: mean 472.33 ps over 17644 registers, 849 port registers from -8.90 to +20.41 ps, 0 beyond 34.48 ps
      port_skew after clk_core fast: mean 304.10 ps over 17644 registers, 849 port registers from -7.48 to +26.64 ps, 0 beyond 34.48 ps

The stage judges SS and FF, the two corners that the flow loads; sign-off
judges TT as well, where r38 lay between the two (34.97 ps).

Own checks
----------

=========================================  ===========================================================
own check                                  result
=========================================  ===========================================================
testbench self-test                        pass (33 of 33)
scan shift, reset, their self-tests        pass at both levels
floorplan and scan check                   pass (partition 12, top 16 items)
SLVT share                                 pass: partition 7.2%, top 9.7% (limit 35%)
reference model self-test                  fail on seeds 1 to 3, the sparse-pilot fast-drift case
                                           (two criteria), as on r33
RC correlation, partition                  fail: M5 -6.42%, 7 endpoints beyond 20 ps
RC correlation, top                        fail: M2 -5.87%, M4 +6.92%, 13 endpoints beyond 20 ps
correlation self-test                      pass
flat timing, four sessions                 pass: func SS setup +7.49 ps, func FF hold +4.70 ps,
                                           shift SS +399.06 ps, shift FF +4.70 ps
stage margins against both sign-off runs   pass: no endpoint that meets its margin fails sign-off,
                                           at either level
=========================================  ===========================================================

The correlation figures are those of trial r37 and are discussed in the
correlation record, section "Eighth attempt".
