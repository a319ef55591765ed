Closing build
=============

The machine was new and its build folder empty, so every level was built
again from committed files alone: the slice and the top from commit 7aabe52,
the node cache from commits 552ed2b, 12fd289 and feb12fa (below). Figures are at SS
unless a corner is named, and come from the flow's own reports and logs unless
a sign-off run is named. Thread counts are those of the flow's runs
(``FLOW_CORES``); two runs were often side by side, so the wall times are
those of a shared machine.

Stage times
-----------

==============================  ================  ================  ================
stage (wall time)               rtu_slice         rtu_node_cache    rtu_top
==============================  ================  ================  ================
synthesis (Yosys)               6 min 40 s        1 min 11 s        51 s
global placement                15 min 24 s       6 min 21 s        6 min 0 s
global route                    31 min 28 s       11 min 41 s       see below
==============================  ================  ================  ================

The slice's first detailed route (six threads) was ended by the kernel's
out-of-memory killer after 42 min 33 s, with a peak of 25.7 GB, while the node
cache's detailed route ran beside it. Detailed routes now run one at a time.

Miss event register of the node cache (row C14)
------------------------------------------------

After the cache's clock tree on commit 7aabe52 the worst setup path ran from
``u_miss.miss_event`` to the ``miss_event`` pin: -105.2 ps at SS, 277.4 ps of
it in one buffer's wire. That register is ``miss_valid`` as well, since the
RTL assigned the event from it, and it stood at (60.5, 314.3) um beside the
miss port on the north edge, while the event pin is on the south edge at
(61.4, 0.1) um beside the register port, with 350 ps of the cycle left to it
by the port budget. The event now has a register of its own, loaded as
``miss_valid`` is. Without a keep attribute on both registers the flow's
synthesis merged them again (its netlist held one register and a buffer to
``miss_valid``); with it the netlist holds ``u_miss.miss_event`` and
``u_miss.miss_valid``.

=============================================  =============  =============
node cache, clock-tree stage                   7aabe52        552ed2b
=============================================  =============  =============
setup WNS before repair (SS)                   -119.1 ps      -60.9 ps
setup WNS after repair (SS)                    -105.2 ps      +5.2 ps
hold WNS after repair (FF)                     +10.0 ps       +5.9 ps
=============================================  =============  =============

The cache's bench on the changed RTL passed 15 of 15 runs at 96.3% of peak,
and its mutants 27 of 30 (``make bench-rtu_node_cache``, run before the keep
attribute on ``miss_valid`` was added, which changes no simulated behaviour);
the top's bench passed 16 of 16 with 29 of 30 mutants (17 of 20 in control).

Global route of the node cache in one session
----------------------------------------------

The cache and the top took a global route in two sessions: route, repair and
legalize in the first, then a fresh route of the repaired database in the
second, which the detailed router follows. On this build the fresh route undid
the repair:

=========================================  ==================  ==================  ==================
node cache, global route (commit 552ed2b)  before repair       after repair        second route
=========================================  ==================  ==================  ==================
setup WNS (SS)                             -35.1 ps            +5.8 ps             -16.7 ps (1)
hold WNS (FF)                              -8.8 ps             +10.1 ps            -23.7 ps (44)
=========================================  ==================  ==================  ==================

On the second route ``req_line[47]`` into ``g_slice[1].u_queue.backlog_line[99]``
missed hold at FF because the register was clocked at 399.5 ps, against 300.1
ps at most for any register after the clock tree: its leaf buffer
``clkbuf_leaf_10_clk_regs`` took 85.5 ps, 61.6 um from the driver of its net
``clknet_4_0_0_clk_regs``, which drives 17 leaves spread over 60 by 50 um. The
cache's global route has had no overflow since its 36.3 um channel, so it now
takes the stock stage, which repairs and routes again only the nets that
repair touched (commit 12fd289): setup +4.6 ps, hold +24.5 ps (SS) and +6.2 ps
(FF), no failing endpoint, no overflow on any layer.

Repair after detailed routing
-----------------------------

