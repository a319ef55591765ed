Second pass: outline obstructions, the top's run D, the slice ECO's stops
==========================================================================

These runs follow ``first_gds.rst``. They aimed at the top's final stage
and sign-off runs of the ECO slice and of the top; neither was reached in
this pass. Commits are named with each step; figures come from the logs and
reports named beside them.

Partition obstructions over the outline
---------------------------------------

``abstract.tcl`` drew each occupied layer's obstruction over the bounding box
of that layer's shapes. Routing widened the slice's from 151.493 um high (its
clock-tree database) to 151.601 um (routed), so the routed LEF differed from
the views the top is laid out on in 20 lines, and ``views-match`` would have
stopped the top's final stage. The strip between the two heights was open to
the top's router on M1 to M6 over each slice. From commit 1920a29 each layer's
obstruction covers the whole outline. A trial on the slice's clock-tree and
routed databases, one corner each, wrote two LEF files that ``cmp`` found
equal (obstructions 0 0 203.52 152.736 on ten layers). The node cache's
obstructions already covered its outline. The views of both partitions were
written again, so the top was laid out afresh (run D).

Node cache record
-----------------

``signoff run signoff/rtu_node_cache.toml -j 6 --record`` on the routed cache
of ``first_gds.rst`` (41 minutes) wrote its 20 figures to
``runs/signoff.csv`` (commit ec63d23). Its other results equal the first full
run: 20 checks pass, and routing, IR drop, DRC, LVS, slack, clocks and
electrical stay open with their rows in ``signoff/pending``. The record check
failed only on its own pending row, which it asked to remove.

Top run D
---------

Placement
~~~~~~~~~

``global_place_top.tcl`` moved leaf lane 0 into a box of 122 by 32 um in the
south strip by scaling the placer's span into the box. A few far cells set
that span, so the lane's 2,714 cells took the east 40 um of the box. A count
of cell area in 10 um squares of run C's placed database, run by hand, read
up to 93.3% in the squares where all of run C's 6,782 detailed-route
violations lay. From commit 1920a29 each moved cell takes the place of its
rank in x and in y across its box. The same count on run D's placement reads
at most 61.2%, in the squares of leaf lane 1 beside the east pins; lane 0 no
longer has a square over 30%.

Global route
~~~~~~~~~~~~

The first global route of the repair session then overflowed 212 gcells in
one row across the node cache (x 220 to 360 um, y 100 to 120 um), all on
``g_slice[2].u_ray_stage/net15992``: a three-pin net from the west channel to
a clock gate in the north strip and to a buffer in the east channel. The
hook that takes nets round the cache took two-pin nets only. From commit
6a50517 it takes the loads of any net on the far side of the cache from its
driver, level with the cache, onto a buffer in the nearer strip; it buffered
27 nets, and both global routes of the stage end with no overflow.

==========================================  ==========================================
global-route stage, run D                   figure
==========================================  ==========================================
overflow, repair and route sessions         0 and 0 gcells
setup at SS, global-route parasitics        -208.0 ps, TNS -7,657.8 ps, 276 endpoints
setup at FF                                 +64.5 ps
hold at SS / FF                             +13.4 ps / +0.8 ps
cells, cell area                            26,208, 4,748 um2
==========================================  ==========================================

Run C read -767.9 ps there. The worst paths now are the long crossings of the
top: ``u_slice0/update_room`` to ``u_updates/room_q[0]`` leaves the slice at
974.3 ps and spends 842 ps in nine buffers and their wires round the cache
(through ``cache_detour_0``) to a register in the east; then the ray valid of
slice 2 (-182.9 ps), the intake's return count (-176.4 ps) and the done
merge's output data (-158.6 ps). The detailed route was started on this
global route to reach a GDS and sign-off, with the setup miss left open.

Detailed route
~~~~~~~~~~~~~~

Its first start, beside the slice ECO, was stopped within minutes when the
two together held 45 of the machine's 47 GB. The second start, alone at
eight threads, reached 20% of its first pass with 1,109 violations in
4 min 39 s (run C: 929 at 20% in 4 min 12 s), then reported no further
progress for 65 minutes (run C had reached 30% at 8 min 44 s). It was
stopped by hand so that the slice ECO, which the top's final stage needs,
could run. Which part of the die held the router is not known: the router
reports no position while a pass runs. What differs from run C there is not
yet read; candidates are the 27 detour buffers, which the hook places at
one point in each strip before legalization (25 of them, BUFx12, stand within
4 by 3 um at x 295.5 to 298.9 um, y 15.9 to 19.2 um in the global-route
database; the hook's earlier form, for two-pin nets only, placed its
detours the same way in run C), and the obstructions that now close the
top 1.2 um of each slice on M1 to M6 (the slice has no pins on its north
edge).

Slice ECO
---------

The ECO of commit 8c6e091 on the slice with 4.32 um straps made these edits,
from its log (``6_eco.log``), at the slow corner:

- three BUFx16f port buffers ahead of ``scan_out[0]`` to ``scan_out[2]``;
- three BUFx2 delay buffers on the clock pin of
  ``u_intake.write_data[243]``, from 308.4 ps to 386.9 ps against a mean of
  387.1 ps (no leaf of its gated tree lies near the mean), with BUFx2 hold
  buffers ahead of its D and SI;
- a copy of the leaf buffer for each of the four macros on a leaf shared with
  registers (``u_ray_ram``, ``u_stack_ram0``, ``u_stack_ram1``,
  ``u_trail_ram``), taking the macros' clock pins;
- no scan-enable pin over 300 ps, so no split.

Its detailed route did not end:

.. list-table::
   :header-rows: 1

   * - attempt
     - passes
     - end
   * - 1
     - pin access 13 min; stopped at the start of pass 0
     - DRT-1231 on ``u_slots.g_slot[41].line[22]/SE``
   * - 2
     - pin access 16 min; pass 0 1,094 violations (38 min 55 s), pass 1 981
       (39 min 15 s)
     - DRT-1231 on ``u_box_tester/u_pass.data_out[128]/SE`` at the start of
       pass 2
   * - 3
     - pin access 14 min; pass 0 2,076 (36 min 55 s)
     - stopped by hand in pass 1

The passes took over three times as long as in the first ECO on the earlier
slice (``slice_eco.rst``: four passes in 46 minutes), and the process held
33 to 36 GB, so the top's detailed route could not run beside it. It was
stopped in its third attempt so that the top could route. Commit f19f394
routes all 696 scan-enable nets afresh with the edited nets, so that no
scan-enable pin keeps an old wire, and the retry keeps each pin it has met,
for at most four attempts; that version was started after the top's
detailed route was stopped, and had not ended when this record was
written. The
slice's full sign-off run, the top's final stage (which takes the ECO's
layout and LEF) and the top's sign-off run wait for it.

The run of commit f19f394, started once the top's route was stopped, took
its pin access and its first pass without a stop: 9,909 violations after
pass 0 (42 min 59 s at eight threads, 35.0 GB at its peak; M2 and M3 shorts
849 and 1,018, and 4,753 rechecks), against 1,094 when only the edited nets
were routed afresh. Its second pass was running at the end of this record,
so routing the 696 scan-enable nets afresh cost a dirtier first pass, and
whether it ends clean, and in how many passes, is not yet known.
