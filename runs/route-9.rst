Routing 9: a release build of trial B's flow, and the netlist's shorted scan outputs
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran at ab3b0bb in the clone of
route-8, brought forward by ``git pull`` (its build folder kept). Make took
the partitions' stages as built by their content hashes, built the top from
its floorplan (the flow of ca6401e, trial B of record top-2) and the second
stepping's top, and ran every own check. The release bars ran for the lane
and the manager only; the top's and the second stepping's were not run,
since their sign-off runs had already failed.

Results
-------

=====================  ===========================================================
Level                  Sign-off
=====================  ===========================================================
``pme_lane``           OPEN, 26 passed (slack -76.7 ps); release bar FAIL, 27 passed
``pme_manager``        PASS, 27 passed; release bar PASS, 28 passed
``pme_top``            FAIL, 20 passed: gatesim, equiv, rtl, structure, power;
                       open: ir, electrical (3 slew pins), levels
``pme_lane_respin``    OPEN, 26 passed (frozen, slack), as in route-8
``pme_top_respin``     FAIL, 19 passed: the base top's failures, and frozen, goals
=====================  ===========================================================

The top's timing repeated trial B to the last digit (setup +4.5 ps, hold
+8.9 ps, the same three slew pins at the APB reset synchronizer and
``output803``), so the top's stages ran the same way twice on this machine.
The XOR through M1 passed for the lane (19 layers) and the top (20), and
failed on the bad input (101 differences); the scan shift passed through
every chain. Flat timing at SS read setup -76.7 ps (the lanes' step), hold
+28.9 ps, and skew 122.9 ps with the derates, 9.6 ps worse than route-8
with the same clock flow.

The shorted scan outputs
------------------------

Five checks failed on the top's final netlist, not on its layout::

    fail loop: 20 combinational loops not listed under [[allow]] what = "loop":
      (output889, scan_feed_out_0_0, scan_feed_out_0_1, ...
    fail drivers: 20 nets with drivers that can fight ...: scan_out[0], scan_out[10], ...
    error final/build: the bench does not build: %Error: .../flat.sv:10626:17:
      Wire inputs its own output, creating circular logic (wire x=x)

*Cause.* ``feed_scan_nets`` (ca6401e) moved each scan output port onto the
new net of the last channel buffer and left the port's own net, named
``scan_out[N]``, on the partition's pin. The database is right, but the
netlist writer names a net by its name, so the partition's pin and the
first channel buffer stayed on ``scan_out[N]``, which in Verilog is the port
itself, and the port was then also assigned from the port buffer's net::

    BUFx4_ASAP7_75t_R scan_feed_out_0_0 (.A(scan_out[0]), ...
    assign scan_out[0] = \scan_out[0]889 ;

Each of the 20 fed scan outputs so had two drivers and a loop through its
chain in the netlist. The equivalence, structure and RTL checks, the
gate-level bench and the power check's activity bench read that netlist;
the layout checks (routing, LVS, DRC) read the layout and passed. Flat
timing, which reads the netlists, showed it as 40 partly annotated nets.
The drop check and ``scripts/top_drop.tcl``, which needs the power check's
instance currents, failed with it.

*Fix* (record top-3). A port keeps the net of its own name: the scan
output's chain now starts on a new net at the partition's pin, and the last
channel buffer drives the port's net. The same rule holds for the south
ports' buffers of top-3. With it, the top's netlist has no ``assign``
statement, and ``signoff run --only structure,equiv`` passes on trial E2 of
top-3.
