Clock-tree views for the top, and repair in the global-route stage
===================================================================

These runs rebuilt every level from an empty ``build/`` on this machine, from
commits 34e55a3 to e7bea5e, in one session: the slice at seven threads up to
its global route, the node cache (run O) and the top (run C) at seven threads
up to detailed routing. Figures come from ``cts_clock.txt``, the
``5_1_grt_repair`` log, ``5_1_grt_report.txt`` and the detailed router's log.

The top on the partitions' clock-tree views
-------------------------------------------

The top used to wait for the partitions' routed views, so it could only be
placed hours after them, and run B was placed on views copied by hand into a
folder of its own. Each partition now has a views stage
(``make views-LEVEL``): ``abstract.tcl`` reads the clock-tree database,
propagates the tree, estimates placement parasitics and writes the LEF and one
Liberty view per corner, each corner in a session of its own, into
``build/flow/LEVEL/views``. The top's synthesis waits on those views. Its
final stage takes the partitions' routed GDS, and it runs only once
``scripts/check_views_match.sh`` finds each partition's routed LEF equal, line
for line, to the one the top was laid out on. ``make views-match-faults``
moves one pin of the cache's LEF by 1 nm, and the check was seen to fail on
it and to pass on the unchanged file. Sign-off still times the top on the
routed views (``slice_views``, ``cache_views``).

The cache's views LEF from its clock-tree database holds 2,823 pins and a
whole-block obstruction on M1 to M6 and the four threshold-voltage layers.
Whether it equals the routed LEF is not known yet: no partition has been
routed on these commits.

Each level's floorplan stage now hashes only its own pin, macro and grid
scripts.

The slice's power grid
----------------------

The slice's straps on M5 and M6 now stand 4.32 um apart (5.4 um before), for
the IR drop of 1.011% that its sign-off runs read at the stack register file.
The slice was rebuilt with it up to its global route:

.. code-block:: text

   after the tree:  slow: setup WNS 7.0 ps, TNS 0.0 ps; hold WNS 13.7 ps
                    fast: setup WNS 148.1 ps; hold WNS 10.0 ps
   global route:    106,889 cells, 57.0% utilization, no overflow
                    slow: setup WNS -3.3 ps, TNS -7.7 ps (5 endpoints); hold WNS 18.0 ps
                    fast: hold WNS 9.6 ps

Its detailed route needs about 35 GB, and the node cache's and the top's
detailed routes (together about 37 GB) held the machine, so the slice was not
routed in this session, and its IR drop with the new straps is not measured.

Repair in the global-route stage
--------------------------------

Since commit 3ab8426 the node cache and the top had routed globally with no
repair, because the stock stage's incremental routes after repair stop on
the overflow that those levels leave to the detailed router. The plan was to
repair the routed database by ECO instead. Repair on routed parasitics was
first tried on the flow's small example design: ``repair_timing`` on the
routed database stopped in its buffering from global routes: with a global
route of every net loaded first, or with only the incremental router started,
on ``RSZ-0074`` (a net found routed to one of its two pins); with neither, in
a crash in ``makeBufferedNetGroute``. So ``flow/scripts/global_route.tcl`` now runs in two sessions:
the first routes, repairs design, setup and hold on the route's parasitics
(hold also with the level's delay cells, as in the tree stage), legalizes and
writes ``5_1_grt_repaired.odb``; the second routes that database afresh and
writes the guides and ``5_1_grt.odb``.

=====================================  ============================  ============================
global route                           node cache, run O             top, run C
=====================================  ============================  ============================
first route, before repair (SS / FF)   setup -248.1 ps, 57 ep;       setup -644.8 ps, 287 ep;
                                       hold -46.0 ps, 898 ep         hold -40.2 ps, 21 ep
after repair, same route               setup -38.8 ps, 3 ep;         setup -219.1 ps, 114 ep;
                                       hold -20.9 ps, 1 ep           hold met (+10.0 ps)
second route: overflowing gcells       631 (550 in run N)            328 (181 in run B)
second route: setup                    -209.4 ps, 63 ep              -767.9 ps, 128 ep
second route: hold                     -11.8 ps, 4 ep                -10.3 ps, 38 ep
=====================================  ============================  ============================

Repair works on the route it reads, but the fresh route takes other ways for
the repaired nets, and the worst of them come out worse than before. In the
cache the worst path ends at ``u_bank0_data_hi.u_macro/addr_in[4]``: two
placement buffers 48 fF of wire apart, 337 ps for that one hop. At the top it
ends at ``u_done_merge``'s entry registers: the repair's buffer
``rebuffer25244`` stands in the south strip at (425, 34) um and its two loads
in the east strip at (582, 89) um, 211 um apart, and the second route gives
that net 95 fF, 774 ps and a 2.3 ns transition. The credit return from slice 3
to ``u_intake/return_q[3]`` (-243.2 ps) and ``u_updates/room_q[0]``
(-133.4 ps) cross the die from east to west, where no horizontal layer passes
over the partitions. Both levels' routed timing stays open: the repair has to
see the route that the detailed router follows, and the top's long crossings
need room in the strips or a register on the way.

A trial of the cache's second route with ``-critical_nets_percentage 10``
added on the command line read the same overflow and timing to the tenth of a
picosecond; whether the router took the setting was not checked.

Detailed route
--------------

Both detailed routes ran side by side at seven threads each, the cache's at
up to 23.4 GB and the top's at up to 13.4 GB (the routers' own figures). The
first pass took about 30 minutes at each level, later passes 10 to 25.

==========  ==========================================  ==========================================
pass        node cache, run O                           top, run C
==========  ==========================================  ==========================================
1           34,004                                      22,319
2           14,859                                      11,282
3           15,363                                      10,409
4           5,485                                       stopped at half (9,469 so far)
5           4,243                                       -
6 to 9      3,493, 3,164, 2,971, 2,571                  -
==========  ==========================================  ==========================================

The top's was stopped in its fourth pass to free the machine, and the
cache's had not finished when this pass ended. So neither level has a GDS or a
sign-off run yet, and where the violations lie has not been read. Run B of
the top read 20,994, 11,234 and 9,899 after its first three passes, so the
views and the repair left the top's detailed route about where it was.
