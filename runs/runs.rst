Runs
====

Flow runs at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty, ideal clocks and placement parasitics. Hold, overflow and DRC have no
figure before a clock tree and routing exist. From the clock tree on, clocks are
propagated, parasitics come from the stage (placement after the tree, global
route, extraction once routed), and hold is the worse of the two corners. Areas are
standard-cell areas in um2; cell counts include taps, buffers and repair.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells / area
     - record
   * - first synthesis, ``BOX_LANES`` = 4, RTL before 9042eae
     - rtu_slice
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 107,681 / 13,895
     - ``first_synthesis.rst``
   * - placement 0, ``BOX_LANES`` = 4, RTL before 9042eae
     - rtu_slice
     - detailed placement and repair
     - -98.9
     - -3,083
     - -
     - -
     - -
     - 110,687 / 15,642
     - ``placement.rst``
   * - placement A, RTL between 9042eae and 2a05576, outline 207.36 x 153.36
     - rtu_slice
     - detailed placement and repair
     - -0.8
     - -0.8
     - -
     - -
     - -
     - 89,450 / 13,276
     - ``placement.rst``
   * - placement A, same RTL, outline 115.776 x 318.72
     - rtu_node_cache
     - detailed placement and repair
     - -2.0
     - -8.0
     - -
     - -
     - -
     - 35,413 / 5,339
     - ``placement.rst``
   * - placement B, commit 5747ebf, outline 193.536 x 146.88
     - rtu_slice
     - detailed placement and repair
     - -2.5
     - -9.8
     - -
     - -
     - -
     - 89,414 / 13,264
     - ``placement.rst``
   * - placement B, flow settings after 5747ebf (not committed)
     - rtu_node_cache
     - detailed placement and repair
     - -159.2
     - -14,527
     - -
     - -
     - -
     - 36,855 / 5,667
     - ``placement.rst``
   * - placement C, flow settings after 8f7af57 (not committed)
     - rtu_top
     - detailed placement and repair
     - -222.5
     - -31,119
     - -
     - -
     - -
     - 18,312 / 3,080
     - ``placement.rst``
   * - placement 1, ``rst_n`` registered once (commit 7d23e37)
     - rtu_top
     - detailed placement and repair
     - -203.0
     - -25,218
     - -
     - -
     - -
     - 18,099 / 3,018
     - ``placement.rst``
   * - placement 11, a reset register per partition and strip, port registers held at their pins, strip groups moved after global placement
     - rtu_top
     - detailed placement and repair
     - -7.5
     - -7.5
     - -
     - -
     - -
     - 19,778 / 4,039
     - ``placement.rst``
   * - placement 12, as placement 11 on views of the partitions' clock-tree databases
     - rtu_top
     - detailed placement and repair
     - -130.9
     - -143.6
     - -
     - -
     - -
     - 19,952 / 4,060
     - ``top_clock_tree.rst``
   * - global route of placement 12, congestion allowed, no clock tree
     - rtu_top
     - global route (overflow)
     - -209.5
     - -955.0
     - -
     - 52,733
     - -
     - -
     - ``placement.rst``
   * - clock tree 4, partitions' clock pins on the register tree (same views)
     - rtu_top
     - clock tree; repair stopped at the buffer limit
     - -859.4
     - -13,007
     - -322.9
     - -
     - -
     - -
     - ``top_clock_tree.rst``
   * - routing 1, clock tree and global route (flow of commit 1d9b7c7)
     - rtu_slice
     - global route
     - -4.6
     - -12.9
     - +9.8
     - 0
     - -
     - 106,536 / 14,851
     - ``routing.rst``
   * - routing 1, same settings, from the global route above
     - rtu_slice
     - detailed route, fill, GDS (flow's extraction)
     - +8.0
     - 0.0
     - +0.7
     - 0
     - 0
     - 106,536 / 14,851
     - ``routing.rst``
   * - sign-off run 1 of the routed slice (signoff's own extraction)
     - rtu_slice
     - sign-off, FAIL on structure, electrical, clocks, ir
     - +8.0
     - 0.0
     - +1.0
     - 0
     - 0
     - 106,536 / 14,851
     - ``signoff_slice.rst``
   * - routing 1, same settings
     - rtu_node_cache
     - clock tree; global route stopped at overflow
     - -69.0
     - -12,719
     - +10.0
     - 10,433 gcells
     - -
     - -
     - ``routing.rst``
   * - ECO on routing run 1 (commit 2ad5ae0)
     - rtu_slice
     - ECO route, fill, GDS
     - +7.9
     - 0.0
     - +1.0
     - 0
     - 0
     - 106,542 / 14,852
     - ``slice_eco.rst``
   * - sign-off run 3, ECO database (commit 76b2282)
     - rtu_slice
     - sign-off, OPEN on size and ir
     - +7.9
     - 0.0
     - +1.0
     - 0
     - 0
     - 106,542 / 14,852
     - ``signoff_slice.rst``
   * - cache run B: own SRAM clock buffers, 120.96 um
     - rtu_node_cache
     - clock tree; global route stopped at overflow
     - -69.0
     - -292
     - +10.0
     - 10,114 gcells (iteration 5)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run A: B at 128.256 um
     - rtu_node_cache
     - clock tree; global route stalled
     - -97.6
     - -8,407
     - +10.0
     - 2,337 gcells (iteration 25)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run E: paired answer mux (RTL 067744b)
     - rtu_node_cache
     - clock tree; global route stopped
     - -106.9
     - -139,643
     - +10.0
     - 5,320 gcells (iteration 15)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run F: no scan-enable setup in the flow
     - rtu_node_cache
     - clock tree; global route stopped
     - -91.6
     - -108
     - +10.0
     - 4,242 gcells (iteration 5)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run G: HB delay cells for hold (commit 0645043)
     - rtu_node_cache
     - clock tree; global route stopped
     - -91.6
     - -1,596
     - +10.0
     - 3,922 gcells (iteration 5)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run J: run G at 120.96 um (commit c169d0d)
     - rtu_node_cache
     - clock tree; global route stopped at overflow
     - -149.6
     - -2,649
     - +10.0
     - 10,105 gcells (iteration 5)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run K: SRAM pairs 10 um from the ends (commit 42d5bf8)
     - rtu_node_cache
     - clock tree; global route stalled
     - -93.4
     - -1,268
     - +10.0
     - 1,585 gcells (iteration 20)
     - -
     - -
     - ``cache_routing.rst``
   * - top placement on the resized strips, 120.96 um cache view (commit c169d0d)
     - rtu_top
     - placement
     - -120.2
     - -514.8
     - -
     - -
     - -
     - 20,176 / 4,085
     - ``top_clock_tree.rst``
   * - top clock trunk, full clock-tree stage
     - rtu_top
     - clock tree stopped in hold repair (RSZ-0060)
     - -598.3
     - -
     - -30.7
     - -
     - -
     - -
     - ``top_clock_tree.rst``
   * - cache run L: inner banks turned over (commit be53e16)
     - rtu_node_cache
     - clock tree; global route stopped
     - -73.1
     - -73.1
     - +10.0
     - 627 gcells (iteration 10)
     - -
     - -
     - ``cache_routing.rst``
   * - cache run M: overflow left to the detailed router (commits 53078cb to 3ab8426)
     - rtu_node_cache
     - detailed route stopped (DRT-0255, turned banks' pins off track)
     - -355.5 (global route)
     - -59,356
     - -138.6
     - 748 gcells (811 tracks)
     - -
     - -
     - ``cache_routing.rst``
   * - top run A: M8 in the router's range, views of the slice's ECO and cache run M (commit 53078cb)
     - rtu_top
     - clock tree; global route stopped
     - -5.8
     - -8.0
     - -72.1
     - 1,334 gcells (iteration 25)
     - -
     - -
     - ``top_routing.rst``
   * - top run B: east pins two steps apart, nets round the cache (commits 53078cb to 3ab8426)
     - rtu_top
     - detailed route, not finished (7,559 violations after the fifth pass)
     - -824.4 (global route)
     - -12,130
     - -62.3
     - 181 gcells (iteration 30)
     - 7,559
     - -
     - ``top_routing.rst``
   * - cache run N: turned banks on the M4 tracks (commit cc279fb)
     - rtu_node_cache
     - detailed route, not finished
     - -248.1 (global route)
     - -2,143
     - -42.3
     - 504 gcells (550 tracks)
     - 14,979 (first pass)
     - -
     - ``cache_routing.rst``
   * - slice rebuild: straps at 4.32 um, empty build (commits 34e55a3 to c6320fd)
     - rtu_slice
     - global route (detailed route not run)
     - -3.3 (global route)
     - -7.7
     - +9.6
     - 0
     - -
     - 106,889 / 14,876
     - ``views_and_repair.rst``
   * - cache run O: repair in the global-route stage, second route (commit e7bea5e)
     - rtu_node_cache
     - detailed route, not finished
     - -209.4 (global route)
     - -1,032
     - -11.8
     - 631 gcells
     - 2,571 (ninth pass)
     - 38,869 / 5,741
     - ``views_and_repair.rst``
   * - top run C: clock-tree views, repair in the global-route stage (commit e7bea5e)
     - rtu_top
     - detailed route, not finished
     - -767.9 (global route)
     - -6,982
     - -10.3
     - 328 gcells
     - 10,409 (third pass)
     - 25,606 / 4,748
     - ``views_and_repair.rst``
   * - cache run O, detailed route stopped after seven passes (commit e146e62)
     - rtu_node_cache
     - GDS and sign-off run (SIGNOFF FAIL)
     - -174.5 (extracted)
     - -1,280.5
     - -30.3
     - 631 gcells
     - 3,164
     - 38,869 / 5,741
     - ``first_gds.rst``
   * - top run C, detailed route stopped after six passes (commit e146e62)
     - rtu_top
     - detailed route
     - -767.9 (global route)
     - -6,982
     - -10.3
     - 328 gcells
     - 6,782
     - 25,606 / 4,748
     - ``first_gds.rst``
   * - slice with 4.32 um straps, routed (commit e146e62 flow, recorded in 5b2465f)
     - rtu_slice
     - GDS; partial sign-off run on the final database
     - +3.1 (extracted)
     - 0
     - +2.8
     - 0
     - 0
     - 106,889 / 14,876
     - ``first_gds.rst``
   * - cache run O, sign-off run with ``--record`` (flow of commit e146e62)
     - rtu_node_cache
     - sign-off run (SIGNOFF FAIL, figures recorded)
     - -174.5 (extracted)
     - -1,280.5
     - -30.3
     - 631 gcells
     - 3,164
     - 38,869 / 5,741
     - ``second_pass.rst``
   * - slice ECO on the 4.32 um slice (commit 8c6e091)
     - rtu_slice
     - ECO detailed route, stopped by hand in its third attempt
     - -
     - -
     - -
     - -
     - 2,076 (attempt 3, first pass)
     - -
     - ``second_pass.rst``
   * - top run D: outline obstructions, groups spread by rank, cache hook for every net (commits 1920a29, 6a50517)
     - rtu_top
     - global route; detailed route stopped by hand in its first pass
     - -208.0 (global route)
     - -7,657.8
     - +0.8
     - 0
     - -
     - 26,208 / 4,748
     - ``second_pass.rst``
   * - slice, third pass: rebuilt with the former ECO fixes in placement and clock tree; ECO without edits (commits e3e280e to 5b42f6e)
     - rtu_slice
     - GDS; full sign-off run with ``--record`` (SIGNOFF FAIL: slack, clocks; open: size)
     - -1.8 (extracted)
     - -1.8
     - +1.4
     - 0
     - 0
     - 108,185 / 14,971
     - ``third_pass.rst``
   * - cache, third pass: rebuilt, scan-out port buffers (commits e3e280e to 5b42f6e)
     - rtu_node_cache
     - GDS
     - -178.8 (extracted)
     - -9,704.6
     - -25.0
     - 627 gcells
     - 3,515
     - 38,480 / 5,701
     - ``third_pass.rst``
   * - top run E: this build's views, insertion delays 415 / 463 ps, detour buffers spread (commit e193f88)
     - rtu_top
     - GDS (detailed route stopped by its setting after six passes)
     - -313.2 (extracted)
     - -5,968.7
     - -25.8
     - 0
     - 296
     - 25,704 / 4,698
     - ``third_pass.rst``
   * - slice ECO of the third pass with the swap routed and the far register moved (commit 897738d)
     - rtu_slice
     - ECO detailed route, stopped by hand in its fourth attempt (DRT-1231 retries)
     - +10.5 (before routing)
     - -
     - +1.4
     - -
     - 2,811 (attempt 3, second pass)
     - -
     - ``third_pass_checks.rst``
   * - top run E, full sign-off run with ``--record`` (settings of commits ded2bce and 897738d)
     - rtu_top
     - sign-off run (SIGNOFF FAIL: drc, clocks, levels; open: routing, IR, LVS, slack, electrical)
     - -313.2 (extracted)
     - -9,260
     - -22.2
     - 0
     - 296 (router), 156 (DRC)
     - 25,704 / 4,698
     - ``third_pass_checks.rst``
   * - slice, closure pass: rebuilt from its clock tree at one mean arrival (470 ps) with 20 ps of setup margin; ECO without edits (commits 9783b97, 5908daa, 4f14378)
     - rtu_slice
     - GDS; three full sign-off runs with ``--record``, the third SIGNOFF PASS (28 checks)
     - +2.6 (sign-off)
     - 0
     - +0.3 (sign-off)
     - 0
     - 0
     - 107,891 / 14,952
     - ``closure.rst``
   * - cache, closure pass: new floorplan (half-line blocks round a centre channel), spares, M5 straps at 3.24 um (commit 3c2f062)
     - rtu_node_cache
     - global route
     - -49.2 (flow margin paths)
     - -476
     - -3.4
     - 0
     - -
     - 37,068 / 5,883
     - ``closure.rst``
   * - top, closure pass: on the partitions' new clock-tree views, new grid, detailed router held to M7 (commit 3c2f062)
     - rtu_top
     - global route (detailed route not started: timing far from met)
     - -387.9
     - -18,109
     - -65.7
     - 11
     - -
     - 26,099 / 4,742
     - ``closure.rst``
   * - slice, rebuild: current RTL (headroom 10) from synthesis, routed at six threads (commit be70bb6)
     - rtu_slice
     - GDS, ECO stage (sign-off not run)
     - +24.9
     - 0
     - -5.5 (FF, 2 endpoints)
     - 0
     - 0
     - 108,159 / 14,977
     - ``closure_rebuild.rst``
   * - cache, rebuild: inner-row channel holds back 45% of M3 and M5 (commit 19ccd33, then 64c8740)
     - rtu_node_cache
     - global route, stopped (did not settle)
     - -
     - -
     - -
     - 1,667 gcells after ten iterations
     - -
     - -
     - ``closure_rebuild.rst``
   * - cache, rebuild: the same with a fifth held back (uncommitted trial)
     - rtu_node_cache
     - global route, stopped (did not settle)
     - -
     - -
     - -
     - 286 gcells after ten iterations
     - -
     - -
     - ``closure_rebuild.rst``
   * - cache, rebuild: 6 um strips, 40.3 um channel (uncommitted trial)
     - rtu_node_cache
     - global route, stopped
     - -273.5 (before repair)
     - -22,903
     - -
     - 832
     - -
     - -
     - ``closure_rebuild.rst``
   * - cache, rebuild: 8 um strips, 36.3 um channel (commit b2554de)
     - rtu_node_cache
     - global route; detailed route started
     - -47.7
     - -996
     - +4.6 (FF)
     - 0
     - -
     - 37,642 / 5,956
     - ``closure_rebuild.rst``
   * - top, rebuild: registers on the crossings to slices 2 and 3 (commit d0acdc2), on the cache's views of its 10 um strips
     - rtu_top
     - global route
     - -84.9
     - -668
     - -123.7 (FF, 301 endpoints)
     - 32
     - -
     - 27,744 / 5,031
     - ``closure_rebuild.rst``
   * - cache, rebuild: 8 um strips, detailed route at ten threads, fill and GDS (commit b2554de)
     - rtu_node_cache
     - GDS; sign-off run without ``--record`` (FAIL on stale pending rows; routing, slack, clocks, electrical open)
     - -130.3
     - -12,240
     - -4.3 (FF, 1 endpoint)
     - 0
     - 2 router markers
     - 37,642 / 5,956
     - ``closure_rebuild.rst``
   * - slice, closing build: new machine, every stage again from committed files (commit 7aabe52)
     - rtu_slice
     - global route; detailed route ended by the out-of-memory killer
     - +15.7
     - 0
     - +7.4 (FF)
     - 0
     - -
     - 108,159 / 14,977
     - ``closing_build.rst``
   * - cache, closing build: own register for the miss event (commit 552ed2b), global route in one session (12fd289)
     - rtu_node_cache
     - global route; detailed route to 0 violations
     - +4.6
     - 0
     - +6.2 (FF)
     - 0
     - -
     - 39,171 / 5,909
     - ``closing_build.rst``
   * - top, closing build: trunk taps within 50 um (0cdca84), port registers on their own buffers (230212c), scan chains gated (7aabe52)
     - rtu_top
     - global route (second session run by hand)
     - -29.5
     - -310
     - -45.4 (FF, 330 endpoints)
     - 15
     - -
     - 28,625 / 5,125
     - ``closing_build.rst``
   * - slice, hold build: output delays of 720 ps (8eb9539)
     - rtu_slice
     - detailed route; repair stage stopped in its route
     - +21.0 (extracted)
     - 0
     - -1.7 (FF, 1 endpoint)
     - 0
     - 0 violations
     - 107,565 / 14,940 at global route
     - ``hold_build.rst``
   * - node cache, hold build: hold of filled lines (473ba6f)
     - rtu_node_cache
     - global route
     - -15.6
     - -25.7
     - +9.4 (FF)
     - 0
     - -
     - 43,247 / 6,631 placed
     - ``hold_build.rst``
   * - top, hold build: trunk buffer every 60 um (fedf065), on the partitions' clock-tree views of this build
     - rtu_top
     - global route
     - -84.7
     - -1,103
     - -13.4 (FF, 157 endpoints)
     - 29
     - -
     - 28,303 / 5,141
     - ``hold_build.rst``
   * - slice, hold build: repair after routing and a new detailed route of every net (fbe072a)
     - rtu_slice
     - repair stage after routing; final
     - +19.7 (extracted)
     - 0
     - +5.4 (FF)
     - 0
     - 0 markers
     - 13 cells added by the repair
     - ``hold_build.rst``
   * - slice, hold build: ECO (a4ddad1) and sign-off run with ``--record``
     - rtu_slice
     - ECO, sign-off (FAIL on clocks only)
     - +18.9 (sign-off)
     - 0
     - +4.95 (sign-off)
     - 0
     - 0 markers
     - 14,942 um2 (sign-off)
     - ``hold_build.rst``
   * - slice, order build: second ECO (f037199) and sign-off run with ``--record``
     - rtu_slice
     - ECO, sign-off (PASS)
     - +18.4 (sign-off)
     - 0
     - +5.34 (sign-off)
     - 0
     - 0 markers
     - 14,942 um2 (sign-off)
     - ``order_build.rst``
   * - node cache, order build: fill order (7c0c855)
     - rtu_node_cache
     - global route
     - -7.8
     - -90.4
     - +10.0 (FF)
     - 0
     - -
     - 46,447 cells
     - ``order_build.rst``
   * - node cache, order build: repair stage with SRAM clock buffers (4679c2d)
     - rtu_node_cache
     - detailed route; repair stage after routing; final
     - -65.2 (extracted, was -39.5)
     - -294.2
     - +5.6 (FF)
     - 0
     - 0 markers
     - 43 cells added by the repair
     - ``order_build.rst``
   * - top, closing ECO build: current partitions' clock-tree views
     - rtu_top
     - global route; detailed route stopped after 27 passes
     - -29.1
     - -276.5
     - -5.4 (FF)
     - 22 gcells
     - 38 violations (router, stopped)
     - 28,140 cells
     - ``closing_eco.rst``
   * - node cache, timing ECO: sizing with 30 ps and slew 5% below the limit, route of every net (seed 2)
     - rtu_node_cache
     - ECO, final
     - -36.5 (extracted)
     - -36.5
     - +7.5 (FF)
     - 0
     - 0 markers
     - 27 cells added, 73 resized
     - ``closing_eco.rst``
   * - node cache, timing ECO: sizing with 50 ps and slew 12% below the limit (not kept)
     - rtu_node_cache
     - ECO, final
     - -70.6 (extracted)
     - -70.6
     - +7.5 (FF)
     - 0
     - 0 markers
     - 122 cells added, 318 resized
     - ``closing_eco.rst``

   * - slice, report build (C17, commit cb5d949)
     - rtu_slice
     - global route
     - +6.5
     - 0.0
     - +9.4 (FF)
     - 0
     - -
     - 107,857 cells
     - ``report_build.rst``
   * - node cache, report build (C17, commit cb5d949)
     - rtu_node_cache
     - global route; detailed route
     - +6.6
     - 0.0
     - +8.6 (FF)
     - 0
     - 0 violations (router)
     - 47,959 cells
     - ``report_build.rst``
   * - top, report build (C17): partitions' clock-tree views of that build
     - rtu_top
     - global route (second session)
     - -80.3
     - -241.3
     - -16.8 (FF)
     - 15 gcells
     - -
     - 28,295 cells
     - ``report_build.rst``
   * - slice, stash build (C18, commit f578fa9)
     - rtu_slice
     - global route
     - -27.5
     - -97.7
     - +1.0 (FF)
     - 0
     - -
     - 122,955 cells
     - ``stash_build.rst``
   * - node cache, stash build (C19, commit 5558f20)
     - rtu_node_cache
     - detailed route; repair stage
     - -11.2
     - -21.5
     - -8.5 (FF)
     - 0
     - 0 markers
     - 48,299 cells at global route
     - ``stash_build.rst``
   * - top, stash build: partitions' clock-tree views of that build
     - rtu_top
     - clock tree
     - +5.3
     - 0.0
     - -10.7 (FF)
     - -
     - -
     - 21,244 cells placed
     - ``stash_build.rst``
   * - top, stash build: global route (second session)
     - rtu_top
     - global route
     - -92.3
     - -593.9
     - -2.0 (FF)
     - 22 gcells
     - -
     - 28,366 cells
     - ``stash_build.rst``
