An extra bench for mutant 96 (run mutants_1)
============================================

Sign-off of run ``signoff_8`` (and, with the same draw, ``signoff_7``) left one survivor
in its control draw::

    note: survivor 96 (control): rtl/ftm_egress.sv:391: u_port0.u_egress.stage_valid[7]
    stuck at 1 in 'stage_valid[LAST] | ~reset_n', in the logic of u_port0.u_egress.output_load

With the enable stuck, the egress output register of port 0 loads in every cycle. In a
cycle without a valid beat it then takes the last stage's data again with the tag merge of
the queue's new head, so ``mac_eg0_tdata`` changes while ``mac_eg0_tvalid`` is low. The
interface allows that, and the top-level bench, which is locked, does not look at it.

``tests/egress_hold_tb.sv`` (top ``aulla_ftm_hold_tb``) runs the top-level bench and
checks, at each falling edge from four cycles after reset, that the outputs of both egress
ports keep their values while TVALID is low; a run in which no cycle was checked fails. It
is an ``[[extra_bench]]`` of the sign-off configuration, which counts for coverage and
mutants but not at a release.

With ``+test=workload`` alone the mutant still survived (``signoff run ... --only
mutants,coverage``, 12 cores): the workload's idle cycles do not follow tagged beats. Run
by hand with the mutant on (``+signoff_mutant=96``), the extra bench failed under the
runs ``r1``, ``r3``, ``r6``, ``r7`` and ``tags``, for example::

    BENCH FAIL egress hold at 360.000 ns: mac_eg0 outputs changed while mac_eg0_tvalid is low

and passed under all five without it. With ``+test=tags`` as its run, ``signoff run
signoff/aulla_ftm.toml --only mutants`` gave::

    pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)
    pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

and ``mutants.csv`` names the catching run:
``96,control,caught,aulla_ftm_hold_tb.test=tags``.
