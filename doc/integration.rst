Aulla-FTM integration notes
===========================

Aulla-FTM is the flow telemetry slice of the switch, one for each pair of 200GbE ports.
It is hardened flat in ASAP7 as the block ``aulla_ftm``, with twelve SRAM macros and its
power grid, and it runs at 1.0 GHz on ``clk`` and 250 MHz on ``hclk``. These notes
give what the chip needs to place, clock, power and time the block from its hand-off
views. What the block does at its ports is specified in the interface specification
(Aulla-FTM interface), and the plan (Aulla-FTM plan) explains how it is built.

Outline and pins
----------------

The figures in these notes are those of release 1.3.2 (commit ``bb45b4d``), a new base
with the held core reset, from its release run ``signoff_19`` (``runs/signoff_19.rst`` and
the records named after it). Where that record gives no figure, the notes quote release
1.3 (commit ``cb831dc``, run ``signoff_15``), on the same outline, grid, bumps and pin
orders, or release 1.2 (run ``signoff_10``, ``runs/signoff_9.rst``), and they say so. The
sections on scan, power, IR drop, views and revisions have not yet been brought to release
1.3.2: where they name run ``signoff_16`` or ``signoff_18`` they give release 1.3.1's
figures, and release 1.3.2's are in ``runs/signoff_19.rst``, ``runs/signoff_19_ir.rst``
and ``runs/signoff_19_timing.rst``. The notes of release 1.2 are in
this file as of commit ``70494f3``, and those of release 1.1 as of commit ``21e8c31``.

The block is a rectangle of 157.788 by 251.370 um (run ``signoff_15``) with its origin at
the south-west corner. Release 1.3.1's abstract has the same outline in the read-back of
its first views (``runs/signoff_16_views.rst``). The core is inset by 1.08 um on each
side, which leaves the 155.628 by 249.210 um of the plan. Each signal pin is a rectangle
0.024 um wide and 0.192 um deep that touches its edge, and neighbouring pins are
0.192 um (four tracks) apart.

=======  =====  =====  ==================================================================
Edge     Layer  Pins   Contents, in slot order
=======  =====  =====  ==================================================================
west     M4     1,224  ``sw_eg0_`` and ``sw_ig0_`` from the south corner to the middle,
                       then ``sw_eg1_`` and ``sw_ig1_`` as their mirror image
east     M4     1,224  ``mac_eg0_`` and ``mac_ig0_``, then ``mac_eg1_`` and ``mac_ig1_``
                       in the same way
south    M5     576    ``pass_in``
north    M5     768    ``scan_in``, ``scan_out``, ``test_mode``, ``scan_en``, ``rst_n``,
                       ``time_in``, ``pass_out[287:0]``, ``clk``, ``pass_out[575:288]``,
                       ``hclk``, ``ahb_hresetn``, then the other AHB pins
=======  =====  =====  ==================================================================

Buses run from bit 0 upwards, from west to east on the north and south edges. On the
stream edges the egress and ingress bits of a port alternate (``sw_eg0_tdata[0]``,
``sw_ig0_tdata[0]``, ``sw_eg0_tdata[1]`` and so on) in the field order ``tdata``,
``tkeep``, ``tlast``, ``tvalid``, ``tuser``, so the control bits of both ports meet in the
middle of the edge, next to the stream band. In this floorplan slot ``k`` of the north
and south edges has its west side at x = 5.232 + 0.192 k um, and slot ``k`` of the west
and east edges has its south side at y = 8.256 + 0.192 k um. The abstract gives the
shape of each pin.

Over the whole outline the abstract obstructs M1 to M7, so the chip routes nothing
across the block. M8 and M9 over the block carry the block's supply (see Power).

Clocks
------

======  =========  ==========  ===========  ===========  =================================
Clock   Pin        Functional  Scan shift   Uncertainty  Domain
======  =========  ==========  ===========  ===========  =================================
clk     ``clk``    1,000 ps    10,000 ps    30 / 10 ps   streams, engines, SRAMs,
                                                         pass-through, registers
hclk    ``hclk``   4,000 ps    10,000 ps    100 / 10 ps  AHB slave, fabric side of the
                                                         bridge
