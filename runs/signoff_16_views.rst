Hand-off views of release 1.3.1 (run signoff_16)
================================================

``make eco-views`` in the clone of run ``signoff_16`` (``runs/signoff_16.rst``) after its
release bars, on the revision's ``6_eco`` and sign-off's extraction of that database. The
clone stood at commit ``f5266fa`` with ``mk/eco_signoff.mk`` of the landing commit that
adds the target, the one file that differed; it is not a clean checkout. The target runs
``make views`` and ``make views-check`` with the revision's folder, one OpenROAD session
for each model and SDC. No stage of the base ran, and the digests of the revision's
``6_eco.odb`` and ``6_eco.gds`` were the same before and after. Lines copied from the
make's log::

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
    views: 6_eco with the parasitics of build/signoff/aulla_ftm-eco/parasitics in build/eco/views

Every SPEF session also printed that every loaded driver was annotated from the corner's
extraction, with 983 drivers without loads (985 in release 1.3: the patch gave loads to
two spare outputs).

The read-back, as for release 1.3 (``runs/signoff_15_views.rst``)::

    views-check: build/eco/views/aulla_ftm.lef and build/eco/views/aulla_ftm_func_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 868.4 ps
    views-check: hold through block/pass_in[0], slack 181.9 ps
    views-check: setup through block/pass_out[0], slack 827.9 ps
    views-check: hold through block/pass_out[0], slack 243.6 ps
    views-check: pass
    views-check: build/eco/views/aulla_ftm.lef and build/eco/views/aulla_ftm_func_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/pass_in[0], slack 940.8 ps
    views-check: hold through block/pass_in[0], slack 100.0 ps
    views-check: setup through block/pass_out[0], slack 906.7 ps
    views-check: hold through block/pass_out[0], slack 140.6 ps
    views-check: pass
    views-check: build/eco/views/aulla_ftm.lef and build/eco/views/aulla_ftm_shift_SS.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9876.2 ps
    views-check: hold through block/scan_in[0], slack 168.0 ps
    views-check: setup through block/scan_out[0], slack 9851.1 ps
    views-check: hold through block/scan_out[0], slack 221.8 ps
    views-check: pass
    views-check: build/eco/views/aulla_ftm.lef and build/eco/views/aulla_ftm_shift_FF.lib
    views-check: abstract 157.788 x 251.370 um, 3792 signal pins (1344 on M5, 2448 on M4), obstructions on M1, M2, M3, M4, M5, M6, M7
    views-check: the model has the abstract's 3792 signal pins
    views-check: setup through block/scan_in[0], slack 9940.8 ps
    views-check: hold through block/scan_in[0], slack 96.8 ps
    views-check: setup through block/scan_out[0], slack 9925.9 ps
    views-check: hold through block/scan_out[0], slack 120.3 ps
    views-check: pass
