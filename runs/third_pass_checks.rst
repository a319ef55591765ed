Third pass: own checks on the routed build, flat timing, slice ECO, top sign-off
================================================================================

These runs follow ``third_pass.rst`` on the same build (``build/flow/LEVEL``
of the third pass). Figures come from the logs and reports named beside
them; commits are named with each step.

Top sign-off settings (commit ded2bce)
--------------------------------------

- ``reg_wdata[1]`` to ``[5]`` are listed as unread inputs: the interface
  description (Registers) says that no register uses ``reg_wdata[5:1]``
  (ROOT ignores bits [5:0], CONTROL and STATUS read bit 0).
- The register port's crossings between ``reg_clk`` and ``clk`` are listed:
  the request, acknowledge and core-up levels as synchronizers (each into a
  two-stage ``rtu_sync2``), the held command and the read data as
  ``qualified`` by them.

A ``--only structure,crossings`` run with its own ``--out`` passed both
checks; their pending rows went.

Own checks on the routed netlists (``CHECK_STAGE=final``)
---------------------------------------------------------

=====================================  =====================================================
check                                  result
=====================================  =====================================================
``make scan-shift``                    every chain shifts 256 bits out after exactly its
                                       length: slice 4 chains (4,238 to 4,239 flops), cache
                                       4 (1,704 to 1,705), top 22 (the partitions' chains,
                                       4,377 flops on chain 20 and 127 on the ``reg_clk``
                                       chain 21)
``make four-state``                    every control output known for 300 ``clk`` cycles
                                       after reset
``make check-targets``                 11 target checks pass (utilization slice 56.9%,
                                       cache 49.4% of the core after routing; outline
                                       594.432 x 371.520 um, 1.6000; channels 11.880 to
                                       12.000 um); ``check-targets-faults`` fails on the
                                       widened channel, as it must
floorplan check, node cache            first failed: the inner banks 1 and 2 stand turned
                                       over (MX, R180) since cache run L, against R0 and MY
                                       in the check's table. The plan now states that
                                       orientation and its reason, the table follows it
                                       (commit eea8de3), and the check passes (5,674
                                       items); slice and top pass
=====================================  =====================================================

Clock check on the routed databases (``make clock-check CLOCK_STAGE=6_final``)
------------------------------------------------------------------------------

The flow's extraction of each final database (``write_views.tcl``), one
corner a session:

==============================  ===============================  ===============================
registers                       SS: insertion (mean), spread     FF: insertion (mean), spread
==============================  ===============================  ===============================
rtu_slice alone                 371.8 to 440.5 (413.9), 68.7     209.7 to 262.6 (238.4), 52.8
rtu_node_cache alone            448.1 to 614.7 (521.3), 166.6    274.4 to 393.1 (325.9), 118.7
top's own, in the flat top      94.5 to 828.5 (710.0)            51.6 to 542.4 (439.8)
slices 0 to 3, in the top       653.7, 683.5, 686.4, 663.2       408.7, 419.8, 435.5, 403.4
node cache, in the top          802.7                            493.5
==============================  ===============================  ===============================

All ten partition crossings of the top miss the 30 ps limit at both
corners: up to 204.1 ps at SS (``u_node_cache/u_half_hi.g_slice[3].answer``
to ``u_slice3/u_port.a_node``) and 141.3 ps at FF. Two causes add up:

- the cache's routed tree reads a mean of 521.3 ps at SS, against the
  463.2 ps of its clock-tree stage that the top was balanced to
  (``CLOCK_PARTITION_INSERTION``); the slice's 413.9 ps matches its 415.3;
- the top's partition feeds, balanced on placement parasitics, bring the
  cache's clock pin about 34 ps later than planned (802.7 - 521.3 = 281 ps
  against 710.0 - 463 = 247 ps) and the slices' pins 23 to 55 ps earlier
  (240 to 272 ps against 295 ps).

The slices' and the cache's internal spreads (68.7 and 166.6 ps at SS) come
on top of that.

Flat timing on sign-off's parasitics (``make flat-timing FLAT_SOURCE=signoff``)
-------------------------------------------------------------------------------

Each level's final netlist and SPEF from its sign-off run (slice and cache
from their recorded runs of the third pass, the top from its run of this
record), partitions by instance path, both modes at SS and FF, clocks
propagated.

