Hold build
==========

The machine was new again and its build folder empty, so every level was built
again from committed files, after three changes: partition outputs now have 720
ps of output delay (commit 8eb9539), the node cache holds a filled line for the
rays that its fill woke (row C15, commits 9af3878, 2c92edc and 473ba6f), and the
top's clock trunk has a buffer every 60 um (commit fedf065). The slice was built
from commit 8eb9539 (its RTL has not changed since), the node cache from commit
473ba6f and the top from commit fedf065. Figures are at SS unless a corner is
named, and come from the flow's own reports and logs. Thread counts are those of
the flow's runs (``FLOW_CORES``), with up to three runs side by side.

Stage times
-----------

==============================  ================  ================  ================
stage (wall time)               rtu_slice         rtu_node_cache    rtu_top
==============================  ================  ================  ================
synthesis (Yosys)               3 min 11 s        56 s              23 s
global placement                6 min 5 s         4 min 52 s        3 min 6 s
global route                    17 min 23 s       12 min 4 s        see below
detailed route                  1 h 34 min (10    see below         not run
                                threads, peak
                                35.1 GB)
==============================  ================  ================  ================

Output budgets
--------------

With 650 ps of output delay a partition met its constraints with 320 ps at its
driver, where the specification's budget gives it 250 ps, and nothing held the
70 ps that the difference stands for. The delay is now 1000 - 30 - 250 = 720 ps in
both partitions' ``func`` constraints and sign-off configurations. Both partitions
met it at placement (worst slack to outputs: slice +5.9 ps, cache +1.9 ps). The
cache's global route left two output paths short, ``scan_out[3]`` (-15.6 ps, from
the chain's last flop ``u_response.rsp_valid[3]``) and ``rsp_valid[3]`` (-2.4 ps).

Flat timing
-----------

``scripts/flat_timing.tcl`` now fails on a negative setup or hold WNS in any mode
and corner, and on a check without a constrained path. Before, it failed only on
crossing skew, so the third pass's flat run (setup -313.2 ps, hold -80.5 ps)
would have passed with its skews mended. Its fault run, ``make
flat-timing-faults``, reads a further SDC with 2,000 ps of setup and hold
uncertainty and must see both checks fail. It ran on this build's placed levels,
with the partitions' clock-tree views as their timing views (``make
flat-timing-faults FLAT_SOURCE=place 'final_results=build/flow/$(1)/views'``):

::

  flat func SS: setup WNS -2012.0 ps TNS -211058577.4 ps, hold WNS -1981.1 ps TNS -316489749.8 ps (clocks ideal)
  FAIL flat func SS: setup WNS -2012.0 ps is negative
  FAIL flat func SS: hold WNS -1981.1 ps is negative
  flat-timing faults: 2,000 ps of uncertainty was seen to fail setup and hold

The flat run itself needs the routed top and did not run. The third pass's flat
figures stand in ``signoff/pending`` under ``flat_timing``.

Hold of filled lines (row C15)
------------------------------

Rays whose node lines share a cache place could stop for good. A woken ray asks
for its line again and is compared six edges after the wake at the earliest, and
a fill of another line of its place stored in between evicted the line, so the ray
missed and parked again. With the L1 at a fixed latency the same order of fills
came round every time. The cache now records every miss answer for its slot and
counts it on its entry, and the slot's next answer counts it off. A filled entry
stays held, taking no new miss, until its count is zero, and a stored fill holds
its place meanwhile. A fill for a place held by another line is not stored, and
its miss goes north again.

The testbench's runs ``one_place`` (16 nodes in one place, 10 rays) and
``sixteen_places`` (256 nodes, 128 rays) fix the L1 at 2, 6, 12 and 16 cycles.
Each phase starts from a core reset, every answer is a miss, and nothing comes in
after the rays. Every ray must complete within 1,000 cycles plus 10 per reference
visit after the last acceptance (1,420 and 11,670 cycles). Cycles from the last
acceptance to the last completion, or the rays still in flight at the bound:

