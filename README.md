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
in its commit. The RTL is complete at full size and passes its testbench, with mutants and coverage over their bars at every level. All three
levels are placed at 1.0 GHz within 11 ps of the period (slice -5.1 ps, node cache
-10.2 ps, top -7.5 ps on the partitions' placed views). The slice is routed to GDS
with no DRC marker, and its first full `signoff` run passed timing in both modes
at every corner (+8.0 ps setup, +1.0 ps hold), DRC, LVS, equivalence and the
gate-level bench, and failed on scan-enable slew, three unbuffered scan outputs,
one port register's skew and 1.011% of IR drop (`runs/signoff_slice.rst`). The node cache has a clock tree, but its global
route overflows in the bank bands, which needs a floorplan change. The top's first
clock tree failed (837 ps of spread), and a global route of the placed top reads
its strips over their tracks. Each figure below
names its run; `runs/runs.rst` lists the runs with their commits, and `runs/` has
their records.

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clock, setup at SS with 5% OCV and 30 ps, placed | WNS >= -50 ps (trial), >= 0 at sign-off | slice -5.1 ps, node cache -10.2 ps (placements of routing run 1, commit 1d9b7c7); top -7.5 ps (placement 11, commit a4864b7) | `runs/routing.rst`, `runs/placement.rst` |
| clock after the tree and global route | WNS >= 0, hold >= 0 | slice -4.6 ps setup, +9.8 ps hold (both corners); node cache -69.0 ps after its tree, global route not converged; top tree spread 837 ps, repair stopped at -859 ps | `runs/routing.rst`, `runs/top_clock_tree.rst` |
| routed, flow's extraction | WNS >= 0, hold >= 0, no DRC | slice +8.0 ps setup (SS), +0.7 ps hold (FF), 0 DRC markers, 0 antenna violations, GDS written | routing run 1, commit 1d9b7c7, `runs/routing.rst` |
| bank-select margin (R12) | >= 120 ps | 147.8 ps worst (request line 1), fill 256.3 ps, cache placement of routing run 1 | flow report `place_report.txt` |
| sustained all-hit workload | >= 75% of peak | 96.4% of a peak of 2 visits/cycle (`BOX_LANES` = 2); re-requested steps count as visits | testbench run `workload`; `signoff --only bench` at every level passes |
| ray to ray record / slice to east pins / hit to box tester | <= 5 / 4 / 7 cycles | 4 / 3 (4 with contention) / 6 (7 after a wait), by register count; the testbench measures pin to pin only | design; testbench run `latency` |
| cells per slice / node cache / top (estimates; size check 1.5 times 48,000 / 38,000 / 20,000) | about 24,000 / 19,000 / 10,000 | 90,796 / 28,027 synthesized; 89,427 / 35,935 / 19,778 placed; the slice is over the size check (`signoff/pending`) | flow synthesis and placement reports |
| utilization at floorplan | slice 52%, cache 46% | slice 51.3%, cache 48.8% | `make check-targets` on the placed databases |
| outline | 1.6 : 1, channels <= 12 um | 571.776 x 357.504 um (1.599), channels 11.904 and 12.000 um | `make check-targets` |
| SLVT share | <= 25% per level | 0% | `scripts/check_floorplan.tcl` |
| scan | full scan, 4 chains per partition | every chain shifts its pattern in simulation: slice 4 chains of 4,238 to 4,239 flops (placed and routed netlists), cache 4 of 1,704 to 1,705, top 22 chains (79,136 flops with the partitions) | `make scan-shift` on the placed netlists; `CHECK_STAGE=final` on the routed slice (`runs/routing.rst`) |
| control outputs known after reset | no X or Z | none unknown for 300 cycles after minimum resets | `make four-state` (Icarus) |
| mutants caught | 26 of 30, and 14 of 20 in control | slice 26 (16 of 20 in control), node cache 27 (20 of 20), top 28 (16 of 20) | CI trial run of commit 92def8e; `runs/mutants.rst` |
| coverage | 90% of lines and branches | lines / branches: top 98.93% / 96.90%, slice 98.01% / 94.85%, node cache 100% / 100% | `runs/coverage.rst` |
| sign-off of the routed slice | SIGNOFF PASS | FAIL: timing (+8.0 ps setup, +1.0 ps hold, both modes, SS/TT/FF), DRC, LVS, equivalence, gate-level bench, power (60.7 mW) pass; electrical (30 scan-enable pins at 335.8 ps against 320, three scan outputs without a port buffer), clocks (one port register at 60.5 ps against 50), IR drop (1.011% against 1%) fail; size open | sign-off run 1, `runs/signoff_slice.rst` |
| sign-off of the node cache and the top | SIGNOFF PASS | not run (no routed database) | - |
| ECO (XOR bank select) | netlist equivalent, instances reported | not started | - |

Open items with their figures are listed in `signoff/pending`. Beyond those, the
node cache's global route overflows (about 10,400 gcells, nearly all vertical, in
the two bank bands beside the data SRAM columns, `runs/routing.rst`); the top's
strips read 82% to 116% of their tracks in a global route (R10), and its register
tree needs a trunk of its own (`runs/top_clock_tree.rst`); the flow's own estimate
of the slice's IR drop reads 7.6% against the partition's 1% share; and the
partitions' clock trees differ by 95 ps of insertion delay.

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
| `make ci` | the CI test command (`.ci/run`): model tests, bench and mutants on every level, the slice through global placement, early constraint checks on every level, the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | runs both Murphi models and their planted faults (outside CI) |
| `make place-rtu_slice` (and the other levels) | synthesis, floorplan and placement |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | clock tree, global route (fails on overflow), detailed route, fill and GDS; the top needs the partitions' views first |
| `make abstract-LEVEL` | a partition's LEF and one Liberty view per corner, each written in a session of its own |
| `make bench-LEVEL` | `signoff run` on the bench and mutants of one level |
| `make signoff-LEVEL` | the full `signoff run` of one level |
| `make scan-shift`, `make four-state` | scan shift simulation of every chain of every level, four-state reset simulation; `CHECK_STAGE=final` takes the routed netlists |
| `make flat-timing`, `make clock-check`, `make check-targets` | flat timing over the hierarchy in both modes at SS and FF, clock insertion and skew at partition crossings, utilization, channels, SLVT and outline |
| `make scan-shift-faults` (and `four-state-faults`, `check-targets-faults`, `check-clock-faults`) | each own check on a bad input, which must fail |

`build/` holds every result and is never committed.

Trials of the CI command on fresh clones of commits 92def8e and f05ec53, with an
empty HOME, passed every step in 36 and 33 minutes on this machine: about 20 for the bench and
mutants of the three levels side by side, and the rest for the slice's synthesis
and global placement, the node cache's synthesis, the early views and checks, and
the floorplan check. The own scripts of `scripts/checks.mk` and the flow beyond
global placement run outside CI.
