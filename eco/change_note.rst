Aulla-FTM release 1.3.1 change note
===================================

Release 1.3.1 is a metal revision of release 1.3. It changes how ingress counts a packet
whose delay cannot be real, and it raises the revision field of ID. The base's RTL, bench,
data and scripts stay as they are, so that the build still makes release 1.3. The new
files are patches in ``eco/``, which ``make eco-source`` applies to a copy of the project
in ``build/eco/source``.

Specification
-------------

Two rules of the interface specification change (Aulla-FTM interface, sections Ingress
and Address map):

==========================  =============================  =================================
Rule                        Release 1.3                    Release 1.3.1
==========================  =============================  =================================
Delay of 2^39 or more       counted like any other delay   not counted, as for a zero tag
ID                          ``0x4654_4D01``                ``0x4654_4D02``
==========================  =============================  =================================

The delay is ``d = (a[39:0] - t) mod 2^40``, with ``a`` the arrival and ``t`` the
departure time in the tag. When the departure time lies after the arrival (the two
switches' time bases disagree) or the tag is corrupt, the difference wraps, and in release
1.3 such a packet added about 2^40 ns to its flow's delay sum and counted in bucket 63.
One such packet was enough to make the flow's mean delay meaningless. A real one-way delay
never comes near 2^39 ns (about 550 s), so from release 1.3.1 on a packet with ``d`` of
2^39 or more is passed unchanged but not counted. Its flow's record keeps its valid bit,
expected sequence and every counter, and no bucket changes.

Note that such a packet does not move the expected sequence either. If the next counted
packet of the flow carries the sequence after it, the record counts one loss, just as it
would after a packet with a zero tag.

The new ID lets software tell the metal revision from the base. Only the revision field
(bits 7:0) changes, from ``0x01`` to ``0x02``.

RTL
---

``eco/rtl.patch`` changes two lines. In ``ftm_ingress``, the valid bit of the encode
register takes ``delay_valid & ~delay_value[39]`` in place of ``delay_valid``, where
``delay_value`` is the 40-bit delay at the delay stage. The packet then never raises
``upd_valid``, so neither the record nor the bucket update engine sees it, and sequence,
loss, reorder and packet counts stay as for a zero tag. The encode register's data still
loads, but nothing reads it without its valid bit. In ``ftm_ahb_slave``, ``ID_REVISION``
becomes ``8'h02``. The revision bits come from tie cells of their own, so bits 0 and 1
change only in the wiring to their tie cells.

Verification
------------

The patched reference model (``eco/model.patch``) leaves out a packet with ``d`` of 2^39
or more and returns the new ID. Its tests check ``d`` of 0, 2^39 - 1, 2^39 and 2^40 - 1
on both ports, and a flow on which uncounted packets with a gap and an old sequence lie
between counted ones.

The patched testbench (``eco/bench.patch``) counts by the same rule in its own model,
expects the new ID in every run that reads it, and reads its data from the copy. The
counter script is written again by the patched generator (``eco/data.patch``). The runs
that changed:

=======================  ==================================================================
Run                      What it checks in release 1.3.1
=======================  ==================================================================
``test=delay_limit``     New. On both ports, ``d`` of 0, 2^39 - 1, 2^39 and 2^40 - 1, each
                         on a clear record at ``BUCKET_SHIFT`` 0 and 31, with the record and
                         the bucket that the delay selects read back over AHB. Then
                         back-to-back two-beat packets on one flow, in which uncounted
                         packets would have added losses, a reorder and bucket 63 between
                         counted updates of one record and one bucket word. ID before and
                         after the traffic.
``test=counters``        The spacing stage sends 2^39 - 1 where it sent 2^40 - 1, the
                         leading-one stage's delays at bit 39 are no longer counted, and a
                         new stage sends the four delays alone and among counted packets of
                         one flow, each checked against the model.
``test=ahb``, ``r3``,    ID reads ``0x4654_4D02``.
``r7``
=======================  ==================================================================

The workload's tags all depart before they arrive, so its data is unchanged and it still
makes one update every two cycles on every path (``bench_cycles_per_update`` is 2.0).

``make eco-function`` runs the model tests, checks that the copy's data is what its
generator writes, and runs sign-off's function checks on the copy (``lock``, ``design``,
``bench``, ``coverage`` and ``mutants``) with the configuration of release 1.3.1. In the
run made for this note every bench run passed, coverage reached 100% of lines (672) and
branches (222), and the bench caught 30 of 30 mutants in all logic and 20 of 20 in control
logic. The same bench on the RTL of release 1.3 fails six runs (``delay_limit``,
``counters``, ``ahb``, ``r3``, ``r7`` and ``reset_offsets``).

What stays
----------

Egress, the tag format, sequence numbers, the record layout, the bucket rule, the register
map apart from the ID value, the resets and every latency are those of release 1.3. A
packet that is not counted still passes to ``sw_igN_`` unchanged, tag included. The
design's ports, parameters and clock gates do not change.
