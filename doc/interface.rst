Fairmont-RTU interface
======================

This document gives what is seen at the ports and registers of ``rtu_top``, fully
enough to build a testbench from. The design behind it is described in
*Fairmont-RTU design specification*. All ports are on ``clk`` except the register
port, which is on ``reg_clk``.


Ports
-----

Every output comes straight from a flop and every input goes straight into one,
through buffers only. The exception is an inbound ready, which drives the load
enable of its own output register. ``rst_n`` too goes into registers first, one for
each partition and strip, and these drive the synchronous reset of the control flops.

West: ray intake
~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``ray_in_valid``   in   1      a ray is offered
``ray_in_ready``   out  1      a slot is reserved for the next transfer
``ray_in_id``      in   10     ray ID
``ray_in_data``    in   256    origin, inverse direction, tmin, tmax (IEEE single,
                               origin x in [31:0], tmax in [255:224])
=================  ===  =====  ==================================================

East: leaf requests, tmax updates and completions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  ======  ===============================================
port                dir  width   meaning
==================  ===  ======  ===============================================
``leaf_valid``      out  2       one bit per lane
``leaf_ready``      in   2
``leaf_ray_id``     out  2 x 10  lane i at [10i +: 10]
``leaf_addr``       out  2 x 32  leaf address from the node, unchanged
``leaf_tmax``       out  2 x 32  the ray's tmax at the visit
``tmax_valid``      in   2       one update per lane
``tmax_ready``      out  2
``tmax_ray_id``     in   2 x 10
``tmax_hit``        in   2       the value is a new, nearer hit
``tmax_value``      in   2 x 32  hit distance, IEEE single
``done_valid``      out  1       a ray has completed
``done_ready``      in   1
``done_ray_id``     out  10
==================  ===  ======  ===============================================

Lane 0 carries the leaf requests of slices 0 and 1, lane 1 those of slices 2 and 3.

North: misses and fills
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``miss_valid``     out  1      a line is requested
``miss_ready``     in   1
``miss_line``      out  26     line address (byte address [31:6])
``fill_valid``     in   1      a line arrives, one per cycle at most
``fill_line``      in   26
``fill_data``      in   512    the line, byte 0 in [7:0]
=================  ===  =====  ==================================================

South: register port, clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==================================================
port               dir  width  meaning
=================  ===  =====  ==================================================
``reg_req``        in   1      four-phase request (``reg_clk``)
``reg_write``      in   1      1 write, 0 read
``reg_addr``       in   16     byte address
``reg_wdata``      in   32
``reg_ack``        out  1      four-phase acknowledge (``reg_clk``)
``reg_rdata``      out  32     read data while ``reg_ack`` is high, otherwise
                               undefined (it has no reset)
``clk``            in   1      core clock, 1.0 ns
``rst_n``          in   1      core reset, synchronous to ``clk``, active low
``reg_clk``        in   1      register port clock, 5.0 ns, asynchronous
``reg_rst_n``      in   1      register port reset, synchronous to ``reg_clk``
``scan_en``        in   1      scan shift enable
``scan_in``        in   22     chain inputs
``scan_out``       out  22     chain outputs
=================  ===  =====  ==================================================


Transfers
---------

A valid/ready port moves one transfer on each ``clk`` edge at which valid and ready
are both high. Once valid is high, the sender keeps it high with unchanged data
until the transfer. This holds for the unit's outputs and is required of its
inputs. Ready may rise and fall at any time and may wait for valid. Each transfer
happens exactly once, whatever the pattern of ready.

``ray_in_ready`` is decided a cycle ahead without looking at ``ray_in_valid``, so a
ray is taken only when a slot is waiting for it, and it is low while every slot is
busy. ``fill_valid`` has no ready: every cycle with ``fill_valid`` high is one fill,
and the unit always takes it.

The register port is four-phase. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable and holds them until ``reg_ack`` rises. For a
read, ``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers
``reg_req``, the unit lowers ``reg_ack``, and the host may start the next access
once it has seen ``reg_ack`` low. Every ``reg_ack`` stands for an access that the
core has performed.


Ordering and counts
-------------------

* Every accepted ray produces exactly one completion, unless a core reset comes
  first. Completions leave in any order.
