Flat timing of the routed top with its eight partitions
=======================================================

The routed top of r09 was timed flat, with its eight partitions read from
the netlist and parasitics of r08's routed partition instead of from the
partition's timing views. ``make flat-timing`` runs ``scripts/flat_timing.sh``,
which opens one OpenSTA session (``sta`` 3.1.0, 4 threads) for each mode and
corner. Each session links the top's final netlist with the partition's, reads
the top's SPEF and then the partition's SPEF once for each instance
(``read_spef -path u_part_x0`` and so on), and reads the top's constraints in
its mode. The SRAM has a typical view only, which both corners read with the
partition's 10% derate on it, so figures of paths through the SRAM are
estimates. Parasitics are those of the flow's final extraction.

.. list-table:: Files read
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``build/cpr_top/final.v`` (r09)
     - 500b4fe17fb1
   * - ``build/cpr_top/final.spef`` (r09)
     - ceaf2b3b8077
   * - ``build/cpr_partition/final.v`` (r08)
     - ff4d9ee7d309
   * - ``build/cpr_partition/final.spef`` (r08)
     - 693daf05bab7
   * - ``constraints/cpr_top.sdc`` (commit c980a2d)
     - eb2e68608b7d
   * - ``build/cpr_partition/cpr_partition_slow.lib`` (r08, views' run)
     - 18292da942c9
   * - ``build/cpr_partition/cpr_partition_fast.lib`` (r08, views' run)
     - 655881193911

Every net with a load was annotated. The 1,380 drivers without parasitics
have no load: unused carry outputs of full adders (127 in each partition and
172 at the top, 5 of which the netlist leaves unconnected) and the 24 SRAM
read bits that each partition does not use. A session took 9 to 16 minutes
and at most 7.2 GB, and the four took 50 minutes.

Results
-------

.. list-table:: Flat timing, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Unconstrained endpoints
     - Result
   * - func
     - SS
     - +5.70
     - 0
     - +21.08
     - 0
     - pass
   * - func
     - FF
     - +214.17
     - 0
     - +6.92
     - 0
     - pass
   * - shift
     - SS
     - +394.86
     - 0
     - +21.08
     - 196,385
     - fail
   * - shift
     - FF
     - +549.93
     - 0
     - +6.92
     - 196,385
     - fail

In the functional mode every check is met. The worst setup path lies inside
a partition and the worst hold paths lie in the top's smoother. The same top
was also timed with the partitions as their timing views (the way the top's
sign-off reads them), with the same script and constraints, and the partition
alone with its own constraints, whose register to register paths were
reported apart from its port paths. The table sorts the functional figures by
where the path runs.

.. list-table:: Functional mode by kind of path, worst slack in ps
   :header-rows: 1

   * - Paths
     - Check
     - Partition alone
     - Top with views
     - Flat
   * - inside one partition, register to register
     - setup at SS
     - +5.70
     - n/a
     - +5.70
   * -
     - hold at SS
     - +26.31
     - n/a
     - +26.31
   * -
     - hold at FF
     - +10.06
     - n/a
     - +10.06
   * - the partition's ports, at its own budgets
     - setup at SS
     - +2.82
     - n/a
     - n/a
   * -
     - hold at FF
     - +2.12
     - n/a
     - n/a
   * - across a partition's boundary
     - setup at SS
     - n/a
     - +72.38
     - +73.18
   * -
     - hold at SS
     - n/a
     - +65.87
     - +65.81
   * -
     - hold at FF
     - n/a
     - +24.63
     - +24.43
   * - within the top
     - setup at SS
     - n/a
     - +10.73
     - +10.73
   * -
     - hold at FF
     - n/a
     - +6.92
     - +6.92

Inside a partition the flat run gives the partition's own register to
register figures to the hundredth of a picosecond, because each inner tree
hangs from the top's tree and the common part of the launch and capture clock
paths is removed. Across the boundary the views read hold 0.06 ps better than the flat
run at SS and 0.20 ps better at FF, and setup 0.8 ps worse at SS and 3.6 ps
worse at FF. The worst hold paths across the boundary leave ``u_part_y2`` for
the top's result registers::

    hold FF  24.43  u_part_y2 -> top  u_part_y2/lane[1].u_lane.u_final_rotator.rotated_y[5]$_DFF_P_/QN
                                      -> result_y_q_q[55]$_DFF_P_/D

and the worst setup paths enter ``u_part_x0`` from the scan inputs. The
partition's own port budgets give the tightest figures of all (hold at FF
+2.12 ps on ``bc_slope_a[9]``, whose budget has the input launched at the mean
clock arrival with no delay), while every path into or out of a partition
holds at least +24.43 ps behind the top's registers. In the functional mode
the flat run counts the top's port budgets from a partition register near
the mean clock arrival, and the views' run from a top register.

Shift mode
----------

Shift mode fails on unconstrained endpoints in the flat run, in the views'
run and in the partition alone::

    flat, shift:                Warning: There are 196385 unconstrained endpoints.
    top with views, shift:      Warning: There are 41 unconstrained endpoints.
    partition alone, shift:     Warning: There are 24543 unconstrained endpoints.

The constraints hold ``scan_en`` at 1 by case analysis on the port, and the
constant reaches the SE pin of every clock gate. The timer then disables the
clock gate's arc from CLK to GCLK::

    lane[0].u_lane.u_clock_gate.u_gate CLK GCLK constant SE=1

so the registers behind a clock gate have no clock in shift mode, and their
pins and the scan paths that they launch are not timed. The shift-mode slack
above covers the other registers only. In the partition alone, setting the
case analysis on the scan registers' 13,178 SE pins instead of the port
leaves the clock gates' SE pins free and every endpoint constrained, and the
shift-mode hold at FF then reads +2.12 ps where it read +10.50 ps. Sign-off
times the registers behind a clock gate with the enable held at 1, and its
constrained check passes at both levels, so the constraints stay as they are.
The flat check now moves the case to the scan registers' SE pins in shift
mode itself. The figures of the table above are from before that change, and
the flat shift mode has not been run with it yet.

On the present layouts
----------------------

``make flat-timing`` ran again on the top of r13 with the partition of r11,
after the shift mode's rework, with the same script at its present state.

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
   * - ``build/cpr_partition/cpr_partition_slow.lib`` (r11)
     - 50bd90f8423c
   * - ``build/cpr_partition/cpr_partition_fast.lib`` (r11)
     - d0a9f1e4abd6

.. list-table:: Flat timing on r13 and r11, ps
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Across a partition's boundary, setup / hold
     - Unconstrained endpoints
     - Result
   * - func
     - SS
     - +4.51
     - +18.89
     - +26.48 / +88.94
     - 0
     - pass
   * - func
     - FF
     - +176.64
     - +6.10
     - +176.64 / +23.94
     - 0
     - pass
   * - shift
     - SS
     - -3,450.26 (17 endpoints)
     - +18.89
     - -3,450.26 / +88.94
     - 0
     - fail
   * - shift
     - FF
     - not finished in this session
     -
     -
     -
     -

Every net with a load was annotated (1,348 drivers without a load). Each
functional session took 17 to 20 minutes. The worst functional setup path
(+4.51 ps at SS) lies in the top's smoother, inside a partition the worst is
+15.54 ps; the worst hold path (+6.10 ps at FF) runs within the top's
smoother (``u_smoother_y.g3_q[7][9]`` to ``sum2_q[8][0]``), the same endpoint
as the top's sign-off (+6.2 ps).

The shift mode fails at SS on 17 endpoints, the SE pins of the partitions'
clock gates, by up to 3,450 ps::

    Startpoint: scan_en (input port clocked by clk_fabric)
    Endpoint: u_part_y1/lane[0].u_lane.u_clock_gate.u_gate/SE (ICGx1_ASAP7_75t_R)
       4059.71   data arrival time
        689.60   max_delay
       -80.15    library setup time
     -3450.26    slack (VIOLATED)

The script holds ``scan_en`` constant at the scan registers' SE pins in
shift, where sign-off holds the port itself, so the clock gates' SE pins
stay timed, and the top's constraints bound ``scan_en`` against the fabric
clock with the crossings' maximum delay of one core period, which a
4 ns distribution through the top and the partition cannot meet. The failure
comes from that difference of the script from sign-off's mode, as far as this
path shows; the script was not changed in this session and the miss stands.
The fast corner's shift session had not finished when the session ended.

Not covered
-----------

A rebuild of the top that followed r09 was not read. The SRAM's figures rest
on its typical view at both corners. The parasitics are the flow's final
extraction at both levels. On the partition that extraction reads hold up to
10.5 ps better and setup up to 46.7 ps worse than sign-off's (Correlation of
the partition's pre-route parasitics and stage margins, Extraction), so the
flat hold figures can be optimistic by as much. The top's extraction was not
compared. The run used the script before its last change, which takes the
row of paths across the boundary from the list of boundary paths instead of
the ranked endpoints. The figures in that row come from the same list of the
same run.

The script's self-test (``tests/flat_timing_selftest.sh``) passed its nine
cases. A clean pair of instances passes, and each of these fails the run:
block parasitics of another layout, block parasitics missing or not given, a
net missing from the top's parasitics, the block's netlist missing, a clock
too fast for the paths, an input launched too early for hold, and an output
without a budget.
