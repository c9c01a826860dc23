Flat timing of the routed top with its eight partitions
=======================================================

The routed top is timed flat, with its eight partitions read from the
partition's routed netlist and parasitics instead of from its timing views.
``make flat-timing`` runs ``scripts/flat_timing.sh``, which opens one
OpenSTA session (``sta`` 3.1.0, 4 threads) for each mode and corner, one at
a time. Each session links the top's final netlist with the partition's,
reads the top's SPEF and then the partition's SPEF once for each instance
(``read_spef -path u_part_x0`` and so on), and reads the top's constraints
in its mode, which hold ``scan_en`` at the port (0 in func, 1 in shift). The
SRAM has a typical view only, which both corners read with the partition's
10% derate on it, so figures of paths through the SRAM are estimates.
Parasitics are those of the flow's final extraction at both levels.

A session fails on a loaded net without parasitics, a warning of the link,
any check_setup finding, an unconstrained endpoint, a register that gets no
active clock edge, and negative setup or hold slack. When both modes run,
the rising clock arrival at every clock gate's output must also be the same
in func and shift at each corner.

Clock gates in the shift mode
-----------------------------

The kit's clock gate (``ICGx1_ASAP7_75t_R``) has three arcs from CLK to
GCLK: an unconditional one with both edges and two falling-only ones, one of
them under the condition ``ENA + !ENA * SE``. Once that condition is
constant 1 the timer drops the unconditional arc, as it does for any default
arc beside a true conditional one, and only the falling edge passes. With
``scan_en`` held at 1 on the port, a three-cell test design reads::

    u_gate CLK GCLK constant SE=1
    u_gate CLK GCLK when: !ENA*!SE constant SE=1
    Warning: There is 1 unconstrained endpoint.

The register behind the gate then has only a falling clock, which
check_setup does not report as unclocked. On the flat top of r09 this left
196,385 endpoints unconstrained. The script then held ``scan_en`` at the
scan registers' SE pins instead of the port, which left the gates' SE pins
timed against the crossings' one-period maximum delay, and the shift mode
failed at SS by up to 3,450 ps on the 17 clock gates' SE pins, paths that
the mode does not have.

The script now keeps the mode's case on the port. Every clock gate test
enable that the case holds at 1 is then set to don't-care
(``set_logic_dc``), so the gate keeps all three arcs, as in the functional
mode, where ENA is free and SE is 0. The test enable itself stays untimed
as every pin held by the mode, and the script counts these pins apart from
the unconstrained endpoints. The timer reports each one as a warning, which
the script expects exactly once for each released pin::

    Warning 1521: propagated logic value 1 differs from constraint value of X
    on pin u_part_x0/lane[0].u_lane.u_clock_gate.u_gate/SE.

No path exception is added. The gate's only rising arc is the same in both
modes, so the edge that clocks the registers behind it has the functional
mode's delay, and only the falling edge takes the worse of the three tables.
The run shows it: the 17 gate outputs have the same
rising arrival in func and shift at both corners, from 125.65 ps (min, SS) at
``u_ahb.u_bank_gate`` to 409.28 ps (max, SS) in ``u_part_y2``. The script
also counts every register whose clock pin gets no clock arrival on the
edge that clocks it, and fails on any.

Two other ways were tried on the test design and dropped. A generated clock
on GCLK with the clock port as source got no source latency (0 ps at the
register, against 14.5 ps through the gate), because the timer finds the
insertion through the same disabled arc. One with the gate's CLK pin as
source did not return from check_setup within 20 s.

Results
-------

The sessions read the top of r13 and the partition of r11, with the script
as changed here on commit 303e6ba, whose top constraints are those that
r13 was built with, and the same arguments as ``make flat-timing`` apart
from the output folder.

.. list-table:: Files read
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``build/cpr_top/final.v`` (r13)
     - 5156fb35bb7d
   * - ``build/cpr_top/final.spef`` (r13)
     - 0af43c67e390
   * - ``build/cpr_partition/final.v`` (r11)
     - a7948ab04904
   * - ``build/cpr_partition/final.spef`` (r11)
     - 9bc8da7542e7
   * - ``constraints/cpr_top.sdc``
     - eb2e68608b7d

