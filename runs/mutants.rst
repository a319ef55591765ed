Mutation runs
=============

``signoff run signoff/LEVEL.toml --only mutants`` was run on each level on the RTL
of commit 2a05576 with the step fix of 5882ae2 (the node-cache and slice runs with
``-j 4``; the top's took 1,676 s). Each level's draw spans the RTL that its
configuration names, and the top's spans the whole unit.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``rtu_slice``
     - 19
     - passed
   * - ``rtu_node_cache``
     - 25 (2 more proved equivalent)
     - passed
   * - ``rtu_top``
     - 18
     - passed

Most survivors sit in the box-test arithmetic: a low bit of a lane's fine-grid
value, a Booth digit, a leading-zero count, a range constant, a comparator's
equality bit. The box test widens every bound by 1,024 fine steps, so a small
error moves no leaf set in the bench's runs, and the bench checks the box test only
through the allowed and must-leaf sets. The node cache keeps a tag bit that every
generated scene holds at 0 (all nodes share their high address bits), a data bit of
one child box, a miss-send mask bit and a queue write condition. In control logic
the slice keeps two conditions of the restart-level search, an intake enable and
the tmax compare's zero test.

Two of the slice's survivors only waste power (an SRAM enable stuck at 1 and a
register-file read enable stuck at 1); the rest need better tests.

The bench then gained an exact phase (with every triangle answer a miss, tmax never
falls, so each ray must request exactly the leaves of its allowed set), a second
node image whose lines alias in the cache but differ in every tag bit, a check
that no miss goes out for a line the cache holds, and a check that leaf tmax
follows the ray's running minimum (commit b30c763). Rerun with ``--only
bench,mutants``:

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - after
     - control logic, after
   * - ``rtu_slice``
     - 19
     - 19
     - 15 of 20
   * - ``rtu_node_cache``
     - 25
     - 27 (passes)
     - 19 of 20
   * - ``rtu_top``
     - 18
     - 20 (a CI run of commit 9d78689, 1,538 s)
     - passed

The second image caught the tag-bit mutant and the exact phase caught the child-box
data bit. The slice's arithmetic survivors move a bound by a fine step or two, and
no case ray lies that close to a box face, so only a case of rays placed tangent to
box faces would show them. Two restart-search survivors add re-descent visits
without changing a leaf, which only a per-ray visit count would show. The
remaining shortfalls stand in ``signoff/pending``.

Reset register and the third round of tests
-------------------------------------------

Once the top registers ``rst_n``, the ports stay active for one more edge after
``rst_n`` is first sampled low, and the core leaves reset one edge after it is
sampled high. The bench now checks the ports quiet from the second edge until one
edge after the reset ends, scoreboards whatever the ports transfer before that as
traffic lost to the reset, and keeps a ray offered across the reset. Built against
the previous top (no reset register), it fails reset_core and misses_invalidate with
``a port is active while the core is in reset``. The slice level was rerun with this
bench alone (``--only mutants -j 2``, 926 s) and gave the same 19 of 30.

The bench then gained these checks:

* a grazing case from the model: 372 rays whose interval is one point, exactly on
  the widened near or far bound of a leaf box or one compare step outside it, for
  each lane, axis, direction sign and side, with small fine-unit magnitudes and with
  points where one binary32 step in the axis terms moves the coarse term;
* node visits against the model's ``visits.hex``: at least the model's count with
  every ray in flight, and exactly it with two rays in flight (20 grazing rays and
  two deep ones);
* a tree of the bench's own in which all 256 slots hold a ray with 64 leaves and no
  answers, each of which must stop with 60 to 63 unanswered leaf requests, and whose
  leaf addresses carry every low-bit pattern;
* at most 63 unanswered leaf requests per ray, every leaf of a ray on one lane, rays
  taken by an empty unit spread over the slices in turn, and a burst into one freed
  slice kept on its lane.

The twelve runs take 30 to 36 s together on a loaded machine.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - after
     - control logic, after
   * - ``rtu_slice``
     - 19
     - 22 (``--only mutants -j 1``, 1,738 s)
     - 16 of 20 (passes)
   * - ``rtu_top``
     - 20
     - 24 (``--only mutants -j 2``, 2,269 s)
     - passes

