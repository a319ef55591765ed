Top clock tree and global route
===============================

Run B of the top (commit 53078cb) is the first to pass the clock-tree stage
and global route. It was placed and routed on the slice's views from its ECO
database and on views of the node cache's clock-tree database (cache run M),
written one corner a session into ``build/flow_views/M``
(``FLOW_EXTRA=PARTITION_VIEWS=...``). Its timing therefore rests on the
cache's placement parasitics, not on the routed cache.

Clock tree
----------

The trunk of ``clock_trunk_top.tcl`` is unchanged. Two settings made the stage
pass. Hold repair may use the HB3 and HB4 delay cells (``CLOCK_HOLD_DELAY_CELLS``),
as in the node cache, and the flow's own ``flow/rtu_top/margin.sdc`` drops the
setup check from ``scan_en``, which sign-off holds low in the functional mode
and which shifts at 10 ns. From ``cts_clock.txt``:

.. code-block:: text

   registers, slow: 4504 pins, mean 701.1 ps, max 749.6 ps (reg_clk registers from 99.0 ps)
   before repair:
     slow: setup WNS -133.7 ps, TNS -1116.6 ps; hold WNS -88.1 ps, TNS -69902.0 ps
     failing endpoints: setup 30, hold 2226
   after repair:
     slow: setup WNS -7.0 ps, TNS -11.1 ps; hold WNS -62.9 ps, TNS -62.9 ps
     fast: setup WNS 90.2 ps, TNS 0.0 ps; hold WNS -56.9 ps, TNS -56.9 ps
     failing endpoints: setup 3, hold 1

The hold endpoint left is ``g_lane[1].u_leaf_lane/ready_q`` from
``leaf_ready[1]``: its register sits on a late tap (728 ps against the 627 ps
reference of the input budget), and repair gave up on it (``RSZ-0064``). It is
one insert of a delay cell for the ECO on the routed top.

Global route
------------

The first global route of the top (a trial on the earlier placement) ended
with 12,593 overflowing gcells after 30 iterations, most of them inside the
slices, where the report gave every gcell a vertical capacity of zero. The
router's route guides ran straight through the slices on M3. The slices' views
block M1 to M6 only, so M7 should have been free above them. The global
router's own rule closes the highest routing layer above a block whose
obstructions end on the layer just below it, and the top's highest layer is M7.
A single pass on the same database shows the effect:

=================================  ===================  ================
global route, one pass             M7 resource          total overflow
=================================  ===================  ================
M2 to M7                           956,963              70,075
M2 to M8, M8 without capacity      2,239,533            34,524
=================================  ===================  ================

``flow/rtu_top/global_route.tcl`` therefore gives the router M8 with no
capacity, so that M7 stays open over the partitions and no signal takes M8,
which carries power. The detailed router keeps M7 as its highest layer.

Three more causes showed once M7 was open:

- A few two-pin nets, buffered along straight lines by placement, run from the
  west channel to the east channel straight across the node cache, where the
  top has no horizontal layer at all. The hook gives each a BUFx12 in the nearer
  of the south and north strips before routing (five nets in run B).
- The east pins stood one step (0.144 um) apart over 37 um at the south end
  of the east edge, and the leaf lanes packed into the south-east corner
  around them (about 4,000 overflowing gcells there). They now stand two
  steps apart.
- Under congestion the router drops the double-spacing rule of a clock root
  net one net at a time and starts its iterations again. The rule is now
  dropped before routing.

=========================  ======================  ============================================
run                        overflowing gcells      where
=========================  ======================  ============================================
trial, M2 to M7            12,593 (iteration 15)   inside the slices, south-east corner
run A, M8 added            1,334 (iteration 25)    south-east corner, three nets over the cache
run B, all four changes    181 (iteration 30)      leaf lane 0 in the south-east corner
=========================  ======================  ============================================

What is left in run B lies in 30 x 20 um at the south-east corner, each gcell
over by one track (capacity 18 to 27), on nets of ``g_lane[0].u_leaf_lane``.
Global route lets that through (``-allow_congestion``) and the detailed router
decides.

Repair after global route
-------------------------

The stock stage repairs on the global route's parasitics and routes the
changed nets again after each repair. In run B that repair read setup WNS
-201.9 ps on 532 endpoints (``u_updates/room_q[0]``) and took 18 minutes
(``RSZ-0062``, not all repaired). Every call of ``global_route`` resets
``-allow_congestion``, so the incremental routes that follow stopped on the
overflow that the first route had let through (``GRT-0116``, node cache run
M), and, with the flag added to them, left no routes for the parasitics
(``EST-0005`` after 41 minutes, run B). The node cache and the top now take
``flow/scripts/global_route.tcl``: one route, the guides and the database,
with no repair. The tree stage's repair stands, and the routed database is
read on extracted parasitics and mended by a scripted ECO.

Detailed route
--------------

Run B's detailed route (six threads) read 20,994 violations after its first
pass, then 11,234, 9,899, 8,066 and 7,559 after the next four, each pass taking
10 to 25 minutes. It had not finished when this pass ended, and where the violations
lie has not been read. The top therefore has no GDS and no sign-off run yet,
and flat timing on extracted parasitics waits for it and for the routed cache.


Run C (commit e7bea5e) is the first top laid out on the partitions' own
clock-tree views (views stage) and with repair in the global-route stage.
Its figures and detailed route are in ``views_and_repair.rst``.
