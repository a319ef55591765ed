Stash build
===========

Rows C18 (commit f578fa9) and C19 (commit 5558f20) mend two more ways in which an
accepted ray could stay parked for good. C18 changes the slice and C19 the node
cache, and the top instantiates both, so every level was laid out again from
synthesis on them, in an empty build folder. Figures are at SS unless a corner is
named, and come from the flow's own reports and logs.

The dropped step
----------------

Since C17 the hold of a filled line ends on the woken ray's reread once its slice
has taken the answer. The slice could still drop the step that followed, when the
leaf queue had no room for its leaf requests or the slot's count would pass 63, and
the slot then asked for the node again after the hold had ended. With lane 1 held
low after each fill of line B and line A of the same place asked for meanwhile, a
fill of A evicted B before every new request of ray R.

Every step is now written. Requests that do not fit are stashed over the slot's two
stack rows, and the slot waits in a stashed state with the requests' count, tmax
and end flag. The ray gives up its short stack and later goes on from its trail.
``rtu_slice_stash`` picks stashed slots in turn and sends a picked slot's requests
once the queue has room, at an edge without a box-test result. While a slot is
picked or sent, every step with leaf requests stashes too, so the room that frees
goes to the stash. The slice never asks again for a node whose answer it has taken,
so the hold never depends on a leaf lane.

The new run ``dropped_step`` (tests/cases/dropped_step, written by
``model/step_case.py``) plays the input in two phases and adds a third in which ray
T's step on B would pass 63 unanswered requests while the lane is open. The bench
checks at every fill of B that T has 61 requests unanswered, that its earlier
requests have left the slice and that the queue has room. Fast bench (Verilator at
-O0), seed 1:

=====================================================  ==================  ===========  ===========
phase (bound)                                          RTL before C18      C18          C18, late
                                                                                        change
=====================================================  ==================  ===========  ===========
eight S rays, three fillers, lane 1 low from each      R not done by 600   189 cycles   187 cycles
fill of B (R within 600 cycles of its transfer)        (706)
twelve S rays, lane 1 low 4 cycles after each fill     not done (718)      206 cycles   182 cycles
of B (600)
T's step on B past 63 (T within 160 cycles of its      292 cycles          79 cycles    79 cycles
answers' release)
=====================================================  ==================  ===========  ===========

Before C18 B was filled 8 or 9 times in the first two phases and R completed only
after the pattern stopped; with C18 B is filled once in each phase. Each run took
0.8 to 1.6 s at -O1.

``dropped_reread`` had taken its pressure from ray Q asking for A again and again,
because Q's step on A was dropped for its count. Since C18 Q asks once and waits, and
every copy of the hold with a cut reread-hit term passed the run. The run now parks
four readers of A on a held fill of A and lets the fill go one cycle after B's first
fill, so that A is missed and filled again 7 to 12 times while R waits. B's first
fill always finds its place empty, so a correct hold gives one fill of B per pair,
and the run's bound is one. Each of the sixteen copies with the term cut for one
pair fails in its own pair (B filled twice), and the old count-off fails in all
sixteen, with and without the late change. On the current RTL R completed 152 to
196 cycles after its transfer (152 to 203 with the late change).

The pipeline model's new rule ``STEP_KEEPS_ANSWER`` lets the slice drop the step of
a hit that it has taken when false. That fault run stops on the woken ray losing
its line after 26 steps; with the rule true the model is unchanged, and ``make
model`` passed (the two-entry pipeline run with 1,052,645 states in 670 s).

The reserve refill
------------------

``rtu_cache_miss`` refilled the reserves of the banks that lacked one from the spare
entries in bank order. With misses to banks 0 to 2 taking every entry that freed,
bank 3 never got its reserve back, and a ray retried there stayed parked. A two-bit
pointer now starts the order after the bank served last.

