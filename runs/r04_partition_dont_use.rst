r04 and r05: the dont-use list reaches the layout
==================================================

The equivalence check of the placed partition listed 18,231 instances of
cells that the generated dont-use list bars (8,396 ``INVxp33``, 4,027
``XOR2xp5`` and ``XNOR2xp5``, 641 ``INVxp67`` and others). The list was
passed to the layout stages as a variable of many lines, and the flow's
recipe kept only the first, so repair could use every cell of the kit. The
Makefile now passes each list as one line of names.

With the list in force (r04) the placed partition missed by 39 ps::

    Startpoint: lane[1].u_lane.u_second_iteration.u_vectoring.z_q[10][3]
    Endpoint: nb_next_res_o[19] (output port clocked by clk_core)
      148.23  QN (SDFHx1_ASAP7_75t_R), slew 151.50
      ...
     -39.44   slack (VIOLATED)

The residual register drives the internal moving average and the neighbor
output, and as a scan register it could not be sized: the list bars every
``SDFH*`` cell so that synthesis never maps to one, and the same list barred
repair from sizing the registers that the floorplan had swapped in. The
layout's list now leaves the scan registers out (r05):

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (no list)
     - r04 (list)
     - r05 (list, scan registers sizable)
   * - setup WNS at SS (ps)
     - -3.44
     - -39.44
     - -26.08
   * - setup TNS (ps)
     - -3.44
     - -114.58
     - -263.69
   * - placed utilization (project's check)
     - 63.4%
     -
     - 65.27%

The worst path of r05 is the moving average's product of the five-symbol sum
and its reciprocal, in one cycle. r05 is within the 35 ps allowed before the
clock tree. Its utilization broke the project's check (64% plus one point),
because repair added about 2% to the synthesized area; the outline is now
sized at 63% of the synthesized area so that the placed partition sits at
the 64% target.