=================================  ==============  ==============  =======  =======
run, design                        L1 2 cycles     L1 6 cycles     12       16
=================================  ==============  ==============  =======  =======
one place, frozen (8eb9539)        8 of 10 stuck   8 of 10 stuck   662      794
one place, 473ba6f                 545             540             689      642
sixteen places, frozen             23 stuck        17 stuck        4,481    5,137
sixteen places, frozen, late       30 stuck        5,197           5,237    4,562
change
sixteen places, 473ba6f            5,267           5,090           5,519    6,052
sixteen places, 473ba6f, late      5,235           5,398           6,207    5,953
change
=================================  ==============  ==============  =======  =======

With the mend, up to 478 misses of a phase were sent again (sixteen places at 2
cycles). These trees do not stop the frozen design at 12 and 16 cycles. The
bench's node memory holds 16 lines per place, fewer than the failing case of the
report that led to the change needed. The twelve design runs and
``bank_conflicts`` pass on commit 473ba6f, with the late change and on the frozen
design, and the top's bench check (``signoff run --only lock,design,bench``)
passed 16 of 16. The L1 model now tracks present lines per place. A miss for a
line that it holds is legal only as the resent miss of a fill that met another
line in its place, which makes it more lenient than before in places that hold a
list of lines. With the late change, ``intake_burst`` failed on commit 9af3878
("no leaf request seen from the rays of the freed slice") and passes on 473ba6f;
that was not followed further.

``make model`` on commit 473ba6f passes its four runs (pipeline model 433,445
states in 276 s) and each of its fifteen faults stops on its check, three of
them new: the place hold off ("woken ray lost its line", 15 steps), the entry
hold off ("a held place keeps its line", 18) and the resend off ("every busy
entry has its fill due", 10). Rumur has no fairness, so the model shows that a
woken ray finds its line and that every held entry can still be released, but
not that every ray progresses on every path. A hit answer that the slice drops
because its ray-record port stays taken by intake writes is not modelled, and its
ray's next request is not counted, so it can lose its line again. That needs new
rays coming in.

The first layout of the change showed two paths of its own, each mended in the
RTL without a change of behaviour:

====================================  ==================  ==================  ==================
node cache, clock-tree stage          9af3878             2c92edc             473ba6f
====================================  ==================  ==================  ==================
setup WNS after repair                -53.2 ps (16)       -3.2 ps (2)         +5.2 ps
worst path                            ``fill_line[16]``   ``u_hold.answer_    -
                                      to ``u_fill.        slot[20]`` to
                                      resend[3]``         ``count[1][32]``
hold WNS after repair (FF)            +10.0 ps            +10.0 ps            +10.0 ps
====================================  ==================  ==================  ==================

On 9af3878 the fill compared its line against every holding entry at its pins, on
top of the compare that finds its own entry. Since the matched entry's line is the
fill's line, commit 2c92edc compares the entries' lines with each other instead,
before the fill comes. On 2c92edc the record read and the count's adder shared a
cycle, and commit 473ba6f registers the record changes first. That lengthens a
hold by one cycle, and the pipeline model was brought to it. The hold adds about
1,100 flops (four slices of 64 slot records and the counts), and the cache
placed 43,247 cells at 52.4% utilization.

Top clock trunk at 60 um
------------------------

In the closing build the top's trunk met its slow-corner target within 13 ps at
every tap, but its north branch was mostly wire, which does not speed up from SS
to FF as the tap delays do, and the north strip's fill registers were clocked 137
ps after their budget's reference at FF. With a trunk buffer every 60 um in place
of 150 um the trunk is mostly buffer delay. The top was laid out on the
partitions' clock-tree views of this build (insertion 460.2 ps for the slice and
463.9 ps for the cache at SS).

==========================================  ==================  ==================
top (commit fedf065 against 7aabe52)        closing build       this build
==========================================  ==================  ==================
trunk target at SS                          817.1 ps            848.4 ps
clock tree: setup WNS                       -35.1 ps            -2.2 ps (1)
clock tree: hold WNS at FF                  -8.2 ps             -12.4 ps (25)
global route: setup WNS                     -29.5 ps (45)       -84.7 ps (147)
global route: hold WNS at FF                -45.4 ps (330)      -13.4 ps (157)
global route: overflow                      15 gcells           29 gcells
==========================================  ==================  ==================

