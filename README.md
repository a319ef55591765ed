# Fairmont-RTU

Fairmont-RTU is the stackless BVH traversal unit of one shader multiprocessor of a
GPU ray-tracing core. Rays come in from the west, each walks a four-wide BVH with a
four-entry short stack and a restart trail, leaf hits leave east to the triangle
unit, and nodes come from the unit's own 16 KB node cache, whose misses go north to
the L1. It is built for ASAP7 at 1.0 GHz as a hierarchy: four copies of the
hardened traversal slice `rtu_slice`, one hardened node cache `rtu_node_cache`
(28 SRAM macros in all), and the top `rtu_top`.

<img src="runs/rtu_slice_routed.png" width="420" alt="rtu_slice after detailed routing on M2 to M6: the ray-record SRAM at the east edge facing the cache, the stack and trail register files in the middle">

*`rtu_slice` after detailed routing (routing run 1).*

**Status: not signed off.** The RTL is frozen at commit 067744b: from there on
an RTL change needs a reason from a report, a review or a failing test, written
in its commit. The RTL is complete at full size and passes its testbench, with
mutants and coverage over their bars at every level. Every level was rebuilt
from synthesis in the third pass (`runs/third_pass.rst`), and every level
has a GDS and a full sign-off run of that build (`runs/third_pass_checks.rst`
for the top, flat timing and the own checks); the figures here come from that
build unless a row says otherwise.

- `rtu_slice`: routed to GDS (0 router markers) with the former ECO fixes
  moved into placement and the clock tree (scan-out port buffers, SRAM clock
  pins on leaf copies, 1,095 early port registers delayed). Its ECO stage
  edited nothing. Full sign-off run with `--record`: SIGNOFF FAIL, 24 checks
  pass (LVS, DRC, routing, IR drop, electrical, port skew, equivalence,
  gate-level bench, power 61.1 mW); failed: slack (setup -1.8 ps at SS on one
  input-to-SRAM path) and clocks (clock slew 93.5 ps at TT on 5 pins); open:
  size. An ECO for both (a threshold swap whose nets are routed again, and
  the one far register moved to a leaf) did not finish its route: it stopped
  on pins without access points and was stopped by hand
  (`runs/third_pass_checks.rst`); the ECO database without edits stands.
- `rtu_node_cache`: routed to GDS with 3,515 router markers left in its bank
  bands after seven passes. Full sign-off run with `--record`: SIGNOFF OPEN,
  20 checks pass; routing, DRC, LVS, slack, clocks, electrical and IR drop
  stay open, each with its row in `signoff/pending`.