Repair before routing works on estimates, so the routed levels kept misses
that no stage repaired: the node cache's routed sign-off run of the rebuild
read hold -4.3 ps at FF and slew over the limit on 90 pins, the slice's routed
hold -5.5 ps at FF. A repair stage now runs after the detailed route of the
slice and the cache (``make repair-LEVEL``, ``flow/scripts/route_repair.tcl``,
commits 12fd289 and the fix below): it reads the router's database with its
extracted parasitics, repairs slew, capacitance, setup and hold (pin swaps,
cloning and buffer removal left out), legalizes only the new and resized cells
with every other cell held, and routes again the nets whose pins changed or
whose cells moved.

The first run, with the extraction in the same session as the route that
follows it, sent the router's first pass to 1,068,952 violations half way
through, on a database that the router had left with none; it was stopped.
With the extraction in a session of its own, whose SPEF the repair session
reads, the same repair (550 cells added, 53 resized, 1,137 nets to route
again) began its first pass at 3,157 violations.

===============================================  =================  =================
node cache, routed (extracted, commit feb12fa)   before repair      after repair
===============================================  =================  =================
setup WNS (SS)                                   -36.6 ps (232)     -255.5 ps (35)
hold WNS (FF)                                    -11.1 ps (18)      +5.5 ps (0)
slew limit misses                                34                 197 (and 21 of capacitance)
===============================================  =================  =================

The route after repair ended with 0 violations after four passes (3,157 at
half of the first, then 2,609, 74 and 3). Hold was met, but setup and slew
were far worse: the session had not applied the flow's list of cells not to
use, which ``load_design`` leaves out, so repair had placed 349 HB1xp67 delay
cells, among them the long-wire repeater ``wire23978`` on slice 2's answer bit
114 (370.5 ps of delay, 839.7 ps of slew, path -255.5 ps). Both scripts now
apply the list (commit 9e7a576, which also covers the own global route; the
top's global route of this build holds no such cell, only the HB4xp67 that
its hold repair may use). The repair stage has not run again since.

Fill and GDS ran on that repaired database, and a sign-off run with
``--record`` read it (started by a watcher on the final stage; its figures are
those of this faulty repair). Among its checks, routing passed with no marker,
so the pending row of the rebuild's 2 markers was removed; clocks passed
(clock slew and port skew), so the rebuild's port-skew row went too; LVS,
equivalence, crossings, parasitics, corners, macros, power, coverage and the
bench passed; slack stayed open at setup
-255.5 ps (SS) and hold -4.6 ps at FF (``scan_in[2]`` into
``u_miss.wake_valid``, 17 endpoints), electrical at 197 slew and 21
capacitance misses at SS. DRC, IR drop, gate-level simulation, mutants and
goals passed too. Verdict: SIGNOFF FAIL, 24 checks passing, routing and clocks
failing only on their stale pending rows (removed after the run), slack and
electrical open; its 23 figures are in ``signoff.csv``.

