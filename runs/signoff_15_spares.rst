Spare cells of release 1.3 (run signoff_15)
===========================================

Written by ``make spare-table`` (``flow/scripts/spare_table.tcl``) in the clone of run ``signoff_15`` on its
``6_eco`` after the release bars, and copied here unchanged below this line. The picture is
``runs/signoff_15_spares.png``: the placed cells in grey and the spares in green.

=========================  =====  ==========  ============
Cell                       Count  Area (um2)  Share of area
=========================  =====  ==========  ============
``AND2x2_ASAP7_75t_L``        52        4.55          5.2%
``AO22x1_ASAP7_75t_L``        52        6.82          7.8%
``AOI22x1_ASAP7_75t_L``       52        7.58          8.7%
``BUFx2_ASAP7_75t_L``        104        7.58          8.7%
``HB1xp67_ASAP7_75t_L``      104        6.07          7.0%
``HB2xp67_ASAP7_75t_L``       52        3.79          4.4%
``INVx2_ASAP7_75t_L``        104        6.07          7.0%
``NAND2x1_ASAP7_75t_L``       52        4.55          5.2%
``NOR2x1_ASAP7_75t_L``        52        4.55          5.2%
``OAI22x1_ASAP7_75t_L``       52        7.58          8.7%
``OR2x2_ASAP7_75t_L``         52        4.55          5.2%
``TIEHIx1_ASAP7_75t_L``       60        2.62          3.0%
``TIELOx1_ASAP7_75t_L``       60        2.62          3.0%
``XNOR2x1_ASAP7_75t_L``       52        9.10         10.4%
``XOR2x1_ASAP7_75t_L``        52        9.10         10.4%
=========================  =====  ==========  ============
Total                        952       87.13        100.0%
=========================  =====  ==========  ============

952 spare cells in 52 clusters and the revision group, 2.0% of 47686 standard cells; 0 in use