* A ray's completion leaves only after the unit has accepted the tmax update of
  every leaf request that the ray sent.
* Every leaf request is answered by exactly one tmax update on the same lane, in
  any order and after any delay. ``tmax_hit`` set means that ``tmax_value`` is a
  hit nearer than ``leaf_tmax``.
* A ray's tmax only falls. Its later leaf requests carry the tmax in force at their
  visit, which may not yet include updates still in flight.
* The set of leaves requested for a ray lies within the leaves that the reference
  traversal requests when tmax is never lowered, and includes every leaf whose box
  the ray enters at or before its closest hit.
* At most one miss is outstanding per line, and at most eight in all. Every miss
  must be answered by exactly one fill for the same line, in any order. A fill for a
  line with no outstanding miss is dropped.


Latencies
---------

Without contention the unit keeps these fixed latencies. They are defined inside
the unit (ray-record write, slice leaf register, box tester input), so the
testbench does not see them.

==============================================  =========  ============================
path                                            limit      as built
==============================================  =========  ============================
west pins to the ray record                     5          4
slice leaf register to the east pins            4          3
cache request to the box tester, on a hit       7          6, or 7 when the answer
                                                           waits for an intake write
==============================================  =========  ============================

The testbench's latency run measures these pin-to-pin latencies in an idle unit
and checks that two passes agree. They include the traversal itself, so they
describe the design as built and are not limits.

=================================================  ======
from, to                                           cycles
=================================================  ======
ray transfer to its ``miss_line`` transfer         12
fill to the completion it lets finish              35
ray transfer to its completion, on a hit           34
fill to the leaf request it lets out               34
tmax update to the completion it lets finish       14
ray transfer to its leaf request, on a hit         33
=================================================  ======

At the register port, ``reg_ack`` rises at most 6 ``reg_clk`` edges after the edge
that samples ``reg_req`` high, when the core is out of reset and the previous
access has ended. It falls one edge after the edge that samples ``reg_req`` low. The
effect of a write is in place in the core before ``reg_ack`` rises.


Registers
---------

Only the addresses below are decoded. Every other ``reg_addr`` reads 0 and ignores
writes. All registers are 32 bits, are reset by ``rst_n``, and keep their value
through ``reg_rst_n``.

=======  ================  ======  ==========  ==============================================
addr     name              access  reset       contents
=======  ================  ======  ==========  ==============================================
0x0000   ID                RO      0x52540001  identifies the unit
0x0004   CONTROL           WO      0           bit 0 INVALIDATE: writing 1 invalidates the node
                                               cache. Reads 0.
0x0008   ROOT              RW      0           byte address of the root node. Bits [5:0]
                                               read 0 and ignore writes.
0x000C   STATUS            RW1C    0           bit 0 DEPTH_OVERFLOW, set when a ray reaches a
                                               node at level 18 that has interior hits.
                                               Writing 1 to bit 0 clears it.
0x0010   RAYS_DONE         RO      0           completions taken at the east port, wraps
0x0014   NODE_VISITS       RO      0           box-test results of all slices, wraps. A
                                               step that is dropped and repeated counts
                                               each time.
0x0018   CACHE_MISSES      RO      0           lines requested north, wraps
=======  ================  ======  ==========  ==============================================

A read returns the register's value at the cycle in which the core performs it. The
counters follow their events by two cycles, so a count is exact once the unit has
been idle for two cycles. A depth error in the same cycle as a clear of
DEPTH_OVERFLOW leaves the bit set. No register uses ``reg_wdata[5:1]``.

ROOT must be written only while no ray is in flight, because a ray restarts at the
root that it reads at the restart. A ray accepted after ``reg_ack`` of the ROOT
write uses the new root.

After ``reg_ack`` of an INVALIDATE write, every ray accepted afterwards sees only
nodes fetched after the invalidate. A ray already in flight may see nodes from
before it, and the order between its requests and the invalidate is free.


Resets
------

=================  =====================  =====================================================
reset              minimum length         ports while asserted
=================  =====================  =====================================================
``rst_n``          512 ``clk`` cycles     ``ray_in_ready``, ``leaf_valid``, ``tmax_ready``,
                                          ``done_valid`` and ``miss_valid`` low, fills ignored,
                                          register accesses wait or are withdrawn
