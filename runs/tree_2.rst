Tree plans by cell choice (runs cts_17 to cts_22)
=================================================

Runs ``cts_17`` to ``cts_22`` build the tree stage again on the ``3_place.odb`` of run
``signoff_8`` (commit ``21e8c31``), four threads each, three side by side, from the
committed ``flow/scripts/cts.tcl`` and ``flow/scripts/tree_plan.tcl`` with the settings
named below. Each starts from the plan of ``cts_9`` (``TREE_ROOT_BUFFER=1``,
``TREE_GATES=centre``). The figures are the tree stage's own, on placement estimates at
SS, as in ``runs/tree_1.rst``: they judge the plans against each other and against
``tree_1``, not against sign-off. In ``signoff_8`` the same estimate read 498.4 ps of
mean arrival where sign-off's extraction read 458.7 ps.

Why the cells
-------------

The table of ``tree_1`` shows every branch padded to the latest one: the builder pads the
ungated registers to the gated branches with its delay buffers, and step 1 of the balance
pads early gated branches to the ungated mean. The mean arrival is therefore set by the
latest branches, the gated egress stages, whose intrinsic latency (arrival less padding)
reached 484 ps. Moving cells (``cts_8`` to ``cts_16``) took at most 66 ps off. What the
latest branch is made of had not been changed:

- Every cell of the tree is a ``BUFx12`` of the first flavour (LVT), and the clock gate is
  the RTL's ``ICGx1_ASAP7_75t_R``, a regular-threshold cell of the smallest size. On
  ``tree_1`` one such gate drove the root of its branch with 104 ps of slew at SS.
- About 860 of the tree's cells are leaves that drive some 12 register clock pins within
  25 um, about 15 fF, where a ``BUFx12`` may drive 368 fF. They switch every cycle and
  carry most of the clock power.

