Fairmont-RTU integration notes
==============================

Fairmont-RTU is the BVH traversal unit of one shader multiprocessor, placed 96
times on the GPU. It takes rays from the ray dispatcher on its west edge, sends
leaf requests to the triangle unit on its east edge, fetches tree nodes from the L1
to the north through its own node cache, and has its register port and clock entry
on the south edge.

The unit is one hard block, ``rtu_top``, built for ASAP7 at 1.0 GHz. It is not
signed off. Every miss that stands is listed under Known limitations with the run
that measured it. The runs are recorded in *Third pass: every level rebuilt, known
misses moved ahead of routing* and *Third pass: own checks on the routed build,
flat timing, slice ECO, top sign-off*, and "the third pass" below means that build.


Instantiation
-------------

``rtu_top`` has no parameters and measures 594.432 x 371.52 um. Its ports and
their protocols are given in *Fairmont-RTU interface*, section Ports. Each pin
stands on the edge that the interface names for it, with the west and east pins on
M4 and the north and south pins on M5. The block routes signals on M1 to M7 and
carries power on M8 and M9. Its LEF obstructs every layer over the whole outline,
so the chip routes nothing across the unit.

Beside its own logic in the strips, the block holds two kinds of hardened
partition. Their instances and scan chains matter to flat timing and to test.

====================  =============================  =====================  ==============
instance              module                         size (um)              scan chains
====================  =============================  =====================  ==============
``u_slice0`` to       ``rtu_slice``, traversal       203.52 x 152.736       4 each
``u_slice3``          slice
``u_node_cache``      ``rtu_node_cache``, node       120.96 x 317.472       ``[19:16]``
                      cache with its crossbar
top strips            ``rtu_top``'s own logic                               ``[20]`` on
                                                                            ``clk``, ``[21]``
                                                                            on ``reg_clk``
====================  =============================  =====================  ==============

Slice n takes ``scan_in[4n+3:4n]``. For flat timing, each partition's netlist and
SPEF are read under its instance path, as ``make flat-timing`` does.


Clocks
------

===========  ======  ====================================================
clock        period  notes
===========  ======  ====================================================
``clk``      1.0 ns  core clock, enters at the middle of the south edge
``reg_clk``  5.0 ns  register port only, asynchronous to ``clk``
both         10 ns   in scan shift, with ``scan_en`` high
===========  ======  ====================================================

The two clocks need no phase relation. Every crossing between them inside the unit
goes through a two-flop synchronizer or is held stable by the four-phase handshake.

Each partition builds its own tree from its ``clk`` pin. The top's trunk feeds each
partition pin early by that partition's insertion delay, so that registers at both
ends of a partition crossing see the same arrival within 30 ps. The top of the
third pass (run E) was built to 415 ps for the slice and 463 ps for the cache at SS,
the partitions' figures at their clock-tree stage. After routing, the clock check
on the final databases (``make clock-check CLOCK_STAGE=6_final``, third pass) reads
these register arrivals in ps, counted from the clock pin of the partition alone
or from the unit's ``clk`` pin:

=================================  ========================  ========================
registers                          SS, mean (range)          FF, mean (range)
=================================  ========================  ========================
slice alone                        413.9 (371.8 to 440.5)    238.4 (209.7 to 262.6)
node cache alone                   521.3 (448.1 to 614.7)    325.9 (274.4 to 393.1)
top's own, from ``clk``            710.0 (94.5 to 828.5)     439.8 (51.6 to 542.4)
slices in the top (four means)     653.7 to 686.4            403.4 to 435.5
node cache in the top              802.7                     493.5
=================================  ========================  ========================

The cache's routed tree came out 58 ps later than its clock-tree stage, and the
top's feeds were balanced on placement parasitics, so every partition crossing of
this build misses the 30 ps.


Resets
------

=============  ====================  ===================================================
reset          minimum length        what sets it
=============  ====================  ===================================================
``rst_n``      512 ``clk`` cycles    the L1's longest fill latency (400 cycles), the
                                     core reset's synchronizer into ``reg_clk`` and
                                     every core pipeline
``reg_rst_n``  4 ``reg_clk`` cycles  the register front end and its acknowledge
                                     synchronizer
=============  ====================  ===================================================