The first run (commit 897738d) read hold -420.3 ps at FF on every input
port: the script set the clocks propagated after reading the SDC, without
``::clock_tree_built``, so ``at_mean_arrival`` gave the ports an ideal clock
at 0 while their registers were clocked 500 ps later. Commit 765a70f sets it
ahead of the SDC, as the flow does, and sorts the worst-path lines by slack.
Its figures:

==================  ==============================  ==============================
mode, corner        setup WNS / TNS (ps)            hold WNS / TNS (ps)
==================  ==============================  ==============================
func, SS            -313.2 / -9,723.8               -80.5 / -2,073.4
func, FF            +11.6 / 0                       -68.9 / -13,420.9
scan_shift, SS      +776.5 / 0                      -62.6 / -79.0
scan_shift, FF      +891.2 / 0                      -62.0 / -10,988.6
==================  ==============================  ==============================

- Worst setup at SS is the top's own done crossing,
  ``g_slice[0].u_done_spine/out_data[4]`` to the done merge, as in the top's
  sign-off timing (-313.2 ps there too).
- Worst hold in func mode: a slice's completion into the top's done spine
  (``u_slice0/u_slots.done_ray_id[7]`` to
  ``g_slice[0].u_done_spine/out_data[7]``), the skew above seen as slack;
  in scan_shift mode at SS, ``scan_in[18]`` into the cache's first flop.
- Port budgets count from the mean clock arrival of all the design's
  registers, which flat includes the partitions': 643.9 ps at SS against
  727.8 ps for the top's own 4,377 ``clk`` registers, and 400.0 against
  451.0 ps at FF. Flat port paths are therefore timed about 84 ps (SS) and
  51 ps (FF) earlier than in the top's own sign-off, and their figures are
  not the top's.
- The crossing check fails on all 20 crossing items (both checks, both
  directions, five partitions), with the skews of the clock check above.
  Clock-gate enables are no longer counted as register pairs
  (``crossing_skew.tcl``), since a gate sits at its branch's root.

Top IR drop with the M9 bumps (commit 897738d)
----------------------------------------------

The top's sign-off settings had no ``power.sources``, so the ir check fed
each rail over its 12 M9 straps along their whole length (3.470% and
3.253%). ``[power] sources`` now holds the bumps, each rail on a 50 um
pitch: 84 a rail, staggered by 25 um between the rails, five points 4 um
apart under each 16 um pad (``scripts/bump_sources.py`` writes them). A
``--only ir`` run with its own ``--out`` read 4.427% (VSS, 31.0 mV at
``u_slice3``'s supply terminal) and 3.952% (VDD, 27.7 mV at ``u_slice2``)
against 2%.

From the first run's ``ir/VSS.voltage.csv`` and ``VSS.current.csv``: the
slices' terminals read 22.7 to 24.3 mV, the node cache's 16.4 mV and the
worst standard cell 11.7 mV; the M8 straps next to the M9 straps carry up
to 7.1 mA each toward the slices. The drop builds up on the way into the
slices; a denser M7 and M8 mesh over them was not tried, since it needs a
new floorplan of the top.

Slice ECO with the swap routed (commits 897738d and 08687c5)
------------------------------------------------------------

The ECO now makes the threshold swap by default and routes every net of a
swapped cell again, and moves a register that stands more than 40 um from
its clock net's driver to the nearest leaf near the mean. Its run on this
build's routed slice (``make abstract-eco-rtu_slice FLOW_CORES=8``,
``6_eco.log``) made these edits:

- ``u_step.depth_error`` stood 69.7 um from ``clkbuf_6_24__f_clk_regs`` at
  379.0 ps (mean 387.0 ps at SS) and moves to ``clknet_leaf_840_clk_regs``,
  28.6 um from its driver, whose registers are at 382.6 ps; its D and SI
  keep 14.2 and 28.5 ps of hold after the shift. No other register stands
  more than 40 um from its clock driver.
- the swap of the same four cells as before (``input541``, ``_41745_``,
  ``_41835_``, ``_41836_``): setup at SS +10.5 ps against the target of
  10 ps, hold unchanged (+9.7 / +1.4 ps);
- 15 nets to route, no new cell.

