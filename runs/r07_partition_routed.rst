r07: the partition routed with the corrected lists, and its sign-off run
========================================================================

Built from commit 5ac4f05 with ``make final-partition views-partition
place-top``: the partition from synthesis through detailed routing and its
routed views, then the top placed on them. The partition's outline comes to
95.958 x 148.5 um and the die to 613.44 x 306.72 um.

Flow figures, partition (ps)::

    3_place  setup WNS -38.95, TNS -73.01 (ideal clocks)
    4_cts    slow setup  2.03   slow hold 16.51   fast hold 0.28
    6_final  slow setup -0.76   slow hold 19.47   fast hold -1.89
    6_final  cells: 52175 logic, 554 clock tree, 2266 hold buffers,
             SLVT 3384 (6.5%, cap 35%), 66% utilization
    router violations: 0

The placed figure misses the 35 ps of the first pass by 3.95 ps on one path:
``smp_i[19]`` to its input register, which placement left far from its pin.
The clock-tree stage moves every port register that lies more than 20 um from
its pin to the pin (151 registers, the farthest by 168.5 um), after which the
partition meets setup (+2.03 ps). Moving them already at placement was tried
and made the placed figure worse (-62.28 ps) until the next repair, so the
move stays with the tree.

The top, placed on these views, met setup at SS with ideal clocks (WNS 0,
TNS 0).

Sign-off (``signoff run signoff/cpr_partition.toml``) on this partition: lock,
placement, grid, macros, size, design, structure, crossings, equiv,
electrical, parasitics, corners and lvs passed; slack failed on hold at FF::

    fail hold/func/FF: -0.0022 ns (at least 0), scan_in[1] to smp_q_q[15]$_DFF_P_/SI;
      5 of 26352 endpoints miss, by 0.002848 ns in all
    fail hold/shift/FF: -0.002205 ns ...

The hold repair had kept its margin on inner paths only and met port paths at
0, and routing took 2.2 ps from them. The margin now applies to every path
(r08).
