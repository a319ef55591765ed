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
another review, and are checked only by the runs named in their row. Row C9 is a
change of the node cache's floorplan after RTL freeze, reviewed once (below the
table). Row C10 is a fault of the slice's room count for tmax updates, found by
counting the edges of the room path after RTL freeze and decided by a formal
check. Row C11 adds registers on the crossings to and from slices 2 and 3 after
the top's global route of the closure pass, within the fixed latencies. Row C12
copies the node cache's answer selects after its routed sign-off run, and row
C13 gates the partitions' scan chains at the top after the top's global route.
Row C14 gives the node cache's miss event output a register of its own after
the cache's clock-tree stage, and row C15 mends a livelock of rays that share a
cache place, found by a testbench input with a fixed L1 latency. Row C16 keeps a
line whose fill was turned away from being passed by other lines of its place,
found by a testbench input in which new rays kept coming. Row C17 ends a hold
only on a reread that the slice has taken, found by a testbench input in which
intake bursts kept a slice's ray-record port busy. Row C18 stashes leaf requests
that do not fit instead of dropping the step, found by a testbench input in
which a leaf lane was held off after each fill of a line, and row C19 refills
the miss entries' bank reserves in turn, found by a testbench input in which
three banks kept missing. None of the ten has been reviewed again.

===  ============================================  ========  ================================================  ================================================
id   failing case, or reason                       severity  fix or change, or reason for none                 covered by
===  ============================================  ========  ================================================  ================================================
R1   A slice at one visit per cycle reads its      high      Intake writes win. A colliding hit answer waits   intake_burst, pass. workload, 96.4% of peak. The
     ray-record SRAM for every answer, so an                 in a one-entry buffer, and the slice skips an     port budget comes from the reference model's
     intake write finds the port taken and a tmax            issue per intake. Updates use the cycles left     figure run.
     read-modify-write never gets its two cycles.            over, with skipped issues while they wait. The
     At L = 1/3 and 60% of updates hitting, the              port needs x(1 + 2Lh + 1/V), 1.281 cycles per
     port allows 70% of peak.                                visit on the workload scene. With two lanes a
                                                             slice visits at most 0.5 nodes per cycle, so the
                                                             port is busy for at most 0.64 of its cycles.

R2   With BOX_LANES = 2, two requests from one     medium    The allocator grants a slice at most once every   BOX_LANES = 2 is the built value, so every
     slice granted in consecutive cycles give two            ceil(4/BOX_LANES) cycles, from the one package    testbench run has the spacing. bank_conflicts
     answers while the box tester still needs the            parameter.                                        puts every slot of all four slices on lines of
     first.                                                                                                    one bank and then of two (pass on the RTL, in
                                                                                                               the cache's coverage and mutants checks and on
                                                                                                               its synthesized netlist): each request answered
                                                                                                               once with the right node, no slice paused for
                                                                                                               more than 49 cycles. Allocator copies that never
                                                                                                               rotate the priority or grant twice in one bank
                                                                                                               fail it. A copy without the spacing passes it at
                                                                                                               a lower visit rate, because the slice drops and
                                                                                                               asks again (C3), and fails intake_burst.

R3   With only buffers between inputs and flops,   medium    An inbound ready drives the load enable of its    random_ready, pass.
     leaf_ready, done_ready and miss_ready cannot            own output register (one mux level). Partition
     steer their output registers in time, so a              crossings use credits.
     transfer is repeated or the port runs at
     half rate.

R4   Ray 37 completes while an update for it is    high      One update per leaf request, a leaf count per     id_reuse, pass.
     still due, its ID is reused, and the old                slot, tmax = min(old, new), completion only at a
     update lowers the new ray's tmax. A                     count of zero, and a hit's leaf released only
     write-back can also land in a slot freed and            when its write is done.
     refilled after its read.

R5   A request reads the old tag in the fill's     high      Answers and wakes carry a generation bit, and a   make model, pass, and the faults without the
     cycle and joins the closing entry. Its park             slot whose park answer names a woken generation   generation bit, joining a closing entry and a
     answer arrives after the wake, and the ray              asks again. The cache also answers retry to a     buffered park answer are caught.
     waits forever.                                          request whose entry is closing (C5), so a park    misses_invalidate, pass.
                                                             answer leaves before its wake.

