r10: the top's power mesh widened for the measured partition power
===================================================================

The top's drop at the bumps was 5.0% in r09, against 2%. Two changes of
``PDN_STRAPS`` in the top's settings followed from the diagnosis there:

- M6 straps from 0.288 to 0.576 um wide (spacing 0.288 um, pitch 5.4 um), so
  that each via onto a partition's M5 pin has four cuts instead of two;
- M8 and M9 straps from 1.6 um at a 10 um pitch to more metal at a 5 um
  pitch.

The first try gave M8 and M9 2.0 um straps 0.5 um apart, the widest that
the kit allows, but its spacing table asks 1.0 um between straps of 1 um and
wider, and detailed routing reported 364 spacing violations on
M8 and M9. On that layout, the drop check's own script, run by hand with the
same instance powers and feed points, read 2.42% on VDD. The straps became
1.5 um with 1.0 um between them at the 5 um pitch, which routed with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r10
   * - slow setup WNS (flow, after the ECO)
     - +10.76 ps
     - +9.08 ps
   * - fast hold WNS (flow, after the ECO)
     - +6.93 ps
     - +6.59 ps
   * - global route, over the adjusted capacity (all with free tracks)
     - 387 tracks on 364 gcell edges
     - 233 tracks on 222 gcell edges
   * - router violations
     - 0
     - 0
   * - cells (logic, clock tree, hold buffers)
     - 94,703, 746, 3,750
     - 94,817, 1,051, 4,680
   * - sign-off drop, VDD and VSS
     - 5.00%, 4.43%
     - 2.56%, 3.75%

Sign-off
--------

A whole run of ``signoff run signoff/cpr_top.toml --record`` on this layout
passed lock, design, size, structure, placement, bench, coverage, grid,
equiv, crossings, macros, parasitics, electrical, slack, corners, gatesim,
mutants and power, and was then killed by the kernel for want of memory,
while a CI run's mutant proofs shared the machine; it left no verdict and no
record. Its slack reports give, over both modes::

    setup at SS   +21.6 ps        hold at FF   +6.6 ps
    setup at FF  +187.6 ps        hold at SS  +19.1 ps

The checks that the layout change could move were then run alone
(``--only routing,lvs,ir``)::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    FAIL  ir           0 of 2 items passed
          fail drop/VDD: 2.5646 % (at most 2), 18 mV at u_part_x2 (216.948, 75.33)
          fail drop/VSS: 3.7544 % (at most 2), 26.3 mV at u_part_y3 (315.108, 75.33)

The wider straps halved the drop on VDD and took a sixth off VSS, whose
worst point is again the middle of a partition's pins. The drop stays open,
with these figures, in ``signoff/pending``.

The remaining checks (rtl, exceptions, constrained, clocks, sdc) passed on
r09's layout and do not depend on the grid. The top's DRC has not run to
completion on either layout: it was stopped in r09 and not reached here.