.. list-table:: Flat timing on top r13 and partition r11, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Failing endpoints
     - Unconstrained endpoints
     - Unclocked registers
     - Session, s
     - Peak memory, GB
     - Result
   * - func
     - SS
     - +4.51
     - 0
     - +18.89
     - 0
     - 0
     - 0
     - 0
     - 973
     - 6.9
     - pass
   * - func
     - FF
     - +176.64
     - 0
     - +6.10
     - 0
     - 0
     - 0
     - 0
     - 1,115
     - 6.9
     - pass
   * - shift
     - SS
     - +371.01
     - 0
     - +18.89
     - 0
     - 0
     - 0
     - 0
     - 864
     - 6.8
     - pass
   * - shift
     - FF
     - +545.55
     - 0
     - +6.10
     - 0
     - 0
     - 0
     - 0
     - 931
     - 6.8
     - pass

Each session timed 123,398 registers, all of them clocked. Every net with a
load was annotated (1,348 drivers without a load). In shift the 17 released
test enables are the only endpoints without an arrival.

.. list-table:: Shift mode at SS before and after, ps
   :header-rows: 1

   * - Script
     - Setup WNS
     - Setup TNS
     - Failing endpoints
     - Hold WNS
   * - case on the scan registers' SE pins
     - -3,450.26
     - -41,354.42
     - 17
     - +18.89
   * - case on the port, gates' test enables released
     - +371.01
     - 0
     - 0
     - +18.89

The worst shift setup path is a fabric to core crossing within its
one-period maximum delay (``u_ahb.cfg_set_q[34]`` to
``u_config.bank0_q[34]``, 284.68 ps of 689.60 ps). In both modes the worst
hold paths lie in the top's smoother, at SS from ``u_smoother_y.h4_q[7][17]``
to ``slice3_q[8][24]`` and at FF from ``u_smoother_y.g3_q[7][9]`` to
``sum2_q[8][0]``, the same endpoint as the top's sign-off (+6.2 ps). The
functional figures did not change with the script.

The four sessions took 65 minutes one after another, 6.9 GB at most. Most
of a session goes to reading the constraints (220 to 360 s, where the port
budgets take the mean clock arrival and so time the whole design),
check_setup (150 to 180 s) and the reports of the paths through a
partition's boundary (250 to 380 s).

Hold inside a partition
-----------------------

Each worst hold path that starts and ends inside one partition instance,
among the 5,000 worst endpoints of the flat run, was compared with the
partition's own sign-off run (slack of the same endpoint and startpoint, read
from the run's timing reports under ``build/signoff/cpr_partition``).

.. list-table:: Hold inside a partition, flat against the partition's sign-off, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Flat, worst
     - Sign-off, worst register to register
     - Paths compared
     - Largest loss in the flat run
   * - func
     - SS
     - +27.29
     - +27.28
     - 3,737
     - 0.47
   * - func
     - FF
     - +10.22
     - +10.21
     - 4,349
     - 0.29
   * - shift
     - SS
     - +27.29
     - +27.28
     - 3,737
     - 0.47
   * - shift
     - FF
     - +10.22
     - +10.21
     - 4,349
     - 0.29

The two modes give the same figures inside a partition, at both levels.
The worst path is the same at both levels (``qi_high_q[6]`` to the SI pin of
``qi_high_q[5]`` in ``lane[0].u_lane.u_second_iteration``). The largest loss
at SS is on ``u_ma_filter.average[1]`` to
``lane[0].u_lane.u_final_phase_delay.stage_q[32][0]`` in ``u_part_x0``, and at
FF on ``lane[0].u_lane.u_second_phase_delay.stage_q[3][0]`` to
``lane[0].u_lane.u_first_iteration.u_rotator.z_q[1][9]``, both paths with
more than 12 ps of slack. The partition's flow should keep a hold margin of
at least 0.5 ps at SS and 0.3 ps at FF for flat timing. The flat run reads
the flow's extraction and sign-off its own, so part of these differences
comes from the extraction.

On the weighted moving average (r14)
------------------------------------

The same script (commit c4fa47b) read the top and the partition of r14, the
first layouts of the weighted moving average, with the arguments of ``make
flat-timing`` apart from the output folders. The four sessions ran in two
invocations, since the machine was shared: func at SS and FF and shift at FF
in the first, shift at SS in the second (a first shift SS session was
stopped by hand after 3 s and run again). Inputs, SHA-256 (first 12
digits): top ``final.v`` eac35bda7bdf, ``final.spef`` 9b70c8d84bbd, partition
``final.v`` 9f6fd0f84811, ``final.spef`` ee960323b104, ``cpr_top.sdc``
eb2e68608b7d.

