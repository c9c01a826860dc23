r14: both levels rebuilt with the weighted moving average
=========================================================

The moving average became a weighted mean (specification, Lane), and the
partition gained four neighbor ports of two bits (``nb_prev_weight_i`` and
``_o``, ``nb_next_weight_i`` and ``_o``). This run rebuilt both levels from
synthesis with the new RTL and the flow of commit 6685d8a (partition) and
99d01f4 (top, with the port register ECO judging both scenes), at 4 threads
for the partition and 8 for the top, and made a whole sign-off run of each.

First try: the outline followed the synthesis
-----------------------------------------------

The first partition run (commit d4b84e1) stopped in the hold ECO, whose
extraction refused the layout::

    [WARNING DRT-9910] 219 violations are left after 4 rounds; this layout does not close.
      22 at ( 86.40 125.42 ) - ( 86.51 126.60 ): pins or wires hemmed in by obstructions or supply wires
    [ERROR RCX-0577] 61 faults of the layout; no parasitics are kept.

All 219 violations (62 shorts, 79 spacing, 49 end-of-line keep-out) lay on
M4 at x = 86.4 um, along the SRAM's west edge, where its pins face the
logic. The floorplan derives the core from the synthesized cell area at
63%. The new RTL synthesized to 8,344 um2 after the scan swap, against
8,365 um2 at the RTL freeze, so the core came out 93.69 um wide instead of
93.80 um, and the SRAM, flush with the east edge, moved 0.108 um west
(x = 86.410 against 86.518 um in r11). At that position its M4 pins no
longer lined up with the M5 supply straps' pitch, and the router could not
reach them.

The outline was frozen with the RTL, and the top's die plan rests on it. The
floorplan script now takes the frozen core (``OUTLINE_CORE = 93.798
146.34``) and fails if the derivation asks for more than it holds. The
derived core is printed beside it::

    outline: derived core 93.69 x 146.34 um, frozen core 93.80 x 146.34 um
    outline: cells 8344.3 um2, macros 280.9 um2, core 93.80 x 146.34 um (13726.4 um2, 62.8% used, aspect 1.56)

Partition
---------

With the frozen outline the partition routed without violations, and the
hold ECO added 20 cells. Flow figures, final stage (SS setup, FF hold):

=========================  ===========  ===========
figure                     r11          r14
=========================  ===========  ===========
setup WNS                  +2.19 ps     +2.09 ps
hold WNS (FF)              +2.10 ps     +2.92 ps
cells (logic, tree, hold)  52,357       53,094
design area                9,196 um2    9,058 um2
SLVT share                 9.5%         7.9%
router violations          0            0
=========================  ===========  ===========

The whole sign-off run (``signoff run signoff/cpr_partition.toml -j 6
--record``, in a work tree of commit 99d01f4) ended::

    SIGNOFF PASS cpr_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=47272 die_area_um2=14250 cell_area_um2=8721.9 power_mw=48.318
             setup_slack_ns=0.004527 hold_slack_ns=0.002282 timed_endpoints=53402

Setup is +4.5 ps (r11: +0.056 ps), hold +2.3 ps (r11: +4.0 ps), the drop
0.22%, the power 48.3 mW. The lock check was not applicable because the work
tree had no copy of the locked limits beside it; ``signoff lock`` passes on
the same commit in the repository. Mutants stand at 96.7% (80% of the control
mutants), as in r11, with the same clock gate survivors.

Top
---

The die plan follows from the partition's pins. Each partition now has 68
``nb_next_`` pins instead of 64, so the U-turns of the links within a row take
3.73 um of the middle channel instead of 3.51 um, and the channel rounds up
to 29 rows (7.83 um) instead of 28 (7.56 um)::

    die plan: middle channel 7.83 um (1350 channel registers, 492.1 um2, in 7 rows; 68 neighbour wires each side on M4 M6 in 3.73 um; halos 2.00 um)
    die plan: partition 95.958 x 148.500 um, die 613.980 x 306.990 um, west strip 68.57 um wide, keep-out 153.495 x 102.330 um

The die grows from 188,155 to 188,486 um2, above the outline goal of the
RTL freeze; ``signoff/pending`` lists it. The feed points of the drop check
are unchanged (``make power-sources`` compares equal).

The port register ECO found every port register within 4.8 ps of the mean
at both scenes and took nothing out::

    port_skew before clk_core slow: mean 494.00 ps over 17644 registers, 849 port registers from -12.62 to +4.17 ps, 0 beyond 34.48 ps
    port_skew before clk_core fast: mean 321.72 ps over 17644 registers, 849 port registers from -7.17 to +4.77 ps, 0 beyond 34.48 ps

=========================  ===========  ===========
figure                     r13          r14
=========================  ===========  ===========
setup WNS                  +3.90 ps     +30.79 ps
hold WNS (FF)              +6.10 ps     +6.72 ps
top cells                  96,362       101,076
design area (with blocks)  128,928 um2  128,993 um2
SLVT share                 9.5%         20.9%
router violations          0            0
=========================  ===========  ===========

The top's SLVT share rose from 9.5% to 20.9%, within the 35% cap: timing
repair at this placement chose SLVT where r11's had sized up. It was not
traced further.

The whole sign-off run of the top (``signoff run signoff/cpr_top.toml -j 8
--record``, in the same work tree, with the locked limits beside it) ended::

    PASS  drc          3 of 3 items passed, 8876 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: the die grows ...]
    SIGNOFF OPEN cpr_top (not signed off): 28 passed; open: goals

Every check but the outline goal passed: setup +36.2 ps, hold +6.7 ps, the
drop 1.30% (VDD) and 1.65% (VSS) against 2%, 474.2 mW, and the port registers
within 13.1, 10.0 and 8.5 ps of the mean clock arrival at SS, TT and FF
(34.5 ps allowed). The top is not signed off while the outline goal stands
missed.

Not checked in this run
-----------------------

- The bench's tally of the weights joined after this run, so its bench,
  mutant and coverage checks used the bench before it.
- Flat timing across the hierarchy on r14's layouts: see the flat timing
  record.
- The flow of commit 0a49043 (sign-off's extraction in the routed stages,
  fitted values, stage margins) was not used here; run r15 built both levels
  with it and had no sign-off run.
