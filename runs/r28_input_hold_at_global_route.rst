r28: the symbol inputs' hold margin after global routing
=========================================================

On the release run r27 the top's correlation counted 191 endpoints beyond
20 ps, and 174 of them were the input registers behind ``in_*``. Their hold
buffers, which take the symbol inputs 20 ps past their budget (run record
r26), were added by the hold ECO on the routed layout, so the global
route's database, which the estimate times, did not hold them. The
estimate therefore read those paths with at least 24.4 ps more setup slack
than the extraction (correlation record, "The run r27").

Change
------

The margin now applies in the repair after global routing as well as in
the hold ECO. The top's setting is renamed from ``ECO_HOLD_PORT_MARGIN`` to
``HOLD_PORT_MARGIN`` (``in_* clk_core 20``, unchanged). ``tighten_port_hold``
in ``flow/scripts/back_end.tcl`` sets the least input delay of those ports
20 ps below the budget. ``flow/scripts/route_repair.tcl`` calls it ahead of
the stage's setup and hold repair and reads the constraints again after
it, so that the stage's figures, its constraints file and every later stage
see the budget as written. The hold ECO calls it after writing the
constraints, as before. The partition sets nothing. A first start of the
trial set the margin in the environment for both levels, and the
partition's global route stage stopped as it should: ``HOLD_PORT_MARGIN:
no port matches in_*``.

The tree stage keeps the budget as written. The first try of r26, which
tightened it at every stage, put about a thousand more hold buffers in at
the tree and moved the whole layout.

Run
---

Run r28 rebuilt both levels at 8 threads in the tree of r27 with commit
0f145bc's scripts. The partition was rebuilt from the tree stage, since
``back_end.tcl`` changed, and its final DEF is byte for byte r27's. The top
was rebuilt from the floorplan, since its settings changed. Up to the tree
stage every figure equals r27's.

==============================  ===================  ===================
figure (flow)                   r27                  r28
==============================  ===================  ===================
global route: hold buffers      4,600                4,990
global route: setup WNS, SS     +12.58 ps            -3.37 ps
global route: hold WNS, FF      +6.55 ps             +6.54 ps
hold ECO: cells added           426                  69
final: setup WNS, SS            +16.49 ps            +11.51 ps
final: hold WNS, FF             +7.01 ps             +7.01 ps
final: cells                    94,806               94,839
router violations               0                    0
SLVT share                      9.6%                 9.6%
==============================  ===================  ===================

The global route stage ends at -3.37 ps on ``u_part_x2/bc_mu_b[11]``, a
path that the extraction gives +67.56 ps (below). The final worst setup
endpoint is now a smoother register (``u_smoother_y.u_h4.low_q[12]``,
+11.51 ps), whose path does not cross the input stage: the repair's new
cells and the global route done again after them moved other wires as
well. The worst input register has +12.72 ps at SS on the extraction
(``u_input.x_q[7]``), against 16.9 ps on r27.

``make correlation-top`` on r28:

=========================================  ===================  ===================
figure                                     r27                  r28
=========================================  ===================  ===================
capacitance, worst layer                   M4 +3.10%            M2 -3.67%
endpoints beyond 20 ps                     191 of 1,178         11 of 1,048
difference, least to most                  -149.6 to +68.5 ps   -70.9 to +24.8 ps
=========================================  ===================  ===================

No input register is beyond the bound. Of the 11 endpoints, eight read
29 to 71 ps pessimistic at global route: six broadcast pins of the
partitions (``bc_mu_b[11]`` of ``u_part_x1`` to ``u_part_x3``,
``bc_mu_b[5]`` of ``u_part_x2`` and ``bc_slope_b[15]`` of ``u_part_x1`` and
``u_part_x2``), an output register (``u_output.out_y_phase[89]``) and a
``part_soft_gain_q`` register. Three remainder registers of the Y
smoother's divider read 20 to 25 ps optimistic.

The worst was traced with the flow's timer on the global-route database at
the fitted values and on the final database with the extraction. The path
runs from ``words_x_q[35]`` through an INVx1 and a BUFx3 (``load_slew44200``)
to the pin. The global route lays the buffer's net ``net44195`` as 230 um,
100 um of it on M6 and 123 um on M7, where the router takes 118 um, 87 um
of it on M4, and it lays the inverter's net as 110 um against 95 um. The
estimate gives the two nets 37.3 and 17.9 fF against 27.4 and 14.4 fF
extracted, and the pin's arrival is 84 ps later. This is the cause found on
r25 at ``result_x_q_q[75]``: the global route detours single nets over M6
and M7 where the router finds a direct way below. The other ten were not
traced.

``make flat-timing`` on r28's layouts, one session at a time of 4 threads::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  failing  unconstrained  unclocked   time    GB result
    func   SS          11.65         0.00      20.71         0.00        0              0          0    519   7.3 pass
    func   FF         189.02         0.00       7.02         0.00        0              0          0    646   7.3 pass
    shift  SS         396.88         0.00      20.71         0.00        0              0          0    424   7.2 pass
    shift  FF         554.05         0.00       7.02         0.00        0              0          0    446   7.2 pass
    flat timing: PASS

The change was kept: the top's slack bound misses on 11 endpoints instead
of 191, fewer than on r25 (18), and the ECO adds a sixth of the cells. It
costs 5 ps of the top's setup slack. The whole sign-off of this layout came
with the release run r29.
