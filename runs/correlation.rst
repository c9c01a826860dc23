Correlation of the pre-route parasitics and stage margins
=========================================================

The flow estimates wire parasitics from the placement and from the global
routes with per-layer resistance and capacitance, and repairs timing on those
estimates. Each level has its own per-layer values, fitted to OpenRCX on
runs of that level (``flow/cpr_partition/layer_rc.tcl``,
``flow/cpr_top/layer_rc.tcl``, written by ``make fit-layer-rc``). The global
route's capacity by layer is set so that its layers follow the detailed
router's (``GRT_LAYER_ADJUSTMENTS`` at the partition). Every routed stage,
the hold ECO and the port register ECO included, times on sign-off's own
extraction, OpenRCX in openroad read for each corner
(``flow/scripts/extraction.tcl``). Setup repair after the tree and after
global routing, and the hold ECO, keep the stage margins that
``make set-stage-margins`` writes from the slack that each stage lost against
sign-off (``flow/LEVEL/margins.mk``, with the margins by endpoint class in
``margins.tsv``).

The bounds are those of the requirements' flow bring-up: global-route
capacitance within 5% of the extraction on each layer, the 1,000 worst setup
endpoints within 20 ps of their extracted slack, and no endpoint that meets
its stage margin failing sign-off. This record keeps every attempt at them.
The first three (r08, r12) used the partition alone and the flow's own
extraction. The fourth acts on what the third found and covers both levels,
and its settings are the flow's. The fifth, at the partition, was not
adopted.

=======  =========================  ================================  =================  ======================
attempt  runs                       acted on                          capacitance        1,000 worst endpoints
=======  =========================  ================================  =================  ======================
1        r08                        platform values                   M4 +78%            38 beyond 20 ps
2        r08 (in sample)            values fitted on r08              within 5%          8 beyond 20 ps
3        r12                        the values of 2 in a run          M5 +10.3%          31 beyond 20 ps
4        r16, r17, r13 (fit);       the router's layers, sign-off's   partition within   partition 15, top 23
         r19, r20 (judged)          extraction, values by level       5%; top M2 -8.7%,  beyond 20 ps
                                                                      M4 +8.1%
5        r21, r22 (fit); r23        long nets on M4 and M5 at global  within 5%          14 beyond 20 ps
         (judged), partition        route; not adopted
=======  =========================  ================================  =================  ======================

First three attempts
--------------------

Run and method
~~~~~~~~~~~~~~

All figures come from one partition run, r08: commit 5ac4f05 with the hold
margin kept on every path, built through the final stage with the platform's
per-layer values (``setRC.tcl``). Its stage databases (``3_place``, ``4_cts``,
``5_1_grt``, ``6_final``) were copied aside and read unchanged. Sign-off's
slack checks (``signoff run --only slack``) ran on the same final DEF.

The extraction is OpenRCX in openroad on the final DEF, with the platform's
rules file, the final stage's commands and the kit's via resistance, which is
how sign-off extracts. Its SPEF is the same as sign-off's, net for net. The
stage slacks come from sessions of the flow's own tool on each stage's
database and constraints, and they give the flow's stage figures exactly
(``4_cts`` setup 2.03 ps, ``5_1_grt`` setup -8.66 ps).

The global-route estimate is linear in each layer's capacitance, so the
length that it counts on each layer is read from it directly: with 1 fF/um on
one layer and none on the others, a net's wire capacitance is its length on
that layer. The estimate counts its own lengths, which differ from the
global-route guides.

``make fit-layer-rc``, ``correlation`` and ``stage-margins`` (``flow/correlation.mk``)
run every step, and ``tests/correlation_selftest.sh`` holds the scripts to bad
inputs.

Extraction
~~~~~~~~~~

The flow's own final extraction is not OpenRCX. Over the 55,782 routed nets
its SPEF carries 13.0% more capacitance than sign-off's and 2.1% less
resistance, so the flow's final figures are not those that sign-off sees.
Against sign-off, the flow's final setup slack is lower on all but 221
endpoints (by up to 46.7 ps, and 2.03 ps higher at most), and its hold slack is
higher on 92% of the endpoints, by up to 10.5 ps.

The detailed router does not keep the estimate's layers. It puts 32% more wire
on M2 and 23% less on M4 than the estimate counts:

=====  ===============  ==========  ==========
layer  global route um  routed um   OpenRCX fF
=====  ===============  ==========  ==========
M2     33,211.7         43,736.8    6,371.1
M3     58,447.4         62,738.4    7,562.7
M4     42,626.5         32,639.6    4,526.8
M5     21,184.6         22,474.9    2,541.2
total  155,470.2        161,589.7   21,001.8
=====  ===============  ==========  ==========

The estimate also counts 26.1 um on M6 (4.6 fF), where the partition has no
global route and no wire. It is reported, and not held to the bound, since
the level routes M2 to M5 only.

Fitted values
~~~~~~~~~~~~~

Each layer's value is the least-squares slope of the extracted capacitance (or
wire resistance) on that layer against the estimate's length there, with a
variance that grows with length, which is the ratio of the layer's totals.
This is the only fit that meets the extraction on every layer: with
OpenRCX's own values per routed micron (M2 0.146, M4 0.139 fF/um), the layer
shift above leaves M2 24% low and M4 31% high. Via resistance is the
extraction's mean for each cut layer, which comes to the kit's 17.2 ohm on V1
to V3 and 11.8 ohm on V4. The placement estimate takes the fitted layers
weighted by signal wire length, 0.02744 kohm/um and 0.13472 fF/um. M1, M6, M7
and V5 to V8 carry no wire in the partition and keep the platform's values
until the top is routed.