======  =========  ==========  ===========  ===========  =================================

The uncertainties are for setup and hold. The two clocks are asynchronous, and each
crossing between them is inside the block behind a synchronizer or a handshake, so the
chip need not relate them.

Each clock has a tree of its own inside the block. Its insertion delay is the mean arrival
at the block's registers, measured from the clock pin in the functional mode with
sign-off's extraction, in release 1.3.2's sign-off (run ``signoff_19``).

======  ========  ========  ========  ===============
Clock   SS        TT        FF        Run
======  ========  ========  ========  ===============
clk     306.9 ps  242.9 ps  207.7 ps  ``signoff_19``
hclk    130.2 ps  97.1 ps   78.8 ps   ``signoff_19``
======  ========  ========  ========  ===============

The plan (Aulla-FTM plan, section Clock tree) gives the structure of the tree, with SLVT
clock gates and buffers and LVT leaves. In release 1.3 a ``clk`` register sits behind 9
to 13 cells of its tree, clock gates included, and an ``hclk`` register behind five
(``runs/signoff_15_tree.rst``, on sign-off's SS extraction). The insertion delay of
``clk`` at SS was 339.3 ps in release 1.2 (run ``signoff_10``) and 458.7 ps in release 1.1
(run ``signoff_8``).

The earliest and the latest register of each clock are in the timing models as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pin, and the
``.clocks`` file of each mode and corner in the views gives the mean.

The chip's tree must deliver each clock to the block's pin earlier than to the chip's
flops that exchange data with the block, by the insertion delay of the table. For
example, if the switch flops that drive ``sw_eg0_tdata`` see a rising edge of ``clk`` at
time T at SS, the block's ``clk`` pin must see it at T - 306.9 ps, and at T - 207.7 ps at
FF. The lead differs by 99.2 ps between the corners, and the chip's tree must give it at
each corner. The block's registers then tick on average with the chip's flops, which is
what the port budgets below assume. In an ideal-clock analysis at the chip, OpenSTA takes
the tree from the clock tree path arcs of the model (the "macro clock tree delay" line of
a path report). In a propagated analysis it is the chip's tree that must give the pin
this lead. In release 1.2 (run ``signoff_10``) the leads were 339.3 and 226.4 ps.

Port budgets
------------

The registers on the block's port paths are found as sign-off finds them, from the
inputs' fanout and the outputs' fanin. Release 1.3's tree table counts 3,669 of them on
``clk`` (``runs/signoff_15_tree.rst``). In release 1.3.2 the 3,665 port registers of ``clk`` are clocked within 19.6 ps of the
mean at SS, 19.1 ps at TT and 18.8 ps at FF, and the 102 of ``hclk`` within 3.1 ps (run
``signoff_19``). The specification allows 50 ps. The figures that follow are release
1.2's (run ``signoff_10``). In that release the 3,667 port registers of
``clk`` were within 32.2 ps at SS (the furthest, ``u_pass_through.pass_out[266]``, early),
30.0 ps at TT and 29.6 ps at FF (``u_port0.u_egress.out_tvalid``, late), and the 102 of
``hclk`` within 3.0 ps.

The block was closed with input and output delays that count from one register of each
clock, the register whose clock arrival is nearest the mean arrival of its clock. The SDC
names that register's clock pin with ``-reference_pin``. The helper that sign-off provides
for this (``at_mean_arrival``) picks the register when the SDC is read, so the SDC is read
after the parasitics, and at one corner it may pick a different register than at another.

A maximum input delay of 400 ps means that the data at the pin settles no later than
400 ps after the reference register's clock edge, and a minimum of 0 means that it does
not change before that edge. A maximum output delay of 400 ps leaves 400 ps of the period
to the chip after the data leaves the pin, and a minimum of 0 means that the block holds
the data at its pin until the reference edge.

==================================  ======  ==============  ==============
Ports                               Clock   Input max/min   Output max/min
==================================  ======  ==============  ==============
``sw_eg0_``, ``sw_eg1_``            clk     400 / 0 ps
``sw_ig0_``, ``sw_ig1_``            clk                     400 / 0 ps
``mac_ig0_``, ``mac_ig1_``          clk     450 / 0 ps
``mac_eg0_``, ``mac_eg1_``          clk                     450 / 0 ps
``pass_in``, ``pass_out``           clk     500 / 0 ps      500 / 0 ps
``time_in``                         clk     400 / 0 ps
AHB pins, ``ahb_hresetn``           hclk    1,800 / 0 ps    1,800 / 0 ps
``scan_in``, ``scan_out`` 0 to 14   clk     400 / 0 ps      400 / 0 ps
``scan_in``, ``scan_out`` 15        hclk    400 / 0 ps      400 / 0 ps
==================================  ======  ==============  ==============

The scan pins have these budgets in the functional mode, and 3,000 ps at both ends in the
shift mode, where the tester reaches them through the chip's pads. ``rst_n`` has no
budget. It is asynchronous, its path from the pin to the synchronizer is held within
1,000 ps, and it has no hold check. ``test_mode`` and ``scan_en`` are constants in both
modes. The budgets assume that a ``BUFx2_ASAP7_75t_R`` drives each input and that each
output sees 4 fF.

Timing margins
--------------

The table gives the worst slack inside the block and at its ports under the budgets
above, in ps. It is release 1.3.2's, from ``make timing-tables`` in run ``signoff_19`` on
sign-off's extraction of ``6_eco`` (``runs/signoff_19_timing.rst``, which also gives TNS,
failing counts and the worst path of each). No endpoint fails.