R6   With leaf_ready low for 1,000 cycles, about   high      A step that cannot place all its leaf requests    backpressure, pass.
     14 answers still arrive after issue stops               is dropped and its node requested again.
     and each can make four leaf requests, beyond
     any leaf queue.

R7   rst_n just after the core acknowledged a      high      The core's reset state is synchronized into       reset_core and reset_reg, pass. reset_both with
     write cuts the acknowledge to a pulse that              reg_clk. The front end withdraws its request      a core reset in each cycle of a register write,
     the reg_clk synchronizer can miss, and the              during a core reset and raises it again after,    odd cycles under one seed and even under the
     held write is then performed again or never.            and acknowledges only for the core (see S5).      other, pass.
                                                             After its reset the core ignores a request
                                                             already high until it falls.

R8   A miss is sent, the cache is invalidated or   high      An invalidate marks pending entries stale, and a  make model, pass, and the message model's
     the core reset, and the stale fill sets a               stale fill writes nothing. A core reset clears    invalidate, stale-fill and short-reset faults
     valid bit, so later rays read old nodes.                every entry and outlasts every old fill (see      and the pipeline model's stale-bit,
                                                             S3).                                              fill-beats-invalidate and short-reset faults are
                                                                                                               caught. misses_invalidate and reset_core, pass.

R9   Strips and channels add up to 254 um of       medium    The outline is derived in the specification.      make check-targets on the routed build of the
     height against an outline of 250.                       Redone from the two-lane synthesis and with the   third pass: 11 target checks pass (outline
                                                             strips that R10's global route called for, it is  594.432 x 371.520 um at 1.6000, channels 11.880
                                                             594.432 x 371.52 um.                              to 12.000 um), and the check fails on a widened
                                                                                                               channel as it must. The floorplan check passes
                                                                                                               on the slice, the cache and the top.

R10  Above the partitions the top has only M7,     medium    The strips were sized from the counts of the      The global route of the top's placement 12, in
     which runs north to south, and the south                top's first global route for 70% of their         the first outline, read the strips at up to 101%
     strip would carry 489 nets on 546 derated               tracks: north 19.008 um with the ray bus and      (south, M4) and 116% (west, M3) of their
     tracks.                                                 south 35.04 um, and the west and east strips      adjusted tracks, which sized the strips
                                                             take what is left of the 1.6 ratio. The           (Partition placement, Global route of the
                                                             specification derives their track use (39% and    strips). After the resize the global routes of
                                                             24% of the raw M4 and M6 tracks), so the top's    the top's runs D and E end with no overflow
                                                             global-route adjustment on those layers must be   (second and third pass records), and run E's
                                                             0.43 or less.                                     detailed route leaves 296 markers, most of them
                                                                                                               in the leaf lanes of the south-east corner.
                                                                                                               Strip use after the resize has not been counted.

R11  The two leaf lanes were not derived. At one   high      At the two-lane peak the lanes must carry 2L per  L from the reference model's figure run.
     leaf per visit they cap the unit at half of             cycle, so they hold up to L = 1. The workload     workload, 96.4% of peak. bank_conflicts runs the
     peak.                                                   scene gives L = 0.138.                            lanes at L = 1 and 1.86 visits per cycle, pass.

R12  The late change puts an XOR2 of 58 to 86 ps   medium    The bank is computed before the first cache       The flow's placement report reads the bank paths
     on the bank bits, where the plan kept 50 ps.            register and stored there (see S6). The path      against a flow-only bound 120 ps short of the
                                                             from the request and fill pins through bank       period: 147.8 ps worst (request line 1) and
                                                             selection may take 475 to 490 ps, which keeps     256.3 ps (fill) in the cache placement of
                                                             120 ps of margin. XOR2 spares sit beside          routing run 1, and 150.2 ps in placement C. The
                                                             rtu_bank_select.                                  ECO prepared on the third-pass cache ran to its
                                                                                                               global route (Late change to bank selection,
                                                                                                               prepared as an ECO of the node cache). Its
                                                                                                               estimate on placement parasitics reads the bank
                                                                                                               paths at down to -146.6 ps after it, against
                                                                                                               68.4 ps and more before, because that margin
                                                                                                               covered line[1:0] only. Its detailed route and
                                                                                                               sign-off have not been run. The bench's twelve
                                                                                                               runs and bank_conflicts pass on the patched RTL.

