r40: the top at the frozen outline
==================================

A trial of the top with a middle channel of 28 rows (7.56 um), the channel
of the outline frozen with the RTL, in place of the 29 rows (7.83 um) that
rounding up the channel's sum gave since the weighted moving average (run
r14). The channel's sum is 28.2 rows: 2.00 um of halos, seven register rows
and 3.73 um for the 68 turning neighbor wires on each side. The trial ran
from a worktree of 61b5e3d, where the floorplan hook held 28 rows by a trial
setting that was not committed. It used the routed partition of the CI build
of 61b5e3d, whose flow is that of release 1.4, and ran the top's flow from
synthesis to the final stage at 8 threads::

    make final-top PARTITION_VIEWS=<CI build>/cpr_partition PNR_THREADS=8

The same CI build, ``.ci/run`` on a clean clone of 61b5e3d with an empty
``HOME``, passed alone on the machine in 1,021 s. Its top, at 29 rows, is the
reference below.

Result
------

The channel routes, and the flow's final stage meets timing with more
margin than at 29 rows:

.. list-table::
   :header-rows: 1

   * - Figure
     - 29 rows (CI build, 61b5e3d)
     - 28 rows (r40)
   * - die
     - 613.98 x 306.99 um
     - 613.44 x 306.72 um
   * - global route, gcell overflow (total)
     - 589
     - 596
   * - global route, tightest area
     - 106% at (358.0, 149.3) um
     - 111% at (197.2, 147.1) um
   * - tree buffers
     - 611
     - 842
   * - router violations
     - 0
     - 0
   * - final stage, setup at SS
     - +7.19 ps
     - +15.68 ps
   * - final stage, hold at FF
     - +4.99 ps
     - +8.25 ps

The first run of the trial stopped in the port register ECO::

    port_skew before clk_core slow: mean 475.57 ps over 17644 registers, 849 port registers from -6.87 to +36.62 ps, 110 beyond 34.48 ps
    port_skew before clk_core fast: mean 304.31 ps over 17644 registers, 849 port registers from -6.95 to +41.68 ps, 215 beyond 34.48 ps
    port_skew: 0 tree buffers taken out:
    Error: port_skew.tcl, 277 port_skew: 325 port register offsets beyond 34.48 ps after the stage

The new floorplan gave a different tree, whose branch to the output stage
runs east with buffers more than 15 um apart, so no buffer could come out.
The stage now swaps tree buffers above the late port registers to their
SLVT twin where taking buffers out is not enough. The second run of the
ECO swapped 27 buffers (18 leaves and 9 buffers of the branch) and passed::

    port_skew after clk_core slow: mean 473.77 ps over 17644 registers, 849 port registers from -13.60 to +0.97 ps, 0 beyond 34.48 ps
    port_skew after clk_core fast: mean 303.72 ps over 17644 registers, 849 port registers from -6.36 to +29.05 ps, 0 beyond 34.48 ps

The global route's worst setup slack of -34.51 ps at SS, against -3.09 ps
at 29 rows, was read on a scan input: the path from
``u_output.out_y_phase[5]`` to ``u_smoother_y.u_t2d4.high_q[0]/SI``, which
the flow's constraints time in ``func`` because they leave ``scan_en``
free. On the routed database the worst ``clk_core`` endpoint was that scan
input, with the first data endpoint at +16.2 ps. These figures come from a
plain timing session at SS on the routed trial's extraction, run outside
the flow.

Commit 80fcfc5 rounds the channel's sum to the nearest row and adds the
swap to the ECO stage. Run r41 judges it.

Not run
-------

No sign-off run was made on the trial. Its figures are the flow's own.