Both resets are synchronous and active low, and each must meet its port budget
below. They may be asserted alone or together, in any order and at any time.
``rst_n`` drops every ray in flight without a completion. ``reg_rst_n`` touches
only the register port's front end.


Port budgets
------------

A budget is the share of the period that lies outside the block, before its port
register on an input and after it on an output. Every budget counts from the mean
clock arrival at the level's own registers, with the register nearest that mean as
the reference pin. The constraints take it from the sign-off tool's SDC procedures
(``at_mean_arrival``), so a timing session on a routed database must set
``::clock_tree_built`` before it reads them. Before the clock tree, the budgets
count from the ideal clock edge. Inputs are driven by a
``BUFx2_ASAP7_75t_R``, outputs drive 10 fF, and every minimum delay is 0 ps.

Unit
~~~~

=====  ==============================================  ===============  ===========
edge   ports                                           reference        budget (ps)
=====  ==============================================  ===============  ===========
west   ``ray_in_*``                                    ``clk``          400
east   ``leaf_*``, ``tmax_*``, ``done_*``              ``clk``          450
north  ``miss_*``, ``fill_*``                          ``clk``          550
south  ``reg_req``, ``reg_write``, ``reg_addr``,       ``reg_clk``      2,000
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
       ``reg_rst_n``
south  ``rst_n``, ``scan_in[20:0]``,                   ``clk``          400
       ``scan_out[20:0]``
south  ``scan_in[21]``, ``scan_out[21]``               ``reg_clk``      400
south  ``scan_en``                                     both             400
all    every port in ``scan_shift``                    10 ns clocks     3,000
=====  ==============================================  ===============  ===========

Partitions
~~~~~~~~~~

A crossing between two partitions, or between a partition and a top strip, has one
``clk`` period. Its 1,000 ps are shared as 250 ps for the driver, 100 ps for the
channel and 650 ps for the receiver (*Fairmont-RTU design specification*, section
Partition port budgets). So every partition input has an input delay of 350 ps,
the driver's and the channel's shares, and every output an output delay of
1000 - 30 - 250 = 720 ps, which leaves the driver its 250 ps after the 30 ps setup
uncertainty. A crossing whose two sides meet their delays takes at most 250 + 100 +
620 ps, and the 30 ps uncertainty fills the period.

``rtu_slice``:

========================================================  ===  ================  ===========
ports                                                     dir  reference         budget (ps)
========================================================  ===  ================  ===========
``node_rsp_*``, ``wake_*``, ``node_req_credit``           in   ``clk``           350
``node_req_valid``, ``node_req_slot``,                    out  ``clk``           720
``node_req_line``
``ray_valid``, ``ray_id``, ``ray_data``                   in   ``clk``           350
``ray_credit``                                            out  ``clk``           720
``leaf_credit``                                           in   ``clk``           350
``leaf_valid``, ``leaf_ray_id``, ``leaf_addr``,           out  ``clk``           720
``leaf_tmax``
``update_valid``, ``update_ray_id``, ``update_hit``,      in   ``clk``           350
``update_tmax``
``update_room``                                           out  ``clk``           720
``done_credit``                                           in   ``clk``           350
``done_valid``, ``done_ray_id``                           out  ``clk``           720
``rst_n``, ``root_line``                                  in   ``clk``           350
``visit_event``, ``depth_error``                          out  ``clk``           720
``scan_en``, ``scan_in``                                  in   ``clk``           350
``scan_out``                                              out  ``clk``           720
every port in ``scan_shift``                              all  ``clk`` at 10 ns  3,000
========================================================  ===  ================  ===========

``rtu_node_cache``:

========================================================  ===  ================  ===========
ports                                                     dir  reference         budget (ps)
========================================================  ===  ================  ===========
``req_valid``, ``req_slot``, ``req_line``                 in   ``clk``           350
``req_credit``                                            out  ``clk``           720
``rsp_*``, ``wake_*``                                     out  ``clk``           720
``miss_credit``                                           in   ``clk``           350
``miss_valid``, ``miss_line``                             out  ``clk``           720
``fill_valid``, ``fill_line``, ``fill_data``              in   ``clk``           350
``rst_n``, ``invalidate``                                 in   ``clk``           350
``miss_event``                                            out  ``clk``           720
``scan_en``, ``scan_in``                                  in   ``clk``           350
``scan_out``                                              out  ``clk``           720
every port in ``scan_shift``                              all  ``clk`` at 10 ns  3,000
========================================================  ===  ================  ===========