- `rtu_top`: run E laid out on this build's partition views, detour buffers
  spread along the cache: global route without overflow, detailed route
  through six passes to 296 violations in the south-east corner, final
  stage and GDS. Full sign-off run with `--record`
  (`runs/third_pass_checks.rst`): SIGNOFF FAIL, 21 checks pass (equivalence,
  crossings, structure, gate-level bench, coverage, mutants, power 322.7 mW
  among them); failed: DRC (156 markers, nearly all in the south-east leaf
  lanes), clocks (clock slew 254.6 ps, port skew up to 84.9 ps) and levels
  (the slice's run fails); open: routing, IR drop (4.427% at the M9 bumps),
  LVS (17 shorts), slack (setup -313.2 ps at SS, hold -22.2 ps at FF) and
  electrical (slew 992.2 ps).
- Flat timing on sign-off's extracted parasitics, both modes at SS and FF
  (`runs/third_pass_checks.rst`): func setup -313.2 ps at SS, +11.6 ps at FF;
  hold -80.5 / -68.9 ps (func), -62.6 / -62.0 ps (scan_shift). Every partition
  crossing misses the 30 ps skew limit (up to 204.1 ps at SS): the cache's
  routed tree came out 58 ps later than the clock-tree stage the top was
  balanced to, and the top's partition feeds were balanced on placement
  parasitics. The partitions are not built to one insertion delay (slice
  413.9 ps, cache 521.3 ps at SS after routing).
- The own checks on the routed netlists pass: scan shift of every chain
  (4 + 4 in the partitions, 22 at the top), four-state reset, targets and floorplan (after the
  plan took in the cache's turned inner banks).

Each figure below names its run; `runs/runs.rst` lists the runs with their
commits, and `runs/` has their records.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps, placed | WNS >= -50 ps (trial), >= 0 at sign-off | slice -5.1 ps, node cache -10.2 ps (placements of routing run 1, commit 1d9b7c7); top -7.5 ps (placement 11, commit a4864b7) | `runs/routing.rst`, `runs/placement.rst` |
| clock after the tree and global route | WNS >= 0, hold >= 0 | third pass: slice after its tree +6.1 ps setup, +9.8 ps hold, at global route -7.8 ps (13 endpoints), +8.9 ps hold; node cache after its tree -87.4 ps (3 endpoints), +10.0 ps hold, at global route -168.2 ps, -45.0 ps hold; top run E after its tree -93.2 ps, -43.0 ps hold, at global route -206.6 ps (74 endpoints), -36.5 ps hold (183 endpoints at FF) | `runs/third_pass.rst` |
| routed, flow's extraction | WNS >= 0, hold >= 0, no DRC | third pass: slice -1.8 ps setup (one endpoint, after its ECO), +1.4 ps hold, 0 markers; node cache -178.8 ps, -25.0 ps hold, 3,515 markers; top run E -313.2 ps, -25.8 ps hold, 296 markers; GDS for every level | `runs/third_pass.rst` |
| bank-select margin (R12) | >= 120 ps | 147.8 ps worst (request line 1), fill 256.3 ps, cache placement of routing run 1 | flow report `place_report.txt` |
| sustained all-hit workload | >= 75% of peak | 96.4% of a peak of 2 visits/cycle (`BOX_LANES` = 2); re-requested steps count as visits | testbench run `workload`; `signoff --only bench` at every level passes |
| ray to ray record / slice to east pins / hit to box tester | <= 5 / 4 / 7 cycles | 4 / 3 (4 with contention) / 6 (7 after a wait), by register count; the testbench measures pin to pin only | design; testbench run `latency` |
| cells per slice / node cache / top (estimates; size check 1.5 times 48,000 / 38,000 / 20,000) | about 24,000 / 19,000 / 10,000 | 90,796 / 28,027 synthesized; 89,427 / 35,935 / 19,778 placed; the slice is over the size check (`signoff/pending`) | flow synthesis and placement reports |
| utilization at floorplan | slice 52%, cache 46% | slice 51.3%, cache 46.4% at 120.96 um (a trial at 128.256 um read 43.7% and was reverted) | `make check-targets` (floorplan check) |
| outline | 1.6 : 1, channels <= 12 um | 594.432 x 371.52 um (1.6000), strips 35.04 / 19.008 / 21.312 um (south, north, west and east); channels 11.904 and 11.880 um beside the cache, 12.000 um between slices | `make check-targets` on the placements of this pass |
| SLVT share | <= 25% per level | 0% | `scripts/check_floorplan.tcl` |
| scan | full scan, 4 chains per partition | every chain shifts its pattern in simulation: slice 4 chains of 4,238 to 4,239 flops (placed and routed netlists), cache 4 of 1,704 to 1,705, top 22 chains (79,136 flops with the partitions) | `make scan-shift` on the placed netlists, and with `CHECK_STAGE=final` on the routed netlists of the third pass (`runs/third_pass_checks.rst`) |
| flat timing, extracted, every mode and corner | WNS >= 0, hold >= 0 | func: setup -313.2 ps (SS), +11.6 ps (FF); hold -80.5 / -68.9 ps; scan_shift: setup met, hold -62.6 / -62.0 ps | `make flat-timing FLAT_SOURCE=signoff` on the sign-off runs of the third pass, `runs/third_pass_checks.rst` |
| skew at partition crossings | < 30 ps | up to 204.1 ps at SS, 141.3 ps at FF (all ten crossings over); registers' mean arrival slices 653.7 to 686.4 ps, cache 802.7 ps, top 710.0 ps at SS | `make clock-check CLOCK_STAGE=6_final`, `runs/third_pass_checks.rst` |
| control outputs known after reset | no X or Z | none unknown for 300 cycles after minimum resets | `make four-state` (Icarus), also on the routed netlists of the third pass |
| mutants caught | 26 of 30, and 14 of 20 in control | slice 26 (16 of 20 in control), node cache 27 (20 of 20), top 28 (16 of 20) | CI trial run of commit 92def8e; `runs/mutants.rst` |
| coverage | 90% of lines and branches | lines / branches: top 98.93% / 96.90%, slice 98.01% / 94.85%, node cache 100% / 100% | `runs/coverage.rst` |
| sign-off of the routed slice | SIGNOFF PASS | FAIL: 24 checks pass (LVS, DRC, routing, IR drop, electrical, port skew, equivalence, gate-level bench, power 61.1 mW); failed: slack (setup -1.8 ps at SS, one endpoint), clocks (clock slew 93.5 ps at TT on 5 pins); open: size (84,580 cells against 72,000) | full run with `--record` of the third pass, `runs/third_pass.rst` |
| sign-off of the node cache | SIGNOFF PASS | OPEN: 20 checks pass (gatesim, equivalence, electrical scan-out buffers among them); open, each listed: routing and DRC (3,515 router markers, 142 DRC markers), LVS (232 shorts), slack (setup -76.5 ps at SS, hold -25.1 ps at FF), electrical (695.8 ps slew), clocks (port skew 67.2 ps), IR drop (1.396%) | sign-off run 2 of the third pass, with `--record`, `runs/third_pass.rst` |
| sign-off of the top | SIGNOFF PASS | FAIL: 21 checks pass; failed drc (156 markers), clocks (clock slew 254.6 ps at TT, port skew 84.9 ps at FF), levels (the slice's run fails); open, each listed: routing (296 markers), IR drop (4.427% VSS, 3.952% VDD at the M9 bumps), LVS (17 shorts), slack (setup -313.2 ps at SS, hold -22.2 ps at FF), electrical (992.2 ps slew) | full run with `--record` of the third pass, `runs/third_pass_checks.rst` |
| ECO (XOR bank select) | netlist equivalent, instances reported | not started | - |

Open items with their figures are listed in `signoff/pending`. Beyond those, the
node cache's global route leaves 627 overflowing gcells in the bands beside its
SRAM pairs, which it leaves to the detailed router (`runs/cache_routing.rst`,
`runs/third_pass.rst`). Repair runs on the first global route, and the
second route that the detailed router follows takes other ways, so the
routed timing of the cache is open. The top's long crossings (a slice's ray
credit to the intake's return count round the cache, the update room, the
done merge) miss setup by up to 313 ps once routed and need room in the
strips or a register on the way; the top's registers on its input ports are
clocked up to 187 ps after the mean at FF at global route (run E), which leaves hold misses that
repair does not close. Each partition's LEF covers its outline with
obstructions, and the routed LEF of each partition equals its clock-tree
views in this build (`scripts/check_views_match.sh`; the top's final stage
runs it). The slice's ECO swaps RVT cells to LVT on short setup paths and
routes the swapped cells' nets again (made alone, the swap left their wires
short of their pins at sign-off); that ECO has not finished a route yet. The
scan stitching names each scan-out buffer and its net alike; the final
stage of the cache and the top, and the slice's ECO, rename the nets apart,
since the netlist could not otherwise be read.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtu_pkg.sv` holds `BOX_LANES` |
| `macros/` | behavioral models of the SRAM macros |
| `tb/` | self-checking top-level testbench (twelve runs) |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `tests/` | the model's unit tests, generated cases in `tests/cases/` |
| `constraints/` | SDC per level and mode (`func`, `scan_shift`) |
| `flow/` | ORFS settings per level and the project's hook scripts |
| `scripts/` | the project's own checks |
| `signoff/` | `signoff` configurations, locked limits, the pending list |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, run records, layout pictures |

## Building and testing

The project needs the machine's `signoff` command (its sign-off tool), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog and Python 3 with NumPy; `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the CI test command (`.ci/run`), its steps side by side: model tests, bench, coverage and mutants on every level, the slice through global placement, early constraint checks on every level, the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models and their planted faults (outside CI) |
| `make place-rtu_slice` (and the other levels) | synthesis, floorplan and placement |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | clock tree, global route (the slice's fails on overflow; the cache and the top repair on a first route and route afresh in a second session, leaving the overflow to the detailed router), detailed route, fill and GDS; the top's synthesis needs the partitions' clock-tree views, its final stage their routed layouts |
| `make views-LEVEL` | a partition's LEF and one Liberty view per corner from its clock-tree database, each corner in a session of its own: the views the top is laid out on |
| `make eco-rtu_slice` | the scripted ECO on the routed slice (scan-enable split, scan-out port buffers, named port registers and registers far from their clock driver moved or delayed, SRAM clock pins on leaf copies, RVT to LVT swaps on short setup paths with their nets routed again unless `ECO_SETUP_SWAP=0`; with `ECO_SCAN_ENABLE_AFRESH`, scan-enable nets routed afresh), which sign-off reads; with nothing to edit it neither places nor routes |
| `make signoff` | every level to GDS, the `signoff run` of each level, and the own checks on the routed levels (hours, outside CI) |
| `make abstract-LEVEL` | a partition's LEF and one Liberty view per corner from its routed database (the slice's from its ECO, `abstract-eco-rtu_slice`), each written in a session of its own; sign-off times the top on these, and the top's final stage runs only once their LEF equals the clock-tree views' (`scripts/check_views_match.sh`) |
| `make bench-LEVEL` | `signoff run` on the bench and mutants of one level |
| `make signoff-LEVEL` | the full `signoff run` of one level |
| `make scan-shift`, `make four-state` | scan shift simulation of every chain of every level, four-state reset simulation; `CHECK_STAGE=final` takes the routed netlists |
| `make flat-timing`, `make clock-check`, `make check-targets` | flat timing over the hierarchy in both modes at SS and FF, clock insertion and skew at partition crossings, utilization, channels, SLVT and outline |
| `make scan-shift-faults` (and `four-state-faults`, `check-targets-faults`, `check-clock-faults`, `views-match-faults`) | each own check on a bad input, which must fail |

`build/` holds every result and is never committed.

Trials of the CI command on fresh clones of commits 92def8e, f05ec53, 2ad5ae0,
69b1e4e and 0e7610c, with an empty HOME, passed every step in 36, 33, 32, 32 and
37 minutes on this machine (the last beside two flow runs); a trial on commit
95f4807 passed in 35 minutes beside two sign-off runs, and one on commit
09f00a9 in 33 minutes beside the top's sign-off run (the commits after it
change records and the pending list only): about 20 for the bench and
mutants of the three levels side by side, and the rest for the slice's synthesis
and global placement, the node cache's synthesis, the early views and checks, and
the floorplan check. The own scripts of `scripts/checks.mk` and the flow beyond
global placement run outside CI.
