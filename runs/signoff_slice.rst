First sign-off run of the routed slice
======================================

``signoff run signoff/rtu_slice.toml -j 8`` ran on the slice of routing run 1
(commit 1d9b7c7 for the flow, ``6_final.odb`` and ``6_final.gds``) in 24
minutes. It read both modes at the slow, typical and fast corners on its own
extraction. Timing, DRC, LVS, equivalence and the gate-level bench all passed,
and the verdict was FAIL on five checks:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail unread_input: 64 unread inputs not listed under [[allow]] what = "unread_input": node_rsp_data[120], ...
   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 30 pins over; worst u_slots.g_slot[50].line[8]$_DFF_P_/SE 0.3358 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2]
   FAIL  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.060547 ns (at most 0.05), u_intake.write_data[243]$_DFF_P_/CLK at 0.2968, mean 0.3574
   FAIL  ir           1 of 2 items passed
         fail drop/VDD: 1.011 % (at most 1), 7.08 mV at u_stack_ram0.u_macro (90.686, 112.848)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL rtu_slice (not signed off): 22 passed; failed: structure, ir, clocks, electrical, record; open: size

=================  ==========================  ===========================
figure             value                       note
=================  ==========================  ===========================
setup slack        +8.0 ps (func, SS)          scan shift +6.36 ns
hold slack         +1.0 ps (SS), +1.2 ps (FF)  +0.97 ps at TT
clock latency      357 ps                      skew 108 ps, slew 57.8 ps
power              60.7 mW                     workload activity, TT
IR drop            1.011% (7.08 mV)            limit 1%
cells              84,580 logic, 106,536       90,796 synthesized
                   placed
mutants            26 of 30, 16 of 20 control  same as CI
=================  ==========================  ===========================

The unread inputs are exactly the node format's reserved bits [127:120] and
[511:456], so they are now listed under ``[[allow]]`` with that reason, and
``--only structure`` passes. The scan-enable slew, the unbuffered scan outputs
(the chains are stitched after the flow buffers its ports) and the one early port
register are for an ECO stage on the routed database, which has not been written.
The drop sits at the stack register file in the middle of the slice and needs a
denser partition grid there. Each miss is in ``signoff/pending`` with its figure.
The record check needs the run's figures in ``runs/signoff.csv``, which the next
run writes with ``--record``.

Timing is the sign-off's own: the flow's figures for the same layout were +8.0 ps
setup and +0.7 ps hold, so the two extractions agree to well under a picosecond
on setup.

A second full run (``--record``, 21 minutes) on the same layout, with the reserved
bits allowed, passed structure as well and wrote its figures to
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL rtu_slice (not signed off): 23 passed; failed: ir, clocks, electrical; open: size

It read the pending list before the rows for ir, clocks and electrical were
added, so those three show as failed rather than open.

Run 3, on the ECO database
--------------------------

The third full run (``signoff run signoff/rtu_slice.toml --record``, five
threads, 29 minutes) read the slice's ECO database (``slice_eco.rst``,
commit 2ad5ae0), with the four pending rows of the mended misses removed. It
ended SIGNOFF OPEN: 25 checks passed, and only the two listed items stay open.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  clocks       10 of 10 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc           3 of 3 items passed
   PASS  lvs           7 of 7 items passed
   OPEN  size         fail cells: 84580 cells (at most 72000)
   OPEN  ir           fail drop/VDD: 1.011 % (at most 1), 7.08 mV at u_stack_ram0.u_macro
   SIGNOFF OPEN rtu_slice (not signed off): 25 passed; open: size, ir

Setup is +7.9 ps and hold +1.0 ps, power 60.7 mW, and the figures in
``runs/signoff.csv`` are this run's. The IR drop is unchanged, since the ECO
did not touch the grid.
