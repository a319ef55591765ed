Order build
===========

The node cache was laid out again on row C16 (commit 7c0c855), which stores the
lines turned away from a held place in the order of their first refusal. The
slice's RTL did not change, and its hold-build layout went through its ECO and a
sign-off run again. The top was not run. Figures are at SS unless a corner is
named, and come from the flow's own reports and logs.

The fill order
--------------

A fill whose place was held by another line was turned away and its miss sent
again, and nothing kept other lines of the place from taking new holds
meanwhile. With rays for lines A and C coming one in eight cycles and the L1
returning line B one cycle after each fill of A or C, the frozen fill stage
turned every fill of B away and ray B stayed parked for as long as the other
rays came. In the new run ``held_place`` (tests/cases/held_place, written by
``model/held_case.py``) ray B must complete within 2,000 cycles of its transfer
while the rays for A and C go on to 2,200 cycles.

================================  ==============================  ==============================
held_place, seed 1                fill stage before C16           commit 7c0c855
================================  ==============================  ==============================
rays one in 8, L1 at 20 cycles    B not done by 2,000 (57 fills   B done at 169 cycles (2 fills),
                                  of B), done 2,683 cycles after  283 rays completed
                                  its transfer once rays stopped
rays one in 32, L1 at 6 cycles    not done (43 fills of B)        148 cycles (2 fills)
rays one in 32, L1 at 40 cycles   not done (25 fills of B)        199 cycles (2 fills)
================================  ==============================  ==============================

The late change's patched copy gives the same figures, since every line of the
case lies in bank 0 under both bank functions. Seeds 2 and 3 pass on the new
fill stage (B at 132 to 269 cycles) and fail on the old one. ``one_place``,
``sixteen_places``, ``misses_invalidate`` and ``workload`` (96.3% of peak) give
the same lines as before the change. In ``make model`` the pipeline model
carries the order and checks that a waiting line is passed only by lines that
waited before it. Its new fault run, with the order off, stops on that check
after 27 steps, and the whole target took 8 min 40 s on a machine with a load
of about 14 on 15 CPUs, the two-entry pipeline run 304 s of it, just over the
five minutes that a model may take.

The first version of the change loaded the waiting bits and the 8x8 age matrix
from the match at the fill pins. After the cache's clock tree that missed setup
by 44.2 ps at SS on ``u_fill.older[*]/D`` (70 endpoints after repair), the fill
line compare driving 64 register enables. They now load from the resend and
free registers one edge later, and the line refused on that edge counts as
waiting and youngest in the block. That version passed the same runs with the
same figures.

Node cache
----------

===============================  ==================  ==================
rtu_node_cache (commit 7c0c855)  setup WNS           hold WNS at FF
===============================  ==================  ==================
clock tree, after repair         +5.1 ps             +10.0 ps
global route (0 overflow)        -7.8 ps (18)        +10.0 ps
===============================  ==================  ==================

===============================  ==================  ==================
rtu_node_cache (commit 7c0c855)  setup WNS           hold WNS at FF
===============================  ==================  ==================
detailed route, extracted        -39.5 ps (72)       +4.1 ps
repair stage, extracted          -65.2 ps (14)       +5.6 ps
===============================  ==================  ==================

Global route took 16 min 28 s at three threads beside the slice's ECO, with
46,447 cells and 53.7% utilization. The detailed route at twelve threads ended
with 0 violations in 1 h 35 min (peak 25.7 GB) beside the slice's sign-off run,
and left 26 slew misses. The repair stage (commit 4679c2d) put clock buffers
ahead of six SRAMs (below), resized 136 cells and added 43 in all, and routed
every net again to 0 markers in 1 h 44 min at ten threads. Its extraction read
setup -65.2 ps on 14 endpoints (TNS -294.2 ps, was -923.0 ps), hold +5.6 ps at
FF and 3 slew misses. The final stage took 7 min.

.. image:: rtu_node_cache_routed_order.png
   :width: 300
   :alt: rtu_node_cache routed in the order build: the data SRAMs in the four corners, the tag SRAMs in the middle column, the answer wires across the core