=====  ==============  ============  ================  ==============
layer  fitted kohm/um  fitted fF/um  platform kohm/um  platform fF/um
=====  ==============  ============  ================  ==============
M2     0.03913         0.19183       0.04623           0.18454
M3     0.03358         0.12939       0.03633           0.15396
M4     0.01381         0.10620       0.02031           0.18943
M5     0.02015         0.11996       0.01930           0.17159
=====  ==============  ============  ================  ==============

The values stood in a file of their own, written by
``scripts/fit_layer_rc.py``, which each level's fitted file has replaced.

Correlation figures
~~~~~~~~~~~~~~~~~~~

Global route of r08 against OpenRCX, before and after the fit. The slack
figures take the 1,000 worst setup endpoints by either side (1,032 to 1,057
endpoints). The check times both sides with the flow's timer, so that it
measures the parasitics alone; the last two rows take sign-off's own slack
instead.

=========================================  ==================  ==================
figure                                     platform values     fitted values
=========================================  ==================  ==================
capacitance, M2                            -3.80%              0.00%
capacitance, M3                            +18.98%             0.00%
capacitance, M4                            +78.38%             0.00%
capacitance, M5                            +43.05%             0.00%
capacitance, all nets                      +27.81%             +0.02%
slack difference, least to most            -48.31 to +0.90 ps  -17.04 to +31.09 ps
endpoints beyond 20 ps                     38                  8
against sign-off, least to most            -68.40 to +0.09 ps  -47.09 to +10.94 ps
against sign-off, endpoints beyond 20 ps   64                  9
worst setup slack at global route          -8.66 ps            0.70 ps
=========================================  ==================  ==================

The capacitance figure meets the bound on every layer, by construction on the
run that was fitted. The slack figure fails on eight endpoints, all neighbor
outputs, on which the global route is optimistic::

    +22.50 ps  nb_next_res_o[31]  (global route 80.00, extraction 57.50)
    +22.99 ps  nb_next_res_o[12]  (global route 83.33, extraction 60.34)
    +23.14 ps  nb_next_res_o[25]  (global route 70.13, extraction 46.99)
    +24.11 ps  nb_next_res_o[23]  (global route 71.02, extraction 46.91)
    +25.59 ps  nb_next_res_o[29]  (global route 80.16, extraction 54.58)
    +28.29 ps  nb_next_res_o[4]   (global route 75.39, extraction 47.11)
    +29.21 ps  nb_next_res_o[6]   (global route 74.52, extraction 45.31)
    +31.09 ps  nb_next_res_o[2]   (global route 90.71, extraction 59.62)

The neighbor outputs are driven by the lanes' own registers, which also feed
the moving-average filter (``nb_next_res_o[6]`` by
``lane[0].u_lane.u_second_iteration.u_vectoring.z_q[10][6]``), over a long
M4 and M5 wire to the pin. Such a net is priced at the fitted M4 value, which
is 23% below OpenRCX's per routed micron, because most nets lose M4 length in
detailed routing and these do not. Per net, the fitted capacitance misses the
extraction by a median 12.0% on the largest tenth of the nets.

Against sign-off's own slack the output ports differ more, because the two
timers read the same ``-reference_pin`` output delays differently: the flow's
applies the early derate and clock reconvergence pessimism to the reference
register's clock, openroad neither, which leaves ``res_q[16]`` about 33 ps
better at sign-off. The worst differences there are output ports on which the
global route is pessimistic, down to -47.09 ps.

Clock nets take 8.5% more capacitance in the fitted estimate than in the
extraction (2,002 against 1,846 fF), and signal nets 0.8% less. The
estimate's commands take no per-layer value for clocks alone, so clocks are
fitted with the signals.

Stage margins
~~~~~~~~~~~~~

An endpoint's slack at a stage is the flow's at that stage: ideal clocks and
placement parasitics at ``3_place``, the built tree and placement parasitics
at ``4_cts``, the global-route estimate at ``5_1_grt``, and the flow's own
extraction at ``6_final``. Its sign-off slack is its least over sign-off's
modes and corners (``func`` and ``shift``, SS, TT and FF). Its loss is the
first less the second, over the 26,484 endpoints that both time (the flow
also times the 13,180 scan-enable pins, which sign-off holds constant). The
margin of a stage is its worst loss, rounded up, so that an endpoint that
keeps it at that stage keeps 0 or more at sign-off, whatever its own loss.
``grt, fitted`` is the same global route estimated with the fitted values.

Sign-off finds r08's worst setup slack at 4.22 ps and fails hold at FF on 12
endpoints, the worst at -0.60 ps (``nb_prev_res_i[24]`` to
``nb_prev_res_q[24]``). Those 12 had at most 15.65 ps of hold slack at
placement, 7.90 ps after the tree, 0.40 ps after global routing and 1.23 ps
at the final stage, each below that stage's margin, so every margin holds on
this run.

===========  ========  =================  =======  =================
stage        setup ps  set by             hold ps  set by
===========  ========  =================  =======  =================
place        251       clock gate enable  75       SRAM write data
cts          71        scan input         51       SRAM write data
grt          15        register data      35       SRAM write data
grt, fitted  63        register data      17       register data
final        3         register data      11       register data
===========  ========  =================  =======  =================

