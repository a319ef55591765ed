Fairmont-RTU design review
==========================

The plan was read by reviewers who had no part in it and had only the requirements
and the plan. They worked concrete cases through it and reported faults that they
could show. Findings R1 to R12 come from the first review, and S1 to S6 from a
second review of the same plan. The fixes are in *Fairmont-RTU design
specification*, and the rules for the surrounding chip in *Fairmont-RTU integration
notes*.

Rows C1 to C8 are changes to the reviewed architecture made while the RTL was
built, each with the case or reason that led to it. They have not been through
another review, and are checked only by the runs named in their row.

===  ============================================  ========  ================================================  ========================================
id   failing case, or reason                       severity  fix or change, or reason for none                 covered by
===  ============================================  ========  ================================================  ========================================
R1   A slice at one visit per cycle reads its      high      Intake writes win. A colliding hit answer waits   intake_burst (run, pass). workload (run,
     ray-record SRAM for every answer, so an                 in a one-entry buffer, and the slice skips an     96.4% of peak). Budget from the
     intake write finds the port taken and a tmax            issue per intake. Updates use the cycles left     reference model's figure run.
     read-modify-write never gets its two cycles.            over, with skipped issues while they wait. The
     At L = 1/3 and 60% of updates hitting, the              port needs x(1 + 2Lh + 1/V), 1.281 cycles per
     port allows 70% of peak.                                visit on the workload scene. With two lanes a
                                                             slice visits at most 0.5 nodes per cycle, so the
                                                             port is busy for at most 0.64 of its cycles.

R2   With BOX_LANES = 2, two requests from one     medium    The allocator grants a slice at most once every   BOX_LANES = 2 is the built value, so
     slice granted in consecutive cycles give two            ceil(4/BOX_LANES) cycles, from the one package    every testbench run covers the spacing
     answers while the box tester still needs the            parameter.                                        (all twelve pass). No run forces bank
     first.                                                                                                    conflicts to test it under contention
                                                                                                               (planned, not run).

R3   With only buffers between inputs and flops,   medium    An inbound ready drives the load enable of its    random_ready (run, pass).
     leaf_ready, done_ready and miss_ready cannot            own output register (one mux level). Partition
     steer their output registers in time, so a              crossings use credits.
     transfer is repeated or the port runs at
     half rate.

R4   Ray 37 completes while an update for it is    high      One update per leaf request, a leaf count per     id_reuse (run, pass).
     still due, its ID is reused, and the old                slot, tmax = min(old, new), completion only at a
     update lowers the new ray's tmax. A write-              count of zero, and a hit's leaf released only
     back can also land in a slot freed and                  when its write is done.
     refilled after its read.

R5   A request reads the old tag in the fill's     high      Answers and wakes carry a generation bit, and a   Protocol models (run, pass, the faults
     cycle and joins the closing entry. Its park             slot whose park answer names a woken generation   without the generation bit and without
     answer arrives after the wake, and the ray              asks again. The cache also answers retry to a     the retry are caught). misses_invalidate
     waits forever.                                          request whose entry is closing (C5), so a park    (run, pass).
                                                             answer leaves before its wake.

R6   With leaf_ready low for 1,000 cycles, about   high      A step that cannot place all its leaf requests    backpressure (run, pass).
     14 answers still arrive after issue stops               is dropped and its node requested again.
     and each can make four leaf requests, beyond
     any leaf queue.

R7   rst_n just after the core acknowledged a      high      The core's reset state is synchronized into       reset_core and reset_reg (run, pass).
     write cuts the acknowledge to a pulse that              reg_clk. The front end withdraws its request      reset_both, with a core reset in each
     the reg_clk synchronizer can miss, and the              during a core reset and raises it again after,    cycle of a register write, odd cycles
     held write is then performed again or never.            and acknowledges only for the core (see S5).      under one seed and even under the other
                                                             After its reset the core ignores a request        (run, pass).
                                                             already high until it falls.

R8   A miss is sent, the cache is invalidated or   high      An invalidate marks pending entries stale, and a  Protocol models (run, pass, four faults
     the core reset, and the stale fill sets a               stale fill writes nothing. A core reset clears    of this kind are caught).
     valid bit, so later rays read old nodes.                every entry and outlasts every old fill (see      misses_invalidate and reset_core (run,
                                                             S3).                                              pass).

