Third pass: every level rebuilt, known misses moved ahead of routing
=====================================================================

These runs follow ``second_pass.rst``. The build folder of the earlier
passes was gone, so every level was built again from synthesis on the
committed flow. The fixes that the slice's ECO had carried (scan-out port
buffers, the SRAM clock pins off the registers' leaves, a port register far
from the mean clock arrival) were moved into the stages where they belong,
so that the routed slice needs no ECO edit for them. Commits are named with
each step; figures come from the logs and reports named beside them, all of
this build (``build/flow/LEVEL``).

Flow changes (commit e3e280e)
-----------------------------

- ``scan_stitch.tcl``: after each chain is stitched, its ``scan_out`` port
  gets a buffer of the type that buffers the level's other outputs
  (BUFx16f in the slice and the cache), beside the port. The routed slice
  and cache had three scan outputs each hanging on their last flop, which
  the electrical check counts as a port without a buffer.
- ``cts.tcl``, slice only (the branch without ``CLOCK_SRAM_ADVANCE``): each
  SRAM's clock pins hang on a copy of the buffer of their nearest leaf, fed
  from that buffer's input, instead of on the leaf itself. The registers of
  the shared leaves had seen up to 65.3 ps of clock slew at TT against the
  60 ps of the clocks check.
- ``cts.tcl``, with ``CLOCK_PORT_EARLY_LIMIT`` (the slice: 25 ps): the
  registers on port paths, found by tracing the database's netlist from the
  data ports through logic, that are clocked more than the limit before the
  mean arrival at SS take BUFx2 delay buffers on their clock pins, as many
  as round their gap over the delay of one (at most six). The log prints
  each SRAM copy's net by its handle, not its name
  (``_d0e71fc2ee550000_p_odb__dbNet``); the names in the database are
  ``sram_clock_leaf_N_net``.
- ``eco_slice.tcl``: with nothing to edit, the ECO neither places nor
  routes; scan-enable nets are routed afresh only with
  ``ECO_SCAN_ENABLE_AFRESH`` set.
- The top's global-route hook places its detour buffers evenly along the
  node cache's width in their strip, where run D had legalized 25 of them
  into 4 by 3 um. From commit e193f88 the buffers of the routing session
  take free names: in run E that session found one net, buffered by repair,
  crossing the cache again, and stopped on ``ODB-0440`` with the old names.

Slice
-----

==========================================  ==========================================
stage                                       figure
==========================================  ==========================================
placement (``place_report.txt``)            89,449 cells, 51.7%, setup +0.7 ps
clock tree (``cts_clock.txt``)              7 SRAM clock pins on 4 leaf copies;
                                            2,683 port registers, 1,095 delayed by
                                            1,115 BUFx2 (26.2 ps each), 5 late by
                                            25.6 to 28.0 ps; after repair setup +6.1 ps,
                                            hold +17.5 / +9.8 ps (SS / FF)
global route (``5_1_grt_report.txt``)       108,185 cells, 57.3%; setup -7.8 ps
                                            (13 endpoints, TNS -52.8 ps), hold
                                            +19.3 / +8.9 ps
==========================================  ==========================================

The detailed route (``make route-rtu_slice`` at ten threads) read 33,349,
4,359, 3,311, 96, 22, 15 and 0 violations over its seven passes, in 1 h 37 min
at up to 34.6 GB (``5_2_route.log``). The final stage (``report_final``)
reads 108,185 cells at 57.3%, 0 router markers, setup -2.8 ps at SS on one
endpoint and hold +9.7 / +1.4 ps with the flow's extraction.

The delayed registers are whole gated groups that the tree builder clocks
early, counted in the clock-tree database by the registers on the delay
buffers' outputs: 448 of ``u_port.a_node``, 352 of ``u_slots.g_slot``, 256
of ``u_intake.write_data``, 25 of ``u_update.in_tmax`` and 14 more. The limit of 25 ps is half the clocks
check's window; the routed slice had shown one register out of it
(78.8 ps), and the gated branches around 30 ps early.

Node cache
----------

