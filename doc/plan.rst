Fairmont-RTU design specification
=================================

Fairmont-RTU is the BVH traversal unit of one shader multiprocessor. Rays come in
from the west, each one walks a four-wide BVH with a short stack and a restart
trail, leaf hits leave to the east for the triangle unit, and nodes come from the
unit's own 16 KB node cache, whose misses go north to the L1. The unit runs at
1.0 GHz in ASAP7 and is built as a hierarchy: four copies of the hardened traversal
slice ``rtu_slice``, one hardened node cache ``rtu_node_cache``, and the top
``rtu_top``, which holds the ray intake, the leaf and completion paths, the fill
path and the register port. Each slice has two box-test lanes (``BOX_LANES`` = 2),
so it tests one node every two cycles and the unit's peak is two node visits per
cycle.

This document describes the design as built. The ports and registers, with every
rule that a testbench checks, are in *Fairmont-RTU interface*. What the surrounding
chip must provide is in *Fairmont-RTU integration notes*.


Function
--------

A ray arrives as a 256-bit word with a 10-bit ray ID. The top gives it to a slice
with a free slot, round robin over the slices that have slot credits. Each slice
has 64 slots. A slot keeps its control state in flops (ray ID, state, current node,
level, restart target, stack pointer and depth, leaf count, parked miss entry) and
the ray record in the slice's single-port 64x256 SRAM at the slot's address. The
short stacks are in two 64x64 register files and the trails in a third.

Each cycle a slice may send one node request to the cache. When the line comes
back, the slice reads the ray record and the box tester tests all four children of
the node. When the box-test result comes out, the slice reads the slot's fields,
both stack rows and the trail row, and the traversal step picks the next node,
pushes or pops the short stack, updates the trail and writes any leaf hits into the
slice's leaf queue. Leaf requests (ray ID, leaf
address, tmax) leave east to the triangle unit on two lanes. The triangle unit
answers every leaf request with exactly one tmax update, whose hit bit says whether
the value is a new, nearer hit. A slot completes when its traversal has ended and
all its leaf requests have been answered, and its ray ID then leaves on the
completion port.

Ray record
~~~~~~~~~~

===========  ===========================
bits         field (IEEE single)
===========  ===========================
[95:0]       origin x, y, z (x lowest)
[191:96]     inverse direction x, y, z
[223:192]    tmin
[255:224]    tmax
===========  ===========================

Node format
~~~~~~~~~~~

A node is one 64-byte line, stored little endian, bit 0 being the low bit of
byte 0. A line address is byte address bits [31:6].

================  ==============================================================
bits              field
================  ==============================================================
[95:0]            node origin p.x, p.y, p.z (IEEE single)
[119:96]          exponents e.x, e.y, e.z, 8 bits each, biased by 127
[127:120]         reserved, 0
[128+48i +: 48]   child i box: qlo.x, qlo.y, qlo.z, qhi.x, qhi.y, qhi.z (bytes)
[320+32i +: 32]   child i reference: node byte address, or leaf address
[448+2i +: 2]     child i type: 0 empty, 1 interior, 2 leaf, 3 treated as empty
[511:456]         reserved, 0
================  ==============================================================

Child i covers ``p_a + q * 2^(e_a - 127)`` for q from qlo_a to qhi_a on each axis
a. A leaf address is passed to the triangle unit unchanged.


Box test
--------

The box test is bit-exact between the reference model and the RTL. For each node
and axis we compute the terms that do not depend on the child once, and each lane
then tests one child. With two lanes the tester takes children 0 and 1 in one cycle
and children 2 and 3 in the next, so a node takes two cycles.

For axis a:

1. The axis puts no bound on any child (near = -inf, far = +inf) when the inverse
   direction is NaN, zero or subnormal, or its magnitude is at least 2^64, when
   p_a or o_a is not finite, when the base or scale below is not finite, or when
   the scale's biased exponent would leave 1 to 254. This covers axis-parallel
   rays, so no NaN can arise.
2. ``diff = p_a - o_a``, with subnormal operands taken at their value, is flushed to
   zero when its magnitude is below 2^-126 (it is exact there). ``base = diff *
   inv_a`` is the exact product rounded to 24 significant bits, nearest even, with
   an unbounded exponent. A base below 2^-126 after rounding is flushed to zero, and
   one of 2^128 or more leaves the axis unbounded. ``scale = inv_a * 2^(e_a - 127)``
   is exact.
3. With eb and es the unbiased exponents of base and scale (eb = -inf for a zero
   base, which gives B = 0), ``E = max(eb, es + 8) + 1``. The coarse step is
   ``g = 2^(E - 14)`` and the fine step ``h = g / 256``. ``B = floor(base / g)`` is
   signed and ``S = floor(|scale| / h)`` unsigned, both below 2^14 in magnitude.
4. For q in qlo, qhi (unsigned bytes): ``T(q) = 256 B + sgn(inv_a) q S`` in units of
   h, where sgn is the sign bit of inv_a. A positive direction takes near from qlo
   and far from qhi, a negative one the reverse. Both are widened outward by 1024
   units of h. A child with qlo > qhi gets no special case.
5. nearT h is rounded toward -inf and farT h toward +inf to the compare format. A
   compare value is a single float whose low 7 fraction bits are zero, or +0, or an
   infinity. A magnitude below 2^-126 becomes 0 or 2^-126 with its sign, whichever
   lies in the rounding direction, and one beyond the largest compare value
   (0x7F7FFF80) becomes that value or infinity in the same way. Zero is +0.
6. tmin is rounded down and tmax up by the same rules. A NaN tmin counts as -inf
   and a NaN tmax as +inf. The entry is the largest of tmin and the three near
   values, the exit the smallest of tmax and the three far values, in IEEE order. A
   child of type interior or leaf is hit when entry <= exit.

Because every rounding is outward, a box can be hit when the exact test would
narrowly miss it, but is not missed. The one exception is the flush in step 2,
which can lose a hit when a node's step 2^(e_a - 127) is below about 2^-121, far
outside any real scene. An axis-parallel ray puts no bound on that axis, so every
child that overlaps it on the other axes is hit and such rays visit many more nodes
(99.75 per ray on the reference model's parallel scene, 9.16 on the workload
scene).

Interior hits are ordered by entry distance, ties by child index. The tester ranks
them by all six pairwise comparisons of the four children, in two stages. Only
interior hits take part in the trail order, and leaf hits are requested at once.

The tester's result comes out 16 cycles after its input register:

=================================  ======
stage                              cycles
=================================  ======
capture register                   1
binary32 subtraction ``p - o``     3
Booth multiplication by inv_a      3
per-node extraction of B and S     1
lane input register                1
lane (multiply-add, two-stage      4
conversion, extremes)
second pair of children            1
ordering                           2
=================================  ======

With four lanes the second pair would be tested alongside the first, and the
latency would be 15.

Lane count
~~~~~~~~~~

``BOX_LANES`` was set to 2 from the first synthesis. With four lanes the slice came
to about 107,000 cells in the flow's first synthesis, against 24,000 planned.
With two lanes a rough Yosys and ABC count
gives 70,000 to 76,000 cells per slice. The box tester alone is about 64,000 cells
with four lanes and 48,000 with two. The specification accepts 2 to 4 lanes.

The unit's peak is therefore two node visits per cycle, one node every two cycles
in each slice, and the target of three quarters of peak applies to that peak (1.5
visits per cycle). The testbench's workload run measures 96.4% of it
(``FIGURE visit_rate_pct 96.4``, 1.93 visits per cycle) over a 6,000-cycle window
in which every request hits. It counts NODE_VISITS, which includes nodes visited
again after a ray's leaf requests were stashed, and how many of those the window
holds has not been measured. A copy of the RTL built
with only ``BOX_LANES`` changed to 4 gave 70.1% in the same run, below the target,
because at four lanes the ray-record port limits each slice (see Ray-record SRAM
port).


Traversal
---------