The detailed route did not finish. Its first attempt stopped in the first
pass on DRT-1231 (a pin without access point) at two pins of untouched
nets, ``u_slots.g_slot[50].line[6]/SE`` and
``u_box_tester/g_axis[0].u_axis.u_subtract.sum_2[0]/SI``; the retry took only
the last one named, so the second attempt stopped at the first after a
full pass (18 minutes). The third attempt routed two passes (2,882 and
2,811 violations, 35 GB at its peak) and stopped in its third on two more
pins. The run was stopped by hand in its fourth attempt, so that the top's
sign-off run, whose LVS needs about 42 GB, could have the machine. Commit
08687c5 makes each retry take every pin named so far. A rerun with it
(``make eco-rtu_slice FLOW_CORES=10``, after the top's sign-off run) stopped
in its first attempt on the same two pins, and its retry took both
(``FLW-9302`` twice in ``6_eco.log``); its second attempt was at 40% of its
first pass (1,383 violations) when it was stopped by hand at the end of the
working session, so the mended retry has not yet finished a route.
The ECO database of the first ECO of this pass (no edits) stands, and the
top and its sign-off read it.

A top sign-off run that had flat timing's four sessions and an ir run
beside it was stopped by the machine's memory limit (the kernel ended its LVS
process at 41.6 GB) 37 minutes in; its items until then are those of the
full run below.

Top sign-off, full run (``signoff run signoff/rtu_top.toml -j 6 --record``)
---------------------------------------------------------------------------

On run E's final stage (the slice's ECO database without edits, the
cache's routed database), with the settings of commits ded2bce and 897738d,
alone on the machine: 1 h 33 min, of which DRC took 5,597 s over 456
windows and LVS 1,933 s. **SIGNOFF FAIL**, 21 checks pass (lock, size,
placement, structure, design, equivalence, crossings, grid, rtl,
parasitics, corners, bench, constrained, exceptions, sdc, coverage,
macros, gatesim, mutants, power 322.7 mW, goals).

Failed:

- drc: 156 markers in 10 rules (M8.S.5 64, M4.S.2 22, M8.L.1 19, M5.S.2
  18, V4.S.1-2-3 16 and five more), nearly all in the south-east leaf
  lanes at x 586 to 590 um, y 20 to 27 um, where the router left its
  markers; a few at (238.3, 139 to 140) and (335.5, 247.0) um;
- clocks: clock slew 254.6 ps at TT on 89 of 4,504 pins, worst
  ``u_done_merge/g_source[0].write_q[0]``, which the tree builder hung on
  ``clknet_3_1_0_clock_trunk_39_net`` 123.9 um from its driver (read in the
  final database); port skew 59.8 ps (SS), 73.1 ps (TT), 84.9 ps (FF)
  against 50 ps;
- levels: the slice's own run fails and the cache's is open.

Open, each with its row in ``signoff/pending``: routing (296 markers), IR
drop (4.427% and 3.952% at the bumps), LVS (17 shorts), slack (setup
-313.2 ps at SS, -92.8 ps at TT; hold -22.2 ps at FF, -12.5 ps at SS),
electrical (slew over 320 ps on 328 pins at SS, worst 992.2 ps at
``u_slice3/ray_data[232]``). The record check wrote 21 figures to
``runs/signoff.csv``. The rows for drc, clocks and levels were added after
this run, so a run now reads them as open.

CI
--

A trial of ``.ci/run`` on a fresh clone of commit 09f00a9 with an empty
HOME passed every step in 33 minutes, beside the top's sign-off run (its
DRC). The commits after it change the pending list and records only.

What is open after this record
------------------------------

- Slice: the ECO above, to be run again with its retry mended; it carries
  the setup path (-1.8 ps) and the clock slew at ``u_step.depth_error``.
- Cache: the bank bands (route, DRC, LVS), routed timing and slew, port
  skew, IR drop; its routed tree 58 ps later than its clock-tree stage.
- Top: the long crossings (setup, slew), hold at the input ports, its
  clock tree (registers hung far on trunk nets, port skew), the partitions'
  clock balance (crossing skew up to 204 ps), IR drop into the slices, the
  south-east corner's markers and shorts.
- Partitions not built to one insertion delay; no sign-off configuration
  with ``[frozen]`` for the bank-select ECO yet.