Worst loss by endpoint class, in ps: register data (D), scan input (SI),
clock gate enable (ENA), SRAM pins and ports.

===========  =====  =====  ======  =====  =====
setup        D      SI     ENA     SRAM   port
===========  =====  =====  ======  =====  =====
place        159.6  213.1  250.7   232.9  39.1
cts          65.4   71.0   -39.3   61.4   -6.7
grt          14.4   4.2    -32.0   -4.8   -20.5
grt, fitted  62.5   26.8   0.0     20.4   10.9
final        2.0    2.0    -3.5    0.6    -14.1
===========  =====  =====  ======  =====  =====

===========  =====  =====  ======  =====  =====
hold         D      SI     ENA     SRAM   port
===========  =====  =====  ======  =====  =====
place        73.6   26.9   -119.7  74.6   20.3
cts          24.0   28.1   22.5    50.1   7.2
grt          22.2   30.8   17.7    34.3   3.5
grt, fitted  16.0   13.4   1.2     11.6   -8.2
final        10.5   6.4    1.4     5.4    -7.7
===========  =====  =====  ======  =====  =====

The placement margins are set by what placement cannot see. The clock gates'
enables are timed there against an ideal clock, while the built tree reaches
each gate about 150 ps before the registers behind it, and paths that take
hold buffers at the tree (scan inputs, delay lines) lose setup slack there.
The tree and global-route hold margins are set by the SRAM's write data pins,
whose typical-only model takes a 10% derate, and the setup margins by register
data and scan input paths.

The proposed margins are the table's, measured on one run. The flow keeps
10 ps of hold margin and none for setup today, and the 12 failing endpoints
show that it did not reach its hold margin on them. With the fitted values the
global-route hold margin falls from 35 to 17 ps and the setup margin rises
from 15 to 63 ps. The fitted M4 value, below OpenRCX's per routed micron, is
the likely cause of the rise. Those paths were not traced.

Stage margins again, on r11
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The margins were measured again on the partition of r11 (commit 5d8d4d0,
its M5 supply straps widened), against that run's whole sign-off, which
passed (``make stage-margins SIGNOFF_RUN=build/signoff/cpr_partition``).
No endpoint fails sign-off there, so every margin holds trivially on this
run; what the figures show is how far the worst loss moves from one run to
the next:

===========  ===============  ===============  =============  =============
stage        setup ps, r08    setup ps, r11    hold ps, r08   hold ps, r11
===========  ===============  ===============  =============  =============
place        251              233              75             72
cts          71               75               51             46
grt          15               47               35             20
grt, fitted  63               78               17             12
final        3                7                11             12
===========  ===============  ===============  =============  =============

The global-route setup margin tripled: on r11 an SRAM write data pin set it
(46.2 ps of loss at ``wdata_in[13]``, with 341 ps of slack left at
sign-off), where on r08 register data did; the worst register data loss
there is 18.6 ps. A margin taken from one run does not bound the next, so
the flow still keeps its own margins, and the row for stage margins stays
open.

The fitted values in a run
~~~~~~~~~~~~~~~~~~~~~~~~~~

A second partition run, r12, used the fitted values for every estimate of the
flow, from the floorplan on (a technology file that named them, given as
``LAYER_PARASITICS_FILE`` on make's command line, with its own
``PARTITION_BUILD``; commit bb7415a otherwise, 8 threads). Its stage
figures, against r08 with the platform's values:

==================================  ==================  ==================
flow figure                         r08, platform       fitted values
==================================  ==================  ==================
slow setup WNS after the tree       +2.03 ps            +1.00 ps
slow setup WNS at global route      -8.66 ps            +0.63 ps
fast hold WNS at global route       -1.29 ps            -0.11 ps
slow setup WNS, final (after ECO)   +2.17 ps            -16.78 ps (TNS -30.74)
fast hold WNS, final (after ECO)    +2.89 ps            +2.16 ps
==================================  ==================  ==================

The hold ECO added 132 nets that the global route never had, so the
correlation compares the global route with the routed layout before the
ECO (``make correlation CORRELATION_FINAL=<run>/results/asap7/cpr_partition/base
CORRELATION_FINAL_STEM=5_route``):

=========================================  ==================
figure                                     fitted values, own run
=========================================  ==================
capacitance, M2                            -7.49%
capacitance, M3                            -4.13%
capacitance, M4                            +6.52%
capacitance, M5                            +10.26%
capacitance, all nets                      -0.96%
slack difference, least to most            -15.47 to +45.45 ps
endpoints beyond 20 ps (of 1,040)          31
against sign-off's timer, least to most    -40.40 to +22.57 ps
against sign-off's timer, beyond 20 ps     24
=========================================  ==================

Both figures fail. The values fitted on one run do not carry to the next:
the run's own global route and detailed route split the wire between M2 and
M4, and between M3 and M5, otherwise than r08's did, so three layers leave the
5% bound although the total stays within 1%. The 31 endpoints beyond 20 ps
are all neighbor outputs (``nb_next_res_o``, ``nb_prev_res_o``), up to
45 ps optimistic at global route, the long M4 and M5 nets of the first fit
again. The flow's final setup slack fell by 19 ps, the global route's
optimism on those paths showing up after routing. The fitted values were not
adopted, and the flow keeps the platform's.

