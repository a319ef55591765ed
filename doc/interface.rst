Fairmont-RTU interface
======================

``rtu_top`` takes rays at its west edge and sends each ray's leaf requests to the
triangle unit at its east edge, which answers every one with a tmax update. When a
ray has finished and every update is in, its ID leaves on the completion port, also
at the east edge. Node lines come from the L1 at the north edge, and software reaches
the registers through a four-phase port at the south edge. A testbench can predict
everything at these ports from the rays, the node memory and its own answers, except
for the freedoms of order that this document lists. The design behind the ports is in
*Fairmont-RTU design specification*, and what the surrounding chip must provide is in
*Fairmont-RTU integration notes*.

Edges are rising edges of the port's clock, and a transfer takes place at an edge.


Ports
-----

Every output comes straight from a flop and every input goes straight into one. The
one combinational path from an input is an inbound ready (``leaf_ready``,
``done_ready``, ``miss_ready``), which selects what its own output register loads.

The column "in reset" gives an output's value while the reset of its domain is
applied, and what becomes of an input then. For the register port that reset is
``reg_rst_n``, for every other port it is ``rst_n`` as the core sees it (see Resets
for the edges). "Undefined" marks an output without a reset value. Data outputs mean
something only while their valid is high, and ``reg_rdata`` as its row gives.

West: ray intake
~~~~~~~~~~~~~~~~

=================  ===  =====  =======  =========  ===========================================
port               dir  width  clock    in reset   meaning
=================  ===  =====  =======  =========  ===========================================
``ray_in_valid``   in   1      ``clk``  ignored    a ray is offered
``ray_in_ready``   out  1      ``clk``  0          a slot is reserved for a transfer at the
                                                   next edge
``ray_in_id``      in   10     ``clk``  ignored    ray ID
``ray_in_data``    in   256    ``clk``  ignored    the ray word
=================  ===  =====  =======  =========  ===========================================

The ray word is laid out as the ray record of *Fairmont-RTU design specification*,
section Ray record, with IEEE single fields (origin x in [31:0], tmin in [223:192],
tmax in [255:224]).

East: leaf requests, tmax updates and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =======  =========  ==========================================
port                dir  width  clock    in reset   meaning
==================  ===  =====  =======  =========  ==========================================
``leaf_valid``      out  2      ``clk``  0          one request per lane
``leaf_ready``      in   2      ``clk``  ignored
``leaf_ray_id``     out  20     ``clk``  undefined  lane i in [10i +: 10]
``leaf_addr``       out  64     ``clk``  undefined  child reference from the node, unchanged,
                                                    lane i in [32i +: 32]
``leaf_tmax``       out  64     ``clk``  undefined  the ray's tmax when the node was read,
                                                    lane i in [32i +: 32]
``tmax_valid``      in   2      ``clk``  ignored    one update per lane
``tmax_ready``      out  2      ``clk``  0          both bits are always equal
``tmax_ray_id``     in   20     ``clk``  ignored    lane i in [10i +: 10]
``tmax_hit``        in   2      ``clk``  ignored    ``tmax_value`` is a new hit distance
``tmax_value``      in   64     ``clk``  ignored    IEEE single, used only with ``tmax_hit``
``done_valid``      out  1      ``clk``  0          a ray has completed
``done_ready``      in   1      ``clk``  ignored
``done_ray_id``     out  10     ``clk``  undefined  ID of the completed ray
==================  ===  =====  =======  =========  ==========================================

Lane 0 carries the leaf requests of slices 0 and 1, lane 1 those of slices 2 and 3.

North: misses and fills
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  =======  =========  ===========================================
port               dir  width  clock    in reset   meaning
=================  ===  =====  =======  =========  ===========================================
``miss_valid``     out  1      ``clk``  0          a line is requested
``miss_ready``     in   1      ``clk``  ignored
``miss_line``      out  26     ``clk``  undefined  line address (byte address [31:6])
``fill_valid``     in   1      ``clk``  dropped    a line arrives, without back-pressure
``fill_line``      in   26     ``clk``  ignored    its line address
``fill_data``      in   512    ``clk``  ignored    the line, byte 0 in [7:0]
=================  ===  =====  =======  =========  ===========================================

The node format is given in *Fairmont-RTU design specification*, section Node format.

