r02: partition placement after the RTL fixes
=============================================

The same floorplan and flow as r01, on the committed partition RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - r01
     - r02
   * - setup WNS at SS, ideal clocks (ps)
     - -123.95
     - -3.44
   * - setup TNS (ps)
     - -4,598
     - -3.44
   * - cell area (um2)
     - 8,673
     - 8,582
   * - utilization
     - 63.4%
     - 63%

Placed setup at SS is within the 35 ps (5% of the period) that the first
pass allows before the clock tree. The remaining worst paths are CORDIC
micro-rotation steps, each one add with its sign select, which cannot be
split further inside the latency budget.

The run took 2 min 27 s on 8 threads (synthesis, floorplan and placement).
Not checked: clock tree, routing, hold, sign-off.