A slot holds its current node and level (0 at the root, at most 18), a short stack
of four 32-bit entries and a trail of 18 three-bit counters. A stack entry holds a
node line [25:0], its level [30:26] and a last bit [31] that marks the last interior
hit of its parent. The stack is circular and drops its oldest entry on overflow.
The trail value v at level l describes the node on the current path at that level:
0 means not yet entered, 1 to 3 mean that v children were taken and more remain, 4
means all four were taken, and 5 to 7 mean done after v - 4 children.

A normal visit of node N at level l, with H the sorted interior hits (n of them)
and k the count from trail[l]:

* Leaf hits are requested only on the first arrival (trail[l] = 0).
* If k < n, the ray enters H[k], sets trail[l] to k + 1 (in its done form when
  k + 1 = n) and pushes H[n-1] down to H[k+1], the farthest first and H[n-1]
  marked last.
* If k >= n, the node is finished. A non-empty stack is popped: the trail of the
  parent level is advanced (done form when the entry is marked last), deeper
  levels are cleared, and the ray goes to the popped node. With an empty stack the
  ray looks for the deepest level above it whose trail is not done. If there is
  none, the traversal has ended. Otherwise deeper trail levels are cleared and the
  ray restarts at the root with that level as its target.

While re-descending (level below the target), the ray enters H[k-1] without pushes
or leaf requests, refetching one node per level. If H[k-1] no longer exists because
tmax has shrunk since, the level is marked done and the ray finishes from there. At
the target level the visit is normal.

A node at level 18 has no trail entry. Its interior hits are not entered, the slice
raises a depth error (STATUS.DEPTH_OVERFLOW) and treats the node as finished, and
its leaf hits are still requested.

For example, a ray at level 2 whose node has three interior hits A, B, C (nearest
first) enters A, sets trail[2] = 1 and pushes C then B. When A's subtree is done it
pops B, sets trail[2] = 2 and goes on. If B had been dropped from a full stack, the
ray would later restart at the root with target level 2 and descend along trail[0]
and trail[1] back to this node, where trail[2] = 1 sends it into B.

tmax updates with the hit bit set lower tmax to min(tmax, value). Every update
lowers the slot's leaf count by one. The leaf tmax sent with a request is the ray's
tmax at the visit.


Slice
-----

Each slice issues at most one node request per cycle, against eight credits that
match its queue in the cache. A scheduler picks ready slots round robin and
registers the request one cycle after the grant.

Visit loop
~~~~~~~~~~

A hit answer reaches the slice at edge 5 (see Hit pipeline), where the ray record
is read, and the box tester starts at edge 6. The tester carries only the slot
number and tmax (38 bits) through its 16 stages. The slot's fields, both stack rows
and the trail row are read when its result comes out, not at edge 5, which costs
one cycle per visit but keeps 128 bits of stack and 64 of trail out of the tester's
pipeline. The step then writes them back and the slot becomes ready again.

From one node request of a slot to its next, on a hit without contention, the loop
is 26 cycles. A slice takes a node every two cycles, so 13 busy slots of its 64
keep its box tester full.

Ray-record SRAM port
~~~~~~~~~~~~~~~~~~~~

The single port of the 64x256 SRAM has three users:

* Intake writes come at a fixed edge and always win.
* A hit answer reads the ray record in the cycle it arrives. When an intake write
  holds the port, the answer waits in a one-entry buffer and gets exactly one more
  edge. If the port is still taken then, the answer is dropped, its slot asks for
  the same node again, and the answer arriving in that cycle takes the buffer. The
  slice also skips one issue for every intake so that the buffer drains. The drop
  register that makes the slot ask again is also the slice's output
  ``node_rsp_drop``, so the cache learns of every dropped answer two edges after
  the answer reached the slice (see Misses, fills and wakes).
* A tmax update with the hit bit takes a read and a write of the ray record,
  because the SRAM has no write mask. These use cycles that neither an intake nor
  an answer uses. While updates wait, the scheduler skips up to two issues in every
  six cycles, because each skipped issue returns as a free port cycle when its
  answer would have arrived.

Miss and retry answers do not need the port and are taken as they arrive. The
protocol models show that they must never wait in the buffer (see Protocol models).

With x node visits per slice per cycle, V visits per ray, L leaf requests per visit
and a share h of updates that hit, the port is busy for x(1 + 2Lh + 1/V) of all
cycles, which must be at most 1. The reference model's figure run on the workload
scene gives V = 9.16, L = 0.138 and h = 0.626, so the port needs 1 + 0.173 + 0.109
= 1.281 cycles per visit. With two lanes a slice visits at most 0.5 nodes per cycle,
and the port is busy for at most 0.64 of its cycles (0.48 at three quarters of
peak). With four lanes a slice could visit a node every cycle and would need 1.281,
which is why the four-lane build fell short of the target. The other model scenes
are stress cases and are not held to the budget.

Leaf queue, updates and completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The leaf queue has eight entries, and a step may write up to four leaf requests.
Every step is written. When the queue cannot place all of a step's requests, or
the slot's leaf count would pass 63, the requests are stashed instead: the four
leaf addresses are written over the slot's two stack rows, the step's tmax, count
and end flag go to registers of the slot, and the slot waits in its stashed state.
The ray's short stack is given up (depth 0), so the ray later goes on from its
trail by a restart. ``rtu_slice_stash`` picks stashed slots in turn, from the slot
after the last one sent, among those whose count plus the stashed requests stays
within 63. Once the queue has room for the picked slot's requests, it reads the
rows at an edge at which the step does not read them and enqueues them at the
next edge. The slot's count then goes up by the stashed requests, and the slot
asks for its next node, or ends. While a slot is picked or sent, every step with
leaf requests stashes as well, so that the room that frees goes to the stash and
the two never enqueue at the same edge.

East back-pressure therefore holds a ray's progress without losing work, the
traversal step never stalls after an answer, and a ray never asks again for a
node that its slice has read. A slot with stashed requests issues nothing, so a
held lane stops node requests as its slots stash. The stash needs an edge without
a box-test result in its slice. One comes in every three edges at least, because
a slice is granted at most once every two cycles and an answer waits at most one
edge in the response buffer.

Both update lanes are broadcast to every slice. Each slice matches the ray ID
against its busy slots. An update without the hit bit releases one leaf at once. A
hit waits in a 16-entry queue for its read-modify-write and releases its leaf only
when the write is done, so a leaf count of zero also means that no write for the
slot is pending. The slice's room signal is a flop, low when the queue, the hits
already on their way into it and 10 more would exceed 16 entries, because updates
keep arriving after the room flop falls. The top can still accept updates at five
edges that the slice's count has not seen: one update pair waits in the top's
accept register, and four more pairs can be taken while the falling room passes
the top's room and ready registers. The first count allowed for four edges and
left the queue two entries short when the update engine got no SRAM grant for
those cycles. An update that matches
no busy slot is dropped. A slot whose traversal has ended and whose leaf count is
zero presents its completion, and is freed, with its slot credit returned, when the
completion leaves the slice for the top's completion merge, a few cycles before the
transfer at ``done_valid``.

Leaf lanes
~~~~~~~~~~

At the peak of two visits per cycle the unit makes 2L leaf requests per cycle. The
workload scene's L = 0.138 needs 0.28 of the two lanes, which hold up to L = 1.
Lane 0 serves slices 0 and 1, lane 1 serves slices 2 and 3.


Node cache
----------

The cache is direct mapped: 256 lines of 64 bytes in four banks of 64. Before the
late change, the bank is ``line[1:0]``, the index ``line[7:2]`` and the tag
``line[25:8]``. Each bank has two 64x256 data SRAMs (low and high half-line) and a
64x28 tag SRAM whose row holds the 18-bit tag in its low bits. The 256 valid bits
are flops, cleared by core reset and by an invalidate.

The bank is computed by ``rtu_bank_select`` between the request pins and the first
cache register, and stored there for the queue and its bypass alike. The same
module gives the bank of each fill. This keeps bank selection off the allocator
and SRAM address path, and it is the one place the late change touches.

