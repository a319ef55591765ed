Partition placement
===================

Both partitions were taken through synthesis, floorplan, global placement,
detailed placement and a timing repair with the project's flow (``make
place-rtu_slice``, ``make place-rtu_node_cache``, six threads). The flow's own
report (``place_report.txt``) gave:

.. code-block:: text

   level rtu_slice: 89414 cells, 13264 um2 of cells, 2258 um2 of macros, core 27696 um2
   thresholds: R 67467 (75.5%), L 21947 (24.5%)
   setup WNS -2.5 ps, TNS -9.8 ps, 6 endpoints failing
   worst slack from inputs -2.5 ps, to outputs 40.2 ps

The very first placement ran with four box-test lanes (110,687 cells) and ended
at -98.9 ps, its worst path a 13-level chain of OR, AO and MAJ cells inside the box
tester, from a register of the node's boxes to a lane's plane value. With two lanes
(placement A, an outline of 207.36 x 153.36 um) the slice closed to -0.8 ps.
Placement B, at the smaller outline of commit 5747ebf, ended 2.5 ps short with six
endpoints failing, its worst path starting at a partition input. No SLVT cell is
used (24.5% LVT).

The project's floorplan check then read the slice's utilization at the floorplan
as 56.1% against the plan's 52%, so the outline was grown to 203.52 x 152.736 um
(commit 9d78689), which gives 51.2% by the same count. That outline has been
placed only to global placement, in the CI run; its timing after detailed
placement has not been measured.

The node cache's first placement closed to -2.0 ps (five endpoints). A second
placement with flow settings still being changed (after 5747ebf, not committed)
ended at -159.2 ps, with the worst paths at the outputs; it is recorded here
because it ran, and decides nothing yet.

Scan chains were stitched after global placement, four a partition: 16,953 slice
flops (4,238 or 4,239 a chain) and 6,819 cache flops, every flop on one chain, by
the floorplan check.

Not run yet: the top's placement, clock trees, routing, and every sign-off check
beyond the early constraint checks. The reserved 120 ps of setup margin on the
bank-select paths of the node cache (the paths from the request pins and the fill
pins into the first cache register) has not been read from a placed run.

Placement C of the top
----------------------

A later run with flow settings that are not committed (placement of the top against
the partitions' placed views, with the slice at -2.0 ps and the cache at -0.8 ps in
the same settings) placed ``rtu_top`` at -222.5 ps, TNS -31,119 ps, 339 endpoints.
Two causes were read from its paths: ``rst_n`` runs from the port into the
partitions and all four strips unregistered, so the top's 400 ps budget and the
partitions' 350 ps input budget cannot both hold (review row C8); and leaf lane 0
was placed in the south-west corner, so its outputs reach the east pins late
(-187 ps). Fences, holding the port registers during global placement and moving
them afterwards did not converge. The same run read the bank-select paths of the
node cache at 150.2 ps and more (fill bank 276.5 ps), above the 120 ps margin, but
only with a flow-only delay bound on those paths.

Top placement with registered resets
------------------------------------

The top was placed again on the same partition views (placed, slow corner) with
``make place-rtu_top FLOW_CORES=3``, first with ``rst_n`` registered once (run 1).
That removed the reset from the worst paths but not leaf lane 0, which the placer
still put in the south-west corner after its slices. Its output registers drove
the east pins across 560 um, and ``leaf_ready`` came back the same way into their
input muxes:

.. code-block:: text

   leaf_addr[6] (output)      520.00  722.99 -202.99 (VIOLATED)
   leaf_ready[0] -> g_lane[0].u_leaf_lane/out_data[53]$_DFFE_PP_/D   -188.3 ps

The remaining causes were of one kind. The global placer sees wire length, and a
register between two far ends (a slice pin and the east pins, or the intake and a
slice) sits wherever the length is equal, which at about 1.3 ps/um with placement
parasitics is often a cycle away from one end. The fixes, in the order that the
runs found them:

* ``rst_n`` goes into one register for each partition and strip
  (``rtu_top_reset``, kept apart from synthesis by its own instance), all at the
  same edge, so the reset latency at the ports is unchanged. Each partition's
  copy stands at the partition's ``rst_n`` pin, whose logic inside needs about
  490 ps of the cycle.
* The port registers are placed at their pins and held there during global
  placement (``global_place_pre_top.tcl``). Moving them only afterwards left the
  logic behind them at the far end.
