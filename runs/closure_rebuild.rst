Closure pass, rebuild
=====================

Every level was built again from synthesis into an empty build folder, on the
RTL of commit be70bb6 with two reasoned RTL changes (below), so no database of
the earlier closure runs was reused. Figures are at SS unless a corner is named,
and come from the flow's own reports unless a sign-off run is named.

Update room of the slice
------------------------

Counting the edges of the tmax-update path showed that the slice's room count
was one edge short. The slice withdraws its room when the queue, the hits on
their way in and ``HEADROOM`` more would exceed 16 entries. After the room flop
falls, the top can still accept update pairs at five edges the count has not
seen: one pair waits in the top's accept register (``valid_q``), and four more
can be taken while the falling room passes ``room_q`` and ``ready_q``. With
``HEADROOM`` = 8 a burst of hits for one slice, while its update engine gets no
SRAM grant, writes a 17th entry over the oldest one.

A formal check of the path from the east pins into slice 0's queue
(``tb/formal``, SymbiYosys with Yices) decided it both ways:

============================  ===================================================
run                           result
============================  ===================================================
``make formal-room-faults``   With ``HEADROOM`` = 8 the assertion
                              ``queue_never_overflows`` fails at step 35 (edge
                              17). Both lanes transfer at edges 6 to 14, the last
                              room decision is taken at edge 11 with 7 counted,
                              and the queue reaches 15 with two more arriving.
``make formal-room``          With ``HEADROOM`` = 10 the bounded check to 40
                              cycles passes (179 s), k-induction proves it for
                              every depth (53 s), and the cover ``queue_fills``
                              reaches 16 entries, so 10 is also the smallest
                              value that holds.
============================  ===================================================

The harness leaves every input free (other slices' room held at 1, the worst
case), assumes only a two-cycle reset, grants that follow requests, and
distinct ray IDs in busy slots. It models slice 0 only; the other slices use the
same RTL and latency. Both targets run in CI.

Crossings to slices 2 and 3
---------------------------

The top's global route of the closure pass missed setup by 195.9 ps from the
ray register to ``u_slice3/ray_data`` and by 123.9 ps on the slot credits of
slices 2 and 3 into the intake, since their ray pins face the east strip about
570 um from the west pins. Slices 2 and 3 now take a second ray register
beside their ray pins (5 cycles to the ray record, the specification's limit)
and a register on their credits halfway back to the intake (review row C11). At
placement the first ray registers of those slices move whole into the strips,
the second beside the ray pins, the completion spines of slices 0 and 1 halfway
to the completion merge with their leaf spines, and the room registers of
slices 0 and 1 into the south strip, each with any gate that feeds only the
moved register.

The testbench's latency run now sends each kind of ray to every slice and
expects the far slices' ray figures to be exactly one cycle longer (12/13,
33/34 and 34/35 cycles). It fails on RTL copies with the second ray register on
no slice, on every slice, or with the intake's first ray sent to slice 1.

=========================================  ============  ============
top, global route (SS unless named)        closure pass  this build
=========================================  ============  ============
setup WNS                                  -387.9 ps     -84.9 ps
failing setup endpoints                    408           23
hold WNS (FF)                              -65.7 ps      -123.7 ps
failing hold endpoints                     n/a           301
overflowing gcells                         11            32
=========================================  ============  ============

