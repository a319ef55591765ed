Bank conflicts under contention
===============================

Review row R2 had no run that makes the slices fight over one bank. The
testbench's new run ``bank_conflicts`` does that with every slot of every slice
busy, first on lines of one bank and then on lines of two, and checks that each
request is answered once with the right node and that no slice is starved.

The run
-------

Each phase builds a small tree of its own in the testbench's L1: a root with one
leaf over two chains of six nodes, every node with one leaf. Every child box
spans its parent, except that the root's two chains cover the west and east
halves in x. Ray 0 goes east and takes chain 0 first, ray 1 goes west and takes
chain 1 first, and both make 13 visits and 13 leaf requests without a restart
(a run of the reference model's traversal on both trees, by hand, agrees). The
slices take the two rays in turn, so half the slots of each slice hold each ray.

=========  ==============================================================  =======
phase      node lines, counted from the node base                          banks
=========  ==============================================================  =======
one bank   0, 16, 32 and so on to 192, second root at 256                  0
two banks  root at 1025, depth d of both chains at 1024 + 16d plus the     1 and 2
           bank, chain 0 starting in bank 1 and chain 1 in bank 2, second
           root at 1281
=========  ==============================================================  =======

Line bits [3:2] are zero throughout, so every node keeps its bank under the late
change's XOR too. With two banks the two rays always ask for different banks at
one depth, and the nodes of one depth share an index in banks 1 and 2, so an
answer read from the wrong bank would find a valid line with the right tag.

A few rays through the first root bring every line of the tree into the cache.
ROOT then moves to a second copy of the root in the same set with another tag.
The L1 holds its fill while 256 rays are taken, so every slot parks on that one
miss, and the fill then wakes all of them in one cycle. From there on every
request hits. The answers never carry a hit, so tmax never falls and each ray
must request exactly its 13 leaves.

Checks
------

* Every ray requests each of its 13 leaves once, and completes (the bench's usual
  scoreboard). A wrong or repeated answer shows as a leaf outside the set, a leaf
  requested twice or a missing one.
* NODE_VISITS grows by exactly 256 x 13 = 3,328 in each phase. It counts a step
  that is dropped and repeated twice, and here no step may be dropped: no ray is
  taken and no hit is written while the phase runs, and at L = 1 the leaf lanes
  keep up. An answer dropped before the box tester does not show in it.
* One miss in each phase, the second root's, and none after the wake.
* The rays' lanes must match the slices in turn from an empty unit, which gives
  each ray's slice.
* No slice pauses for more than 49 cycles between two of its leaf requests,
  counted from the first leaf request of the phase.
* A phase takes at least 3,328 / banks cycles less 17, since a bank grants once
  a cycle.

The 49 cycles come from the specification and the allocator as built. A slot
that is granted asks again 25 cycles later (the visit loop is 26 cycles, and the
grant comes one edge after the request). The specification says that the
wavefront's priority rotates. In ``rtu_cache_allocator`` the first diagonal is
held for one interval of two cycles and then moves, so each slice leads the
wavefront for each bank for two cycles in every eight, and it rests in at most
one of them. A request in a slice's window therefore waits at most 8 cycles,
and a slice with visits left is granted at least every 33 cycles. Each visit here
makes one leaf request at a fixed distance from its grant, plus up to 16 cycles
behind the seven other entries of the slice's leaf queue on a lane shared with
one other slice. So 33 + 16 = 49.

What was run
------------

We ran the frozen RTL (``rtl/`` as at commit b1c7087, and unchanged since) with
this testbench, built with Verilator 5.046 by hand (two threads) and through the
sign-off command. The gate-level run takes the third pass's synthesized
node-cache netlist as the cache's last sign-off run flattened it for its gatesim
check, with the rest of the design as RTL. The late change's bank selection
(line[1:0] XOR line[3:2]) was run in a patched copy of ``rtu_bank_select.sv``.

===========================================  ==========================================
run                                          result
===========================================  ==========================================
``bank_conflicts``, seeds 1, 2 and 3, RTL    pass, about 1 s each
``bank_conflicts``, seed 1, cache netlist,   pass, with the same rates and gaps (the
three random starts and all ones             seed 1 start gives the RTL's lines exactly)
``bank_conflicts``, seed 1, RTL with the     pass, the same lines as without it
late change's bank selection
the twelve runs of the bench's list, RTL     pass; workload 96.4% of peak and 12,315
                                             cycles, as before the change
``signoff run`` of the node cache's          all pass in 10 min 10 s on a busy machine;
configuration with CI's checks (lock,        coverage and mutants ran ``bank_conflicts``
design, bench, coverage, mutants), two jobs  as the extra bench (pass, largest gaps 6
                                             cycles); 100% of lines and branches;
                                             mutants 27 of 30 and 20 of 20, with the
                                             survivors 13, 16 and 26 of the earlier
                                             runs
===========================================  ==========================================

From the RTL run with seed 1:

.. code-block:: text

   one bank: 3328 visits from 35 cycles after the fill, in 3327 cycles, 1.000 per cycle
   one bank: leaf requests per slice 832 832 832 832, largest gaps 6 6 6 6 cycles (limit 49)
   one bank: slice 0 done first, at 3324 cycles, the slices then at 832 831 831 831 leaf requests
   two banks: 3328 visits from 35 cycles after the fill, in 1791 cycles, 1.858 per cycle
   two banks: leaf requests per slice 832 832 832 832, largest gaps 6 6 6 6 cycles (limit 49)
   two banks: slice 0 done first, at 1788 cycles, the slices then at 832 831 831 831 leaf requests
   BENCH PASS

With one bank the allocator grants that bank in every cycle, and the four slices
share it evenly to within one visit. With two banks the unit reaches 93% of its
peak of two visits per cycle.

Faults
------

Each fault is a patched copy of ``rtu_cache_allocator.sv`` in the work folder,
built in place of the RTL file. ``rtl/`` is unchanged.

==========================================  ========================================================
allocator copy                              ``bank_conflicts``, seed 1
==========================================  ========================================================
as committed                                pass, largest gaps 6 cycles
first diagonal never moves                  FAIL: slices 0 and 3 take turns and slices 1 and 2 wait
                                            1,665 and 1,664 cycles (one bank), 137 and 136 (two
                                            banks)
a bank stays free after a grant             FAIL: leaves requested twice and must-leaves missing,
                                            from the warm-up rays on (stopped after 30 errors)
same, testbench copy without the error      FAIL: also 6 misses for lines in the cache, 3,328
limit                                       visits in 1,802 cycles on one bank, completions for
                                            rays not in flight, 240 rays never done
diagonal moves every cycle                  pass, largest gaps 4 cycles
no spacing between a slice's grants         pass, but 1.179 visits per cycle with two banks
==========================================  ========================================================

The last two copies pass. A diagonal that moves every cycle is within the
specification, which does not fix the rotation, and it still serves each slice in
turn. It is the change of survivor 100 of the top's mutants run in the third
pass, which this run does not catch either. The missing spacing breaks the
specification's rule, but the slice absorbs it. A second answer in consecutive
cycles waits one edge in the slice's answer register or is dropped and asked for
again (review row C3), so nothing is lost and only the visit rate falls, from
1.858 to 1.179 per cycle with two banks. ``intake_burst`` fails on that copy.

What failed or went unchecked
-----------------------------

* Nothing failed on the design. On the faults, the pause check, the scoreboard's
  leaf checks, the miss count and the bank rate were each seen to fail. The exact
  NODE_VISITS count, the leaf count per slice and the slice order from the lanes
  were not.
* The bench's list holds twelve runs, the most that the sign-off bench check
  takes, so ``bank_conflicts`` stands as an extra bench in the node cache's
  sign-off configuration. The coverage and mutants checks take it there, but the
  bench and gatesim checks do not, and the top's and the slice's configurations
  do not carry it. What it adds to the cache's CI step was not measured against
  a run without it. The mutants drawn there include no allocator change that it
  alone catches.
* The bound of 49 cycles rests on the allocator's rotation period, which the
  specification does not state. A lost spacing shows only in the visit rate,
  which the run prints and does not check.
* The final cache netlist was not run, only the synthesized one.
