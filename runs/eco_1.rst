First ECO round on a routed database (stopped)
==============================================

``flow/scripts/eco.tcl`` of commit ``8df023e`` was run on a copy of the routed database of
run ``signoff_2`` (``6_final`` of runs ``cts_1`` and ``route_1``), on four threads, with
sign-off's SS and FF extraction of that run. It was stopped in the router's second pass,
because the next route stage needed the memory.

Before repair, the flow's timing on sign-off's parasitics (``6_eco_before_func_timing.txt``)::

    6_eco_before_func slow  worst setup    -3.0 ps  TNS      -3.0 ps  worst hold     0.1 ps
    6_eco_before_func fast  worst setup   255.6 ps  TNS       0.0 ps  worst hold    -6.6 ps

Sign-off had read -11.0 ps of hold at FF on the same database, so the flow's session,
with both corners loaded, still saw 4 ps less.

Repair, from ``5_eco.log``:

- design rules: 22 slew misses, mended with 24 buffers;
- setup: 4 endpoints, mended by one Vt swap;
- hold with a 10 ps margin: 73 endpoints in the shift mode (10 buffers) and 705 in the
  functional mode (40 buffers).

Legalization with every unchanged cell locked left 1,501 nets to route again. The detailed
router then went over the whole block: its first pass took 75 minutes on four threads,
held 25 GB, and ended with 2,357 markers. The round is as slow as the first pass of the
route stage, so the route stage should leave as little as possible to it; its margins
were raised for that (``runs/cts_2.rst``). The DRT-1231 retry of the script was not
reached in this run, and no routed ECO database exists.