.. list-table:: Flat timing on top r14 and partition r14, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Unclocked, unconstrained
     - Released SE pins
     - Time, peak memory
     - Result
   * - func
     - SS
     - +14.92
     - +17.30
     - 0, 0
     - 0
     - 1,090 s, 6.8 GB
     - pass
   * - func
     - FF
     - +205.70
     - +6.71
     - 0, 0
     - 0
     - 906 s, 6.8 GB
     - pass
   * - shift
     - SS
     - +374.29
     - +17.30
     - 0, 0
     - 17
     - 750 s, 6.6 GB
     - pass
   * - shift
     - FF
     - +538.79
     - +6.71
     - 0, 0
     - 17
     - 751 s, 6.7 GB
     - pass

TNS is 0 in every session. Inside the partitions the worst hold is +25.69 ps
at SS and +8.44 ps at FF, and the worst setup +14.92 ps at SS. The
endpoint-by-endpoint comparison with the partition's own sign-off run, made
above for r11, was not repeated on r14.

The release run (r25)
---------------------

``make flat-timing`` within ``make signoff`` of run r25 (commit 1f5fbd5),
on the final layouts of both levels, one session at a time at 4 threads.
Since commit 0a49043 the flow's final SPEF of each level comes from
sign-off's extraction (OpenRCX), so the flat sessions and the sign-off runs
read the same parasitics. The figures equal those of r24, whose layouts were
the same.

======  ======  ==========  ==========  ========  =============  =========
mode    corner  setup WNS   hold WNS    failing   time, memory   result
======  ======  ==========  ==========  ========  =============  =========
func    SS      +16.67      +21.12      0         409 s, 7.3 GB  pass
func    FF      +194.01     -3.39       21 hold   410 s, 7.3 GB  fail
shift   SS      +393.71     +21.12      0         375 s, 7.2 GB  pass
shift   FF      +552.64     +7.02       0         362 s, 7.2 GB  pass
======  ======  ==========  ==========  ========  =============  =========

(ps; no endpoint is unconstrained and no register unclocked in any session;
the 17 clock gates' rising arrival is the same in func and shift at each
corner.)

The 21 failing endpoints of func at FF are the top's input registers behind
``in_*`` ports (worst ``in_x_q[39]`` to ``u_input.x_q[39]``, -3.39 ps, total
-28.55 ps). The port budgets count from the register nearest the mean clock
arrival over all 124,254 registers of the flat netlist, which the
constraints' helper chooses. In func at FF that is a partition register
(``u_part_x1/lane[1]...z_q[8][10]``, clock arrival 304.98 ps), earlier than
the top's own registers (mean 345.95 ps at FF), so the input delay starts
earlier and hold at the input registers reads worse. The top's sign-off,
where the partitions are timing views, counts from a register of the top,
and so does the shift session at FF (``u_smoother_y.u_divide3...``), which
gives +7.02 ps on the same paths, as the top's sign-off does. At the
top's sign-off the partitions are macros with Liberty views, and the
constraints' helper (the sign-off command's, which the top's SDC sources)
leaves the hardened blocks' clock pins out of the mean; in the flat OpenSTA
session the partitions are netlists, their registers are leaf cells like the
top's, and the helper counts them. The flat session keeps the top's SDC as it
stands, and the miss stays listed in ``signoff/pending`` (``flat_timing``).
Counting the mean over the top's own registers in the flat session would
align its reference with the top's sign-off; that change to the script was
not made or run for this release.

Across the partition boundary the worst hold is +24.59 ps at FF and the
worst setup +57.80 ps at SS. Inside a partition the worst hold is +10.04 ps
at FF and +28.48 ps at SS, against +6.72 ps at FF in the partition's own
sign-off run, so flat timing finds hold inside a partition no worse than the
partition alone, and no margin is kept in the partition for it.

Hold margin at the symbol inputs (r26)
--------------------------------------

The miss of r25 was fixed in the layout, not in the script: the top's hold
ECO now repairs the symbol inputs 20 ps past their budget, the 17.4 ps by
which the flat session's reference lay ahead of the top's at FF, rounded up
(run record r26). The script and the top's constraints are unchanged. On
the layouts of r26 the four sessions pass:

======  ======  ==========  ==========  ========  =============  =========
mode    corner  setup WNS   hold WNS    failing   time, memory   result
======  ======  ==========  ==========  ========  =============  =========
func    SS      +16.67      +21.12      0         454 s, 7.3 GB  pass
func    FF      +194.30     +7.02       0         461 s, 7.3 GB  pass
shift   SS      +393.71     +21.12      0         381 s, 7.2 GB  pass
shift   FF      +552.64     +7.02       0         384 s, 7.2 GB  pass
======  ======  ==========  ==========  ========  =============  =========