=====  =====  ========  ========  ========  ========  ========  ========
Mode   Clock  Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=====  =====  ========  ========  ========  ========  ========  ========
func   clk    55.7      224.5     293.0     11.6      10.1      5.7
func   hclk   608.6     727.2     792.1     27.6      14.4      6.4
shift  clk    115.2     339.0     458.7     11.6      10.1      5.7
shift  hclk   608.6     706.5     750.4     27.6      14.4      6.4
=====  =====  ========  ========  ========  ========  ========  ========

The hold margins are those of the block alone. The block was not timed flat inside a
chip netlist, where its hold may read a few picoseconds worse. The +5.7 ps at FF may
not cover that, so the chip should time the block flat.

Resets
------

=================  ======  ======================================  ======================
Reset              Domain  Behaviour at the pin                    Minimum pulse
=================  ======  ======================================  ======================
``rst_n``, low     clk     asynchronous, two-stage synchronizer    two ``clk`` periods
                           in the block, core held in reset for    (2 ns)
                           at least 24 cycles
``ahb_hresetn``,   hclk    sampled on ``hclk`` like an AHB input,  four ``hclk`` cycles
low                        released synchronously                  (16 ns)
=================  ======  ======================================  ======================

The core is in reset from the second ``clk`` edge after the first edge that samples
``rst_n`` low, and it runs normally from the second edge after the first edge that
samples it high, but not before it has been in reset for 24 cycles. It then clears all
memories in 256 cycles and sets STATUS.READY. The interface specification gives the exact
edges and the minimum pulse of two ``clk`` periods, which the synchronizer always samples
low at least once. With ``test_mode`` high the synchronizer and its hold are bypassed and
the pin resets the core directly.

``ahb_hresetn`` acts at the third ``hclk`` edge of a low pin, and a transfer whose
address phase is at the first edge that samples it high is accepted. The core keeps
running during a fabric reset.

The two resets may overlap only at power-up, when both are asserted together for at
least eight ``hclk`` cycles with both clocks running, and then released in either order.
Outside power-up a fabric reset must not begin while STATUS.CORE_RESET reads 1, and a
core reset must not begin during a fabric reset. The interface specification gives the
reason (the request toggle of the bridge).

Pass-through bus
----------------

The 576-bit egress bus of the neighbouring slice enters on the south edge and leaves on
the north edge. It passes two register stages on ``clk``, the first in a thin band along
the south edge and the second in the band along the north edge, so ``pass_out[i]`` is
``pass_in[i]`` two ``clk`` cycles earlier. The bus has no reset, no clock gate and no
valid bit, and it keeps passing while the core is in reset. Bit ``i`` of ``pass_in`` and
bit ``i`` of ``pass_out`` sit at the same x, in slot 99 + ``i`` below bit 288 and in slot
100 + ``i`` from bit 288 on, because ``clk`` takes the slot between them. For example,
``pass_in[17]`` and ``pass_out[17]`` are both in slot 116, at x = 27.504 um. Both ends
have a budget of 500 ps.