South: register port, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===========  =========  ======================================
port               dir  width  clock        in reset   meaning
=================  ===  =====  ===========  =========  ======================================
``reg_req``        in   1      ``reg_clk``  ignored    four-phase request
``reg_write``      in   1      ``reg_clk``  ignored    1 write, 0 read
``reg_addr``       in   16     ``reg_clk``  ignored    byte address
``reg_wdata``      in   32     ``reg_clk``  ignored    write data
``reg_ack``        out  1      ``reg_clk``  0          four-phase acknowledge
``reg_rdata``      out  32     ``reg_clk``  undefined  read data, valid from the rise of
                                                       ``reg_ack`` until the next access
                                                       is acknowledged
``clk``            in   1                              core clock, 1.0 ns
``rst_n``          in   1      ``clk``                 core reset, synchronous, active low
``reg_clk``        in   1                              register clock, 5.0 ns, asynchronous
                                                       to ``clk``
``reg_rst_n``      in   1      ``reg_clk``             register-port reset, synchronous,
                                                       active low
``scan_en``        in   1      both                    low in functional operation
``scan_in``        in   22     both                    chain inputs
``scan_out``       out  22     both         undefined  chain outputs
=================  ===  =====  ===========  =========  ======================================

Chains 0 to 20 are on ``clk`` and chain 21 on ``reg_clk``. Chains 0 to 19 run
through the partitions, and the top gates both of their ends with ``scan_en``, so
``scan_out[19:0]`` is 0 while ``scan_en`` is low. The flow stitches chains 20 and 21
into the top's netlist, so the RTL drives ``scan_out[21:20]`` with 0 and ignores
``scan_in[21:20]``. After a write, ``reg_rdata`` holds the register's value from before the
write's last performance (see Resets for a write performed twice).


Transfers
---------

A valid/ready port moves one transfer at each ``clk`` edge at which valid and ready
are both high. Once the unit raises an output valid, it holds it and its data
unchanged until the transfer, whatever its ready does meanwhile. The same is expected
of the sender on the inputs, although the unit looks only at the edges where both are
high. The unit's own readies (``ray_in_ready``, ``tmax_ready``) are flops that do not
look at the valid and can fall without a transfer.

* ``ray_in_ready`` reserves a free slot one cycle ahead. A ray is in flight from its
  transfer to its completion's transfer. While rays transfer at consecutive edges,
  ``ray_in_ready`` stays high as long as fewer than 256 rays are in flight after each
  transfer. A reservation that finds no ray is returned two edges later, so a ray
  offered while fewer than 256 rays are in flight transfers at the latest at the
  third edge at which it is offered. A slot is freed when its completion leaves its
  slice, which comes before the completion's transfer, by any number of cycles while
  ``done_ready`` is low. Up to 265 rays can therefore be in flight, the 256 slots and
  at most nine completions on their way to ``done_valid``.
* While every slice has a free slot, successive rays go to slices 0, 1, 2 and 3 in
  turn, so their leaf requests use lanes 0, 0, 1 and 1. A slice without a free slot
  is skipped. The first ray after a core reset goes to slice 0. Within its slice a
  ray takes the lowest-numbered free slot.
* The leaf lanes are independent. Every leaf request of one ray leaves on the lane
  of its slice.
* ``tmax_ready`` is high only while every slice has room in its update queue, and
  both bits are the same. Outside a core reset, it is high again at most 70 cycles
  after it falls when no ray is transferred meanwhile. Rays transferred meanwhile can
  keep it low longer, because their intake writes take the slice's ray-record port
  first. The unit finds a ray by ``tmax_ray_id`` alone and accepts
  an update on either lane. *Fairmont-RTU integration notes* still ask the triangle
  unit to answer on the lane of the request.
* ``fill_valid`` has no ready. Every cycle with ``fill_valid`` high is one fill, and
  fills may come back to back.

The register port is four-phase. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack`` rises. It then
lowers ``reg_req``, the unit lowers ``reg_ack``, and the host may start the next
access once it has seen ``reg_ack`` low. A read's data is on ``reg_rdata`` from the
edge at which ``reg_ack`` rises. Every ``reg_ack`` stands for an access that the core
has performed. A write has taken effect in the core before its ``reg_ack`` rises, and
a read returns the register's value in the ``clk`` cycle in which the core performs
it, which lies between the rise of ``reg_req`` and the rise of ``reg_ack``.