That makes three attempts at the correlation bounds: the platform's values
(M4 +78%, 38 endpoints beyond 20 ps), the values fitted on r08 (capacitance
within bound only on that run, 8 endpoints beyond 20 ps) and those values used
in a run (above). What limits all three is the detailed router's choice of
layer, which the global route's per-layer estimate does not follow. A next
attempt would make the global route's layers follow the router's, by its
per-layer capacity adjustments, and fit again; it has not been run.

Fourth attempt
--------------

The third attempt named two causes. The detailed router puts wire on other
layers than the global route's estimate counts (M2 +32%, M4 -23% on r08),
so values fitted on one run miss the next, and the flow's final extraction
carries 13% more capacitance than sign-off's, so its final slack and its hold
ECO see other parasitics than sign-off. This attempt acts on both, fits each
level on runs of its own and judges the fit on runs that it did not use.

======  =============  ==================================================  ==========================
run     level          settings                                            role
======  =============  ==================================================  ==========================
r16     cpr_partition  global-route adjustments, platform values           fit, stage margins
r17     cpr_partition  as r16, global placement seed 7                     fit, stage margins
r13     cpr_top        platform values (an earlier run)                    fit, stage margins
r18     cpr_partition  fitted values, every measured margin as a target    trial of the margins
r19     cpr_partition  fitted values and margins, as committed             judged
r20     cpr_top        fitted values and margins, on r19's views           judged
======  =============  ==================================================  ==========================

Each run was made at 4 threads (the top at 6) from commit 2fd6a50 with the
changes that this record describes. Every figure below comes from
``make correlation``, ``make final-slack`` and ``make stage-margins`` on the
run, with sign-off's slack from ``signoff run --only slack`` on the same
final DEF, except where a trial is named.

Sign-off's extraction in the routed stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout tool's own extraction is not OpenRCX. With sign-off's rules and
via resistance on r11's final layout it read 24.44 pF over 55,908 nets
against OpenRCX's 21.66 pF (+12.9%), and 4.5% to 12.9% more under each of its
other settings that were tried, so no setting of it stands in for sign-off's.
The routed stages now write the layout's DEF and run OpenRCX in openroad on
it, as sign-off does (``flow/scripts/rcx.tcl``), and read the SPEF for each
corner: the port register ECO before and after its change, the hold ECO
before and after its change, and the final stage, whose SPEF is the one
handed off. On r16 the final SPEF equals sign-off's line for line (21.83 pF
over 55,947 nets).

The flow's final slack against sign-off's timer on the same layout, register
and SRAM endpoints (26,352), functional mode:

=====  ==================  ==================  =========  ==================  ==================  =========
run    SS setup, worst     SS setup,           SS setup,  FF hold, worst      FF hold,            FF hold,
       flow / sign-off     least to most       within     flow / sign-off     least to most       within
                                               1 ps                                               1 ps
=====  ==================  ==================  =========  ==================  ==================  =========
r11    2.19 / 0.06 ps      -24.19 to +6.27 ps  44.2%      2.10 / 4.02 ps      -13.03 to +11.06    88.5%
r16    1.67 / -0.33 ps     -19.26 to +2.06 ps  95.4%      2.37 / 4.51 ps      -12.04 to +10.35    94.6%
r17    2.33 / 2.03 ps      -18.27 to +1.05 ps  96.9%      2.64 / 2.31 ps      -12.02 to +7.92     95.5%
r19    3.03 / 2.94 ps      -20.43 to +1.11 ps  95.7%      3.95 / 3.93 ps      -11.31 to +9.86     95.5%
r20    17.92 / 17.95 ps    -63.16 to +1568.02  97.0%      6.80 / 6.79 ps      -14.16 to +9.67     90.4%
=====  ==================  ==================  =========  ==================  ==================  =========

r11 ran before the change and times the layout tool's extraction; r20 is the
top (37,823 register, SRAM and partition endpoints). Once both read the same
parasitics, the flow's worst setup and hold slack come within 2.1 ps of
sign-off's, and within 0.1 ps on r19 and r20. What differs is the two
timers and, at the top, the constraints. The output ports read 15 to 35 ps
worse in the flow, since the two timers take the ``-reference_pin`` output
delays differently (first attempt). A few register paths read up to 11 ps
better at FF in the flow (``lane[0].u_lane.u_interpolator.sum_q[30]`` on
r16). At the top, 51 registers of the fabric-side status
(``u_status.fab_sf_count_q``) read up to 1,568 ps better in the flow, whose
final constraints time their crossing otherwise than sign-off's modes, and
the smoother's ``o3_q`` registers up to 63 ps worse. None of these was
traced. On r16, sign-off failed setup by 0.33 ps at three input-port
registers that the flow read at up to 1.90 ps; the final stage's setup
margin below takes that in.

The layers of the global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On r11 the detailed router laid 1.33 times the global route's length on M2,
1.09 on M3, 0.78 on M4 and 1.08 on M5. The global route was tried again on
r11's own database with other capacities by layer, each judged by its length
on each layer against r11's detailed route, as the estimate counts it:

==================================  =====  =====  =====  =====
adjustment (M2, M3, M4, M5)         M2     M3     M4     M5
==================================  =====  =====  =====  =====
0.25 on every layer                 1.38   1.09   0.75   1.07
0.05, 0.25, 0.5, 0.25               1.28   1.08   0.81   1.07
0, 0.2, 0.8, 0.2                    0.85   1.02   1.41   1.18
0, 0.2, 0.65, 0.15                  1.11   1.06   0.95   1.11
0.05, 0.2, 0.7, 0.15                1.01   1.04   1.07   1.13
0.05, 0.2, 0.7, 0                   1.01   1.04   1.07   1.12
==================================  =====  =====  =====  =====

