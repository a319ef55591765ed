Closing ECO
===========

The node cache of the order build (row C16) missed sign-off setup by 65.2 ps on
two endpoints and slew on three pins after its repair stage. It was closed by a
timing ECO on its routed database (``make eco-rtu_node_cache``,
``flow/scripts/eco_cache_timing.tcl``), and the top was laid out again on the
current partitions. Figures are at SS unless a corner is named.

Cause
-----

The worst path ran from ``g_slice[2].u_queue.credit`` to the address of bank 1's
low data SRAM. Before the repair stage it read -39.5 ps. The stage put two
buffers ahead of that SRAM's clock buffer, and its clock came 39.4 ps later as
intended (457.5 to 496.9 ps), yet the path read -65.2 ps afterwards. The stage's
slew and setup repair had added buffers on the path (``wire26486``, a BUFx2 on
31.5 fF, 142 ps), and a new buffer's nets have no parasitics until they are
routed (``EST-0027 no estimated parasitics``), so repair judged them on zero
wire. The SRAM's inputs had only 9.4 ps of hold left at FF, so its clock could
not move later.

Fix
---

The ECO reads the final database with the final report's parasitics and the
committed constraints (without the flow's margin on the bank bits). It repairs
slew 5% below the limit, setup by sizing and threshold swaps only, whose nets
keep their wires and parasitics, with 30 ps of margin, and hold with the
level's delay cells. Every net is then routed again from the guides. Routing
only what was edited did not work on this database:

==========================================================  ================================================
detailed route after the edits                              result
==========================================================  ================================================
the 45 edited nets, other wires kept                        stopped in pass 1 on scan-enable pins of cells
                                                            no edit touched (DRT-1231)
the edited nets and the 390 scan-enable nets                6,308 and 866 violations, stopped in pass 3 on
                                                            a scan input (DRT-1231)
every signal net, the clock nets' wires kept                772 markers from pass 15 to pass 64, nearly all
                                                            scan-enable nets against the rails on M3
every net, router's default order (sizing only, slew at     1 marker after 64 passes (M3 spacing of
the limit)                                                  ``net22057`` to bank 0's tag SRAM)
one net of that route rerouted, other wires kept            stopped in pass 1 on a scan-enable pin (DRT-1231)
every net, seed 2, slew 5% below the limit                  0 markers after 14 passes
==========================================================  ================================================

On the route with one marker, extracted by the flow's rules (an analysis run,
not a stage), setup read +24.3 ps and hold +6.9 ps at FF with no failing
endpoint, and two answer-register inputs read 321.2 and 320.4 ps of slew
against 320 ps, hence the margin on slew in the run that was kept.

Results
-------

The kept run (``make eco-rtu_node_cache`` at eleven threads, 59 min, its
detailed route 54 min at up to 27.2 GB) added 27 slew buffers and resized 73
cells (threshold swaps and size-ups), and routed every net to 0 markers.

==================================  ==================  ==================  ==================
rtu_node_cache, extracted           setup WNS           hold WNS at FF      slew misses
==================================  ==================  ==================  ==================
final, before the ECO               -65.2 ps (2)        +5.6 ps             3
route with one marker (seed 1)      +24.3 ps            +6.9 ps             2
ECO, kept (seed 2)                  -36.5 ps (1)        +7.5 ps             3
ECO, sizing to 50 ps, slew 12%      -70.6 ps (1)        +7.5 ps             2
==================================  ==================  ==================  ==================

Repair predicted +30.5 ps on the routed parasitics before the new route. The
worst endpoint is again bank 1's low SRAM address, ``addr_in[2]``, whose
path from slice 2's queue credit ends in two long wires (31.5 and 35.8 fF before
the ECO): it read +24.3 ps after the first route of every net and
-36.5 ps after the second, with the same sizing (the second route had 23
more slew buffers), so its route moves it by about 60 ps. Sizing on routed parasitics does not hold
such a path; it needs its driver placed nearer the SRAM, or buffers planned on
its route, before the last route. The flow's final report, which adds the
margin on the bank bits, also reads 12 endpoints of the fill order's
``free`` and ``resend`` registers at up to -30.8 ps behind that margin, which
sign-off does not hold.

