Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later. Each finding below holds its failing case, its severity, the
change made (or the reason for none), and the test or run that covers it. Bench
runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commit during superframe A with B following back to back switched the
       set at B's ``in_sof`` while A's last 140 cycles were still in the SRAM,
       the smoother and the EM stages, so A's tail was decided with B's set.
     - high
     - Two configuration banks in the core; a bank bit travels with every
       cycle through the pilot path, the records, the broadcast word and the
       lanes; the acknowledge comes ``L`` cycles after the switch.
     - ``commit_midtraffic``
   * - R2
     - Clock gates enabled only by writes or by activity stayed closed during
       reset, so synchronously reset registers kept old or unknown values; in
       ``shift`` a ``scan_en`` held by case analysis left gated registers
       untimed in the flow.
     - high
     - Every gate is open while its domain's reset is asserted. The flow's
       constraints leave ``scan_en`` free; only the sign-off modes set it.
     - four-state reset simulation; ``fabric_reset`` (every register read in
       the first cycle after the reset); sign-off hold in ``shift``
   * - R3
     - With a toggle handshake, a fabric reset after an odd number of commits
       made the core copy the defaults, and a core reset after an even number
       left it with no reload. An ``in_sof`` right after a core reset could not
       be served.
     - high
     - Level handshake with a committed set held on the fabric side; the core
       fetches it after its own reset. An ``in_sof`` in the first 32 cycles
       after a core reset is dropped, later ones are taken.
     - ``core_reset``, ``fabric_reset``
   * - R4
     - At ``LANES = 1`` the wait for the second pilot is 100 cycles, so ``L``
       passed 176, ``D_mem`` passed 128 words, and the moving average needed
       estimates from two partitions away.
     - high
     - ``LANES`` is 2 or 3; the RTL refuses 1 at elaboration.
     - elaboration with ``LANES = 1`` seen to fail; ``FIGURE latency_cycles``
       in every run
   * - R5
     - One-cycle superframes back to back gave one block record per cycle, far
       more than the queue held; two pilots can fall in consecutive cycles
       across a superframe boundary.
     - medium
     - A superframe must hold three pilots or is dropped and counted; one-bit
       verdicts in a 128-entry queue; the extractor and smoother take a pilot
       in any cycle; the record queue is sized from the rule.
     - ``short_frames``
   * - R6
     - Under full scan every flip-flop is an ``SDFHx1`` of 0.36 um2, so an
       average cell of 0.11 um2 was too small and the partition 20 to 35%
       too small.
     - medium
     - Area taken at 0.14 um2 a cell, to be replaced by the first synthesis.
     - first synthesis and placed utilization, in the runs record
   * - R7
     - A ``cells`` ceiling at twice the estimate lets a netlist near the
       machine's sign-off limit pass the size check.
     - medium
     - None: the ceiling is the specification's. ``LANES`` sets the size, and
       memory and CI time are judged on the measured count.
     - first synthesis count, in the runs record
   * - R8
     - The rotator type was left to the first synthesis, but the model and
       ``L`` must come before the RTL.
     - medium
     - CORDIC for every rotation and phase measurement, ten micro-rotations,
       fixed in the specification.
     - bit-exact comparison in every bench run
   * - S1
     - After a fabric reset, the acknowledge of an old commit completed a new
       commit that had never been loaded, so later superframes ran on the old
       set while the registers read the new one.
     - high
     - The core remembers a request that fell before its acknowledge,
       finishes that switch without acknowledging, and treats the next high
       request as a new commit; the fabric side waits for the acknowledge low
       before it raises a request.
     - ``fabric_commit``
   * - S2
     - The top's drop check carried no load for the eight partitions, only
       1.5 mW per SRAM.
     - medium
     - The top's drop analysis takes each partition's own power from the
       partition's sign-off run (the partition's SRAM included), which is
       the sign-off command's default for a hardened block, and is fed at the
       bumps. Measured, a partition takes 48.5 mW, twice the planning figure,
       and the first mesh dropped 5.0% at the top (run r09); the mesh was
       widened (run r10).
     - top sign-off ``ir`` check
   * - S3
     - Configuration was locked from a commit until the first superframe, so
       software could neither correct a set nor finish a commit with the
       stream idle, and the fetch after a core reset hung the same way.
     - high
     - With no superframe open the core switches at once and acknowledges
       ``L`` cycles later; the fetch after a core reset loads and
       acknowledges at once.
     - ``commit_midtraffic`` (idle commit), ``core_reset``
   * - S4
     - An AHB write addressed in the last cycle of a fabric reset was
       answered OKAY and lost.
     - high
     - An address-phase detector and the ERROR response registers have no
       reset; every transfer whose address phase or open data phase meets an
       edge with the reset asserted gets ERROR.
     - ``ahb``
   * - S5
     - A fabric reset just after a commit could make the core load a mixture
       of the old and new sets.
     - high
     - The request drops at once, but the committed set is held for two
       fabric cycles after the reset is seen, longer than the core's load
       takes after the request.
     - ``fabric_commit`` (each superframe checked against both sets; a reset
       54 and 55 fabric cycles after the commit brackets the load)