S1   Two intakes into one slice in cycles t and    high      An answer that cannot read the port is dropped,   intake_burst with back-to-back intakes under a
     t+1 under a full answer stream: the first               and its slot requests the same node again. Miss   full answer stream, pass. make model covers
     answer takes the buffer, the second finds it            and retry answers never use the buffer. As        dropped answers, pass.
     full, and the cache cannot hold answers                 built, the waiting answer is the one dropped
     back, so an answer and its ray are lost.                (C3).

S2   An axis-parallel ray has an infinite inverse  high      An axis whose inverse direction is infinite,      The model's unit tests, among them the
     direction, and the factored slab terms give             NaN, zero or subnormal, or whose terms are not    axis-parallel case, 12 pass. deep_parallel,
     inf times 0 = NaN, so a box that is hit is              finite, puts no bound on any child. No NaN can    pass. The box tester's unit test that the
     skipped, in the model and the RTL alike.                arise. Such rays visit many more nodes (V =       specification lists (100,000 vectors per lane
                                                             99.75 on the parallel scene).                     count) has no file or record in the repository,
                                                                                                               so it is not counted.

S3   A fill dropped during a core reset leaves     high      A core reset clears every miss entry, and its     make model, the short-reset fault is caught in
     its entry pending, and later rays park on it            minimum length (512 cycles) covers the L1's       both models. reset_core with misses outstanding
     forever. If the reset clears the entries                longest fill latency (400 cycles, an integration  across the reset, pass. Its L1 answers in 20 to
     instead, an old fill matches a new miss and             requirement).                                     200 cycles, so the 400-cycle bound is not
     installs a line from before the reset.                                                                    reached.

S4   After a core reset an update from before it   high      Updates matching no ray are accepted and          reset_core, pass. The testbench's triangle unit
     is accepted for a new ray with the same ID,             dropped. After a core reset the triangle unit     is reset with the core, and a stray update for
     lowers its tmax and completes it early.                 returns or discards its old requests before ray   no ray is sent after each reset. An old update
                                                             IDs are reused, as the integration notes          for a reused ID is not targeted. The ID rule
                                                             require.                                          itself is the integrator's.

S5   The front end completes a transfer that       high      The front end never acknowledges for the core.    reset_core with accesses during and right after
     overlaps a core reset by itself and sees the            It withdraws its request while it sees the core   the reset, and reset_both with a core reset in
     reset two reg_clk cycles late, so a write               in reset and raises it again afterwards. As       each cycle of a write, pass.
     just after or during the reset is                       built, a write that overlaps the reset is
     acknowledged and lost.                                  performed either before it, and cleared, or
                                                             after it, and is acknowledged once.

S6   With the queue bypassed, an uncontended hit   medium    The bank is computed between the request pins     As R12: 147.8 ps on the request lines against
     goes from the cache's input register through            and the first cache register and stored there,    the flow-only bound in the cache placement of
     bank selection to the allocator and SRAM                for the queue and the bypass alike.               routing run 1, and down to -146.6 ps in the
     address in one cycle, so the late XOR lands                                                               estimate after the ECO's global route. The RTL
     on the critical path.                                                                                     computes the bank in rtu_bank_select, between
                                                                                                               the pins and the first register.

C1   With four lanes the slice synthesized to      high      BOX_LANES = 2, within the accepted 2 to 4. Peak   workload, 96.4% of peak, counted with
     about 107,000 cells against the 24,000                  is two node visits per cycle, and the 75% target  NODE_VISITS, so repeated steps are included and
     planned, and a four-lane copy of the RTL                applies to it.                                    not separated. The 70.1% is the workload run on
     sustained 70.1% of its peak in the workload                                                               a four-lane copy of the RTL (First synthesis and
     run, below 75%, because the ray-record port                                                               the lane count). Every other testbench run is at
     needs 1.281 cycles per visit.                                                                             two lanes.