The last but one is the partition's (``GRT_LAYER_ADJUSTMENTS``, set in
``PRE_GLOBAL_ROUTE_TCL``, so that placement does not see it). M5 is not
crowded, and its adjustment moves nothing. In runs of their own the router
kept its split (44,084 um on M2 in r16 against 44,214 in r11), and the
global route now follows it:

=====  =====  =====  =====  =====
run    M2     M3     M4     M5
=====  =====  =====  =====  =====
r11    1.33   1.09   0.78   1.08
r16    0.98   1.04   1.11   1.14
r17    1.00   1.04   1.10   1.13
=====  =====  =====  =====  =====

With that, the split no longer moves between runs: values fitted on r16
alone give r17's capacitance within 1.4% on every layer, and r17's give
r16's within 1.3%, where r08's values missed r12 by up to 10.3%.

The top's ratios on r13, at 0.25 on every layer, are 1.04 (M2), 1.02 (M3),
0.86 (M4), 1.13 (M5), 0.92 (M6) and 0.92 (M7). A global route of r13 again
at 0.25 differed from the flow's own by up to 10% on a layer, and a trial at
0.45 on M4 and 0.1 on M5 moved M7 by 8% away from the router, so the top
keeps 0.25 and r13 serves as its fit.

Layer ranges for single nets were not set in this attempt; the fifth
attempt tried them.

Values of each level
~~~~~~~~~~~~~~~~~~~~

One set of values does not serve both levels. Fitted on r11 and r13 together
they leave the partition's M5 21.5% high and M2 9.7% low, as the top's M5
carries 0.140 fF per routed micron against the partition's 0.116: its wires
run in the channels and over the partitions, with other neighbours. Each
level therefore has its own file. The partition's is fitted on r16 and r17
together, the top's on r13, each layer as the ratio of its extracted totals
to its global-route length (first attempt), in kohm/um and fF/um:

=====  ===========  ===========  ===========  ===========  ==========  ==========
layer  partition R  partition C  top R        top C        platform R  platform C
=====  ===========  ===========  ===========  ===========  ==========  ==========
M2     0.02934      0.14535      0.03079      0.17245      0.04623     0.18454
M3     0.03249      0.12745      0.03178      0.12863      0.03633     0.15396
M4     0.01995      0.15672      0.01553      0.13501      0.02031     0.18943
M5     0.02155      0.13339      0.02155      0.15899      0.01930     0.17159
M6     platform     platform     0.01088      0.14965      0.01186     0.17615
M7     platform     platform     0.01156      0.14955      0.01253     0.14703
=====  ===========  ===========  ===========  ===========  ==========  ==========

Via resistance is the kit's (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6), which the extraction's means reproduce. The placement estimate
takes the layers weighted by signal length: 0.02772 kohm/um and
0.13877 fF/um at the partition, 0.01888 and 0.14739 at the top.

Figures on the judged runs
~~~~~~~~~~~~~~~~~~~~~~~~~~

Global route against the final layout's OpenRCX, both timed by the flow's
timer (``make correlation``). Nets that one layout alone has are left out on
both sides and counted: the 113 hold buffer nets that r19's ECO added, and
r20's 97.

======================================  ==================  ==================  ==================
figure                                  r18 (trial)         r19, partition      r20, top
======================================  ==================  ==================  ==================
capacitance, M2                         -2.91%              -1.34%              -8.73%
capacitance, M3                         -1.26%              -0.36%              +3.48%
capacitance, M4                         -0.32%              -0.30%              +8.05%
capacitance, M5                         +0.99%              -1.53%              +1.80%
capacitance, M6                         no wire             no wire             +3.35%
capacitance, M7                         no wire             no wire             -0.73%
slack difference, least to most         -46.79 to +19.06    -44.62 to +21.67    -84.08 to +54.52
endpoints beyond 20 ps                  11 of 1,033         15 of 1,030         23 of 1,059
against sign-off's timer, beyond 20 ps  28 of 1,051         35 of 1,046         22 of 1,069
======================================  ==================  ==================  ==================

At the partition the capacitance bound is met on every layer, on r19 and on
r18, whose layout carries about 9,700 hold buffers more than r16's. At the
top it is not: the values fitted on r13 leave r20's M2 8.7% low and M4 8.1%
high, as the top's global route split the wire otherwise than on r13 (M2
1.14 and M4 0.82 of the routed length, against 1.04 and 0.86), which is what
the third attempt saw at the partition. A trial of the top's own
adjustments follows below.

The slack bound is met at neither level. Of r19's 15 endpoints beyond 20 ps,
13 are neighbor outputs on which the global route is pessimistic, by up to
44.6 ps::

    -44.62 ps  nb_next_res_o[23]  (global route 18.40, extraction 63.02)
    -40.91 ps  nb_next_res_o[18]  (global route 23.35, extraction 64.26)
    -37.87 ps  nb_prev_res_o[23]  (global route 42.77, extraction 80.64)
    -30.05 ps  smp_q_q[14]$_DFF_P_/SI  (global route -23.30, extraction 6.74)
    +21.67 ps  bc_slope_b_q[0]$_DFF_P_/D  (global route 24.23, extraction 2.57)

