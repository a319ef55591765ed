Closure pass
============

This pass rebuilt the slice from its clock tree and the node cache from
synthesis, and laid the top out again on both partitions' new clock-tree views
as far as global route. Runs were made at commits 9783b97 to a98eed8 (the slice
chain from 9783b97 with the fix of 5908daa, the cache chain from 3c2f062, the
top from 3c2f062). Figures are at SS unless a corner is named.

Clocks
------

The partitions had been built to whatever insertion delay their trees came
out at (slice 413.9 ps, cache 521.3 ps routed), and the top balanced its feeds
to the clock-tree figures. Both partitions are now built to one mean register
arrival, 470 ps at SS, and the faster tree takes buffers among its root buffers
(``CLOCK_INSERTION_TARGET``, ``flow/scripts/cts.tcl``). The first attempt put
the buffer at the clock pin and made the slice's tree faster (386.1 ps), since
the buffer drove the wire to the root buffers better than the pin's driver. The
clock-tree step also moves any register hung more than 40 um from its driver
to the nearest leaf (``CLOCK_SINK_REACH``), which took the slice's
``u_step.depth_error`` (69.5 um from its leaf, the clock-slew miss of the third
pass) to a leaf 28.1 um away.

===========================  ==============  ==============  =====================
level                        mean before     root buffers    mean after (port
                             root buffers                    budgets, after repair)
===========================  ==============  ==============  =====================
``rtu_slice``                413.5 ps        3 (BUFx12)      475.1 ps
``rtu_node_cache``           433.0 ps        2 (BUFx12)      472.4 ps
===========================  ==============  ==============  =====================

The top's trunk was balanced to these means (``CLOCK_PARTITION_INSERTION``
475 and 464 ps; the cache's figure is that of its first build of this pass,
8 ps below its rebuild). At the top's clock-tree stage the partitions' clock
pins read 331.4 to 337.1 ps and the top's registers a mean of 761.7 ps for port
budgets, 23 registers were moved off far leaves, and four stayed 41.9 to 48.2 um
from their drivers with no leaf nearer.

Slice
-----

Setup repair keeps 20 ps (5 ps before), and the ECO stage swaps cells only when
the routed setup at SS is below 0 ps. Rebuilt from its clock tree: after the
tree +14.7 ps setup and +10.0 ps hold (FF), detailed route 32,846 violations
after the first pass and 0 after the sixth, 107,891 cells at 57.2%, extracted
+2.6 ps setup, +0.5 ps hold (SS) and -0.4 ps hold (FF, one input port to
``u_intake.write_data[253]``) in the flow's report. The ECO stage found setup met
and edited nothing.