A third run sized setup to 50 ps (predicted +45.2 ps, bank 1's low SRAM
address the limit) and repaired slew 12% below the limit (122 buffers on 104
nets, 318 cells resized, 865 nets edited), and routed every net to 0 markers
in 14 passes. Bank 1's SRAM address then passed, but
``u_half_lo.g_slice[3].answer[226]`` read -70.6 ps from its group select, and
two slew misses were left. Buffers that repair places on nets without
parasitics are judged on zero wire here too, so the slew margin bought new
setup misses. That run's database was not kept: the build holds the seed-2
ECO, which sign-off read, and the settings are that run's.

Sign-off (``signoff run signoff/rtu_node_cache.toml -j 12 --record`` on the
ECO database, about 16 min): **SIGNOFF OPEN**, 26 checks pass. Slack and electrical
are open and listed, everything else passes as on the order build:

- slack: setup -36.5 ps at SS on 1 of 18,738 endpoints,
  ``g_slice[0].u_queue.credit`` to ``u_bank1_data_lo.u_macro/addr_in[2]``; hold
  +7.5 ps at FF.
- electrical: slew 332.7 ps at ``u_half_hi.g_slice[1].answer[0]`` D and 332.0
  ps at ``answer[188]`` D, 3 pins over 320 ps, none of them the three that
  missed before the ECO.
- passing: port skew 40.5 ps at SS, clock slew 30.2 ps at TT, 0 router markers,
  0 DRC markers, LVS, IR drop 0.84%, power 71.9 mW, lines and branches 100%,
  mutants 29 of 30 and 20 of 20 in control with the testbench of commit 020705d
  (survivor: ``u_miss.send_mask[3]`` stuck at 0), bench 15 of 15 at 96.3% of
  peak.

Not run on this database: the late change's ECO, the hand-off views, and the
top on the cache's routed views.

Top
---

The top was laid out again from synthesis on the partitions' clock-tree views
of this build (``make grt-rtu_top`` at six threads: synthesis to the clock tree in 11 min,
global route with its repair in 1 h 43 min, then ``make route-rtu_top`` at
four threads). The cache's view gives ``wake_valid`` 735.2 ps from its
clock pin at 11.5 fF, against 876.8 ps in the hold build's view, and the wake
crossing to slice 2 that set the hold build's worst setup (-84.7 ps) is no
longer among the failing endpoints.

======================================  ==================  ==================
rtu_top                                 hold build          this build
======================================  ==================  ==================
clock tree: setup WNS                   -2.2 ps (1)         +5.0 ps
clock tree: hold WNS at FF              -12.4 ps (25)       -7.5 ps (19)
global route: setup WNS                 -84.7 ps (147)      -29.1 ps (47)
global route: hold WNS at FF            -13.4 ps (157)      -5.4 ps (14)
global route: overflow                  29 gcells           22 gcells
cells at global route                   28,303              28,140
======================================  ==================  ==================

The worst endpoints at global route are slice 0's ``root_line[12]`` from the
register block (-29.1 ps), the north strip's fill data registers (-22.7 ps),
slice 3's ray relay (-18.8 ps) and slice 0's ``update_valid[1]`` (-15.6 ps).
Hold repair at global route stopped on ``u_miss_merge/out_data[4]`` at -12.0
ps with its margin (RSZ-0064) after 42 minutes.

The detailed route read 10,241, 2,275, 1,233, 508, 414, 396, 220, 220, 176,
170, 128, 98 and 95 violations in its first thirteen passes (1 h 55 min), the
later passes up to 14 minutes each with one worker busy, then 36 to 38 from its
19th pass to its 27th, where it was stopped after 2 h 39 min. At the tenth pass 89
of its 128 violations lay in the south-east corner's leaf lanes (x 580 to 600
um, y 20 to 40 um), where the third pass's route also left most of its
markers. The top has no routed database, sign-off run, flat
timing or crossing-skew check on this build.

