Slice ECO on the routed database
================================

The slice's first sign-off runs failed on three things that the routed
database can be mended for without a new route: 30 scan-enable pins of the
slot table at 335.8 ps of transition against 320 ps, three scan outputs driven
straight by their last chain flops, and one port register clocked 60.5 ps
before the registers' mean against a 50 ps limit (``signoff_slice.rst``).
``flow/scripts/eco_slice.tcl`` makes the edits on ``6_final.odb`` of routing
run 1, as the stage ``make eco-rtu_slice``, and writes its own results, GDS and
reports under ``build/flow/rtu_slice/eco``. Sign-off reads that database from
commit 2ad5ae0 on.

Edits
-----

Figures are the script's own extraction at the slow corner
(``eco_edits.txt``).

================  ===========================================  ================  ================
edit              what                                         before            after
================  ===========================================  ================  ================
scan enable       a BUFx6f takes 41 of the 67 loads of the      335.8 ps worst    136.1 ps on its
                  net that fed the slot-table pins              SE transition     loads, 282.0 ps
                                                                                  worst SE pin
port buffers      a BUFx16f (the type on ``scan_out[3]``)       no buffer         buffered
                  ahead of ``scan_out[0]`` to ``scan_out[2]``
port register     ``u_intake.write_data[243]`` moves to leaf   -60.6 ps from     -15.0 ps
                  20 of its own gated tree                      the mean
hold              a BUFx2 ahead of that register's D and SI     4.3 and 0.5 ps    18.3 and 16.5 ps
                                                                predicted (FF)    (FF)
================  ===========================================  ================  ================

The register is clocked through the intake's data clock gate, so it stays on
that gate's tree: an ungated leaf would load it every cycle. Its later clock
took hold slack from its own inputs, hence the two buffers.

Only new cells are legalized (every other instance is locked around
``detailed_placement``), the edited nets lose their wires, and global and
detailed routing run incrementally. The first run stopped 46 minutes in with
``DRT-1231`` (no access point) on a scan-enable pin that no edit touched,
because the router works over the whole die in every pass. The script now
removes that net's wire before routing and retries on the same error. The
second run routed in 46 minutes at eight threads (1,099, 1,012, 9 and 0
violations, 35.2 GB at its peak), with no antenna violation, and took 59
minutes with fill, extraction, the final report and the GDS.

=================  ============  ===========
flow extraction    before        after
=================  ============  ===========
setup, SS          +8.0 ps       +7.9 ps
hold, SS           +1.0 ps       +1.0 ps
hold, FF           +1.2 ps       +1.3 ps
cells              106,536       106,542
=================  ============  ===========

Sign-off
--------

``signoff run --only electrical,clocks,timing`` on the ECO database, with a
copy of the slice's configuration pointing at it, passed every item of those
three checks: the worst transition in both modes is 315.5 ps on an input
buffer (no scan-enable pin above 282 ps), every scan output has a port buffer,
port skew reads 34.3 ps at SS and 18.9 ps at FF against 50 ps, and timing reads
+7.9 ps of setup and +1.0 / +1.3 ps of hold (SS / FF). The run's verdict was
FAIL only because the four pending rows of those misses had nothing left under
them, so they were removed.

Not done
--------

The ECO has no sign-off configuration of its own with a ``[frozen]`` table;
that form is kept for the late change to bank selection. The register and the
pin that stopped the first route are named in the script, so the script
serves this database only.
