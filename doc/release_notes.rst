frogbit-cpr release notes
=========================

Release 1.5
-----------

Release 1.5 is the tag ``v1.5``. Its figures come from run r41, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 80fcfc5 with an empty
``build/``, and a second sign-off run of the top (``make signoff-top-run``)
once commit bdfe484 had taken the outline goal's row out of
``signoff/pending``. The commits between 80fcfc5 and the tag change records,
documents and ``signoff/pending``, and no input of the flow, the checks or
the sign-off configuration.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

The RTL and the partition's flow are those of 1.4, and the partition's
layout and figures are unchanged. The top's flow changed in two ways (commit
80fcfc5, trial r40):

- The middle channel's sum of halos, register rows and the neighbor links'
  band, 28.2 rows, goes to the nearest row instead of up. The channel is 28
  rows (7.56 um) and the die 613.44 x 306.72 um, the outline of the RTL
  freeze, where 1.0 to 1.4 had 29 rows and 188,486 um2. The links take the
  missing M4 and M6 tracks over the halos.
- The port register ECO also puts tree buffers above late port registers on
  their SLVT twin, which needs no new routing, where taking buffers out is
  not enough. The new floorplan's tree had no buffer near enough to take
  out, and 27 swaps brought the output stage's registers from up to
  41.68 ps to within 29.05 ps of the mean clock arrival.

The interface manual, the specification, the integration notes and the
design review now state the clocks' range: in ``func`` neither clock runs
above its rated frequency, and ``clk_core`` runs at least 1.25 times as
fast as ``clk_fabric``. Outside that range a fabric reset just after a
commit can leave the core on the defaults, and the counters can be copied
less often than every 16 fabric cycles. They also state when ``BUSY``
rises, when the counters count, when a commit loads, which input cycles
after a core reset are ignored, and from which edge a core reset zeroes the
outputs.

Sign-off state
~~~~~~~~~~~~~~

Run r41 made a whole run of the sign-off command at each level:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them. Setup +2.05 ps at SS, hold +3.87 ps at FF, static drop 0.26%
  against its 1%, 48.86 mW at TT on the workload (estimate).
- ``cpr_top``: **SIGNOFF PASS**, 29 checks passed, the lock check and the
  goal ``die_area_um2`` among them (188,154 um2 against at most 188,155).
  Setup +15.58 ps at SS, hold +8.28 ps at FF, static drop 1.32% on ``VDD``
  and 1.67% on ``VSS`` against 2%, port registers within 29.0 ps of the
  mean clock arrival against 34.5 ps, 475.2 mW at TT (estimate). The first
  sign-off run of the top failed its goals check alone, because
  ``signoff/pending`` still listed the outline goal, which then passed; the
  second run, after commit bdfe484 took the row out, passed.

The design is not signed off, because the project's own checks of the RC
correlation at both levels and of the reference model's tracking fail, and
the stage margins are listed (``signoff/pending``, and Known limitations
below).

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Its rows are those of 1.4 less the outline goal,
with r41's figures:

- ``model_tracking``: unchanged.
- ``rc_correlation``: eight attempts. The partition's figures are r39's. At
  the top, M4, M5 and M7 miss by 10.11%, 18.89% and 6.27%, and 14 endpoints
  lie beyond 20 ps. Five of them are output stage registers whose clock the
  port register ECO moved after global routing.
- ``stage_margins``: no endpoint that meets its margin fails sign-off at
  either level on r41. The partition's tree stage lost 30 ps of setup
  against its margin of 23 ps, as on r39, and the top's global route stage
  7 ps against 6 ps.

The other limitations of 1.4 and before still hold. CI (``.ci/run``) passed
alone on the machine on a clean clone of bdfe484, the code of 80fcfc5, in
926 s, within the requirements' aim of 30 minutes.

Rebuilding 1.5
~~~~~~~~~~~~~~

As for 1.0 below, from a clean checkout of the tag ``v1.5``. Run r41's
``make signoff`` took 113 minutes in all, of which 64 the top's
sign-off run at 8 cores (its DRC 3,835 s). The sign-off command's lock
check compares ``signoff/`` with the specification's lock placed beside
the checkout.