The slice now catches the lane's near-plane bit, the sign compare of the hit order
and the low bit of a child reference in the box tester's delay line. Of the eight
that remain, two only keep an SRAM read enable high (the ray record and a stack
register file), where the reads are never used. The tmin key of a NaN bound (a fraction
bit in an infinite key that is never the larger one) and the range test of an
infinite near key (which only a near plane at plus infinity would reach) look
unobservable. The other four need a point interval on one particular rounding: the
sticky mask and the trailing-zero count of the axis difference, a Booth digit of the
axis product, and the leading-zero count of a near position below 2^7 fine steps.
In control logic, one restart-search condition at level 11 can never differ (a path
below level 11 always holds a nonzero trail entry there), and the one at level 14
needs a restart whose target is level 14, which no case ray makes.

The top now catches the slot leaf-count bit, the intake round-robin bit, a carry-save
bit of a lane, the tmax rounding, a bit of a lane's near result and a bit of the slot
scheduler's first-ready search. Its six survivors are the pop-level compare of a
slice step (the wrong trail level moves only when a later restart reads it, and the
exact visit counts cover 22 rays), an overflow test of the axis rounding, the sign
equality of one near-bound compare, a spare-entry search of the cache's miss table,
one bit of the axis product and a clock gate's clock in a lane's converter. Neither
level was rerun with another seed, and the node cache was not rerun.

Rays aimed at one rounding
--------------------------

Each arithmetic survivor changes one rounding inside the axis terms or a lane, and
the change reaches the leaf set only for a ray that lies on a widened bound exactly
where that rounding decides B or a key. Random and camera rays almost never do, so
the model now writes such rays on purpose. Each one meets one plane of a leaf box
while the other two axes cross the box at unit speed through its middle, so the
chosen axis alone decides the hit, and each comes as a pair on the bound and one
compare step outside it. The grazing case gained these families (448 rays):

* an inverse of 1.0 or 1.5 and a difference of few mantissa bits, so that the
  product is exact, or an exact tie of round to nearest even, with B one unit from
  its next value;
* a difference whose only bits below the round bit are a few low ones above an exact
  tie, so that a sticky bit lost in the alignment turns the rounding;
* an origin just outside a near plane and an inverse with low bits, so that the
  widened near position is 32 to 127 fine steps on either side of zero;
* an origin 2^100 away on one axis with an inverse of 2^40, whose product overflows
  binary32 although the inverse alone would bound the axis;
* a negative interval that ends at minus the near key of child 0, so that only the
  sign tells that key from tmax.

Every such ray is sent four times in a row, which gives one copy to each slice. The
deep case also sends its 24 rays three more times, each time shifted by one place,
so that every deep ray meets every slice. The top's trail-level survivor needs a pop
to level 13 followed by a restart through level 12, and only deep rays 12 and 16 do
that. Both used to land in the same slice, which was not the mutated one.

Before the reruns each family was tried on the mutant it aims at, with the
``deep_parallel`` run of the mutant benches left by the earlier runs (a rebuild
was not needed, because only case files changed). The aimed rays made slice mutants 5,
7, 14 and 28 and top mutants 4, 6, 12 and 20 fail, while the same benches with
no mutant passed. The first attempt at mutant 28 assumed that the mutant makes the
trailing-zero count of the origin too small, and it missed. The mutated netlist
(``mutated.v`` of the run) makes the test for a one in mantissa bits 8 to 11 always
fail, so the count comes out too large whenever the lowest one lies there, and a
sticky bit is lost. The family was changed to such origins above a tie.

The twelve runs now take 31.4 s together (the bench built on the RTL of this
commit, one run after another on a loaded machine). ``deep_parallel`` takes 4.5 s
and 40,230 cycles, against 4.1 s and 37,005 cycles before.

Both levels were rerun with ``--only mutants -j 1`` on the RTL of this commit, side
by side. The top's control draw differs from the last one, because that run saw a
top with a reset register that this commit does not hold. Both rows leave
``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - after
     - control logic, after
   * - ``rtu_slice``
     - 22
     - 26 (``mut_slice3``, 1,260 s, passes)
     - 16 of 20 (passes)
   * - ``rtu_top``
     - 24
     - 28 (``mut_top2``, 3,547 s, passes)
     - 15 of 20, one more proved equivalent (passes)