Hold at FF improved as intended. Setup at global route is worse: the worst
endpoint is slice 2's ``wake_valid`` pin (-84.7 ps), where the cache's view gives
876.8 ps from its clock pin to its output, its own insertion delay included, and
the top's three buffers to slice 2 take 340 ps against the channel's 100 ps, since
one wake output feeds all four slices. The cache's pin stands on its south edge
at (295.6, 35.2) um, while slices 0 and 2 take their wake at (224.7, 202.8) and
(369.7, 202.8) um, at their south corners, so the wire to slice 2 runs about
74 um east and 168 um north (read from the global-route database). Slices 1 and
3 take theirs at y = 38.0 um, next to the cache's pin. Neither a pin on the
cache's side edges nor the slices as placed brings all four within the channel's
budget: that needs a wake output for each pair of slices, or slices 1 and 3
mirrored so that their pins face those of slices 0 and 2. Neither was tried.
Then come the relay registers of slice 3's rays (-60.7 ps), the update stages'
clock-gate enables (-25.6 ps), the fill data registers in the north strip (-24.4
ps) and slice 0's ``root_line`` (-20.7 ps). The global route took 1 h 45 min, most
of it in a repair that stayed at -11.7 ps on ``u_miss_merge/out_data[10]`` for
about 500 iterations. The top was not routed in this build.

Slice
-----

The slice's RTL is that of the closure rebuild, and only its output delays
changed. It met them at every stage before detailed routing:

==========================================  ==================  ==================
rtu_slice (commit 8eb9539)                  setup WNS           hold WNS at FF
==========================================  ==================  ==================
placement (90,762 cells, 52.0%)             +2.0 ps             -
clock tree, after repair                    +15.4 ps            +10.0 ps
global route (107,565 cells)                +2.3 ps             +9.8 ps
detailed route, extracted                   +21.0 ps            -1.7 ps (1)
==========================================  ==================  ==================

The detailed route at ten threads ended with 0 violations after its seventh
iteration, in 1 h 34 min with a peak of 35.1 GB. On its extracted parasitics 74
pins missed the slew limit. The repair stage after routing then put in 371 hold
buffers (with the flow's 10 ps hold margin, 378 endpoints fell short of it, while
only one missed hold) and two slew buffers, and routed 739 nets again. Its
detailed route went slowly: 1,470 violations after its first pass and 1,036 after
its second, then a pin without an access point (DRT-1231, a scan input in the box
tester) made the script free that net and start again, and the second attempt
stood at 2,073 after two passes. It was stopped there, after 1 h 15 min in the
stage, to give the machine to the cache's detailed route, so the slice has no
repair, final, ECO or sign-off run in this build. A smaller hold margin in the
repair stage, where hold is already met but for 1.7 ps, adds far fewer
buffers: since commit 0fe917b the stage aims at 5 ps, and the cache's repair
below put in 5 hold buffers with it. The slice's repair has not run again.

CI trial
--------

A trial of the CI command on a fresh clone of commit 40f32b7 with an empty HOME
passed in 16 min 55 s on an otherwise idle machine. An earlier trial, of commit
8c8f664, passed in 38 min 1 s beside the node cache's detailed route at twelve threads
(load 19 to 27 on 15 cores). Its mutant checks:

==============  ==================  ==================  ========================
level           caught (all)        control             by the design's bench
==============  ==================  ==================  ========================
rtu_slice       26 of 30            16 of 20            -
rtu_node_cache  27 of 30            19 of 20            25 of 30 (83.3%)
rtu_top         26 of 30            17 of 20            26 of 30 (86.7%)
==============  ==================  ==================  ========================

Before the latency run's crowd phase (commit 8c8f664) the node cache's check
caught 25 of 30, and bits 6 and 7 of the new entry counts survived: no run
parked 64 or more rays on one entry. The crowd phase parks 160 rays on each of
the eight entries in turn and checks afterwards that eight misses can be
outstanding, which a lost count bit breaks. The node cache's survivors are now
the miss register's send mask, a queue backlog bit and the lookup's miss match
of bank 1. By the design's own bench alone, which is what binds at a release,
the node cache catches 25 of 30, under the 85% that a release needs.

Node cache, routed
------------------

The cache's detailed route at twelve threads ended with 0 violations after its
eleventh iteration, in 59 min with a peak of 25.4 GB (35 violations were left
after the sixth). On its extracted parasitics:

