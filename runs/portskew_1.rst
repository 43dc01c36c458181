Registers on port paths against their mean clock arrival (run portskew_1)
=========================================================================

In run ``signoff_6`` sign-off's ``clocks`` check failed on one item::

    port_skew/func/SS/clk  0.051676 ns (at most 0.05), u_bridge.op_wdata[20]$_DFF_P_/CLK at 0.5041,
                           mean 0.4524; 1 of 3667 port registers over

The tree's balance step (``flow/scripts/clock_balance.tcl`` up to commit ``993f6fb``)
found its port registers by walking the netlist from the stream, bus and time ports
through buffers and inverters: 3,660 registers, and ``u_bridge.op_wdata[20]`` was not among
them. This run reads the databases of ``signoff_6`` outside the make with small scripts
(four threads, the flow's two corners, the functional SDC read after the parasitics) and
then runs the tree stage with the new step on ``3_place.odb`` of ``signoff_6``.

Which registers sign-off counts
-------------------------------

The timer's own set, the endpoints of ``get_fanout -from [all_inputs -no_clocks]
-endpoints_only`` and the startpoints of ``get_fanin -to [all_outputs] -startpoints_only``,
SRAMs and clock gates aside, holds 3,667 registers of ``clk`` on ``4_cts.odb`` of
``signoff_6``, sign-off's count, and ``u_bridge.op_wdata[20]`` is among them. That
register's data input comes from ``u_bridge.payload_wdata[20]`` on ``hclk`` through one
inverter (the crossing's ``set_max_delay -ignore_clock_latency`` path); why the timer's
fanout reaches it from a port was not traced further.

Where its clock comes from
--------------------------

Arrival of ``u_bridge.op_wdata[20]/CLK`` at SS, late rising, against the mean of the
3,667 registers:

======================================  ==========  =========  ========
Database                                 register    mean       offset
======================================  ==========  =========  ========
``4_cts`` of ``signoff_6``, estimate     526.7 ps    498.2 ps   +28.5
``6_eco`` of ``signoff_6``, extraction   537.7 ps    473.9 ps   +63.7
sign-off, ``6_eco`` of ``signoff_6``     504.1 ps    452.4 ps   +51.7
======================================  ==========  =========  ========

The register hangs on the ``op_clk`` branch of the bridge's clock gate
``u_bridge.u_op_gate.u_icg``, with two balance buffers ahead of the gate. Its whole
branch moves against the mean once routed: the ``clk`` leaf net ahead of the gate,
driven by ``clkbuf_leaf_5_clk``, took 14.3 fF by the estimate and 23.9 fF extracted, and
that buffer's delay rose from 54.5 to 76.5 ps, while the tree as a whole came out 24 ps
earlier than estimated. The flow's arrivals on the same extraction stand up to 12 ps
further from the mean than sign-off's (+63.7 against +51.7 ps here); the corner
definitions of the two differ and were not compared further. The other registers of the
set lay within -24.2 and +46.2 ps on the extraction (flow's reading).

The step that holds them
------------------------

``flow/scripts/port_clock.tcl`` finds the set as above and moves each register beyond a
window of the set's own mean at SS: a late one one buffer earlier (or, when the
clock-pin step gave it a buffer of its own, that buffer's input one buffer earlier), an
early one behind a ``BUFx2`` of its own. Each change is timed on the spot and taken back
unless the register comes closer to the mean, no other register of the set leaves the
window, none goes further than the worst before, and the moved pin's slew stays under
45 ps at SS. A first version without that trial moved ``u_port1.u_egress.out_tvalid``
onto an inner net of the tree, ``clknet_3_6_0_clk_regs``: its clock pin then read 184 ps
of slew at SS and another register on that net went from within the window to +44 ps.

The tree stage runs the step after the clock-pin step (window 25 ps) and again after
legalization. On ``3_place.odb`` of ``signoff_6``:

=================================================  =========  ==========  =========
Point in the tree stage                             mean       earliest    latest
=================================================  =========  ==========  =========
before the step                                     500.3 ps   -19.3 ps    +43.8 ps
after the step (1 move, 1 taken back)               500.6 ps   -19.6 ps    +26.3 ps
once legalized, after the step again (1 move,       498.4 ps   -23.3 ps    +36.8 ps
2 taken back)
=================================================  =========  ==========  =========

The second pass moved ``u_bridge.op_wdata[20]`` from +28.1 to -3.2 ps. It left
``u_port1.u_egress.g_stage[2].data[10]`` at +36.8 ps, whose move would have given 84.9 ps
of slew, and ``u_port1.u_egress.out_tvalid`` at +27.7 ps (184.4 ps). The same two stood at
+36.8 and +24.7 ps on the tree of ``signoff_6`` and passed sign-off there.

The ECO round runs the step on the extraction before its repairs with a window of 40 ps.
On ``6_eco`` of ``signoff_6`` it moved ``u_bridge.op_wdata[20]`` from +63.7 to +32.6 ps and
the own buffer of ``u_port1.u_egress.input_data[92]`` and ``[97]`` one level up (+46.2 to
+6.1 ps), and left the latest register of the set at +33.8 ps by the flow's estimate of the
changed clock nets. Neither the routed result nor sign-off's reading of it has been seen
yet: that is for the release run.
