Aulla-FTM plan
==============

Aulla-FTM is the flow telemetry slice of the switch, one of 32, each serving a pair of
200GbE ports. Four AXI4-Stream paths of 256 bits pass through it with one beat per cycle
and no backpressure. On egress we tag each packet that has a shim with the next sequence
number of its flow and its departure time. On ingress we read the upstream slice's tag
and keep per-flow records (expected sequence, packets, losses, reorders, delay sum) and
per-group delay histograms. A 576-bit bus of the neighbouring slice crosses our outline
from south to north through two register stages, and a 32-bit AHB-Lite port on its own
clock configures the slice and reads the counters.

The block is hardened flat as one level, ``aulla_ftm``, in ASAP7 at 1.0 GHz. What is seen
at the ports and registers is specified in the interface specification (Aulla-FTM
interface). This document explains how the slice is built and derives its sizes and
margins.

Units
-----

=========================  ===========================================================
Module                     Function
=========================  ===========================================================
``aulla_ftm``              Top: core reset synchronizer, time register, two ports,
                           pass-through, AHB slave, bridge and registers
``ftm_port``               One port: egress path, ingress path, six banks and engines
``ftm_egress``             ``STAGES``-deep stream pipeline, sequence request, tag merge
``ftm_ingress``            Two-stage stream pipeline, tag extraction, delay and bucket
``ftm_seq_update``         Read-modify-write of a sequence word, with forwarding
``ftm_record_update``      Read-modify-write of a flow record, with forwarding
``ftm_bucket_update``      Read-modify-write of a bucket word, with forwarding
``ftm_bank_access``        Slot frame, register-operation slots, clear sweep
``ftm_pass_through``       576 bits, two register stages, no reset and no clock gate
``ftm_ahb_slave``          AHB-Lite protocol on ``hclk``, one outstanding transfer
``ftm_ahb_bridge``         Request and response across ``hclk`` and ``clk`` by toggles
``ftm_regs``               Registers, memory-window decode and record capture on ``clk``
``ftm_sram_256x128``       Wrapper of ``fakeram_256x128``
``ftm_sram_256x32``        Wrapper of ``fakeram7_256x32``
``ftm_clock_gate``         Wrapper of the ASAP7 integrated clock gate with test enable
``ftm_sync``               Two-stage synchronizer
``ftm_reset_sync``         Two-stage reset synchronizer, 24-cycle hold, test bypass
=========================  ===========================================================

Data flow
---------

Egress
~~~~~~

Stage 1 is the input register next to the west edge and stage ``STAGES`` the output
register next to the east edge. When the first beat of a packet with a shim sits in stage
1, egress sends the flow to the sequence engine of bank ``flow[0]``. The read waits for
the next read slot (at most one cycle), and the engine returns the old value ``n`` two
cycles after the read issues. The tag ``{n, time}`` is therefore registered by the time
the first beat reaches stage 4, and it is merged into the shim lane on the beat's way into
stage ``STAGES``. That is why five stages is the least depth. A shim in a later beat keeps
its tag in a small queue until its beat comes past.

The departure time is ``time_in`` as sampled with the first beat, which in the RTL is the
time register's output while the first beat is in stage 1.

Ingress
~~~~~~~

The input register sits next to the east edge and the output register next to the west
edge, so ingress latency is two cycles. The arrival time is captured with the first beat
and the tag is copied when the shim beat passes the input register. The update is
committed when the last beat passes without the bad-frame bit, and a short pipeline
behind the commit computes the 40-bit delay, then the bucket. Since a packet has at least
two beats, commits on one path are at least two cycles apart, which is exactly the rate
at which a bank can take updates.

Update engines and the slot frame
---------------------------------

Every bank is single-port, so every update is a read and a later write. Each bank follows
one frame: reads issue in even cycles and writes in odd cycles. An operation waits at most
one cycle for its read slot and writes back exactly three cycles after its read issued.
For the record and bucket banks:

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Update A (read in cycle 0)
     - Update B of the same word (read in cycle 2)
   * - 0
     - read issues
     - waits
   * - 1
     - macro output valid, read register loads at the end of the cycle
     -
   * - 2
     - forwarding select, adders, result register loads
     - read issues (the macro still holds the old word)
   * - 3
     - write-back of A
     - read register loads the old word
   * - 4
     -
     - forwarding select takes A's result from the result register, adders, result
       register loads
   * - 5
     -
     - write-back of B

The loop that sets the clock is read register, forwarding select, adders and result
register. The forwarded value returns from the adder output to the adder input in one
cycle. Since reads are two cycles apart, only one update per bank can be in flight when a
read issues, so the compare has one entry. The record adders compute the loss sum
``losses + (s - expected)`` beside the sequence compare and select afterwards, so the
compare and the add are not chained.

The sequence path has no read register: macro data, the forwarding select and the 24-bit
increment go straight into the result register, which holds the new value until its
write-back.

Register accesses enter the same engines in free read slots. A read takes the forwarded
word, a write merges its 32 bits into the forwarded word and writes it back in the normal
slot. Both therefore see and give forwarded values, and no update or register write is
lost.

Wait of a register access
~~~~~~~~~~~~~~~~~~~~~~~~~

At line rate a packet comes at most every three cycles, so one bank sees at most one
update in any three consecutive cycles. Its read slots are the even cycles, and in any
six consecutive cycles there are three read slots and at most two updates, so a register
access finds a free slot within six cycles. The bank-frame model (``make model``) gives
the exact bound: five cycles from the access reaching its bank to its read slot. Its
worst case has an update and the register access arrive together in cycle 1, the update
read in cycle 2, the next update arrive and read in cycle 4, and the register access read
in cycle 6. Above line rate, at one update every two
cycles on one bank, every read slot is taken and the access waits until the traffic
leaves a slot.

Field widths
~~~~~~~~~~~~