==========================================  ==================  ==================
rtu_node_cache (commit 473ba6f)             setup WNS           hold WNS at FF
==========================================  ==================  ==================
placement (43,247 cells, 52.4%)             +1.9 ps             -
clock tree, after repair                    +5.2 ps             +10.0 ps
global route                                -15.6 ps (2)        +9.4 ps
detailed route, extracted                   -40.0 ps (61)       +1.4 ps
==========================================  ==================  ==================

The 61 setup misses are SRAM address and enable paths (worst bank 1's
``addr_in[5]``, -40.0 ps, from ``g_slice[2].u_queue.want[3]``), paths from the
input port ``fill_line[2]``, whose port drives a single load 124 um away, and
reset paths from ``rst_n``. The address paths are launched late: the routed
cache's register clock pins, grouped by leaf net, arrive between 527 and 626 ps
at SS, and the queues' launching registers sit on leaves at 573 to 626 ps, while
the SRAM is captured at 412.9 ps (with its derate); the last net to the SRAM
pin (52 fF, two loads) takes 113.5 ps. The spread of the leaves is the tree's,
and only a new clock tree mends it; repair after routing can only shorten the
logic and wires. (Read in a session of its own on the router's database and
its extraction.)

28 pins missed the slew limit. The repair stage after routing, the first with
its 5 ps hold margin (commit 0fe917b), put in 433 buffers on 346 nets for slew at
the flow's limit, resized 57 cells and split 3 loads for setup, which stopped at
-14.8 ps on bank 0's SRAM address (2 endpoints, estimated parasitics), and put
in 5 hold buffers. It routed 928 nets again.

.. image:: rtu_node_cache_placed_hold.png
   :width: 300
   :alt: rtu_node_cache placed in the hold build: the data SRAMs in two columns at the sides, the tag SRAMs in the middle, the queues, miss, fill and hold logic around them

*The node cache placed in the hold build (the flow's placement picture, colored
by top-level instance, scaled to 900 px with ImageMagick's ``convert``).*

The repair's detailed route did not converge. Its first attempt stopped at once
on a pin without an access point (DRT-1231, a scan enable in the high half-line
column), its second after two passes (14,034 and 5,654 violations) on another
(a scan input in the low column), and the script freed those nets and began a
third, which read 14,792, 6,410 and 6,082 violations and then stayed between
5,453 and 5,428 from its fifth pass to its twenty-eighth. It was stopped there,
after 46 minutes in the stage, so the cache has no final, ECO or sign-off run in
this build. The many edits come from the level's 20% slew and capacitance
margins, which the repair applied as it does before routing: 346 nets were
buffered where 28 pins missed the slew limit. The repair now works to the limits
themselves (commit e846fbe), which has not run yet.

Node cache mutants by the design's own bench
--------------------------------------------

Three runs of the design's own twelve gained phases that look only at the
ports (commit e02978a). ``misses_invalidate`` holds a place for the 73 rays
that its fill woke and checks that a fill of another line of the same place is
sent again while the held line is never missed again, then runs one shared
place with the L1 at 6 cycles. ``id_reuse`` runs a warm twelve-node chain that
alternates between the node memory and its copy, with no miss and exactly 768
visits. ``latency`` has eight rays miss eight lines of bank 0 with every fill
held, so that exactly five misses go out while the other banks keep their
reserve entries. Those lines are 16 apart, so that they stay in bank 0 with
the late change's bank selection too; on the first draft they did not, and the
latency run failed on the patched RTL (7 misses out).

A sign-off run of the bench, coverage and mutants with the design's twelve
runs alone caught 29 of 30 and 20 of 20 in control (25 of 30 and 19 of 20
before), with coverage at 404 of 404 lines and 97 of 97 branches. The survivor,
``u_miss.send_mask[3]`` stuck at 0, delays one miss entry's transfer, which the
interface's free order of misses hides; a phase with an INVALIDATE after 4 to 16
misses and the L1 at 1 to 6 cycles did not catch it and was dropped. The twelve
runs took 47 s together beside a detailed route at twelve threads (39 s before
the new phases, also under load), over the 40 s that keeps gatesim and mutants
quick. Weaknesses: the place-hold and one-bank phases each cover one entry and
one bank, and the L1 model still takes every miss after an INVALIDATE's write as
fresh, where the interface allows stale ones up to the eleventh transfer.

Repair after routing, second round
----------------------------------

The slice's repair stage ran again with its two changes (commits 0fe917b and
e846fbe), on the same routed database. On the extracted parasitics 11 endpoints
fell short of the 5 ps hold margin at FF, and one scan-enable net (``net12118``,
a BUFx6f driving 82 scan-enable pins) carried all 74 slew misses, up to 427 ps
against 320 ps. The repair added 11 hold buffers and 2 slew buffers and edited 25
nets, and on its extraction after routing every figure was met:

