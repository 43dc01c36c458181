Hand-off views of release 1.3 (run signoff_15)
==============================================

``make signoff SIGNOFF_RECORD=1`` of commit ``cb831dc`` in a clean clone beside the
checkout, from an empty build folder (run ``signoff_15``, ``runs/signoff_15.rst``), ended
with ``make views VIEW_SOURCE=6_eco`` and ``make views-check VIEW_SOURCE=6_eco``, on its
``6_eco`` and sign-off's extraction of that database. Each model and each SDC had an
OpenROAD session of its own, with the corner's Liberty alone. The views are those of
release 1.3. Lines copied from the make's log::

    Views: func SS mean arrival of clk 329.2 ps
    Views: func SS mean arrival of hclk 127.5 ps
    Views: func FF mean arrival of clk 220.8 ps
    Views: func FF mean arrival of hclk 77.4 ps
    Views: shift SS mean arrival of clk 329.2 ps
    Views: shift SS mean arrival of hclk 127.5 ps
    Views: shift FF mean arrival of clk 220.8 ps
    Views: shift FF mean arrival of hclk 77.4 ps
    Views: supply pin VDD with 41 shapes on M8, 53 shapes on M9
    Views: supply pin VSS with 42 shapes on M8, 47 shapes on M9
    Views: obstructions on M1, M2, M3, M4, M5, M6, M7
    views: 6_eco with the parasitics of build/signoff/aulla_ftm/parasitics in build/views

Every SPEF session also printed that every loaded driver was annotated from the corner's
extraction, with 985 drivers without loads (33 in release 1.2), the spare cells' open
outputs for the most part.

The read-back put the abstract and each model into OpenROAD beside a wrapper with one flop
before bit 0 of an input bus and one after bit 0 of an output bus, with an ideal clock
(``pass_in`` and ``pass_out`` for the functional models, ``scan_in`` and ``scan_out`` for
the shift models), compared the pins and timed both paths::

    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_func_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 868.4 ps
    views-check: hold through block/pass_in[0], slack 181.9 ps
    views-check: setup through block/pass_out[0], slack 827.9 ps
    views-check: hold through block/pass_out[0], slack 243.6 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_func_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 940.8 ps
    views-check: hold through block/pass_in[0], slack 100.0 ps
    views-check: setup through block/pass_out[0], slack 906.7 ps
    views-check: hold through block/pass_out[0], slack 140.6 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_shift_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9876.1 ps
    views-check: hold through block/scan_in[0], slack 168.0 ps
    views-check: setup through block/scan_out[0], slack 9851.1 ps
    views-check: hold through block/scan_out[0], slack 221.8 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_shift_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9940.8 ps
    views-check: hold through block/scan_in[0], slack 96.8 ps
    views-check: setup through block/scan_out[0], slack 9925.9 ps
    views-check: hold through block/scan_out[0], slack 120.3 ps
    views-check: pass
