Release 1.3.1 interface specification: the delay limit on ingress, and ID 0x4654_4D02

--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -145,18 +145,27 @@
 Ingress
 -------
 
-A packet on ``mac_igN_`` is counted when all of these hold:
+A packet on ``mac_igN_`` with tag sequence ``s`` and departure time ``t``, arriving at
+time ``a``, has the delay ``d = (a[39:0] - t) mod 2^40``. It is counted when all of these
+hold:
 
 * its first beat has the shim-present bit set;
 * its shim lies within the packet, and the tag in it is not all zero;
+* its delay ``d`` is less than 2^39;
 * its last beat does not carry the bad-frame bit;
 * ``CONTROL.IGn_UPDATE_EN`` is 1 when its first beat enters;
 * its first beat entered after the clear sweep had finished.
 
-The packet always passes unchanged to ``sw_igN_``, tag included. A counted packet with
-tag sequence ``s`` and departure time ``t``, arriving at time ``a``, has the delay
-``d = (a[39:0] - t) mod 2^40`` and updates the record of its flow and one bucket of its
-group.
+The packet always passes unchanged to ``sw_igN_``, tag included. A counted packet updates
+the record of its flow and one bucket of its group.
+
+A delay of 2^39 or more (about 550 s at one count per ns) comes from a departure time
+later than the arrival, or from a corrupt tag. Such a packet is treated like one with a
+zero tag: the record of its flow keeps its valid bit, expected sequence and counters, and
+no bucket changes. For example, a packet with departure time ``0x00_0000_0105`` that
+arrives at ``0x00_0000_0100`` has ``d = 2^40 - 5`` and is not counted, while one that
+departed at ``0x00_0000_0100`` and arrives at ``0x80_0000_00FF`` has ``d = 2^39 - 1`` and
+is counted, in bucket 63 at ``BUCKET_SHIFT`` 0.
 
 Flow record
 ~~~~~~~~~~~
@@ -237,7 +246,7 @@
 ============================  ===========================  =====  ========================================
 Address                       Name                         Type   Contents
 ============================  ===========================  =====  ========================================
-``0x0000``                    ID                           RO     ``0x4654_4D01``
+``0x0000``                    ID                           RO     ``0x4654_4D02``
 ``0x0004``                    STATUS                       RO     Core state, answered on ``hclk``
 ``0x0008``                    CONTROL                      RW     Enables and bucket spacing
 ``0x0010``                    TIME_LO                      RO     ``time_in[31:0]``, captures TIME_HI
