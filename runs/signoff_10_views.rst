Hand-off views of release 1.2 (run signoff_10)
==============================================

``make signoff`` of commit ``0691bd2`` in the clone of run ``signoff_9`` (run
``signoff_10``, ``runs/signoff_9.rst``) ended with ``make views VIEW_SOURCE=6_eco`` and
``make views-check VIEW_SOURCE=6_eco``, on its ``6_eco`` and sign-off's extraction of that
database. Each model and each SDC had an OpenROAD session of its own, with the corner's
Liberty alone, from 04:50 to 04:59. The views are those of release 1.2. From the make's
log::

    Views: func SS mean arrival of clk 339.3 ps
    Views: func SS mean arrival of hclk 129.4 ps
    Views: func FF mean arrival of clk 226.4 ps
    Views: func FF mean arrival of hclk 78.8 ps
    Views: shift SS mean arrival of clk 339.3 ps
    Views: shift SS mean arrival of hclk 129.4 ps
    Views: shift FF mean arrival of clk 226.4 ps
    Views: shift FF mean arrival of hclk 78.8 ps
    Views: supply pin VDD with 41 shapes on M8, 53 shapes on M9
    Views: supply pin VSS with 42 shapes on M8, 47 shapes on M9
    Views: obstructions on M1, M2, M3, M4, M5, M6, M7
    views: 6_eco with the parasitics of build/signoff/aulla_ftm/parasitics in build/views

Every SPEF session also printed that every loaded driver was annotated from the corner's
extraction, with 33 drivers without loads.

The read-back put the abstract and each model into OpenROAD beside a wrapper with one flop
before bit 0 of an input bus and one after bit 0 of an output bus, with an ideal clock
(``pass_in`` and ``pass_out`` for the functional models, ``scan_in`` and ``scan_out`` for
the shift models), compared the pins and timed both paths::

    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_func_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 767.8 ps
    views-check: hold through block/pass_in[0], slack 247.9 ps
    views-check: setup through block/pass_out[0], slack 884.6 ps
    views-check: hold through block/pass_out[0], slack 179.4 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_func_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 900.7 ps
    views-check: hold through block/pass_in[0], slack 126.2 ps
    views-check: setup through block/pass_out[0], slack 939.6 ps
    views-check: hold through block/pass_out[0], slack 99.7 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_shift_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9851.1 ps
    views-check: hold through block/scan_in[0], slack 187.2 ps
    views-check: setup through block/scan_out[0], slack 9896.1 ps
    views-check: hold through block/scan_out[0], slack 172.9 ps
    views-check: pass
    views-check: build/views/aulla_ftm.lef and build/views/aulla_ftm_shift_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9925.8 ps
    views-check: hold through block/scan_in[0], slack 104.0 ps
    views-check: setup through block/scan_out[0], slack 9946.6 ps
    views-check: hold through block/scan_out[0], slack 91.4 ps
    views-check: pass