Three full sign-off runs with ``--record`` were made on this build (-j 4,
beside the cache's detailed route):

=====  ================  ====================================================
run    verdict           why
=====  ================  ====================================================
1      SIGNOFF FAIL      every judged figure passed; slack and clocks failed
                         only because the pending list still held their rows
2      SIGNOFF FAIL      rows removed; the routing check's OpenROAD session
                         was ended by the kernel's memory limit while a CI
                         trial ran beside it (a check that cannot run fails)
3      **SIGNOFF PASS**  28 checks pass, 41 minutes
=====  ================  ====================================================

The third run read setup +2.618 ps and hold +0.262 ps, clocks (slew and port
skew), routing, DRC, LVS, IR drop, electrical, gate-level bench, equivalence and
mutants passing, power 61.1 mW, and wrote its 20 figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed tree reads a mean of 475.8 ps at SS (428.3 to 498.6 ps, skew 70.2 ps;
``make clock-check-rtu_slice-SS CLOCK_STAGE=6_final``).

Node cache
----------

The cache's two back-to-back half-line columns left every bank's half-line to
run past the other bank pair in 27 um strips, and global route held 627
overflowing gcells there (M3 at 67% overall). The floorplan was redesigned from
a count of the bits across each cut (*Fairmont-RTU design specification*,
node-cache floorplan): low halves north, high halves south, each a 2 x 2 block
of data SRAMs round a 32.3 um channel that all four face. The specification was
reviewed by a reviewer who read only the requirements and the specification
(*Fairmont-RTU design review*, row C9). A wirelength-driven probe of the
floorplan, without a tree, routed globally with no overflow (M3 at 44%).

The first placement failed to legalize the answer registers at the slices'
pins: the stock 14 um minimum row width removed the 7.8 um rows beside the
columns (``TAP_ROW_MIN_WIDTH`` 4 now). The margin for the late change now covers
line bits 0 to 3 (bits 2 and 3 had taken 150 to 216 ps of hold delay cells), and
five spare groups of 14 gates sit at the loads of each bank selection.

=================================  ==================  ==================
figure                             third pass          this pass
=================================  ==================  ==================
global route overflow              627 gcells          0
M3 / M5 use at global route        67% / 42%           47% / 35%
setup at global route              -168.2 ps           -49.2 ps (flow
                                                       margin paths)
hold at global route               -45.0 ps            -3.4 ps (1 endpoint)
register arrival spread at SS      120.3 ps            79.8 ps
=================================  ==================  ==================

The worst paths at global route are the flow-only margin paths from
``fill_line`` to the fill's free list, timed against 880 ps instead of the
period.

The detailed route (seven threads, no cap on its passes) had not finished
when the pass was recorded:

====  ==========
pass  violations
====  ==========
0     32,559
1     15,222
2     6,160
3     4,019
4     3,037
5     2,515
6     1,687
7     1,379
8     707
9     626
10    544
====  ==========

The router's report after pass 4 puts every one of its 3,037 markers in the
centre channel, 2,070 beside the north block's inner row (banks 2 and 3 of the
low halves) and 957 beside the south block's inner row, with seven in the band
and none beside the outer rows. They are end-of-line keep-outs (1,347), shorts
(743) and spacing (764). The inner row's stretch of the channel carries its own
two SRAMs' pin escape (about 1,040 pins) and every wire that passes between the
outer row and the band: the pair merges of the outer row, the answers of the
slices in the other half and the high fill half, which enters at the north
edge above the channel. This is the cut that the review asked to count apart
(row C9); the floorplan's table counts the between-rows cut over the full
width only. The next floorplan must take the passing traffic out of the inner
row's channel (the fill's high half and the far slices' answers into the
strips or over the SRAM columns on M5 and M6) or widen the channel there.

Top
---

The grid was redrawn for the top's 2% drop. Nearly all of the 4.427% of the
third pass lay along M8 and M9 (0.4 ohm a square, up to 9.9 mA an M8 strap), so
M8 and M9 now take the kit's widest strap, 2 um, M8 on 7.8 um and M9 on 25 um
with a bump on every other strap (pdngen refused 3.2 um). The 156 DRC markers
of the top's third-pass run were leaf-lane wiring that the detailed router laid
on M8 in the south-east corner, since its top layer came from global route's
M2 to M8 range, so the detailed router now stops at M7. The east pins stand
three steps apart and leaf lane 0 keeps 8 um from the east edge.

On the new partition views the top placed, built its tree and routed globally
with 11 gcells over capacity on M6 (three nets that leave the south strip for
the east channel turn over the cache's corner) and setup -387.9 ps, hold
-65.7 ps at FF. The paths short at global route, grouped by start and end:

==============================================================  =========  ==========
crossing                                                        endpoints  worst (ps)
==============================================================  =========  ==========
``miss_ready`` to the miss merge's output register              27         -373.3
done spine of a slice to the done merge                         6          -264.5
ray stage to ``u_slice3/ray_data``                              2          -195.9
``u_slice0/update_room`` to the update room register            1          -156.7
``u_slice2/3 ray_credit`` to the intake's return count          2          -123.9
``fill_data`` pins to ``fill_data_q``                           195        -57.9
==============================================================  =========  ==========

These are the long crossings that need a register on the way (an RTL change
within the fixed latencies), and the input ports whose hold repair put delay
cells ahead of a setup-critical enable (``miss_ready``). Detailed routing of
the top was not started, since its timing is not nearly met, so the top has no
routed layout on this pass's partitions and its sign-off figures are still
those of the third pass.

Not run or open
---------------

* The top's register changes on its long crossings, and its routed build.
* Flat timing and the crossing-skew check on this pass's partitions (the top
  is not routed).
* The late change's ECO on the closing cache database.