The tags name these commits: ``v1.0`` 716a1a3, ``v1.1`` e67e158, ``v1.2``
35ce5d6, ``v1.3`` e606852, ``v1.4`` 7434270, ``v1.5`` b7bc6ba.

Release 1.4
-----------

Release 1.4 is the tag ``v1.4``. Its figures come from run r39, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 18d9d72 with an empty
``build/``. The commits between 18d9d72 and the tag change records,
documents and ``signoff/pending``, and no input of the flow, the checks or
the sign-off configuration.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

The RTL is that of 1.3. The flow changed in four ways, so both layouts are
new:

- The top's hold ECO no longer pads ends that already meet its margin
  (commits 1943b3e and 2406896, run record r32); on 1.3's layout that
  padding had put 69 buffers on paths without a hold violation.
- Every stage reads its parasitics, then the constraints, then the
  parasitics again, as sign-off does (commit c1d990f). The port budgets
  count from the register nearest the mean clock arrival, which the
  constraints look up when they are read; read before the parasitics, the
  flow counted from another register than sign-off, and a trial failed
  sign-off on 40 input ports by up to 2.88 ps (run record r34).
- The partition's per-layer values are fitted on runs of the present RTL,
  and both levels' stage margins measured on runs with fitted values
  (commit a31fed3; correlation record, "Eighth attempt").
- The top's port register ECO takes a tree buffer out where its driver
  stands within 15 um instead of 10, and stops with an error while a port
  register stays beyond the sign-off bound (commit 18d9d72). On run r38,
  the same flow without it, the output stage's registers stood up to
  35.48 ps from the mean clock arrival against 34.48 ps, and sign-off's
  clock check failed the top (run record r38).

Sign-off state
~~~~~~~~~~~~~~

Run r39 made a whole run of the sign-off command at each level:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them. Setup +2.05 ps at SS, hold +3.87 ps at FF, static drop 0.26%
  against its 1%, 48.86 mW at TT on the workload (estimate).
- ``cpr_top``: **SIGNOFF OPEN**, 28 checks passed, the lock check among
  them. Setup +7.49 ps at SS, hold +4.97 ps at FF, static drop 1.32% on
  ``VDD`` and 1.67% on ``VSS`` against 2%, port registers within 26.6 ps
  of the mean clock arrival against 34.5 ps, 474.8 mW at TT (estimate). The
  one open check is, as in every release, the goal ``die_area_um2``:
  188,486 um2 against 188,155 um2.

The partition passed sign-off and the top did not.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Its rows are those of 1.3, with r39's figures:

- ``cpr_top:goals:die_area_um2``, ``model_tracking``: unchanged.
- ``rc_correlation``: eight attempts. On r39 the partition's M5 reads 6.42%
  low and 7 neighbor outputs lie beyond 20 ps; the top's M2 and M4 miss by
  5.87% and 6.92%, and 13 endpoints lie beyond 20 ps, up to 91.9 ps, over
  broadcast nets that the global route lays longer than the router.
- ``stage_margins``: no endpoint that meets its margin fails sign-off at
  either level on r39, but the tree stage's setup margin does not bound the
  fresh run (partition register data 30 ps against 23 ps), and the hold
  margins after the tree stay set by hand.