==========================================  ==========================================
stage                                       figure
==========================================  ==========================================
placement                                   35,272 cells, 48.7%, setup -53.2 ps
                                            (2 endpoints)
clock tree, after repair                    setup -87.4 ps (3 endpoints), hold
                                            +11.0 / +10.0 ps
global route                                38,480 cells; 627 gcells over capacity;
                                            setup -168.2 ps (494 endpoints),
                                            hold -14.5 / -45.0 ps
==========================================  ==========================================

These match the cache's earlier build (run O: 631 gcells, setup after the
tree -90.4 ps); the causes listed in ``signoff/pending`` stand. Its detailed
route (seven passes at seven threads, 1 h 18 min, 24.4 GB) read 34,384,
15,049, 15,234, 5,698, 4,314, 3,776 and 3,515 violations; the final stage
reads 3,515 markers, setup -178.8 ps at SS (377 endpoints) and hold -6.8 /
-25.0 ps (897 endpoints at FF) with the flow's extraction, 38,480 cells.
Its routed LEF equals its clock-tree views (``scripts/check_views_match.sh``,
by hand: 22,735 lines). ``runs/rtu_node_cache_routed.png`` is the flow's
routing picture of this build; the white crosses are the router's markers,
in the bank bands.

Top
---

The top was laid out on the partitions' clock-tree views of this build.

==========================================  ==========================  ==========================
figure                                      run E0 (insertion 383/479)  run E (insertion 415/463)
==========================================  ==========================  ==========================
clock tree, after repair, setup at SS       -26.7 ps                    -93.2 ps
clock tree, after repair, hold at FF        -97.0 ps (10 endpoints)     -43.0 ps (7 endpoints)
global route overflow                       0                           0
global route, setup at SS                   -272.0 ps (277 endpoints)   -206.6 ps (74 endpoints)
global route, hold at SS / FF               -65.6 / -131.6 ps           +17.5 / -36.5 ps (183)
detour buffers (repair / routing session)   16 / 0                      16 / 1
==========================================  ==========================  ==========================

Run E0 balanced its strips to the partitions' insertion delays of the
earlier build (slice 383 ps, cache 479 ps at SS); this build's trees read
415.3 ps and 463.2 ps (mean arrivals for port budgets, ``cts_clock.txt`` of
each partition), and run E (commit e193f88) takes those. Its worst setup
path is the same long crossing as run D's: ``u_slice3/ray_credit`` to
``u_intake/return_q[3]``, 676 ps inside the slice and about 860 ps of wire
and buffers round the cache (through ``cache_detour_1``). Its hold misses
are input ports of the top whose registers are clocked late:
``tmax_value[51]`` to ``u_updates/update_tmax[51]``, clocked at 610.4 ps
against an input delay at the mean of 423.0 ps at FF, after repair's three
HB4 delay cells.

Slice ECO (commits afb818e to the one that records this pass)
-------------------------------------------------------------

With the fixes above in the clock-tree and placement stages, the ECO of
this build (``eco_edits.txt``) moved no register: the named port register
``u_intake.write_data[243]`` sits on its CTS delay buffer at 385.9 ps against
a mean of 387.0 ps. No SRAM shares a leaf with registers, every scan output
has its port buffer, and the worst scan-enable pin reads 281.2 ps, under the
300 ps target; so nothing needed routing, and the routed slice's wires and
router report stand.