==========================================  ==========  ==========  ==========
rtu_slice (commit 8eb9539), extracted       setup WNS   hold at FF  slew misses
==========================================  ==========  ==========  ==========
detailed route                              +21.0 ps    -1.7 ps     74
after repair                                +21.3 ps    +5.2 ps     0
==========================================  ==========  ==========  ==========

The router, given the 25 nets with every other wire in place, did not finish:
1,037 violations after its first pass, a stop on a scan input without access
point (DRT-1231, ``u_box_tester/u_boxes.stages[218]``, whose neighbours were all
there at the route stage), and after the script's second attempt 993 violations
from its fifth pass to its 64th. The report lists nothing but spacing of
clock-tree nets, under their double-spacing rule, to the supply rails on M1 and
M2 (for example ``clknet_0_u_slots.g_slot[59].id_clk`` to VSS on M2). The stage
still wrote its stamp, since it checked only that every net was routed. Now every
net loses its wire once anything was edited and the router starts again from the
guides, as in the route stage, and the stage fails on any marker in the router's
report (commit fbe072a; ``make route-markers-faults`` sees the count fail on two
markers, a garbled and a missing report, and it failed on this run's report). The
ECO stages of both partitions route the same way since commit a4ddad1.

Run again with that change, the same repair (13 cells, 25 nets) went to a
detailed route of every net at twelve threads: 34,023 violations after its first
pass, 4,434 after its second and 0 after its seventh, in 1 h 33 min with a peak of
37.3 GB, much as the route stage itself. On its extraction the slice met every
figure, setup +19.7 ps, hold +5.4 ps at FF and +19.0 ps at SS, with no slew or
capacitance miss.

The slice's ECO stage then ran on the final database (commit a4ddad1). Seven
registers that stood 40 to 60 um from the drivers of their clock nets moved to
nearer leaves of their own trees (two more were left where they stood), which
edited 14 nets and added no cell. The detailed route of every net took 1 h 24 min
at twelve threads (peak 37.6 GB) and ended with 0 markers. On its extraction
setup read +18.9 ps, hold +12.0 ps at SS and +5.0 ps at FF; the moved registers'
clock pins arrive within 9 ps of the mean at SS (436.1 ps).

A full sign-off run with ``--record`` on the ECO's database (``-j 8``, 36 min,
beside a CI trial) passed 27 checks and failed one:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 1700 s
           fail port_skew/func/SS/clk: 0.053811 ns (at most 0.05), u_step.depth_error$_SDFF_PN0_/CLK at 0.3823, mean 0.4361; 1 of 3330 port registers over
   SIGNOFF FAIL rtu_slice (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack (setup +18.9 ps, hold +4.95 ps), routing, DRC, LVS, IR drop, electrical,
equivalence, gate-level bench and mutants passed, with power 59.4 mW and a cell
area of 14,942 um2 (``runs/signoff.csv``). The one register over the port skew
bar is clocked by the tree 53.8 ps before the mean. The ECO's list of port
registers names it now, so that the next ECO moves it to a leaf near the mean
or delays its clock pin; that ECO and another sign-off run are open
(``signoff/pending``, ``rtu_slice:clocks``).

.. image:: rtu_slice_routed_hold.png
   :width: 300
   :alt: rtu_slice routed after its repair stage and ECO in the hold build: the ray-record SRAM at the east edge, the stack and trail register files in the middle column

*The slice after its ECO in the hold build (the flow's final routing picture,
scaled to 900 px with ImageMagick's* ``convert``\ *).*

Not run in this build
---------------------

- The node cache's repair stage with the new route, its final stage and
  sign-off run, the late change's ECO on the cache, the hand-off views and
  release 1.0.
- The slice's second ECO with ``u_step.depth_error`` in its list, and its
  sign-off run.
- The top's detailed route, flat timing on extracted parasitics and the
  crossing-skew check.
- ``make eco-bench`` on the RTL with the hold; its figures (91.8% and 96.7%) are
  from the RTL before it.