Test
----

All flops of the block are ASAP7 ``SDFH`` scan flops, on sixteen chains that were
stitched by placement and put in clock-leaf order after the tree.

=======  ======  =====================  ========================
Chains   Clock   Flops a chain          Ports
=======  ======  =====================  ========================
0 to 14  clk     721 or 722             ``scan_in[k]``, ``scan_out[k]``
15       hclk    111                    ``scan_in[15]``, ``scan_out[15]``
=======  ======  =====================  ========================

In run ``signoff_18`` the chains hold 10,939 flops in all, 111 to 722 a chain, and
``make scan-shift`` traced and flushed each of the 16 in a netlist simulation with no
problem. The scan flops have only a QN output, so each flop inverts the bit that it passes
on. The polarity of a chain from ``scan_in`` to ``scan_out`` therefore follows from its
length and from any inverter on its stitched nets.

A test runs as follows:

1. ``test_mode`` is held high for the whole test. It bypasses the core reset synchronizer.
2. ``scan_en`` goes high. All clock gates open and all flops take their scan inputs.
3. The chains shift at up to 100 MHz, chains 0 to 14 on ``clk`` and chain 15 on
   ``hclk``, with the stimulus on ``scan_in`` and the response on ``scan_out``.
4. ``scan_en`` goes low for the capture edges, and high again for the next shift.

In operation both ``test_mode`` and ``scan_en`` are held low.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, at the kit's voltage of each corner.
Fifteen bumps lie over it on a 50 um pitch in five rows of three, ``VDD`` and ``VSS``
alternating in both directions with ``VDD`` on bump A1 in the south-west, which gives
eight ``VDD`` and seven ``VSS`` bumps. Each bump lands on a 16 um pad drawn as five
1.6 um straps on M9, since M9 is at most 2 um wide.

Inside, the grid has M1 and M2 rails, straps on M5, M6 and M7 at a 5.4 um period,
horizontal M8 straps of 1.6 um with the nets alternating every 3 um, and vertical M9
straps of 1.6 um with the nets alternating every 3.6 um between the pad columns. Each
SRAM has M5 straps over its M4 supply pins. The abstract gives ``VDD`` and ``VSS`` as
pins made of all M8 and M9 straps of the net. The chip's bumps land on the M9 pads at the
positions of the bump file, and the chip's grid must join the block on these M8 and M9
straps, each on its net, and put nothing else on M8 or M9 over the block.

The specification allows 3% of static drop per rail at 1.25 times the peak-load power,
and the drops of the levels add. The block's drop is measured from the bump pads, where
the analysis feeds each rail over the pad's whole area. Two loads are analysed, and each
figure is an estimate:

- The specification's load, which is the hand-off figure. The standard cells draw the
  workload's power from sign-off, and each SRAM draws the specification's fixed figure
  alone (table below). The workload's peak is then 49.98 mW in release 1.3.1 (run
  ``signoff_18``).
- Sign-off's load. The cells are the same, and each SRAM draws the placeholder power of
  the kit's Liberty model (2.69 mW internal and 0.13 mW leakage for either size) plus the
  fixed figure, as sign-off adds ``[power] macro_mw``. The peak is then 83.89 mW (run
  ``signoff_18``), about 68% above the specification's.

The maps of ``make ir-map`` are release 1.3's (run ``signoff_15``), because the revision's
sign-off does not make them. The last row is release 1.3.1's own sign-off.

=====================  ===========  ==========  ==========  ============================
Load                   1.25 x peak  VDD         VSS         Source
=====================  ===========  ==========  ==========  ============================
specification's        62.5 mW      1.90%       1.93%       ``make ir-map``,
                                    (13.31 mV)  (13.51 mV)  ``runs/signoff_15_ir.rst``
sign-off's             104.9 mW     2.03%       2.20%       ``make ir-map``, ``runs/
                                    (14.24 mV)  (15.40 mV)  signoff_15_ir_signoff_load.rst``