Each slice has an eight-entry queue in the cache. The four oldest requests sit in a
window from which the allocator may pick any, oldest first within a bank, so that
one blocked request does not stall a slice. The other four wait behind it in a
FIFO, and a request that finds the queue empty enters the window directly. Every
cycle a 4x4 wrapped wavefront allocator grants at most one request per bank and one
per slice, rotating its priority. A slice is granted at most once every
4/``BOX_LANES`` cycles (every two cycles as built), because its box tester takes a
node every two cycles and an answer cannot be held back. ``BOX_LANES`` is one
package parameter read by both partitions.

Hit pipeline
~~~~~~~~~~~~

Edges count from the slice's request register.

====  ======  ==============================================================
edge  where   what is registered
====  ======  ==============================================================
0     slice   node request
1     cache   queue window entry, with its bank (bypassed into the window
              when the queue is empty)
2     cache   grant, and the SRAM samples its address (stage A)
3     cache   tag compare, valid bit and miss match, half-line data (stage T)
4     cache   miss decision, answer and half-line mux to the slice's answer
              register
5     slice   answer input, and the ray-record SRAM samples the slot address
6     slice   first box-test stage
====  ======  ==============================================================

A hit reaches the box tester at edge 6, or 7 when it waits for an intake write,
against the specification's limit of seven cycles. A bank conflict adds a cycle per
lost grant.

Misses, fills and wakes
~~~~~~~~~~~~~~~~~~~~~~~

A miss is matched against the eight miss entries in the compare cycle, and the
decision is made in the next one and written with the answer register at edge 4:

* A miss whose line is held by a busy entry joins it, unless the entry is closing,
  that is, freed by its fill in the decision cycle or since the compare. Such a
  request read the old tag, so it is answered retry and finds the line on its next
  request. A park answer therefore always leaves at least one cycle before its
  entry's wake.
* A request compared one cycle behind another request for the same line joins the
  entry that the other one takes, because the table write of the first comes too
  late for the second's compare.
* Otherwise a free entry is taken at edge 4. With no entry free to it the answer
  is retry.

One free entry is held in reserve for each bank, so that misses to one bank cannot
take every entry and lock the others out. Near full occupancy a miss can therefore
be answered retry while a reserve sits idle for another bank. Spare entries refill
the reserves of the banks that lack one in turn, starting after the bank served
last, so a bank whose reserve is taken gets a new one once entries free, whatever
the other banks ask for. Allocated entries
are sent north round robin, one per cycle against the two credits of the miss
register, with ``miss_valid`` rising at edge 5 at the earliest.

The answer to a miss is status miss with the entry number and the entry's
generation bit, and the slice parks the ray on that pair.

A fill comes from the top's north pin register and is matched against the miss
entries at the cache's fill pins. The cache registers the fill with its match and
bank on the next edge. In the cycle after that, the write cycle, the fill reads its
entry's stale bit and writes both data SRAMs, the tag and the valid bit, and the
allocator grants nothing in that bank. On the edge that ends the write cycle the
entry is freed, its generation flips, and the wake (entry, generation) is
registered for every slice, which releases every slot parked on that pair. A fill that matches no
entry is dropped. Taking the match a cycle before the write is safe because no
entry can change its line in between, which the pipeline model asserts.

A woken ray asks for its line again, and its request is compared six edges after the
wake at the earliest. If a fill of another line of the same place were stored in
between, the ray would miss and park again, and with the L1 at a steady latency the
same order of fills can repeat for ever (ten rays over 19 nodes of one place
stopped with the L1 at 6 cycles). So a filled line keeps its place until every ray
that its fill woke has read it:

* Every miss answer is recorded for its slot (four slices of 64 slots, each with a
  valid bit and the entry), and counted on its entry. The slot's next answer is its
  reread. A reread answered miss or retry clears the record and takes one off that
  entry's count at once. This runs on copies of the answers registered at the
  answer register's edge, and the counts take each record change one edge later.
* A reread answered hit counts only once its slice has taken it. The slice reports
  a drop on ``node_rsp_drop`` with a fixed delay, and the cache registers the
  report at its pins, three edges after the copy of the answer. The reread waits
  that long in a three-stage delay with its slot and entry. If its slice took it,
  the record is cleared and the entry counted off. If the slice dropped it, the
  record and the count stay, and the slot's next request, which asks for the same
  node, is its reread once more. A slot's next answer after a reread comes well
  after the report, because a taken answer goes through the box tester first and a
  dropped one through the scheduler and the cache pipeline again.
* A fill leaves its entry held. A held entry is not busy, so nothing joins it and
  no fill matches it, and it is not handed out as a new entry until its count is
  zero. A stored fill also holds its place (line bits [7:0]) until then.
* A fill is blocked when its place is held by an entry with another line, with the
  fill written in the same cycle counted as holding already, or when another line
  of its place waits ahead of it (below). A blocked fill writes nothing, frees
  nothing and wakes nothing, and its entry is marked unsent, so its miss goes north
  again.

So a ray woken by a stored fill hits at each of its requests until its slice takes
one of the answers, unless an invalidate or a core reset comes first. A hold lasts
from the fill until three edges after the last woken ray's taken reread, that is
eleven edges or more, and an entry stays out of use for that long after its fill.
The report does not touch the hit path, so the hit latency is the same as before.
A ray whose answer its slice has taken never needs the line again for that step,
because the step is always written and leaf requests that do not fit are stashed
(Leaf queue, updates and completion). The hold therefore never waits on a leaf
lane, which the integration notes allow the triangle unit to hold off without
limit.

An entry whose fill is blocked starts to wait for its place, and it waits until a
fill of its line is taken. Waiting entries are ordered by their first refusal in an
8x8 age matrix in ``rtu_cache_fill``, where ``older[e][h]`` set means that entry h
began to wait before entry e. When entry e begins to wait, its row takes the waiting
bits of that cycle and its column is cleared, because a reused entry must not keep
an old age. An entry that is not waiting gives way to every waiting entry of its
place, and a waiting entry gives way to those of its place that began to wait before
it. A stale entry is never blocked, because it stores nothing, and a stale waiting
entry keeps no other entry waiting. Like the hold, the block is computed from
registers before the fill arrives, which keeps a second line compare off the fill
pins.

Once a line waits, the only lines of its place that can be stored before it are
those that began to wait before it, at most seven since there are eight miss
entries. The line at the front of the order is blocked only while its place is held,
and no new hold of the place can start meanwhile. The holds that exist end with the
rereads of their woken rays, and the front line is then stored by its next fill.
Because each blocked fill has sent its miss north again, a waiting line always has a
miss pending. The lines ahead of a waiting line are therefore stored in turn, and it
is stored by the first of its fills that arrives after they have been stored and the
place's hold has ended. Its rays are then woken and hit as above. Lines of other
places are not affected. Every parked ray thus goes on after a fill of its line
reaches the cache, whatever fills and rays come meanwhile, and since the L1 answers
each miss within 400 cycles (*Fairmont-RTU integration notes*, section L1), every
accepted ray completes for every legal order and delay of fills. What the protocol
models check of this is given in Protocol models.

An invalidate clears every valid bit and marks every busy entry stale. A stale
entry's fill writes nothing and only frees the entry and wakes its rays, which then
miss and fetch the line anew. An entry allocated on the invalidate edge is not
stale, because its miss leaves after the invalidate. When an invalidate and a fill
write fall on one edge, the invalidate wins and the valid bit ends clear.

The slice keeps, for each miss entry, the generation of the last wake it took and
whether it has taken one since reset. A
park answer naming a generation that has already been woken makes the slot ask
again at once, and a wake arriving on the same edge as the answer counts. In the
cache as built this case does not occur (see Protocol models), and the check stays
as a second guard.

A core reset clears every entry, valid bit and queue, and sets every generation
to 0. A fill that arrives during a
core reset is dropped. The minimum core reset outlasts the L1's longest fill
latency, so every fill of a miss sent before the reset lands during the reset.


Top
---

The top's paths are fixed pipelines. Edges are counted from the first register
named in each row, and the figures are those of the RTL as built.