Inside the cache, the flow alone times the two low bits of each ``req_line`` and of
``fill_line`` 120 ps short of the period, to keep room for the late change of bank
selection. Sign-off does not carry that margin.


Power
-----

The unit has one supply pair, VDD and VSS, at 0.63 V at the slow corner. Its supply
pins are the M9 straps. The partitions have their supply pins on M6, and the top's
M7 straps join them.

=====  =====================================  =====================================
layer  partitions                             top
=====  =====================================  =====================================
M1,    rails 0.018 um wide along the cell     the same, in the strips
M2     rows
M5     straps 0.12 um wide, pitch 4.32 um     straps 0.12 um wide, pitch 5.4 um,
       (slice) or 3.24 um (cache)             in the strips
M6     straps 0.288 um wide, pitch 4.32 um    straps 0.288 um wide, pitch 5.4 um,
       (slice) or 5.4 um (cache), and the     in the strips
       supply pins
M7                                            straps 0.544 um wide, pitch 10.8 um
M8                                            straps 3.2 um wide, pitch 12.5 um
M9                                            straps 4 um wide, pitch 50 um, the
                                              unit's supply pins
=====  =====================================  =====================================

The SRAMs have their supply pins on M4 and take them from the M5 straps that cross
them.

Power enters through bumps on M9, each rail on a 50 um pitch. There are 84 bumps
per rail, 12 straps by 7 rows. VDD bumps sit on the VDD straps at x = 17.08 + 50i
um and y = 25 + 50j um, and VSS bumps on the VSS straps at x = 11.08 + 50i um and
y = 50 + 50j um (i from 0 to 11, j from 0 to 6), so the rails stagger by 25 um.
Each pad is 16 um across. ``scripts/bump_sources.py`` writes these points into the
top's sign-off settings, whose IR check feeds every pad at five points 4 um apart.

The grid and bumps above are those of the flow's scripts. The third pass, whose
views and figures this document quotes, was built with the cache's M5 straps at
5.4 um, the top's M8 straps 1.6 um wide on a 25 um pitch and its M9 straps 1.6 um
wide, with the VDD straps and bumps at x = 13.08 + 50i um.

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is split into 2% for
the top grid and 1% inside each partition, because their drops add. The slice
reads 0.820% (VDD) and 0.762% (VSS) in its full sign-off run of the third pass.
The cache and the top miss their shares (Known limitations). The top's sign-off
power check reads 322.7 mW for the unit at TT with the workload run's activity, of
which 315.0 mW lie in the partitions (full sign-off run of the top, third pass).


Surrounding units
-----------------

L1
~~

* Every miss transfer (``miss_valid`` and ``miss_ready`` high) must be answered by
  exactly one fill of the same line, and no fill may come without a miss.
* A fill must arrive within 400 ``clk`` cycles of its miss transfer. The unit's
  minimum core reset of 512 cycles rests on this bound, because every fill of a
  miss sent before a core reset then lands during the reset and is dropped. A later
  fill would be taken for a new miss of the same line and could install a line
  from before the reset.
* Fills may come in any order and back to back, one per cycle, with
  ``fill_valid`` high for one cycle each. They cannot be held off.
* ``miss_ready`` may be held low for any time. At most eight misses are
  outstanding.
* A line can be requested again after its fill, with no eviction between, when the
  unit turned that fill away because another line held its place or waited for it
  first (*Fairmont-RTU interface*, section The node cache at the ports). While other
  lines of that place are being stored, one line can be requested in this way more
  than once. How often depends on how long the place stays held and how fast the L1
  answers. Each such request is a normal miss transfer and must be answered like any
  other, with a fill of its own within the 400 cycles.
* Node data must be current when the L1 reads it for a miss. The unit does not
  snoop, so software invalidates the node cache after changing the tree.

Triangle unit
~~~~~~~~~~~~~

* It must answer every leaf request with exactly one tmax update, on the lane
  that carried the request, in any order and after any delay. An update without a
  hit still has to be sent, because it is the leaf's completion.