The other limitations of 1.3 and before still hold. CI (``.ci/run``) passed
on a clean clone of bd045d7, the commit of run r38's record with the code of
18d9d72, in 2,258 s, over the requirements' aim of 30 minutes: it shared the
machine with the end of r39's top sign-off run and with the views'
read-back. Alone on the machine the same steps took 1,066 s on 2406896
(release 1.3's CI: 1,087 s).

Rebuilding 1.4
~~~~~~~~~~~~~~

As for 1.0 below, from a clean checkout of the tag ``v1.4``. Run r39's
``make signoff`` took 91 minutes up to the top's sign-off run, beside other
runs, and the top's sign-off run 116 minutes at 8 cores. The sign-off
command's lock check compares ``signoff/`` with the specification's lock
placed beside the checkout; without it the check is not applicable, as in
the partition's run of r38.

Release 1.3
-----------

Release 1.3 is the tag ``v1.3``. Its figures come from run r31, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 9a80329 with an empty
``build/``. The commits between 9a80329 and the tag change records,
documents and ``signoff/pending``, and no input of the flow, the checks or
the sign-off configuration.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

- The top's hand-off timing views (``cpr_top_slow.lib``,
  ``cpr_top_typical.lib``, ``cpr_top_fast.lib``) are written with the
  layout tool's timer set to take the inputs of a cell that share one net
  one at a time, as the chip's sign-off timer does. The tool's default takes
  them as switching together. With the default, 13 hold arcs of
  ``ahb_hwdata`` at SS and 14 at FF read up to 19.7 ps pessimistic against
  flat timing. Every port arc now lies within 1.3 ps of flat timing at SS
  and FF (run record r30), and the views' read-back passes.
- Nothing else changed. Both layouts are byte for byte those of 1.2. The
  other hand-off views equal those that run r30 wrote from the same
  layouts: the LEF, netlists, SDC and the partition's Liberty views byte for
  byte, and the GDS and SPEF but for their time stamps (the GDS compared in
  KLayout).

Sign-off state
~~~~~~~~~~~~~~

Run r31 made a whole run of the sign-off command at each level, with the
figures of 1.2:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them.
- ``cpr_top``: **SIGNOFF OPEN**, 28 checks passed. Setup +11.65 ps at SS,
  hold +7.02 ps at FF, static drop 1.32% on ``VDD`` and 1.68% on ``VSS``
  against 2%, port registers within 16.1 ps of the mean clock arrival
  against 34.5 ps, 476.9 mW at TT (estimate). The one open check is the
  goal ``die_area_um2``: 188,486 um2 against 188,155 um2.

The partition passed sign-off and the top did not.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Its rows are those of 1.2 less
``views_read_back``, with the same figures: ``cpr_top:goals:die_area_um2``,
``rc_correlation``, ``stage_margins`` and ``model_tracking``. The other
limitations of 1.2 and 1.0 below still hold. CI (``.ci/run``) passed on a clean clone
of 6ccf6fd, the commit of run r31's records, in 1,087 s.

Rebuilding 1.3
~~~~~~~~~~~~~~

As for 1.0 below, from a clean checkout of the tag ``v1.3``. Run r31's
``make signoff`` took 41 minutes up to the top's sign-off run, which took
58.6 minutes at 8 cores.

Release 1.2
-----------

Release 1.2 is the tag ``v1.2``. Its figures come from run r29, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 0f145bc with an empty
``build/``. The top's sign-off run of that ``make signoff`` was killed for
memory and was made again from the same tree with the Makefile of commit
dfbb436, which runs it at 8 cores. The commits between dfbb436 and the tag
change records, documents and ``signoff/pending``, and no input of the
flow, the checks or the sign-off configuration.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

