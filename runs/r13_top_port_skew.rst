r13: the top's port registers brought back within the clocks bound
==================================================================

Sign-off line
-------------

The whole sign-off run on r11's top (``signoff run signoff/cpr_top.toml
--record``) failed the clocks check, every other check that had ended by
then passing::

    FAIL  clocks       13 of 16 items passed
      fail port_skew/func/SS/clk_core: 0.041762 ns (at most 0.034483),
           u_output.out_x_i[43]$_SDFF_PP0_/CLK at 0.5672, mean 0.5255; 256 of 849 port registers over
      fail port_skew/func/TT/clk_core: 0.041993 ns, 278 of 849 over
      fail port_skew/func/FF/clk_core: 0.042008 ns, 276 of 849 over

The port budgets count from the mean clock arrival at the top's registers,
and every register on a port path must be clocked within 5% of the period
(34.5 ps) of that mean.

Diagnosis
---------

Every late port register belongs to the output stage (``u_output``), the
1,061 registers below the keep-out at the die's east edge, which the tree
clocked 22 to 42 ps after the mean at SS. The path from the root to
``out_x_i[43]`` runs through 17 tree buffers; near the output stage three
of them stand within 4 um of each other, each feeding the next alone
(``clkbuf_11_6_0`` at x = 604 um, ``clkbuf_12_6_0`` at 607 um,
``clkbuf_13_13_0`` at 608 um), 17 to 18 ps each: the tree builder's level
balancing, not repeaters on a long wire. The tree had met its own skew
target over all registers; the port registers' bound is narrower than the
spread of the whole tree, and nothing in the flow held the port registers to
it. r09's tree had met it.

Two trials on r11's routed database were made and discarded:

- All 45 buffers whose registers all lie in the output stage sized up to
  BUFx16f or BUFx24, timed with the routed wires' extraction unchanged: the
  output stage's latest register moved from +44.4 to +54.8 and +79.6 ps of
  the mean, as the larger inputs slowed the buffers above.
- Buffers taken out wherever their driver fed them alone, repeaters on long
  wires included: after routing, the latest port register stood at +43.95 ps,
  since the longer unbuffered wires gave back what the buffers had cost.

Fix
---

A stage before the hold ECO (``flow/cpr_top/port_skew.tcl``, settings in the
Makefile's ``PORT_SKEW_SETTINGS``) times the routed tree with its own
extraction, finds the port registers by tracing the logic from every port to
the first register, and takes out a tree buffer only where its driver feeds
it alone and stands within 10 um of it, some port register below it is later
than the bound less 5 ps, and no port register below it would come earlier
than the bound less 5 ps on the other side. The joined nets are routed again,
and the hold ECO follows as before.

On r11's routed database the stage took out ``clkbuf_12_6_0_clk_core``
(16.6 ps) and measured, after routing and extraction::

    port_skew before clk_core: mean 524.69 ps over 17644 registers, 849 port registers
              from -10.71 to +43.40 ps, 343 beyond 34.48 ps
    port_skew after clk_core: mean 524.24 ps over 17644 registers, 849 port registers
              from -10.25 to +28.70 ps, 0 beyond 34.48 ps

Results
-------

Top, built from commit 659327a (8 threads; the stages up to routing repeat
r11 exactly, 4_cts at +0.88 ps setup and +5.17 ps hold as before):

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - flow, slow setup and fast hold WNS, final
     - +3.90, +6.10 ps
     - +3.90, +6.10 ps
   * - cells (logic, clock tree, hold buffers)
     - 96,365, 753, 5,462
     - 96,362, 752, 5,460
   * - router violations
     - 0
     - 0
   * - sign-off port skew, clk_core, SS / TT / FF (bound 34.5 ps)
     - 41.8 / 42.0 / 42.0 ps, 256 to 278 of 849 over
     - 26.8 / 30.8 / 33.0 ps, none over
   * - sign-off setup WNS (func, SS), hold WNS (FF)
     - +10.4 ps, +6.2 ps
     - +10.4 ps, +6.2 ps
   * - sign-off drop, VDD and VSS (bound 2%)
     - 1.33%, 1.68%
     - 1.33%, 1.68%
   * - sign-off power (workload, TT)
     - 478.9 mW
     - 478.9 mW

Sign-off on r13's layout ran as ``signoff run signoff/cpr_top.toml --only
size,structure,placement,grid,routing,lvs,equiv,crossings,macros,parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,gatesim,power,ir,levels``,
and all 21 checks passed (SIGNOFF PARTIAL, as --only makes it)::

    PASS  clocks       16 of 16 items passed
      port_skew/func/FF/clk_core: 0.033015 ns (at most 0.034483),
          u_output.out_x_i[43]$_SDFF_PP0_/CLK at 0.3749, mean 0.3419; 0 of 849 port registers over

Not run on r13's layout: drc, which took 8,770 s of r11's whole run and
passed there (385 of the die's 1,922 windows), and the checks of the RTL and
the bench (lock, design, bench, coverage, mutants, rtl), which passed in
r11's whole run on the same RTL. No whole run of r13 has been made, so the
top is not signed off.

The stage judges the slow corner alone. At FF the output stage stands 33.0 ps
after the mean, 1.5 ps inside the bound, where the stage had left 5.8 ps at
SS; the margin of the stage does not carry over to the fast corner in full.
