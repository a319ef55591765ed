Late change to bank selection, prepared as an ECO of the node cache
=====================================================================

The bank of a line becomes ``line[1:0] ^ line[3:2]``. Index and tag stay, so
every line still has one place. The frozen RTL, model and scripts are left as
they are: ``eco/bank_select.patch`` changes ``rtu_bank_select``,
``eco/sibling_layout.patch`` gives the case generator a layout with siblings
four lines apart, and ``make`` applies both to a copy under ``build/eco/src``
(``eco/eco.mk``). The layout work is ``flow/scripts/eco_cache.tcl`` on the
routed cache. The closing build places the spare groups after global
placement (``flow/scripts/spare_cells_cache.tcl``). So far everything was run on the third-pass cache, which
has no spares. The detailed route of the ECO has not been run.

Workload before and after
-------------------------

The generator's new option ``--layout siblings`` takes every 16 lines column
by column, so nodes numbered in a row, and with them most sibling groups,
lie four lines apart. It writes to its own folder, and the default layout
still writes the committed cases unchanged (``python3 model/gen_cases.py``,
then ``git diff --exit-code tests/cases``, passed).
On that layout the model's traversals put 42.6% of the visits on bank 0 with
the old function, and 27.8% with the new one.

``make eco-bench`` builds the testbench with Verilator on the frozen RTL and
on the patched copy and runs ``+test=workload`` on each layout (6,045-cycle
window, all hits, ``BOX_LANES`` = 2):

==========  ========  ====================  ==================  =======
RTL         layout    visits per cycle      ``visit_rate_pct``  bench
==========  ========  ====================  ==================  =======
frozen      breadth   1.928                 96.4                pass
frozen      siblings  1.843                 92.2                pass
patched     breadth   1.937                 96.9                pass
patched     siblings  1.937                 96.9                pass
==========  ========  ====================  ==================  =======

The change buys 4.7 points on the sibling layout. It is small because two
lanes ask for at most two nodes a cycle from four banks, so bank 0 is still
below one request a cycle. The twelve runs of the cache's bench list all
pass on the patched RTL.

Synthesis of the patched RTL
----------------------------

``make eco-synth`` gives 27,648 cells, as the frozen synthesis does. The only
change is in the five ``rtu_bank_select`` modules, whose ten BUFx2 became ten
XOR2x1 (LVT). Every other cell and register keeps its name, because the
module keeps its hierarchy. This netlist is ``files.synth`` of
``signoff/rtu_node_cache_eco.toml``.

The ECO stage
-------------

``rtu_bank_select`` is pure wiring in the frozen netlist, and the floorplan's
buffer removal merged each bank net into its line net, so in the routed
database the bank loads share a net with the line's own loads. The script
reads the frozen synthesized netlist, where the bank still has nets of its
own, and sorts the loads below each line net by cell name. It then groups
the bank pins by the net they hang on and gives each group an XOR. One input
is that net, the other is the nearest net of the line bit two up. A spare
XOR2 within 30 um is used, and otherwise a new cell is placed.
Every other cell is locked around ``detailed_placement``, the edited
nets lose their wires, and global routing runs incrementally.

``make eco-cache-grt`` (``ECO_DETAILED_ROUTE = 0``, four threads) ran it up to
and including ``global_route -end_incremental``. It was run on a copy of the
third-pass ``6_final.odb``, and on the same copy with five spare groups (two
XOR2 each, named as the closing build names them) added and legalized, as a
stand-in for the closing build:

=================  =========  ===========  =====  =======  =======  =====  ==============
database           XOR cells  from spares  added  removed  resized  moved  nets rerouted
=================  =========  ===========  =====  =======  =======  =====  ==============
third pass         18         0            18     0        0        0      48
with spare groups  18         8            10     0        8        0      52
=================  =========  ===========  =====  =======  =======  =====  ==============

The eight resized cells are spares swapped from RVT to LVT. Slice 3's two
spares stood 34 and 38 um from their loads and were left in place. The
closing build's groups hold four XOR2 each and stand at the middle of the
line bits' loads, and the flow's margin covers bits 0 to 3. The ECO now
takes the nearest free XOR2 of the group (``spare_bankK_xor2_0`` to ``_3``);
that choice has not been run yet.

Timing of the bank paths
~~~~~~~~~~~~~~~~~~~~~~~~

The stage does not read timing after global routing, because
``estimate_parasitics -global_routing`` after the incremental route stopped
OpenROAD with a segmentation fault. A scratch read took the committed SDC and
``estimate_parasitics -placement`` on the frozen database and on the third-pass
ECO database. It reports the worst slack through the moved bank pins. Both
columns are estimates, not sign-off figures:

==========================  ============  ============  ==========  ==========
instance, bank bit          setup SS      setup SS      hold FF     hold FF
                            before        after         before      after
==========================  ============  ============  ==========  ==========
``g_slice[0]`` bank[0]      152.7 ps      -18.3 ps      42.1 ps     48.9 ps
``g_slice[0]`` bank[1]      158.9 ps      6.1 ps        89.3 ps     75.3 ps
``g_slice[1]`` bank[0]      147.1 ps      -118.6 ps     12.0 ps     10.8 ps
``g_slice[1]`` bank[1]      146.0 ps      -49.2 ps      9.0 ps      -39.0 ps
``g_slice[2]`` bank[0]      143.7 ps      -124.8 ps     97.0 ps     98.9 ps
``g_slice[2]`` bank[1]      111.6 ps      -4.3 ps       98.1 ps     72.4 ps
``g_slice[3]`` bank[0]      72.3 ps       -146.6 ps     69.1 ps     68.2 ps
``g_slice[3]`` bank[1]      68.4 ps       10.0 ps       113.5 ps    99.4 ps
``u_fill`` bank[0]          186.8 ps      96.0 ps       119.3 ps    115.1 ps
``u_fill`` bank[1]          221.7 ps      124.7 ps      94.6 ps     91.1 ps
==========================  ============  ============  ==========  ==========

In the first trial, with one RVT XOR per bit on the input buffers' nets,
the worst path ran from ``line[2]`` into the window's bank request::

  req_line[80] (in)                                 934.2
  hold21055/Y (HB4xp67_ASAP7_75t_R)     216.2      1150.4
  spare_bank3_xor2_0/Y (XOR2x1_ASAP7_75t_R) 141.5  1291.9
  ...
  g_slice[3].u_queue.want[0]$_SDFFE_PN0P_/D        1591.4
  slack (VIOLATED)                                 -157.6

The 120 ps that the flow kept on the bank paths covers ``line[1:0]`` only.
Bits 2 and 3 carry hold delay cells of 150 to 216 ps at SS next to the pins,
since every input has 0 ps of minimum delay and the queue's registers are
clocked about 100 ps before the mean. That trial also read -105.8 ps of hold,
because bank loads behind hold cells lost them. One XOR per load net,
the nearest net for the second input and the LVT cell cured most of the hold
(-39.0 ps left). Setup was not cured.

Still to run
------------

* A closing build whose flow margin covers ``line[3:0]`` of each request and
  fill line, or a repair step in the ECO for the bank paths. Then this
  timing is read again.
* ``make eco-cache`` on the closing cache: detailed route, fill, final
  report, netlist and GDS. It needs about 25 GB and was not run.
* ``signoff run signoff/rtu_node_cache_eco.toml``. Only ``signoff validate``
  and ``--only lock,design`` were run, and both passed. Bench on the patched
  RTL, gate simulation and equivalence on the ECO netlist, ``[frozen]``, the
  visit-rate goal and the change count figures have not been run.