While the core is out of reset, ``reg_ack`` rises at most 6 ``reg_clk`` edges after
the edge that first samples ``reg_req`` high. It takes 4 edges when both
synchronizers see their input change well clear of their clock edge, and each of them
can add one. ``reg_ack`` falls at the edge after the one that samples ``reg_req``
low.


Ordering and counts
-------------------

Rays and completions:

* Every accepted ray produces exactly one completion, unless a core reset comes
  first. This holds for every legal order and delay of fills. Completions leave in
  any order, and a ray accepted later can complete first.
* A ray's completion leaves only after the unit has accepted the tmax update of
  every leaf request that the ray sent, and has applied every one with the hit bit.

Leaf requests and tmax updates:

* Every leaf request must be answered by exactly one tmax update, in any order and
  after any delay.
* A ray never has more than 63 leaf requests without their updates.
* The leaf requests of one ray leave in the order of its node visits, and those of
  one visit in child order. Requests of the other slice on the lane can come between
  them.
* An update with ``tmax_hit`` set lowers the ray's tmax to ``tmax_value`` when the
  value is less than the tmax in IEEE order. A NaN on either side, or two zeros,
  leave tmax unchanged. An update without ``tmax_hit`` only closes its leaf request.
* ``leaf_tmax`` is the ray's tmax in force when its node was read. It equals the
  ray's first tmax or the value of one of its earlier updates with ``tmax_hit``, and
  it never rises from one of the ray's leaf requests to the next. How soon an
  accepted update shows in ``leaf_tmax`` is free, because a leaf request can wait at
  its lane for any time after its node was read.
* The leaves requested for a ray lie within those that the reference traversal
  requests when tmax is never lowered, and include every leaf that the reference
  traversal requests with tmax fixed at the ray's final value. A leaf child of a node
  is requested at most once per ray.

Misses and fills:

* A miss is pending from the cycle the unit allocates it, which comes before its
  transfer, until its fill. At most one miss is outstanding for a line, from its
  transfer until its fill, and at most eight in all. Each bank holds one free miss
  entry in reserve, so fewer than eight can be outstanding when the misses crowd into
  one bank. While misses wait in every bank and no fill returns, all eight entries
  are used.
* Miss transfers leave in any order, whatever the order of the rays' requests.
* Every miss must be answered by exactly one fill of the same line, in any order. A
  fill for a line without a pending miss is dropped.
* A miss that is sent again because its fill was turned away (see The node cache
  at the ports) is a miss like any other. It is transferred, needs a fill of
  its own and counts in CACHE_MISSES.


The node cache at the ports
---------------------------

The cache is direct mapped with 256 lines of 64 bytes. A line's place in it is given
by its line-address bits [7:0], and the tag is bits [25:8]. Two lines evict each
other exactly when their bits [7:0] are equal. A bench can track which lines are
present, with these rules:

* A line is stored at the second edge after its fill at the pins, unless its miss
  was stale (see Collisions) or the fill is turned away (below). From then on it is
  present.
* A stored line holds its place until every ray that its fill woke has read it. A
  woken ray has read the line once its slice has taken the answer to its request.
  An answer that the slice drops, because its ray-record port stays taken, does not
  count, and the ray's next request reads the line again. Without an INVALIDATE or
  a core reset, every such ray reads the line at the first of its requests whose
  answer its slice takes. An INVALIDATE does not end the hold, and a core reset
  does.
* A fill is turned away when another line holds its place. It is not stored and
  wakes no ray, and its miss is sent north again, so the same line is transferred
  as a miss once more with no eviction between. From then on the line waits for its
  place.
* While lines of a place wait, only the one that was turned away first can be
  stored there, and after it the next in the order of their first refusal. A fill
  of any other line of that place is turned away as well, its miss is sent again,
  and its line waits behind the others.
* A waiting line is stored by the first of its fills that arrives after the lines
  ahead of it have been stored and the place's hold has ended, and that fill wakes
  its rays. Until then every one of its fills is turned away, and a line can
  therefore be transferred as a miss several times before it is stored.
* A fill whose miss is stale is never turned away, and a line whose miss has gone
  stale keeps no other line waiting, even if it was waiting itself.