The neighbor outputs lose it on the net from the lanes' registers to the
port buffer. On ``nb_next_res_o[23]`` that net (``net477``) runs 128 um at
global route, nearly all on M2, and 82 um on M4 after detailed routing, so
the estimate gives it 21.6 fF against 13.4 fF extracted and its inverter 98
against 64 ps. With M2 plentiful at global route, long nets take it there,
while the router, which places nets by their timing, takes them up to M4 and
M5. The scan input ``smp_q_q[14]`` read -23.3 ps after the global-route
stage's hold repair, which took setup from it, and 6.7 ps once routed.

At the top, r20's endpoints beyond 20 ps are the configuration registers of
the partitions and the partitions' broadcast pins, on which the global route
is pessimistic by up to 84 ps (``part_soft_gain_q[6][12]``, global route
20.61 and extraction 104.69 ps), and three registers on which it is
optimistic, by up to 54.5 ps (``u_output.out_x_phase[72]``). Those nets were
not traced one by one.

The top's own adjustments
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's global route was tried again on r20's database, each trial against
r20's detailed route. A global route of the same database at 0.25 differs
from the flow's own by up to 18% on a layer (M5), since the flow routes it
after its repair, so the trials are read against the first row:

=====================================  =====  =====  =====  =====  =====  =====
adjustment (M2, M3, M4, M5, M6, M7)    M2     M3     M4     M5     M6     M7
=====================================  =====  =====  =====  =====  =====  =====
0.25 on every layer                    1.07   0.96   0.85   0.98   0.93   0.88
0.1, 0.25, 0.45, 0.1, 0.25, 0.25       0.96   0.94   0.99   0.98   0.91   0.85
0.05, 0.25, 0.55, 0.1, 0.3, 0.25       0.93   0.94   1.09   0.97   0.89   0.82
=====================================  =====  =====  =====  =====  =====  =====

The second brings M2 and M4 to within 4% of the router at the global route
that the trials make. It is not in the flow: a run with it (r21) was stopped
at placement, when a whole sign-off run of the top took the machine's memory,
and was not repeated, so neither the adjustment nor values fitted with it
were judged. The top keeps 0.25 on every layer and r13's values, as r20
used them.

Stage margins
~~~~~~~~~~~~~

An endpoint's loss at a stage is its slack there less its least slack at
sign-off over every mode and corner. The margin of a stage, check and class
is the worst loss over the runs measured among the class's endpoints that
have less than 50 ps at that stage, rounded up and never below 0. The window
keeps out endpoints that no margin bears on: the largest losses stand on
paths with hundreds of ps to spare (an SRAM write data pin lost 44 ps at
global route with 388 ps left). Classes are the register data pins (from a
register), register data pins whose worst path starts at an input port, scan
inputs, clock gate enables, SRAM pins, neighbor outputs, other outputs and,
at the top, the partitions' pins. ``make set-stage-margins`` writes the
table and the flow's margins; the partition's come from r16 and r17, the
top's from r13 (its final stage timed on OpenRCX, as the flow now reads it).

===========  ========  ======  =====  ====  =====  ========  ======  ====
partition    register  input   scan   SRAM  clock  neighbor  output  flow
             data      port    input        gate   output    port
===========  ========  ======  =====  ====  =====  ========  ======  ====
cts setup    5         20      1      0     0      0         0       20
grt setup    0         22      8      0     0      0         0       22
final setup  0         3       3      0     0      0         0       3
cts hold     21        4       26     20    0      6         0       10
grt hold     10        4       15     21    0      0         0       10
final hold   5         1       1      1     0      0         0       5
===========  ========  ======  =====  ====  =====  ========  ======  ====

===========  ========  ======  =====  =====  =========  ======  ====
top          register  input   scan   clock  partition  output  flow
             data      port    input  gate   pin        port
===========  ========  ======  =====  =====  =========  ======  ====
cts setup    26        0       0      0      8          0       26
grt setup    1         2       0      0      0          0       2
final setup  1         0       0      0      0          0       1
cts hold     20        15      33     0      0          0       5
grt hold     20        6       21     0      0          0       5
final hold   4         1       1      0      1          0       4
===========  ========  ======  =====  =====  =========  ======  ====

Repair takes one margin a stage, that of the class that needs most, so the
input ports set the partition's setup margins, as the two timers read their
``-reference_pin`` input delays apart. Setup is repaired to its margins after
the tree and after global routing, and the hold ECO keeps the final stage's
margins. Hold after the tree and after global routing keeps the flow's
earlier 10 ps (5 ps at the top): r18 took the measured hold margins as
targets there, and the tree stage put in 12,020 hold buffers against r16's
1,602, for 72% utilization against 67%. The ECO repairs hold again on
sign-off's extraction, to the margin that bounds its loss.

The check (``make stage-margins``) holds each judged run to the committed
table. On r19, sign-off's worst setup slack is 2.94 ps and its worst hold
slack 3.93 ps, so no endpoint fails and none that meets its margin does. On
r20, sign-off's worst setup slack is 17.95 ps and its worst hold slack
6.79 ps, and the same holds. The margins do not bound the runs with the
fitted values, though, which they were not measured on. At the tree stage
r19's register data lost up to 35.5 ps for setup among endpoints under
50 ps, against a margin of 5 ps, and its input ports 22.2 ps against 20 ps.
Only the sign-off slack that every endpoint kept holds the bound there.

Fifth attempt
-------------