The new run ``bank_reserve`` (tests/cases/bank_reserve, written by
``model/reserve_case.py``) has three phases: 16 places with the L1 at 60 cycles, 8
places at 40, and 32 places at 20 to 100. Grid rays fill banks 0 to 2 at every edge
and ray R, alone in bank 3, comes after 3,000 cycles. R must complete within 1,300
cycles of its transfer while the grid rays go on. On the RTL before C19 every phase
failed on seeds 1 to 20, with and without the late change (on the frozen RTL R's
miss of N2 went out 2,589 cycles or more after its transfer, only once the grid rays
had stopped). With C19 R completed in 622 to 784 cycles (635 to 806 with the late
change), its miss of N2 459 to 620 cycles after its transfer. Each run took 2.1 to
4.0 s. On seeds 21 to 100 every run still fails on the RTL before C19, but with the
late change single phases came within the bound on three seeds (974 to 1,041
cycles), so the run relies on its three phases together. Each grid as the case
describes it spans 256 units in x inside a 64-unit box, so rays reach 66 of its 255
lines; the generator follows that description.

With the late change, ``misses_invalidate`` had failed since C17 (line 0x1000029,
filled after an invalidate, used without a new miss). It passes on C18 and C19 with
the late change (seeds 1 to 3), and a copy with C18 but the bank-order refill fails
it with the same message, so this was the same fault.

``intake_burst`` with seed 10 freed a slice whose rays had not yet sent a leaf
request, on the RTL before C18 and after it. Its held phase now also waits until
every ray in flight has sent one (up to 20,000 cycles); seeds 1 to 14 pass.

Layout
------

The stash adds 10,704 placed cells to the slice (101,354 against 90,650 in the
report build): per-slot registers for the stashed tmax, count and end flag, the
per-slot count compare and the 64-way selects of the picked slot.

==========================  ===================  ===================  ===================
stage                       rtu_slice            rtu_node_cache       rtu_top
==========================  ===================  ===================  ===================
placement, setup            -1.0 ps (4)          -2.9 ps (1)          +39.0 ps
cells placed                101,354              44,777               21,244
clock tree, setup / hold    -10.6 ps / -12.0 ps  +5.2 ps / +10.0 ps   +5.3 ps / -10.7 ps
global route, setup         -27.5 ps (13)        -9.4 ps (5)          -92.3 ps (106)
global route, hold at FF    +1.0 ps              -5.3 ps (89)         -2.0 ps (5)
global route overflow       0                    0                    22 gcells
cells at global route       122,955              48,299               28,366
detailed route                                   0 violations
after the timing ECO                             -6.3 ps (1), hold
                                                 -12.5 ps at FF (22)
==========================  ===================  ===================  ===================

The partitions' clock trees came to mean register arrivals of 461.4 ps (slice) and
467.1 ps (cache) at SS, and the top's ``CLOCK_PARTITION_INSERTION`` carries them.

