r06: top placement closed at 1.45 GHz
======================================

Seven placements of the top, each judged at placement with the flow's
report by path group, took the worst setup slack at SS from -939.8 ps to
+18.3 ps (TNS 0). The die is 609.12 x 304.56 um with a 7.56 um middle channel
and 2 um side channels; the top's own logic is 88,977 cells after placement
(83,578 synthesized), and 69% of the core is used, partitions included.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS (ps)
     - Worst group
   * - 1
     - committed RTL and constraints
     - -939.8 / -1,083,929
     - scan_en -940, crossings -527, functional -238, core reset -213
   * - 2
     - scan_en arrival, guides by data flow, south pins moved, port buffers
       on their pins
     - -2,771.5 / -1,365,858
     - port buffers took the supply net's pin and went to a corner
   * - 3
     - that fixed; crossing bound written from all registers (tried)
     - -294.4 / -387,367
     - the flow's written SDC dropped that bound, so it was reverted
   * - 4
     - clock-based crossing bounds; setup repair after the guides are
       released
     - +12.3 / 0
     - all met
   * - 5
     - port buffers built after the dont-use list is set
     - +18.3 / 0
     - all met
   * - 6
     - clean build with the partition's own placed views
     - +10.6 / 0
     - all met

Causes found:

- ``scan_en``: the timer swaps a ``-max`` input delay that lies below the
  ``-min`` (STA-3438), so it timed setup from the clock edge and hold from
  9.3 ns early. The flow mode now gives the ``-max`` alone.
- The crossing from the AHB slave's committed set to the core's banks spanned
  about 400 um; the AHB slave and the status crossing now sit in the west
  strip beside the configuration synchronizers, with the AHB and fabric pins
  on the south edge below them (crossings +404 ps).
- The smoother and extractor had 650 to 740 ps of logic in some stages
  (synthesis left them at -162 ps); global placement's repair cannot add
  cells inside the guides, so a setup repair runs once they are released
  (about 37,000 cells resized, 1,754 buffers).

Worst slack by group in run 5 (ps): functional +18.3, symbol outputs +43.5,
scan links +61.4, into partitions +97.4, core reset +128.4, symbol inputs
+161.6, from partitions +188.9, neighbor exchange +312.7, crossings +404.0,
AHB ports +578.4. Not judged: hold (one violation in the flow's report),
clock tree, routing. The margin of the smoother and extractor stages is thin
for the clock tree and routing to come.