(ps; two sessions at a time of 4 threads; the reference register of
``clk_core`` in func at FF is again a partition's,
``u_part_x1/lane[0]...y_q[0][2]``.) The worst hold in func at FF is now the
top's smoother path that bounds the top's own sign-off (+7.02 ps), inside a
partition +10.04 ps, and across the boundary +24.59 ps.

``make flat-timing`` within ``make signoff`` of the release run r27 (commit
38ab255, clean clone, one session at a time of 4 threads) read the same
layouts again and gave the same figures in all four sessions, each a pass
(451, 498, 450 and 445 s, 7.3 GB at most).

Hold margin after global routing (r28, r29)
-------------------------------------------

The top's repair after global routing now takes the symbol inputs 20 ps
past their budget as well (run record r28), which changed the top's layout
from that stage on. ``make flat-timing`` on the layouts of r28, one session
at a time of 4 threads:

======  ======  ==========  ==========  ========  =============  =========
mode    corner  setup WNS   hold WNS    failing   time, memory   result
======  ======  ==========  ==========  ========  =============  =========
func    SS      +11.65      +20.71      0         519 s, 7.3 GB  pass
func    FF      +189.02     +7.02       0         646 s, 7.3 GB  pass
shift   SS      +396.88     +20.71      0         424 s, 7.2 GB  pass
shift   FF      +554.05     +7.02       0         446 s, 7.2 GB  pass
======  ======  ==========  ==========  ========  =============  =========

(ps.) The worst setup at SS is the top's own smoother path that bounds its
sign-off (+11.65 ps). Across the partition boundary the worst hold is
+23.80 ps at FF and the worst setup +56.72 ps at SS; inside a partition the
figures are those of r26 (hold +10.04 ps at FF). The release run r29
(commit 0f145bc, clean clone) built the same layouts byte for byte and gave
the same figures in all four sessions, each a pass (463, 479, 407 and
424 s), and so did the release run r31 (commit 9a80329, clean clone; 397,
416, 378 and 376 s, 7.4 GB at most).
On the top of r32, whose hold ECO pads no end that meets its margin, the
four sessions pass as well, with hold at FF +5.92 ps (run record r32).

Earlier runs
------------

The first flat run read the top of r09 with the partition of r08. Its
functional mode passed (setup +5.70 ps at SS, hold +6.92 ps at FF), and its
shift mode failed on 196,385 unconstrained endpoints, the registers behind
the clock gates. Inside a partition the flat run then gave the partition's
own register to register figures to the hundredth of a picosecond, and
across the boundary the views read hold 0.06 ps better than the flat run at
SS and 0.20 ps better at FF, and setup 0.8 ps worse at SS and 3.6 ps worse
at FF. On r13 and r11 the script with the case on the scan registers' SE
pins failed the shift mode at SS as in the table above, and its FF shift
session did not finish in the session that ran it.

Self-test
---------

The script's self-test (``tests/flat_timing_selftest.sh``) passed its 11
cases. A clean pair of instances passes, and each of these fails the run:
block parasitics of another layout, block parasitics missing or not given,
a net missing from the top's parasitics, the block's netlist missing, a
clock too fast for the paths, an input launched too early for hold and an
output without a budget. A pair of instances with a clock gate and a scan
register passes in both modes, with its gates released in shift, and fails
once the gates' functional enable is held at 1, which leaves the 2 gated
registers of 4 without a rising clock.

Not covered
-----------

The layouts of r13 and r11 were built before the RTL of the weighted
moving average (commit f05ac21), so the figures are those of the previous
netlists. The SRAM's figures rest on its typical view at both corners. The
parasitics are the flow's final extraction at both levels. On the partition
that extraction reads hold up to 10.5 ps better and setup up to 46.7 ps
worse than sign-off's (Correlation of the partition's pre-route parasitics
and stage margins, Extraction), so the flat hold figures can be optimistic
by as much. The top's extraction was not compared. The comparison of hold
inside a partition covers only paths among the 5,000 worst endpoints of each
flat session. Only the kit's clock gates (``ICG*``) are released; a test
enable on any other cell would show as an unclocked register. The layout
tool's timer was tried on the self-test as a faster timer and failed 5 of
its 11 cases, so the sessions stay in OpenSTA.
