Fold of release 1.3.1 into the sources (run fold_function)
============================================================

Release 1.3.1 kept its function change as five patches in ``eco/`` on top of release
1.3. The change now lives in the sources themselves, so we compared the folded sources
with what those patches make of release 1.3, and ran sign-off's function checks on the
result.

Comparison with the patched release
-----------------------------------

The reference is release 1.3's tree (commit ``cb831dc``) with release 1.3.1's five
patches from commit ``8c22b28`` applied in their order. The folded side is commit
``208eaae`` of this branch. Later commits of the fold change none of the compared paths.
From the repository root:

.. code-block:: bash

    work=$(mktemp -d)
    mkdir $work/release $work/folded
    git archive cb831dc | tar -x -C $work/release
    for name in rtl spec model bench data; do
        git show 8c22b28:eco/$name.patch | patch -d $work/release -p1 --fuzz=0 --no-backup-if-mismatch
    done
    git archive 208eaae rtl tb model tests/cases doc/interface.rst design.json | tar -x -C $work/folded
    cd $work
    for path in rtl tb model tests/cases doc/interface.rst design.json; do
        git diff --no-index --stat=72 release/$path folded/$path
    done
    for path in rtl tb model tests/cases doc/interface.rst design.json; do
        git diff --no-index release/$path folded/$path
    done > fold.diff

Every patch applied without fuzz. The diffstat::

     {release => folded}/tb/aulla_ftm_tb.sv | 63 +++++++++++++++++++++-----
     1 file changed, 52 insertions(+), 11 deletions(-)
     {release => folded}/doc/interface.rst | 23 +++++++++++++++++++++++
     1 file changed, 23 insertions(+)
     {release => folded}/design.json | 45 ++++++++++++++++-----------------
     1 file changed, 22 insertions(+), 23 deletions(-)

``rtl/``, ``model/`` and ``tests/cases/`` (``counters.hex`` and its generator included)
are equal. The differences are of three kinds.

Paths. The patched ``design.json`` named every file under ``build/eco/source/``, the copy
that ``make eco-source`` wrote, and the folded one names them from the project root. The
same holds for the bench's data folder::

    -  // The bench runs from the project root, so the data of this copy is named from there.
    -  localparam string CASES = "build/eco/source/tests/cases";
    +  // The bench runs from the project root. A metal revision's copy of the bench
    +  // points CASES at the copy's own data.
    +  localparam string CASES = "tests/cases";

Bench fix. ``test=reset_offsets`` set its seven targets with one array pattern of
address functions. Verilator 5.046 gives 0 for a function call in any but the first
element of such a pattern (it warns ``SIDEEFFECT`` at the line), so targets 1, 3, 5 and 6
were ID (address 0) and the memory windows that should have met a core reset were
mostly never reached. The same pattern set the three targets of ``test=r7``'s abandoned
writes and the twelve window edges of ``test=ahb``, so two of the three abandoned writes
and eleven of the twelve window edges went to ID, which ignores writes. Every target is
now set one element at a time, for example::

    -    targets = '{record_address(0, 3, 0), sequence_address(1, 2), CONTROL_ADDRESS,
    -                bucket_address(1, 1, 6), CONTROL_ADDRESS, record_address(1, 4, 2),
    -                sequence_address(0, 5)};
    +    targets[0] = record_address(0, 3, 0);
    +    targets[1] = sequence_address(1, 2);
    +    targets[2] = CONTROL_ADDRESS;
    ...
    +      rounds[target_kind(address)]++;
    +      if (target_kind(address) == "other")
    +        fail($sformatf("round %0d aimed at %h, neither CONTROL nor a memory window", offset,

``reset_offsets`` now prints its rounds by kind of target and fails when a round aims
elsewhere or a window gets no round. ``r7`` and ``ahb`` fail on a target outside the
memory windows.

Revision history. The interface specification gains a section with a row for each
release from 1.0 to 1.3.1, giving ID and what changed.

Rounds of ``reset_offsets``
---------------------------

Both columns come from runs of the Verilator 5.046 bench on the folded RTL with
``+test=reset_offsets``. The left one is the fixed bench with the old array pattern put
back and the per-round check taken out, so that the run reaches its count.

===========================  ======================  ======================
Figure                       Old pattern             Fixed bench
===========================  ======================  ======================
Rounds at CONTROL            12                      12
Rounds at a sequence word    0                       11
Rounds at a record word      6                       11
Rounds at a bucket word      0                       6
Rounds at ID (other)         22                      0
Transfers OKAY / ERROR       31 / 9                  19 / 21
ERROR in flight at E2        5                       13
Verdict                      BENCH FAIL (no round    BENCH PASS
                             reached bucket or
                             sequence)
===========================  ======================  ======================

With the per-round check in, the old pattern stops ``reset_offsets`` at the tenth round
aimed at ``0000``, and ``r7`` and ``ahb`` stop on ``abandoned write aimed at 0000`` and
``window edge 1 at 0000``. The fixed bench passes all twelve runs (``make bench``, 2 s).

Function checks
---------------

``signoff run signoff/aulla_ftm.toml --only lock,design,bench,coverage,mutants -j 3 --out
build/fold_function`` on commit ``208eaae``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  coverage     3 of 3 items passed, 64 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  mutants      2 of 2 items passed, 166 s
    figures: bench_cycles_per_update=2 bench_traffic_start_ns=341.5 bench_traffic_end_ns=2388.5
    SIGNOFF PARTIAL aulla_ftm (not signed off): 5 passed; not run: gatesim, size, ...

``PARTIAL`` is the verdict of any run with ``--only``. Coverage reached 100% of lines and
branches with the top-level bench alone. Mutants gave ``30 of 30 caught (1 others proved
equivalent, 2 set aside)`` in the whole draw and ``20 of 20 caught`` in control logic,
19 of them by the top-level bench and mutant 96 by the extra bench of run
``mutants_1``. ``make bench-model`` passed 26 model tests, and the data that the model
writes equals ``tests/cases``.

No drawn mutant lies on a changed line (``rtl/ftm_ingress.sv`` line 306, the encode
register's valid bit, and ``rtl/ftm_ahb_slave.sv`` line 43, ``ID_REVISION``). We built
the bench by hand on copies of the RTL with one change each and ran all twelve runs:

===============================================  ==========================================
Change on the copy                               Failing runs
===============================================  ==========================================
``encode_valid <= delay_valid`` (release 1.3)    ``counters``, ``delay_limit``
``~delay_value[38]`` in place of bit 39          ``counters``, ``delay_limit``
``delay_value[39]`` not inverted                 every run but ``reset_offsets`` and ``ahb``
``ID_REVISION`` of ``0x01``, ``0x00``, ``0x03``  ``r3``, ``r7``, ``ahb``, ``delay_limit``
===============================================  ==========================================

Not run
-------

Gatesim, equivalence and the layout checks were not run. The folded RTL equals release
1.3.1's patched RTL, whose netlist and layout run ``signoff_16`` judged. Icarus 13.0 does not compile the top-level bench
(unpacked structures and ``inside``), so the bench runs under Verilator alone, as in
sign-off. The hand-made mutants are not part of sign-off's draw and were run once.