* The ports do not show when woken rays ask again, so a bench learns that a fill was
  turned away from the miss of its line that follows it.
* A present line is evicted when another line with the same bits [7:0] is stored, by
  an INVALIDATE write and by a core reset. A stale fill, a fill that is turned away
  and a fill without a pending miss evict nothing.
* The unit sends a miss for a line only when a request found it not present, or again
  for a fill that was turned away. So between the stored fill of a line and a later
  miss transfer of it, one of the three evictions has happened.

Within a place, the bank is chosen by ``rtu_bank_select`` and the index in the bank
is bits [7:2]. The frozen design takes the bank from bits [1:0]. The late change will
take it from bits [1:0] XOR [3:2], which keeps the map one to one, since bank and index
give back bits [1:0]. Lines that share a place are the same under both functions, so
the rules above hold unchanged, and so does every other rule in this document. What
changes is which requests meet in a bank, and with it only timing. For example, the
line addresses 0x1000040, 0x1000044, 0x1000048 and 0x100004C (siblings four lines
apart) all fall in bank 0 before the change and in banks 0, 1, 2 and 3 after it.


Latencies
---------

Without contention the unit keeps these latencies. They are defined at points inside
the unit, so the testbench does not see them.

==============================================  =========  ============================
path                                            limit      as built
==============================================  =========  ============================
west pins to the ray record                     5          4 (slices 0 and 1), 5
                                                           (slices 2 and 3)
slice leaf register to the east pins            4          3, or 4 when the other slice
                                                           of the lane has one ready
cache request to the box tester, on a hit       7          6, or 7 when the answer
                                                           waits for an intake write
==============================================  =========  ============================

The testbench's latency run measures these pin-to-pin latencies on single rays in an
idle unit (L1 latency 30 cycles, triangle unit 5 cycles), sending each kind of ray to
every slice in turn, and checks that two passes agree. They include the traversal
itself, so they describe the design as built and are not limits. Each figure counts
the cycles from the input's transfer (for a fill, the edge that samples
``fill_valid`` high) to the edge at which the output's valid rises. The output's
transfer follows at the next edge with its ready high. A ray sent to slice 2 or 3
takes one cycle more from its transfer than one sent to slice 0 or 1.

=================================================  ===========================
from, to                                           cycles to the output's valid
                                                   (slices 0 and 1 / 2 and 3)
=================================================  ===========================
ray transfer to its ``miss_line`` transfer         12 / 13
ray transfer to its leaf request, on a hit         33 / 34
ray transfer to its completion, on a hit           34 / 35
fill to the leaf request it lets out               34
fill to the completion it lets finish              35
tmax update to the completion it lets finish       14
=================================================  ===========================


Registers
---------

The register block decodes all 16 address bits. Every other ``reg_addr`` reads 0 and
ignores writes, as do writes to read-only registers. All registers are 32 bits, are
cleared by ``rst_n`` and keep their value through ``reg_rst_n``.

=======  ============  ======  ==========  ==================================================
addr     name          access  reset       contents
=======  ============  ======  ==========  ==================================================
0x0000   ID            RO      0x52540001  identifies the unit
0x0004   CONTROL       WO      0           bit 0 INVALIDATE, writing 1 empties the node
                                           cache. Reads 0.
0x0008   ROOT          RW      0           byte address of the root node. Bits [5:0] read
                                           0 and ignore writes.
0x000C   STATUS        RW1C    0           bit 0 DEPTH_OVERFLOW, set when a ray's step at a
                                           node of level 18 (the root is level 0) that has
                                           interior hits takes effect. Writing 1 clears it.
0x0010   RAYS_DONE     RO      0           completion transfers, wraps
0x0014   NODE_VISITS   RO      0           box tests in all slices, wraps
0x0018   CACHE_MISSES  RO      0           misses sent toward the north port, wraps
=======  ============  ======  ==========  ==================================================

No register uses ``reg_wdata[5:1]``, and CONTROL and STATUS use bit 0 alone.