C2   Carrying the stack and trail rows (192 bits)  low       The slot's fields, stack rows and trail row are   Every testbench run, pass. workload, 96.4% of
     with the slot through the 16-stage box                  read when the box-test result comes out. A visit  peak. deep_parallel for restarts, pass.
     tester costs a wide pipeline in every slice.            takes one cycle more, and the visit loop is 26
                                                             cycles.

C3   An answer kept in the response buffer for     medium    A waiting answer gets exactly one more edge. If   intake_burst, pass. The hit latency itself is
     more than one extra edge reaches the box                the port is still taken it is dropped, its slot   read from the RTL, not measured.
     tester after edge 7, beyond the hit latency             requests again, and the newer answer takes the
     limit.                                                  buffer.

C4   The miss table is matched at the compare and  high      The decision is made a cycle after the compare,   make model, pass, and the pipeline model's fault
     written a cycle later, so a request compared            and a request one cycle behind an allocation for  without the follow bypass is caught.
     one cycle behind an allocation for its line             its line joins that entry.                        misses_invalidate, pass.
     takes a second entry for that line.

C5   A request matches an entry that its fill      high      Such a request is answered retry and asks again,  make model, pass, and the pipeline model's fault
     frees at or since the compare, joins it, and            so a park answer leaves at least one cycle        that joins a closing entry is caught.
     parks on the entry's next generation with no            before its wake.                                  misses_invalidate, pass.
     miss outstanding.

C6   Matched in the write cycle, the eight line    medium    The fill's match is taken at the cache's fill     make model: the pipeline model asserts that the
     compares of a fill sit in front of the SRAM             pins and registered with the fill. The stale bit  early match equals a match at the write, pass,
     and valid writes in one cycle.                          is still read in the write cycle.                 and its short-reset fault stops on that
                                                                                                               assertion. misses_invalidate and reset_core,
                                                                                                               pass.

C7   Misses to one bank can take all eight         low       One free entry is kept in reserve for each bank.  misses_invalidate, pass. The protocol models
     entries, and every miss to another bank is              Near full occupancy a miss can be retried while   have one bank and at most two entries, so they
     then retried until one frees.                           a reserve is idle for another bank.               do not cover it.

C8   rst_n drove the reset flops directly with no  medium    rst_n goes into a register for each partition     Placement 11 of the top, with a reset register
     register of its own. It arrived at the                  and strip, all at one edge, which drive them.     for each partition and strip, read -7.5 ps
     partition pins after 400 ps outside the unit            The core enters and leaves reset one edge later,  against -203.0 ps for placement 1 with rst_n
     and the top's wiring, while the partition               and the interface states it. The placed top       registered once (Partition placement).
     constraints assume 350 ps there.                        missed timing by 222 ps on these paths.           reset_core, reset_reg and reset_both check the
                                                                                                               ports from the second edge of the reset, pass.

C9   The node cache's half-line columns stood      high      Low halves in the north, high halves in the       Global route of the 32.3 um channel: no
     back to back in the middle, with their logic            south, each a 2 x 2 block of data SRAMs round a   overflow, and 500 violations left after eleven
     in 27 um strips. Every bank's half-line had             centre channel that all four face, so that the    detailed passes, all beside the inner rows.
     to pass the other bank pair there to reach              pair merges run straight across the channel.      Global route of the 36.3 um channel: no
     two of the four slices, and global route                Sized from a count of the bits at each cut.       overflow, M3 at 46.8%, M5 at 36.4% (Closure
     kept 627 gcells over capacity (M3 at 67%),              Reviewed as below. With a 32.3 um channel the     pass, rebuild). Its detailed route and sign-off
     which left 3,515 router markers.                        inner rows' stretch held nearly all its tracks    are open.
                                                             and the detailed route did not finish, so the
                                                             channel is now 36.3 um and the strips 8 um.