The worst setup endpoints are now the scan paths of the functional mode
(``scan_out[11]`` -84.9 ps, ``u_slice2/scan_in[2]`` -79.2 ps and the other
partitions' scan inputs), then ``u_miss_merge`` count -29.7 ps. The crossings
of the closure pass's table are no longer among them. Hold is now the top's
problem: the input ports' registers are clocked well after the mean from which
their budgets count. ``miss_ready`` into ``u_miss_merge/ready_q`` reads an
input delay at 727.5 ps and the register's clock at 914.9 ps at SS, so repair
could not add the 161 ps of delay that path needs without breaking its setup
through the same input. The top's taps deliver 792 to 816 ps, while the budget
mean of the top's clock-tree stage is 762.1 ps. This build used the node cache's
clock-tree views of its first floorplan of this build (strips of 10 um), so the
top has to be laid out again on the final cache views. Its detailed route was
not started.

Node cache: width of the centre channel
---------------------------------------

The closure pass's cache (10 um strips, 32.3 um channel) routed globally without
overflow, but its detailed route still had 500 violations after eleven passes,
all in the channel beside the inner rows. Three attempts followed, each judged
at global route:

=====================================  ================================================
attempt                                global route
=====================================  ================================================
inner rows' stretch of the channel     did not settle: 1,667 gcells one track over on
keeps 45% of M3 and M5 back            the horizontal layers round the channel after
(region adjustment)                    ten iterations. The first try also covered the
                                       SRAMs' edges, where the reduction wrapped round
                                       (GRT-0114, 164 warnings) and made M3 ten times
                                       its size; the region then stopped 2 um short.
the same stretch keeps a fifth back    did not settle: vertical overflow of 7 to 12
(the kit's quarter in all)             tracks a gcell in both inner stretches and the
                                       band, 286 gcells after ten iterations
strips of 6 um, channel of 40.3 um     channel clear, but 832 gcells over (up to 3
                                       tracks) along the strips beside the south
                                       block's inner row, where the answers run to the
                                       slices' pins; setup -273.5 ps before repair
strips of 8 um, channel of 36.3 um     no overflow (M3 46.8%, M5 36.4%); setup -47.7 ps
                                       (38 endpoints, the north half's answers to
                                       slice 3), hold +4.6 ps (FF)
=====================================  ================================================

The demand on the inner stretch is real: held to 76% of its tracks, the
router could not move the passing lines over the SRAM columns, and with 6 um
strips the answers' way along the strips ran short instead. The 8 um strips
give the channel 12% more tracks than the closure pass's floorplan and keep
the strips clear.

Mutants of the new draws
------------------------

The mutant draws follow the RTL, so the changes above drew new sets for the
slice and the top. A CI trial on commit 64c8740 caught 25 of 30 at both levels,
below the bar of 26. The testbench now checks each ray's leaf-request order
against the reference model when every triangle answer is a miss, and its
``deep_parallel`` run ends with a new case (``boxes``: inverted slabs, entry
ties, saturated and out-of-range keys, non-finite bounds). On the slice that
caught mutant 6 (the near/far sign compare), 26 of 30 (run of commit be70bb6's
testbench, 8.5 minutes at -j 4). The ``latency`` run then gained two phases, box
planes (every slice reads a node from every bank, with rays half a step inside
and outside each box plane) and a line tree built by the testbench (a runner ray
in every slot above parked rays, and all eight miss entries taken with no fill
returning). On the top those caught 2, 19, 20 and 26, 29 of 30, and control
rose from 16 to 17 of 20 (mutant check of commit 9a2d139's testbench in a copy
of the tree). Mutant 29 inverts the clock of one slot's clock gate, whose
registers then load the same values half a cycle early, which a zero-delay
simulation cannot see. Mutants 0 and 21 cannot
change the slice's outputs: 0 gives a NaN tmin key a fraction bit, which sorts
below minus infinity and only compares differently with a minus-infinity key,
which no far key is and which the order stage passes anyway; 21 counts an
infinite near key as above range in one lane, and a lane never produces plus
infinity for a near key. Mutants 22 and 24 hold an SRAM's or a register
file's read enable high, as in the earlier draws.

Node cache: detailed route on the 36.3 um channel
-------------------------------------------------

The cache's detailed route (ten threads, no cap on its passes) ran after the
slice's ECO session was stopped, and took 53 minutes:

========  ==========  ==================================
pass      violations  closure pass (32.3 um channel)
========  ==========  ==================================
0         23,792      32,559
1         10,877      15,222
2         10,528      6,160
3         2,432       4,019
4         974         3,037
5         404         2,515
6         184         1,687
8         59          707
10        10          544
12        3           n/a
14 to 63  2           n/a
========  ==========  ==================================

After pass 5, 394 of its 404 markers still lay in the channel beside the inner
rows (269 north, 125 south), mostly on M2 and M3 (end-of-line keep-outs,
spacing and shorts), and the router cleared them over the next eight passes.
The two markers left are M4 spacing between the tag SRAMs of the centre band:
``u_bank0_tag``'s ``rdata[0]`` pin wire against ``u_bank2_tag`` and
``u_bank1_tag``'s against ``u_bank3_tag``, where the two rows of tags abut on the
centre line. A gap between the tag rows would clear them; it needs the floorplan
again, so it waits for the cache's sign-off run to show whether its DRC check
sees them.

The final stage (fill, GDS and the flow's extracted report) reads 37,642 cells
at 50.6%, setup -130.3 ps at SS on 301 endpoints (TNS -12,239.6 ps) and hold
-4.3 ps at FF on one endpoint. Every one of the worst setup endpoints is an
answer register of the north half for slice 3 (``u_half_lo.g_slice[3].answer``),
the one-cycle path from a north SRAM to a south slice's answer register that the
review of row C9 asked to time. It read -47.7 ps at global route, and the routed
wires of that crossing are longer. The picture is
``rtu_node_cache_routed_rebuild.png`` (the flow's routing picture of the GDS,
scaled to 900 px with ImageMagick's ``convert``).

A far half-line does not cross the cache in one cycle at this outline. The hit
takes 6 cycles against the limit of 7, but 7 when its answer waits for an intake
write in the slice, so a register on the far halves' way (with the near halves
held a cycle to match) would leave no room for that wait. Whether the limit
allows it, or the floorplan must bring the far halves closer, is the next
decision for the cache. Either is a change that needs a review row.

Node cache: sign-off run of the rebuild
---------------------------------------

``signoff run signoff/rtu_node_cache.toml -j 12`` on this build (own output
folder, without ``--record``, 12 minutes) read SIGNOFF FAIL with 21 checks
passing. LVS, IR drop and DRC failed only because the pending list still held
their third-pass rows ("nothing fails under the pending row"), so those rows
are gone: the shorts, the drop over 1% and the DRC markers of the third pass no
longer appear. Gatesim, equivalence, bench, coverage and mutants pass on the
routed netlist. Open:

==========  ===============================================================
check       figure
==========  ===============================================================
routing     the 2 M4 spacing markers between the abutting tag SRAMs
slack       setup -130.3 ps at SS (277 endpoints, the north half's answers
            to slice 3), hold -4.3 ps at FF (4 endpoints, SRAM write data)
clocks      port skew 67.0 ps at SS against 50 ps, 19 of 4,178 port
            registers, worst ``u_miss.wake_gen`` (620.1 ps against a mean of
            553.1 ps)
electrical  slew over 320 ps on 90 pins at SS, worst 439 ps at a clock delay
            buffer
==========  ===============================================================

The record check failed as well, since the run was not made with ``--record``.

Slice
-----

The slice was built from synthesis on the current RTL, placed and given its
tree at eight threads and routed at six. Its detailed route took six passes:

====  ==========
pass  violations
====  ==========
0     22,025
1     3,825
2     2,810
3     82
4     5
5     0
====  ==========

The final report reads 108,159 cells at 57.3%, setup +24.9 ps and hold -0.6 ps
at SS, hold -5.5 ps at FF on 2 endpoints. The ECO stage found setup met (no
threshold swaps), moved five port registers to leaves nearer the mean and put a
scan-enable buffer in, and its incremental route stopped twice on the scan-enable
pin ``u_leaf_queue.g_entry[7].addr[26]/SE`` (DRT-1231) before its retry took that
net's wire as well. The detailed route of the slice at six threads peaked at
31.9 GB, and its ECO route at 33 GB.

Memory
------

The machine has 47 GB and no swap. With the slice's ECO route (33 GB) and the
cache's detailed route at ten threads (23 GB in its first pass) side by side, free
memory fell to zero, so a CI trial and the cache's route were stopped. The
slice's ECO route was later stopped as well, in its second pass (2,313
violations after its first, after two retries on DRT-1231), so that the cache
could route alone at ten threads. The slice's ECO stage has to run again.

Not run or open
---------------

* The slice's sign-off run on the current RTL.
* The node cache's open checks on the 8 um strips (above), and a sign-off run
  with ``--record``.
* The top on the cache's final views, its clock taps against the port budgets'
  mean, its detailed route and sign-off.
* Flat timing and the crossing-skew check.
* The late change's ECO on the closing cache database.