* ``tmax_ready`` is low throughout a core reset and while a slice's update queue is
  full. *Fairmont-RTU interface*, section Transfers, bounds how long.
* Across a core reset of the unit alone, the triangle unit is either reset with it,
  or it returns or discards every leaf request that it accepted before the reset
  before the dispatcher reuses any ray ID that was in flight at the reset. An old
  update would otherwise land on a new ray with the same ID, lower its tmax and
  complete it early. The unit accepts and drops an update that matches no ray.
* The leaf lanes can be held off (``leaf_ready`` low) for any time. The unit then
  stops issuing without losing a request.

Ray dispatcher
~~~~~~~~~~~~~~

* A ray ID must be unique among the rays in flight, from the ray's transfer to its
  completion transfer. An ID can be reused in the cycle after its completion.
* A core reset ends every ray in flight without a completion. The dispatcher must
  count those IDs as lost, and reuse them only under the triangle-unit rule above.
* ``ray_in_ready`` is low during a core reset and while every slot is busy. A ray
  is accepted only when a slot is waiting for it.

Software
~~~~~~~~

* ROOT is written only while no ray is in flight. Rays accepted after the write's
  acknowledge start at the new root.
* After the tree in memory has changed, software writes CONTROL.INVALIDATE. Rays
  accepted after that write's acknowledge see only the new nodes.
* A register access that meets a core reset is acknowledged once, but a write may
  be performed before the reset and then cleared by it (*Fairmont-RTU interface*,
  section Collisions). ROOT is therefore written after a core reset has ended. A
  register access cut by ``reg_rst_n`` may be performed again if ``reg_req`` is
  still high afterwards, which every register tolerates.

Throughput
~~~~~~~~~~

The unit's peak is two node visits per cycle. The testbench's workload run, with
every node a cache hit, sustains 96.4% of it (1.93 visits per cycle) in the bench
of the third pass's sign-off runs. The two leaf lanes carry up to one leaf request
per node visit at peak, and the reference model's workload scene makes 0.138.
Misses, bank conflicts and east back-pressure lower the rate. Axis-parallel rays
visit many more nodes (99.75 per ray against 9.16 on the reference model's workload
tree).


Hand-off views
--------------

``make handoff`` collects the views of every level under ``build/handoff/LEVEL``
from the level's final database, a partition's from its ECO database when that
exists. A step runs again only when the content of one of its inputs changes, and
it fails when an input is missing. ``build/handoff/MANIFEST.txt`` lists every file
with its size, its SHA-256, its database and how it was made.

===========  ===================================  ===============================================
view         files                                how they are made
===========  ===================================  ===============================================
GDS          ``LEVEL.gds``                        copied from the flow's final stage. The top's
                                                  GDS contains the partitions' layouts, each
                                                  from its ECO. The kit has no layout for the
                                                  register file, so every SRAM stays an empty
                                                  cell.
LEF          ``LEVEL.lef``                        a partition's copied from the flow's abstract
                                                  stage, the top's written from its database by
                                                  ``flow/scripts/handoff_lef.tcl``, each with
                                                  obstructions over the whole outline
Liberty      ``LEVEL_slow.lib``, ``_typical``,    partitions only, written by
             ``_fast``                            ``flow/scripts/handoff_liberty.tcl`` from the
                                                  routed database and its SPEF in ``func`` mode,
                                                  one session a corner (SS, TT, FF)
netlist      ``LEVEL.v``                          copied from the flow's final stage
SPEF         ``LEVEL_slow.spef``, ``_typical``,   copied from the flow's extraction with the
             ``_fast``                            kit's rules, which hold one process corner, so
                                                  the three files are the same. Sign-off's own
                                                  extraction of each corner reads the same
                                                  parasitics.
SDC          ``LEVEL.func.sdc``,                  copied from ``constraints/``
             ``LEVEL.scan_shift.sdc``
===========  ===================================  ===============================================

The Liberty views are written from the functional SDC without its driving cells.
``write_timing_model`` counts a port's driving cell into the port's arcs, the
clock port's into every arc, and the chip supplies the real drivers. With several
corners loaded in one session, the fast view took the slow clock-to-output, so
each corner has a session of its own.

