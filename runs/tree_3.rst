Tree plan on the placement of release 1.3 (runs cts_24 to cts_28)
===================================================================

Release 1.3 changes the netlist only by ID's eight revision ties (and the read logic that
now takes them as signals), but global placement then places every cell anew. On that
placement the tree stage of the release run (commit ``3485ddf``, run ``signoff_11``, which
the machine later stopped in the route stage for want of memory) built
the plan of run ``cts_21`` with a mean arrival of 391.2 ps at the port registers by
estimate at SS, where release 1.2's tree stage (run ``signoff_9``) read 356.5 ps. Runs
``cts_24`` to ``cts_28`` build the tree stage again on that ``3_place.odb`` (four threads
each) to find whether the plan or the placement moved it. Each changes one thing against
the release run, for a cause that the release run's tree showed.

What the tree shows
-------------------

``make tree-table`` on the release run's ``4_1_cts_tree.odb`` against ``signoff_9``'s
(before hold repair, estimates at SS):

=====================================  ===============  ===============
Figure                                 ``signoff_9``    ``signoff_11``
=====================================  ===============  ===============
Clock gates, cells from the pin        6 / 8.0 / 10     7 / 9.4 / 12
Clock gates, arrival (mean)            266.1 ps         299.1 ps
Ungated registers, arrival (mean)      356.9 ps         391.7 ps
Egress stage registers, arrival        326.5 to 387.6   318.8 to 424.9
Tree levels below the pin              13               15
Balance buffers ahead of gates         70               97
Slew buffers at register pins          6                20
=====================================  ===============  ===============

The latest register of the release run, ``u_port1.u_egress.g_stage[2].data[75]``, sits
below a gate whose branch the balance step had already padded by three ``BUFx2`` (it was
early on average), and its leaf stands 49 um from the branch's last ``BUFx12``, which
drives 13 leaves: 109 ps from that buffer to the leaf's output, and a slew buffer after
it. The ungated tree takes the same three of the builder's delay buffers at its top as in
``signoff_9``, and 17 ps more below them, on longer wires between its levels.

Runs
----

Mean arrival of the 3,668 port registers once the tree is legalized, at SS by estimate:

=========  ===================================================  =========
Run        Change against the release run                       Mean (ps)
=========  ===================================================  =========
signoff_9  (release 1.2, placement of ``signoff_8``)            356.5
signoff_11 (release 1.3, plan of ``cts_21``)                    391.2
cts_24     clock gates cloned for groups of 24 registers        409.9
cts_25     leaves left as the builder's ``BUFx12``              393.2
cts_26     clock gates left where placement put them            391.2
cts_27     no spare cells (removed before legalization)         393.3 (1)
cts_28     a buffer every 30 um on the tree's wires             391.5
=========  ===================================================  =========

(1) The ungated registers' mean after the first balance step; the run was stopped there.

The spares are not the cause (``cts_27``), nor are the gates' places, the leaf sizes or
the long wires between levels. The plan's 356.5 ps belonged to the placement of
``signoff_8``, on which it was chosen, and the placement of release 1.3 gives the same
plan 35 ps more. The tree stage of the release run also put in 3,917 hold cells
(``signoff_9``: 3,307), since the egress stages' branches spread by 106 ps inside
(61 ps in ``signoff_9``).

What is open
------------

None of these runs meets 350 ps at the tree stage, so the release run went on with the
plan of ``cts_21``. The gated egress branches, which cover 70 by 60 um below one gate and
whose registers are spread by the stage's 256 data bits, set the latency that every other
branch is padded to. Not yet tried: the egress stage registers placed in tighter groups
under their gates before the tree is built, and a tree whose gated and ungated branches are
built to one latency from the start.

Run ``signoff_12`` (commit ``095f839``, whose spares are joined to the supply nets) built the
same tree stage: 391.2 ps at its end, and 362.0 ps of mean arrival at SS in sign-off, with
4,566 hold cells (``runs/signoff_12.rst``).