* After global placement (``global_place_top.tcl``) a few groups are moved into
  boxes, each keeping its shape: lane 0 beside lane 1 in the south-east corner,
  the leaf spine registers of slices 0 and 1 and the credit registers of those
  slices in the south strip half way, the tmax update stages of slices 0 and 1
  below slice 1, and the ray data registers of slices 2 and 3 100 to 220 um from
  the west edge in the north and south strips. The gates between an input port
  and port registers alone (the ready muxes and their select) stand at the pin,
  and every output inverter stays with its register.
* ``set_max_transition 320`` for the whole level, because the partitions' views
  carry no slew limit and nets into them were left unbuffered (2.7 ns of slew at
  ``u_slice3/ray_data[249]``).
* ``scan_in[19:0]`` reach only the partitions' scan inputs and no flop in
  functional mode, so their setup is timed in the shift mode only.

Two attempts with region constraints for the groups failed in global placement:
timing-driven, the resizer stopped on the scan enable net (``RSZ-2008 wire step
options empty``); without timing, the region of the north strip diverged
(``GPL-0305``). Moving the groups after placement replaced them.

=====  ==========================================================  =========  ===========  =========  ======
run    change                                                      WNS (ps)   TNS (ps)     failing    cells
=====  ==========================================================  =========  ===========  =========  ======
C      committed RTL, ``rst_n`` unregistered                        -222.5     -31,119      339        18,312
1      ``rst_n`` registered once                                    -203.0     -25,218      197        18,099
4      one reset register per partition and strip, port             -225.8     -20,111      205        19,060
       registers held at their pins
7      groups moved after placement, gates at the input pins        -181.1     -12,432       84        22,834
10     lane 0 in the south-east corner, spines half way, output     -155.2      -8,788       76        19,703
       inverters with their registers, slew limit
11     lane 0 box moved up to the east pins                           -7.5         -7.5        1        19,778
=====  ==========================================================  =========  ===========  =========  ======

Run 11 is the placement of record:

.. code-block:: text

   level rtu_top: 19778 cells, 4039 um2 of cells, 162741 um2 of macros, core 202387 um2
   thresholds: R 11741 (59.4%), L 8037 (40.6%)
   setup WNS -7.5 ps, TNS -7.5 ps, 1 endpoints failing
   worst slack from inputs 72.7 ps, to outputs 202.6 ps

The one failing path runs from the intake's valid register at the west pins
through the dispatch logic to the ray valid register of slice 3, which must stand
by that slice because its ``ray_valid`` logic takes 587 ps. Runs 2, 3, 5, 6, 8 and
9 (registers moved to every partition pin, placement without timing or without
its buffers, the clock gates of the ray stages moved away from their valid
registers, lane 0 100 um short of the east pins) were worse and are not kept. The placement
figures rest on the partitions' placed views and the slow corner only, with ideal
clocks. The testbench's twelve runs pass on the RTL of run 11. ``runs/rtu_top_placed.png``
shows run 11.

Global route of the strips
~~~~~~~~~~~~~~~~~~~~~~~~~~

Review row R10 was read from a global route of the top placed on views of the
partitions' clock-tree databases (placement 12 in *Top clock tree*), before any
clock tree, in a session of its own with the kit's 25% layer adjustment. The
router did not clear its overflow within 20 minutes, so it was run again with
congestion allowed and five extra iterations:

.. code-block:: text

   Total          6258433       1665696           26.62%            19 / 19 / 52733
   M2 overflow 7629, M3 39560, M4 1054, M5 3109, M6 293, M7 1088
   timing with global-route parasitics: WNS -209.5 ps, TNS -955.0 ps, 10 endpoints

The table counts, at every 2.5 um across each strip, the nets with a route
segment on the layer that spans that point, against the strip's tracks after
the adjustment, and gives the worst point.

======  ======  ==========  =========  ======  ======
strip   layer   nets        at (um)    tracks  usage
======  ======  ==========  =========  ======  ======
south   M4      363         111        358     101%
south   M6      220         111        269     82%
north   M4      192         284        233     82%
north   M6      123         321        175     70%
west    M3      215         172        185     116%
west    M5      147         192        139     106%
east    M3      182         26         185     98%
east    M5      135         29         139     97%
======  ======  ==========  =========  ======  ======

Every strip but the north one on M6 is above the plan's 70%. The south strip is
worst at 111 um, where the ray data registers of slice 3, the leaf spines and
the credit registers of slices 0 and 1 were moved in placement 11, and the west
strip carries the ray bus, the leaf and completion lines of slices 0 and 1 and
their update lines past each other. The strips must grow, or those groups move
into the channels, before the top can route. The overflow of M2 and M3 lies in
the same places.