C10  The slice withdraws its room for tmax         high      HEADROOM 10 in the slice's update unit, and the   make formal-room: bounded check to 40 cycles and
     updates when the queue, the hits on their               specification counts the five edges (tmax         a proof by induction that the queue never takes
     way in and 8 more would exceed 16 entries.              updates).                                         an entry while full, with the cover that it
     After the room flop falls, the top can still                                                              fills to 16. make formal-room-faults: the same
     take update pairs at five edges that the                                                                  check with 8 fails at edge 17 of its trace. Not
     count has not seen (one in its accept                                                                     reviewed again.
     register, four while the room passes its
     room and ready registers), so 10 updates can
     arrive, and the queue overflows by two when
     the update engine gets no SRAM grant.

C11  Slices 2 and 3 take rays and give back slot   medium    A second ray register beside the ray pins of      Testbench run latency (ray figures of both
     credits across the whole die, about 570 um              slices 2 and 3 (5 cycles to their ray records,    sides). The top's global route on this change
     from the west pins. At the top's global                 within the limit of 5) and a register on their    (Closure pass). Not reviewed again.
     route of the closure pass the ray register              slot credits halfway to the intake. The
     to u_slice3's ray_data missed setup by 195.9            specification's table of the top's pipelines and
     ps and the credits of slices 2 and 3 to the             the testbench's latency run give the two
     intake's return count by 123.9 ps.                      latencies.

C12  In the routed node cache one stage-T slice    medium    Each 64-bit group of a column has its own copy    Cache bench on the changed RTL, 15 of 15.
     register per bank and slice drove the                   of the selects (128 registers in all), loaded     Closing build, routed cache before its repair
     selects of 512 answer bits in both half-line            from stage A like the slice register, so no       after routing (extracted parasitics): the answer
     columns. Its buffer tree took 550 ps at SS,             latency changes. The copies carry a keep          registers are not among the twelve worst setup
     and the north banks' half-lines to slice 3's            attribute so that synthesis does not merge them.  endpoints, which start at -36.6 ps (rst_n into
     answer register missed setup by 130.3 ps                                                                  the fill's free list); the copies' own loads
     (301 endpoints), with up to 400 ps of slew                                                                from stage A read down to -30.5 ps. The repaired
     on the select pins.                                                                                       cache's sign-off: open. Not reviewed again.

C13  The partitions' timing views check a scan     medium    The top gates both ends of chains 0 to 19 with    Top bench on the changed RTL, 16 of 16. Trace of
     input against the clock without the scan                scan_en (40 AND gates), so case analysis removes  the synthesized top with one gate's enable moved
     enable, so the top's functional mode timed              the paths in functional mode without an           to reg_rst_n: chain 3 fails. Top global route on
     the chains from the south scan pins into the            exception, and the scan outputs stay at 0 there.  this change: open. Not reviewed again.
     north slices and from the slices' chain ends            The flow's own run, where scan_en is left free,
     to the scan outputs. At the top's global                drops their setup as it does for the scan
     route these read -108.2 ps (scan_in[11] to              inputs. The scan trace passes an AND gate whose
     u_slice2's scan_in[3]) and -88.3 ps                     other input is scan_en through buffers.
     (scan_out[11]), against the 400 ps that the
     specification budgets for scan pins in
     functional mode.

C14  The node cache's miss_event output came from  medium    miss_event has a register of its own, loaded as   Cache bench on the changed RTL: 15 of 15, visit
     the miss_valid register, which placement                miss_valid is, with a keep attribute so that      rate 96.3%, mutants 27 of 30 (bench check
     keeps beside the miss port on the north                 synthesis does not merge the two. The flow's      without the rest of sign-off). Closing build:
     edge, 314 um from the event pin on the south            port-register step places it at its pin. The      setup after the clock tree +5.2 ps (-105.2 ps
     edge. After the cache's clock tree the event            event's cycle does not change.                    with the one register); the event pin is not
     pin missed setup by 105.2 ps at SS, with 350                                                              among the worst endpoints at global route or on
     ps of the cycle left to it by the port                                                                    the routed cache's extracted parasitics. Not
     budget.                                                                                                   reviewed again.

C15  Rays that share a cache place livelock. A     high      Every miss answer is recorded for its slot and    Testbench runs one_place and sixteen_places (L1
     woken ray's reread is compared six edges                counted on its entry, and the slot's next answer  fixed at 2, 6, 12 and 16 cycles): stuck rays on
     after the wake at the earliest, a fill of               counts it off. A filled entry is held until its   the frozen design, every ray completed on commit
     another line of its place stored in between             count is zero, and a stored fill holds its place  473ba6f with and without the late change; the
     evicts the line, the ray parks again, and               meanwhile. A fill for a place held by another     twelve design runs and bank_conflicts pass. make
     with the L1 at a fixed latency the same                 line is not stored, and its miss is sent again.   model: the pipeline model checks that a ray
     order of fills repeats for ever (one place,             The record read and the count's adder take a      woken by a stored fill hits at its next compare,
     L1 at 2 or 6 cycles: 8 of 10 rays stuck;                cycle each.                                       and its fault runs with the place hold, the
     sixteen places: up to 30 of 128).                                                                         entry hold or the resend off stop. Not reviewed
                                                                                                               again.

C16  A ray whose line always meets a hold of its   high      A line whose fill is turned away waits for its    Testbench run held_place (rays one in 8 or 32,
     cache place stays parked while other rays               place, and the waiting lines of a place are       L1 at 20, 6 and 40 cycles): ray B completed 148
     come. A fill for a place held by another                stored in the order in which they were first      to 199 cycles after its transfer against a bound
     line was turned away and its miss sent                  turned away. While a line waits, fills of the     of 2,000, and the run fails on the previous fill
     again, and nothing kept other lines from                other lines of its place are turned away too,     stage, with and without the late change.
     taking new holds meanwhile, so an L1 that               unless they waited before it. An 8x8 age matrix   one_place, sixteen_places, misses_invalidate and
     returned B only during holds of A or C kept             holds the order, loaded from the resend register  workload (96.3%) unchanged. make model: the
     ray B parked (506 fills of B in 20,000                  one edge after the refusal. Stale entries never   pipeline model's order check, and its fault run
     cycles).                                                wait.                                             with the order off stops. Not reviewed again.

C17  A woken ray whose reread its slice drops can  high      The slice reports each answer that its port       Testbench run dropped_reread (bursts of 12 or 16
     stay parked while rays keep coming. The hold            drops on node_rsp_drop (its resend register),     rays after each fill of B, with ray R in every
     of a place ended on the reread answer even              and the cache keeps a reread hit in a three-      slice and line B in every bank, sixteen pairs):
     when the slice's port dropped it (intake                stage delay until the report is registered. A     R completed 152 to 196 cycles after its transfer
     writes at the answer's edge and the next),              taken reread clears its record and counts off     against a bound of 700 on commit cb5d949 (152 to
     so the ray asked again after the hold had               its entry, a dropped one keeps both, so the       203 with the late change), and stayed parked in
     ended and met the next fill of another line             resent request is a reread again and hits the     every pair on the RTL before it, with and
     of its place (bursts of 12 rays into slice 3            held line. Hit path, latencies and bank           without the late change. A copy with the hold's
     after each fill of B: B filled 261 times in             selection do not change.                          reread-hit term cut for one bank and slice fails
     15,000 cycles, ray R never completed).                                                                    in that pair alone, for each of the sixteen.
                                                                                                               Cache bench: the twelve runs, one_place and
                                                                                                               held_place pass (workload 96.4%). make model:
                                                                                                               the pipeline model drops reread hits, and its
                                                                                                               fault run with the old count-off stops. Not
                                                                                                               reviewed again.

C18  A woken ray whose step its slice drops can    high      Every step is written. Leaf requests that do not  Testbench run dropped_step (lane 1 held from
     stay parked while a leaf lane is held off.              fit are stashed over the slot's two stack rows,   each fill of B with eight S rays and three
     The slice dropped a step whose leaf requests            with their count, tmax and end flag in registers  fillers, and with twelve S rays; and ray T's
     did not fit the leaf queue or the slot's                of the slot, which waits in a stashed state; the  step on B past 63 with the lane open): R
     count of 63 after taking the answer, so the             ray gives up its short stack and goes on from     completed 189 and 206 cycles after its transfer
     slot asked for the node again after the hold            its trail. rtu_slice_stash picks stashed slots    against a bound of 600 (187 and 182 with the
     had ended, and a fill of another line of the            in turn and sends them when the queue has room,   late change), T 79 cycles after its answers'
     place evicted it first (lane 1 low from each            at an edge without a box-test result, and while   release against 160; every phase fails on the
     fill of B: B filled about 230 times in                  one is picked or sent every step with leaf        RTL before it, with and without the late change.
     15,000 cycles, ray R never completed).                  requests stashes too. Ports, hit path and fixed   The design runs, one_place, sixteen_places,
                                                             latencies do not change.                          held_place, dropped_reread, bank_conflicts and
                                                                                                               bank_reserve pass (workload 96.4%). make model:
                                                                                                               the fault run in which the slice may drop the
                                                                                                               step of a taken hit stops. Not reviewed again.

C19  A miss in a bank that has used its reserve    high      Spare entries go to the banks that lack a         Testbench run bank_reserve (three grids in banks
     entry waits for as long as lower-numbered               reserve in turn, starting after the bank served   0 to 2 with rays at every edge, ray R alone in
     banks keep missing. Spare entries refilled              last (a two-bit pointer in rtu_cache_miss).       bank 3; 16 places and the L1 at 60 cycles, 8
     the reserves of the lacking banks counted               Eight entries, one reserve per bank, the miss     places at 40, 32 places at 20 to 100): R
     from bank 0, so with misses to banks 0 to 2             and fill rules and the late change's bank         completed within the bound of 1,300 cycles on
     taking every entry that freed, bank 3 never             selection do not change.                          seeds 1 to 20, and every phase fails on every
     got its reserve again (ray R's second miss                                                                seed on the RTL before it. misses_invalidate
     not sent in 15,000 cycles while about 1,040                                                               with the late change passes, and fails with C18
     other rays completed).                                                                                    alone. Not reviewed again.

===  ============================================  ========  ================================================  ================================================

A testbench run named in the table runs in Verilator at ``BOX_LANES`` = 2. The
twelve runs of the bench's list passed in the bench check of the third pass's
sign-off run at every level (the slice's run, the node cache's run 2 and the top's
full run), on the RTL, and in the gatesim check of those runs on the synthesized
and final netlists. The 96.4% of the workload run is that check's figure at every
level. ``bank_conflicts`` is not among the twelve, which is as many as the bench
check takes. It stands as an extra bench in the node cache's sign-off
configuration, whose coverage and mutants checks take it. A run of that
configuration with CI's checks (lock, design, bench, coverage and mutants)
passed with it, and its other runs were made by hand (*Bank conflicts under
contention*).

Row C9 is the one change read by a reviewer after the first two reviews. The
reviewer had only the requirements and the specification, and reported eleven
findings. Two were rated high: the channel between the rows, counted alone,
would carry 85% of its tracks if the pair merges and the inner row's fill stayed
in it, and the one-cycle path from a north SRAM to a south slice's answer
register had no timing figure. The specification now counts the channel apart
and says that M5 over the SRAMs is reached through M6, and it gives the first
global route of the cache. The answer path's timing waits for the cache's
routed build, whose detailed route did not finish in the closure pass. The medium findings asked for the pin escape and
band-edge cuts in the count, the allocator-to-address and fill paths, one strap
pitch for the cache (now 3.24 um on M5, in the power section), placed spare cells
and a rebuilt cache tree with a single clocking story. The spares and the cache's
tree are in the build. The extra cuts, the fill path's placement and the clock
section's rewrite are still open. The low findings (tag SRAM placement, core-edge
offsets, pin side, halos) are in the specification.

``make model`` and the model's unit tests were run again for this table, on the
models and tests as at commit b1c7087, and unchanged since. The four model runs
pass, each of the thirteen fault runs stops on its check, and the twelve unit
tests pass. The late change's ECO (R12 and S6) has run to its global route only.
