Report build
============

Row C17 (commit cb5d949) makes the slice report every answer that its ray-record
port drops, and the node cache ends the hold of a filled line only on a reread
that the slice has taken. The change touches all three levels (a new slice output,
a new cache input and the top's wire between them), so every level was laid out
again from synthesis on it, in an empty build folder. Figures are at SS unless a
corner is named, and come from the flow's own reports and logs.

The dropped reread
------------------

A woken ray's reread was counted off its entry when the cache answered it. When
intake writes held the slice's ray-record port at the answer's edge and the next,
the slice dropped the answer and the slot asked again, but the hold had already
ended, so the next fill of another line of the place was stored and evicted the
line. With bursts of intake into slice 3 after every fill of line B, and line A
of the same place asked for again and again by a ray whose leaf requests were never
answered, ray R on line B stayed parked for as long as the bursts went on.

The slice's drop register (``resend_valid``) is now also its output
``node_rsp_drop``. The cache registers the report at its pins three edges after
its copy of the answer and holds each reread hit in a three-stage delay until
then. A taken reread clears its record and counts off its entry, and a dropped one
keeps both, so the resent request is a reread again and hits the held line.

The new testbench run ``dropped_reread`` (tests/cases/dropped_reread, written by
``model/reread_case.py``) plays that input in four phases, each with its own burst
size, burst start and L1 latencies for A and B. Ray R must complete within 700
cycles of its transfer while the bursts go on to 900 cycles, and then every ray
must complete. Run from the bench built by the node cache's bench check
(``signoff run --only lock,design,bench``), seed 1:

==============================================  ================================  ================================
phase (burst, start after B's fill, A, B)       RTL before C17 (commit 3fa328a)   commit cb5d949
==============================================  ================================  ================================
12 rays, 4 cycles, A at 2, B at 8 cycles        R not done by 700 (16 fills       R done at 135 cycles (1 fill)
                                                of B), done 81 cycles after
                                                the bursts stopped
16 rays, 5 cycles, A at 1, B at 13 cycles       not done (12 fills of B)          152 cycles (1 fill)
12 rays, 1 cycle, A at 1, B at 3 cycles         not done (18 fills of B)          127 cycles (1 fill)
16 rays, 1 cycle, A at 2, B at 8 cycles         not done (13 fills of B)          145 cycles (1 fill)
==============================================  ================================  ================================

The bench takes a fill's cycle at the pins one edge earlier than the cycle by
which the fault was first described (B filled at 48 after R's transfer, not 49),
so a burst "from the fill" is the bench's offset of 1. On the RTL before C17 a
sweep of bursts of 12 or 16 rays at offsets 0 to 6 with the three pairs of L1
latencies failed at every offset from 1 to 6 and passed at 0, where R's reread is
not dropped, and on commit cb5d949 the same sweep passed everywhere (R at 126 to
153 cycles). The run cannot see a dropped answer at the pins, so a later change
of intake or issue timing could move R's reread clear of the bursts and the run
would pass without a drop. Its only guard is that at least one burst came.

The run took 3.9 s. On commit cb5d949 the node cache's bench check passed its
twelve runs (workload 96.4% of peak, 96.3% before), and ``one_place`` and
``held_place`` pass from the same bench.

In ``make model`` the pipeline model's slice drops a hit that finds the port taken
twice, the report reaches the cache three edges after the answer copy, and a
reread hit counts off only when no report comes. Its new fault run, counting off at
the answer as before, stops on the reread check after 23 steps. The two-entry
pipeline run grew from 433,301 states (323 s) to 1,052,645 states (704 s), over the
five minutes that a model run may take, and the whole target took 16 min 31 s.

A traversal step dropped for a full leaf queue is not reported (see the
specification, Misses, fills and wakes), so a ray's progress under east
back-pressure still rests on the order of fills. No run covers that case.

Bench, coverage and mutants
---------------------------

The CI trial of commit 99382ce (fresh clone, empty HOME, 36 min 33 s beside the
node cache's detailed route and the top's global route) passed every step. Its
bench, coverage and mutant checks:

==============  ==================  ==================  ==================
level           lines / branches    mutants             in control
==============  ==================  ==================  ==================
rtu_slice       99.00% / 98.71%     26 of 30            16 of 20
rtu_node_cache  100% / 100%         28 of 30 (+2 eq.)   20 of 20
rtu_top         99.52% / 99.28%     28 of 30            16 of 20 (+1 eq.)
==============  ==================  ==================  ==================

The node cache's survivors are mutant 13 (``u_miss.send_mask[3]`` stuck at 0, as
before) and mutant 25, new with C17: the term that takes bank 2's hit answers to
slice 2 as reread hits (``rtu_cache_hold``, ``slice_hit``) stuck at 0, read from
the mutated netlist. With it a reread of that pair counts off at once, as before
C17. ``dropped_reread`` drops rereads only in slice 3 on a line of bank 0, so it
cannot see this pair, and a run with dropped rereads in other pairs is open.

Dropped rereads in every slice and bank
---------------------------------------

The hold has a reread-hit term for every pair of bank and slice, so a mutant like 25
can fall on any of the sixteen pairs, and ``dropped_reread`` now drops a reread in
each of them. The case, still written by ``model/reread_case.py``, holds four pairs
of lines A and B. Pair k sits in place 0x04 + k (lines 0x30004 + k and 0x31004 + k),
so the pairs lie in banks 0 to 3, and since bits [3:2] of these places are 01, the
late change puts them in banks 1, 0, 3 and 2. Two group nodes under the root lead to
the four A lines and the four B lines, and each pair has rays Qk and Rk of its own.

The run sets up each slice in turn. After a core reset the intake deals the first
256 rays to slices 0 to 3 in turn, and the rays of the other three slices (Q0 to Q3
and 188 fillers) have their leaf answers withheld. R0 to R3 then go into the slice
under test one after another, each with bursts at the fills of its own line B until
it completes. Each of the four timing variants comes once in every slice and once in
every bank. Intake writes reach slices 0 and 1 a cycle sooner than slices 2 and 3,
so the bursts there start a cycle later. In a first build without that shift, the
four pairs of slices 0 and 1 with bursts one cycle after the fill passed on the RTL
before C17, so their rereads were not dropped.

The bound of 700 cycles stands. R's first miss of B now comes after its visits of
the root and of B's group node, 65 to 67 cycles after its transfer, or 84 and 85 for
R0, whose group node misses once per setup. Since nothing may evict B before R has
read it, a pair also fails when B is filled more than three times before R
completes, the count that the bound's derivation allows. On commit cb5d949 B was
filled once in every pair.

Every run here has seed 1, on benches built by the node cache's bench check, and the
late change is ``eco/bank_select.patch`` applied to a copy. C17 columns give R's
cycles from its transfer to its completion. On the RTL before C17 (rtl/ of commit
3fa328a) R was not done within 700 cycles in any pair, with the fills of B given,
and it completed 43 to 107 cycles after the bursts stopped.

=====  =====  ==========  ==================  ===  =========  ==========  ============
slice  place  bank, late  burst, start, A, B  C17  C17, late  before C17  before, late
=====  =====  ==========  ==================  ===  =========  ==========  ============
0      0x04   0, 1        16, 6, 1, 13        196  203        11 fills    10 fills
0      0x05   1, 0        12, 5, 2, 8         162  160        14 fills    15 fills
0      0x06   2, 3        12, 2, 1, 3         152  152        18 fills    18 fills
0      0x07   3, 2        16, 2, 2, 8         168  168        13 fills    12 fills
1      0x04   0, 1        16, 2, 2, 8         187  194        13 fills    12 fills
1      0x05   1, 0        12, 2, 1, 3         159  152        16 fills    18 fills
1      0x06   2, 3        12, 5, 2, 8         160  160        15 fills    15 fills
1      0x07   3, 2        16, 6, 1, 13        184  177        11 fills    11 fills
2      0x04   0, 1        12, 1, 1, 3         172  179        17 fills    15 fills
2      0x05   1, 0        16, 1, 2, 8         176  169        12 fills    13 fills
2      0x06   2, 3        16, 5, 1, 13        180  180        11 fills    11 fills
2      0x07   3, 2        12, 4, 2, 8         161  161        15 fills    15 fills
3      0x04   0, 1        12, 4, 2, 8         180  183        15 fills    14 fills
3      0x05   1, 0        16, 5, 1, 13        187  178        11 fills    11 fills
3      0x06   2, 3        16, 1, 2, 8         176  176        12 fills    13 fills
3      0x07   3, 2        12, 1, 1, 3         153  155        18 fills    18 fills
=====  =====  ==========  ==================  ===  =========  ==========  ============

To see the mutant caught, we cut the term by hand in copies of the current RTL. With
bank 2's answers to slice 2 left out (``& !(b == 2 && s == 2)`` added to the term),
the run fails in one pair, slice 2 with place 0x06, where R was not done within 700
cycles and B was filled 11 times. The other fifteen pairs pass. A second copy took
the cut pair and the bank function from plusargs, so that one build served all 32
cases, and each of the sixteen cuts failed in its own pair alone, with and without
the late change. Two of them, bank 0 to slice 2 and bank 3 to slice 3 before the
late change, fail only on the count of fills (4 and 6 fills, R done at 301 and 382
cycles). They passed before that check was added. The same copy with the withheld
slices moved by one fails the setup check in every slice and the lane check in
slices 1 and 3. The CI trial of commit c9ab7e7 (52 min 51 s) ran the mutant
check on it: node cache 29 of 30 (2 more proved equivalent) and 20 of 20 in
control, with mutant 25 caught and mutant 13 the only survivor; slice and top as
in the trial of commit 99382ce.

The run now takes 17,550 cycles against 14,930 for the four phases before, and 2.6
to 5.0 s against 3.0 to 3.7 s on the same loaded machine. On the same bench the node
cache's bench check passes its twelve runs (workload 96.4%), and ``one_place``,
``sixteen_places``, ``held_place`` and ``bank_conflicts`` pass, with and without the
late change.

With the late change the bench check fails ``misses_invalidate``::

    BENCH FAIL: line 0x1000029, filled after an invalidate, was used without a new miss (cycle 20801, misses_invalidate)

The testbench of commit c6fcf3e fails the same way on that copy, and the RTL before
C17 with the late change passes it, so the failure comes with C17 and the late
change together. A traced copy (prints at the cache's pins, commit c9ab7e7 with the
late change, seed 1) shows what happens. The invalidate reaches the cache at cycle
20171 with eight misses pending, and the stale fill of line 0x1000029 comes at
20206 and wakes its ray (slice 3, slot 3). From 20221 on, every request of that
ray is answered retry, every eight cycles, for at least 770 cycles, while other
rays' misses take the entries as they free (565 retry, 155 miss and 114 hit
answers in that window). No entry is held during it, so the hold is not what
keeps the line out. The bench therefore sees no new miss of the line within its
600 cycles. In this run, with C17 and the late change's bank function together,
the retried request loses every allocation, and nothing in the allocator makes a
retried request win in the end. The cause inside the miss
entries' allocation (reserve per bank, free list) has not been found.
``dropped_reread`` still cannot see a drop at the pins.

Layout
------

The partitions' clock trees came to a mean register arrival of 477.2 ps (slice)
and 461.9 ps (cache) at SS, since each root buffer adds about 22 ps. The top's
tree balances each partition's clock pin to its own figure
(``CLOCK_PARTITION_INSERTION``, which now carries these two).

==========================  ===================  ===================  ===================
stage                       rtu_slice            rtu_node_cache       rtu_top
==========================  ===================  ===================  ===================
placement, setup            -2.3 ps (3)          -3.4 ps (2)          +13.2 ps
cells placed                90,650               44,584               21,069
clock tree, setup / hold    +5.4 ps / +10.0 ps   +6.6 ps / +10.0 ps   +5.0 ps / -15.2 ps
global route, setup         +6.5 ps              +6.6 ps              -80.3 ps (8)
global route, hold at FF    +9.4 ps              +8.6 ps              -16.8 ps (270)
global route overflow       0                    0                    15 gcells
cells at global route       107,857              47,959               28,295
detailed route              stopped in pass 2    0 violations
==========================  ===================  ===================  ===================

The top was synthesized on the partitions' clock-tree views of this build. After
its tree it read +5.0 ps setup and -15.2 ps hold at FF: the north miss registers
``u_miss_merge/out_data[*]`` take ``miss_ready`` through one NOR2 of fanout 27
and are clocked at 525.2 ps at FF against the input's reference of 458.7 ps.
Its global route's repair session (four threads) read on the first route:

==============================  ====================  ====================
rtu_top, first global route     setup WNS (SS)        hold WNS (FF)
==============================  ====================  ====================
before repair                   -69.1 ps (306)        -15.1 ps (27)
after repair                    +5.1 ps               -15.1 ps (276)
==============================  ====================  ====================

The hold repair took 80 minutes and never moved the worst endpoint
(``u_miss_merge/out_data[8]``, -15.148 ps from its first iteration to its last).
After the three repairs (design, setup, then hold) the hold miss covered 276
endpoints (TNS -2,216 ps, against 27 and -214.9 ps before them); which of them
spread it was not read.
The fix belongs in the tree, which must clock these registers nearer the mean.
The second session routes afresh on the repaired netlist, leaving the overflow to
the detailed router. It read setup -80.3 ps on 8 endpoints (TNS -241.3 ps, worst
``g_slice[3].u_ray_stage/out_data[253]`` to the far ray relay of slice 3, the
register that C11 put halfway on that crossing) and hold -16.8 ps at FF on 270
endpoints (worst ``fill_data[336]`` into its north pin register), with 15 gcells
over capacity and 28,295 cells. The whole stage took 2 h 36 min at four threads.

The node cache's detailed route (eight threads) ended with 0 violations after
3 h 15 min (peak 24.8 GB), beside the top's global route and the CI trial. Its
extracted timing is read by the repair stage that follows, which has not run.
The slice's detailed route (ten threads) was started after it, read 34,357
violations after its first pass (45 min, peak 31.1 GB; 34,023 in the hold build)
and was stopped in its second pass, because it could not end within the time
left to the run, so the slice has no routed database in this build.

The slice's worst endpoint after its global-route repair is the new output
``node_rsp_drop`` (+5.4 ps against the 20 ps margin of that repair). The cache's
placement missed by 3.4 ps on ``u_bank1_data_lo`` address pins, the path that
limits its routed setup (see the closing ECO's record).