*The node cache routed in the order build (the flow's final routing picture,
scaled to 900 px with ImageMagick's ``convert``).*

SRAM clocks after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

On the hold build's routed cache, read per SRAM on its extracted parasitics,
the SRAMs that missed setup on their inputs were those clocked early:

=======================  ===========  ==============  ===============  ================
SRAM                     clock (SS)   setup inputs    setup outputs    hold inputs (FF)
=======================  ===========  ==============  ===============  ================
u_bank0_data_lo          462.5 ps     -30.2 ps        +755.7 ps        +34.5 ps
u_bank1_data_lo          467.6 ps     -40.0 ps        +759.5 ps        +22.1 ps
u_bank2_data_lo          482.5 ps     -7.0 ps         +711.9 ps        +60.6 ps
u_bank3_data_lo          588.9 ps     +13.8 ps        +616.6 ps        +1.4 ps
=======================  ===========  ==============  ===============  ================

The register leaves arrived at 527 to 626 ps. A trial that moved an SRAM's clock
buffer onto a later net of the tree within 60 um found none for the first two
(the nets near them were either as early or 80 to 120 ps later), so the repair
stage now puts buffers ahead of such an SRAM's clock buffer instead
(``sram_clock_retap.tcl``, commit 4679c2d). Placement estimates on that
database put two buffers at 47.6 ps at SS and 25.6 ps at FF, so each counts
25 ps, and hold at FF may fall to -10 ps for the hold repair that follows. On
that database it chose two, two and one buffers.

On the order build's routed cache it put one or two buffers ahead of six SRAMs:

=======================  ===========  ==============  ===============  ================  =======
SRAM (before repair)     clock (SS)   setup inputs    setup outputs    hold inputs (FF)  buffers
=======================  ===========  ==============  ===============  ================  =======
u_bank0_data_lo          474.8 ps     -14.3 ps        +745.4 ps        +44.7 ps          1
u_bank1_data_lo          457.5 ps     -39.5 ps        +764.4 ps        +37.7 ps          2
u_bank2_data_hi          536.9 ps     -14.8 ps        +643.5 ps        +23.6 ps          1
u_bank2_data_lo          565.6 ps     -4.5 ps         +629.1 ps        +26.5 ps          1
u_bank2_tag              531.2 ps     -16.8 ps        +376.1 ps        +23.9 ps          1
u_bank3_data_hi          538.8 ps     -12.3 ps        +660.3 ps        +40.7 ps          1
=======================  ===========  ==============  ===============  ================  =======

It did not mend the worst of them. After the new detailed route of every net,
``u_bank1_data_lo`` was clocked at 439.5 ps, 18 ps earlier than before its two
buffers: its tap, ``clknet_leaf_1_clk`` on a branch of its own from the clock
root, now arrives some 78 ps earlier, because the route from the guides laid
that branch's wires otherwise. Its address from ``g_slice[2].u_queue.credit``
(launched at 517.1 ps) misses by 65.2 ps, 268 ps of it in the last three cells
and wires, among them a repair repeater (BUFx2, 141.9 ps into 31.5 fF). The
other misses are the fill pins' match into ``u_fill.free`` and ``u_fill.resend``
(-25.7 ps from ``fill_line[1]``), as in the hold build, whose routed cache
missed on the fill line inputs as well. Buffers chosen on one route and timed on another cannot hold the
SRAM clocks to a few ps, so the next attempt belongs in the clock-tree stage,
where the SRAM taps are chosen. This was the first attempt at the cache's
routed setup on this RTL.

Slice
-----

The slice's ECO ran again with ``u_step.depth_error`` among the port registers
(commit f037199). It moved from its early branch (381.9 ps against a mean of
436.5 ps) to a leaf at 430.1 ps, with a hold buffer ahead of its scan input, and
the detailed route of every net ended with 0 markers. Extracted: setup +18.4 ps,
hold +12.6 ps at SS and +5.3 ps at FF. The stage took 2 h 4 min at twelve
threads beside the cache's placement and global route.

The first sign-off run with ``--record`` on it (``SIGNOFF_CORES=4``, 65 min
beside the node cache's detailed route) passed every check but clocks, which
failed only because nothing failed under the pending row ``rtu_slice:clocks``
any more: port skew 31.3 ps at SS (was 53.8 ps), 0 of 3,330 port registers
over. With that row removed, the second run (``SIGNOFF_CORES=6``, 48 min) gave
SIGNOFF PASS.

=========================  ==========================  ==========================
rtu_slice sign-off         first ECO (hold build)      second ECO
=========================  ==========================  ==========================
verdict                    FAIL, 27 pass (clocks)      PASS, 28 pass
setup WNS                  +18.9 ps                    +18.4 ps
hold WNS                   +4.95 ps                    +5.34 ps
port skew at SS            53.8 ps                     31.3 ps
clock slew at TT           passed                      41.8 ps
power (workload, TT)       59.4 mW                     59.4 mW
IR drop VDD / VSS          passed                      0.74% / 0.67%
mutants                    26 of 30, 16 of 20          26 of 30, 16 of 20
lines / branches           passed                      99.0% / 98.7%
=========================  ==========================  ==========================

The slice's repair stage script gained the SRAM hook of the node cache (commit
4679c2d), which the slice does not set, so a rebuild from committed files runs
the slice's repair stage and ECO again.

Node cache sign-off
~~~~~~~~~~~~~~~~~~~

The sign-off run with ``--record`` on the routed cache (``SIGNOFF_CORES=10``,
30 min) ended SIGNOFF OPEN with 26 checks passing. Open, each under its pending
row: slack (setup -65.2 ps at SS on 2 of 18,738 endpoints, the SRAM address
above) and electrical (slew 337.9 ps against 320 ps at
``u_half_hi.g_slice[3].answer[197]`` D, 3 pins). Passing among others: hold
+5.58 ps, clocks (port skew 39.8 ps at SS, clock slew 30.6 ps at TT), routing,
DRC, LVS, equivalence, IR drop 0.84% (VSS), power 71.9 mW on the workload at TT,
coverage 100% of lines and branches, gatesim, and mutants 27 of 30 and 19 of 20
in control. The three survivors are in the fill order: entry 3's age column
never cleared, entry 4's cleared on every refusal, and one entry pair's stale
gate stuck open. The two phases added to ``held_place`` (commit 98090f3) fail on
mutants made by hand (the stale gate removed for every entry, and entry 4's
column never cleared), but not on these three.