RAYS_DONE counts a completion at the edge after its transfer. CACHE_MISSES counts a
miss as it enters the north port's queue, which holds three, so while ``miss_ready``
holds misses back it can be up to three ahead of the miss transfers. Both are exact
once the ports have been idle for a few cycles. NODE_VISITS counts every box test.
A step whose leaf requests do not fit the slice's eight-entry leaf queue, or would
take the ray past 63 unanswered requests, holds them back until there is room, and
its ray gives up its short stack, so it later restarts from the root and visits
some nodes again. While no update lowers tmax, NODE_VISITS is at least the
reference traversal's count of visits, and equal to it while no step holds its
requests back, for example with at most two rays in flight and the leaf lanes open.
Updates that lower tmax can bring it below that count.

ROOT is read by a ray when it is accepted and again at every restart. It may
therefore be written only while no ray is in flight, and a ray accepted after the
write's ``reg_ack`` starts at the new root.


Resets
------

=================  =====================  ==================================================
reset              minimum length         effect
=================  =====================  ==================================================
``rst_n``          512 ``clk`` cycles     every ray in flight is dropped without a
                                          completion, the node cache, the miss entries and
                                          every register are cleared, and every queue and
                                          credit returns to its reset state
``reg_rst_n``      4 ``reg_clk`` cycles   the register port's front end is cleared, the
                                          core goes on working
=================  =====================  ==================================================

The core takes ``rst_n`` into a register first. With E the first edge that samples
``rst_n`` low and R the first that samples it high again:

* Valid/ready transfers at E and E+1 take place as at any other edge, and what they
  carry is lost with the rest of the traffic in flight.
* After E+1, ``ray_in_ready``, ``leaf_valid``, ``tmax_ready``, ``done_valid`` and
  ``miss_valid`` are low.
* Fills at E and up to R-1 are dropped. Whatever fills came before or during the
  reset, the cache is empty after it, so the L1 must not answer a miss from before
  the reset after R (*Fairmont-RTU integration notes*, L1).
* ``ray_in_ready`` rises after R+1, so the first ray can transfer at R+2. A ray
  offered at R+1 waits. ``tmax_ready`` rises after R+3.

A register access that meets a core reset is completed once, as Collisions gives. A
request still waiting when the reset ends is performed then, and ``reg_ack`` rises for
it within 9 ``reg_clk`` edges of R, the first being the edge after R.

``reg_rst_n`` lowers ``reg_ack`` at the first ``reg_clk`` edge that samples it low,
and abandons a transfer in flight without ``reg_ack``. The core may or may not have
performed that access. If ``reg_req`` is still high when the reset ends, the access
is started again and performed, perhaps a second time, and acknowledged once.
``reg_ack`` then rises at most 6 ``reg_clk`` edges after the first edge that samples
``reg_rst_n`` high. Every register access is harmless to repeat. An access started
right after the reset is sampled at the next edge and keeps the 6-edge bound of
Transfers, counted from that edge.

Both resets together leave the unit idle and the port ready for a new access once
both have ended.


Collisions
----------

Where two requests meet on one address or resource, the outcome is as follows. Rows
that say "timing only" change no value and no count at the ports, and a scoreboard
must not depend on the order that they leave free.

Node cache
~~~~~~~~~~

=====================================================  ====================================================
case                                                   outcome
=====================================================  ====================================================
two rays, in one slice or two, ask for one line        One miss transfer while it is outstanding. Its
                                                       fill lets both rays go on with the same data.
request meets the fill of its line                     A request that read the tag before the fill wrote
                                                       it is answered retry inside the unit and hits on
                                                       its next try, unless the line has been evicted
                                                       again. The request adds no miss for the line.
request meets the fill of another line of its place    A lookup before the fill's write hits the old
                                                       line, one after it misses. Either way the ray
                                                       reads a line that the L1 returned.
request meets an INVALIDATE                            See the INVALIDATE rows below.
two requests for one bank in one cycle                 One waits a cycle per lost grant. Timing only.
fill meets a request in its bank                       The request waits for the cycle after the fill's
                                                       write. Timing only.
new bank function of the late change                   Other requests meet in a bank. Timing only (see
                                                       The node cache at the ports).
every miss entry busy, or the bank's reserve taken     The request is retried inside the unit until an
                                                       entry is free. Timing only.
fill of another line into a held place                 Turned away, and its miss is sent again (see The
                                                       node cache at the ports).
fill while other lines of its place wait               Turned away and its miss sent again, unless its
                                                       line was turned away before theirs and the place
                                                       is not held (see The node cache at the ports).
fill for a line without a pending miss                 Dropped. The bank is held for one cycle.
fill during ``rst_n``                                  Dropped.
=====================================================  ====================================================