The fourth attempt left 13 neighbor outputs of r19 beyond 20 ps, on long
nets that the global route laid on M2 and the router on M4 and M5. This
attempt gives every net whose pins span more than 25 um the layers M4 and M5
at global route (``LONG_NET_UM``, ``LONG_NET_LAYERS``), with the layout
tool's own command for a net's layers, since OpenROAD's commands set the
layers of all nets at once; for the trial that command stood in ``tools/``
and the global-route hook called it. The threshold is the best of the
trials on r19's global route: 40, 25 and 15 um left 9, 5 and 6 endpoints
beyond 20 ps (up to 28, 28 and 38 ps) against 15.

The long nets take 3 to 6% of M2's and M5's length from one layer to the
other, which the fourth attempt's values do not follow (r21: M2 -6.1%, M5
-5.3%), so the partition was fitted again, on r21 and r22 (r22 with global placement
seed 7 on make's command line), and judged on r23, with the fourth attempt's
margins. The values fitted on r21 alone give r22's
capacitance within 2.3% on every layer, and r22's give r21's within 2.3%.

=====  ===========  ===========  ==========  ==========
layer  fitted R     fitted C     fourth R    fourth C
=====  ===========  ===========  ==========  ==========
M2     0.03118      0.15380      0.02934     0.14535
M3     0.03334      0.12898      0.03249     0.12745
M4     0.01964      0.15960      0.01995     0.15672
M5     0.02130      0.13979      0.02155     0.13339
=====  ===========  ===========  ==========  ==========

Global route of r23 against its final layout's OpenRCX, as above:

======================================  ==================  ==================
figure                                  r19, fourth         r23, fifth
======================================  ==================  ==================
capacitance, M2                         -1.34%              +2.73%
capacitance, M3                         -0.36%              +4.71%
capacitance, M4                         -0.30%              +3.72%
capacitance, M5                         -1.53%              +2.04%
slack difference, least to most         -44.62 to +21.67    -27.28 to +44.16
endpoints beyond 20 ps                  15 of 1,030         14 of 1,020
gcell edges over adjusted capacity      90                  2,719
======================================  ==================  ==================

The capacitance bound holds, with less room on M3. The slack bound still
fails: the neighbor outputs that the global route priced slow came within
it, but eight outputs, seven result ports and one neighbor output, are now
optimistic at global route by up to 44.16 ps (``res_q[1]``), and six
input-port registers pessimistic by up to 27.3 ps. Those paths were not
traced. The long nets also crowd M4 and
M5 at global route beyond their adjusted capacity, on 2,529 to 2,719 gcell
edges in r21 to r23 (all with free tracks), against 90 in r19. The flow's final slack was +2.75 ps for
setup and +3.51 ps for hold. With one endpoint fewer beyond the bound, a
hook in ``tools/`` and the crowding, the fifth attempt is not adopted: the
flow keeps the fourth attempt's settings and values, which r19 and r20
judged.

On the weighted moving average (r15)
------------------------------------

Run r15 is the first of the new RTL with this flow (commit e28e427, both
levels at 4 threads), and none of its data went into a fit, so it judges
the fourth attempt's values on a fresh run. ``make correlation`` on each
level (flow's timer on the final extraction; sign-off's timer in brackets):

=====  ==========================================  ===============================
level  capacitance, global route against OpenRCX   1,000 worst setup endpoints
=====  ==========================================  ===============================
part.  M2 -3.29%, M3 -2.89%, M4 -6.28%, M5 -7.08%  9 beyond 20 ps, up to 38.0 ps
                                                   (59, up to 71.5 ps)
top    M2 -2.97%, M3 +1.49%, M4 +3.01%, M5 +0.49%  18 beyond 20 ps, up to
       M6 +1.25%, M7 -0.99%                        149.6 ps (17)
=====  ==========================================  ===============================

At the partition, M4 and M5 now read 6 to 7% low, where r19 was within
1.6%, so the router put more wire on M4 and M5 than the global route counted
there (the per-net cause was not traced), and eight of
the nine endpoints beyond 20 ps are again neighbor outputs
(``nb_next_res_o[26]``: global route 30.5 ps, extraction 68.5 ps). At the top
every layer is within 5% on this run, but the slack bound fails on 18
endpoints, the worst an output-stage register (``result_x_q_q[75]``, global
route 27.0 ps against 176.6 ps extracted) and partition pins of the
broadcast. Their cause was not traced in this run. Neither bound holds at
both levels on r15.

The release run (r25)
---------------------

Run r25 (``make signoff`` from a clean clone of commit 1f5fbd5, the flow of
r15 with the top's electrical ECO stage of a54d3e3) is the final run of both
levels. Its partition is the same layout as r15's and r24's, bit for bit in
the flow's figures, so the partition's correlation is r15's. The top differs
from r15 by one buffer that the electrical ECO resized (BUFx3 to BUFx6f on
``smp_y_q_q[0][17]/D``). ``make correlation`` and ``make correlation-top`` on
r25 (flow's timer on sign-off's extraction; sign-off's timer in brackets):

=====  ==========================================  ===============================
level  capacitance, global route against OpenRCX   1,000 worst setup endpoints
=====  ==========================================  ===============================
part.  M2 -3.29%, M3 -2.89%, M4 -6.28%, M5 -7.08%  9 beyond 20 ps, -38.0 to +21.1
                                                   ps (59, -71.5 to +21.1 ps)
top    M2 -2.92%, M3 +1.48%, M4 +3.00%, M5 +0.46%  18 beyond 20 ps, -149.6 to
       M6 +1.23%, M7 -0.98%                        +26.4 ps (17, -149.2 to +25.9)
=====  ==========================================  ===============================

The capacitance bound holds at the top and misses on the partition's M4 and
M5; the slack bound misses at both levels, on the same endpoints as r15 (the
partition's neighbor outputs; the top's ``result_x_q_q[75]``, four
``part_soft_gain_q`` registers, partition pins of the broadcast, and five
remainder registers of the Y smoother's divider, where the global route is
optimistic by 23 to 26 ps). 
The top's worst endpoint, traced on r25 after the run (the flow's timer on
the global-route database with the fitted values, and on the final database
with sign-off's extraction): the path runs from the partition pin
``u_part_x3/res_q[15]`` through two INVx1 repair inverters placed 43 um
apart in the middle channel (``rebuffer46774`` at x = 201.5 um,
``rebuffer46775`` at 244.9 um) to ``result_x_q_q[75]``. Between the two
inverters the global route lays the net on M6 (43.1 um) and M7 (69.8 um),
113 um in all, while the router takes the direct way on M2 (32.9 um) and M4
(10.5 um). The estimate then gives that net 17.9 fF against 8.1 fF
extracted, the INVx1 drives it with a slew of 233 ps against 131 ps, and the
two inverters take 347 ps against 225 ps: 150 ps of the difference lie on
that one net and its slew. The global route's detour over the upper layers
is the cause, not the per-layer values; the slack stays +176.6 ps at
sign-off. The other top endpoints beyond the bound were not traced.

The stage margins (``make signoff-margins``
against r25's two whole sign-off runs) pass at both levels: no endpoint that
meets its stage margin fails sign-off, and no endpoint fails sign-off at all.
The worst losses that the margins must cover on r25's top, at the final
stage for hold, were +10.86 ps on register data, +4.72 ps at an input port
and +4.69 ps at a partition pin (``make signoff-margins``).

The run r27
-----------

Run r27 (``make signoff`` from a clean clone of commit 38ab255) differs from
r25 in the top's hold ECO alone, which now takes the symbol inputs 20 ps
past their hold budget (run record r26). The partition is r25's layout and
gives r25's figures. ``make correlation-top`` on r27:

=====  ==========================================  ===============================
level  capacitance, global route against OpenRCX   1,000 worst setup endpoints
=====  ==========================================  ===============================
part.  M2 -3.29%, M3 -2.89%, M4 -6.28%, M5 -7.08%  9 beyond 20 ps, -38.0 to +21.1
                                                   ps
top    M2 -2.94%, M3 +1.54%, M4 +3.10%, M5 +0.41%  191 beyond 20 ps, -149.6 to
       M6 +1.19%, M7 -0.98%                        +68.5 ps
=====  ==========================================  ===============================

The top's capacitance bound still holds. Of the 191 endpoints beyond the
slack bound, 174 are the input registers behind ``in_*``, where the global
route reads 24.4 to 68.5 ps more slack than the extraction. Their paths took
the hold buffers of the ECO after global routing (426 cells, which the
comparison leaves out as nets of the routed layout only), and the buffers
brought them from at least 51.7 ps of slack at sign-off on r25 into the
1,000 worst endpoints (16.9 to 47.5 ps on the extraction). That difference is the ECO's netlist, not
the estimate of the wires. The other 17 endpoints are r25's 18 less
``u_smoother_y.u_divide2.remainder_q[7][14]``, now within the bound, with
``result_x_q_q[75]`` still the worst at -149.6 ps. The count comes from
the comparison's own selection (the 1,000 worst by either figure, 1,178
endpoints), split by the endpoint's name.

Open
----

- The slack bound at the partition: 15 of r19's 1,030 worst endpoints lie
  beyond 20 ps, 13 of them neighbor outputs on which the global route is
  pessimistic. Giving long nets their layers (fifth attempt) moved the miss
  to other ports and left 14. What remains is the global route's own path
  for single long nets, against which per-layer values cannot help.
- The stage margins are measured on runs with the platform's values and do
  not bound the tree stage of runs with the fitted values. They are to be
  measured again on runs with the fitted values (r18, r19, r20) and judged on
  a fresh run.
- Both bounds at the top: on r20, M2 is 8.7% low and M4 8.1% high, and 23
  of the 1,059 worst endpoints lie beyond 20 ps. The top's adjustments are
  still the platform's, under which its split moved between r13 and r20,
  and its values come from one run. The next attempt would take the
  adjustment of the trial above, fit on two runs with it and judge a third.
- The hold ECO's buffers on the symbol inputs (r26) come after global
  routing, so the slack bound at the top now counts the ECO's netlist as
  well. Repairing those paths at the global route stage instead would put
  the buffers into the database that the estimate times; it was not tried
  (a first try that tightened the budget at every stage moved the whole
  layout, run record r26).
- The values and margins were fitted and judged on the RTL of the runs named
  here. A run of a later RTL shows whether they carry.

Not measured
------------

- The flow's final stage against sign-off's timer was compared in the
  functional mode at SS and FF. The shift mode and TT were not compared.
- The top's final stage was compared on r20 alone.
- The openroad sessions of ``correlation.mk`` that stand in for sign-off when
  no sign-off run is given match its ``func`` slack at SS within 1.1 ps on
  every endpoint, but differ at FF by up to 11.9 ps on hold and 29.9 ps on
  setup, and time only 1,328 endpoints in ``shift``. Every margin above takes
  sign-off's own slack.