A record is one 128-bit word: expected sequence 24 bits (the tag's sequence width), a
valid bit, reorders 15, losses 16, packets 24 and delay sum 48. The delay sum is the
widest because it adds 40-bit delays: at 10 us of average delay it holds 2.8 x 10^10
packets, so the packet counter wraps long before it. At line rate one flow can take one
packet every 3 ns, so its 24-bit packet counter wraps after 50 ms. Software that wants
exact totals reads the records more often than that.

Delay buckets
~~~~~~~~~~~~~

Each of the 32 groups of 16 flows has 64 buckets of 32 bits in sixteen 128-bit words. The
bucket of a delay is exact for the first eight values and then has four buckets an
octave, which covers 16 octaves. ``BUCKET_SHIFT`` moves the whole range, so the same
histogram serves links from tens of nanoseconds to milliseconds. The bucket word of group
``g`` and bucket ``b`` is ``{g[4:1], b[5:2]}`` in bank ``g[0]``, lane ``b[1:0]``.

Clocks, resets and crossings
----------------------------

============  ===========  ================================================================
Clock         Period       Domain
============  ===========  ================================================================
``clk``       1.0 ns       Streams, engines, banks, pass-through, registers, bridge core side
``hclk``      4.0 ns       AHB slave, bridge fabric side
============  ===========  ================================================================

The clocks are asynchronous. Every signal that crosses goes through ``ftm_sync`` or is
held stable by a handshake that does:

================================  ===========  ===================================================
Signal                            Direction    Scheme
================================  ===========  ===================================================
bridge request toggle             to ``clk``   synchronizer
request payload                   to ``clk``   qualified by the request toggle
bridge acknowledge toggle         to ``hclk``  synchronizer
response data and error           to ``hclk``  qualified by the acknowledge toggle
core reset state                  to ``hclk``  synchronizer (STATUS.CORE_RESET and bridge)
ready of both ports               to ``hclk``  synchronizer (STATUS.READY)
``rst_n``                         to ``clk``   reset synchronizer
``ahb_hresetn``                   on ``hclk``  synchronizer (assertion only)
================================  ===========  ===================================================

In timing the crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one
core period with ``set_false_path -hold``, never by clock groups.

The core period is a setting of the flow, ``CORE_PERIOD`` in ps, 1000 unless given. It
reaches both SDCs through the environment and ABC's clock period through
``flow/config.mk``, and the bounds of one core period on ``rst_n`` and on the crossings
follow it. The port budgets stay in ns as the specification gives them, and the
uncertainties, derates, ``hclk`` and the shift clock do not change. Another period is a
trial of a faster speed grade and gets a build folder of its own (``make place
BUILD=build_p909 CORE_PERIOD=909``); ``runs/speed_trial.rst`` is the trial of 1.1 and
1.2 GHz. ``design.json``, the locked limits and sign-off stay at 1.0 GHz, and the sign-off
configuration sets the period to 1000 in both modes whatever a trial build exported.

Core reset
~~~~~~~~~~

``rst_n`` reaches the core through a two-stage synchronizer, and every core register that
has a reset has a synchronous one, because no ASAP7 scan flop has an asynchronous reset.
The core is therefore in reset two edges after ``rst_n`` is first sampled low, and leaves
it two edges after ``rst_n`` is first sampled high, but not before it has been in reset at
24 edges. A count in the synchronizer holds its second stage low that long, because the
``hclk`` side learns of a short reset only through its own synchronizer, and a transfer
that it launched before then must still find the core in reset. With ``test_mode`` high
the synchronizer and its hold are bypassed.

Fabric reset and the bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` is timed like the other AHB inputs. Its release is used directly, so a
transfer in the first ``hclk`` cycle after it is accepted. Its fall could come at any time,
so the slave is reset only while both the pin and its two-stage synchronized copy are low.

The bridge carries one request at a time. The fabric side flips a request toggle, and the
core side performs the operation when its synchronized copy of the toggle differs from its
acknowledge toggle, then writes the response and flips the acknowledge toggle. A core reset
copies the synchronized request toggle into the acknowledge toggle in every cycle and
marks the response as ERROR, so a transfer in flight completes with ERROR and the
handshake is idle after it. A fabric reset leaves the request toggle alone, because
clearing it could replay an abandoned request. A new transfer after a fabric reset waits
until the abandoned one has been acknowledged.

The request toggle needs a defined value at power-up, so it is cleared when both sides
are in reset, and the payload is then set to a read of an unmapped address. The
fabric side sees the core's reset only through a synchronizer, so a fabric reset that
began just after a core reset ended could clear the toggle of a request that the core
had already taken, and the core would perform it twice. The bridge model found that
trace. The specification therefore lets the two resets overlap only at power-up, and the
payload clear makes any stray operation a harmless read. The model also found that setting
the response's error flag in every reset cycle could change a finished response while the
fabric side was taking it, so a core reset marks only a response that is still owed.

Model checking
~~~~~~~~~~~~~~

Two Murphi models run with ``make model``. The bridge model has one register of values 0
and 1, two transfers, both clocks interleaved freely, and either reset alone at every
step. It checks that no request is performed twice, that each response goes to its own
transfer, that no acknowledge arrives with nothing pending outside a reset, and that the
handshake can always return to idle. It leaves out address decode, AHB wait states and
metastability. The bank-frame model has one bank of two words with two 2-bit fields,
traffic at one update every two or three cycles, and register reads and writes. It checks
every write-back and register read against a copy of the words updated atomically in
read-slot order, and the register wait bound. It leaves out the clear sweep, the record
capture and the second bank. Each model keeps a switch that plants a known fault (a
fabric reset that clears the request toggle, or no forwarding, or a write-back two cycles
after the read) and then fails.

Test
----

Every flop is a scan flop (ASAP7 ``SDFHx1``, which has only QN). Synthesis maps each flop
to ``DFFHQN``, and the scan stage swaps it for the ``SDFHx1`` of its flavour after
the floorplan. Global placement then stitches sixteen chains, fifteen on ``clk`` and one
on ``hclk``. Each ``clk`` chain takes one column of flops, the columns going from west to
east in the order of the ``scan_in`` pins, and runs south along the west half of its
column and back north along the east half, so both of its ends lie near the scan pins on
the north edge. No chain ends on a synchronizer's first stage, since that flop can go
metastable. In run ``signoff_3`` the ``clk`` chains held 721 or 722 flops and the ``hclk``
chain 111. Once the clock tree is built, the chains are put in clock-leaf order (see Clock
tree).

``scan_en`` opens every clock gate and ``test_mode`` bypasses the core reset
synchronizer. The design has 78 clock gates on ``clk`` and four on ``hclk``, one for each
register group that loads only in some cycles: each stream stage, each engine stage and
bank address register, the register and bridge groups, and the AHB slave's address and
read data. The pass-through and time registers load in every cycle and have none, and the
valid bits and control state run on the ungated clock.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide, 157.788 by 251.370 um (run
``signoff_3``). From south to north it holds a thin band with the pass-through first
stage, port 0's bank row, a macro-free band with the four stream pipelines, port 1's bank
row mirrored, and a band with the pass-through second stage, the time register and the
AHB slave. The floorplan script finds the twelve banks by instance path and places them by
rule. The figures below therefore follow from the netlist and the macro sizes.

Outline
~~~~~~~

The core is sized for 48% utilization. Each flop is counted at the size of the scan flop
that replaces it, because the scan swap comes after the floorplan. The counts are those of
the floorplan stage of run ``cts_6``, on the ``STAGES`` 8 netlist of run ``synth_8``.

=====================================  ==========================================
Item                                   Value
=====================================  ==========================================
Standard cells, 10,939 flops at        5,955 um2
0.3645 um2 each
Macros, 8 of 16.72 x 84 um and 4 of    12,640 um2
8.36 x 42 um
Core area at 48%                       38,740 um2
Core, 1.6 times as tall as wide        155.628 x 249.210 um (38,784 um2)
Die, 1.08 um added on each side        157.788 x 251.370 um (39,663 um2)
=====================================  ==========================================

The width is rounded up to whole sites (0.054 um) and the height to whole rows (0.27 um).
The 1.08 um between core and die (20 sites, four rows) is where the pins stand. In run
``signoff_3`` the utilization was 48.5% at floorplan, with taps and tie cells counted,
and 53.2% placed and routed.

This outline is frozen at RTL freeze, and the floorplan stage takes the core of 155.628 by
249.210 um as a fixed size; it stops if cells and macros would take more than 50% of it.
Until release 1.3 the stage sized the core again from the synthesized area each time, and
the eight revision ties of release 1.3 were enough to widen the die to 39,677 um2, over the
specification's outline (run ``signoff_12``).

Bands
~~~~~

The bus sets the height of the edge bands. The south band must hold one scan flop per bus
bit at half density over the core width, plus the 2 um halo of the bank row above it::

    576 x 0.3645 um2 / (0.5 x 155.628 um) + 2 um = 4.70 um, rounded up to 18 rows = 4.86 um

The north band also holds the time register and the AHB slave, so it gets twice that, 36
rows (9.72 um). Each bank row is one macro height, and the stream band takes the rest,
66.39 um as planned. The script then steps each macro a row at a time until it lies on a
row edge after ``place_macro`` has snapped it to the track grid. That moved port 0's row
0.54 um north and port 1's row 1.89 um south, so the bands between the macro edges are
these (run ``cts_6``):

=================  ========  ========  =======  ==========================================
Band               From y    To y      Height   Contents
=================  ========  ========  =======  ==========================================
South band         1.080     6.480     5.40     Pass-through first stage
Port 0 bank row    6.480     90.480    84.00    Port 0's six banks, channels and columns
Stream band        90.480    154.440   63.96    Four stream pipelines
Port 1 bank row    154.440   238.440   84.00    Port 1's six banks, channels and columns
North band         238.440   250.290   11.85    Pass-through second stage, time register,
                                                AHB slave
=================  ========  ========  =======  ==========================================

Bank rows
~~~~~~~~~

Each bank row holds, from west to east, a stream column, the sequence pair, the record
pair, the bucket pair and a second stream column. The two banks of a pair face each other
with their pins across a 12 um channel that holds the pair's read and result registers,
and neighbouring pairs stand back to back. The columns take what is left of the core
width::

    (155.628 - 2 x 8.36 - 4 x 16.72 - 3 x 12) / 2 = 18.01 um

Rounding the bank positions to sites leaves 17.89 um for the east column. The script stops
if a column would leave less than 14 um of rows beside the halo. Each column holds the
input and output registers of the streams of its edge, and the pin order alternates
egress and ingress bits so that both share it evenly.

The sequence pairs sit at the inner edge of each row, beside the stream band and near the
egress input registers, which issue the sequence lookup. Their read paths had only 15 to
43 ps of setup slack at SS in run ``cts_6``. The record and bucket pairs follow towards the
east edge, where the ingress input registers sit. Below port 0's
sequence pair about 41 um of rows remain open to standard cells, and above port 1's about
40 um.

The macro pins lie on the west edge of a macro in R0, so bank 0 of each pair is mirrored
to turn its pins east. Port 1's row is port 0's mirrored about a horizontal line. The
lower-left corners, in um (run ``cts_6``):

==========  ===========  ===========  ========  ========  ==========
Pair        Bank 0 x     Bank 1 x     Channel   Port 0 y  Port 1 y
==========  ===========  ===========  ========  ========  ==========
sequence    19.116       39.528       12.05     47.520    156.600
record      47.898       76.626       12.01     6.480     154.440
bucket      93.366       122.094      12.01     6.480     154.440
==========  ===========  ===========  ========  ========  ==========

Bank 0 is ``MY`` in port 0 and ``R180`` in port 1, and bank 1 is ``R0`` and ``MX``.

Halos, taps and channel mouths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each macro has a 2 um halo, and the rows stop at it, so the rows in a channel are about
8 um long. Taps stand at most 25 um apart and at both ends of each row piece, which keeps
each cell of a channel within 8 um of one. Soft blockages 5 um deep cover both ends of
each channel to keep global placement from plugging the mouths, where the channel's wires
leave for the stream band and the edge bands.

Pass-through stages
~~~~~~~~~~~~~~~~~~~

Left to global placement, both pass-through stages were drawn about 120 um towards the
middle of the die, and the long nets from the second stage to the ``pass_out`` buffers
broke the slew limit (run ``signoff_3``). The flow therefore places each first-stage flop
in the south band and each second-stage flop in the north band, under the x of its bus
bit, with the bits dealt out over the band's rows in bit order, and holds them there
through global placement. The rows within the banks' halo stay free for the buffers of the
bank pins. In run ``cts_6`` the first stage took 12 rows (y = 1.08 to 4.32 um, 48 flops a
row) and the second stage 36 rows (y = 240.57 to 250.29 um, 16 flops a row). Legalization
in the placement stage settles the few overlaps.

Pins
~~~~

=======  ==========================================================  ======  =====  ===========
Edge     Pins                                                        Count   Layer  Pitch
=======  ==========================================================  ======  =====  ===========
west     ``sw_eg0_``, ``sw_ig0_`` (south half), ``sw_eg1_``,          1,224   M4     0.192 um
         ``sw_ig1_`` (north half)
east     ``mac_eg0_``, ``mac_ig0_`` (south half), ``mac_eg1_``,       1,224   M4     0.192 um
         ``mac_ig1_`` (north half)
south    ``pass_in``                                                 576     M5     0.192 um
north    ``pass_out``, ``time_in``, AHB, clocks, resets, test pins   768     M5     0.192 um
=======  ==========================================================  ======  =====  ===========

Each stream interface has 306 pins (256 data, 32 keep, last, valid and 16 user). The pin
script reads ``flow/pin_order.csv`` and spreads the slots of each edge evenly over the core
span of that edge, on every fourth track of M4 or M5 (0.192 um). The west and east edges
then use about 235 um of their 249 um, and the north and south edges about 147 um of their
156 um. Port 0's stream pins run from the south corner to the middle of their edge, and
port 1's mirror them. The north and south edges share one slot grid, so bit ``i`` of
``pass_in`` and bit ``i`` of ``pass_out`` sit at the same x, in ascending order from west
to east. ``clk`` enters in the middle of the north edge, between ``pass_out[287]`` and
``pass_out[288]``. The slot positions and the full order of each edge are given in the
integration notes (Aulla-FTM integration notes).

Spare cells
~~~~~~~~~~~

The block carries spare gates so that a change found after the base masks are made can be
built in metal alone. A cluster holds 18 spares in LVT, like the rest of the logic, and
one tie-low cell that holds every input of the cluster low. The outputs are open. Cells
and tie nets are dont-touch, so that no repair, tree or ECO step of the base sizes,
buffers or removes them, and every stage keeps them. A cluster can build a small patch
(the kit has no ``MUX2``, so ``AO22`` with an inverter serves as a multiplexer) and mend
its hold with the ``HB`` delay cells and buffers.

===========================  =====  ===================================================
Cell                         Count  Use
===========================  =====  ===================================================
``INVx2``, ``BUFx2``         2, 2   Inversion, buffering, hold
``NAND2x1``, ``NOR2x1``      1, 1   Gating and enables
``AND2x2``, ``OR2x2``        1, 1   Gating and enables
``XOR2x1``, ``XNOR2x1``      1, 1   Compares and parity
``AO22x1``, ``AOI22x1``      1, 1   Multiplexers and and-or terms
``OAI22x1``                  1      Or-and terms
``HB1xp67``, ``HB2xp67``     2, 1   Hold
``TIEHIx1``, ``TIELOx1``     1, 1   New constants
===========================  =====  ===================================================

The clusters stand on a grid of 28 um, centred on the core so that its outer columns fall
in the west and east edge columns of logic. Where the control logic sits, a grid of 15 um
adds clusters in a window that holds the middle 80% of the group's cells in x and in y:
the ingress commit and delay stages of each port, the register block, and the AHB bridge
with the slave. A point is taken only in the standard-cell area, so not within 4 um of a
macro (the halo and the bank pins' buffers) and not in the pass-through bands, whose rows
the bus flops fill. The grid is laid out once the cells are globally placed
(``flow/scripts/spares.tcl``), and the placement stage legalizes the clusters among the
logic. On the placement of commit ``6966bd0`` this gave 55 clusters (30 on the coarse
grid, 11 in the ingress windows, 8 in the register block and 6 by the bridge), 990 spare
gates and 55 input ties, with no cluster spread over more than 10 um. On the fixed outline
of the released base (run ``signoff_15``) it gave 52 clusters of 18 cells (936) and, with
the revision group's 16 ties, 952 spare cells, 2.0% of the standard cells
(``runs/signoff_15_spares.rst``).

The mix holds no flip-flops. A spare flop must be clocked and on a scan chain in the base,
so it adds sinks to a tree whose port registers are held within 50 ps of their mean, and
a change that needs a new register also moves the pipeline that the architecture fixes
(an update writes back no more than five cycles after its read issues). Such a change is
a change of the base.

ID's revision field (bits 7:0) comes from eight tie cells of its own, one per bit
(``u_ahb_slave.gen_revision[i].u_tie.gen_tie.u_cell``, from ``rtl/ftm_tie.sv``), which
synthesis keeps as cells and the flow keeps dont-touch. Beside them stand 16 spare ties,
eight of each value, so that any later revision changes the wiring of these bits alone.
The revision ties sit by the read logic in the north band, so their spares take the
nearest free place outside it.

The spare ``HB`` cells are counted apart from the hold cells: hold cells are named
``hold*`` by the repair, spares ``spare_*``.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and the clock tree on M4 to M7, and only the supply uses M8 and
M9. The macros block M1 to M4, so the pass-through bus crosses them on M5 and M7, which run
north to south, and the streams cross the bank rows on M6 where they must. Global routing
keeps half of M2 for pin access, and takes 30% off M3 and 20% off M4 to M7. In run
``signoff_3`` it had no overflow and used 28.7% of M2, 36.4% of M3, 24.7% of M4, 32.6% of
M5, 30.0% of M6 and 14.0% of M7.

Checks in CI
~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds the placed block to these rules in CI: 48 +/- 2%
utilization at floorplan, no row within 2 um of a macro, each pin on its edge and half,
``pass_in[i]`` under ``pass_out[i]``, legal macro orientations with the pins of each pair
facing, signals on M1 to M7, and sixteen chains with the ``clk`` chains within one flop of
each other in length.

Clock tree
----------

Each clock has its own tree from its pin. The tree is built in nine steps, and the table
gives the runs that set each one. The cell choices of the gates, the tree and the leaves,
the root buffer and the gates' place are the tree plan of run ``cts_21``
(``flow/scripts/tree_plan.tcl``, settings in ``mk/backend.mk``); empty settings build the
tree of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Step
     - What it does
     - Set by
   * - Clock gates
     - each gate an ``ICGx3`` in SLVT, moved to the centre of its registers
     - runs ``cts_9``, ``cts_18``
   * - Tree
     - ``BUFx12`` root and buffers in SLVT, leaves of at most 20 registers within 25 um, no
       dummy loads
     - runs ``cts_6``, ``cts_7``, ``cts_17``
   * - Root buffer
     - a ``BUFx12`` beside each clock pin, ahead of the builder's root
     - run ``cts_8``
   * - SRAM clocks
     - each bank on its own buffer, hung three levels above the nearest leaf
     - runs ``cts_3``, ``cts_5``, ``cts_7``
   * - Leaves
     - each leaf, and each bank's buffer, the smallest LVT buffer that keeps its clock pins
       within 40 ps of slew at SS
     - runs ``cts_20``, ``cts_21``
   * - Gated branches
     - buffers ahead of a clock gate whose branch is more than 8 ps early
     - runs ``cts_1``, ``cts_2``
   * - Port registers
     - a register on a port path more than 25 ps from the port registers' mean moves one
       buffer earlier, or gets a buffer of its own when early
     - runs ``signoff_2``, ``signoff_6``, ``portskew_1``
   * - Clock-pin slew
     - clock pins over 45 ps of slew at SS get a separate buffer
     - run ``signoff_3``
   * - Scan order
     - chains in clock-leaf order, leaf groups in windows of 12 sorted by arrival
     - runs ``cts_3``, ``cts_7``

Tree
~~~~

The clock gates are made ``ICGx3`` in SLVT and moved to the centre of their registers
before the tree is built. The RTL's gate is ``ICGx1_ASAP7_75t_R``; placed beside its enable
logic, one drove 30 um of wire to the root of its branch, 64 ps with 104 ps of slew at SS
(run ``tree_1``). The SRAM clock pins are taken off the tree next, because the builder puts
macros on a separate tree and balances it apart from the registers. The builder then uses
``BUFx12`` in SLVT alone. With two corners loaded it would pick its dummy loads from the
fast library, which has no layout behind it, and stop (CTS-0118), so it gets none. With
the builder's own clustering (30 registers within 50 um) a leaf in the thin pass-through
bands or the edge columns spanned up to 50 um, and one such leaf took 45 ps at FF, so the
leaves are now held to 20 registers within 25 um. Together with the SRAM and scan-order
steps below, this took the functional hold endpoints before repair from 4,940 to 3,678,
and the ungated mean arrival at SS rose from 474 to 501 ps (runs ``cts_6`` and ``cts_7``).
The release run of commit ``0655b32`` also passed ``-balance_levels``, which this
OpenROAD reports as obsolete (CTS-0132) and ignores (run ``cts_2``), so the flag was
dropped afterwards. The branches are balanced by the step below instead. The tree is
routed on M4 to M7, and the stages from the tree on estimate clock wires as M5
(19 ohm/um) and not at the platform's 51 ohm/um, which is near M2.

The builder pads every branch to the latest one, and the balance step pads early gated
branches to the ungated mean, so the mean arrival is that of the latest branches, the
gated egress stages. Their delay is what the cells make of it: with the tree and gates in
SLVT and the gates as ``ICGx3``, the port registers' mean arrival at the tree stage fell
from 432.7 to 352.5 ps by estimate (runs ``cts_9`` and ``cts_18``). An SLVT buffer costs
internal power, and the 862 leaves, which drive about 12 register clock pins each within
25 um (some 15 fF), are most of the tree. They are sized to their load after the tree is
built, in LVT: in run ``cts_21`` 424 became ``BUFx4``, 291 ``BUFx6f``, 77 ``BUFx4f`` and
70 larger, and clock power by estimate fell from 8.82 to 5.71 mW, 0.77 mW under the tree
of release 1.1, for 4 ps of mean arrival (``runs/tree_2.rst``). In sign-off of release
1.2 (run ``signoff_10``) the mean arrival of ``clk`` at SS is 339.3 ps against 458.7 ps in
release 1.1, the routed block has 3,857 hold cells against 5,041, and the clock network
draws 3.97 mW of the workload's power against 4.48 mW.

Since release 1.3 the builder divides each clock net's H-tree until a branch holds fewer
than 7 leaves, where its own limit is 15 (``TREE_LEAF_SINKS``, set by
``flow/scripts/cts.py`` through the builder's parameters, which its Tcl command does not
reach). With 15, a gated egress stage of 305 registers (16 leaves over 70 by 60 um) had one
level, whose buffer drove 12 leaves through up to 50 um of wire, 109 ps from that buffer to
a register at SS; and the ungated tree's 80 leaves hung in groups of up to 12 from a third
level. On the placement of release 1.3 the port registers' mean arrival at the tree stage
fell from 378.4 to 355.0 ps, and the stage's hold cells from 3,402 to 2,869, for 526 more
tree buffers and 0.23 mW by the estimate (runs ``s10a`` and ``cts_29`` to ``cts_33``,
``runs/tree_4.rst``).

A ``BUFx12`` beside the ``clk`` pin takes the 130 um of wire to the builder's root at the
centre off the specification's ``BUFx2`` driver, which carried it with 220 ps of slew: 57 ps
off every register by estimate (run ``cts_8``).

SRAM clock buffers
~~~~~~~~~~~~~~~~~~

Each bank hangs on the net three buffer levels above the leaf nearest its clock pin, among
the leaves that reach its clock port through buffers alone, through a dedicated buffer
beside the pin (``sram_clkbuf``), a ``BUFx8`` once sized with the leaves. The bank is then clocked about two buffers ahead of the
flops around it. Its inputs need 55 ps of hold with the derate, and hung one level up,
1,160 of them were short by up to 68 ps at FF before repair (run ``cts_6``). Three levels
up, with the smaller leaves, left none (run ``cts_7``). The earlier clock costs only input
setup, which had 370 to 470 ps to spare at SS, and it gives the same lead to the sequence
banks' read paths. The dedicated buffer keeps the bank's 25 fF pin off the shared net.
Three banks on one net had given 169 ps of slew at their pins and made the flops below
that net the latest in the block, 48 ps after the mean (run ``cts_3``).

Gated branches
~~~~~~~~~~~~~~

The builder treats the 78 clock gates of ``clk`` as sinks of a separate tree, in
clusters up to 168 um wide, and builds each gate's branch apart. On the first tree the
branch means at SS lay from 412 to 512 ps against 466 ps for the ungated registers (run
``cts_1``). After the tree, the balance step takes the mean arrival of the ungated ``clk``
registers as its target. A gate whose branch mean is more than 8 ps earlier gets a
``BUFx2`` ahead of its clock input, and the step repeats, at most eight rounds, until no
branch is early. Late branches are left as built. In run ``cts_5`` this put 18 buffers
ahead of early gates with the ungated mean at 458 ps, and in run ``cts_6`` 28 buffers with
1,482 ungated registers at 474 ps. The branches are balanced by their means, not leaf by
leaf, so two stages of the egress pipeline on different gates can still be 37 ps apart,
and that class of hold endpoint (1,743 in run ``cts_7``) is left to hold repair.

Port registers
~~~~~~~~~~~~~~

Sign-off holds the registers on port paths within 50 ps of their own mean clock arrival,
at each corner. Up to commit ``993f6fb`` the balance step found them by walking the
netlist from the stream, bus and time ports through buffers and inverters (3,660
registers), and moved any that was clocked more than 40 ps after the ungated mean from its
leaf net to the net that drives the leaf buffer, one buffer earlier. On the first routed
database 14 of 3,687 port registers lay up to 56 ps after the mean (run ``signoff_2``), and
sign-off's port-skew items passed in run ``signoff_3``. In run ``signoff_6`` sign-off
counted 3,667 registers of ``clk``, and one that the walk did not reach,
``u_bridge.op_wdata[20]``, the ``clk`` side of the bridge's write-data crossing, stood
51.7 ps after their mean at SS.

The step now takes the set as the timer finds it: the endpoints of the fanout of every
input that is not a clock and the startpoints of the fanin of every output
(``flow/scripts/port_clock.tcl``). On the tree database of ``signoff_6`` that gives the
same 3,667 registers of ``clk`` (run ``portskew_1``). It runs after the clock-pin step,
which delays the pins that it splits off, and holds each register within 25 ps of the
set's own mean at SS: a late one moves one buffer earlier, an early one gets a ``BUFx2``
of its own. The window leaves room for the routed tree. On the same database
``u_bridge.op_wdata[20]`` stood +28.5 ps from the mean by the placement estimate and
+63.7 ps on the extraction, read by the flow, because the ``clk`` leaf net ahead of the
``op_clk`` gate took 24 fF routed against 14 fF estimated. The ECO round therefore checks
the routed arrivals again on the extraction: a register more than 40 ps from the mean is
moved the same way before the repairs, and its clock nets are routed again with the
others that the round changes. The flow's arrivals on the same extraction lay up to 12 ps
further from the mean than sign-off's (+63.7 against +51.7 ps on that register), so 40 ps
stays clear of the limit. On the ``6_eco`` database of ``signoff_6`` that check moves three
registers (``u_bridge.op_wdata[20]``, ``u_port1.u_egress.input_data[92]`` and
``input_data[97]``) and leaves the latest at +34.0 ps by the flow's estimate (run
``portskew_1``).

Clock-pin slew
~~~~~~~~~~~~~~

The builder can let a buffer of an inner level drive a few registers at its far end.
The register clock pins of a net that exceed 45 ps of slew at SS, by the placement
estimate, go to a ``BUFx12`` of their own, which then drives them alone. The sign-off
limit is 60 ps at TT. With the threshold at 70 ps one pin still reached 71.4 ps at TT once
routed (run ``signoff_3``), because the routed leaf is longer than its estimate, so the
threshold is 45 ps. SRAM clock pins, which have dedicated buffers, are left alone.

The slow pins of one net can lie far apart. On the tree of run ``signoff_4`` one net of an
inner level drove ``u_pass_through.pass_out[396]`` in the north band and two flops 90 to
110 um south of it; one buffer at their centre left a 64 um wire to the first, 58 ps at SS
by the estimate and 61.4 ps at TT once routed and through the ECO round (run ``eco_3``).
The slow pins of a net are therefore grouped by place, each group within 20 um of its
first pin, and each group gets its own buffer at its centre. On the tree of run
``route_2`` that pin reads 16.0 ps at SS and the worst register clock pin 47.2 ps, against
58.2 ps before the grouping. Wire-bound clock slew changes little from SS to TT at this
size: 0.87 of the SS figure on that pin, against 0.73 on most pins.

Both steps judge estimates. The ECO round judges the extraction: a buffer whose register
clock pins read over 55 ps at SS there (about 45 ps at TT) takes the next size of the
tree's list (``BUFx4`` up to ``BUFx16f``) in its own flavour until they read 55 ps or less.
In run ``signoff_12`` a ``BUFx4f`` sized at the tree stage drove eight registers of port
1's update stage over 26 um: 79.7 ps at SS on the extraction and 64.4 ps at TT in
sign-off. As a ``BUFx16f`` the same pins read 51.5 ps on that extraction.

Scan order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched before there is a tree, so neighbours on a chain often hang on
different branches, and the 5% early and late derates count on all of the clock path that
they do not share. On the tree of run ``cts_2``, 3,314 scan inputs missed hold that way.
Once the tree is built, each chain keeps its flops and its first and last flop, and its
middle is reordered so that the flops of one leaf net follow each other. Leaf groups keep
the order of their mean position on the old chain, so a chain stays about as long as
before. Reordering alone cut the tree's hold buffers from 6,948 to 4,218 (runs ``cts_2``
and ``cts_3``).

A step from one leaf group to the next still misses hold where the next leaf is clocked
later. So the groups go in windows of 12 along the chain, each window sorted from its
latest leaf to its earliest, and only the step into the next window climbs. With the
windows and the smaller leaves, the scan-input misses before repair fell from 571 to 278
(runs ``cts_6`` and ``cts_7``).

Timing margins
--------------

The SDC carries the specification's uncertainty (30 ps of setup on ``clk``, 100 ps on
``hclk``, 10 ps of hold on both), 5% of on-chip variation, and 10% on the SRAM macros,
whose views are typical only. Each repair adds a margin on top, sized for the step from
its parasitics to the next, better ones.

=======  ======================  ======  ======  ===================
Stage    Parasitics              Setup   Hold    Design rules
=======  ======================  ======  ======  ===================
cts      placement estimates     10 ps   5 ps    no margin
route    global route            15 ps   5 ps    slew 20%, cap 10%
eco      finish extraction       3 ps    6 ps    slew 15%, cap 10%
=======  ======================  ======  ======  ===================

In the clock-tree stage the setup margin covers the step from placement estimates to
extracted wires, and the hold margin is small because routing repairs hold again. In the
route stage, a 10 ps setup margin left -3.0 ps at SS after detailed routing (runs
``route_1`` and ``signoff_2``), so it is 15 ps. The slew margin is 20% because on the same
database 25 pins, all inputs of output buffers on long bus nets, came out up to 17% over
the 320 ps limit at SS. The hold margin was 15 ps in run ``signoff_3``, where it added
5,901 hold buffers, most of them on port inputs that were repaired against the wrong
reference register (run ``holdgap_1``). The port budgets count from the register whose
clock arrives nearest the mean, and the SDC picks that register when it is read. Read
before any parasitics exist, it was a register clocked 24 ps later than sign-off's at FF.
The route, ECO and finish stages therefore read the SDC again once their parasitics exist,
and the route stage's hold margin is 5 ps.

The ECO round times the routed database on the finish stage's extraction, so only the
nets that repair changes carry estimates and 3 ps of setup is enough. Its hold margin was
3 ps until release 1.3: in run ``signoff_12`` the round's own view read +3.0 ps at FF after
its mend, its reroute and extraction left 0.0 ps, and sign-off read -0.7 ps on a port input.
The base is also where metal revisions start, and their reroute moves neighbouring wires,
so the round repairs and mends hold to 6 ps, and a further round follows while the flow's
worst hold on ``6_eco`` is under 2 ps (``ECO_HOLD_FLOOR``). Its slew margin is 15%: at 10%,
``repair_design`` left one pin at 314.8 ps on ``signoff_12``'s extraction, over the slew
mend's threshold of 288 ps (90% of the limit), and at 15% it buffered that net too. Until release 1.2 it read
sign-off's own extraction whenever one was in the build folder, so a second ``make
signoff`` in the same folder redid the round on the extraction of another database. It now
reads nothing that sign-off leaves, and the flow's stages depend on the checkout alone. It keeps the
routed database's global route and routes only the nets that repair and legalization
change, with each cell that kept its master locked. A fresh global route gave all nets
new guides, and the detailed router then went over the whole block, 75 minutes for its
first pass on four threads (run ``eco_1``). The new and resized cells are legalized with
one free site on each side, so that they leave their neighbours' pin access as it was.

The repair's own view is not the routed database's. In run ``ecoview_1`` the worst hold
at FF read +3.0 ps after ``repair_timing`` and -2.9 ps once the extraction was read again,
with no change to the netlist in between, and in runs ``eco_3`` and ``eco_4`` three
endpoints that the repair had reported mended, with no cell on their paths, missed hold
by 5.6 ps once routed. ``repair_timing`` backs a trial hold buffer out when it costs its
driver more than 20% of slew or eats into setup, and the nets of the trial then keep the
estimates made for it, which is the likely cause. After repair the round therefore reads
the extraction again, gives every net that repair changed a placement estimate, and puts
the smallest ``HB`` cell that brings each endpoint still within 3 ps of hold, at either
corner, to the margin with setup kept at 3 ps or more, in front of it.

Then the round mends slew. ``repair_design`` can leave a pin over the limit on the
extraction: in run ``signoff_9`` the scan-enable net of a clock gate that the tree plan had
moved to the centre of its registers ran 60 um past its other loads, and the gate's ``SE``
pin read 329.9 ps after ``repair_design`` and 329.8 ps in sign-off, against 320 ps. While
a signal pin lies over 90% of the limit, the worst one and the pins of its net within
25 um of it get a buffer of their own beside the net's driver, the smallest of ``BUFx4f``,
``BUFx6f`` and ``BUFx12f`` that brings both nets under 90%. In run ``signoff_10`` one
``BUFx4f`` took that net to 148.3 ps by estimate, and sign-off's worst slew was then
287.9 ps.

The cause lay before the round. The functional mode holds ``scan_en`` and ``test_mode``
constant, and ``repair_design`` skips constant nets, so after the placement stage no repair
saw the scan-enable nets again, and the tree stage moves the clock gates after placement
has buffered them. The tree and route stages therefore run ``repair_design`` with the test
pins live (their case analysis taken off for that command), so that these nets are
buffered for the gates' new places on placement estimates and again on global-route
parasitics, with the route stage's 20% slew margin. The mend stays as a guard, and the
finish stage lists every signal pin over 90% of the limit on its own extraction
(``6_final_slew.txt``).

The round's route can still move wires that the round did not change. In the release run
of commit ``8bbed4f`` (run ``signoff_6``) the marker repair after the round's first pass
rerouted a 122 um port-input net, ``net8193`` into ``u_port1.u_ingress.input_data[213]``,
that the round had kept: its load fell from 29.3 to 22.9 fF and its hold slack at SS from
+11.1 to -3.0 ps. While the finish stage's slack tables of ``6_eco`` show a setup or hold
miss, another round therefore starts from ``6_eco`` with its own extraction
(``scripts/eco_timing.py``), three rounds at most. A second round on that database (run
``eco_6``) found the miss at once, with 27 more endpoints within the margin, added 7 hold
buffers, and its database meets hold in sign-off (+2.4 ps at SS), in 54 minutes.

The round's detailed route runs in a session of its own from a checkpoint
(``5_eco_placed.odb``). The detailed router spends 97% of a worker's time building its
costs from the fixed shapes and the existing wires and 3% routing (run ``drt_1``), so
each pass over the whole block costs 36 to 47 minutes on eight threads however few nets
changed, and the router's own strategy makes three such passes before it repairs
markers. The round therefore routes step by step: one pass in rip-up mode INCR, which
routes only the nets without wires, then the router's marker-repair passes (rip-up mode
DRC) until no marker is left. A stop with DRT-1231 (a pin without an access point)
unwires that pin's net in the checkpoint and starts a fresh session, at most four times.

The route stage's detailed route runs step by step too (``flow/scripts/drt_passes.tcl``):
the router's own first pass (rip-up mode ALL, following the guides), then the same
marker-repair passes, which rip up only the nets of the markers, until none is left. The
router's own strategy would make two more passes in rip-up mode ALL first, 56.6 and 26.1
of the 132 minutes of detailed routing in run ``signoff_4``. In run ``route_2`` the passes
took 13.2, 21.8, 10.8 and 2.0 minutes on eight threads (12,341, 3,867, 127 and 0 markers),
47.8 minutes in all, and the route stage 58 minutes, with the same wire length (720,372
um against 721,116).
The hold cells and the final slack of the release are given in the README.

Metal revisions
---------------

A change found after the base masks are made is built from the base's spare and tie cells
alone, so that it costs metal masks. The base's RTL, bench, data and scripts stay as they
are, and ``make`` still rebuilds the base. The new RTL, specification text, model, bench
and data are patches in ``eco/``, which ``make eco-source`` applies to a copy in
``build/eco/source``, and the revision has its own sign-off configuration
(``signoff/aulla_ftm-eco.toml``) with the same limits. Once the next base is planned, the
revision's change is folded back into the sources and its patches leave ``eco/``. Release
1.3.1 went that way: its patches stand in its own checkout (commit ``b0e79dc``), and ``eco/``
on main holds none, so the targets below stop at ``eco-source`` until a new revision brings
its own.

The revision is made in four steps, each a make target with a build folder of its own:

==================  ======================  ===============================================
Target              Folder                  Step
==================  ======================  ===============================================
``eco-synth``       ``build/eco/flow``      Synthesis of the patched copy, with the base's
                                            own settings
``eco-patch``       ``build/eco/patch``     The functional patch from the resynthesised
                                            netlist, mapped onto spares
``eco-layout``      ``build/eco/layout``    The patch on the base's ``6_eco``, routed in
                                            metal, with its timing
``eco-signoff``     ``build/signoff``       Sign-off of the revision and the own checks
==================  ======================  ===============================================

No tool computes a functional patch, so ``scripts/eco_patch.py`` does it. It compares the
next state of every register, macro input and output port between the base's routed
netlist and the resynthesised one (the register names match, scan held off), takes the
fan-in cone of each one that differs in the resynthesised netlist, and cuts the cone at
every net that is equal or inverted to a net of the base. It finds candidates by random
simulation and proves each cut point that the patch rests on by SAT, and an undecided
point stops it. The gates left between the cuts are mapped onto the nearest free spares,
with ABC against a library cut down to the spare cells where a gate has no spare of its
kind. A constant in the patch takes the nearest spare tie of its value, never an existing
tie net, and the loads of a revision bit whose value changed move to a spare tie of the
new value. The base gates that the patch leaves without loads stay in place with their
outputs open. A simulation of the patched base against the resynthesised netlist follows
as a quick check; sign-off's ``equiv`` is the proof.

The base must be the released database. ``eco-signoff`` first checks every file that the
revision reads from the base against the digests recorded in ``eco/base.sha256``: the
``.odb``, ``.gds``, ``.v``, ``.def``, ``.spef`` and ``.sdc`` of ``6_eco`` and the scan chain
report that the scan-shift check reads. It stops with a message that names a missing,
changed or unlisted file, and it never runs a stage of the base. The patch only connects and disconnects
pins of the base's own cells: no cell is added, moved, resized or removed, and the fill
stays. The changed nets lose their wires and are routed alone. The detailed router moves
neighbouring wires when it routes in the whole database, so the route runs in a scratch
session read from the patched DEF, in which every other net is a special net whose wires
are special wires that the router must keep clear of. Only the changed nets' wires come
back into the database. The router does not check every spacing rule against special
wires (a corner spacing on M3 passed it and failed sign-off's routing check), so its own
checker then runs around each changed net. A marker there between a changed wire and a
held one names that held net, and the next round from the base opens it to the router: it
keeps its wires but stays an ordinary net of the scratch copy, which the router checks
against the changed wires and may move. A marker that names no held signal net becomes a
routing keep-out for the changed wires instead. In the scratch route itself, a marker on a
changed net stops the round and opens its held nets in the same way; a marker that names
only an opened neighbour and held nets is listed and left to the checker in the patched
database. Every cell and every net's wires are then compared with the base, an opened
neighbour whose wires moved counts as another net moved, and the stage fails on any shape
of a changed net above M7.

Two earlier forms of this loop failed on a stand-in base (the routed ``6_final`` of commit
``799ab27`` taken as ``6_eco``, run ``eco_dress_1``). With keep-outs alone, the router
left the spare tie net of cluster 30 crossing the box around a corner spacing beside it,
and the stage stopped in its second round. With each named neighbour's wires removed and
routed again from scratch, each round's neighbour met held wires of its own (3, 1 and 1
markers in rounds 1 to 3; the fourth was stopped for memory). With the neighbours opened, the second round passed the checker
with no other net moved; one opened neighbour's unchanged wire read a metal spacing to a
held clock wire in the scratch copy, 28 um from the marker that had opened it, which the router could
not repair and the checker in the patched database did not find.

The finish stage's extraction times every path through a changed net. A hold miss within
3 ps at FF gets the nearest free spare ``HB`` cell in front of its endpoint, and the round
starts again from the base, four rounds at most. A setup miss is reported and stops the
stage.

Sign-off's ``[frozen]`` table takes the base's ``6_eco`` as its start and keeps
``base_layers`` (the same cells in the same places, fill too), ports, pins, pin order,
outline and the clock tree, with ``V7``, ``M8``, ``V8`` and ``M9`` as frozen layers.
``equiv`` compares the revision with the resynthesised netlist and ``rtl`` with the patched
RTL. For the chip team, ``make eco-gds-layers`` lists the GDS layers whose shapes differ
between the base and the revision, which are the masks that the revision costs.

Power grid
----------

Fifteen bumps lie over the block on a 50 um pitch, five rows of three, with ``VDD`` and
``VSS`` alternating in both directions and ``VDD`` on bump A1 in the south-west. That
makes eight ``VDD`` and seven ``VSS`` bumps. ``scripts/bumps.py`` writes
``flow/bumps.csv`` with as many pads as fit inside the core on the pitch, centred on it.
The grid stage stops if the bumps lie more than 5 um off the core centre or a pad leaves
the core. The committed bumps lie 1.4 um west and 2.3 um south of the centre.

=======  ==============================================  ==========  =========  ==========
Layer    Shapes                                          Width       Pitch      Via to
=======  ==============================================  ==========  =========  ==========
M1       Rails along the cell rows                       0.018 um    row        M2
M2       Rails along the cell rows                       0.018 um    row        M5
M5       Straps of both nets                             0.12 um     5.4 um     M6
M5       Straps over each SRAM's M4 supply pins          0.12 um     5.4 um     M4, M6
M6       Straps of both nets                             0.288 um    5.4 um     M7
M7       Straps of both nets                             0.288 um    5.4 um     M8
M8       Straps, nets alternating every 3 um             1.6 um      6.0 um     M9
M9       Bump pads, and a mesh between the pad columns   1.6 um      3.6 um     M8
=======  ==============================================  ==========  =========  ==========

M9 may be at most 2 um wide, so each 16 um pad is drawn as five 1.6 um straps. They run
from halfway to the next bump of the column, 2 um short of the other net's straps, and the
end bumps of a column take them to the core edge. Each pad is also a pin of its net, for
the abstract and for the flow's drop analysis. Between the pad columns the grid stage
fills full-height M9 straps of both nets at the same width and pitch, 25 of them in run
``cts_6``. The SRAMs get separate M5 straps so that no core strap lands on a macro
edge, where no via fits.

The grid was sized once for the peak load and then kept. It was sized for 60 mW of cells
and 28.8 mW of SRAM, 127 mA a rail at 0.7 V over seven or eight bumps. The straps take 8 of
the 112 M5 tracks and 12 of the 84 M6 and M7 tracks in each 5.4 um period, which leaves
the 576-bit bus about 2,100 M5 and 1,500 M7 tracks under its 111 um span.

The specification allows 3% static drop per rail at 1.25 times the peak-load power, which
is 2.4% at peak-load power, the figure that sign-off judges. Peak load is the workload run
with both ports in both directions at one update every two cycles and random pass-through
data every cycle. Each SRAM adds a fixed 3.0 mW (256x128) or 1.2 mW (256x32), 28.8 mW in
all, which makes each power and IR figure an estimate.

=======================================  ========  =============  ======================
Figure                                   Limit     ``signoff_2``  ``signoff_3``
=======================================  ========  =============  ======================
Workload power, SRAM figures included              83.5 mW        84.1 mW
``VDD`` drop at peak                     2.4%      1.50%          1.51%
``VSS`` drop at peak                     2.4%      1.16%          1.17%
``VDD`` drop at 1.25 times peak          3%                       1.88% (13.16 mV)
``VSS`` drop at 1.25 times peak          3%                       1.45% (10.16 mV)
=======================================  ========  =============  ======================

In run ``signoff_3`` the worst drop of both rails lay near ``u_port1.u_seq_bank1`` and
``u_port0.u_seq_bank1``, in the west of the bank rows. The figures of the
release run are given in the README.

Size
----

============================  ======================  ============
Part                          Flops                   At STAGES 8
============================  ======================  ============
Egress                        2 x 306 x ``STAGES``    4,896
Ingress                       2 x 306 x 2             1,224
Pass-through                  2 x 576                 1,152
Engines, bridge, registers    about 2,500             2,500
Total                                                 about 9,800
============================  ======================  ============

The specification plans about 48,000 instances and lets ``STAGES`` be set from 5 to 8
after the first synthesis to come nearest that count. At 6 the first synthesis gave
34,132 instances (9,405 flops), and at 8 it gives 35,735 (10,939 flops), so ``STAGES`` is
8 (runs ``synth_6`` and ``synth_8``). That is still about a quarter below the plan,
because the engines and registers came out smaller than planned and ASAP7 maps the stream
registers with few extra cells. The planned size is corrected to the measured one rather
than padded.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``772148b``. At that point the bench reaches 100% of the RTL's
lines and branches, and sign-off's mutant bars are met (30 of 30 over all modules, 19 of
20 in control logic). The outline that 48% utilization gives at freeze, a die of 157.788
by 251.370 um with a core of 155.628 by 249.210 um, now stands in the specification's
limits as a goal on the die area (39,663 to 39,664 um2). Later changes reach the design as
ECOs on the routed database.