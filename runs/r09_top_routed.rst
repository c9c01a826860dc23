r09: the top through clock tree, routing, hold ECO and GDS
==========================================================

Built with ``make final-top`` on the routed views of r08's partition, from
the tree of commit c980a2d: placement as in r06, then the top's back end.

Clock tree
----------

Port registers more than 20 um from their pins were moved to them first. The
tree builder takes each partition's inner tree from its timing view (the
minimum and maximum clock tree paths of its ``clk_core`` pin) and balances
the partitions' registers against the top's own. ``balance.tcl`` reports
both after each stage::

    6_final slow clk_core: 17644 top registers at 477.0 to 506.2 ps, 488.0 on average
    6_final slow u_part_x0/clk_core: pin 257.5 ps, inside 217.5 to 255.0,
            registers 474.9 to 512.4, midway +5.7 ps from the top's mean
    6_final fast u_part_y1/clk_core: pin 171.9 ps, inside 129.0 to 158.9,
            registers 300.9 to 330.8, midway +5.9 ps from the top's mean

Every partition's registers lie within 10 ps of the top's mean arrival at
both corners, at every stage from the tree on.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells
   * - placement (ideal clocks)
     - 0.00 ps
     - n/a
     -
   * - clock tree
     - +5.24 ps
     - +5.09 ps
     -
   * - global route
     - +6.95 ps
     - +6.58 ps
     - 94,649 logic, 746 clock tree, 3,696 hold buffers
   * - final, after the hold ECO
     - +10.76 ps
     - +6.93 ps
     - 94,703 logic, 746 clock tree, 3,750 hold buffers, SLVT 10.2%

Global routing ended with 387 tracks over the adjusted capacity on 364 gcell
edges, all of which still had free tracks; the tightest area is in the
channel between the partition rows, at (364.8, 149.3) um, 109% of what
detailed routing fills. Detailed routing ended with no violation. The ECO
found no endpoint below its margins after routing.

Sign-off
--------

A first whole run of ``signoff run signoff/cpr_top.toml`` on this layout was
killed by the kernel for want of memory, while two other sign-off runs shared
the machine, and left no verdict. The second run passed lock, design, size,
structure (once the two kinds of unread AHB-Lite input were listed, with
their reasons), placement, bench, coverage, grid, equiv, crossings, macros,
parasitics, electrical, slack, corners, gatesim, mutants, power, rtl,
routing, lvs, exceptions, constrained, clocks and sdc. It failed the static
drop::

    fail drop/VDD: 5.0016 % (at most 2), 35 mV at u_part_x2 (216.948, 75.33)
    fail drop/VSS: 4.4273 % (at most 2), 31 mV at u_part_y3 (315.108, 75.33)

Its DRC step was stopped unfinished once the mesh had to change (r10).

Each partition draws 48.5 mW, twice the 25 mW that the mesh was planned for.
The check's current file shows where the drop lies: a partition's current
enters the top's grid through the vias between the top's M6 straps and the
partition's M5 pins, and the check feeds each pin's share near the pin's
middle, so that the two-cut via nearest the middle of a pin carries up to
3.3 mA (about 20 mV). Fed at every M7 strap instead of at the bumps, the same
layout still dropped 21.3 mV; fed at every M9 strap, 27.5 mV. The mesh above
M7 and the spreading from the bumps take the remaining 13.7 mV (2.0%).
