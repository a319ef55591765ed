Partition routing
=================

Both partitions were taken from placement through the clock tree and global
route with the project's flow (``make grt-rtu_slice`` at seven threads, ``make
grt-rtu_node_cache`` at three), with the slow and the fast corner loaded in
every stage from synthesis on. Placement was redone for this, since the corners
and the stage hashes changed, and came out close to the earlier run
(``place_report.txt``):

.. code-block:: text

   level rtu_slice: 89427 cells, 13267 um2 of cells, 2258 um2 of macros, core 30275 um2
   setup WNS -5.1 ps, TNS -50.7 ps, 23 endpoints failing
   level rtu_node_cache: 35935 cells, 5478 um2 of cells, 12800 um2 of macros, core 37433 um2
   setup WNS -10.2 ps, TNS -10.6 ps, 2 endpoints failing

Clock trees
-----------

Each tree is built by ``flow/scripts/cts.tcl`` with BUFx12 (LVT) buffers and
wires estimated on M5. The SRAM clock pins are taken off the clock net for the
build and then hung on the nearest leaf of the ungated register tree, 5 to
31 um from its buffer. The committed SDC is then read again, so that the port
budgets count from the registers' mean arrival, and setup and hold are
repaired at both corners (``cts_clock.txt``):

.. code-block:: text

   rtu_slice
   registers, slow: 16953 pins, arrival min 337.4 ps, mean 409.6 ps, max 449.9 ps, spread 112.5 ps
   SRAM clock pins, slow: 7 pins, arrival min 428.7 ps, mean 433.4 ps, max 439.8 ps, spread 11.1 ps
   mean arrival at registers for port budgets, slow: 383.1 ps
   rtu_node_cache
   registers, slow: 6819 pins, arrival min 458.3 ps, mean 509.8 ps, max 595.9 ps, spread 137.7 ps
   SRAM clock pins, slow: 12 pins, arrival min 533.1 ps, mean 558.9 ps, max 603.7 ps, spread 70.6 ps
   mean arrival at registers for port budgets, slow: 478.1 ps

The tree builder puts the clock gates (161 in the slice, 18 in the cache) on a
tree of their own and clocks them about 250 ps ahead of the registers, so the
paths into the gates' enables start the repair with up to 280 ps of skew
against them. The cache's tree is the longer of the two by 95 ps (signoff's
mean at the slow corner), although it has a third of the slice's registers,
because it spans the 317 um of the cache's height around the SRAM columns. The
two trees were left at their own insertion delays in this pass. ``cts.tcl``
can bring a level to a common target with root buffers
(``CLOCK_INSERTION_TARGET``), which has not been run yet.

Repair after the tree closed the slice and left the cache short:

.. list-table::
   :header-rows: 1

   * - level
     - before repair, setup / hold (slow)
     - after repair, setup / hold (slow)
     - hold (fast), after
   * - rtu_slice
     - -151.2 / -76.9 ps
     - +5.3 / -0.3 ps
     - -19.4 ps, 5 endpoints
   * - rtu_node_cache
     - -174.9 / -102.7 ps
     - -69.0 / +12.0 ps
     - +10.0 ps

The cache's worst path after the tree runs from ``u_miss.miss_event`` to its
output pin. The register is clocked 52 ps after the mean and sits far from the
pin, behind two long wire buffers (124 and 80 ps).

Global route
------------

The slice routed globally without overflow in 12 minutes. Hold buffers took it
from 89,427 to 106,536 cells (56.9% utilization):

.. code-block:: text

   Total          3711779       1026233           27.65%             0 /  0 /  0
   slow: setup WNS -4.6 ps, TNS -12.9 ps; hold WNS 17.2 ps, TNS 0.0 ps
   fast: setup WNS 155.8 ps, TNS 0.0 ps; hold WNS 9.8 ps, TNS 0.0 ps

Its worst paths run from the cache-answer status inputs to the tmax register of
the update engine (``u_update.engine_tmax``, eight endpoints).

The cache did not converge. In its first attempt the router was still removing
overflow when it was stopped, 30 minutes in. Its congestion report at the
fifteenth iteration held 10,433 overflowing gcells, nearly all vertical
(overflow 26,445 against 784 horizontal), spread over the full width of the two
bank bands (y = 60 to 120 um and 180 to 230 um), with almost none in the middle
band:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:u_bank0_data_hi.rdata\[76\] net:u_bank0_data_hi.rdata\[80\] ...
           comment: capacity:26 usage:27 overflow:1
           bbox = (95.1900, 189.8100) - (95.7600, 190.3800) on Layer -