- The top's repair after global routing takes the symbol inputs (``in_*``)
  20 ps past their hold budget, as the hold ECO does (``HOLD_PORT_MARGIN``
  in the top's flow settings, which replaces ``ECO_HOLD_PORT_MARGIN``). The
  hold buffers on those paths are now in the global route's database, so
  its estimate times them: the top's RC correlation counts 11 endpoints
  beyond 20 ps instead of 191, and the hold ECO adds 69 cells instead of
  426 (run record r28). The repair and the routing done again after it
  moved other wires too, and the top's worst setup slack at SS is +11.65 ps
  instead of +16.67 ps.
- ``make signoff`` runs the top's sign-off at 8 cores
  (``SIGNOFF_TOP_CORES``), since the run at 15 cores was killed for memory
  once. It then takes about 65 minutes instead of 40.

Sign-off state
~~~~~~~~~~~~~~

Run r29 made a whole run of the sign-off command at each level:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them, with the figures of 1.0 and 1.1 (the same layout).
- ``cpr_top``: **SIGNOFF OPEN**, 28 checks passed. Setup +11.65 ps at SS,
  hold +7.02 ps at FF, static drop 1.32% on ``VDD`` and 1.68% on ``VSS``
  against 2%, port registers within 16.1 ps of the mean clock arrival
  against 34.5 ps, 476.9 mW at TT (estimate). The one open check is, as in
  1.0 and 1.1, the goal ``die_area_um2``: 188,486 um2 against 188,155 um2.

The partition passed sign-off and the top did not.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Its rows are those of 1.1, with r29's figures:

- ``cpr_top:goals:die_area_um2``, ``stage_margins``, ``model_tracking``:
  unchanged from 1.1.
- ``rc_correlation``: the partition as in 1.0. At the top every layer is
  within 3.7%, and 11 endpoints differ by more than 20 ps, up to 70.9 ps,
  where the global route detours single nets over M6 and M7 (correlation
  record, "The runs r28 and r29").
- ``views_read_back``: as in 1.1, 13 fabric-clock hold arcs at SS and 14
  at FF of the top's Liberty view are pessimistic against flat timing, now by
  up to 19.7 ps.

The input registers have 12.7 ps of setup slack at SS on r29's extraction,
next to the top's worst endpoint. The other limitations of 1.0 below still
hold. CI (``.ci/run``) passed on a clean clone of dfbb436 in 1,052 s.

Rebuilding 1.2
~~~~~~~~~~~~~~

As for 1.0 below, from a clean checkout of the tag ``v1.2``. Run r29's
``make signoff`` took 56 minutes up to the top's sign-off run, which took
65.5 minutes at 8 cores.

Release 1.1
-----------

Release 1.1 is the tag ``v1.1``. Its figures come from run r27, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 38ab255 with an empty
``build/``. The commits between 38ab255 and the tag change records,
documents and ``signoff/pending`` (the row ``flat_timing`` taken out, the
others' figures brought to r27), and no input of the flow, the checks or the
sign-off configuration.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

- The top's hold ECO repairs the symbol inputs (``in_*``) 20 ps past their
  hold budget (``ECO_HOLD_PORT_MARGIN`` in the top's flow settings). Flat
  timing of 1.0 missed hold by 3.39 ps at FF on 21 input registers, because
  in the flat session the budgets count from the mean clock arrival over
  every register, the partitions' included, which lies 17.4 ps ahead of the
  top's own at FF. The ECO adds 426 cells on the input paths, and flat
  timing now passes all four sessions (run record r26). The RTL, the
  constraints, the partition and the rest of the top's layout are those of
  1.0.
- The row ``flat_timing`` has left ``signoff/pending``.

Sign-off state
~~~~~~~~~~~~~~

Run r27 made a whole run of the sign-off command at each level:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them, with the figures of 1.0 (setup +1.58 ps at SS, hold +6.72 ps
  at FF, static drop 0.29% against its 1%, 49.09 mW at TT on the workload,
  an estimate).
- ``cpr_top``: **SIGNOFF OPEN**, 28 checks passed. Setup +16.67 ps at SS,
  hold +7.02 ps at FF, static drop 1.32% on ``VDD`` and 1.68% on ``VSS``
  against 2%, port registers within 8.5 ps of the mean clock arrival
  against 34.5 ps, 476.8 mW at TT (estimate). The one open check is, as in
  1.0, the goal ``die_area_um2``: 188,486 um2 against 188,155 um2.

The partition passed sign-off and the top did not.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Its rows are those of 1.0 less ``flat_timing``,
with r27's figures:

- ``cpr_top:goals:die_area_um2``: unchanged from 1.0.
- ``rc_correlation``: the partition as in 1.0. At the top every layer is
  within 3.1%, but 191 endpoints differ by more than 20 ps, 174 of them
  input registers whose hold buffers the ECO added after global routing
  (the global route reads 24.4 to 68.5 ps more slack there), and 17 of
  1.0's 18 (correlation record, "The run r27").
- ``stage_margins``, ``model_tracking``: unchanged from 1.0.
- ``views_read_back``: as in 1.0, 13 fabric-clock hold arcs at SS and 14
  at FF of the top's Liberty view are pessimistic against flat timing, by up
  to 19.4 ps. A view written by OpenROAD instead was tried again and leaves
  the OCV out of its checks (tools manual).

The input registers have 16.9 ps of setup slack at SS on r27's extraction,
where 1.0 had at least 51.7 ps, because of the new hold buffers. The other
limitations of 1.0 below still hold. CI (``.ci/run``) passed on a clean
clone of 38ab255 in 1,069 s.

Rebuilding 1.1
~~~~~~~~~~~~~~

As for 1.0 below, from a clean checkout of the tag ``v1.1``. Run r27's
``make signoff`` took 91 minutes, the top's sign-off run 40 of them.

Release 1.0
-----------

Release 1.0 is the tag ``v1.0``. Its figures come from run r25, a ``make
-j3 signoff SIGNOFF_FLAGS=--record`` followed by ``make views`` and ``make
views-check``, from a clean clone of commit 1f5fbd5 with an empty
``build/``. The commits between 1f5fbd5 and the tag change records,
documents and the wording of the rows of ``signoff/pending``, and no input
of the flow, the checks or the sign-off configuration.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of both levels: the partition ``cpr_partition`` (two lanes, one
  128x64 SRAM, the weighted moving average) and the top ``cpr_top`` (input
  stage, pilot path, smoothers, block schedulers, eight partitions, output
  stage, the AHB-Lite slave and the clock-domain crossings), as the design
  specification and the interface manual define them.
- The reference model and the testbench, with the testbench's self-test and
  the model's self-test (testbench manual).
- The constraints of both modes, ``func`` and ``shift``, for both levels.
- The flow from RTL to GDS at both levels: synthesis, floorplan and pin
  plan, power grid and bump feed points, scan insertion and stitching, the
  clock trees, placement and routing with per-layer values and stage
  margins, and the ECO stages (the partition's hold ECO; the top's port
  register, electrical and hold ECOs). tools/ names the tool that runs each
  step.
- The sign-off configuration of each level and the specification's limits,
  with ``signoff/pending``.
- The project's own checks: scan shift and reset simulations of the layout
  netlists, the floorplan and scan check, the SLVT share, flat timing across
  the hierarchy, RC correlation and stage margins, and the hand-off views'
  read-back, each with a self-test on bad inputs.
- The hand-off views, built by ``make views`` and not committed: for each
  level the GDS (the top with its partitions merged, the SRAM an empty
  cell), a LEF abstract (the top's keep-out open on M1 to M7), Liberty at
  SS, TT and FF, the routed netlist, SPEF from sign-off's extraction and the
  SDC of each mode.
- Documents: the design specification, the interface manual, the design
  review, the integration notes, the scripts' and testbench manuals, the
  correlation and flat timing records and a record of each run that decided
  something.

Sign-off state
~~~~~~~~~~~~~~

Run r25 made a whole run of the sign-off command at each level:

- ``cpr_partition``: **SIGNOFF PASS**, 28 checks passed, the lock check
  among them. Setup +1.58 ps at SS, hold +6.72 ps at FF, static drop 0.29%
  against its 1%, 49.09 mW at TT on the workload (estimate).
- ``cpr_top``: **SIGNOFF OPEN**, 28 checks passed, with DRC, LVS, timing,
  electrical, clocks, crossings, equivalence and drop among them. Setup
  +16.67 ps at SS, hold +7.02 ps at FF, static drop 1.32% on ``VDD`` and
  1.68% on ``VSS`` against 2%, port registers within 8.5 ps of the mean
  clock arrival against 34.5 ps, 476.7 mW at TT (estimate). The one open
  check is the goal ``die_area_um2``: 188,486 um2 against 188,155 um2.

So the partition passed sign-off and the top, and with it the block as the
chip integrates it, did not. The integration notes (section "Sign-off
status") give the figures in full, and the README the targets.

Known limitations
~~~~~~~~~~~~~~~~~

``signoff/pending`` is not empty, so the release bars (``signoff run
--release``) were not run. Each row below keeps the block from them.

- ``cpr_top:goals:die_area_um2``: the die is 188,486 um2 (613.98 x 306.99
  um) against the outline goal of the RTL freeze, 188,155 um2. The weighted
  moving average added a 2-bit weight to each neighbor link, so 68 instead
  of 64 wires turn in the middle channel on each side, and the channel's
  derivation gives 7.83 um instead of 7.56 um (specification, Floorplan).
- ``rc_correlation``: the flow's global-route parasitics miss the flow's
  bounds against extraction: on the partition M4 reads 6.28% and M5 7.08%
  low (bound 5%) and 9 of the 1,000 worst setup endpoints differ by more
  than 20 ps (up to 38.0 ps, neighbor outputs); at the top every layer is
  within 3.0% but 18 endpoints differ by more than 20 ps (up to 149.6 ps).
  Five attempts are recorded (correlation record). Sign-off extracts its
  own parasitics, so no sign-off figure rests on these values.
- ``stage_margins``: on r25 no endpoint that meets its stage margin fails
  sign-off at either level, but the margins were measured with the
  platform's values and do not bound the tree stage of runs with the fitted
  values (r19: 35.5 ps lost against a margin of 5 ps).
- ``model_tracking``: the reference model's self-test misses its bounds on
  the sparse-pilot fast-drift case alone (64-QAM at 22 dB, P 199, linewidth
  times symbol period 1e-5): 0.0504 to 0.0527 rad RMS against 0.05 and EVM
  9.13 to 9.26% against 9.135% on three seeds, without slips and below the
  interpolated phase (0.0671 rad).
- ``views_read_back``: the top's Liberty view is pessimistic against flat
  timing of the same layout by up to 19.4 ps on 13 fabric-clock hold arcs at
  SS and 14 at FF (``ahb_hwdata`` inputs that drive an AO32 cell with two
  inputs on one net), against a tolerance of 2 ps; every other arc is within
  1.1 ps, and the LEF and GDS read back as intended.
- ``flat_timing``: flat timing of the top with its partitions misses hold by
  3.39 ps at FF in ``func`` on 21 of the top's input registers, where the
  flat session's port budgets count from a partition's register, 41 ps
  earlier than the top's own mean arrival; counted from a top register, as
  in the top's sign-off and the flat ``shift`` session, the same paths hold
  by +7.02 ps. The three other sessions pass.

Other limitations, not rows of ``signoff/pending``:

- The SRAM (``fakeregfile_128x64``) has a typical view only. Paths through
  it at SS and FF, and every power and drop figure, are estimates.
- The kit has no LVS deck and no antenna rules; LVS traced metal and vias to
  the cells' pins. DRC ran on a sample of windows (385 of the top's 1,922,
  36 of the partition's 150).
- Equivalence to the RTL was proved with ``scan_en`` low only, and the
  comparison of the synthesized netlist with the RTL rests on 20,000 random
  cycles for 1,909 of the top's 56,566 compare points and 685 of the
  partition's 40,133.
- The moving average's reciprocal table gives x for member counts 6 and 7,
  which never occur; the equivalence proofs take it as a don't-care.
- The project generates no test patterns; the scan chains were shifted in
  simulation without delays.
- CI (``.ci/run``, ``make -j3 check``) passed on a clean clone of 1f5fbd5 in
  1,052 s with nothing else on the machine; it runs the flow and the
  function, early and equivalence checks, not the whole sign-off runs, the
  layout simulations, flat timing, correlation or the views, which ``make
  signoff`` and ``make views-check`` run.

Rebuilding 1.0
~~~~~~~~~~~~~~

From a clean checkout of the tag, with the machine's tools that the README
names and ``build/`` empty (or a link to an empty folder)::

    make -j3 signoff SIGNOFF_FLAGS=--record
    make views
    make views-check

The first command builds both levels to GDS and runs the sign-off command at
each level and the project's own checks; it ends with a non-zero status
while any check is open, and the steps after a failing one still run. Run
r25 took 80 minutes on 15 cores and 47 GB of memory; the top's sign-off
run, 37 of those minutes, has the machine to itself, since it takes most of
its memory.
``make -j3 check`` is the shorter test command that CI runs.