====================  ====================================================  ========
path                  registers (edge)                                      cycles
====================  ====================================================  ========
ray intake            west pin register (1), ray register beside slices 0   4 or 5
                      and 1, or in the north or south strip for slices 2
                      and 3 (2), second ray register beside slices 2 and
                      3 only (3), slice input, ray-record write
leaf request          slice leaf register (0), spine (1), lane FIFO (2),    3
                      lane output register at the pins (3)
completion            as a leaf request                                     3
tmax update           east pin register (1), broadcast (2), slice input     3
                      (3)
miss                  cache miss register (0), FIFO (1), north pin          2
                      register (2)
fill                  north pin register (1), cache fill register (2),      3
                      write and wake register (3)
====================  ====================================================  ========

A ray takes 4 cycles to slices 0 and 1 and 5 to slices 2 and 3, whose ray pins
face the east strip about 570 um from the west pins. Their slot credits also take
one register more on the way back to the intake, so a freed slot in slices 2 and 3
is offered at ``ray_in_ready`` one cycle later than one in slices 0 and 1. A leaf
request takes one cycle more when both slices of its lane have one ready in
the same cycle. A slice's room for updates reaches ``tmax_ready`` two edges after
it changes.

The intake reserves a slot one cycle ahead with ``ray_in_ready``, so a ray is never
accepted without a slot waiting for it, and a reservation that found no ray is
returned the cycle after. The leaf lanes and the completion port merge their
sources with per-source FIFOs and credits, and only the output register sees the
inbound ready, which drives its load enable (one mux level). ``tmax_ready`` is high
only while every slice reports room for updates.

The register port has a front end on ``reg_clk`` and a register block on ``clk``.
The front end holds the command, raises a request level that crosses into ``clk``
through a two-flop synchronizer, and raises ``reg_ack`` when the core's
acknowledge comes back through another. The core's reset state crosses into
``reg_clk`` as well. While the front end sees the core in reset it withdraws its
request and raises it again afterwards, so every ``reg_ack`` stands for an access
that the core has performed. After its own reset the core ignores a request that is
already high until it has seen it low. The synchronizers have no reset (it is tied
inactive), so right after a reset they show the other side's true level. An access
is performed in the core about 11 ``clk`` cycles after ``reg_req`` rises.


Resets
------

Both resets are synchronous and active low, and only control state has a reset.

=============  ========================  ================================================
reset          minimum length            what sets the length
=============  ========================  ================================================
``rst_n``      512 ``clk`` cycles        the L1's longest fill latency (at most 400
                                         cycles, an integration requirement), with the
                                         core reset state's two-flop synchronizer into
                                         ``reg_clk`` (two ``reg_clk`` cycles, 10 cycles)
                                         and every core pipeline (the longest, the
                                         visit loop, takes 26 cycles)
``reg_rst_n``  4 ``reg_clk`` cycles      the front end's pin register and request and
                                         acknowledge flops, and two cycles for the
                                         acknowledge synchronizer to show the core's
                                         level
=============  ========================  ================================================

The top takes ``rst_n`` into a register for each partition and strip, all loaded
at the same edge, so the core enters reset at the second rising edge that samples
``rst_n`` low and leaves it one edge after ``rst_n`` is sampled high again. A
transfer at either of the first two edges that sample ``rst_n`` low is accepted as
in any other cycle and then cleared with the rest of the traffic in flight.

``rst_n`` alone clears every slot, so rays in flight are dropped without a
completion, and clears the cache, the credits and the registers (ROOT, STATUS and
the counters go to zero). No port accepts a transfer while the core is in reset. Fills
and tmax updates that arrive are dropped or held as *Fairmont-RTU interface*
describes, as is a register transfer that overlaps it.

``reg_rst_n`` alone clears the front end. A transfer in flight is abandoned
without ``reg_ack``, and the core sees its request fall and lowers its acknowledge.
If ``reg_req`` is still high after the reset, the access is started again and may
then be performed twice. Every register access is harmless to repeat.

Both together clear both sides. The front end takes a held ``reg_req`` as a new
access once it sees the core out of reset.


Modes and test
--------------

==============  ====================================================================
mode            clocks
==============  ====================================================================
``func``        ``clk`` 1.0 ns, ``reg_clk`` 5.0 ns, asynchronous to each other
``scan_shift``  every clock at 10 ns, ``scan_en`` high
==============  ====================================================================

Scan is full. Each partition has four chains and the top two of its own, one for
the ``reg_clk`` flops alone, 22 in all (``scan_in[3:0]`` slice 0 up to
``scan_in[15:12]`` slice 3, ``[19:16]`` cache, ``[20]`` top ``clk``, ``[21]`` top
``reg_clk``). Flops are swapped to scan flops and stitched by the flow's own
scripts. Clock gates take ``scan_en`` as their test enable. Clock gates, SRAMs and
synchronizers sit behind wrapper modules (``rtu_clock_gate``, ``rtu_sram_1rw_64x256``,
``rtu_sram_1rw_64x28``, ``rtu_regfile_64x64``, ``rtu_sync2``).


Floorplan
---------

The node cache is a column in the middle of the die, from the north strip to the
south strip. Slices 0 and 1 stand west of it, north and south, and slices 2 and 3
east of it, mirrored about the y axis so that every slice's cache port faces the
cache across a plain channel. Each slice's ray, leaf, completion and update pins are
on its outer edge. The top's own cells sit in four strips.

Partition sizes
~~~~~~~~~~~~~~~

The outlines follow the two-lane synthesis (hierarchical, LVT and RVT cells, no
ABC). A partition's utilization is its cell and macro area over its core area,
which lies inside a 1.08 um margin, counted on the floorplan database by the
project's floorplan check.

====================  ==========  ======  ================  ================  ======
block                 cells and   target  outline           core              util
                      macros
====================  ==========  ======  ================  ================  ======
``rtu_slice``         17,267      57%     203.52 x 152.736  201.36 x 150.576  57.0%
``rtu_node_cache``    17,408      46%     120.96 x 317.472  118.80 x 315.312  46.5%
====================  ==========  ======  ================  ================  ======

Areas are in um2 and sizes in um. The slice's area was read at the floorplan of
an outline of 193.536 x 146.88 um (56.1%, over the target), and the outline was
then grown to the one above, at 51.2%. The stash of leaf requests (C18) added
1,730 um2 in the same outline, which the slice's die-area limit of 31,100 um2
holds, so the slice now reads 57.0% at the floorplan and 63.9% at its global route
with no overflow (stash build). The cache's area was read at an outline of 115.776 x
318.72 um (48.4%). Placement adds buffers, so the placed cache reads 48.8%. A
cache widened to 128.256 um, sized from that placed figure, read 43.7% at the
floorplan, below the target, and was not kept. The slice holds about 89,000 placed cells against the 24,000
first estimated, mostly pipeline flops and arithmetic in the box tester. The top's
roughly 9,200 cells sit in its four strips, which are sized by their wiring rather
than their cells.

The slices set the die's height: two of them and the channel between them make
2 x 152.736 + 12.0 = 317.472 um, which the cache column matches.

Node-cache floorplan
~~~~~~~~~~~~~~~~~~~~

