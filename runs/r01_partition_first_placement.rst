r01: first synthesis and placement of the partition
====================================================

The partition RTL, still in progress, was synthesized and placed on the
designed floorplan to size the outline and to find the long paths early.

Synthesis gave 49,861 cells and 12,969 registers (7,801 um2 with the SRAM).
After the scan swap the cells took 8,471 um2 and the macro 281 um2, so the
core came to 93.64 x 146.07 um at 64.0% utilization. The plan had expected
about 36,000 instances and 8,300 um2; the difference is the delay lines that
the exact latency budget needs (about 2,950 flip-flops a lane: the scaled
sample for 61 cycles, the initial phase for 60, the first iteration's result
for 17) and five CORDIC pipelines of about 500 flip-flops each per lane.
``LANES = 3`` would have given about 70,000 cells, so ``LANES = 2`` is the
setting nearest the planned 36,000 and stays.

Placement at SS with ideal clocks::

    wns max -123.95
    tns max -4598

The failing endpoints were the moving average's reciprocal product (57
endpoints, worst -124 ps), the first EM iteration (28) and the interpolator
(12). The RTL was then restructured: the interpolator's 24 x 8 product is
spread over both of its cycles, with the add moved into the first rotator's
first stage; the complex product and the moving average's product were split;
the static partition index was registered before its fan-out.

Also seen: ``rst_core_n`` reached registers through logic before any
register, against the rule that every partition port is registered at the pin
(the reset path missed by 94 ps). The reset is now registered at the pin.

Not checked in this run: clock tree, routing, hold.
