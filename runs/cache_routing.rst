Node cache: clock tree and global route
=======================================

The node cache's first global route overflowed in the strips beside its two
data SRAM columns (``runs/routing.rst``). This record covers the runs that
followed it, from commit dfdbea1 on. All ran ``make grt-rtu_node_cache`` or
``make final-rtu_node_cache`` at 6 to 12 threads, on this machine, in one
session. Figures are from ``cts_clock.txt``, the clock-tree log and the router's
``congestion-N.rpt`` files (N is the congestion iteration).

Causes
------

Three things crowd the strips, which are 27 um wide at the first outline:

* Each SRAM's 256 read and 256 write data pins sit on every M4 track of two
  12 um stretches of its edge, so every pin turns vertical right beside it.
* Every slice can read every bank, so half-lines of the north banks run south
  and those of the south banks run north, past the SRAMs that block M1 to M4.
* Hold at the SRAM data pins. The fill data register that drives them is
  clocked about 15 ps before the registers' mean at the fast corner, the SRAMs
  up to 85 ps after it, and the SRAM wants 50 ps of hold. Repair put four to
  seven BUFx2 on each pin, 5,500 to 7,800 buffers in all.

Changes tried
-------------

``cts.tcl`` can now give each SRAM clock pin a BUFx12 of its own, fed from the
net of the register tree whose arrival suits (``CLOCK_SRAM_ADVANCE``,
``CLOCK_SRAM_REACH``). Before, the SRAM's 25 fF pin hung on the nearest leaf,
sometimes five of them on one leaf. The outline grew from 120.96 to 128.256 um,
sized from the placed cache's 48.8% for the plan's 46%. The
answer mux merges each bank pair in its own half (RTL commit 067744b). In the
flow only, scan enable has no setup check (``margin.sdc``), and hold repair may
use the HB3 and HB4 delay cells (``CLOCK_HOLD_DELAY_CELLS``).

===  ===================================  ============  ====================================  =========  ======================================
run  what changed                         hold buffers  setup after the tree, WNS / TNS (ps)  iteration  overflowing gcells / vertical overflow
===  ===================================  ============  ====================================  =========  ======================================
1    first pass, nearest leaf, 120.96 um  5,569         -69.0 / -12,719                       15         10,433 / 26,445
B    own SRAM buffers, 20 ps ahead        5,412         -69.0 / -292                          5          10,114 / 14,135
C    own SRAM buffers, 45 ps ahead        7,837         -101.5 / -29,797                      -          not routed
A    B at 128.256 um                      6,965         -97.6 / -8,407                        5          2,920 / 3,523
A                                                                                             25         2,337 / 2,630
D    A, HB cells free everywhere          -             stopped                               -          not routed
E    A with the paired answer mux         5,205         -106.9 / -139,643                     15         5,320 / 6,321
F    E, no scan enable setup in the flow  7,713         -91.6 / -108                          5          4,242 / 5,035
G    F, HB cells for hold repair          883           -91.6 / -1,596                        5          3,922 / 4,705
J    G at 120.96 um                       2,584         -149.6 / -2,649                       5          10,105 / 14,540
K    J, SRAM pairs 10 um from the ends    1,562         -93.4 / -1,268                        5          2,008 / 2,626
L    K, inner banks turned over           1,753         -73.1 / -73                           10         627 / 756
===  ===================================  ============  ====================================  =========  ======================================

A dash marks a figure that the run did not reach.

Run D placed 635 HB cells as plain buffers, because placement's repair may use
any free buffer. Its tree came out at 627 ps mean and 217 ps spread, and it was
stopped before repair. Hold cells are therefore freed only for the hold pass of
the clock-tree repair.

In run E, setup repair fought the scan enable, whose input has a functional
350 ps budget: eleven buffer stages carried it 560 ps across the cache's height
to 6,800 scan-enable pins, and 3,645 endpoints failed by up to 107 ps. Sign-off
holds scan enable low in the functional mode and shifts at 10 ns, so the flow's
own margin file drops that setup check (run F). The worst paths of run F are the
SRAM address paths from the slot queues (13 logic levels, -91.6 ps on
``u_bank3_data_lo`` address bit 0): the SRAM clocks land up to 200 ps ahead of
some queue registers, because the tree spreads its registers over 125 ps.

The wider outline was a mistake: the plan's 46% counts the synthesized netlist
at the floorplan, where the 120.96 um cache already reads 46.4%, while the 48.8%
came from the placed database with placement's buffers. At 128.256 um the
floorplan check read 43.7% and failed its 2-point band, so the width went back
to 120.96 um. Run J keeps every other change of run G at that width: it reads
10,105 overflowing gcells at the fifth iteration, as many as run B, with its hot
spots beside all four inner and outer banks (y = 60 to 140 um and 180 to 220
um). So at the plan's width the strips lack tracks whatever the clock and hold
settings, and the answer mux's pairing does not change that.

What the runs show
------------------

The wider outline cut the overflow to about a quarter but misses the
utilization target, and the delay cells cut the hold buffers from 7,713 to 883,
but nothing cleared the overflow. Run A
stalled at 2,300 to 2,600 overflowing gcells from its tenth iteration on. Runs E
to G, with the paired mux and a new placement, read more overflow than run A, and
their hot spot moved from the north inner bank (y = 190 to 210 um) to the south
half (y = 60 to 140 um) and over the SRAM columns. Several settings changed
together there, so the paired mux's own effect is not known.

