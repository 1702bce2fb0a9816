r07: read side pressed above the macros, tie cells split, scan_en buffered
==========================================================================

The clock tree of r04 missed the clk_core insertion limit by 17 ps. Its latest leaves were
the read-side registers of links 0 and 3, whose leaf trees took about 150 ps because global
placement spreads those registers up to 100 um north of the macros. The same database had two
electrical faults that r04 did not report. One tie cell drove 1,043 pins across the die, and
``scan_en`` drove 12,699 scan-enable pins from its port buffer, because the functional
constraints hold it at 0 and repair leaves a constant net alone.

Commit a383015 changes ``flow/place.tcl`` only, after global placement. Each link's read-side
registers are pressed into a 20 um band above its four macros, keeping their order, tie cells
are split with one per load, and the case on ``scan_en`` is lifted while ``repair_design``
runs. The stages from placement to the clock tree were run with the project's thread counts
(8 for placement and stitching, 6 for the tree), RTL 203828a. ``scan_en`` now has 8 loads on
its port net and the tie net is gone.

Excerpt of the trunk report at SS, before (the r04 flow with only the ties and ``scan_en``
changed) and after the band::

   before  trunk:   G4          290   336.0   367.2   346.1
   before  trunk:   G7          290   339.5   366.4   350.6
   before  trunk: FAIL clk_core insertion 367.2 ps, limit 350 ps
   after   trunk:   G4          290   312.1   336.9   319.9
   after   trunk:   G7          290   310.2   320.9   313.6
   after   trunk: PASS clk_core insertion 347.8 ps, limit 350 ps
   after   trunk: 0 failures at SS
   after   trunk: 0 failures at FF

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, SS)
     - r04
     - ties and ``scan_en`` only
     - a383015 with the band
   * - clk_core setup WNS after global placement
     - +41.1 ps
     - +41.1 ps
     - +36.7 ps
   * - clk_core insertion (limit 350 ps)
     - 367.1 ps
     - 367.2 ps
     - 347.8 ps
   * - clk_core skew (limit 80 ps)
     - 64.8 ps
     - 64.9 ps
     - 60.5 ps
   * - gate arrival spread (limit 30 ps)
     - 8.9 ps
     - 9.0 ps
     - 7.5 ps
   * - worst link skew (limit 80 ps)
     - 40.0 ps
     - 42.7 ps
     - 38.4 ps
   * - cells added by repair after the tree
     - 6,943
     - 7,086
     - 6,153
   * - setup at SS and worst hold at FF after repair, stage report
     - met, +13.5 ps
     - met, +13.5 ps
     - met, +13.4 ps

The r04 column was rebuilt from the committed r04 flow in this run's build folder and gave
the same figures. The margin on insertion is 2.2 ps on placement estimates, with every clock
wire taken on M5. The routed and extracted figure is measured after routing (run r09).

A first trial split the tie cells before global placement. The placer then saw a different
netlist and gave a different placement, in which clk_core insertion rose to 385.7 ps with the
band and 411.7 ps without it, and clk_lnk3 skew to 96 to 121 ps, against 33.6 ps before. A
trial that fenced the read side with a placement region during global placement stopped with
GPL-0305 (the placer took the region's free area as negative and diverged). Both trials were
dropped, and the split and the band now follow global placement.
