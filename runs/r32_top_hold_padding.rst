r32: the top's hold ECO without padding
========================================

Three of the top's 11 endpoints beyond the slack bound on r31 read 20 to
25 ps optimistic at global route, all remainder registers of the Y
smoother's divider. Their routed paths each end in a hold buffer of 27 to
32 ps that the global route's database does not have (correlation record,
"The top's endpoints beyond the bound, traced on r31"). The hold ECO of r31
put these buffers in although it found no hold violation::

    eco: 322 ports repaired for hold 20 ps past their budget
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 160 endpoints meet hold too narrowly for coupling and variation. They are padded ...
    [INFO RSZ-0032] Inserted 69 hold buffers.
    eco: 0 endpoints below the hold margin, 0 brought into margin

At global route those registers had 24.8 to 26.5 ps of hold slack at FF,
and 31 to 34 ps after the buffers. The layout tool pads ends that meet the
margin for crosstalk and variation, which no limit of the project asks for
and sign-off does not count. The same reasoning already turned off its
crosstalk cures at the top (``tools/README.rst``).

Fix
---

The top's hold ECO now repairs with the tool's option that keeps nothing in
hand at ends which meet the hold margin (commits 1943b3e and 2406896). The
margin itself (``ECO_HOLD_MARGIN``, 4 ps, and the symbol inputs 20 ps past
their budget) is unchanged. The partition's ECO repairs real violations
(244 endpoints on r31), printed no padding, and keeps its signed-off layout.

Run
---

From a clean clone of main with the change, identical in every input of
the flow to commit 2406896, and an empty ``build/``::

    make final-top
    make correlation-top
    make signoff-top-run SIGNOFF_FLAGS=--record

Both levels were built from synthesis. The partition's final DEF is byte
for byte r31's. The top is r31's layout up to the hold ECO, which now adds
no cell and routes no net again::

    eco: 322 ports repaired for hold 20 ps past their budget
    eco: 0 endpoints below the hold margin, 0 brought into margin
    eco: 0 cells added, 0 nets routed again

Correlation
-----------

``make correlation-top``: every layer within 3.7% as before, and 8 of the
1,046 worst setup endpoints beyond 20 ps instead of 11. The three divider
registers are gone; the largest optimistic difference is now +5.12 ps. The
eight pessimistic endpoints are those of r31, with the same figures, since
their paths did not change.

===========================  ===================  ===================
figure                       r31                  r32
===========================  ===================  ===================
ECO cells added, nets        69, 138              0, 0
routed again
endpoints beyond 20 ps       11 (-70.9 to +24.8)  8 (-70.9 to +5.1)
worst capacitance error      M2 -3.67%            M2 -3.66%
===========================  ===================  ===================

Sign-off of the top
-------------------

``make signoff-top-run`` (8 cores, alone on the machine, 59 minutes)::

    fail cpr_partition: no run of its own has judged this GDS; see 'signoff help levels'
    fail die_area_um2: 1.8849e+05 (at most 1.8816e+05) [open: ...]
    SIGNOFF FAIL cpr_top (not signed off): 27 passed; failed: levels; open: goals; ...

The ``levels`` check fails because this build made no sign-off run of the
partition, whose layout is byte for byte that of r31, where it passed. For
the same reason the power check counts no partition power (84.13 mW
against 476.86 mW on r31), and the top's drop (1.57% on ``VSS``) is not
comparable with r31's. Those figures are left out below. Every other check
passed, the timing among them:

===========================  ===================  ===================
figure (sign-off)            r31                  r32
===========================  ===================  ===================
setup, func SS               +11.65 ps            +11.65 ps
hold, func FF                +7.02 ps             +5.92 ps
hold, func SS                +20.71 ps            +18.86 ps
port registers from the      16.1 ps              16.1 ps
mean, worst
placed cells                 94,917               94,848
===========================  ===================  ===================

The worst hold at FF is now ``u_smoother_x.g4_q[7][10]`` to
``u_smoother_x.n2_delta_q[0][11]`` (+5.92 ps), an end that the padding had
covered. The stage margins (``make stage-margins`` against this run) pass:
no endpoint that meets its margin fails sign-off.

Flat timing
-----------

``make flat-timing`` on this layout, one session at a time of 4 threads:

======  ======  ==========  ==========  ========  =============  =========
mode    corner  setup WNS   hold WNS    failing   time, memory   result
======  ======  ==========  ==========  ========  =============  =========
func    SS      +11.65      +18.86      0         510 s, 7.3 GB  pass
func    FF      +189.00     +5.92       0         465 s, 7.3 GB  pass
shift   SS      +396.88     +18.86      0         431 s, 7.2 GB  pass
shift   FF      +554.05     +5.92       0         476 s, 7.2 GB  pass
======  ======  ==========  ==========  ========  =============  =========

(ps.) Across the partition boundary the worst hold is +23.80 ps at FF and
inside a partition +10.04 ps, as on r31.

Not run
-------

The partition's sign-off run and the hand-off views were not made in this
build, and no whole ``make signoff`` has run on commit 2406896. Release 1.3 (run r31, commit 9a80329) stays the signed
state until one does.

CI
--

``.ci/run`` on a clean clone of 2406896, with an empty ``HOME`` and nothing
else on the machine, ended::

    check: every step passed
    CI time: 1066 s
