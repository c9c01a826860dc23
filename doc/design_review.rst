Design review
=============

The plan was reviewed against the requirements before design work, and a
second time later. The change of the moving average to a weighted mean was
reviewed on its own (rows T1 to T7). That review recomputed the arithmetic
bounds of the filter, the cut of the window at each partition index and lane,
the latency, the timing of the neighbor exchange and the agreement of the
specification with the interface manual, and found them sound. Each finding
below holds its failing case, its severity, the change made (or the reason for
none), and the test or run that covers it. Bench runs are named by their
``+test`` plusarg.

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
       takes after the request while ``clk_core`` runs at least 1.25 times
       as fast as ``clk_fabric`` (design specification, section "Clocks,
       resets and modes").
     - ``fabric_commit`` (each superframe checked against both sets; a reset
       54 and 55 fabric cycles after the commit brackets the load)
   * - T1
     - 64-QAM, 22 dB, ``P = 199``, ``linewidth * Ts = 1e-5`` with ``PN_VAR``
       saturated at 65535, superframes of 174 cycles that each end with 197
       symbols held at ``mu_end``: the final RMS phase error is 0.0504 to
       0.0527 rad over three seeds, above the model self-test's 0.05 rad, and
       the EVM 9.13 to 9.26%, above 1.15 times the 7.94% of the noise alone.
       The unweighted mean misses the phase bound as well (0.0542 rad on seed
       1).
     - high
     - None in the algorithm. The case lies outside the phase noise that
       ``PN_VAR`` can describe. It tracks without slips, and its RMS error and
       SER stay below those of the interpolated phase (0.0671 rad, 6.80e-2 on
       seed 1). The case is in the model self-test and stays there as a listed
       miss.
     - model self-test, sparse fast-drift case, seeds 1 to 3 (testbench
       manual, section "Model self-test")
   * - T2
     - The prior keeps part of any error of the interpolated phase. The
       moving average recovers about ``e*cnt/(cnt + 2)`` of an error ``e`` in
       ``mu0``, so 2/7 of it stays at ``cnt = 5``, 40% at ``cnt = 3`` and all
       of it at ``cnt = 0``. In the sparse fast-drift case of T1 the SER is
       above that of the unweighted mean on every seed (5.00e-2 against
       4.60e-2 on seed 1), although the RMS error is lower.
     - medium
     - None to the algorithm, since a prior weight from the noise and
       phase-noise variances would need a new configuration field. The
       specification's Moving average text states the trade-off and the range
       in which the fixed prior was checked, and the testbench manual lists it
       as a known weakness.
     - model self-test, sparse fast-drift case, against the model of the
       unweighted mean
   * - T3
     - The weight of 1 falls on all but the 16 innermost points of 64-QAM and
       on 196 of the 256 points of 256-QAM only while ``NOISE_VAR`` is at most
       1638 and 479. A larger one lowers ``SOFT_GAIN``, the soft decision
       pulls ``x_hat`` toward the midpoints between levels, and the set of
       points changes.
     - low
     - The sentence in the specification's EM iteration text is qualified by
       those limits.
     - None needed. The sentence sets no rule, and the weight itself is
       compared bit-exact in every bench run.
   * - T4
     - The Floorplan text counted 128 neighbor wires across the channel
       between the rows, where the exchange with its weight bits takes 272.
     - low
     - The count is corrected in the Floorplan text.
     - the top's next flow run
   * - T5
     - The partition's pin plan (``PINS_SOUTH``) did not list the weight ports
       ``nb_prev_weight_*`` and ``nb_next_weight_*``, so the pin plan check
       stops on a port on no edge, and the weight pins would not pair with
       those of the neighbor.
     - medium
     - The weight ports are added to the exchange groups of the partition's
       pin plan.
     - the flow's pin plan check in the partition's next flow run; the
       exchange in every bench run
   * - T6
     - The partition constraints gave input and output delays to the
       ``nb_*_res_*`` ports alone, so the weight ports were unconstrained and
       their one-cycle exchange untimed.
     - medium
     - The partition constraints cover the weight ports with the same budgets
       as the residual ports.
     - the flow's check for unconstrained endpoints in the partition's next
       flow run
   * - T7
     - ``RECIP3`` to ``RECIP5`` of the unweighted mean stayed in the package
       unused.
     - low
     - Removed.
     - every bench run and the model self-test, which build without them