R9   Strips and channels add up to 254 um of       medium    The outline is derived in the specification.      The floorplan run and the project's
     height against an outline of 250.                       Redone from the two-lane synthesis, it is         floorplan check (run on the slice and
                                                             571.776 x 357.504 um.                             cache floorplans).

R10  Above the partitions the top has only M7,     medium    The ray bus runs in a 16 um north strip and the   Global-route congestion of the top in
     which runs north to south, and the south                south strip is 24 um. The specification derives   the first placement run (planned, not
     strip would carry 489 nets on 546 derated               the strips' track use: 46% and 36% of the raw M4  run).
     tracks.                                                 and M6 tracks, so the top's global-route
                                                             adjustment on those layers must be 0.33 or less.

R11  The two leaf lanes were not derived. At one   high      At the two-lane peak the lanes must carry 2L per  L from the reference model's figure run.
     leaf per visit they cap the unit at half of             cycle, so they hold up to L = 1. The workload     workload (run, 96.4% of peak).
     peak.                                                   scene gives L = 0.138.

R12  The late change puts an XOR2 of 58 to 86 ps   medium    The bank is computed before the first cache       Placed timing of the bank paths in every
     on the bank bits, where the plan kept 50 ps.            register and stored there (see S6). The path      flow run, and the ECO run (planned, not
                                                             from the request and fill pins through bank       run).
                                                             selection may take 475 to 490 ps, which keeps
                                                             120 ps of margin. XOR2 spares sit beside
                                                             rtu_bank_select.

S1   Two intakes into one slice in cycles t and    high      An answer that cannot read the port is dropped,   intake_burst with back-to-back intakes
     t+1 under a full answer stream: the first               and its slot requests the same node again. Miss   under a full answer stream (run, pass).
     answer takes the buffer, the second finds it            and retry answers never use the buffer. As        The protocol models cover dropped
     full, and the cache cannot hold answers                 built, the waiting answer is the one dropped      answers (run, pass).
     back, so an answer and its ray are lost.                (C3).

S2   An axis-parallel ray has an infinite inverse  high      An axis whose inverse direction is infinite,      Reference model unit tests, among them
     direction, and the factored slab terms give             NaN, zero or subnormal, or whose terms are not    the axis-parallel case (run, 12 pass).
     inf times 0 = NaN, so a box that is hit is              finite, puts no bound on any child. No NaN can    Box tester unit test, 100,000 vectors
     skipped, in the model and the RTL alike.                arise. Such rays visit many more nodes (V =       per lane count (run, bit-exact).
                                                             99.75 on the parallel scene).                     deep_parallel (run, pass).

S3   A fill dropped during a core reset leaves     high      A core reset clears every miss entry, and its     Protocol models (run, the short-reset
     its entry pending, and later rays park on it            minimum length (512 cycles) covers the L1's       fault is caught in both). reset_core
     forever. If the reset clears the entries                longest fill latency (400 cycles, an integration  with misses outstanding across the reset
     instead, an old fill matches a new miss and             requirement).                                     (run, pass). Its L1 answers in 20 to 200
     installs a line from before the reset.                                                                    cycles, so the 400-cycle bound is not
                                                                                                               reached.

S4   After a core reset an update from before it   high      Updates matching no ray are accepted and          reset_core (run, pass). The testbench's
     is accepted for a new ray with the same ID,             dropped. After a core reset the triangle unit     triangle unit is reset with the core,
     lowers its tmax and completes it early.                 returns or discards its old requests before ray   and a stray update for no ray is sent
                                                             IDs are reused, as the integration notes          after each reset. An old update for a
                                                             require.                                          reused ID is not targeted. The ID rule
                                                                                                               itself is the integrator's.

S5   The front end completes a transfer that       high      The front end never acknowledges for the core.    reset_core with accesses during and
     overlaps a core reset by itself and sees the            It withdraws its request while it sees the core   right after the reset, and reset_both
     reset two reg_clk cycles late, so a write               in reset and raises it again afterwards. As       with a core reset in each cycle of a
     just after or during the reset is                       built, a write that overlaps the reset is         write (run, pass).
     acknowledged and lost.                                  performed either before it, and cleared, or
                                                             after it, and is acknowledged once.

S6   With the queue bypassed, an uncontended hit   medium    The bank is computed between the request pins     Placed timing of the pin-to-first-
     goes from the cache's input register through            and the first cache register and stored there,    register path with its 120 ps margin,
     bank selection to the allocator and SRAM                for the queue and the bypass alike.               and the ECO run (planned, not run). The
     address in one cycle, so the late XOR lands                                                               RTL computes the bank there.
     on the critical path.

C1   With four lanes the slice synthesized to      high      BOX_LANES = 2, within the accepted 2 to 4. Peak   workload (run, 96.4% of peak, counted
     about 107,000 cells against the 24,000                  is two node visits per cycle, and the 75% target  with NODE_VISITS, so repeated steps are
     planned, and a four-lane copy of the RTL                applies to it.                                    included and not separated). Every
     sustained 70.1% of its peak in the workload                                                               testbench run is at two lanes.
     run, below 75%, because the ray-record port
     needs 1.281 cycles per visit.

C2   Carrying the stack and trail rows (192 bits)  low       The slot's fields, stack rows and trail row are   Every testbench run (pass). workload
     with the slot through the 16-stage box                  read when the box-test result comes out. A visit  (run, 96.4% of peak). deep_parallel for
     tester costs a wide pipeline in every slice.            takes one cycle more, and the visit loop is 26    restarts (run, pass).
                                                             cycles.

C3   An answer kept in the response buffer for     medium    A waiting answer gets exactly one more edge. If   intake_burst (run, pass). The hit
     more than one extra edge reaches the box                the port is still taken it is dropped, its slot   latency itself is read from the RTL, not
     tester after edge 7, beyond the hit latency             requests again, and the newer answer takes the    measured.
     limit.                                                  buffer.

C4   The miss table is matched at the compare and  high      The decision is made a cycle after the compare,   Pipeline model (run, pass, the fault
     written a cycle later, so a request compared            and a request one cycle behind an allocation for  without it is caught). misses_invalidate
     one cycle behind an allocation for its line             its line joins that entry.                        (run, pass).
     takes a second entry for that line.

C5   A request matches an entry that its fill      high      Such a request is answered retry and asks again,  Pipeline model (run, pass, the fault
     frees at or since the compare, joins it, and            so a park answer leaves at least one cycle        without it is caught). misses_invalidate
     parks on the entry's next generation with no            before its wake.                                  (run, pass).
     miss outstanding.

C6   Matched in the write cycle, the eight line    medium    The fill's match is taken at the cache's fill     Pipeline model, which asserts that the
     compares of a fill sit in front of the SRAM             pins and registered with the fill. The stale bit  early match equals a match at the write
     and valid writes in one cycle.                          is still read in the write cycle.                 (run, pass, the short-reset fault is
                                                                                                               caught by it). misses_invalidate and
                                                                                                               reset_core (run, pass).

C7   Misses to one bank can take all eight         low       One free entry is kept in reserve for each bank.  misses_invalidate (run, pass). The
     entries, and every miss to another bank is              Near full occupancy a miss can be retried while   protocol models have one bank and at
     then retried until one frees.                           a reserve is idle for another bank.               most two entries, so they do not cover
                                                                                                               it.

C8   rst_n drove the reset flops directly with     medium    rst_n goes into a register for each partition     Placement of the top with the registered
     no register of its own. It arrived at the               and strip, all at one edge, which drive them.     reset (runs/placement.rst); the
     partition pins after 400 ps outside the unit            The core enters and leaves reset one edge         testbench's reset_core, reset_reg and
     and the top's wiring, while the partition               later, and the interface states it. The placed    reset_both runs check the ports from the
     constraints assume 350 ps there.                        top missed timing by 222 ps on these paths.       second edge of the reset.

===  ============================================  ========  ================================================  ========================================

A run marked pass is one of the testbench's twelve runs in Verilator at
``BOX_LANES`` = 2 (seed 1, and again with other seeds), or a run of
``make model``. Runs marked planned have no recorded result yet. The reference
model's figures and unit tests, and the box tester's unit test, come from their
own runs.