sign-off's, at peak    83.89 mW     1.63%       1.76%       sign-off's ``ir`` check in
                                    (11.4 mV)   (12.3 mV)   ``signoff_18`` (limit 2.4% at
                                                            peak)
=====================  ===========  ==========  ==========  ============================

At the specification's load the chip's package, bumps and grid above the pads may
therefore add at most 1.10% on ``VDD`` and 1.07% on ``VSS``. The worst drop lies at the
south edge near x = 119 um, under the ``pass_in`` input buffers and the buffers of the
first pass-through stage, which switch every cycle in the workload. The SRAMs add little
there, so the two loads differ by less than 0.3% of the supply.

The SRAM macros of the kit have no power model of their own. The specification gives
each a fixed power, active in each cycle:

=====================  =========  ==========  ========
Macro                  Instances  Each        Total
=====================  =========  ==========  ========
``fakeram_256x128``    8          3.0 mW      24.0 mW
``fakeram7_256x32``    4          1.2 mW      4.8 mW
All SRAMs              12                     28.8 mW
=====================  =========  ==========  ========

Power of the workload (``test=workload``, functional mode, TT, from sign-off's
``power`` check in run ``signoff_18``) by group and by load:

==========================  ===============  =====================
Group                       Sign-off's load  Specification's load
==========================  ===============  =====================
Clock network               4.39 mW          4.39 mW
Sequential cells            7.53 mW          7.53 mW
Combinational cells         9.26 mW          9.26 mW
Standard cells in all       21.18 mW         21.18 mW
SRAMs                       62.71 mW         28.80 mW
Block                       83.89 mW         49.98 mW
==========================  ===============  =====================

Views
-----

``make views`` writes the views into ``build/views`` from the final routed database, the
ECO round's (``6_eco``) when it has left one and otherwise ``6_final``. It needs
sign-off's extraction of that same database, so sign-off must have judged it first. It
stops when the extraction is missing, older than the database or of another database, and
when a SPEF leaves a loaded driver of the database without parasitics. Release 1.3's
views come from ``6_eco`` of run ``signoff_15``. For a metal revision ``make eco-views``
does the same from the revision's ``6_eco`` into ``build/eco/views``, as part of ``make
eco-signoff``. Release 1.3.1's views are those of run ``signoff_18``. They were first made
in the clone of run ``signoff_16`` (``runs/signoff_16_views.rst``), which was not a clean
checkout.

==================================  ====================================================
File                                Contents
==================================  ====================================================
``aulla_ftm.gds``                   Layout as the flow streamed it, filler cells included
``aulla_ftm.odb``                   Routed OpenROAD database
``aulla_ftm.lef``                   Abstract: signal pins on their edges, ``VDD`` and
                                    ``VSS`` on M8 and M9, obstructions on M1 to M7
``aulla_ftm_func_SS.lib``,          Timing models, functional mode
``aulla_ftm_func_FF.lib``
``aulla_ftm_shift_SS.lib``,         Timing models, scan shift mode
``aulla_ftm_shift_FF.lib``
``aulla_ftm_MODE_CORNER.sdc``       Constraints of the mode as the block was closed at
                                    the corner, with propagated clocks
``aulla_ftm_MODE_CORNER.clocks``    Mean arrival of each clock at its registers
``aulla_ftm.v``                     Netlist without fill and tap cells
``aulla_ftm_physical.v``            Netlist with all cells, fill and taps included, and
                                    the supply connections
``aulla_ftm_SS.spef``,              Sign-off's extraction of the database
``aulla_ftm_TT.spef``,
``aulla_ftm_FF.spef``
==================================  ====================================================

======  =======  ===========  =============================================
Corner  Supply   Temperature  Views
======  =======  ===========  =============================================
SS      0.63 V   100 C        models and SDC of both modes, SPEF
TT      0.70 V   25 C         SPEF
FF      0.77 V   0 C          models and SDC of both modes, SPEF
======  =======  ===========  =============================================