``reg_rst_n``      4 ``reg_clk`` cycles   ``reg_ack`` low, the core's ports keep working
=================  =====================  =====================================================

The core samples ``rst_n`` into a register first, so it enters reset at the second
rising edge that samples ``rst_n`` low and leaves reset one edge after ``rst_n`` is
sampled high. The ports in the table are quiet from that second edge until one edge
after the reset ends. A transfer in the first cycle of ``rst_n`` is accepted as in any
other cycle and is then lost with the rest of the traffic in flight.

``rst_n`` alone drops every ray in flight without a completion, empties the node
cache, clears every register and waits for fills that it ignores. After it ends, the
unit is idle. A ray offered in the first cycle after it waits for ``ray_in_ready``.
A register access that overlaps it ends as Collisions gives. One still pending at
its end is performed then, and ``reg_ack`` rises for it within 9 ``reg_clk`` edges
of the end of the reset.

``reg_rst_n`` alone abandons a register transfer in flight without ``reg_ack``. If
``reg_req`` is still high when it ends, the access is started again and is
performed, perhaps a second time, and acknowledged once. Every register access is
harmless to repeat. An access started in the first cycle after the reset is sampled
at the next ``reg_clk`` edge.

Both together leave the unit idle and the port ready for a new access once both have
ended.


Collisions
----------

Where two requests meet on one address or resource, the outcome is as follows.

======================================================  ========================================================
case                                                    outcome
======================================================  ========================================================
two rays for one slice in consecutive cycles            Each gets its own slot and is written at its own fixed
                                                        edge. No answer is lost (see the next row).
intake write against a hit answer in the slice          The intake wins. The answer waits one cycle, or is
                                                        dropped when the buffer is taken, and then its node is
                                                        requested again. Only the ray's progress is delayed.
intake write against a miss or retry answer             No conflict. The answer is taken at once.
two rays asking for one node                            Each gets its own answer. On a miss one line is
                                                        requested north, and its fill wakes both.
two requests on one line in consecutive cycles          The second joins the first one's miss entry. One
                                                        ``miss_line`` transfer.
two requests for one bank in one cycle                  One is granted and the other waits a cycle.
request against the fill of its line                    A request that read the tag before the fill's write is
                                                        answered retry and hits on its next request. One that
                                                        reads it after the write hits.
request against a fill of another line in the same set  A request compared before the fill's write hits the old
                                                        line. One compared after it misses.
fill against a grant in its bank                        The grant waits for the cycle after the fill write.
invalidate against a pending miss                       The entry turns stale. Its fill wakes its rays but is
                                                        not stored, and they request the line again.
invalidate and fill write in one cycle                  The line is written but not valid.
fill for a line with no pending miss                    Dropped. Nothing changes.
fill during ``rst_n``                                   Dropped.
two tmax updates for one ray in one cycle               Both are applied, and tmax becomes the smaller value.
tmax update against a slot with a write pending         Queued behind it. Both are applied.
tmax update matching no busy ray                        Accepted and dropped.
tmax update against a freed slot                        Cannot happen while the dispatcher and triangle unit
                                                        keep the ID rules of *Fairmont-RTU integration notes*.
                                                        Otherwise it is applied to the ray that now holds the
                                                        ID, or dropped.
completion against a new ray with its ID                A ray with that ID may be offered in the cycle after the
                                                        completion transfer.
register access against ``rst_n``                       Acknowledged once. It is either performed before the
                                                        reset or withdrawn and performed after it. A write
                                                        whose ``reg_ack`` rose before ``rst_n`` was asserted
                                                        is cleared by the reset. A write for which ``rst_n``
                                                        was asserted more than 6 ``reg_clk`` cycles before
                                                        ``reg_ack`` rose holds. In between, either can happen.
INVALIDATE write against rays in flight                 Order free for the rays in flight, as above.
ROOT write against rays in flight                       Not allowed.
DEPTH_OVERFLOW clear against a new error                The bit stays set.
counter read against its event                          The value of the access cycle, two cycles behind the
                                                        events.
======================================================  ========================================================