The run on the third pass's databases wrote 30 files, 1,556,355,041 bytes in all,
in 112 s at ``make -j 4`` beside other jobs on the machine. Run again with nothing
changed, it took 3 s. Pointed at a missing database, it stopped on the first view
that needed it.


Late change to bank selection
-----------------------------

After sign-off, the node cache's bank becomes ``line[1:0] ^ line[3:2]``, while the
index (``line[7:2]``) and the tag (``line[25:8]``) stay as they are. Siblings that
the tree builder puts four lines apart then fall in four banks. The change touches
``rtu_bank_select`` alone and is made as an ECO on the routed node-cache database,
with the cache's outline, pins and SRAM placement kept. So the top's netlist, LEF
and constraints stay as they are, while the unit's GDS must be made again with the
ECO cache's layout.

``make handoff-eco`` adds the ECO's views and the ECO database itself under
``build/handoff/rtu_node_cache_eco``, and it fails unless the ECO's LEF equals the
frozen cache's. Until the ECO database exists, the target fails on it. The change
count will be entered from the ECO run.

==========================================  ===============  ==========================
figure                                      value            run
==========================================  ===============  ==========================
instances changed                           not yet run      ECO run
equivalence with the patched RTL            not yet run      ECO run
ECO LEF equal to the frozen cache's         not yet run      ``make handoff-eco``
==========================================  ===============  ==========================

The third pass's cache has no spare cells beside ``rtu_bank_select`` yet. The
flow places them, XOR2 among them, from the cache's next build on.


Known limitations
-----------------

Timing figures that involve an SRAM rest on the kit's typical-only SRAM views,
derated by 10%, and are estimates.

==============  ============================================================  ================================
level           limitation                                                    run
==============  ============================================================  ================================
cache           setup -36.5 ps at SS on one path, slice 0's queue credit to   sign-off run of the node cache
                bank 1's low data SRAM address                                after its timing ECO
cache           slew up to 332.7 ps at SS against 320 ps on 3 answer          sign-off run of the node cache
                register inputs                                               after its timing ECO
top             not routed on the current RTL: the detailed route stood at    closing ECO build
                36 to 38 violations in the south-east leaf lanes when it
                was stopped, so the rows below are the third pass's
top             setup -313.2 ps at SS on the long crossings round the         full sign-off run of the top,
                cache, hold -22.2 ps at FF at input ports                     third pass
top             slew up to 992.2 ps at SS on 328 pins                         full sign-off run of the top,
                                                                              third pass
top             296 router markers, 156 DRC markers and 17 LVS shorts,        full sign-off run of the top,
                most in the south-east leaf lanes                             third pass
top             IR drop 4.427% (VSS) and 3.952% (VDD) against 2%, at the      sign-off IR run with the bumps,
                slices' supply pins                                           third pass
top             clock slew 254.6 ps at TT on 89 pins, port skew up to         full sign-off run of the top,
                84.9 ps at FF against 50 ps                                   third pass
unit            flat timing: setup -313.2 ps at SS, hold -80.5 ps at SS and   ``make flat-timing
                -68.9 ps at FF in ``func``, hold -62.6 ps in ``scan_shift``   FLAT_SOURCE=signoff``, third pass
unit            every partition crossing over 30 ps of skew, up to 204.1 ps   ``make clock-check
                at SS and 141.3 ps at FF                                      CLOCK_STAGE=6_final``, third pass
views           the third pass's flow views, on which the top was laid out    hand-off views of the third pass
                and signed off, kept the ``BUFx2`` driving cell on inputs.    against the flow's
                Against the hand-off views their setup arcs were 6 to 113 ps
                longer and their hold arcs 5 to 113 ps shorter at SS (2 to
                35 ps at FF), so the top's hold into the partitions read
                better than it was. The flow's views stage writes no
                driving cell since commit 5908daa, and the top has not been
                signed off on such views yet.
views           the Liberty views hold the ``func`` mode only, and the SDCs
                need the sign-off tool's SDC procedures to be read
==============  ============================================================  ================================

Each miss of a sign-off check has its row, with the same figure, in
``signoff/pending``. The flat figures do not use the Liberty views, so they are
free of the driving-cell error above.
