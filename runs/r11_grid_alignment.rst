r11: the top's grid centred on the partitions' feed points, wider partition straps
===================================================================================

The top's static drop was 2.56% on VDD and 3.75% on VSS in r10, against its
2% share, with the worst points at the partitions. This run changes the
power grid of both levels after a diagnosis on r10's layout.

Diagnosis
---------

The drop check feeds a hardened block's current at the middle of each of its
supply pin shapes: for a partition, 17 M5 straps a supply, 0.12 um wide and
148 um long, each taking about 4 mA at its midpoint (y = 75.33 um in the
south row, 231.39 um in the north row). The current files of the check's own
script, run by hand on r10's layout with r10's powers and feed points, show
where the drop goes:

- From the feed point along the 0.12 um strap to the nearest via onto the
  top's M6: 0.45 um for VDD in the south row (about 1.7 ohm, 8 mV of the
  17.8 mV there) and 1.35 um for VSS, whose M6 strap lay 0.86 um further
  away. The M6 straps sat at a 5.4 um pitch from the core's edge, whatever
  the partitions' position.
- Along that one M6 strap to the M7 straps, 10 um apart, whose M6 to M7 via
  arrays carried up to 8.6 mA each, the largest currents in the grid.

Trials
------

Each trial rebuilt the top's grid with the flow's own ``pdn.tcl`` on r10's
routed database and ran the check's script by hand with r10's instance powers
and feed points. The rebuilt r10 grid gave 17.8 mV (VDD) and 25.8 mV (VSS) at
the partitions, where sign-off had read 18.0 and 26.3 mV. A grid rebuilt on a
routed database loses some of its rail vias in the channels, where signal
wires already stand, so channel cells read up to 36.8 mV there; those
figures are an artefact of the method and were not used. The partitions' figures
(worst of the eight, in mV; the bound is 14 mV, 2% of 0.7 V):

=====================================================================  =====  =====
grid                                                                   VDD    VSS
=====================================================================  =====  =====
r10                                                                    17.8   25.8
M6 and M8 pairs centred on each partition row, M7 at 5 um              13.6   12.9
the same, and the partition's M5 straps 0.216 um wide                  8.9    10.7
the same, and the partition's M5 straps 0.312 um wide                  7.5    8.8
0.216 um partition straps with M7 back at 10 um                        11.8   13.8
=====================================================================  =====  =====

The partition's straps became 0.216 um wide, the kit's next width step, which
keeps the change to the partition's M5 routing small: its supply straps take
about 13% of the M5 tracks, against 10% before and 17% at 0.312 um.

Changes
-------

- Partition: ``PDN_STRAPS`` M5 straps 0.216 um wide (from 0.12), spacing and
  pitch as before.
- Top: ``PDN_ALIGN_LAYERS = M6 M8``. ``pdn.tcl`` gives each of these layers the
  pitch nearest its nominal one that fits a whole number of pitches between
  the two partition rows' middles (M6 5.381 um, M8 5.034 um) and an offset
  that centres a ground and power pair on each row's middle, so that a via of
  each supply lies within half a pair (0.432 um on M6) of every feed point.
  The flow's log states the pitch, offset and the north row's error (11 nm on
  M6, 6 nm on M8).
- Top: M7 straps at a 5 um pitch (from 10 um).

Results
-------

Partition, built from commit fa4ce10 with the changes above, which this record's commit adds (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - flow, slow setup WNS after the tree, at global route
     - +2.03, -8.66 ps
     - -9.18, -2.64 ps
   * - flow, slow setup and fast hold WNS before the hold ECO
     - +1.97, +0.78 ps
     - +1.60, -7.43 ps
   * - flow, slow setup and fast hold WNS, final
     - +2.17, +2.89 ps
     - +2.19, +2.10 ps
   * - cells (logic, clock tree, hold buffers)
     - 52,261 in all
     - 52,357, 541, 2,440
   * - router violations
     - 0
     - 0
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - sign-off setup WNS (func, SS), hold WNS (FF)
     - +4.22 ps, +1.08 ps
     - +0.056 ps (``smp_i[9]``, an input port), +4.02 ps
   * - sign-off drop, VDD and VSS (bound 1%)
     - 0.37%
     - 0.26%, 0.24%
   * - sign-off power (workload, TT)
     - 48.55 mW
     - 49.16 mW

Top, on r11's partition views (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - flow, slow setup and fast hold WNS before the hold ECO
     - not recorded
     - -3.07, -17.17 ps
   * - flow, slow setup and fast hold WNS, final
     - +9.08, +6.59 ps
     - +3.90, +6.10 ps
   * - global route, gcell edges over the adjusted capacity
     - 222
     - 372, none short
   * - router violations
     - 0
     - 0
   * - cells (logic, clock tree, hold buffers)
     - 94,817, 1,051, 4,680
     - 96,365, 753, 5,462
   * - sign-off drop, VDD (bound 2%)
     - 2.56%
     - 0.97% with r08's partition power, 1.33% with r11's
   * - sign-off drop, VSS (bound 2%)
     - 3.75%
     - 1.43% with r08's partition power, 1.68% with r11's

The drop figures above come from ``signoff run signoff/cpr_top.toml --only
ir`` on this layout, while the partition's sign-off report under
``build/signoff`` was still r08's (48.55 mW a partition). Its only failing
item was the pending row for the drop, which nothing failed under any more;
the row was removed.

The whole run that followed (``signoff run signoff/cpr_top.toml --record``,
with r11's partition run of 49.16 mW in place) read 1.33% on VDD (9.28 mV
at ``u_part_y3``) and 1.68% on VSS (11.8 mV at ``u_part_y0``): the
partitions are again the worst points, within the bound. That run ended in
SIGNOFF FAIL on the clocks check alone, 28 checks passing, DRC among them
after 8,770 s on 385 of the die's 1,922 windows; setup +10.4 ps (func, SS),
hold +6.2 ps (FF), 478.9 mW. Its figures are in ``runs/signoff.csv``. The
clocks miss and its fix are in r13.
