r26: hold margin at the symbol inputs
=====================================

Flat timing of the release run r25 failed in ``func`` at FF alone: hold
-3.39 ps on 21 of the top's input registers, worst ``in_x_q[39]`` to
``u_input.x_q[39]`` (flat timing record). The port budgets count from the
register nearest the mean clock arrival. In the flat session the partitions
are netlists, so that mean runs over all 124,254 registers, and the register
chosen was a partition's, with an early arrival of 304.98 ps at FF. At the
top's sign-off the partitions are timing views, and the register chosen is
the top's own (``u_input.y_i[63]``, 322.34 ps). The input delay therefore
starts 17.4 ps earlier in the flat session. The top's sign-off gave the
same path +13.97 ps, so the input registers had too little hold to hold
under both references.

The cause lies in the tree: the partitions' registers sit on average 10 to
17 ps before the top's own at FF (balance report of r25), and the flat mean
follows the partitions, which hold six sevenths of the registers. The fix
keeps the tree and gives the symbol inputs more hold.

First try: the budget in the flow's constraints
-----------------------------------------------

The top's constraints, in the flow's mode only, set the minimum input delay
of ``in_*`` to -20 ps, so that every stage would repair those paths 20 ps
past the budget. The top was rebuilt from synthesis on the databases of r25.
The layout changed from placement on, and the global route stage ended at
setup -29.30 ps (SS) and hold -35.59 ps (FF), with one branch of the tree
100 ps later than the mean and SLVT at 20.5% of cells. The final stage
ended at setup -2.28 ps. Every input path already carries about six hold
buffers, so the tighter budget put about a thousand more hold buffers in at
the tree stage and moved the rest of the layout. The try was dropped, and
the constraints stand as they were.

Second try: the hold ECO alone (run r26)
----------------------------------------

The hold ECO (``flow/scripts/eco_hold.tcl``) now writes the constraints as
read, and then sets the minimum input delay of the ports in
``ECO_HOLD_PORT_MARGIN`` that much below the budget for the rest of the
session, so that the repair and both trims keep the extra margin. The top
sets it to ``in_* clk_core 20``: the 17.4 ps measured above, rounded up.
The partition sets nothing, and its ECO gave the same figures as on r25.

Run r26 rebuilt the top in the tree of r25 at 8 threads. Up to the ECO
every stage gave r25's figures (global route: 94,380 cells, 4,600 hold
buffers; the electrical ECO resized the same buffer).

==========================  ===================  ===================
figure                      r25                  r26
==========================  ===================  ===================
ports with the margin       none                 322
cells added by the ECO      172                  426
hold buffers, final         4,772                5,026
flow's final setup, SS      +16.49 ps            +16.49 ps
flow's final hold, FF       +7.01 ps             +7.01 ps
router violations           0                    0
SLVT share                  9.7%                 9.6%
==========================  ===================  ===================

``make flat-timing`` on the layouts of r26 (the partition of r25, which r26
reproduced), two sessions at a time of 4 threads::

    mode   corner  setup WNS    setup TNS   hold WNS     hold TNS  failing  unconstrained  unclocked   time    GB result
    func   SS          16.67         0.00      21.12         0.00        0              0          0    454   7.3 pass
    func   FF         194.30         0.00       7.02         0.00        0              0          0    461   7.3 pass
    shift  SS         393.71         0.00      21.12         0.00        0              0          0    381   7.2 pass
    shift  FF         552.64         0.00       7.02         0.00        0              0          0    384   7.2 pass
    flat timing: PASS

The worst hold in ``func`` at FF is now the top's smoother path that bounds
the top's own sign-off, and no input register is among the failing
endpoints. The whole sign-off of this layout came with the release run r27.

The extra delay costs setup on the same paths. On r25 every input register
had at least 51.7 ps of setup slack at sign-off (SS); on the same layout in
r27 the worst has 16.9 ps at SS on sign-off's extraction (correlation
record, "The run r27"), close to the top's worst endpoint (+16.67 ps at
sign-off). The hold ECO takes no setup slack below its own margin of 1 ps,
so a later change to the input stage's placement must watch these paths.