The slice's remaining four survivors, and why they stay:

* Mutant 0 sets a fraction bit in the key of a NaN tmin, which puts it below minus
  infinity in the compare order. It can only compare differently with a key of
  minus infinity. A tmax of minus infinity still passes tmin <= tmax, and far keys
  are never minus infinity (a negative far key that overflows is saturated to a
  finite one). A near key of minus infinity no longer passes near <= tmin, but the
  order stage takes that test together with near <= the other child's near, which
  minus infinity always passes. So no output can change. Note that no case ray has
  a NaN tmin, and the proof in the run stopped at its frame limit.
* Mutant 21 also flags the key of infinity as above range in lane 0's near maximum.
  A near key of minus infinity is saturated to itself, so only a selected near key
  of plus infinity would change. A lane never makes one. An unbounded axis gives
  minus infinity for near. A bounded axis has a window between 26 and 279 and a
  leading-zero count of at most 23, so its keys carry exponent fields between 3 and
  280, never the 511 of infinity.
* Mutants 22 and 24 hold the read enable of a stack register file and the chip
  enable of the ray-record SRAM high. The extra reads are never used, and signoff
  sets such mutants aside when its analysis shows that. Here the analysis finds the
  change spreading past the RAM instead (``spread22.log`` and ``spread24.log`` end
  with an output of the miter asserted in frame 0 and in frame 9). We read this as
  the stray read data reaching registers that load every cycle without an enable:
  the box tester's input stage, and the step's ``s0_tmax`` and ``s1_tmax``, which
  follow the ray record. The bench cannot see these reads.

The top's two survivors:

* Mutant 19 keeps miss entry 7 from being handed out as the first spare entry.
  When entry 7 is the only free one, a bank that lacks a reserve gets none, and its
  next miss is answered retry and sent again once a fill frees another entry. Only
  the time of a miss request moves. The interface allows at most eight outstanding
  misses but does not promise the eighth, so no check of it can catch this.
* Mutant 28 inverts the clock pin of the path clock gate of slot 26 in slice 1 (the
  net carries a converter's name because every clock pin of the slice shares it).
  We have not analysed it.

The node cache was not rerun, and neither level was run with another seed.

CI trial of commit 92def8e
--------------------------

The CI command ran on a fresh clone of commit 92def8e, which adds the top's
reset copies (``rtu_top_reset``) to the RTL that the runs above used. Every level
passed its bars there (``signoff run --only lock,design,bench,mutants -j 4``):

==================  ============  ===============================  ==========
level               all modules   control logic                    run time
==================  ============  ===============================  ==========
``rtu_slice``       26 of 30      16 of 20                         586 s
``rtu_node_cache``  27 of 30      20 of 20                         310 s
``rtu_top``         28 of 30      16 of 20, 1 proved equivalent    1,131 s
==================  ============  ===============================  ==========

The slice's control survivors were 90 and 97 (the restart search over the trail
rows), 102 (the zero test of ``record_tmax``) and 109 (the scheduler's grant).

Draws after the update-room and crossing changes
------------------------------------------------

The draws follow the RTL, so the slice's headroom change and the top's crossing
registers drew new sets. A CI trial on commit 64c8740 caught 25 of 30 at the
slice and at the top, below the bar. The testbench then gained a leaf-order check
and the ``boxes`` case (commit be70bb6), and two phases of its ``latency`` run
(commit 9a2d139):

==================  ============  ============  ====================================
level               before        after         caught by the new checks
==================  ============  ============  ====================================
``rtu_slice``       25 of 30      26 of 30      6 (``deep_parallel``, boxes case)
``rtu_top``         25 of 30      29 of 30      2, 19, 20, 26 (``latency``)
==================  ============  ============  ====================================

Control stayed at 16 of 20 at the slice and rose to 17 of 20 at the top. The
reasons why the slice's survivors 0, 21, 22 and 24 and the top's 29 cannot change
any output are in the record of the rebuild (*Closure pass, rebuild*, Mutants of
the new draws).