Inside the cache, the eight data SRAMs (33.25 x 46.8 um each) stand in two blocks
of four. The low halves of all four banks form the north block and the high halves
the south block, so that every slice's low half-line is muxed in the north and its
high half-line in the south. In each block the west column is mirrored (MY) and
the east column drawn as is (R0), so the pins of all four SRAMs face a 36.3 um
centre channel. Banks 0 and 1 form the outer row, 10 um from the core's edge, and
banks 2 and 3 the inner row, 5.4 um further in. The kit's 64x256 SRAM has its pins
on its west edge as drawn, so the west column is the mirrored one. The crossbar first merges banks 0
and 1 and banks 2 and 3 of each half (``rtu_cache_half``), and those pairs now
face each other across the channel at the same heights. The columns stand 8 um
inside the core's west and east edges, which leaves strips there for the slices'
port registers (rows down to 4 um wide are kept, since the stock 14 um minimum
removed the strips' rows). The four tag SRAMs (14.63 x 6.0 um) sit in a 2 x 2
group 29.3 um wide on the centre line, its two rows 1.08 um apart (abutting, they
left two M4 spacing markers by their pins), in a band 97 um tall between the two blocks
that also holds the queues, the allocator, the lookups and the miss entries. Every
SRAM keeps a 2.16 um halo.

The earlier arrangement put each half-line column back to back in the middle and
its logic in 27 um strips beside it. Every bank's half-line then had to run north
or south past the other bank pair to reach two of the four slices, on M3 and M5
in those strips, and the global route held 627 overflowing gcells there (M3 at
67% overall). The floorplan above was sized instead from a count of the bits that
cross each cut and of the vertical or horizontal tracks left at that cut, after
the SRAMs (which block M1 to M4) and the power straps. The count takes M3 at
0.036 um and M5 at 0.048 um for vertical wires, M2 (seven tracks a 0.27 um row),
M4 at 0.048 um and M6 at 0.064 um for horizontal ones, with M5 straps taking 9%
of M5 at their 3.24 um pitch and M6 straps 13% of M6.

====================================  ======  ======  =====  ==========================
cut                                   tracks  bits    use    bits counted
====================================  ======  ======  =====  ==========================
centre line, 118.8 um across          4,740   1,380   29%    low answers of slices 1
                                                             and 3, high answers of
                                                             slices 0 and 2, high fill
                                                             half, requests
between the rows of a block           3,705   1,800   49%    one pair merge per slice
                                                             and bit, fill to the inner
                                                             row, passing fill half,
                                                             answers above the cut
west column of a block, 157.7 um      4,300   550     13%    one slice's answers and
                                                             requests to its pins
====================================  ======  ======  =====  ==========================

Between the rows, the free layers are M3 and M5 in the channel and the two strips
(2,444 tracks) and M5 over the two SRAMs of the row (1,261 after the straps). The
channel alone has 1,696 of them, so the pair merges and the fill of the inner row
(1,280 bits) fill 75% of it if they stay there. M5 over the SRAMs is reached from
the channel through M6. The first build of this floorplan had 10 um strips and a
32.3 um channel (1,509 tracks, 85%): global route put most of the passing lines in
the channel, and the detailed router still had 500 violations there after eleven
passes. Global route with a quarter of M3 and M5 held back on that stretch could
not place them elsewhere (gcells up to 12 tracks over, all in the same stretch).
With 6 um strips and a 40.3 um channel the channel was clear, but the answers'
way along the strips beside the south block's inner row overflowed (832 gcells,
up to 3 tracks). The strips are now 8 um wide. The tag SRAMs take 29.3 um
of M3 at the centre line. Every cut of the table stays under the 70% that the plan
allows, and the first global route of the cache on this floorplan (earlier margin,
same floorplan) ended with no overflow, M3 at 47% and M5 at 35% of their
capacity. The slices' cache-port pins keep their places, so the slices need no new
floorplan.

Outline
~~~~~~~

===================  =========  =============================================
item                 um         reason
===================  =========  =============================================
west strip           21.312     first port registers, ray bus and leaf lines
slices 0 and 1       203.52
channel              11.904     at most 12, on the 0.192 um grid
node cache           120.96
channel              11.904
slices 2 and 3       203.52
east strip           21.312     last port registers, leaf lane outputs
**width**            594.432
south strip          35.04      leaves, completions and updates, register
                                port, scan, clock entry
cache column         317.472
north strip          19.008     ray bus to slices 2 and 3, fill and miss path
**height**           371.52
===================  =========  =============================================

The outline is 594.432 x 371.52 um, a ratio of 1.600. Offsets are multiples of
0.192 um in x and 0.048 um in y, so partition pins land on the top's tracks,
except that the mirrored slices 2 and 3 move a further 0.024 um onto the M5
tracks, since mirroring puts their south pins half a pitch off them.

The first outline had strips of 24.0, 16.032 and 9.984 um around a 120.96 um
cache (571.776 x 357.504 um). A global route of the top placed in it read the
south strip at 101% of its M4 tracks and the west strip at 116% of its M3 tracks
at the worst cut (review row R10). The south and north strips were then sized
from those counts for 70%, and the west and east strips take what remains of
1.6 times the height.

Strip track budgets
~~~~~~~~~~~~~~~~~~~

Above a partition the top has only M7, which runs north to south, so every top net
that passes the cache from west to east runs in a strip on M4 (0.048 um pitch) and
M6 (0.064 um pitch). The strips are sized for at most 70% of these tracks after the
global-route capacity adjustment. The net counts below are taken from the partition
ports at the worst cut, beside the cache.

===========  ======  ==========  ======  =========  ===========================
strip        height  M4 + M6     nets    raw use    largest adjustment for 70%
===========  ======  ==========  ======  =========  ===========================
north        19.008  396 + 297   270     39%        0.43
south        35.04   730 + 547   311     24%        0.65
===========  ======  ==========  ======  =========  ===========================

The north strip carries the ray bus to slices 2 and 3 (256 data bits, the ID, and a
valid and a credit per slice). The
south strip carries, at the cut west of the cache, the leaf requests and
completions of slices 0 and 1 with their credits (176), the update bus going west
(89), ROOT (26), the event lines (4) and their scan chains (16). The flow's stock
adjustment of 0.5 would put the north strip at 78% of its capacity, so the top's
flow must set at most 0.43 on M4 and M6. These counts take each net once at the
worst cut. The top's global route found more, since nets also turn and wander in
the strips (R10 above), and that is why the strips grew.

Power and IR drop
~~~~~~~~~~~~~~~~~

Partitions route M1 to M6 with rails on M1 and M2, straps on M5 and M6 and their
supply pins on M6. The slice's straps stand 4.32 um apart on both layers, since
its first sign-off runs read 1.011% of static drop at the stack register file with
5.4 um. The node cache's M5 straps stand 3.24 um apart and its M6 straps 5.4 um:
with both at 5.4 um it read 1.396% at the tag SRAM ``u_bank0_tag``, whose M4
supply pins met only two or three M5 straps, and the drop falls about in
proportion to the M5 pitch (sign-off run 2 of the third pass). The top routes
signals up to M7 and carries power on M8 and M9, joined to the partitions through
M7. Power enters through M9 bumps on a 50 um pitch per rail. The static IR-drop
limit of 3% per rail (18.9 mV at 0.63 V) is shared: 2% (12.6 mV) for the top grid
and 1% (6.3 mV) inside each partition.

The top's straps follow from the partitions' currents. For a strap of width w on
a pitch p, fed at both ends of a run L and loaded uniformly at j, the drop is
j p L^2 R / 8 w, with R = 0.4 ohm a square on M7 to M9. At the slice's 2.6 uA/um2
and a 50 um bump pitch, M8 at 1.6 um on 25 um and M9 at 1.6 um gave 5.0 and 4.7
mV, and the top's IR run of the third pass read 4.427% at the worst slice
terminal. So M8 and M9 take the kit's widest strap, 2 um, M8 on a 7.8 um pitch
and M9 on 25 um with a bump on every other strap (1.3 and 1.9 mV by the same
formula), while M7 keeps 0.544 um on 10.8 um (0.4 mV), since it is also the top's
only signal layer over the partitions. The macros draw
4.7 mW per slice and 17.6 mW in the cache, 36.4 mW in all, by the estimates used
for IR analysis. The standard cells' power comes from the workload run's activity
and is not known yet.

Clocks
~~~~~~

``clk`` enters at the middle of the south edge. Each partition builds its own tree
to one insertion delay, and the top balances its strips and the partitions' clock
pins to it, so that registers on both ends of a partition crossing see under 30 ps
of skew. SRAM clock pins join the register tree, in the cache each through a
buffer of its own. ``reg_clk`` clocks only the register-port front end in the
south strip.