The layout's picture,
``rtu_node_cache_routed_closing.png``, comes from that GDS
(``flow/scripts/save_routed_image.py`` in KLayout, scaled to 900 px with
ImageMagick's ``convert``): the eight data SRAMs in four corner blocks of two
and the four tag SRAMs in the centre, as in the rebuild.

The cache's detailed route before repair took 1 h 24 min at eight threads
(peak 23.2 GB) and ended with 0 violations. On its extracted parasitics (the
repair stage's SPEF read in a session of its own) the worst setup endpoints
before repair were ``rst_n`` into ``u_fill.free[2]`` (-36.6 ps; the input
pin's net took 195.5 ps of slew), the response valid and status registers
(-33.1 ps) and the answer-select copies of row C12 on their loads from stage
A (-30.5 ps at ``u_half_lo.g_slice[1].g_group[3].group_select[0]``). The
answer registers, whose half-line paths missed by 130.3 ps in the rebuild, are
not among the twelve worst (the rest of the 232 was not listed). The worst hold endpoints were scan inputs of the answer and data
registers (-11.1 ps) and data SRAM write data (-9.9 ps) at FF.

Top: clock trunk, port hold buffers and scan gating
----------------------------------------------------

The top was laid out on the partitions' clock-tree views of this build, with
the trunk's local taps within 50 um of their registers (commit 0cdca84), input
port registers on hold buffers of their own (230212c) and the partitions'
scan chains gated with ``scan_en`` (7aabe52, row C13).

=========================================  ==============================  ==============================
top (SS unless named)                      rebuild (``closure_rebuild``)   this build
=========================================  ==============================  ==============================
clock tree: setup WNS after repair         -7.0 ps                         -35.1 ps
clock tree: hold WNS after repair (FF)     -84.7 ps                        -8.2 ps (TNS -70.8 ps)
global route: setup WNS                    -84.9 ps (23)                   -29.5 ps (45)
global route: hold WNS (FF)                -123.7 ps (301)                 -45.4 ps (330)
global route: gcells over                  32                              15 (M6)
=========================================  ==============================  ==============================

The functional-mode scan paths are gone from the worst setup endpoints, which
are now ``u_slice3/node_rsp_valid`` (-29.5 ps), leaf lane 1's output register
(-25.4 ps), ``u_slice1/node_rsp_valid`` (-24.5 ps), slice 3's ray relay gate
enable (-19.0 ps) and the fill data registers (-18.3 ps). The 15 gcells over
are single tracks on M6 at partition pins whose gcell the partition's view
closes (for example at (369.4 to 371.6, 55.9 to 57.0) um). The trunk report
puts every tap within 804.3 to 829.2 ps of the 817.1 ps target at SS, but the
north strip is late at FF: the worst hold path, ``fill_data[480]`` into
``fill_data_q[480]``, sees the register clocked at 589.0 ps at FF against the
451.9 ps from which its input budget counts, and repair, which had put two
HB4 delay cells on that path, could add no more, since the same register
misses setup at SS by 18.3 ps. Hold repair inserted 1 buffer for 655
endpoints in the first session and stopped at -45.5 ps. A likely cause, not
yet measured tap by tap: the south taps reach the SS target through chains of
delay buffers (about 590 ps of them on tap ``clock_trunk_25``), whose delay
shrinks at FF, while the north taps' delay is mostly trunk wire up the
channels, which does not. Balancing at both corners is open.

The global route in two sessions (repair on the first route, a fresh second
route for the detailed router) stood here too: setup -29.6 ps and hold -45.5
ps after repair on the first route, -29.5 ps and -45.4 ps on the second. A
one-session variant, which repairs between ``-start_incremental`` and
``-end_incremental`` (``GRT_SESSION=incremental``, commit aae2e60), read -110.6
ps of setup once the repaired nets were routed, and no level uses it. The
first session of this build's stage ended on an error after writing its
database, because its script was edited while it ran; the second session was
run by hand on that database with the committed script, so the stage has no
stamp and runs again in the next build. The top was not routed: its hold at FF
is far from met.

Slice
-----

The slice's RTL is unchanged since the rebuild, and its stages gave the
rebuild's figures again: setup -5.6 ps and hold +18.4 ps (SS) and +10.0 ps
(FF) after its clock tree, setup +15.7 ps and hold +20.4 ps (SS) and +7.4 ps
(FF) after its global route. Its detailed route was the one ended by the
out-of-memory killer; with the routes run one at a time behind the node
cache's, it did not run again on this build, so its repair, ECO and sign-off
are open here.

CI
--

Three trials of the CI command on fresh clones with an empty HOME passed every
step: 31 min 9 s on commit 7aabe52, 32 min 20 s on commit aae2e60 and 29 min
21 s on commit feb12fa, each beside one to three flow runs of this build (load
9 to 18 on 15 cores). The aim of 20 minutes was not reached on this shared
machine; no trial ran alone.

What was not run or not checked
-------------------------------

- The slice's detailed route, repair, ECO and sign-off on this build.
- The node cache's repair stage with the cell list applied, and a recorded
  sign-off run of the cache on this build.
- The top's detailed route, final stage and sign-off, flat timing and the
  clock check at partition crossings (they need the routed top).
- The late change's ECO on this build's cache (``make eco``) and the sign-off
  of the ECO cache and of the top with it.
- The clock arrival of each top tap at FF, which the cause above calls for.