Run H took run G's tree into a global route that let the overflow through
(``-allow_congestion``, 15 iterations), so that the cache could get a dirty
GDS and a sign-off run. After its iterations the router took the non-default
rule off clock nets and began them again, and it was still doing so 50 minutes
in, too late for a detailed route and a sign-off run in this pass. That setting
is not committed, so the committed flow still stops on overflow. The cache has
no detailed route, GDS or sign-off run of its layout yet.

Run K keeps run J and moves each SRAM pair to 10 um from the cache's north or
south edge (``CACHE_SRAM_END_GAP``), so that the centre band grows from about
65 to 128 um and holds no SRAM. At the fifth iteration it reads 2,008
overflowing gcells, a fifth of run J's at the same width and fewer than the wide
run A, with setup at -93.4 ps on 24 endpoints after the tree and 1,562 hold
buffers. What is left lies just above the south pair's upper bank (y = 80 to
120 um) and just below the north pair's lower bank (y = 200 to 220 um), where
those banks' read data pins face the centre band. The later iterations did not
clear it: 1,458 gcells at the tenth, 1,510 at the fifteenth and 1,585 at the
twentieth, so run K stalls at about a seventh of run J's overflow. The route
was stopped there, and the cache has no detailed route yet.

At the plan's width the vertical demand beside the columns must come down.
Run L turns the inner bank of each pair over (MX for the low half, R180 for
the high half), so that its read data pins face its pair's outer bank: 788
overflowing gcells at the fifth iteration and 627 at the tenth, with setup at
-73.1 ps on one endpoint after the tree. It was stopped at the session's end,
still falling. The turned banks are placed by odb at exact coordinates, not
snapped to the rows as place_macro does, which pin access has not been checked
for. Further changes to try: the crossbar's answer registers kept next to their pair's SRAMs instead of at the
slice pins, so that the half-lines cross the centre band once and registered; a
soft blockage along the SRAM pin edges, so that the data registers and their
wires spread out.

Run M (commit 53078cb) keeps run L's floorplan and lets global route end with
overflow (``-allow_congestion``, 15 iterations), so that the detailed router
decides. In runs H, K and L the router had begun its iterations again each
time it took the double-spacing rule off one congested clock root net, which
cost 15 to 30 minutes a round. Run M drops that rule from every net before
routing (``flow/rtu_node_cache/global_route.tcl``), and the route ended after
one round of 15 iterations (1,152, 830 and 732 overflowing gcells at the
fifth, tenth and fifteenth):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              665177        245764           36.95%             1 /  0 /  2
   M3             1111644        752061           67.65%             0 /  3 / 336
   M4              676718        216192           31.95%             1 /  1 /  5
   M5              972558        428181           44.03%             0 /  3 / 464
   M6              621564         94210           15.16%             1 /  1 /  4
   Total          4047661       1736408           42.90%             3 /  8 / 811

The overflow lies in two bands, just below the top edge of the south pair's
upper bank (y = 95 to 105 um) and just below the north pair's lower bank
(y = 210 to 220 um), across the side strips and the SRAM columns' edges: the
vertical cut beside each pair that all of its banks' lines must pass. After
the tree, setup fails on one endpoint, the output ``miss_event`` (-73.1 ps),
whose register was placed far from its pin and reaches it through 364 ps of
wire buffers.

The stock stage's repair on the global route's parasitics then read setup
-114.4 ps on ``miss_event`` and hold -98.2 ps on the write data registers
(48 ns of hold TNS), and its incremental routes could not finish with the
overflow, as the top's record explains. From commit 3ab8426 the cache routes
globally once with ``flow/scripts/global_route.tcl``, without repair.

Run M's detailed route stopped ten minutes in, at 70% of its first pass with
37,482 violations:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net u_bank1_data_hi.rdata\[166\] in worker of routeBox ( 91770 247380 ) ( 95760 251370 ).
   Failed to find a path between pin u_bank1_data_hi.u_macro/rd_out[166] and source aps:

All eleven nets named lead to the turned banks' pins (``u_bank1_data_hi``,
``u_bank2_data_hi``). Those banks were placed by odb at exact coordinates, and
their pins stood 2 and 16 nm off the M4 tracks (the outer banks', placed by
``place_macro``, lie on them). From commit cc279fb each turned bank moves onto
the nearest track away from its pair's outer bank, and all eight data SRAMs'
``rd_out[0]`` pins then lie on M4 tracks (read from the floorplan of run N).
Run N repeats run M with that change.

Run N reads setup -90.4 ps on four endpoints after the tree, with hold met
(+10.0 ps at FF). Its global route ended with 504 overflowing gcells (550
tracks over, at most two on a gcell), 852, 617 and 504 at the fifth, tenth and
fifteenth iterations, against run M's 1,152, 830 and 732. On the global
route's parasitics, without repair, it reads setup -248.1 ps on 40 endpoints
and hold -42.3 ps on 536 at FF. Its detailed route read 14,979 violations after
its first pass and had not finished when this pass ended, so the cache still has no GDS or sign-off run.


Run O (commit e7bea5e) rebuilt the cache from an empty ``build/`` with
repair in the global-route stage and a second route; its tree and first
global route repeat run N's figures exactly. Its figures and detailed route
are in ``views_and_repair.rst``.