The SRAM macros have a typical view only (0.7 V, 25 C), which serves all corners with
10% of derate on their delays and checks. The kit has no layout for them, so they are empty
cells in the GDS (``fakeram_256x128`` and ``fakeram7_256x32``), and the GDS holds no metal
fill beyond the filler cells. ASAP7 has one set of extraction rules, so the three SPEF
files hold the same parasitics under sign-off's corner names.

Each model is written in a separate OpenROAD session, with only its corner's Liberty
loaded, because with several corners loaded ``write_timing_model`` gives the fast model
the slow clock-to-output. The session reads the database, sign-off's SPEF of the corner
and the mode's SDC without its ``set_driving_cell``, which ``write_timing_model`` would
otherwise fold into every arc (about 25 ps, so that hold at the chip would look better
than it is). A model holds setup and hold checks of the inputs against their clocks,
the clock-to-output delays of the outputs and the clock tree path arcs. No path runs
combinationally from an input to an output. The supply pins are written as ``pg_pin``
groups. The kit's ICG cells are read from copies without the condition on their falling
arc, since with ``scan_en`` held high that condition keeps the gate from passing a rising
edge and leaves its registers untimed in the shift mode.

Note that ``write_timing_model`` sets the SDC's derates aside while it measures. On the
clock-tree database, a model written from the same SDC without any ``set_timing_derate``
came out identical, so the arcs carry neither the 5% of on-chip variation nor the 10% on the SRAMs, and the chip's
timing must allow for that.

The SDC of a mode is written in a second session at each corner, after the SPEF is read,
so that it picks its reference registers as sign-off's timing of that corner does. It is
the tool's rewrite of ``constraints/func.sdc`` or ``constraints/shift.sdc``, so the written
reasons for the exceptions are found there.

The abstract comes from ``write_abstract_lef -bloat_occupied_layers``. The tool gives the
supply pins only the bump pads and obstructs M8 and M9 over the whole outline, so the
views replace the supply pins with all M8 and M9 straps and keep the obstructions of M1
to M7.

``make views-check`` reads the abstract and each model back into OpenROAD beside a small
wrapper, with one flop driving bit 0 of the input bus and one taking bit 0 of the output
bus (``pass_in`` and ``pass_out`` for the functional models, ``scan_in`` and ``scan_out``
for the shift models). It compares the pins of the abstract and the model and times the
setup and hold of both paths with an ideal clock. ``make views-check-selftest`` shows
that it fails on a truncated abstract, a truncated model and a missing model. The check
of release 1.3's views is recorded in ``runs/signoff_15_views.rst`` and that of release
1.3.1's first views in ``runs/signoff_16_views.rst``. Both found the abstract at 157.788
by 251.370 um with 3,792 signal pins (1,344 on M5 and 2,448 on M4), and the same pins in
every model. Their slacks agree to within 0.1 ps. In run ``signoff_18`` the check passed
for each of the four models, and its record quotes no slacks.

Spare cells and revisions
-------------------------

The block carries 952 spare cells, in 52 clusters of 18 cells and 16 spare ties of the
revision group (release 1.3, ``runs/signoff_15_spares.rst``). They let a change after the
base masks are made be built in metal (Aulla-FTM plan, section Spare cells). Each
cluster holds inverters, buffers, ``NAND2``, ``NOR2``, ``AND2``, ``OR2``, ``XOR2``,
``XNOR2``, ``AO22``, ``AOI22``, ``OAI22``, ``HB`` delay cells and tie cells, all LVT, with
every input on the cluster's tie-low cell and every output open. The spares are named
``spare_<cluster>_<cell>_<n>`` and are dont-touch in the database, so a chip-level repair
leaves them as they are. The spares that are not in use draw leakage only. The block has
no spare flip-flops.

ID's revision field (bits 7:0) comes from eight tie cells, one a bit, named
``u_ahb_slave.gen_revision[i].u_tie.gen_tie.u_cell``. Eight spare ties of each value
(``spare_revision_TIEHIx1_<n>`` and ``spare_revision_TIELOx1_<n>``) stand beside them, so a
new revision changes only the wiring of these bits. Release 1.3 reads ``0x4654_4D01`` and
was signed off by run ``signoff_15``. Release 1.3.1, its metal revision, reads
``0x4654_4D02``. It was signed off by run ``signoff_18`` at commit ``b0e79dc``, and first by
run ``signoff_16``. The interface specification gives the change (Aulla-FTM interface,
section Revision history).