The one setup miss, -1.8 ps at SS with the routed parasitics, is an input
port (``node_rsp_status[1]``) to the ray SRAM's address (``addr_in[2]``). A
new step swaps cells on such paths from RVT to their LVT twins, which have
the same outline and pins. Its first form swapped all six RVT cells of the
path; a check by hand on that database (``report_checks -path_delay min``
with the ECO's extraction) read hold at the same SRAM pin -31.9 ps at FF,
since the path from ``u_intake.write_slot[2]`` shares two of those cells,
while the step's own summary had read the corner's worst hold unchanged.
The step now takes only a cell whose output keeps 40 ps of hold, and puts
back any cell left under the flow's hold margin (10 ps). The run that
stands swapped four cells (``input541``, ``_41745_``, ``_41835_``,
``_41836_``) and left ``_41837_`` and ``place8331`` as they were; a trial on
the routed database read the SRAM pin's hold at +31.2 ps afterwards.

==========================================  ==========================================
slice after the ECO (``report_final`` of    figure
the ECO folder)
==========================================  ==========================================
router markers                              0 (the routed slice's wires)
setup at SS / FF                            +10.5 ps / +170.9 ps
hold at SS / FF                             +9.7 ps / +1.4 ps
cells, thresholds                           108,185; RVT 77.3%, LVT 22.7%, SLVT 0%
LEF against the clock-tree views            equal (``cmp``, by hand)
==========================================  ==========================================

The ECO also renames nets that carry an instance's name: the four
``scan_out_buffer_N`` nets, which the stitching gave the same name as their
buffers, made the SPEF reader take their nodes for that buffer's pins
(161 ``STA-1652`` warnings in the final stage's log). The node cache and the
top have no ECO stage, so their scan-out nets keep the clash until the
stitching names them apart, which reruns every level from global placement.

``runs/rtu_slice_routed.png`` is the flow's routing picture of the ECO
database (``final_routing.webp.png``), scaled to 900 pixels.

Top detailed route, run E
-------------------------

Run E's detailed route ran at four threads beside the cache's route, at the
lowest memory priority (``oom_score_adj`` 1000), so that the machine's
memory limit would have stopped it first. It passed the point where run D
had stalled: 20% of the first pass with 1,053 violations, 50% at 11 min 41 s,
and the first pass ended at 10,437 violations in 27 min 36 s (run C: 22,319
at seven threads). Its six passes read 10,437, 2,642, 1,924, 646, 415 and 296
violations, in 1 h 23 min at up to 13.6 GB (``5_2_route.log``). The route
stops after six passes by its setting, so the layout keeps the 296
violations, which sign-off's DRC counts. Run E differs from run D in its
detour buffers (spread along the cache's width) and in its partitions'
views and clock tree, so the stall is not proven to have been the packed
buffers alone.

Slice sign-off (``signoff run signoff/rtu_slice.toml -j 6 --record``)
----------------------------------------------------------------------

On the ECO database above, with the flow of commit 5b42f6e (the slice's
stages stand from commit 15d7b81 on, its ECO from the commit that took the
swap step out; 34 minutes): **SIGNOFF FAIL**, 24 checks pass, among them
LVS, DRC, routing, IR drop, electrical (every scan output buffered),
parasitics, equivalence, the gate-level bench, power (61.1 mW) and the
clocks' port skew. Failed:

- slack: setup -1.8 ps at SS in func mode on one endpoint,
  ``node_rsp_status[1]`` to ``u_ray_ram.u_macro/addr_in[2]``, the path the
  flow's extraction also reads at -1.8 ps;
- clocks: clock slew 93.5 ps at TT on 5 of 16,953 register clock pins
  (worst ``u_step.depth_error``), against 60 ps. Read in the ECO database:
  that register stands at the south edge (101.0, 11.1 um) on the trunk net
  ``clknet_6_24_0_clk_regs``, whose driver stands at (99.8, 80.2 um).

Open: size (84,580 cells against 72,000). The record check wrote its 20
figures to ``runs/signoff.csv``. Both misses have rows in
``signoff/pending``.

An earlier sign-off run on the ECO database with the threshold swap (the
same flow but for the swap) passed slack in all 36 items and failed LVS
(11 nets open at the four swapped cells) and parasitics (the same 11 nets);
it was stopped before its clocks, IR, DRC and record checks, and the swap
was taken out of the ECO's default.

Node cache sign-off
-------------------

The first sign-off run on this build's cache (``-j 5 --record``) stopped in
Yosys on the final netlist: ``Failed to detect width for identifier
\scan_out_buffer_0``, since the stitching gave the scan-out buffers and
their nets one name; gatesim, equivalence, rtl, structure, crossings and
power failed on it, and parasitics found the four nets without
parasitics. From commit 5b42f6e the final stage of the cache and the top
renames such nets (``net_names.tcl``, ahead of fill: four nets in the
cache, two in the top), and the final stage and views were made again
(the cache's LEF is unchanged). Starting that, the route stage of the cache
began again because a blank line had entered the hashed part of the cache's
settings; it was stopped within its pin access, the line taken out, and the
route stamp written again with the hash of the unchanged inputs (the routed
database of 02:45 stands; the router's own log of that run was overwritten
by the stopped start, and the figures above come from the make log kept
beside the build).

The second run (``-j 4 --record``) on the renamed database: the items that
the first run could not read pass (gatesim, equivalence, rtl, structure,
crossings, power, parasitics), and the misses are those already listed,
with this build's figures:

- LVS: 232 shorts (run 2 of the earlier build: 263);
- electrical: slew over 320 ps on 215 pins at SS, worst 695.8 ps at
  ``u_half_hi.g_slice[1].answer[8]`` D; no scan output lacks a port buffer;
- slack: setup -76.5 ps at SS (51 endpoints), hold -25.1 ps at FF
  (91 endpoints, bank data scan paths);
- clocks: port skew 67.2 ps at SS (563 of 4,179 port registers), clock slew
  82.4 ps at TT on 2 pins;
- IR drop 1.396% at the tag SRAM (the strap pitch is unchanged);
- routing: the router's 3,515 markers in the bank bands; DRC 142 markers in
  seven rules, in the same bands.

Verdict: **SIGNOFF OPEN**, 20 checks pass, every miss on the pending list
(34 minutes); the record check wrote its 20 figures to ``runs/signoff.csv``.

Top sign-off, run E
-------------------

The top's first full sign-off run (``-j 6 --record``, on the final stage of
commit 5b42f6e) stopped its timing checks on the scan-shift constraints:
the core-port pattern ``rst_n`` also matched ``reg_rst_n``, which then took a
second input delay with a reference pin. Commit 77420ff anchors the
patterns. A timing-only run on the same database with the mended
constraints (``--only parasitics,slack,clocks,electrical,sdc,exceptions,
constrained,corners,crossings``, own ``--out``) read:

- slack: setup -313.2 ps at SS in func mode (237 of 13,148 endpoints, worst
  ``g_slice[0].u_done_spine/out_data[4]`` to the done merge), -92.8 ps at
  TT; hold -22.2 ps at FF (168 endpoints, worst ``ray_in_data[20]`` to
  ``u_intake/ray_data[20]``);
- electrical: slew over 320 ps on 328 pins at SS, worst 992.2 ps at the
  partition pin ``u_slice3/ray_data[232]``;
- crossings: 79 crossings between ``clk`` and ``reg_clk`` without a
  ``[[crossing]]`` entry (the register port's synchronizers and read data);
- parasitics and corners pass.

The full run itself, still going when this was recorded, had by then read:
structure fails on five unread inputs (``reg_wdata[1]`` to ``[5]``),
routing on the router's 296 markers (cut shorts in the leaf lanes at
x 588.8 to 589.3 um, y 23 to 25 um), LVS on 17 shorts (power to two
partition-pin nets, and nets of the leaf lanes), IR drop 3.470% (VSS) and 3.253% (VDD)
against 2% at the slices; lock, size, placement, design, equivalence,
grid, rtl, bench, power, macros, gatesim and coverage pass. Its DRC, clocks and
record had not reported. Each miss has a row in
``signoff/pending``.

What is open after this pass
----------------------------

- Slice: the one setup path (-1.8 ps) and the clock slew at
  ``u_step.depth_error``, which the tree builder hung on a trunk net 69 um
  away. A threshold swap needs its cells' nets routed again in the ECO.
- Cache: the bank bands (route, DRC, LVS), its routed timing and slew, the
  port skew (its early port registers could take the slice's clock-tree
  delay buffers; the late ones cannot), IR drop at 5.4 um straps.
- Top: the long crossings round the cache (setup, slew), its input-port
  registers clocked late (hold), the register port's crossing entries and
  unread inputs, IR drop, the leaf-lane corner's markers; its LVS, DRC and
  clocks results.
- Flat timing on this build's extracted parasitics; the scan-shift and
  target checks on the routed netlists of this build; the scan stitching's
  shared buffer and net names (renamed after routing for now).
