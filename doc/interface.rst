Aulla-FTM interface
===================

Aulla-FTM is one flow telemetry slice of the switch. Four AXI4-Stream paths of two
200GbE ports run through it, one beat per cycle and without backpressure. On egress
the slice gives each tagged packet the next sequence number of its flow and writes a
64-bit tag into the packet's shim. On ingress it reads the upstream switch's tag,
updates the flow's record and increments one delay bucket of the flow's group. A
576-bit bus of the neighbouring slice passes through two register stages, and a 32-bit
AHB-Lite port on its own clock configures the slice and reads its counters.

This document gives what is seen at the ports and registers, with enough detail to
verify the slice from it. Every cycle count is in rising edges of ``clk`` unless
``hclk`` is named.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ======================================================
Port              Dir    Width   Function
================  =====  ======  ======================================================
``clk``           in     1       Core clock, 1.0 GHz
``rst_n``         in     1       Core reset, active low, asynchronous at the pin
``hclk``          in     1       Fabric clock, 250 MHz, asynchronous to ``clk``
``ahb_hresetn``   in     1       Fabric reset, active low, sampled on ``hclk``
``test_mode``     in     1       Bypasses the core reset synchronizer; 0 in operation
``scan_en``       in     1       Scan shift enable, opens every clock gate; 0 in operation
``scan_in``       in     16      Scan chain inputs (15 chains on ``clk``, chain 15 on ``hclk``)
``scan_out``      out    16      Scan chain outputs; 0 in the RTL, chains are stitched in layout
================  =====  ======  ======================================================

Streams
~~~~~~~

Each of the eight stream interfaces has the signals ``tdata[255:0]``, ``tkeep[31:0]``,
``tlast``, ``tvalid`` and ``tuser[15:0]`` behind its prefix.

=============  =====  =====  ======================================================
Prefix         Dir    Edge   Function
=============  =====  =====  ======================================================
``sw_eg0_``    in     west   Egress from the switch, port 0
``sw_eg1_``    in     west   Egress from the switch, port 1
``mac_eg0_``   out    east   Egress to the MAC, port 0
``mac_eg1_``   out    east   Egress to the MAC, port 1
``mac_ig0_``   in     east   Ingress from the MAC, port 0
``mac_ig1_``   in     east   Ingress from the MAC, port 1
``sw_ig0_``    out    west   Ingress to the switch, port 0
``sw_ig1_``    out    west   Ingress to the switch, port 1
=============  =====  =====  ======================================================

Other ports
~~~~~~~~~~~

