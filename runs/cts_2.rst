Clock tree study: where the hold buffers came from
==================================================

The first tree (run ``cts_1``) needed 6,962 hold buffers, and detailed routing then took
almost two hours. These runs rebuilt the tree on the same placement (``place_3``, with
the renamed scan tie net), each on four threads, to find the cause before routing again.
All arrivals are at the slow corner with placement parasitics and clock wires estimated
on M5; the figures come from ``build/lead_cts`` (not kept) and the logs named there.

Builder options
---------------

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and changed nothing. Macro
clustering diameters of 20 and 40 um, and a sink clustering diameter of 30 um, each made
the spread of the registers' arrivals wider (from 130 ps to 156, 180 and 235 ps). The builder
treats the 78 clock gates of ``clk`` as macro sinks, in clusters of four up to 168 um
wide, which is why the gated branches arrive at such different times.

Run cts_2: early branches delayed
---------------------------------

``clock_balance.tcl`` put 26 buffers ahead of early gates, and the branch means moved
from 412 to 512 ps to 461 to 511 ps against 466 ps for the ungated registers. Hold repair
still needed 6,948 buffers (326 in the shift mode, 6,622 in the functional mode), so the
run was stopped there. A count at the fast corner alone, before repair, split the 6,138
failing endpoints (TNS -92.7 ns) as follows:

=================================================  =========  ==========
Start to end                                       Endpoints  TNS
=================================================  =========  ==========
register to the scan input of a chain neighbour    3,314      -41.7 ns
register to register, functional                   2,105      -27.9 ns
switch-side stream inputs to the egress inputs     610        -21.3 ns
other ports (time, AHB, scan, pass, MAC)           109        -1.8 ns
=================================================  =========  ==========

The chains were stitched at global placement, before any tree, so neighbours on a chain
often hang on different branches; the shift path between them then shares little clock
path, and the 5% early and late derates count on all the rest. A count with both corners
loaded gave 6,157 endpoints, so the two-corner session is not the cause.

Run cts_3: chains in clock-leaf order
-------------------------------------

``scan_order.tcl`` keeps each chain's flops and its first and last flop, and orders the
middle by clock leaf net (1,889 leaf groups in 16 chains; 7,614 scan inputs moved). The
functional mode then had 4,070 failing hold endpoints instead of 7,980 (TNS -56.3 ns
instead of -94.7 ns), and hold repair added 4,218 buffers instead of 6,948. After repair,
from ``4_cts_func_timing.txt`` and ``4_cts_shift_timing.txt``:

================  ==========  ==========
Mode and corner   setup WNS   hold WNS
================  ==========  ==========
func, slow        +10.6 ps    +5.1 ps
func, fast        +248.0 ps   +3.5 ps
shift, slow       +193.5 ps   +8.6 ps
shift, fast       +505.7 ps   +5.2 ps
================  ==========  ==========

Design area 20,017 um2 (52% of the core). The fast-corner count before repair now
showed 478 scan inputs (-5.9 ns), 1,009 egress stage-to-stage registers (-8.8 ns), about
470 SRAM inputs (-11.0 ns) and the same 610 switch-side inputs (-21.3 ns) as the largest
groups. The latest register, ``u_pass_through.first_stage[79]``, arrived at 514.5 ps,
48 ps after the ungated mean; the same register missed the port-skew limit in run
``signoff_2``.

Run cts_4: input branches earlier (dropped)
-------------------------------------------

The switch-side inputs have a minimum input delay of 0 from the mean arrival, so their
registers need about 35 ps of data delay even at the mean. Hanging the four input gates
one or two buffers higher put the egress input branches 24 to 31 ps before the mean, but
the hold need only moved to the next stage: 4,850 failing endpoints and 4,680 buffers,
more than run ``cts_3``. The step was taken out again.

Run cts_5: the flow as committed
--------------------------------

Commit ``a07ed43`` keeps the early-branch step and the scan order, moves port registers
later than the ungated mean plus 40 ps one buffer earlier, gives register clock pins over
70 ps of slew at SS a buffer of their own (three pins from the egress stage gates, which
reached 82 ps at TT in run ``signoff_2``), and hangs each SRAM on the register tree
through a clock buffer of its own. Three banks on one net had given 169 ps of slew at
their pins and made the flops below that net the latest in the block.

With the banks buffered, the ungated mean fell from 466 to 458 ps, 18 buffers went ahead
of early gates, no port register was late enough to move, and the latest port register
was at 493 ps, 35 ps after the mean. Hold repair added 3,963 buffers (163 in the shift
mode, 3,800 in the functional mode), against 6,962 on the first tree. After repair:

================  ==========  ==========
Mode and corner   setup WNS   hold WNS
================  ==========  ==========
func, slow        +13.5 ps    +6.9 ps
func, fast        +254.2 ps   +4.6 ps
shift, slow       +163.1 ps   +5.1 ps
shift, fast       +512.9 ps   +5.5 ps
================  ==========  ==========

Design area 19,993 um2 (52% of the core). The route stage now repairs with 15 ps of setup
and hold margin and a 20% slew margin, since 10 ps left misses after detailed routing in
run ``signoff_2``.
