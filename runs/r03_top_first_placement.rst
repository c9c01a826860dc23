r03: first placement of the top
================================

The top was synthesized with ``cpr_partition`` as a hardened block and placed
with the eight partitions on the designed floorplan: die 608.58 x 304.29 um
(twice as wide as tall), keep-out 152.145 x 101.43 um in the north-east,
partitions of 95.256 x 147.42 um in two rows of four, a 7.29 um channel
between the rows and 2 um channels between the columns.

The top's own logic synthesized to 82,094 cells and 17,643 registers, 2.6
times the planned 32,000 and 1.28 times the ``cells`` figure of the limits;
the two smoothers take about 30,000 cells each (the weight products, the
numerators and the radix-4 divider on 41-bit numerators), the extractors
3,500 each, the schedulers 3,100 each. The size check allows 1.5 times the
``cells`` figure, which this count meets.

Worst setup slack at SS after placement, by cause::

    from rst_core_n                    -1830 ps   1664 endpoints
    rst_fabric_n to the request sync   -1485 ps
    scan_en (flow mode)                -1160 ps   3786 endpoints
    crossings (set_max_delay 689.6)     -526 ps
    scan links between partitions       -586 ps     10 endpoints
    functional clk_core                 -286 ps   2965 endpoints
    into the partitions' cfg_ pins      -199 ps
    symbol outputs                       -82 ps

Diagnosis and fixes, in the RTL and constraints of commit bbacadc:

- ``rst_core_n`` had 275 ps of input budget and no register before 1,664
  loads across a 600 um die. The core reset is now registered at the pin and
  again next to each unit and partition, so the core acts on it two cycles
  late (the specification states this).
- ``rst_fabric_n`` reached the core's request synchronizer through an AND
  gate on the request. The request now leaves straight from its register.
- In the flow mode ``scan_en`` was timed against the functional period. The
  tester sets it a shift period ahead of the edge that uses it; the flow's
  constraints now say so, and both sign-off modes still hold it constant.
- The configuration words reached the partitions' pins with no register near
  them; a copy now sits next to each partition.
- The scan chains passed the partitions in index order, which put two long
  links across the die; they now pass them in a snake by location.

The crossing from the AHB slave's committed set to the core's banks and the
functional paths are left to the next placement (r04).