==================  =====  ======  ===================================================
Port                Dir    Width   Function
==================  =====  ======  ===================================================
``pass_in``         in     576     Neighbouring slice's egress bus, south edge
``pass_out``        out    576     The same bus, two cycles later, north edge
``time_in``         in     64      Switch time, one count per time unit (ns in the switch)
``ahb_hsel``        in     1       AHB-Lite slave select
``ahb_haddr``       in     16      Byte address
``ahb_htrans``      in     2       Transfer type
``ahb_hwrite``      in     1       Write
``ahb_hsize``       in     3       Transfer size; only 32-bit (``3'b010``) is served
``ahb_hwdata``      in     32      Write data
``ahb_hready``      in     1       Previous transfer complete
``ahb_hrdata``      out    32      Read data
``ahb_hreadyout``   out    1       Transfer complete
``ahb_hresp``       out    1       ERROR response
==================  =====  ======  ===================================================

Bit ``i`` of ``pass_out`` is bit ``i`` of ``pass_in`` two cycles earlier. The bus has no
valid bit, no reset and no clock gate, so it passes every cycle, also while the core is in
reset.

Streams
-------

A beat is transferred in every cycle in which ``tvalid`` is high. There is no ``tready``.
A packet is a sequence of beats that ends with the beat that has ``tlast`` high, and has
at least two beats. Byte ``k`` of a beat is ``tdata[8k+7:8k]`` and is present when
``tkeep[k]`` is high. The slice does not look at ``tkeep`` and passes it unchanged.

``tuser`` has two meanings:

=========  ============  =============================================================
Beat       Bits          Meaning
=========  ============  =============================================================
first      ``8:0``       Flow (0 to 511)
first      ``14:9``      Shim offset, in 8-byte words from the start of the packet
first      ``15``        Shim present
last       ``0``         Bad frame
=========  ============  =============================================================

Other bits of a last beat, and every bit of a middle beat, are passed unchanged and not
read. The shim of a packet with offset ``s`` lies in beat ``s / 4`` (counting the first
beat as 0) and in the 64-bit lane ``s % 4`` of that beat, which is
``tdata[64*(s%4)+63 : 64*(s%4)]``.

Egress latency is ``STAGES`` cycles (8 in this design): a beat sampled from ``sw_egN_`` at
edge k is driven on ``mac_egN_`` after edge k + ``STAGES`` - 1, so the MAC samples it at
edge k + ``STAGES``. Ingress latency is 2 cycles in the same sense. Apart from the tag and
the reset rules below, every bit of every beat passes
unchanged, including ``tuser``.

Tag
~~~

The tag is 64 bits, written into the shim lane as one value::

    tag[63:40]  sequence number of the packet in its flow
    tag[39:0]   departure time, bits 39:0 of time_in

The departure time is the value of ``time_in`` sampled at the same edge as the packet's
first beat on ``sw_egN_``. The arrival time used on ingress is, in the same way, the value
of ``time_in`` sampled with the packet's first beat on ``mac_igN_``. Both ends therefore
measure from the start of the packet, and packet length does not enter the delay.

Egress
------

For each packet with the shim-present bit set, the slice reads the flow's next sequence
number ``n``, writes the tag ``{n, departure}`` into the shim lane, and stores ``n + 1``
(modulo 2^24) as the flow's next sequence number. Every other bit of the packet passes
unchanged. The first tagged packet of a flow after the clear sweep carries sequence 0.

A tag of all zeros means "no tag" to the receiving slice. The slice writes a zero tag
into the shim, and leaves the flow's sequence number unchanged, in two cases:

* the packet's first beat entered while the clear sweep was running;
* egress tagging of the port was disabled (``CONTROL.EGn_TAG_EN`` is 0) when the first
  beat entered.

A real tag is never all zero. When ``n`` is 0 and the departure time is 0, the time field
is written as 1.

Packets without the shim-present bit pass unchanged and do not change any sequence number.
When a packet ends before the beat that holds its shim, nothing is written, but the
sequence number is still consumed. A bad frame on egress is passed with its tag; its
sequence number is consumed, so the receiver counts it as lost when the MAC drops it.

Ingress
-------

A packet on ``mac_igN_`` with tag sequence ``s`` and departure time ``t``, arriving at
time ``a``, has the delay ``d = (a[39:0] - t) mod 2^40``. It is counted when all of these
hold:

* its first beat has the shim-present bit set;
* its shim lies within the packet, and the tag in it is not all zero;
* its delay ``d`` is less than 2^39;
* its last beat does not carry the bad-frame bit;
* ``CONTROL.IGn_UPDATE_EN`` is 1 when its first beat enters;
* its first beat entered after the clear sweep had finished.

The packet always passes unchanged to ``sw_igN_``, tag included. A counted packet updates
the record of its flow and one bucket of its group.

A delay of 2^39 or more (about 550 s at one count per ns) comes from a departure time
later than the arrival, or from a corrupt tag. Such a packet is treated like one with a
zero tag: the record of its flow keeps its valid bit, expected sequence and counters, and
no bucket changes. For example, a packet with departure time ``0x00_0000_0105`` that
arrives at ``0x00_0000_0100`` has ``d = 2^40 - 5`` and is not counted, while one that
departed at ``0x00_0000_0100`` and arrives at ``0x80_0000_00FF`` has ``d = 2^39 - 1`` and
is counted, in bucket 63 at ``BUCKET_SHIFT`` 0.

Flow record
~~~~~~~~~~~

Each of the 512 flows of a port has a 128-bit record:

===========  ======  ================================================================
Bits         Width   Field
===========  ======  ================================================================
``23:0``     24      Expected sequence number
``24``       1       Valid
``39:25``    15      Reorders
``55:40``    16      Losses
``79:56``    24      Packets
``127:80``   48      Delay sum
===========  ======  ================================================================

Let ``g = (s - expected) mod 2^24``. A counted packet updates the record as follows:

===================================  ==========================================================
Case                                 Update
===================================  ==========================================================
Valid is 0                           expected = s + 1, valid = 1; losses and reorders unchanged
Valid is 1 and ``g`` is 0            expected = s + 1
Valid is 1 and 0 < ``g`` < 2^23      expected = s + 1, losses += ``g``
Valid is 1 and ``g`` >= 2^23         reorders += 1, expected unchanged
every case                           packets += 1, delay sum += ``d``
===================================  ==========================================================

A late packet is counted as a reorder and the loss that its gap had counted stays. Every
counter wraps at its width. Example: a valid record expecting 100 sees 103, then 101.
After 103 it holds expected 104 and losses 3, and after 101 reorders 1, with expected
still 104.

When the upstream slice is reset, its flows start again at sequence 0, and a record that
is still valid counts the jump like any other. It counts ``g`` losses in one packet when
``g`` is below 2^23, and otherwise a reorder for every packet until ``s`` reaches the old
expected value (a record expecting 300 counts 300 false reorders, for sequences 0 to 299).
Nothing in the record tells such a restart from a late packet. When the upstream slice is
reset, software therefore writes zero to the four words of each record of the port, so
that each flow starts again from its next packet. Counts taken between that reset and the
clear are not meaningful.

Delay buckets
~~~~~~~~~~~~~

The 512 flows of a port form 32 groups of sixteen, group ``flow[8:4]``. Each group has 64
bucket counters of 32 bits, which wrap. The bucket of a delay ``d`` is found from
``x = d >> CONTROL.BUCKET_SHIFT``:

* if ``x < 4``, the bucket is ``x``;
* otherwise, with ``e`` the position of the highest set bit of ``x`` and ``m`` the two bits
  below it, the bucket is ``4*(e-1) + m``, or 63 if that is larger than 63.

So buckets 0 to 7 count ``x`` from 0 to 7 exactly, and above that there are four buckets
to each octave, up to bucket 63, which takes every ``x`` from 114,688 up. For example,
``x = 100`` has ``e = 6`` and ``m = 2`` and falls in bucket 22.

Sequence numbers
~~~~~~~~~~~~~~~~

Each flow of a port has a 24-bit next sequence number for its egress, held in bits 23:0 of
a 32-bit word.

Throughput
----------

Every path accepts a beat in every cycle. Each port's egress and ingress each sustain one
update every two cycles, the rate of back-to-back two-beat packets on distinct or equal
flows, and no update is lost. A counted packet's updates take effect at most eight cycles
after the edge that samples its last beat, so a register read whose address phase comes
later returns them. At line rate a packet comes no faster than one every three cycles.

Registers
---------

The AHB-Lite port serves 32-bit aligned transfers. A transfer of another size, or to an
address that is not word-aligned or not in the map, ends with an ERROR response. A write
to a read-only register is ignored and ends with OKAY. One transfer is served at a time:
``ahb_hreadyout`` is low in the data phase until the transfer is complete, and the
number of wait states depends on the crossing to ``clk`` and on traffic.

Address map
~~~~~~~~~~~

Port ``p`` is 0 or 1, and ``P = 0x8000 * p``.

============================  ===========================  =====  ========================================
Address                       Name                         Type   Contents
============================  ===========================  =====  ========================================
``0x0000``                    ID                           RO     ``0x4654_4D02``
``0x0004``                    STATUS                       RO     Core state, answered on ``hclk``
``0x0008``                    CONTROL                      RW     Enables and bucket spacing
``0x0010``                    TIME_LO                      RO     ``time_in[31:0]``, captures TIME_HI
``0x0014``                    TIME_HI                      RO     ``time_in[63:32]`` as captured
``P + 0x1000 + 4*f``          sequence of flow ``f``       RW     Next sequence number, bits 23:0
``P + 0x2000 + 16*f + 4*w``   word ``w`` of record ``f``   RW     Record bits ``32w+31`` to ``32w``
``P + 0x4000 + 256*g + 4*b``  bucket ``b`` of group ``g``  RW     Bucket counter
============================  ===========================  =====  ========================================

Every other address is unmapped. Unused bits of a register or word read 0 and are ignored
on write.

STATUS
~~~~~~

=====  ==============  ==================================================================
Bit    Name            Meaning
=====  ==============  ==================================================================
0      CORE_RESET      The core is in reset (as seen through a two-stage ``hclk`` synchronizer)
1      READY           The clear sweep has finished and the core is out of reset
=====  ==============  ==================================================================

ID and STATUS are answered on the ``hclk`` side without waiting for the core, and give
ERROR only for a wrong size or an unaligned address. TIME_LO returns ``time_in`` as
sampled at one ``clk`` edge between the address phase and the completion of the read, and
TIME_HI then holds bits 63:32 of the same sample. TIME_HI reads 0 after a core reset
until TIME_LO is read.

CONTROL
~~~~~~~

=========  ===============  =====  ==========================================================
Bits       Name             Reset  Meaning
=========  ===============  =====  ==========================================================
0          EG0_TAG_EN       1      Port 0 egress writes tags
1          EG1_TAG_EN       1      Port 1 egress writes tags
2          IG0_UPDATE_EN    1      Port 0 ingress updates records and buckets
3          IG1_UPDATE_EN    1      Port 1 ingress updates records and buckets
12:8       BUCKET_SHIFT     0      Right shift of the delay before the bucket is found
=========  ===============  =====  ==========================================================

A change takes effect for packets whose first beat enters after the write has completed.
For a packet whose first beat enters while the write is in progress, either value can apply.

Memory windows
~~~~~~~~~~~~~~

A read returns the word with every update applied that took its memory read slot before
the register read did, and none after. A write merges its 32 bits into the word and
leaves the other bits of the 128-bit word as the updates left them. Register accesses and
updates of one word therefore never lose each other's changes. Their order is the order in
which they take read slots, and between a register access and the traffic that order is
free. For example, a write of 0 to the packets field of a flow while ``k`` of its packets
are counted leaves a value between 0 and ``k``, and the final value together with the
other fields equals some ordering of the write among the ``k`` updates.

Records are read whole. A read of word 0 of a record captures all four words of that
record at once. A read of word 1, 2 or 3 of the same record then returns the captured
word, so that software can assemble a 48-bit delay sum or the other fields from one
instant. The capture belongs to one record of one port. A read of word 1, 2 or 3 of any
other record reads the memory, returns that word and captures its record. Any register
write to a record window drops the capture, so a read after it comes from the memory. A
record write that ends with ERROR may drop the capture or leave it. A core reset drops the
capture. Sequence and bucket reads always come from the memory.

A memory access waits for a free read slot of its bank. At line rate it waits at most five
cycles of ``clk`` from reaching its bank to its read slot, so an AHB transfer to a memory
window takes at most three ``hclk`` cycles longer than the same transfer with no traffic.
Above line rate (one update every two cycles on the bank) it waits until the traffic
leaves a slot.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` passes through a two-stage synchronizer on ``clk``. Let E0 be the first edge at
which ``rst_n`` is sampled low, and E1 and E2 the two edges after it. The core's registers
take their reset values at edge E2 and every later edge while the reset lasts. Let R0 be
the first edge at which ``rst_n`` is sampled high again. The core is in reset at every
edge from E2 up to the later of R1 and E2 + 23. R2, the first edge of normal operation, is
the later of the second edge after R0 and E2 + 24, and R1 is the edge before R2. A fall of
``rst_n`` while the core is still in reset does not restart the count. For example, a
pulse sampled low at E0 alone holds the core in reset from E2 to E2 + 23, with R2 at
E2 + 24, while a pulse sampled low at 40 edges (E0 to E0 + 39) gives R0 = E0 + 40 and
R2 = E0 + 42.

The reset is held this long because the ``hclk`` side learns of a core reset only through
its own synchronizer, and a transfer that it launched unaware of a short reset must still
find the core in reset. ``rst_n`` must stay low for at least two ``clk`` periods (2 ns),
and every sampled pulse holds the core in reset for at least 24 cycles. With
``test_mode`` high the synchronizer and its hold are bypassed, and the core is in reset at
every edge at which ``rst_n`` is sampled low.

While the core is in reset:

* no input beat is accepted, and ``tvalid`` of every output is low, except for one closing
  beat: an output that was inside a packet at E2 sends, right after E2 (sampled at E3),
  one beat with ``tlast`` high, ``tuser[0]`` (bad frame) high, ``tuser[15:1]`` zero,
  ``tdata`` zero and ``tkeep`` all ones;
* no record, bucket or sequence number changes;
* register accesses to CONTROL, TIME and the memory windows end with ERROR; ID and STATUS
  answer normally;
* a bridge transfer that was in flight when the reset began ends with ERROR, and what it
  wrote is lost with the reset. A transfer that the core had performed before E1 ends
  with OKAY, and the reset then undoes what it wrote.

After the reset each stream input discards beats up to and including the first beat with
``tlast``, so a packet cut by the reset never joins the next one. CONTROL returns to its
reset value.

STATUS.CORE_RESET is the ``hclk`` side's two-stage synchronized copy of the core reset. It
shows the reset from the second or third ``hclk`` edge after E1, and shows its end from
the second or third ``hclk`` edge after R1. The ``hclk`` side sees the core's reset only
through this copy, so after R2 CONTROL, TIME and memory accesses still end with ERROR up
to the edge at which CORE_RESET shows the end, including one whose address phase is at
that edge. Once CORE_RESET reads 0 they are served.

Clear sweep
~~~~~~~~~~~

From R2, the slice writes zero to every word of every memory, which clears every record's
valid bit, every counter and every sequence number. The sweep takes 256 cycles and
STATUS.READY is set when it ends. During the sweep, beats pass with zero tags (see Egress),
no update is made, CONTROL, ID and TIME answer normally, and accesses to the memory
windows end with ERROR.

The ports see the sweep at edges R2 to R2 + 254. A packet whose first beat is sampled
there gets a zero tag on egress and is not counted on ingress. Whether a memory access
falls in the sweep is decided when its request reaches the core, one ``hclk`` cycle and
three or four ``clk`` cycles after its address phase.

Fabric reset
~~~~~~~~~~~~

``ahb_hresetn`` resets the AHB slave and the ``hclk`` side of the bridge. Its fall is
taken synchronously: the slave's registers take their reset values at every ``hclk`` edge
at which the pin is sampled low and was also sampled low at the two edges before, so the
reset acts at the third edge of a low pin. It ends at the first ``hclk`` edge at which the
pin is sampled high, and a transfer whose address phase is at that edge is accepted.
``ahb_hresetn`` must stay low for at least four ``hclk`` cycles. While the fabric side is in
reset ``ahb_hreadyout`` is high and ``ahb_hresp`` is low.

The core keeps running during a fabric reset. A transfer that was in flight is abandoned.
A read has no effect beyond the record capture or the TIME_HI capture, which it may take.
A write keeps its address, and may take place or not. If its data
phase was still open when the pin fell, it carries whatever ``ahb_hwdata`` held in the
cycle in which it was sent to the core. A transfer to the core after the reset waits
until the abandoned one has finished on the core side and then completes normally. ID and
STATUS do not wait. After a reset of either side alone, the bridge handshake is idle on
both sides.

Overlapping resets
~~~~~~~~~~~~~~~~~~

Each reset may be asserted alone at any time, subject to the pulse widths above. The two
may overlap only at power-up, when both are asserted together, with both clocks running,
for at least eight ``hclk`` cycles, and then released in either order. Outside power-up a
fabric reset must not begin while STATUS.CORE_RESET reads 1, and a core reset must not
begin during a fabric reset. The reason is the bridge's request toggle: it is cleared only
when both sides are in reset, and the fabric side sees the core's reset through a
synchronizer, so a fabric reset that begins just after a core reset ends could clear the
toggle of a request that the core has already taken and make the core perform it twice.

Test
----

With ``scan_en`` high every clock gate is open and the chains shift at up to 100 MHz on
both clocks. ``test_mode`` high bypasses the core reset synchronizer and its hold, and the
fabric reset keeps its synchronized assertion. Both are held low in operation.

Revision history
----------------

The revision field of ID (bits 7:0) tells software which release it talks to. Releases
that left the ports and registers as they were keep the revision of the release before.

=======  ===============  ==================================================================
Release  ID               Change
=======  ===============  ==================================================================
1.0      ``0x4654_4D01``  First release.
1.1      ``0x4654_4D01``  Text brought to the design, which did not change. ``test_mode``
                          bypasses only the core reset synchronizer, and ID and STATUS give
                          ERROR for a wrong size or an unaligned address.
1.2      ``0x4654_4D01``  None.
1.3      ``0x4654_4D01``  None at the ports or registers. The revision field comes from
                          tie cells of its own, so that a metal revision can change it.
1.3.1    ``0x4654_4D02``  A packet whose delay ``d`` is 2^39 or more is not counted (see
                          Ingress). Release 1.3 counted it like any other, so one packet
                          with a departure time after its arrival added about 2^40 to its
                          flow's delay sum and counted in bucket 63. The revision field is
                          ``0x02``. Release 1.3.1 is a metal revision of release 1.3.
1.3.2    ``0x4654_4D02``  The core stays in reset for at least 24 ``clk`` cycles, and the
                          minimum ``rst_n`` pulse is two ``clk`` periods (see Core reset).
                          Release 1.3.1 performed a register transfer that was in flight
                          at a reset of up to four cycles, and ended it with OKAY. The text
                          now also gives the sweep window at the ports, upstream resets and
                          the edges of register accesses around each reset.
=======  ===============  ==================================================================