So the plans change the cells, not the topology: the tree's buffers and the gates in SLVT
(``TREE_VT=SL``), the gates as ``ICGx3`` (``TREE_GATE_SIZE=3``, the size whose drive
suits the branch roots that a ``BUFx12`` level drives), and the leaves sized to their load
(``TREE_LEAVES=sized``): each leaf takes the smallest of ``BUFx4``, ``BUFx4f``,
``BUFx6f``, ``BUFx8``, ``BUFx10`` and ``BUFx12`` whose worst slew at its register clock
pins stays within 40 ps at SS (sign-off's limit is 60 ps at TT), in the flavour
``TREE_LEAF_VT``.

Results
-------

Mean arrival of the 3,667 port registers at the end of the tree stage; functional hold
endpoints within 5 ps of a miss before repair; hold cells that the stage put in (shift and
func); ``BUFx2`` balance buffers ahead of gates; power at SS with the tool's default
activity on placement estimates (not sign-off's workload):

========  ===============================  =========  ==========  ==========  =======  =========  ======  =========
Run       Settings on top of ``cts_9``     Mean (ps)  Func hold   Hold cells  clkbal   Clock mW   Seq mW  Comb mW
                                                      endpoints
========  ===============================  =========  ==========  ==========  =======  =========  ======  =========
tree_1    (release 1.1)                    498.4      3,668       4,317       63       6.48       14.8    15.0
cts_9     none                             432.7      3,217       3,824       69       6.54       15.0    15.3
cts_17    SLVT tree and gates (``ICGx1``)  369.8      3,067       3,326       115      8.91       14.9    15.3
cts_18    as ``cts_17``, ``ICGx3``         352.5      3,169       3,400       70       8.82       14.8    15.0
cts_19    LVT tree, ``ICGx3`` LVT          414.4      3,286       3,696       72       6.57       14.9    15.4
cts_20    as ``cts_18``, leaves sized SLVT 352.2      2,999       3,240       79       6.20       15.1    15.5
cts_21    as ``cts_18``, leaves sized LVT  356.5      3,076       3,307       70       5.71       15.0    15.2
cts_22    as ``cts_19``, leaves sized LVT  409.4      3,083       3,604       65       5.08       15.0    15.2
========  ===============================  =========  ==========  ==========  =======  =========  ======  =========

Worst register clock-pin slew at SS: 44.6 to 47.1 ps in every run. Port registers at the
end of the stage: from -24.0 to +31.1 ps about their mean. Setup after the stage's repair
at SS: +10.6 to +18.9 ps; hold after it: +2.3 ps (``cts_20`` at FF) and better.

- SLVT takes 63 ps off the mean (``cts_9`` to ``cts_17``) and ``ICGx3`` 17 ps more
  (``cts_18``); ``ICGx3`` in LVT alone takes 18 ps (``cts_19``). An SLVT ``BUFx12`` leaks
  ten times an LVT one, but the cost at SS is mostly internal power: clock power rises by
  2.3 mW.
- Sized leaves give that power back. In ``cts_21`` 862 leaves took 424 ``BUFx4``, 77
  ``BUFx4f``, 291 ``BUFx6f``, 54 ``BUFx8``, 11 ``BUFx10`` and 5 ``BUFx12`` in LVT: clock
  power 5.71 mW, 0.77 mW under ``tree_1``, for 4 ps of mean against ``cts_18``. In SLVT
  (``cts_20``) the leaves cost 0.5 mW more for 4 ps.
- The insertion delay that the derate acts on is 28% shorter, and the hold cells at the
  stage fall by 1,010 (``cts_21`` against ``tree_1``). Before repair, the egress
  stage-to-stage endpoints fall from 1,740 to 1,392 and their worst from -43.5 to
  -20.5 ps, the ``mac`` inputs from 183 to 46; the ``sw`` inputs stay at 610 endpoints,
  down to -52.5 ps (from -72.8), and the ``pass`` inputs at 576, down to -71.3 ps (from
  -68.5).

``cts_21`` is the plan taken: of the plans that reach 350 ps with margin by this estimate
(356.5 ps here, about 328 ps at sign-off by the ratio of ``signoff_8``), it has the least
clock power. It is the default of ``mk/backend.mk`` from commit ``ea1405c``; empty
settings build the tree of release 1.1: run ``cts_23``, the tree stage of commit
``0691bd2`` with every setting empty on the placement of ``signoff_8``, gave a
``4_cts.odb`` equal byte for byte to that of ``signoff_8``.

The first attempt at ``cts_20`` to ``cts_22`` stopped with ``EST-0104 inconsistent
parasitics state``: the leaf sizing ran before the SRAMs were hung on the tree and left
placement estimates behind, and the ``insert_buffer`` of an SRAM's clock buffer refuses to
run then. The sizing now runs after the SRAMs, before the balance steps. It also sized the
twelve SRAM clock buffers, to ``BUFx8``, since the kit's SRAM clock pins are register clock
pins to the timer.

The tree of cts_21
------------------

From ``flow/scripts/tree_table.tcl`` on the ``4_1_cts_tree.odb`` of ``cts_21`` (before
hold repair; the table names masters without their flavour). The tree of release 1.1 is
in ``runs/tree_1.rst``.

=======================================  =====  =========  ====  ===  ================  =====  =====
Class                                    Sinks  Cells min  mean  max  Arrival min (ps)  mean   max
=======================================  =====  =========  ====  ===  ================  =====  =====
clk: SRAM clock pins                     12     8          8.0   8    279.6             283.5  287.0
clk: clock gates                         78     6          8.0   10   191.3             266.1  317.2
clk: port registers (any class above)    3667   10         10.3  11   334.4             356.5  387.4
clk: u_bridge, gated                     80     11         11.4  12   362.3             367.9  373.7
clk: u_port*.u_bank_access, gated        48     11         11.8  12   354.9             361.2  365.8
clk: u_port*.u_bucket_update, gated      574    10         10.7  13   344.9             360.2  385.1
clk: u_port*.u_egress, gated             1740   10         10.6  11   343.0             356.1  378.8
clk: u_port*.u_egress.g_stage[*], gated  3660   10         10.8  11   326.5             357.0  387.6
clk: u_port*.u_ingress, gated            2106   10         11.1  13   342.2             359.1  384.6
clk: u_port*.u_record_update, gated      822    11         11.6  13   353.5             363.3  385.1
clk: u_port*.u_seq_update, gated         102    11         12.0  13   352.0             369.4  381.4
clk: u_regs, gated                       226    10         10.8  11   344.5             351.0  359.7
clk: ungated registers                   1470   10         10.0  10   334.4             356.9  394.5
hclk: clock gates                        4      2          2.0   2    69.8              70.0   70.1
hclk: u_ahb_slave, gated                 47     5          5.0   5    139.6             141.7  143.7
hclk: u_bridge, gated                    47     5          5.0   5    141.3             143.5  146.6
hclk: ungated registers                  17     5          5.0   5    142.7             143.0  143.3
=======================================  =====  =========  ====  ===  ================  =====  =====

============  =====  =========  ===================================================================
Name          Cells  Masters    Reason
============  =====  =========  ===================================================================
delaybuf      56     BUFx12 56  the tree builder's delay buffers (55 in ``tree_1``)
clk_root_buf  1      BUFx12 1   the root buffer beside the ``clk`` pin (tree plan)
clkbal_buf    70     BUFx2 70   ahead of an early clock gate (balance step 1; 63 in ``tree_1``)
clkslew_buf   6      BUFx12 6   beside register clock pins over 45 ps at SS (9 in ``tree_1``)
sram_clkbuf   12     BUFx8 12   beside an SRAM's clock pin, sized with the leaves
============  =====  =========  ===================================================================

The padding is still there: the builder's 56 delay buffers and 70 balance buffers remain,
since the plan shortens every branch rather than the latest alone. Taking them out is the
next lever (a tree whose gated and ungated branches are built to one latency).

The plan at sign-off
--------------------

The release runs of the plan are ``signoff_9`` (commit ``ea1405c``) and ``signoff_10``
(commit ``0691bd2``, the same stages up to ``6_final`` and an ECO round with the slew
mend), in ``runs/signoff_9.rst``. Sign-off of ``6_eco`` of ``signoff_10`` against that of
``signoff_8`` (release 1.1, whose figures equal those of ``signoff_7``):

====================================  =========  ==========  ==============
Figure                                signoff_8  signoff_10  Target
====================================  =========  ==========  ==============
``clk`` mean arrival, SS              458.7 ps   339.3 ps    at most 350 ps
``clk`` mean arrival, TT / FF         334.6 /    266.6 /
                                      266.6 ps   226.4 ps
``hclk`` mean arrival, SS             145.4 ps   129.4 ps    at most 145 ps
hold cells in the routed block        5,041      3,857       at most 4,000
standard-cell power                   21.3 mW    20.4 mW     below 21.3 mW
  clock                               4.48 mW    3.97 mW
  sequential                          7.45 mW    7.47 mW
  combinational                       9.36 mW    9.01 mW
port registers from their mean, SS    36.6 ps    32.2 ps     at most 50 ps
clock-pin slew, TT                    46.3 ps    39.0 ps     at most 60 ps
====================================  =========  ==========  ==============

Sign-off's extraction read 339.3 ps where the tree stage's estimate read 356.5 ps, a ratio
of 0.95 against 0.92 for the tree of release 1.1 (458.7 against 498.4 ps), so the 328 ps
that the old ratio promised came out 11 ps higher; 10.7 ps of margin to the target remain.
The lead that the chip's tree gives ``clk`` now differs by 112.9 ps between SS
and FF, against 192.1 ps.
