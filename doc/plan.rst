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
``ftm_reset_sync``         Two-stage reset synchronizer with test-mode bypass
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

Each of the 32 groups of 16 flows has 64 buckets of 32 bits in four 128-bit words. The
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

Core reset
~~~~~~~~~~

``rst_n`` reaches the core through a two-stage synchronizer, and every core register has
a synchronous reset, because no ASAP7 scan flop has an asynchronous one. The core is
therefore in reset two edges after ``rst_n`` is first sampled low, and leaves it two edges
after ``rst_n`` is first sampled high. With ``test_mode`` high the synchronizer is bypassed.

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

Every flop is a scan flop (ASAP7 ``SDFHx1``, which has only QN). The chains are stitched by
placement into sixteen chains, fifteen on ``clk`` and one on ``hclk``, and no chain ends on
a synchronizer's first stage. Once the clock tree is built, the middle of each chain is
put in clock-leaf order, so that neighbours on a chain mostly share their clock path; this
cut the hold buffers of the tree by about 40% (run ``cts_3``). ``scan_en`` opens every clock gate and ``test_mode`` bypasses
the reset synchronizers. Each stream stage, each engine register and each AHB register
group has a clock gate. The pass-through registers have none because the bus has no valid
bit.

Floorplan
---------

The outline is a rectangle 1.6 times as tall as it is wide. From south to north it holds
a thin band with the pass-through first stage, port 0's bank row, a macro-free band with
the four stream pipelines, port 1's bank row mirrored, and a thin band with the
pass-through second stage, the time register and the AHB slave.

Each bank row keeps a free column of about 20 um at the west and east edges for the
stream input and output registers. From west to east it holds the sequence pair next to
the egress input, then the record pair and the bucket pair next to the ingress input. The
two banks of a pair face each other, with their pins, across a logic channel of about
12 um that holds their read and result registers.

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
script places every pin on a 0.192 um pitch, four tracks of M4 or M5, so the west and east
edges use about 235 um of their 249 um and the north edge about 147 um of its 156 um. Bit ``i`` of ``pass_in`` and bit ``i`` of ``pass_out``
sit at the same x, in ascending order from west to east.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7, and only the supply uses M8 and M9. The macros block M1 to M4, so
the pass-through bus crosses them on M5 and M7, and the streams cross the bank rows on M6
where they must.

Power
-----

Bumps lie on a 50 um grid over the whole outline, VDD and VSS alternating in both
directions, and land on M9 straps. The grid has M1 and M2 rails, straps on M5 to M7 and
meshes on M8 and M9. The specification allows 3% static drop per rail at 1.25 times the
peak-load power, which is 2.4% at peak-load power, the figure that sign-off judges. Peak
load is the workload run with both ports in both directions at one update every two
cycles and random pass-through data every cycle. Each SRAM adds a fixed 3.0 mW (256x128)
or 1.2 mW (256x32), 28.8 mW in all, so every IR figure is an estimate.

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
8. That is still about a quarter below the plan, because the engines and registers came
out smaller than planned and ASAP7 maps the stream registers with few extra cells. The
planned size is corrected to the measured one rather than padded.

Outline
~~~~~~~

The floorplan script sizes the core from the synthesized netlist: standard cells, with
each flop counted at the size of its scan flop, plus 12,640 um2 of macros, divided by
0.48, in a rectangle 1.6 times as tall as it is wide. At ``STAGES`` 8 that gives a core of
155.6 by 249.2 um (38,784 um2) inside a die of 157.8 by 251.4 um, and a utilization of
48.5% after the scan swap (cells, taps and macros over the core). The bands then take
4.9 um in the south, two bank rows of 84 um, 62.9 um for the stream band and 9.7 um in the
north.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``772148b``. At that point the bench reaches 100% of the RTL's
lines and branches, and sign-off's mutant bars are met (30 of 30 over all modules, 19 of
20 in control logic). The outline that 48% utilization gives at freeze is a die of
157.788 by 251.370 um with a core of 155.628 by 249.210 um, which can join the
specification's limits. Later changes reach the design as ECOs on the routed database.
