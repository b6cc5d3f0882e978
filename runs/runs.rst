====
Runs
====

Every run that decided something, with its record. Setup WNS and TNS are at
the slow corner (SS, 0.63 V, 100 C), hold at the fast corner. Up to the
complete RTL they come from the flow's own timer with 5% derates and the
project's constraints (ideal clocks before the tree), and from the second
whole sign-off run on from the sign-off command. Area is the standard-cell
area without macros.

The hold buffers of the fourth run's layout and of the closure run's are
counted by interface and cause in `Hold buffers by interface`_. The gap
between the flow's hold at FF and sign-off's on the release 1.0 layout, and
the hold margin that follows for the 1.1 GHz grade, are in `Hold gap at the
fast corner`_.

.. list-table::
   :header-rows: 1
   :widths: 18 12 10 9 9 10 9 8 15

   * - run
     - stage reached
     - cells
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um^2)
   * - first synthesis (`First synthesis and bank count`_)
     - synthesis
     - 30,254
     - 
     - 
     - 
     - 
     - 
     - 4,393
   * - FAx1 allowed (`Full adders behind the SRAM`_)
     - placement
     - about 4% fewer
     - -7
     - 
     - 
     - 
     - 
     - 
   * - FAx1 barred, first placement (`Full adders behind the SRAM`_)
     - placement
     - 30,254
     - +50.4
     - 0
     - 
     - 
     - 
     - 
   * - first routed pass (`First routed pass`_)
     - GDS
     - 37,537
     - +51.6
     - 0
     - +8.2
     - 239
     - 0
     - 5,727
   * - complete RTL (`Routed pass on the complete RTL`_)
     - GDS
     - 37,213
     - +54.0
     - 0
     - +6.1
     - 201
     - 0
     - 5,703

   * - denser grid, SRAM pads narrowed (`Second whole sign-off run`_)
     - GDS
     - 38,314
     - +87.2
     - 0
     - +7.8
     - 274
     - 0
     - 5,788

   * - bench fix, clean checkout (`Third whole sign-off run`_)
     - GDS
     - 38,314
     - +87.2
     - 0
     - +7.8
     - 274
     - 0
     - 5,788

   * - mutant cases, make signoff (`Fourth whole sign-off run`_)
     - GDS
     - 38,314
     - +87.2
     - 0
     - +7.8
     - 274
     - 0
     - 5,788

   * - closure: placement, SRAM stacks, layer adjustments (`Closure run`_)
     - GDS
     - 38,060
     - +67.1
     - 0
     - +3.3
     - 0
     - 0
     - 5,766

   * - release 1.0, clean checkout (`Release 1.0`_)
     - GDS
     - 38,060
     - +67.1
     - 0
     - +3.3
     - 0
     - 0
     - 5,766

   * - release 1.1 ECO on the 1.0 database, clean checkout (`Release 1.1 ECO`_)
     - GDS
     - 38,383
     - +50.6
     - 0
     - +3.3
     - (incremental)
     - 0
     - 5,808

   * - 1.1 GHz grade, profile of release 1.1's layout (`Speed grade 1.1 GHz: profile of release 1.1's layout`_)
     - timing only
     - 38,383
     - -40.4
     - -7,654
     - +3.3
     - 
     - 
     - 5,808
   * - 1.1 GHz grade, run 1: synthesis at 0.909 ns (`Speed grade 1.1 GHz`_)
     - global route
     - 39,131
     - +23.9 (flow)
     - 0
     - +12.0 (flow)
     - 3
     - 
     - 5,838
   * - 1.1 GHz grade, run 2: hold estimates (`Speed grade 1.1 GHz`_)
     - global route
     - 38,442
     - +25.3 (flow)
     - 0
     - +12.0 (flow)
     - 3
     - 
     - 5,809
   * - 1.1 GHz grade, run 3: route target (`Speed grade 1.1 GHz`_)
     - GDS
     - 38,471 (flow)
     - +33.2
     - 0
     - +4.3
     - 0
     - 0
     - 5,847
   * - 1.1 GHz grade, run 4: spare cells (`Speed grade 1.1 GHz`_)
     - GDS
     - 39,293
     - +32.1
     - 0
     - +9.3
     - 0
     - 0
     - 5,940
   * - 1.1 GHz grade, release run of run 4 on 41b897d (`Speed grade 1.1 GHz`_)
     - GDS
     - 39,293
     - +32.1
     - 0
     - +9.3
     - 0
     - 0
     - 5,940
   * - 1.1 GHz grade, run 5: spare flops, release run on 347cd5a (`Speed grade 1.1 GHz`_)
     - GDS
     - 38,901
     - +40.9
     - 0
     - +7.1
     - 0
     - 0
     - 5,930
   * - release 2.0 on 92221bd, bench mended (`Testbench at any core period`_)
     - GDS
     - 38,901
     - +40.9
     - 0
     - +7.1
     - 0
     - 0
     - 5,930
   * - release 2.1 on 6e21d8c, spare-cell ECO (`Release 2.1 metal-only ECO`_)
     - GDS
     - 38,901
     - +34.0
     - 0
     - +7.0
     - (incremental)
     - 0
     - 5,930
   * - compact derivative, first run (`Compact derivative (release 3.0)`_)
     - global route
     - 38,565
     - +24.1
     - 0
     - 
     - 13 edges
     - 
     - 5,876
   * - compact derivative, working build (`Compact derivative (release 3.0)`_)
     - GDS, sign-off
     - 39,160
     - +49.1
     - 0
     - +4.1
     - 0
     - 0
     - 6,013
   * - release 3.0 on 492e260, compact derivative (`Compact derivative (release 3.0)`_, section Release run)
     - GDS, sign-off
     - 39,160
     - +49.1
     - 0
     - +4.1
     - 0
     - 0
     - 6,013
   * - compact derivative, map region x 20 to 110 um (`Map region trials (design review, C1)`_)
     - global route
     - 40,813
     - +20.5
     - 0
     - 
     - 3,996 edges
     - 
     - 6,044
   * - compact derivative, map region x 60 to 74 um (`Map region trials (design review, C1)`_)
     - global route
     - 40,172
     - +16.2
     - 0
     - 
     - 438 edges
     - 
     - 6,016
   * - release 3.1, release 3.0's settings (`Compact derivative, release 3.1`_)
     - global route
     - 39,419
     - +16.0
     - 0
     - 
     - 7 edges
     - 
     - 5,917
   * - release 3.1, swelling 0.70 and strips 40%, working build (`Compact derivative, release 3.1`_)
     - GDS, sign-off
     - 39,531
     - +48.2
     - 0
     - +7.4
     - 0
     - 0
     - 5,917
   * - release 3.1 on 5e2dcdc (`Compact derivative, release 3.1`_, section Release run)
     - GDS, sign-off
     - 39,531
     - +48.2
     - 0
     - +7.4
     - 0
     - 0
     - 5,917

.. include:: first_synthesis.rst
.. include:: full_adders.rst
.. include:: first_routed.rst
.. include:: complete_rtl.rst
.. include:: signoff_first.rst
.. include:: signoff_second.rst
.. include:: signoff_third.rst
.. include:: mutants.rst
.. include:: signoff_fourth.rst
.. include:: closure.rst
.. include:: release.rst
.. include:: eco.rst
.. include:: hold_buffers.rst
.. include:: hold_gap.rst
.. include:: tre_1100_profile.rst
.. include:: tre_1100.rst
.. include:: bench_timing.rst
.. include:: tre_1100_eco.rst
.. include:: tre_compact.rst
.. include:: tre_compact_3_1.rst