Both partitions are built to one mean register arrival at the slow corner, 470
ps, measured as the mean that the port budgets count from. A tree that comes out
faster takes buffers on its clock pin's net, placed among the root buffers (a
buffer at the pin itself made the slice's tree faster, since it drove the wire to
the root buffers better than the pin's driver). At the clock-tree stage of the
closure pass the slice read 413.5 ps before and 475.1 ps after three BUFx12, the
cache 433.0 ps before and 472.4 ps after two, and the routed slice 475.8 ps. The
cache's clock pin stands 167 um south of its root buffers, and driven from the
pin that wire reached 439 ps of slew at SS in the routed cache. So the cache has
a buffer beside its clock pin, and its root delay buffers stand there too. The
clock-tree step also moves any register hung more than 40 um from its clock
driver to the nearest leaf.

The top's own tree is a trunk drawn by hand (``flow/scripts/clock_trunk_top.tcl``).
From the clock pin an entry BUFx12 feeds one root, and from there BUFx12 stages
at most 150 um apart run along the south strip and up the west and east strips,
and up the channels beside the cache into the north strip, on M4 to M7. A tap
beside every trunk buffer drives the nearest registers through a small tree of
its own, each clock gate gets a tap of its own, and chains of BUFx4 ahead of the
early taps bring every tap to one mean arrival at SS. Each partition's clock pin
has its own feed, a chain from the root that ends beside the pin, and is clocked
earlier than the top's registers by that partition's insertion delay, so that the
registers on both sides of a crossing see the same mean. At the top's clock-tree
stage of the closure pass the partitions' pins read 331.4 to 337.1 ps and the
top's registers 761.7 ps at SS. The BUFx4 delay chains speed up more from SS to FF
than the trunk's wires, so taps that meet at SS spread at FF; the crossings' skew
on the routed top has not been measured on this pass's partitions.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition output comes straight from a flop, and every input goes into a
flop through buffers only, or, for the cache's request and fill lines, through
``rtu_bank_select``. A crossing between two partitions, or between a partition and
a top strip, therefore has one ``clk`` period, which we share out as follows.

==========  ======  ===========================================================
share       ps      what it pays for
==========  ======  ===========================================================
driver      250     clock to output (about 50 to 60 ps at SS) and buffering to
                    the pin
channel     100     up to 12 um of channel and strip wiring, one repeater
receiver    650     pin to flop, setup time and the 30 ps setup uncertainty
==========  ======  ===========================================================

Each partition's constraints state this against the mean clock arrival at its own
registers, which is the reference that the top's clock balancing holds to 30 ps.

====================  ==================  ===========  ===========  ===================
level, mode           ports               max delay    min delay    meaning
====================  ==================  ===========  ===========  ===================
both, ``func``        every input         350 ps       0 ps         driver and channel
both, ``func``        every output        720 ps       0 ps         uncertainty, channel
                                                                        and receiver
both, ``scan_shift``  every port          3,000 ps     0 ps         shift at 10 ns
====================  ==================  ===========  ===========  ===================

An input's 350 ps are the driver's and the channel's shares, and leave the receiver
1000 - 350 - 30 = 620 ps to its flop after the 30 ps uncertainty. An output's 720 ps
are 1000 - 30 - 250, so a partition that meets them leaves its driver at most its
250 ps. A crossing whose two sides meet their delays takes at most 250 + 100 + 620 =
970 ps, which with the 30 ps uncertainty is the period. The minimum delays of 0 ps
assume that data may change right at the clock edge outside, and hold until the
top's flat timing gives real minimum arrivals.

The cache's request and fill lines pass ``rtu_bank_select`` before their first
register. To keep the 120 ps of setup margin for the late change, the path from
those pins through bank selection to the first register may take at most
1000 - 30 - 350 - 120 - setup (10 to 25 ps), that is 475 to 490 ps. The placement
report lists the worst slack from ``req_line`` and ``fill_line``.

``rst_n`` follows the same shares once it is registered. The unit's pin goes into
one register for each partition and strip (``rtu_top_reset``), placed next to the
partition's ``rst_n`` pin or in its strip, with the same 350 ps at a partition pin
as any other crossing. The copies are separate instances because synthesis merges
equal registers.


Protocol models
---------------

The miss, park, fill and wake protocol and the cache pipeline that reads and writes
its tables were model-checked in Murphi before their sign-off, with Rumur. Both
models run at the smallest size where requests collide: two slices with one ray slot
each, two lines with the same bank and index but different tags, and one or two miss
entries. Idle fields are undefined so that the states stay few. ``make model`` builds
and runs them, and then runs each fault below on a copy of the model to show that
the checks catch it.

The message model lets answers, wakes and fills travel independently, with the
timing facts below as its only ordering. The pipeline model steps the cache cycle by
cycle as built: queue window, grant and stage A, compare and stage T, decision and
answer register, slice input, the fill register with its match and its block taken
at the fill pins, its write, the wake register and the slice's response buffer. The
allocator is kept off the fill's bank, and there is no other stall or bypass than
those described above. A hit that finds the ray-record port taken waits one edge in
the buffer, and if the port is taken again it is dropped and its slot asks for the
node again. The model's slice acts on the edge that feeds the box tester, one edge
after the port has chosen, so a drop falls on the edge on which the cache registers
the slice's drop report. The model also carries the hold of filled lines: the record
of every miss answer and the count of each entry, kept from the copies of the
answers one edge after the answer register with the counts one edge behind the
records, the reread hits that wait three edges for their drop reports, held entries
and places, the reserve entry refilled from entries that are neither busy nor held,
the miss register sending unsent entries round robin, blocked ones among them, and
the entries that wait for their place with the order in which they began to wait. As
in the RTL, the waiting bits and ages are loaded from the resend and free registers,
one edge after the fill register. The model keeps an age only while both of its
entries wait, because the block reads no other. The message model has no hold, since
whether a woken ray still finds its line depends on when its request meets the next
fill, and only the pipeline model has that timing.

Checks: one miss entry per line, every busy entry has its fill due, a valid line
was fetched after the last invalidate or reset, a hit for a request that entered
the cache after an invalidate carries newer data, a parked ray has its wake due
(its entry busy with its generation, or the wake on its way), and from every state
every parked ray can still be woken. A message that a state does not expect is an
error: an answer for a slot that is not waiting, a wake that repeats a generation,
a wake of an older generation for a parked slot, a fill write and a tag read in
one bank on one edge, an answer that outlives its entry's next generation, and in
the pipeline a park answer that arrives after its wake, a reread hit judged on a
record that is not its own, and a new answer for a slot whose reread hit still
waits for its drop report. Covers make sure that the races are reached (an
unreached cover fails the run).

The pipeline model checks the hold and the waiting lines as well:

* A ray woken by a stored fill finds its line at its next compare. A ray whose
  reread hit is dropped stays woken, so the check also applies to the request that
  asks again, and to every later one until the slice takes the hit. An invalidate
  clears the valid bits, so it takes this check off every ray that it finds woken
  or on its way to be woken.
* A parked ray is counted on its entry, and an entry's count equals the number of
  slots recorded on it.
* A held place keeps its line, that is, the set holds no other valid line.
* A line whose fill was turned away is passed only by lines of its place that began
  to wait before it, and by each of them at most once. The model keeps its own
  record of refusals for this check, apart from the design's waiting bits. It takes
  a refusal on the edge that loads the resend register, because the block counts
  the line from that edge on, and it leaves stale entries out, because they never
  store. With the model's two lines, A is stored while B waits at most once, and
  only if A began to wait first.
* From every state every held entry can still be released, and every line that was
  turned away can still be filled.

Its covers reach a fill blocked by a held place, that miss sent north again and the
line's later fill stored, a fill blocked only by a waiting line, a line turned away
while another line of its place waits, a waiting line stored while a later one waits
behind it, a fill that passes a stale waiting line, a new miss answered retry while
an entry is held, a woken ray reading its line, and a dropped reread that is asked
for again and then read. Every run also holds the states after the register port has
issued its last invalidate or core reset, so the reread check covers a cache without
them as well.

Results
~~~~~~~