East: updates and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ====================================================
case                                                   outcome
=====================================================  ====================================================
two updates for one ray at one edge, on both lanes     Both are applied, and tmax becomes the smaller.
update meets a pending tmax write for its ray          Queued behind it. Both are applied in the order
                                                       of acceptance.
update meets the ray's next node visit                 The visit's leaf requests carry the tmax before or
                                                       after the update, as ``leaf_tmax`` rules allow.
update for a ray whose traversal has ended             Applied. The completion leaves only after the
                                                       last update has been applied.
update matching no ray in flight                       Accepted and dropped.
update for a ray whose completion has been taken       Cannot happen while the dispatcher and triangle
                                                       unit keep the rules of *Fairmont-RTU integration
                                                       notes*. Otherwise it is dropped, or applied to the
                                                       new ray that holds the ID.
completion meets a new ray with its ID                 The ID may be offered at the edge after the
                                                       completion transfer.
=====================================================  ====================================================

Credits at zero
~~~~~~~~~~~~~~~

Every queue inside the unit is guarded by credits or a room flag, so a port that is
held off only stops the traffic behind it. Nothing is lost or repeated at the pins.

=====================================================  ====================================================
case                                                   outcome
=====================================================  ====================================================
``leaf_ready`` low on a lane                           The lane's slices fill their leaf queues. A ray
                                                       whose step has leaf hits then waits with its
                                                       requests until its slice's queue has room, while
                                                       rays whose steps have no leaf hits go on.
``done_ready`` low                                     Up to nine completions wait on their way to the
                                                       pins, their slots already free. Further completed
                                                       rays keep their slots, and ``ray_in_ready`` falls
                                                       once every slot is busy.
``miss_ready`` low                                     Three misses wait at the north port and the rest
                                                       in the miss entries. Rays that need an entry are
                                                       retried. Rays that hit go on.
update queue of a slice near full                      ``tmax_ready`` falls for both lanes. The slice
                                                       takes spare cycles of its ray-record port to drain
                                                       it.
every slot busy                                        ``ray_in_ready`` low.
=====================================================  ====================================================

Registers and resets
~~~~~~~~~~~~~~~~~~~~

=====================================================  ====================================================
case                                                   outcome
=====================================================  ====================================================
register access meets ``rst_n``                        Acknowledged once. It is performed before the
                                                       reset, or after it, or both. A write whose
                                                       ``reg_ack`` rose before E is cleared by the reset.
                                                       A write whose ``reg_ack`` rose more than 6
                                                       ``reg_clk`` cycles after E holds. In between,
                                                       either can happen. A read returns the value
                                                       before or after the reset.
register access during ``rst_n``                       Waits, and is performed and acknowledged after R.
register access meets ``reg_rst_n``                    Abandoned without ``reg_ack``, performed or not,
                                                       and started again if ``reg_req`` is still high.
INVALIDATE write against rays in flight                Each node that such a ray reads after the write
                                                       began may come from before or after it, so one
                                                       ray can mix both. A ray accepted after the
                                                       write's ``reg_ack`` reads only lines whose miss
                                                       was sent after the invalidate. If the node memory
                                                       changed before the write began, it sees only the
                                                       new nodes.
INVALIDATE write against a pending miss                The miss turns stale. Its fill still lets its
                                                       rays go on but stores nothing, and they miss
                                                       again.
INVALIDATE and a fill's write at one edge              The line is written but not present.
ROOT write against rays in flight                      Not allowed. A ray that restarts after it goes to
                                                       the new root.
DEPTH_OVERFLOW clear meets a new depth error           The bit stays set.
counter read meets its event                           The value of the cycle of the read, see Registers.
=====================================================  ====================================================

An INVALIDATE takes effect at one ``clk`` edge between the rise of ``reg_req`` and the
rise of ``reg_ack`` of its write, and a miss is pending before its transfer (see
Misses and fills). A bench that tracks present lines should therefore forget every
line when the INVALIDATE write starts, and count no fill as stored whose miss was
transferred before the write's ``reg_ack``. Misses leave the entries round robin, so
stale misses can come among fresh ones after ``reg_ack``, but all of them are among
the first 11 miss transfers after it: the three in the north port's queue and one
turn over the eight entries.
