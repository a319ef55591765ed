First GDS of the node cache and the top's capped detailed route
=================================================================

These runs continue from the global routes of cache run O and top run C
(``views_and_repair.rst``), on the build of that pass, with commit e146e62.
Figures come from the detailed router's log, ``6_final_report.txt``,
``5_route_drc.rpt`` and the sign-off run's report.

Detailed routes that stop
-------------------------

The detailed routes of both levels had run for hours without an end. The
flow now has a ``# detailed route`` section in each level's settings, which
the global-route stage does not hash, so the router's own settings rerun the
detailed route alone. The cache and the top set
``DETAILED_ROUTE_END_ITERATION`` (the router's ``-droute_end_iter``), so that
both reach a GDS and a sign-off run with the violations that are left. The
router numbers its passes from 0, and ``-droute_end_iter N`` ends after the
pass numbered N, so the cache's setting of 6 gave seven passes and the top's
of 5 gave six. The comments beside those settings say six and five passes,
one short of the router's count; they are left as they are while this build
goes on to the top's final stage, since a change there reruns both detailed
routes.

==========  ==========================================  ==========================================
pass        node cache (run O's global route)           top (run C's global route)
==========  ==========================================  ==========================================
1           34,004                                      22,319
2           14,859                                      11,282
3           15,363                                      10,409
4           5,485                                       7,930
5           4,243                                       7,389
6           3,493                                       6,782 (last)
7           3,164 (last)                                -
time        2 h 26 min at 8 threads, 24.2 GB            3 h 39 min at 7 threads, 14.4 GB
==========  ==========================================  ==========================================

The routers ran side by side. The cache's first passes match run O's to the
marker, as the router repeats at a fixed thread count.

Where the violations lie
------------------------

The top's 6,782 violations all lie in one box of 42 by 24 um in the
south-east corner, from (549.9, 3.8) to (591.8, 27.8) um, and nearly all of
them touch nets of ``g_lane[0]``, the leaf lane whose logic the placer packs
into that corner beside the east pins (10,985 of the net names in the
report; ``g_lane[1]`` 190). The rest of the top routes clean. By type:
Lef58EolKeepOut 3,016, Short 1,743, Lef58SpacingEndOfLine 660, Metal Spacing
606, Lef58CutSpacingTable 558, Min Step 110; by layer M3 1,891, M2 1,706, M4
1,452, M5 655, and 258 on M8, where the power straps run. The fix belongs
to the top's placement of the leaf lanes, not to the router.

The cache's 3,164 lie in the two bank bands that global route leaves over
capacity: 10 um squares around (100 to 120, 80 to 120) um and (90 to 120,
200 to 240) um on the east side, and (0 to 30, 80 to 120) um on the west,
mostly on M3 (1,637).

.. image:: rtu_node_cache_routed.png
   :width: 280
   :alt: rtu_node_cache after its capped detailed route, with the router's markers in the bank bands

``rtu_node_cache_routed.png`` is the flow's routing picture of the cache's
final database, reduced in size; the white crosses are the router's markers.

The node cache's final database
-------------------------------

Fill, extraction and the GDS followed (``make abstract-rtu_node_cache``),
then its views for the top:

.. code-block:: text

   level rtu_node_cache at 6_final: 38869 cells, 5741 um2 of cells, 12800 um2 of macros, core 37433 um2
   utilization 49.9% (cells, taps and macros over the core)
   detailed route: 3164 markers
   timing with extracted parasitics:
     slow: setup WNS -174.5 ps, TNS -1280.5 ps; hold WNS 3.4 ps, TNS 0.0 ps
     fast: setup WNS 86.9 ps, TNS 0.0 ps; hold WNS -30.3 ps, TNS -270.2 ps
     failing endpoints: setup 57, hold 19

The worst setup path runs from ``g_slice[1].u_queue.credit`` to
``u_bank0_data_hi.u_macro/addr_in[4]``; the placement buffers ``place13741``
and ``place13740`` stand 50.4 fF of wire apart, and that hop takes 292.7 ps.
The SRAM's clock arrives at 364.9 ps and the launching register's at
503.0 ps, so 138 ps of the path is clock skew. The cache's clock-tree report
of this build already read a spread of 142.3 ps over its registers and
107.0 ps over its SRAM clock pins at SS (``cts_clock.txt``): the tree, not
only the route, costs the cache its setup and its port skew.

``scripts/check_views_match.sh`` found the routed LEF equal to the clock-tree
views' LEF that the top was laid out on (22,735 lines).

Sign-off of the node cache
--------------------------

``make signoff-rtu_node_cache`` (six threads, 41 minutes) read this GDS and
database: SIGNOFF FAIL, 20 checks passed (lock, placement, size, structure,
grid, design, crossings, equiv, parasitics, corners, rtl, macros, exceptions,
constrained, sdc, bench, power at 70.6 mW, coverage, gatesim, mutants) and
eight failed:

=============  ===============================================================================
check          figure
=============  ===============================================================================
routing        25 rule and layer items (Lef58EolKeepOut 1,196, Short 994, Metal Spacing 392,
               Lef58SpacingEndOfLine 284, Lef58CutSpacingTable 262, Cut Short 38) and 933
               shorts; no open net
drc            139 markers in 7 rules on the 84 of 416 windows that the deck ran
lvs            263 shorts
slack          setup -174.5 ps at SS (103 of 15,872 endpoints); hold -30.3 ps at FF (19),
               -13.6 ps at TT (6), in both modes
electrical     slew over 320 ps on 216 pins at SS, worst 612.4 ps at ``place13740/A``;
               ``scan_out[0]`` to ``scan_out[2]`` without a port buffer
clocks         port skew 116.6 ps at SS (512 of 4,179 port registers over 50 ps), 87.6 ps at
               TT, 70.7 ps at FF; clock slew 71.0 ps at TT on 4 pins against 60 ps
ir             1.396% on VDD and 1.367% on VSS against 1%, at the tag SRAM ``u_bank0_tag``
record         ``runs/signoff.csv`` has no row for the cache
=============  ===============================================================================

Each miss has a row in ``signoff/pending``. A second run with ``--record``
was started and stopped after 25 minutes, because it shared the machine with
the slice's detailed route, which needs about 35 GB; so ``record`` stays
failed until such a run completes. The mutation run left one survivor:
``rtl/rtu_cache_miss.sv`` line 215, ``u_miss.send_mask[3]`` stuck at 0.

The slice with its 4.32 um straps
---------------------------------

The slice's detailed route of its rebuilt global route (``make
final-rtu_slice`` at 14 threads) read 32,833, 4,447, 3,023, 47, 10, 10 and 0
violations over seven passes, in 2 h 17 min at up to 36.9 GB, with no antenna
violation. Its final report reads 0 markers, 106,889 cells at 57.0%, setup
+3.1 ps at SS and hold +2.8 ps at FF with the flow's extraction. The ECO
stage was not run, so the slice has no ECO database on this build and the
top's final stage did not run.

``signoff run --only ir,slack,clocks,electrical,routing,lvs,drc`` on a copy of
the slice's configuration that points at this final database (not the ECO's):
slack, routing, DRC and LVS pass; IR drop passes with the new straps, and its
pending row was taken out as the run asks; electrical fails only on
``scan_out[0]`` to ``scan_out[2]`` without a port buffer; clocks fail on port
skew (``u_intake.write_data[243]`` at 308.4 ps against a mean of 387.1 ps at SS,
78.8 ps against 50 ps, one of 3,330 port registers) and on clock slew (65.3 ps
at TT on 11 pins against 60 ps). The ECO mends the first two; the clock slew
is new. The routed LEF differs from the clock-tree views' LEF in 20 lines: the
obstruction rectangles end at 151.601 um instead of 151.493 um, so the
views-match check would stop the top's final stage, and the views stage must
write the same obstructions as the routed abstract.