==================  ==================  =========  ===========  ======
model               miss entries        states     rules fired  time
==================  ==================  =========  ===========  ======
message model       2                   189,916    965,545      3 s
message model       1                   22,671     112,581      1 s
pipeline model      2                   1,052,645  6,196,237    704 s
pipeline model      1                   48,507     286,514      27 s
==================  ==================  =========  ===========  ======

All four runs pass (``make model`` with Rumur 2025.02.02, one thread, on the RTL of
commit cb5d949). The whole target, with the seventeen fault runs, takes 16 min 31 s,
and every fault stops on its check. The times were taken with a load average of
about 4 on 15 CPUs. About half of the two-entry pipeline run's time goes to its
liveness checks.

The drop report more than doubles the pipeline model, which had 433,301 states
before it (323 s on the same machine). Most of the growth comes from the reread
hits' wait, because a hold now lasts three edges longer and each reread hit is
tracked through those edges. A one-entry copy with the wait, whose buffer keeps a
hit while the port is taken instead of dropping it, has 46,603 states, against
26,427 before and 48,507 now. The verifiers are now generated with unpacked states
(``--pack-state off``), and the slice's port choice is offered only where it changes
something. Together these took the two-entry run from 972 s to 704 s. That run is
still well over the five-minute limit for a model run, and the model has not been
cut down.

With one entry no fill can be blocked, because the held entry is the only one and no
other line can take it meanwhile. That run therefore leaves out the seven covers of
blocked fills and waiting lines, since Rumur checks liveness only in a run whose
covers are all reached.

Rules found
~~~~~~~~~~~

The design follows each of these, and each one has a fault run:

* One miss entry per line, matched by line, so requests after an invalidate join
  the stale entry and are woken to ask again.
* A request compared one cycle behind an allocation for its line joins that entry.
  Without this, two compares in consecutive cycles take two entries for one line.
* A request whose entry's fill has been written since its compare is answered
  retry. Joining it would park the ray on the entry's next generation with no miss
  outstanding.
* The fill reads its entry's stale bit in its write cycle. Read when the fill
  register loads, an invalidate on that edge is missed and the old line becomes
  valid. The entry match itself can be taken at the fill pins, because no entry
  changes its line between the pins and the write while every fill answers a miss.
  The pipeline model asserts that both matches agree.
* An invalidate beats a fill write on the same edge.
* A stale fill writes nothing. If it wrote tag and data and left the valid bit
  alone, a set that held another valid line would end valid with the old line.
* The allocator keeps off the fill's bank for the write edge.
* Miss and retry answers never wait in the slice's response buffer. A park answer
  held there by a run of intake writes can outlive its entry's next generation.
  The entry hold below covers this too, because an entry is not handed out again
  before the slot's next answer. The pipeline model with only this rule off passes
  (1,568,069 states, 1,465 s with packed states, over the time limit and not part
  of ``make model``), so its fault run switches the hold and the reread check off
  as well. The model keeps a park answer in the buffer for as long as the port is
  taken, because with the one extra edge that a hit gets it cannot outlive its
  entry. A copy of the fault run that drops it like a hit explores all its
  2,744,709 states without that error.
* The minimum core reset outlasts every fill of a miss sent before it. Otherwise an
  old fill matches a new entry for the same line and sets it valid with old data.
* A stored fill holds its place until every ray that it woke has been answered
  again, and a fill of another line for that place is blocked, with the fill
  written in the same cycle counted as holding already. Without it, a ray woken by
  the fill of A is compared after the fill of B and misses.
* A freed entry is held, and not handed out as a new entry, until its count is
  zero. Handed out earlier, it takes another line while it still holds its place,
  and the place then keeps the wrong line.
* A blocked fill marks its entry unsent, so that its miss goes north again.
  Otherwise the entry stays busy with nothing on its way to free it, and its rays
  stay parked.
* A line whose fill is blocked waits for its place, and the waiting lines of a place
  are stored in the order in which they began to wait. A fill is also blocked when
  another line of its place waits ahead of it, which is any waiting line if its own
  line does not wait, and otherwise a line that began to wait before it. The waiting
  bits and ages are loaded one edge after the resend register, so a line refused on
  the edge before counts as waiting and as younger than every other. Stale entries
  are never blocked and keep nobody waiting, and a line stops waiting when its fill
  is taken. Without the rule another line of the place can take a new hold while the
  blocked line waits, and an L1 that returns the blocked line only during such holds
  keeps its rays parked. With two lines the model shows the first step of this, a
  line stored again while the other line waits.
* A reread hit is counted off only once its slice has taken it. The slice reports
  every answer that its port drops, and the hold judges a reread hit against that
  report three edges after its answer copy. A dropped reread keeps its record, so
  its entry and its place stay held and the request that asks again hits. Counted
  off on the answer, the hold can end before the ray asks again, and a fill of
  another line of the place is then stored ahead of that request. Copies of the
  model that judge the hit one edge early or one edge late stop on the reread check
  as well.

Timing facts that the message model assumes and the pipeline model confirms: an
answer reaches its slot three edges after stage T, long before its entry can fill
again, and the slices take a wake two edges after the fill, before any answer of a
later compare in that bank. The pipeline model also confirms that a slot's next
answer after a reread hit comes after that hit has met its drop report, so the
report always judges the reread's own record. In the cache as built every park
answer arrives before its wake, so the generation bit never decides anything there
(the pipeline model passes without it). It is kept, because the message model, whose
orders are free, fails without it.

With the hold, a ray woken by a stored fill finds its line at its next request, and
at every request after a drop of its reread, in every order and timing of fills and
port drops that the pipeline model allows, unless an invalidate or a core reset
comes first. A blocked fill leaves its rays parked on a busy entry whose miss goes
north again, and a place is held only until the slice has taken the reread of the
last ray that its fill woke. So each ray that a stored fill wakes is answered a hit
on its next request and on each one that follows a drop, and a woken ray no longer
loses its line to the fill of another line of its place. The message model has no
hold, and its reread fault shows that without one a woken ray can lose its line to a
fill of another line of its place.

