Design review
=============

The plan was reviewed from the requirements and the plan alone, before design work,
once for ordinary operation, once at limits, errors and mode changes, and once against
the budgets. A second reading of the plan later added four cases (S1 to S4), and the two Murphi
models added two more (M1 and M2). The plan for the metal-only revision (release 1.3 with
its spare cells, release 1.3.1 in metal) was reviewed once against the requirements, the
project as released in 1.2 and the sign-off command's help, which added E1 to E5. The plan
for the 1.1 GHz grade (release 1.4) was reviewed once against the requirements, the
speed-grade trial, the sign-off configurations and SDCs and the command's help, which added
G1 to G5. A short core reset found after release 1.3.1 is C1. Each row
gives the failing case as it was worked through, its severity, the fix that the plan
and the specification now carry, and the bench run or sign-off check that covers it.
Bench runs are named by their plusargs (``test=NAME``), and the other runs have their
records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two-beat packets on flows 2 and 4 (both in sequence bank 0) put their first
       beats in stage 2 in cycles 10 and 12. Flow 2 was written back in cycle 12, the
       cycle in which flow 4 read the same single-port macro. Moving the write to an
       odd slot made the tag two cycles late for a shim in the first beat, so no depth
       of five or six worked.
     - high
     - The sequence read issues from stage 1 in the first read slot, the sequence path
       has no read register, and the write-back comes three cycles after the read. The
       tag is registered while the first beat is in stage 4, so five stays the least
       depth.
     - ``test=r1`` at ``STAGES`` = 8, and ``make bench-stages5`` at 5
   * - R2
     - A register write to a busy word read in slot 20 and wrote in slot 23, and an
       update of the same flow that read in slot 22 overwrote it. Waiting for an idle
       word instead starved the register port for 2,000 updates of one flow at line
       rate.
     - high
     - Register reads and writes enter the update engines in free read slots, merge
       their 32 bits and take and give forwarded values like updates.
     - ``test=r2``, and the bank-frame model of ``make model``
   * - R3
     - After a reset of this slice alone, the upstream switch kept sending flow 37 at
       sequence 74,565, and the first packet counted 74,565 losses against the cleared
       expected value.
     - medium
     - Each record has a valid bit. A packet that finds it clear takes its own
       sequence as the expected one and counts no loss or reorder.
     - ``test=r3``
   * - R4
     - Software read the delay sum's low word as 0xFFFF_FF80, an update then carried
       into the high word, and the assembled sum was 2^32 too large.
     - medium
     - A read of word 0 of a record captures the whole record, and words 1 to 3 of that
       record come from the capture.
     - ``test=r4``
   * - R5
     - During the clear sweep every access ended with ERROR, so the ready bit could
       only be polled through bus errors.
     - medium
     - During the sweep only the memory windows give ERROR. STATUS is answered on the
       ``hclk`` side, also while the core is in reset.
     - ``test=r3`` (STATUS polled from the first ``hclk`` edge after ``rst_n`` rises)
   * - R6
     - ``rst_n`` fell in cycle 100 and acted at edge 102, so packet P reached the MAC
       without ``tlast``. After release, packet Q was picked up mid-way and the MAC sent
       P's head and Q's tail as one frame.
     - medium
     - An output cut by the reset closes its packet with one beat that carries
       ``tlast`` and the bad-frame bit. After the reset every input discards beats up to
       and including the first ``tlast``. The specification states both synchronizer
       latencies.
     - ``test=r6``
   * - R7
     - With the fabric reset behind a two-stage synchronizer, a write in the first
       ``hclk`` cycle after release found the slave still in reset and was dropped
       with OKAY.
     - medium
     - ``ahb_hresetn`` is released directly, and a transfer in the first cycle after it
       is accepted. ``ahb_hreadyout`` is high during the reset.
     - ``test=r7``
   * - R8
     - The plan derated only ``fakeram_256x128``, though ``fakeram7_256x32`` also has a
       typical view only.
     - medium
     - Both macros carry the 10% derate, early and late, and the budgets use 240 ps
       clock-to-output and 55 ps setup and hold.
     - sign-off ``sdc`` and ``slack`` in both modes at SS and FF
   * - R9
     - One update every two cycles on one bank uses every read and write slot, so a
       register access waits for the whole run.
     - medium
     - The specification bounds the wait at six cycles at line rate and leaves it
       unbounded above it. The workload reads its counters after the traffic stops.
     - ``test=r2`` (measured worst wait), ``test=workload``
   * - S1
     - After a core reset in mid-traffic, packets sent during the 256-cycle sweep left
       with the parser's shim open and no tag written. The next slice read the shim's
       zeros as sequence 0 and time 0, added a delay of the whole time count to the
       flow's sum, filled the top bucket and counted a false reorder.
     - medium
     - Packets that start during the sweep, or while tagging is disabled, get a zero
       tag, and ingress counts no packet whose tag is zero. A real tag with sequence 0
       and time 0 is sent with time 1.
     - ``test=r3`` (zero tags during the sweep), ``test=tags`` (ingress ignores a zero tag)
   * - S2
     - ``ahb_hresetn`` is released synchronously but can fall at any time. Falling just
       before the ``hclk`` edge that launched a bridge write, it reached the
       synchronous resets of some payload flops and not of the request toggle, and the
       core wrote wrong data to a wrong address. Timing and RTL simulation both
       passed.
     - medium
     - The fabric reset acts only while the pin and its two-stage ``hclk``-synchronized
       copy are both low, so its assertion is synchronous and its release immediate.
       The pin must stay low for at least four ``hclk`` cycles.
     - ``test=r7`` (reset during a write's data phase), and sign-off
       ``crossings``
   * - S3
     - Software read bucket 0 of one group, which latched that word, and then bucket 5
       of the next group, which is word 1 of another 128-bit word, and got bucket 1's
       count. A write to record word 2 read back its old value from the latch.
     - medium
     - Only records are captured, tagged with port and flow. A read of word 1 to 3 of
       another record reads the memory and captures that record, and any register write
       to a record drops the capture. Bucket and sequence reads always read the memory.
     - ``test=r4``
   * - S4
     - The arrival time was not defined. Sampled at commit, a 1,518-byte packet read
       about 60 ns more delay than a 64-byte one on the same link. Sampled at the shim
       beat, the error depended on the shim offset.
     - medium
     - Departure and arrival times are both taken with the packet's first beat.
     - ``test=tags`` (a 48-beat and a 2-beat packet with equal first-beat times give
       equal delays)
   * - M1
     - Found by the bridge model. A fabric reset began while the fabric side still saw the
       core in reset, so it cleared the request toggle of a read that the core had just
       taken. The core performed the read, then saw the toggle differ again and performed
       it a second time.
     - high
     - The two resets overlap only at power-up, which the specification now states, and
       clearing the toggle also sets the payload to a read of an unmapped address.
     - ``make model`` (the bridge model with its fault switch on fails with this trace),
       ``test=r7`` and ``test=r3`` (each reset alone)
   * - M2
     - Found by the bridge model. A core reset set the response's error flag in every reset
       cycle, so a response that was already acknowledged changed while the fabric side
       was taking it.
     - medium
     - A core reset marks only a response that is still owed, at the edge that
       acknowledges it.
     - ``make model``, ``test=reset_offsets`` (core reset at 40 offsets around a transfer)
   * - E1
     - With release 1.3.1's bench, data and model written over ``tb/`` and
       ``tests/cases/``, the base's own sign-off expects ID ``0x4654_4D02`` and no count
       at a delay near 2^40. Bench, gatesim, mutants and ``rtl`` then fail on release
       1.3's RTL, and release 1.3 can no longer be rebuilt and judged.
     - high
     - For release 1.3.1 the RTL, specification, model, bench and data changes were
       patches in ``eco/`` that ``make eco-source`` applied to a copy, judged by the
       revision's own sign-off configuration, and the base's files stayed. The change has
       since been folded into the sources for the next base, and the patches have left
       ``eco/``. The checkout therefore no longer rebuilds release 1.3, which is rebuilt
       from its own commit ``cb831dc``, and release 1.3.1 from ``f5266fa``. The
       metal-revision stages stay, with an empty patch list.
     - ``signoff_15`` (release 1.3, ``SIGNOFF PASS``) and ``signoff_16`` (release 1.3.1,
       ``SIGNOFF PASS aulla_ftm-eco``), each at its own commit; ``fold_function`` (the
       folded sources' function checks, ``runs/fold_diff.rst``)
   * - E2
     - The natural patch takes ``delay_value[39]`` through one gate into
       ``encode_valid``, from a gated branch to the ungated tree, where one-gate paths
       needed hold cells. The base left +0.7 ps of hold at FF (release 1.2), a reroute
       can move other nets by several picoseconds, and a metal-only change can add no
       delay cell.
     - high
     - The spare mix holds ``HB`` delay cells beside the control logic (104
       ``HB1xp67`` and 52 ``HB2xp67`` in release 1.3). The revision routes only its
       changed nets, and a hold miss within 3 ps at FF on a patched path takes the
       nearest free spare ``HB`` cell. The base states its margin.
     - ``signoff_15`` (spare table, hold +2.1 ps at FF), ``signoff_16`` (patched paths
       +10.3 ps hold at FF, 0 other nets moved). No recorded run has needed the ``HB``
       mend.
   * - E3
     - The ECO round read sign-off's extraction whenever one was in the build folder, so
       a later make that reached the round redid it on another database's extraction.
       The frozen check would then compare the revision with that rebuilt base and
       still pass.
     - high
     - The base build reads only the flow's own extraction, release 1.3 records the
       digests of its ``6_eco.odb`` and ``6_eco.gds`` (``eco/base.sha256``), and
       ``eco-layout`` checks them before it starts and never runs a stage of the base.
     - ``signoff_15`` (a second ``make signoff`` in the same folder ran no flow stage,
       digests unchanged), ``signoff_16`` (the base checked against the digests, no base
       stage run). No run record shows the stop on a mismatch.
   * - E4
     - A GDS layer check of the project's own would repeat sign-off's. ``[frozen]``
       ``base_layers`` and ``drc`` already judge the cells, their places and the fill,
       and ``[frozen]`` ``layers`` judges named wiring layers.
     - medium
     - ``V7``, ``M8``, ``V8`` and ``M9`` are frozen layers in the revision's sign-off
       configuration. ``make eco-gds-layers`` only lists the GDS layers that differ, the
       masks that the revision costs, and judges nothing.
     - ``signoff_16`` (``frozen`` passed; 11 of 43 layers listed, M1 to M6 and V1 to
       V5), and CI's ``eco-gds-layers-selftest``
   * - E5
     - The spare mix named a MUX2, which the kit lacks.
     - medium
     - ``AO22``, ``AOI22`` and ``OAI22`` with spare inverters stand in.
     - ``signoff_15`` (spare table: 52 each of ``AO22x1``, ``AOI22x1`` and
       ``OAI22x1``, and 104 ``INVx2``, among 952 spares)
   * - G1
     - The plan put the ``modify_hit`` copies on ``result``'s gated branch. There a copy
       loads only in odd cycles with an operation in the modify stage and no longer
       resets, so with ``read_slot`` high, ``read_hit`` at 1 and nothing in the modify
       stage the RTL copy takes 1 and the netlist copy holds. The bench passes and
       sign-off's ``equiv`` fails.
     - high
     - Each copy keeps the original's clock, enable and synchronous reset and a keep
       attribute holds it apart in synthesis. The tree stage moves the copies onto the
       net that feeds the result gate's clock pin, ungated (``select_clock.tcl``).
     - ``make rtl-equiv`` and its selftest in CI; sign-off's ``equiv`` on the tree
       stage's database of ``int2`` (``runs/grade_1.rst``). No routed run yet.
   * - G2
     - ``pass_in[366]`` needs 63.5 ps of hold at FF and an LVT buffer gives about 14 ps,
       so buffers sized one at a time would need 4,000 or more over 1,330 inputs, and
       the 1.1 GHz tree stage already held 2,928 hold cells.
     - high
     - One delay cell per input sized to its FF need, priced on the trial's tree
       database before it is adopted. The hold bar stays at 1.3's +2.1 ps at FF, and
       the inputs' cells may be counted apart.
     - ``runs/hold_price_1.rst`` (not adopted: a sizing error left most inputs short),
       ``int3b`` in ``runs/grade_1.rst``. Open: the pass-through class misses the tree
       gate at -10.4 ps, and no routed hold figure exists.
   * - G3
     - The planned changes touched neither the sequence engine (+27.0 ps) nor egress
       (+17.8 ps) at the trial's tree stage, so a +30 ps gate had no path to it.
     - medium
     - Both read and fixed at their cause: ABC mapped the increments of the loops as
       ripple chains against the depth of the block's deepest cone, so they are now
       blocks of their own through synthesis (``ftm_increment``, ``ftm_add``). The gate
       is +20 ps in every class.
     - ``make path-classes`` at the tree stage: sequence engine +112.4 ps, egress
       +110.0 ps in ``int3a`` (``runs/grade_1.rst``)
   * - G4
     - Sign-off allows 5% of the period at port registers, 45.5 ps at 909 ps, so a
       register at 46 to 50 ps passes ``aulla_ftm`` and fails ``aulla_ftm-1g1``, as
       ``u_bridge.op_wdata[20]`` once moved from 28.5 ps to 51.7 ps after routing.
     - medium
     - The bar is 45 ps, and the ECO round's port step narrows its window from 40 to
       35 ps; the tree stage keeps 25 ps.
     - Open: sign-off's clocks check under ``aulla_ftm-1g1`` needs a routed run. The
       tree stage of ``int3a`` ends within -25.0 / +30.4 ps.
   * - G5
     - The plan claimed slew within 90% of 320 ps as 1.3 held, but 1.3 read 290.8 ps
       after its last route, and the 1.1 GHz tree stage left six pins over 320 ps that
       nobody traced.
     - medium
     - The bar is 320 ps at every corner after the last route. The six were traced:
       five on one placement buffer's net (``place7053``, 140 um) and one scan input
       131 um from its chain neighbour; the tree stage now repairs design rules again
       at its end (``slew_fix.tcl``).
     - Tree stage slew report: 0 misses in ``int3a`` (``runs/grade_1.rst``). Open:
       sign-off's electrical check after a route.
   * - C1
     - Release 1.3.1 held the core in reset only for as many ``clk`` cycles as the
       synchronizer sampled ``rst_n`` low. A CONTROL write whose address phase came just
       before a three-cycle pulse was launched by the ``hclk`` side, which had not yet
       seen the reset, reached the bridge after R2 and ended with OKAY, and CONTROL kept
       the written value.
     - high
     - The synchronizer holds the core in reset for at least 24 cycles from E2, which
       covers the ``hclk`` side's worst case of 17 at 250 MHz. The interface
       specification gives the edges and a minimum pulse of 2 ns.
     - ``test=reset_offsets``: pulses of two to eight cycles at 26 offsets around a CONTROL
       write, a CONTROL read and a TIME_LO read, 207 escapes before the fix and none
       after


Budget notes that held
----------------------

The review found no fault in these budgets. The runs have since measured them:

.. list-table::
   :header-rows: 1
   :widths: 18 26 40 16

   * - Budget
     - Review
     - Measured
     - Run
   * - Outline at 48% utilization
     - about 160 by 256 um
     - die 157.788 by 251.370 um, 48.5% at floorplan
     - ``signoff_3``
   * - Bank row width
     - about 159 of 160 um
     - 119.6 um of banks and channels, with stream columns of 18.01 and 17.89 um, in a
       155.628 um core
     - ``cts_6``
   * - West and east edge pins
     - about 4.8 pins per um against 20.8 M4 tracks per um
     - 1,224 pins on every fourth M4 track, 235 um of the 249 um edge
     - ``cts_6``
   * - Bus tracks over the macros
     - about 10% of the M5 and M7 tracks
     - all nets together used 32.6% of the M5 and 14.0% of the M7 routing resources, with
       no overflow
     - ``signoff_3``
   * - Record loop at SS
     - about 670 ps with the loss difference beside the compare
     - setup met at 1.0 GHz on every endpoint but one bridge clock-gate enable (-0.9 ps)
     - ``signoff_3``
   * - Peak power
     - near 60 mW
     - 84.1 mW for the workload, SRAM figures included (an estimate), with a static drop of
       1.51% on ``VDD`` and 1.17% on ``VSS`` against 2.4%
     - ``signoff_3``

The power grid was sized for 60 mW of cells and 28.8 mW of SRAM. Of the workload's
84.1 mW, 28.8 mW is the SRAM figure, which leaves about 55 mW for the cells.