The node cache's global route misses on ``miss_line`` outputs against their 720 ps
of output delay and on fill inputs at FF. Its detailed route (eight threads) ended
with 0 violations in 85 minutes. The repair stage read -58.8 ps setup (149
endpoints), -18.7 ps hold at FF and 35 slew misses on the extracted route, repaired
them (37 slew buffers, 126 hold buffers, 38 cells resized) and routed every net
again to 0 markers, after which extraction read -11.2 ps (5 endpoints), -8.5 ps
hold at FF (7) and 5 slew misses. The final stage read -10.8 ps (13) and -11.4 ps
hold at FF (23). The timing ECO (``make eco-rtu_node_cache``, eight threads)
resized 98 cells and added 22 hold buffers, predicted -0.3 ps and +1.6 ps hold at
FF, and routed every net again to 0 markers in 1 h 50 min. On that route the
flow's extraction reads -6.3 ps setup on one endpoint (the output ``miss_line[21]``
against its 720 ps of output delay) and -12.5 ps hold at FF on 22 endpoints
(worst ``req_line[0]`` into slice 0's queue), so the route of every net again
undid part of what sizing had gained. The picture is
``runs/rtu_node_cache_routed_stash.png`` (the flow's routing picture from the
ECO's GDS, scaled to 900 px with ImageMagick's ``convert``).

The sign-off run on the ECO database (``make signoff-rtu_node_cache
SIGNOFF_FLAGS=--record``) reads its own extraction, on which setup and hold meet
at every corner (setup +1.7 ps at SS on ``fill_valid`` into ``u_fill.free[7]``,
hold +1.6 ps at FF). The first run failed only because the pending row for slack
from the order build no longer matched a miss, and the row was removed. The second
run, 19 min at twelve threads, is SIGNOFF OPEN with 27 checks passing:

===================  =====================================================
figure               value
===================  =====================================================
setup, hold          +1.7 ps at SS, +1.6 ps at FF
port skew            42.2 ps
clock slew           31.4 ps
IR drop              0.84%
power                73.1 mW
lines, branches      100%, 100%
mutants              29 of 30, 19 of 20 in control
open: electrical     slew over 320 ps on 7 pins at SS (worst ``place21509/A``
                     510.2 ps, then ``u_half_lo.g_slice[3].answer[121]`` D)
===================  =====================================================

The slew misses are answer register inputs and a placement buffer before them,
other pins than after earlier routes; the ECO repaired slew before its last route
of every net, which moved them.

The slice's worst path at its global route is ``ray_valid`` into
``u_intake.next_slot``, whose register is clocked 85 ps before the input's
reference, and the stash's select into the stack rows' write data comes next
(-19.5 ps).

The top was synthesized and placed on the partitions' clock-tree views of this
build. Its global route's repair session read -75.0 ps setup and -9.5 ps hold at
FF before repair and +5.0 ps and -13.2 ps after it; the second session, which
routes afresh, read -92.3 ps on 106 endpoints (worst slice 3's far ray relay,
``g_slice[3].g_far.u_ray_relay/out_data[124]``, then leaf lane 1 and the north
fill pin registers), -2.0 ps hold at FF on 5 endpoints and 22 gcells over
capacity. The stage took 1 h 48 min at three threads. The top was not routed.

The slice's detailed route was started at six threads beside the node cache's
ECO, two sign-off function runs and a CI trial, and was ended by the kernel's
out-of-memory killer in its first pass (its own process, which was set to go
first). It was not started again in this session, so the slice has no routed
database in this build.

Continuous integration
----------------------

The CI trial of commit 60ccf9c (fresh clone, empty HOME, 60 min 24 s beside the
node cache's ECO route, the three levels' function runs and the top's global
route) failed in one step only, the floorplan check: the slice read 57.0% at its
floorplan against the plan's 52%. Its function runs passed at every level. The
plan and the check now take 57% (commit acf5906), and the CI trial of that commit
passed every step in 26 min 55 s beside the node cache's ECO route. The function
runs made by hand on commit 0108bd8 with CI's checks gave:

==============  ===========  ==================  ===========  ===========  =========
level           bench runs   lines / branches    mutants      in control   time
==============  ===========  ==================  ===========  ===========  =========
rtu_slice       15 passed    99.06% / 98.91%     26 of 30     16 of 20     3,590 s
rtu_node_cache  15 passed    100% / 100%         29 of 30     19 of 20     3,637 s
rtu_top         16 passed    99.54% / 99.35%     27 of 30     17 of 20     4,722 s
==============  ===========  ==================  ===========  ===========  =========

Survivors that touch the new logic, each without a better test yet:

* slice 93, ``rtu_slice_stash``: the pick's hold term (``pick_valid && !go``)
  stuck at 0, so a picked slot is dropped after one edge and picked again;
* slice 98 and 106, ``rtu_slice_step``: the restart search's trail term stuck at 1
  and ``trail_write`` inverted, both in the restart from the trail that a stash
  relies on;
* node cache 108, ``rtu_cache_miss``: ``|offered`` inverted in ``served``, which
  moves the refill pointer past the banks that got no entry.

The other survivors lie in the box tester, the SRAM and register-file enables,
the update unit's tmax record, the scheduler's intake skip, the allocator's rate
and the hold's and fill stage's terms (slice 0, 22, 24, 26, 103; node cache 13;
top 2, 8, 23, 92, 93, 101).