Rumur's liveness check asks whether, from every state reached, some path leads to a
state with the property. It finds a ray that can never be woken again, an entry
that can never be released or a line that can never be filled. Examples are a count
that never returns to zero (seen on a copy of the pipeline model whose count is
never taken off) and a waiting line whose own fills are blocked (seen on a copy
whose block also counts the filling entry's own waiting bit). It cannot show
that a parked ray is woken on every path, because Rumur has no fairness. The
model's slices may hold a woken ray back and its L1 may return fills in one order
for ever, and such a cycle of states is no error to it. That every ray reads its
line in the end therefore rests on the reread check together with slices and an L1
that go on answering, and is not checked by itself. The check on waiting lines is a
safety check and needs no fairness. Once a line is turned away, no line of its place
that began to wait after it, or not at all, is stored before it, so only the holds
that existed and the lines that waited before it can keep it out.

Counterexamples
~~~~~~~~~~~~~~~

Edges are counted from the trace's first clock edge. A and B are the two lines of
one set. The reread trace shown is the pipeline model's, and the message model finds
the same one.

==================================  ================================================================
fault                               trace
==================================  ================================================================
message: no generation bit          Slice 0 misses A on entry 0. The fill of A wakes entry 0, and
                                    the slice takes the wake before its park answer, then parks on a
                                    free entry.
message: invalidate marks nothing   Miss A, invalidate, and the old fill of A sets its valid bit.
message: stale fill writes          Slice 0 misses A (entry 0), invalidate, slice 1 misses B (entry
                                    1), B fills and is valid, and the stale fill of A overwrites the
                                    set with the valid bit still set.
message: short reset                Miss A, core reset asserted and released, A requested again on a
                                    new entry, and the old fill matches it and sets valid.
pipeline: join a closing entry      Slice 1 takes entry 0 for A (E5). Slice 0's request for A is
                                    granted at E8 as the fill loads. Its compare matches entry 0,
                                    the fill writes at E9 and frees it, and the decision joins entry
                                    0 with its new generation. Slice 0 takes the wake at E11 and
                                    parks at E12 on an entry that is no longer busy.
pipeline: no follow bypass          Slices 1 and 0 ask for A at E1 and E2. Slice 1 takes entry 0 at
                                    E5, slice 0's compare did not see it, and slice 0 takes entry 1
                                    for A at E6.
pipeline: park answer buffered      With the hold off. Slices 1 and 0 take entries 0 and 1 for A and
                                    B at E5 and E6, and slice 1's park answer is held by intake
                                    writes from E7. A and B fill at E9 and E10. Slice 0's new request
                                    for B follows an invalidate at E15 and takes entry 0 at E17.
                                    When B's fill writes at E21 the held answer still names
                                    generation 0.
pipeline: stale bit read at load    The invalidate and the fill register load fall on E8. The fill
                                    writes at E9 with the stale bit read before E8 and sets valid.
pipeline: fill beats invalidate     The fill register loads at E8, and the invalidate falls on the
                                    write edge E9. The valid bit ends set with the old line.
pipeline: grant on the fill's bank  A grant and a fill write meet on one edge in one bank.
pipeline: short reset               A is at the L1 at E7, core reset from E8 to E9, A is requested
                                    again and given entry 0 at E14 as the old fill loads. The
                                    fill's match taken at the pins found no entry, and at its write
                                    entry 0 holds A.
both: reread without a hold         Slice 1 misses A (entry 0), slice 0 misses B (entry 1). A writes
                                    at E9 and slice 1 takes the wake at E11. B's fill writes at E13,
                                    and slice 1's new request is compared at E15 and misses.
pipeline: held entry handed out     Slices 1 and 0 take entries 0 and 1 for A and B at E5 and E6,
                                    and an invalidate at E6 makes entry 0 stale. B writes at E10 and
                                    holds its place for slice 0. The stale fill of A frees entry 0
                                    at E11 and wakes slice 1, whose new request misses, and at E18
                                    it is given entry 1 while that place still keeps B.
pipeline: blocked fill not resent   Slices 1 and 0 take entries 0 and 1 for A and B at E5 and E6. A
                                    writes at E9, and B's fill reaches the pins in that cycle and is
                                    blocked. From E10 entry 1 is busy with no miss or fill of B on
                                    its way.
pipeline: no waiting lines          Slice 1 takes entry 0 for A at E5, and A writes at E9 and holds
                                    its place. An invalidate falls on E14, as slice 1's reread is
                                    granted and slice 0's request for B is compared. B takes entry 1
                                    at E15, after the invalidate, so the entry is not stale. The
                                    reread misses and is answered retry at E16, since no entry is
                                    free. At E19 B's fill is registered, blocked by A's hold, which
                                    ends on that edge, and slice 1 asks for A again. A takes entry 0
                                    at E23 and writes at E27 ahead of B.
pipeline: dropped reread counted    Slice 1 takes entry 0 for A at E5, A writes at E9 and slice 1
                                    takes the wake at E11. Its reread is answered a hit at E16, and
                                    slice 0 takes entry 1 for B at E17. Intake writes hold slice 1's
                                    port at E18 and E19, so the hit is dropped at E19, the edge on
                                    which the hold of A ends, because the reread was counted off on
                                    its answer. B's fill is registered at E20 and writes at E21, and
                                    slice 1's request that asks again is compared at E23 and misses.
==================================  ================================================================

The testbench's misses_invalidate, intake_burst, reset_core, held_place and
dropped_reread runs drive these races at full size (an invalidate or a core reset
between a miss and its fill, intake into a slice while its answers stream, a line's
fills landing in holds of other lines of its place, a woken ray's reread dropped
while intake writes hold its slice's port, in every slice and bank), but do not
replay the traces edge by edge.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

One ray slot per slice, so no queue reordering, no choice within the queue window
and no full response buffer in the pipeline model. Its slice drops a hit that finds
the ray-record port taken at the edge it arrives and at the next one, as the slice
does, but with one slot no other answer arrives to take the buffer meanwhile. The
port's choice is free on every edge and stands for intake writes in any pattern. One
bank and one set, so no bank selection, no late change, one reserve entry instead of
one per bank and no grant spacing for ``BOX_LANES`` = 2. One or two miss entries
instead of eight. No back-pressure on the miss register. An untimed L1 that answers
in any order. Node data reduced to an age flag. The register port and its
synchronizers (an invalidate is a pulse on a ``clk`` edge), the register-port reset,
leaf requests and tmax updates.

The models have no leaf queue. They rest on the slice never asking again for a
node whose answer it has taken, which the stash provides, and a fault run in which
the slice may drop the step of a taken hit (``STEP_KEEPS_ANSWER`` false) stops on
the woken ray losing its line. The stash itself, the reserve refill order and the
traversal restart after a stash are checked by the testbench only.

A fill blocked by the resend register alone, that is, by a line refused on the edge
before and not yet waiting, takes more miss entries or lines than the pipeline model
has. On a copy of the model from before the drop report a cover of it was never
reached, and a copy of the present model without that term in the block passes with
the same 1,052,645 states, so the models do not check it.


RTL freeze
----------

The RTL is frozen at commit 067744b. The last change before the freeze merges
each bank pair's half-lines in its own half of the node cache's column, which
the cache's global route called for (congestion beside the inner data SRAMs).
From here on a change to ``rtl/`` needs a reason from a report, a review or a
failing test, and its commit states that reason.

Five changes have been made since, each with its row in the design review:

* The slice's update unit keeps a headroom of 10 entries for tmax updates instead
  of 8, because the top can accept updates at five edges that the room count has
  not seen (row C10).
* Slices 2 and 3 get a second ray register beside their ray pins and a register
  halfway on their slot credits, within the ray latency limit (row C11).
* Every 64-bit group of a half-line column in the node cache takes its bank
  selects from a register of its own, loaded from stage A as the lookup's
  stage-T slice register is. One register per bank and slice drove 512 loads
  across both columns, and its buffer tree made the north answers to slice 3
  miss setup by 130.3 ps at SS in the routed cache (row C12). The latencies do
  not change.
* The top gates both ends of the partitions' scan chains with ``scan_en``. The
  partitions' timing views check a scan input without its enable, so in
  functional mode the top's global route timed the south scan pins into the
  north slices (-108.2 ps) and slice 2's chain end to ``scan_out[11]`` (-88.3
  ps). With the gates, sign-off's case analysis on ``scan_en`` removes both
  (row C13).
* The node cache's ``miss_event`` output takes a register of its own, loaded
  as ``miss_valid`` is. The miss port stands on the cache's north edge and the
  event pin on its south edge beside the register port, and the one register
  that drove both stood 314 um from the event pin, which misses setup by
  105.2 ps at SS after the clock tree, with 350 ps of the cycle left to it by
  the port budget (row C14). The event's cycle does not change.

What has been run
-----------------

These have been run for this document:

* the reference model's figure run, which gave V, L and h;
* the protocol models (``make model``, above);
* the box tester's unit test, 100,000 vectors for each lane count, bit-exact against
  an exact rational model, with no box missed by rounding;
* the testbench's twelve runs in Verilator at ``BOX_LANES`` = 2, all passing, with
  the workload at ``FIGURE visit_rate_pct 96.4`` (96.3 in the sign-off bench check),
  and sixteen more runs of them with other seeds, also passing;
* the workload run on a copy of the RTL with four lanes (70.1);
* the flow's first synthesis, which sized the outlines above.

The fixed latencies inside the unit (5, 4 and 7 cycles) are read from the RTL and
are not checked by the testbench, which measures only pin to pin. The testbench
checks each ray's node visits against the reference model's count, exactly where at
most two rays are in flight (22 rays) and as a lower bound elsewhere. The
``bank_conflicts`` run forces every slice onto one bank and then two, and bounds
each slice's wait between leaf requests at 49 cycles. The testbench does not check
the exact tmax value. Scan shift and the four-state
reset check are the project's own scripts (``make scan-shift``, ``make four-state``).
Placement, timing and routing figures are in the run records.