Release 1.3.1 uses four spares (run ``signoff_18``). ``spare_revision_TIELOx1_6`` and
``spare_revision_TIEHIx1_7`` drive bits 0 and 1 of ID, and ``spare_30_AND2x2_0`` and
``spare_23_AND2x2_0`` feed ``encode_valid`` in the ingress of ports 0 and 1. The
revision's masks are M1 to M6 and V1 to V5, the 11 of 43 GDS layers that ``make
eco-gds-layers`` finds changed.

A metal revision of the block is a new GDS, netlist, SPEF and timing model on the same
LEF abstract, outline, pins and supply layers. Its own sign-off holds the cells and their
places, the clock tree and the layers ``V7`` to ``M9`` to the base (plan section Metal
revisions), and ``make eco-gds-layers`` lists the layers that changed.

Committed placement files
-------------------------

``flow/bumps.csv`` is written by ``scripts/bumps.py`` from the core area. After a comment
line that gives the command, the header ``name,net,x_um,y_um,pad_um,straps,strap_um`` is
followed by one row a bump:

==============  =============================================================
Column          Meaning
==============  =============================================================
``name``        Row letter from the south (A to E) and column number from the
                west (1 to 3)
``net``         ``VDD`` or ``VSS``
``x_um, y_um``  Centre of the pad in um from the block's origin
``pad_um``      Width and height of the pad
``straps``      Number of M9 straps that draw the pad
``strap_um``    Width of each strap
==============  =============================================================

For example, ``A1,VDD,27.500,23.400,16,5,1.6`` is the south-west bump, on ``VDD``, with
its pad from 19.5 to 35.5 um in x and 15.4 to 31.4 um in y, drawn as five straps of
1.6 um whose west sides are 3.6 um apart. The straps of a pad run on from halfway to the
next bump below to halfway to the next bump above, or to the core edge. The committed
bumps sit 1.4 um west and 2.3 um south of the core centre, within the 5 um that the grid
stage accepts.

``flow/pin_order.csv`` is written by ``scripts/pin_order.py``. After a comment line, the
header ``edge,slot,pin`` is followed by one row a pin: the edge (``west``, ``east``,
``north`` or ``south``), the slot and the pin's name. Slots count from the south end of
the west and east edges and from the west end of the north and south edges, and the
floorplan puts each slot of an edge a whole number of tracks from the next, on the
positions given under Outline and pins. The north and south edges share one slot grid,
so a ``pass_in`` bit takes the slot of the ``pass_out`` bit of the same index, and the
south edge uses slots 99 to 675 without slot 387. For example, the rows
``south,116,pass_in[17]`` and ``north,116,pass_out[17]`` place both bits at x =
5.232 + 0.192 x 116 = 27.504 um, and ``west,1,sw_ig0_tdata[0]`` places that output at
y = 8.448 um.

Estimates and what was not checked
----------------------------------

- Every power and IR figure rests on the fixed SRAM power of the specification. The
  figures at sign-off's load also carry the kit model's placeholder power (see Power).
- Release 1.3.1 has no hand-off timing tables or IR maps of its own (run ``signoff_18``).
  Those in these notes are release 1.3's, on the database that the revision rewired.
- The spread of the port registers at TT, at FF and on ``hclk``, and the count of those
  on ``hclk``, are release 1.2's (run ``signoff_10``). No later record gives them.
- Every timing path through an SRAM rests on its typical view, derated by 10%.
- The models carry no on-chip variation derate (see Views).
- ``make views-check`` times one path into the block and one out of it with each model.
  The models were not compared with a flat timing of the block's netlist inside a chip
  netlist, which was not run.
- The models list the timing of the ports alone. Paths inside the block are not in them,
  and were closed in the block's sign-off.
- Whether a router reaches each pin of the abstract from outside was not checked. The
  kit's LEFs have no antenna rules, so the abstract has none either.
- The capture cycle of a scan test is not timed as a mode. The shift mode is.
- The chip's drop above the bump pads was not analysed here.
