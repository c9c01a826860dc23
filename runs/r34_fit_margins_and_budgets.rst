r34 to r37: values and margins of the present RTL, and port budgets read on the parasitics
==========================================================================================

These runs prepared the eighth attempt at the correlation bounds
(correlation record, "Eighth attempt"). Each started from commit d717d3d in
a clone of its own with an empty ``build/``. None of them was a whole sign-off
run; their sign-off figures come from ``signoff run --only slack`` on the
final DEF.

======  =============  ========================================================  =======
run     level          settings                                                  threads
======  =============  ========================================================  =======
r34     cpr_partition  d717d3d, global placement seed 7                          4
                       (``GLOBAL_PLACEMENT_ARGS=-random_seed 7``)
r35     both           values fitted on r31 and r34, margins measured on r31     4
                       and r34 (partition) and r31 and r32 (top), the
                       partition's hold margin after global routing 12 ps
r36     cpr_partition  as r35 with that margin at 10 ps                          4, 8
r37     both           as r36, every stage reading the constraints after its     6, 8
                       parasitics
======  =============  ========================================================  =======

r36 was built twice, at 4 and at 8 threads, with the same flow figures; the
top of r35 was not built.

The seed run r34
----------------

With the flow's values of the time, r34's global route reads every layer
within 5% of the extraction, where r31, the same RTL and flow with the
default seed, read M4 and M5 6 to 7% low::

    r31  M2 -3.29%  M3 -2.89%  M4 -6.28%  M5 -7.08%
    r34  M2 -3.44%  M3 -1.39%  M4 -0.13%  M5 -2.00%

The share of wire that the router moves from M2 and M3 to M4 and M5 thus
changes with the placement by about six points. Six of r34's 1,000 worst
endpoints lie beyond 20 ps (up to -56.0 ps at ``nb_next_res_o[6]``, whose
polarity inverter drives 133 um of M2 at global route and 86 um routed).
Sign-off's slack on r34: setup +2.725 ps, hold +5.421 ps.

Values and margins
------------------

The partition's values, pooled over r31 and r34 (``make fit-layer-rc``),
lie 2 to 5% above the fourth attempt's on every layer (kohm/um, fF/um):

=====  ==================  ==================
layer  fourth attempt      r31 and r34
=====  ==================  ==================
M2     0.02934, 0.14535    0.03032, 0.15042
M3     0.03249, 0.12745    0.03312, 0.13024
M4     0.01995, 0.15672    0.02030, 0.16212
M5     0.02155, 0.13339    0.02185, 0.13990
=====  ==================  ==================

``make set-stage-margins`` on r31 and r34 (partition) and on r31 and r32
(top) gives the flow's margins in ps:

=================  =====================  =====================
margin             partition, old / new   top, old / new
=================  =====================  =====================
setup, tree        20 / 23                26 / 38
setup, global      22 / 26                2 / 6
route
hold, global       10 / 12 (kept at 10)   5 / 10
route
setup, hold ECO    3 / 2                  1 / 1
hold, hold ECO     5 / 5                  4 / 4
=================  =====================  =====================

The hold margin after global routing was set by hand before. It is now
written with the others, and the partition keeps 10 ps for the reason
below. The hold margins after the tree stay as set by hand: 23 ps at the
partition and 35 ps at the top were measured, and r18 showed that such a
target floods the tree stage with hold buffers.

The partition's hold margin after global routing
------------------------------------------------

r35 took the 12 ps that the SRAM pins lost as the hold target after global
routing. Every endpoint takes the one margin, and the input ports, which
have a narrow window between their two budgets, were padded past their
setup. At the final stage ``bc_mu_b_q[1]`` had four hold buffers (130 ps at
SS) and 0.88 ps of setup, and the extraction read -0.55 ps at it. With
10 ps (r36) the flow's final stage read +1.43 ps of setup.

Port budgets read before the parasitics
---------------------------------------

Sign-off on r36 failed setup on 40 input ports::

    FAIL  slack        35 of 36 items passed, 161 s
      setup/func/SS: -0.002878 ns (at least 0), smp_i[13] to smp_i_q[13]$_DFF_P_/D;
      40 of 26565 endpoints miss, by 0.05497 ns in all

The flow's final stage read +1.43 ps at the same endpoint. Both timed the
same extraction. Sign-off counted the port's budget from the clock pin of
``lane[1].u_lane.u_second_iteration.u_vectoring.y_q[6][13]`` (263.0 ps at
SS), the flow's written constraints from that of
``lane[1].u_lane.u_output_phase_delay.stage_q[1][1]`` (256.65 ps). The
constraints choose the register nearest the mean clock arrival when they are
read. Sign-off reads them after its extraction, but every stage of the flow
read them before its parasitics, so the choice rested on clock arrivals
without the wires. A session of the flow's timer on r36's final layout gave
at ``smp_i_q[13]/D``:

===============================  ===========  ==========
order                            setup, SS    hold, FF
===============================  ===========  ==========
constraints, then SPEF           +1.43 ps     +5.16 ps
SPEF, constraints, SPEF again    -2.70 ps     +7.19 ps
sign-off                         -2.88 ps
===============================  ===========  ==========

The fourth attempt had put the input ports' margin at the final stage down
to the two timers; this order is its cause. Commit c1d990f makes every stage
read its parasitics (the estimate after the tree and after global routing,
the OpenRCX SPEF in the ECOs and the top's final figures), then the
constraints, then the parasitics again, as sign-off does. The hold ECO
writes the final stage's constraints after its last extraction.

r37 at both levels
------------------

======================================  ==================  ==================
figure                                  r36, partition      r37, partition
======================================  ==================  ==================
flow's final setup, SS                  +1.43 ps            +2.09 ps
sign-off setup, SS                      -2.878 ps           +2.046 ps
flow's final hold, FF                   +3.72 ps            +3.94 ps
sign-off hold, FF                       +5.722 ps           +3.866 ps
capacitance, global route against       M2 +3.44%, M3       M2 +3.03%, M3
OpenRCX                                 +4.17%, M4 -0.72%,  +3.48%, M4 -3.43%,
                                        M5 +0.17%           M5 -6.42%
endpoints beyond 20 ps of 1,000         8 (-45.6 to +24.1)  7 (-29.5 to +18.1)
======================================  ==================  ==================

On r37 the flow's final setup slack and sign-off's differ by 0.04 ps. The
capacitance on M5 again moved by six points with a new placement, now the
other way. r37's top, built on r37's partition, reached the final stage with
+7.19 ps of setup and +4.99 ps of hold (r33: +11.51 and +5.93 ps). Its
``make correlation-top`` read M2 -5.87% and M4 +6.92% (r33: -3.66% and
+3.54%) and 13 endpoints beyond 20 ps (r33: 8). The worst, ``u_part_y1/
bc_pilot`` at -91.9 ps, runs over the broadcast net of ``load_slew48601``,
36.7 fF at global route against 25.2 fF routed, with 65 ps of wire delay
to the pin against 28 ps, the mechanism traced on r31.

r37 was the trial that the whole run r38 then judged.
