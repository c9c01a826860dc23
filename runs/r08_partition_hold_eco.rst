r08: the partition's hold margin on every path, and the hold ECO
================================================================

Built from commit 5ac4f05 with the hold margin of the back end kept on every
path, port paths included, and ``HOLD_SLACK_MARGIN`` raised from 5 to 10 ps.

Flow figures before the ECO (ps, the router's extraction)::

    4_cts    slow setup  2.03   fast hold  0.28
    5_1_grt  slow setup -8.66   fast hold -1.29  (46 endpoints: hold repair
             to the margin was taken back, it cost setup that could not be won back)
    6_final  slow setup  1.97   slow hold 26.30   fast hold 0.78

Sign-off's slack check on this database failed on hold at FF::

    fail hold/func/FF: -0.000605 ns (at least 0), nb_prev_res_i[24] to nb_prev_res_q[24]$_DFF_P_/D;
      12 of 26352 endpoints miss, by 0.003042 ns in all

All 12 are input port paths (``nb_prev_res_i``, ``bc_slope_a``, ``smp_i``)
with three or four hold buffers already. Their window is narrow: 12 to 25 ps
of setup slack at SS against 1 ps of hold slack at FF, so one more hold
buffer (11.5 ps at FF, about 25 ps at SS) breaks setup, and the repair takes
it back. The capture registers sit 33 ps after the mean clock arrival that
the port budgets refer to, at the edge of the partition, which spends most
of the window. The router's extraction read fast-corner hold 1 to 1.4 ps
better than sign-off's on these paths.

Fix: a hold ECO stage on the routed database (``flow/scripts/eco_hold.tcl``,
``make eco-partition``). It extracts, repairs hold with the hold cells to
``ECO_HOLD_MARGIN`` (3 ps) without loss of setup, and then, for endpoints
still short of the margin, swaps the data cells to other sizes and flavours
of the same function, adding one hold buffer where swaps alone cannot reach
it (``eco_trim.tcl``). New and resized cells are placed among the others,
which stay locked, and only their nets are routed again. After routing, the
endpoints out of either margin get other flavours, which keep the footprint
and need no new wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - flow, slow setup WNS
     - +1.97 ps
     - +2.17 ps
   * - flow, fast hold WNS
     - +0.78 ps
     - +2.89 ps
   * - sign-off, setup WNS (all modes and corners)
     - +4.22 ps
     - +4.22 ps
   * - sign-off, hold WNS
     - -0.605 ps (12 endpoints)
     - +1.08 ps
   * - hold buffers
     - 2,277
     - 2,307
   * - router violations
     - 0
     - 0
   * - cell area, utilization
     - 9,110 um2, 66%
     - 9,134 um2, 67%

The first routing of the ECO's nets moved the worst setup to -1.47 ps, which
the flavour pass after routing brought back to +2.17 ps. Four endpoints stay
just below the 3 ps hold margin (2.89 to 2.95 ps) with 9 to 10 ps of setup:
no flavour gains there. A first version of the ECO timed the database on
estimates, because the extraction reaches the timer only through a SPEF; it
now writes the SPEF and reads it for each corner.