Most nets named there are repair buffers' nets, the SRAM read data
(``u_bank*_data_*.rdata``) and the crossbar's selected lines
(``u_half_*.g_slice[].selected``). The data SRAMs block M1 to M4 in the bank
bands, and their pins all stand on one edge, so the lines that run north and
south past them have only M5 over the macros and M3 and M5 in the strips beside
them. The kit holds back 25% of every layer for global routing. The cache's own
``global_route.tcl`` keeps only 5% back on M3 and M5, which raised the vertical
capacity by 26% and 23%:

.. code-block:: text

   M3         Vertical      1191033       1112492          6.59%
   M5         Vertical      1086844        972558          10.52%

The second attempt still ended its 30 iterations with overflow, took the
non-default rule off two bank clock nets and began another 30, and was stopped
56 minutes in. The cache's congestion is a floorplan matter (outline, the SRAM
columns and the strips beside them) and is not solved by layer settings.

Detailed route of the slice
---------------------------

The slice's detailed route (``make final-rtu_slice`` at ten threads, from the
global route above) ran for 90 minutes and 34.7 GB. The router's own count went
from 31,870 violations after its first pass to 3,846, 2,382 and 13, and the final
check reads none. Antenna checks found no net or pin violation, so no diode was
added. Fill, the final report and the GDS followed (``6_final_report.txt``):

.. code-block:: text

   level rtu_slice at 6_final: 106536 cells, 14851 um2 of cells, 2258 um2 of macros, core 30275 um2
   detailed route: 0 markers
   timing with extracted parasitics:
     slow: setup WNS 8.0 ps, TNS 0.0 ps; hold WNS 1.0 ps, TNS 0.0 ps
     fast: setup WNS 161.4 ps, TNS 0.0 ps; hold WNS 0.7 ps, TNS 0.0 ps

Setup came out 12.6 ps better than at global route. The worst endpoints are the
completion ray ID registers of the slot table and ``node_req_slot[0]``
(13.6 ps). These are the flow's own figures with its extraction; sign-off
extracts and times the layout afresh. ``runs/rtu_slice_routed.png`` is the flow's
routing picture of the final database, reduced in size.

An earlier detailed route of the same database stopped in its third
optimization pass (1,060 violations at 60%), because the process that started it
ended. The run above began again from the global route.

Own checks on the routed slice
------------------------------

``make scan-shift-rtu_slice CHECK_STAGE=final`` traced and shifted the four
chains of the final netlist (``6_final.v``): 4,238, 4,238, 4,238 and 4,239
flops, each showing its 256-bit pattern after exactly its length, chain 3
inverted. ``make clock-check-rtu_slice-SS clock-check-rtu_slice-FF
CLOCK_STAGE=6_final`` read the routed tree with the flow's extraction:

=======  ===========================  ==========  ===================
corner   register insertion (ps)      skew (ps)   SRAM clock pins (ps)
=======  ===========================  ==========  ===================
SS       319.9 to 433.9, mean 382.7   114.0       398.4 to 409.7
FF       185.4 to 246.2, mean 222.2   60.7        231.2 to 240.1
=======  ===========================  ==========  ===================

The SRAM clock pins sit 20 ps after the registers' mean at SS, on the register
tree as intended.

Power grid
----------

The flow's own static analysis, run by hand on the slice's clock-tree database
(placement parasitics, the tool's default activity, 178 mW at the slow corner),
read a worst drop of 7.6% on VDD and 7.2% on VSS. The partition's share of the
drop is 1%. This is an estimate, not sign-off's figure at the workload's power,
but it is far enough off that the partition grid (M5 and M6 straps at a 5.4 um
pitch) needs a look before sign-off. The sign-off run of the routed slice, with
the workload's activity at the typical corner, read 1.011% (7.08 mV) at the
stack register file (``signoff_slice.rst``).

Not run or not checked
----------------------

- The cache's detailed route, final database and GDS, and its sign-off run.
- The slice's sign-off run.
- A common insertion delay for both partitions.
- The overflow line of ``5_1_grt_report.txt`` quotes the wrong line of the log
  (``Total Placement Failures``). The figures above are from the router's own
  table in ``5_1_grt.log``.
