Top clock tree
==============

The top was taken from placement into ``make cts-rtu_top`` (``flow/scripts/cts.tcl``,
three threads). It did not get through the clock tree in this session, so it has
no global route, detailed route or GDS yet, and no sign-off run of its layout.

Partition views
---------------

The partitions' placed views give their clock pin the whole unbuffered clock
net of the partition (5.2 pF on the slice's pin, ``max_clock_tree_path`` of
1,333 ps). The tree builder takes that path as the insertion delay of a macro
and balanced the top's registers against it. The first try inserted 4,099 delay
buffers, put the register arrivals between 0.1 and 17 ns, and stopped in the
report of ``cts.tcl`` (``divide by zero``, line 148, where the level has no SRAM
clock pin). Hanging the partitions' clock pins on the register tree instead, as
the partitions do with their SRAMs, left each pin's 5.2 pF on one leaf buffer
and the register arrivals at up to 12.8 ns.

The routed partitions did not exist yet, so views were written from the
partitions' clock-tree databases (``4_cts.odb``) with propagated clocks and
placement parasitics, one corner a session, into ``build/flow_views/cts``, and
the top was placed again on them (placement 12, with
``FLOW_EXTRA=PARTITION_VIEWS=...``). Their
clock pins load 2.3 fF and give an insertion delay of 293 ps (slice, slow
corner). The placement on these views:

.. code-block:: text

   level rtu_top: 19952 cells, 4060 um2 of cells, 162741 um2 of macros, core 202387 um2
   setup WNS -130.9 ps, TNS -143.6 ps, 2 endpoints failing
   worst slack from inputs 59.6 ps, to outputs 23.7 ps

Tree
----

Balanced against the partitions' insertion delay, the tree spread its register
arrivals over 1.25 ns and stopped in the same report. With the partitions' clock
pins hung on the register tree (``CLOCK_SRAM_MASTERS`` of the top), the tree was
built, but its skew is far beyond what the top can use (``cts_clock.txt``):

.. code-block:: text

   registers, slow: 4504 pins, arrival min 94.2 ps, mean 780.1 ps, max 931.7 ps, spread 837.5 ps
   SRAM clock pins, slow: 5 pins, arrival min 696.7 ps, mean 808.1 ps, max 906.7 ps, spread 210.0 ps
   slow: setup WNS -1720.9 ps, TNS -1463540.2 ps; hold WNS -463.9 ps, TNS -453278.3 ps
   348.70 setup skew   (g_slice[2].u_leaf_spine to g_lane[1] entry clock gate)

Repair brought setup to -859 ps and then stopped after 6,471 hold buffers
(``RSZ-0060 Max buffer count reached``, hold WNS -322.9 ps on
``u_node_cache/scan_in[1]``).

The cause is the shape of the top. Its 4,500 sinks lie in four thin strips
around the partitions and in the channels, up to 560 um apart, and the tree
builder clusters them as if they filled the die, so branches to the far strips
carry 300 to 800 ps more than those near the south clock pin. The top needs a
clock trunk of its own: a spine along the south strip from the clock pin, with
taps up the west and east strips and across the north strip, each tap driving
one strip's registers and the partition pins beside it, built before the
leaves (``clock_tree_synthesis -clk_nets`` on the tap nets). That, and a hold
repair with a buffer limit sized for the scan paths into the partitions, are
the next work. Until then no routed figure of the top exists.

=====================================  =================  ==========  ==========  =========
try                                    partition views    spread      setup WNS   hold WNS
=====================================  =================  ==========  ==========  =========
insertion delay from the views         placed             17 ns       -           -
partition pins on the register tree    placed             12.7 ns     -12,424     -12,518
insertion delay from the views         clock tree         1.25 ns     -           -
partition pins on the register tree    clock tree         837 ps      -1,721      -464
=====================================  =================  ==========  ==========  =========

Spreads are those of the register arrivals at the slow corner. A dash marks a
try that stopped before timing was reported.

Own trunk (commit 01f8f0e)
--------------------------

The strips were resized for review row R10 (south 35.04 um, north 19.008 um,
west and east 17.664 um, outline 594.432 x 371.52 um, 1.600 to 1), the top
was placed again on the routed slice's views and the cache's clock-tree views,
and ``flow/scripts/clock_trunk_top.tcl`` replaced the stock tree. It places a
BUFx12 trunk by hand from the clock pin along the south strip, up the side
strips and up the channels beside the cache into the north strip, with a tap at
every stop and one for each of the 42 clock gates. The tree builder then makes
only the leaves below the taps (``clock_tree_synthesis -clk_nets``), and stacked
BUFx4 bring every tap to one mean arrival at the slow corner. Each partition
pin gets an early feed of its own, so that the pin's arrival plus the
partition's insertion delay (slice 383 ps, cache 479 ps) lands with the top's
registers.

Placed again at the final outline with the 120.96 um cache (commit c169d0d),
the top reads 20,176 cells, setup WNS -120.2 ps and TNS -514.8 ps on 7
endpoints, and ``make check-targets`` passes (outline 1.6000, channels 11.880
to 12.000 um). ``runs/rtu_top_placed_strips.png`` shows that placement. The
trunk figures below come from the placement before it, with the trial 128.256 um
cache slot.

In a trial of ``cts.tcl`` on that placement, before repair (slow corner):

.. code-block:: text

   target 726.1 ps; taps and feeds 715.4 to 736.9 ps; clock gates 715.0 to 738.0 ps
   registers: mean 720.8 ps, max 798.0 ps (the stock tree spread 837.5 ps)
   partition pins 246.7 ps (cache) to 335.9 ps (slices)
   setup WNS -912.6 ps, hold WNS -100.2 ps (slow), -98.5 ps (fast)

The means of both ends of every partition crossing then lie within about 22 ps
at SS, from the taps' means and the partitions' mean insertion delays. The
registers inside the partitions were not read one by one.

The full stage still fails. Setup repair stopped at -598.3 ps (``RSZ-0062``),
and hold repair stopped at its buffer limit after 6,792 buffers (``RSZ-0060``)
with -30.7 ps left, so no ``4_cts.odb`` exists. About 950 input-port registers
fail hold: their least input delay is 0 against the mean-arrival reference
register, and the taps that meet within 24 ps at SS spread 76 ps at FF, since
stacked BUFx4 speed up more from SS to FF than the wire-heavy trunk does. The
worst setup group is scan enable to the scan-enable pins (about -400 ps over
900 ps of buffer tree), which the cache's flow drops from timing (its own
``margin.sdc``) and the top's flow does not yet.

Mirrored slices placed on the 0.192 um grid put their south pins half an M5
pitch off the tracks, and pin access stopped with ``DRT-0073`` on
``u_slice2/clk``. ``macros_top.tcl`` now moves each mirrored slice onto the
track (0.024 um), after which pin access passed in a trial global route. That
route, with congestion allowed, had not cleared its overflow after 19 of 30
extra iterations when it was stopped, so no strip usage after the resize has
been read.

Still to do at the top: balance the taps at both corners (or delay with wire
instead of stacked cells), drop scan-enable setup in the flow, a hold buffer
limit sized for the input ports, then global and detailed route, the GDS and
its sign-off run.

From commit 53078cb the stage passes, with the HB delay cells for hold repair
and no scan-enable setup in the flow. Its figures are in the record "Top clock
tree and global route".
