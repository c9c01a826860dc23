Correlation of the partition's pre-route parasitics and stage margins
=====================================================================

The flow estimates wire parasitics from the placement and from the global
routes with per-layer resistance and capacitance, and repairs timing on those
estimates. This record measures how far the estimates and the stage slacks of
the partition stand from the extracted layout, fits the per-layer values to
OpenRCX and derives setup and hold margins for each stage. The bounds are those
of the requirements' flow bring-up: global-route capacitance within 5% of the
extraction on each layer, the 1,000 worst setup endpoints within 20 ps of
their extracted slack, and no endpoint that meets its stage margin failing
sign-off.

Run and method
--------------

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
----------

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
-------------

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

The values stand in ``flow/scripts/layer_rc.tcl``, written by
``scripts/fit_layer_rc.py``.

Correlation figures
-------------------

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
-------------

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
---------------------------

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
--------------------------

A second partition run, r12, used the fitted values for every estimate of the
flow, from the floorplan on (``flow/scripts/technology_fitted.tcl``, named by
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

Not measured
------------

- The stage margins were not measured again on the run with the fitted
  values, as those values were not adopted.
- The top is not routed, so M6, M7 and V5 to V8 are not fitted and no figure
  covers the top.
- The openroad sessions of ``correlation.mk`` that stand in for sign-off when
  no sign-off run is given match its ``func`` slack at SS within 1.1 ps on
  every endpoint, but differ at FF by up to 11.9 ps on hold and 29.9 ps on
  setup, and time only 1,328 endpoints in ``shift``. The margins above take
  sign-off's own slack.
