r30: the top's timing view timed as sign-off times it
=====================================================

The views' read-back has failed on the same fabric-clock hold arcs since
r15. On r29, 13 ``ahb_hwdata`` hold arcs of the top's Liberty view at SS
and 14 at FF lay beyond the 2 ps tolerance against flat timing of the same
layout in OpenSTA::

    views check: ahb_hwdata[11] clk_fabric hold: 43.28 in the view, 31.54 flat, beyond the tolerance
    views check: ahb_hwdata[4] clk_fabric hold: 39.41 in the view, 27.82 flat, beyond the tolerance
    views check: port arcs at fast FAIL

Each of these inputs drives, within two cells, an ``AO32x1`` whose A2 and
A3 share one net. Synthesis leaves such cells throughout the design: 7,900
of the 94,925 cells of the top's routed netlist and 2,923 of the
partition's 50,978 have two inputs on one net. The layout tool's timer
takes such inputs as switching together, which is its default, and OpenSTA
takes them one at a time. The tool has a setting for this
(``tools/README.rst``).

Run
---

On the routed top of r29, unchanged, the slow and fast timing views were
written again in a session like that of ``make views``, with the setting
that times the inputs one at a time, and read back by the views' own
read-back session. ``scripts/views_check.py arcs`` compared them with
r29's flat arcs:

======================  ===============================  ===============================
arc class, worst port   SS: view, flat, difference (ps)  FF: view, flat, difference (ps)
======================  ===============================  ===============================
hold, ``clk_fabric``    ahb_hwdata[11]: 46.13, 46.29,    ahb_hsize[1]: -11.42, -11.28,
                        -0.16                            -0.14
setup, ``clk_core``     scan_en: 3043.52, 3042.23, 1.29  scan_en: 1434.72, 1434.49, 0.23
clock to output, max    out_y_q[47]: 752.19, 751.29,     out_y_i[40]: 459.36, 458.49,
                        0.90                             0.87
result                  pass                             pass
======================  ===============================  ===============================

Before, ``ahb_hwdata[11]`` read 65.94 ps in the view at SS against 46.29 ps
flat. Every arc of the 927 ports now lies within 1.3 ps at both corners.

The same setting on the partition's routed views changes only their
minimum period of ``clk_core`` (662.24 against 668.25 ps at SS, 377.21
against 377.61 ps at FF, both under the 689.66 ps period). The partition's
views are inputs of the top's layout, so they were left as they are.

Fix
---

Commits 93c6d6b and 9a80329 write the top's hand-off timing views with the
setting (``VIEW_TOOL`` in ``tools/tools.mk``, sourced by
``flow/scripts/routed_views.tcl``), and remake them when it changes. The
flow's own timing keeps the tool's default.

Because ``tools/tools.mk`` is an input of every stage, the trial tree
(r28's clone with both commits) redid both flows from the floorplan. Both
layouts came out byte for byte as r29's (the same DEF hashes as its
sign-off reports), with the same flow figures (partition final +3.05 ps,
top +11.51 ps, top global route -3.37 ps), and ``make views`` then wrote
the top's slow and fast views byte for byte as the session above. The
views' whole check was left to the release run r31.
