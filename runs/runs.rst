Run table
=========

Each row is one flow run of one level. Times are wall-clock on 4 threads, and detailed routing ran on
6 or 8. WNS and TNS are the setup slack at the SS corner, with 5% derates and the locked uncertainty,
after the last stage reached. After placement the clocks are ideal, and after global routing the slack
uses the built tree and global-routing estimates. Hold is the worst hold slack at the FF corner at the
last stage reached, with an earlier stage's figure where the record gives one. Overflow is the count of
overflowed edges in global routing (not the overflow of global placement), and "none" means that the
router finished without overflow. The DRC column gives the detailed router's own violation count, and
the sign-off DRC count is added where it differs. Area is the standard-cell area in um2. A figure that
no record gives is marked "not recorded", and a figure of a stage that the run never reached is marked
"not reached".

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - Cells
     - Die (um)
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC (router)
     - Area (um2)
     - SLVT
     - Place time
     - Record
   * - S1
     - ``mie_slice``
     - 96c3fec, CB_DEPTH 12
     - placement
     - 74,921
     - 90.72 x 313.20
     - -267
     - -169.1
     - not recorded
     - not reached
     - not reached
     - 11,806.3
     - 14.9%
     - 1538 s
     - ``slice_first_place.rst``
   * - S2
     - ``mie_slice``
     - 82d7902, CB_DEPTH 11
     - placement
     - 64,647
     - 90.72 x 293.22
     - -135
     - -64.8
     - not recorded
     - not reached
     - not reached
     - 11,053.4
     - 15.3%
     - 863 s
     - ``slice_first_place.rst``
   * - S3
     - ``mie_slice``
     - 82d7902
     - placement
     - 64,374
     - 115.78 x 229.23
     - -111
     - -16.2
     - not recorded
     - not reached
     - not reached
     - not recorded
     - 14.9%
     - 864 s
     - ``slice_outline.rst``
   * - S4
     - ``mie_slice``
     - 82d7902
     - placement
     - 62,653
     - 116.64 x 231.12
     - -87.4
     - -14.6
     - not recorded
     - not reached
     - not reached
     - 10,687
     - 14.0%
     - 629 s
     - ``slice_timing.rst``
   * - S5
     - ``mie_slice``
     - 820498a
     - placement
     - 66,496
     - 116.64 x 231.12
     - +16.4
     - 0
     - not recorded
     - not reached
     - not reached
     - 11,146
     - 10.2%
     - 856 s
     - ``slice_timing.rst``
   * - S6
     - ``mie_slice``
     - b65e94f, the CI trial run
     - placement
     - 66,581
     - 117.07 x 231.66
     - +20.2
     - 0
     - not recorded
     - not reached
     - not reached
     - not recorded
     - 10.4%
     - 908 s
     - ``slice_timing.rst``
   * - S7
     - ``mie_slice``
     - f766ccc, the second CI trial run
     - placement
     - 66,637
     - 117.07 x 231.66
     - +9.9
     - 0
     - not recorded
     - not reached
     - not reached
     - not recorded
     - 10.3%
     - 930 s
     - ``slice_timing.rst``
   * - T1
     - ``mie_top``
     - 82d7902, slice S2 abstract
     - global placement, stopped
     - 79,871 movable
     - 447.39 x 345.87
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     -
     - 45 min, overflow 0.77 after 6,340 iterations
     - ``top_first_place.rst``
   * - T2
     - ``mie_top``
     - 82d7902, slice S3 abstract
     - placement, refused by the unconstrained-endpoint check
     - 82,095
     - 546.21 x 281.88
     - -49.7 (clk_core), +163.8 (clk_mc)
     - -1.57
     - not recorded
     - not reached
     - not reached
     - 13,214.9
     - 6.7%
     - 1099 s
     - ``top_place.rst``
   * - T3
     - ``mie_top``
     - f766ccc, slice S6 abstract
     - detailed placement, failed (DPL-0036)
     - 80,879
     - 552.10 x 284.31
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
     -
     - about 25 min
     - ``top_place.rst``
   * - T4
     - ``mie_top``
     - f766ccc, slice S6-equivalent abstract
     - placement
     - 80,754
     - 552.10 x 284.31
     - -57.3 (clk_core), +64.4 (clk_mc)
     - -5.07
     - not recorded
     - not reached
     - not reached
     - 13,033.0
     - 5.0%
     - 1328 s
     - ``top_place.rst``
   * - T5
     - ``mie_top``
     - fba0d45, slice S7-equivalent abstract
     - detailed placement, failed (DPL-0036)
     - 80,312 before legalization
     - 552.10 x 284.31
     - -61.4 (clk_core) after repair
     - -0.69
     - not recorded
     - not reached
     - not reached
     - not recorded
     -
     - about 25 min
     - ``top_place.rst``
   * - T6
     - ``mie_top``
     - bdd5aa4, slice S7-equivalent abstract
     - placement
     - 80,284
     - 552.10 x 284.31
     - -12.1 (clk_core), +118.4 (clk_mc)
     - -0.20
     - not recorded
     - not reached
     - not reached
     - 12,993.8
     - 4.8%
     - 1111 s global placement
     - ``top_place.rst``
   * - S8
     - ``mie_slice``
     - f766ccc slice RTL, S7's placement
     - detailed routing
     - 83,895 with fill excluded
     - 117.07 x 231.66
     - -87.8 after global routing
     - -0.56
     - -23.6 after global routing
     - none
     - 0
     - not recorded
     - 8.4%
     - global routing 27 s, detailed routing 2823 s on 6 threads
     - ``slice_route.rst``
   * - S9
     - ``mie_slice``
     - 9ba0eaa, frozen
     - GDS and views, sign-off run
     - 65,933 placed, 82,441 routed
     - 117.07 x 231.12
     - -58.6 after global routing
     - -4.32
     - -15.7 after global routing, -12.7 signed off
     - none
     - 0
     - 13,040 signed off
     - 6.8% routed
     - placement 1336 s, global routing 1733 s with repair, detailed routing 2058 s on 8 threads
     - ``slice_route.rst``, ``signoff.rst``
   * - S10
     - ``mie_slice``
     - 7062da2, frozen; synthesis without state machines (e699ad4); flow 22d1965
     - GDS and views, sign-off run
     - 68,242 placed, 71,868 routed
     - 117.07 x 231.12
     - -32.7 after global routing, -57.5 signed off
     - -3.47 signed off
     - -9.6 after global routing, -8.5 signed off
     - none
     - 0
     - 11,996 signed off
     - 8.6% routed
     - placement 1262 s, global routing 710 s with repair, detailed routing 1857 s on 8 threads
     - ``slice_closure.rst``, ``signoff.rst``
   * - S11
     - ``mie_slice``
     - 7062da2, frozen; S10's synthesis to scan; flow 19d08fe to routing, ECO round and views f515a14
     - GDS and views, sign-off run (recorded)
     - 68,186 synthesized, 72,190 routed
     - 117.07 x 231.12
     - +10.1 after global routing; -62.8 routed, -37.3 after the ECO round and signed off
     - -0.43 signed off
     - -1.3 after global routing; -8.7 routed; -5.8 after the ECO round and signed off
     - none
     - 0, with 16,800 findings in sign-off DRC
     - not recorded
     - 8.8% routed
     - placement 927 s, global routing 693 s with repair, detailed routing 1902 s, ECO round 2347 s on 8 threads
     - ``slice_closure.rst``, ``signoff.rst``
   * - S12
     - ``mie_slice``
     - 7062da2, frozen; S11's placement; flow c25b9db (tree with split early groups, closing full global route, ECO round with padding)
     - GDS and views, sign-off run (not recorded)
     -
     - 117.07 x 231.12
     - -48.8 after global routing with the closing full route (+0.1 before it, on an earlier pass); -105.7 routed; -182.7 after the ECO round and signed off
     -
     - -8.1 routed; -9.0 after the ECO round; -3.5 signed off
     - not recorded
     - 0
     - not recorded
     -
     -
     - ``slice_closure.rst``
   * - S13
     - ``mie_slice``
     - 7062da2, frozen; S12's tree; flow 397b86b (incremental routes kept, ECO round on kept global routes)
     - GDS and views, sign-off run (not recorded)
     - 72,544 routed
     - 117.07 x 231.12
     - +0.1 after global routing; -56.7 routed; -62.8 after the ECO round and signed off
     - -2.05 signed off
     - -0.4 after global routing; -10.1 routed; -2.6 after the ECO round; +5.4 signed off
     - none
     - 0
     - 12,055 signed off
     - not recorded
     - detailed routing 1893 s, ECO round with detailed routing 2076 s
     - ``slice_closure.rst``
   * - S14
     - ``mie_slice``
     - 7062da2, frozen; S12's tree; flow d0f7a7f (fitted layer RC) and 5bdf65c (ECO round's hold mended at the pins)
     - GDS and views, sign-off run, recorded
     - 72,556 routed
     - 117.07 x 231.12
     - +5.9 after global routing; -24.4 routed; -5.5 after the ECO round and signed off (1 endpoint)
     - -0.006 signed off
     - -6.2 after global routing; -12.1 routed; -5.9 after the ECO round and signed off (1 endpoint)
     - none
     - 0
     - 12,054 signed off
     - 9.1% routed
     - detailed routing 2033 s, ECO round with detailed routing 2271 s
     - ``slice_closure.rst``
   * - S15
     - ``mie_slice``
     - 7062da2, frozen; S14 with the ECO stage's second round (d5d8e8f)
     - GDS and views, sign-off run, recorded, SIGNOFF PASS
     - 72,562 routed
     - 117.07 x 231.12
     - -5.5 before the second round; +10.3 after it; +5.7 signed off
     - 0 signed off
     - -5.9 before the second round; +1.0 after it; +4.3 signed off
     - none
     - 0
     - 12,055 signed off
     - 9.1% routed
     - second ECO round with detailed routing 2200 s
     - ``slice_closure.rst``
   * - S16
     - ``mie_slice``
     - 7062da2 (7499a2b's flow, from a clean clone by ``make signoff``)
     - GDS and views, sign-off run, SIGNOFF FAIL
     - not recorded
     - 117.07 x 231.12
     - -23.9 signed off
     - -0.13 signed off
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 775 s placement
     - ``signoff.rst``
   * - S17
     - ``mie_slice``
     - 7062da2 (f7d250a's flow with the restitch fix, S16's clone built on by ``make``)
     - GDS and views, sign-off run, SIGNOFF FAIL
     - not recorded
     - 117.07 x 231.12
     - -17.3 signed off
     - -0.05 signed off
     - -3.9 at SS signed off (FF met)
     - not recorded
     - 0 (second ECO round)
     - 12,126 (sign-off)
     - not recorded
     - 1,966 s detailed routing
     - ``signoff.rst``
   * - S18
     - ``mie_slice``
     - 7062da2 (3e11c1e's flow, S17's clone built on by ``make`` from global routing)
     - GDS and views, sign-off run, SIGNOFF FAIL (slack, record)
     - not recorded
     - 117.07 x 231.12
     - -29.9 signed off
     - -0.11 signed off
     - met signed off
     - not recorded
     - 0 (second ECO round)
     - not recorded
     - not recorded
     - 2,719 s detailed routing
     - ``signoff.rst``
   * - S19
     - ``mie_slice``
     - 7062da2 (adcfb1b's flow, S18's clone built on by ``make`` from the threshold trim)
     - GDS and views, sign-off run, SIGNOFF PASS
     - 73,356 routed (trim report)
     - 117.07 x 231.12
     - +7.8 signed off
     - 0 signed off
     - +0.70 at FF, +2.5 at SS, signed off
     - not recorded
     - 0 (second ECO round; the trim keeps every wire)
     - 12,127 (sign-off)
     - 9.13% (trim report)
     - 313 s trim, 116 s final
     - ``signoff.rst``
   * - T7
     - ``mie_top``
     - 7062da2
     - placement, stopped
     -
     -
     -
     -
     - not recorded
     - not reached
     - not reached
     - not recorded
     -
     - stopped when the slice's outline changed
     - ``top_route.rst``
   * - T8
     - ``mie_top``
     - 7062da2, frozen; S9's placed views, then early views from S9's global routing
     - global routing
     - 80,669 placed
     - 552.10 x 283.77
     - -67.7 placed (clk_core), -14.7 (clk_mc)
     - -0.12 placed
     - not recorded
     - not recorded
     - not reached
     - 12,987.0
     - 6.8%
     - 1187 s global placement
     - ``top_route.rst``
   * - T9
     - ``mie_top``
     - 7062da2, T8's placement, S9's routed views
     - clock tree
     -
     - 552.10 x 283.77
     - not timed; slices' flip-flops within 9.2 ps of the top's at about 1 ns
     -
     - not recorded
     - not reached
     - not reached
     - not recorded
     -
     -
     - ``top_route.rst``
   * - T10
     - ``mie_top``
     - 7062da2, frozen; synthesis without state machines; S10's early views
     - global routing, stopped with overflow
     - 77,334 synthesized, 81,825 placed
     - 552.10 x 283.77
     - -193.5 placed (clk_core), +55.5 (clk_mc); -260.8 after the tree and repair
     - -4.21 placed
     - -23.8 after hold repair at the placement estimate, corner not recorded
     - not recorded
     - not reached
     - 13,069.4
     - 4.9% placed
     - 1425 s placement; global routing stopped after 80 minutes
     - ``top_route.rst``
   * - T11
     - ``mie_top``
     - 7062da2, frozen; T10's synthesis; S11's views; 70 um strip, 80 um column
     - global routing, stopped with overflow
     - 81,068 placed
     - 572.08 x 303.75
     - -193.8 placed (clk_core), +9.9 (clk_mc)
     - -52.7 placed
     - not recorded
     - not removed after 24 extra iterations; 207,000 after 4 in a separate run
     - not reached
     - 12,972.2 placed
     - 4.5% placed
     - 737 s global placement
     - ``top_route.rst``
   * - T12
     - ``mie_top``
     - as T11; 80 um strip, 100 um column, 40% target density
     - global routing, stopped with overflow
     - 82,207 placed
     - 592.06 x 313.74
     - -209.7 placed (clk_core), +36.3 (clk_mc)
     - -27.2 placed
     - not recorded
     - not removed after 14 extra iterations; 29,105 after 8 in a separate run without reserves above M2
     - not reached
     - 13,101.7 placed
     - 4.5% placed
     - 731 s global placement
     - ``top_route.rst``
   * - T13
     - ``mie_top``
     - T12's placement and tree; no global-routing reserve above M2
     - global routing, failed with overflow
     - 82,207 placed
     - 592.06 x 313.74
     - -332.8 after setup repair at the placement estimate (2,477 endpoints)
     - not recorded
     - -40.5 after hold repair at the placement estimate
     - 682 edges (5,536 in all, 5,071 on M6) after 30 extra iterations
     - not reached
     - not recorded
     - not recorded
     - global routing 63 min
     - ``top_route.rst``
   * - T14
     - ``mie_top``
     - as T12, with the crossing register files at the strip's south edge
     - global routing, failed with overflow
     - 82,174 placed
     - 592.06 x 313.74
     - -208.6 placed (clk_core), +16.8 (clk_mc)
     - -0.88 placed
     - not recorded
     - 843 edges (6,099 in all, 5,578 on M6) after 30 extra iterations
     - not reached
     - 13,111.9 placed
     - 4.5% placed
     - 899 s global placement
     - ``top_route.rst``
   * - T15
     - ``mie_top``
     - 7062da2, T10's synthesis; S15's views; 100 um strip
     - detailed routing, not converged when the runs stopped
     - 81,825 placed
     - 592.06 x 333.72
     - -489.5 after repair at global routing (-251.1 placed)
     - -496 after repair at global routing (-63.5 placed)
     - -69.8 after repair at global routing
     - none after 8 extra iterations
     - 352 after 40 of 64 iterations
     - 13,036.4 placed
     - 4.6% placed
     - 959 s global placement
     - ``top_route.rst``
   * - T16
     - ``mie_top``
     - as T15, clock gates split at 60 um
     - global routing's placement repair, stopped
     - T15's placement, 410 gate copies added
     - 592.06 x 333.72
     - -491.0 after setup repair at the placement estimate
     - -47.2 at the placement estimate
     - not reached
     - not reached
     - not reached
     - not recorded
     - not recorded
     - T15's placement
     - ``top_route.rst``
   * - T17
     - ``mie_top``
     - 43b5ca4 (scan gates, merge ring), merged at 8b9d85f; S15's views; 100 um strip
     - global routing with repair
     - 82,227 placed
     - 592.06 x 333.72
     - -474.4 after repair at global routing (-148.7 placed); clk_mc -352.1
     - -467 after repair at global routing (-41.4 placed)
     - -51.3 after repair at global routing
     - none after 8 extra iterations
     - not reached
     - 13,072.0 placed
     - 5.4% placed
     - 1127 s global placement
     - ``top_route.rst``
   * - T18
     - ``mie_top``
     - 43b5ca4 as T17; top target density 30%
     - global routing, stopped after 100 minutes in the hold round of its repair
     - 83,592 placed
     - 592.06 x 333.72
     - -361.2 after the tree and setup repair at the placement estimate (-153.1 placed)
     - -20.3 at the placement estimate (-48.9 placed)
     - not reached
     - none after 8 extra iterations
     - not reached
     - 13,264.3 placed
     - not recorded
     - 989 s global placement
     - ``top_route.rst``
   * - T19
     - ``mie_top``
     - 527aae5 (merge read position copies); 30% density
     - global routing, crashed in the incremental routing after its repair
     - 83,292 placed
     - 592.06 x 333.72
     - -588.6 at global routing before repair (-162.1 placed)
     - -53.6 placed
     - -102.7 at global routing before repair
     - none after 18 extra iterations
     - not reached
     - 13,238.4 placed
     - 5.3% placed
     - 1028 s global placement
     - ``top_route.rst``
   * - T20
     - ``mie_top``
     - 39d6246 (read table and merge, slice output registers)
     - placement, stopped by the unconstrained-endpoint check
     - 88,355
     - 592.06 x 333.72
     - -93.0 (clk_core), -67.1 (clk_mc), placed
     - -8.0 (clk_core), -3.1 (clk_mc), placed
     - not reached
     - not reached
     - not reached
     - 14,228.5
     - 9.2%
     - 1910 s global placement
     - ``top_route.rst``
   * - T21
     - ``mie_top``
     - 5104001 (all three top timing changes)
     - placement, stopped by the unconstrained-endpoint check
     - 88,540
     - 592.06 x 333.72
     - +5.9 (clk_core), +95.8 (clk_mc), placed
     - 0
     - not reached
     - not reached
     - not reached
     - 14,247.2
     - 3.1%
     - 1716 s global placement
     - ``top_route.rst``
   * - T22
     - ``mie_top``
     - e7a4385 (T21 with the slice tag's live bits)
     - detailed routing, stopped after iteration 47
     - 88,643 placed
     - 592.06 x 333.72
     - -239.7 (clk_core), -70.9 (clk_mc) after repair at global routing (-1.6 and +51.5 placed)
     - -44.8 (clk_core), -0.2 (clk_mc) after repair at global routing (-0.002 placed)
     - -142.8 at global routing, no hold round after it
     - none after 21 extra iterations
     - 367 after iteration 47, all at the slices' south edge
     - 14,264.3
     - 3.9%
     - 1451 s global placement
     - ``top_route.rst``
   * - T23
     - ``mie_top``
     - b83a1d1 (T22 with the downstream port's output places)
     - placement
     - 89,015
     - 592.06 x 333.72
     - -18.7 (clk_core), +151.2 (clk_mc), placed
     - -0.03 (clk_core), placed
     - not reached
     - not reached
     - not reached
     - 14,298.4
     - 4.1%
     - 1729 s global placement
     - ``top_route.rst``
   * - T24
     - ``mie_top``
     - ff9a239 (T23 with the M5 straps ending short of the slices)
     - global routing, stopped for T25
     - 88,957
     - 592.06 x 333.72
     - -8.7 (clk_core), +137.2 (clk_mc), placed
     - -0.009 (clk_core), placed
     - not reached
     - not reached
     - not reached
     - 14,286.5
     - 4.4%
     - 1539 s global placement
     - ``top_route.rst``
   * - T25
     - ``mie_top``
     - T24's tree, global routing of da21329 to acffc8c
     - global routing, stopped by the trunk check
     - 88,957 placed
     - 592.06 x 333.72
     - -334.8 on the first global routes, before repair
     - not recorded
     - -77.6 on the first global routes
     - none after 7 extra iterations
     - not reached
     - 14,286.5 placed
     - 4.4% placed
     - 6 min 50 s first global route
     - ``top_route.rst``
   * - T26
     - ``mie_top``
     - cb75294 (T24 with clock gate copies)
     - global routing, stopped
     - 88,957 placed
     - 592.06 x 333.72
     - -296.9 after setup repair on the tree, placement estimate
     - not recorded
     - not recorded
     - not reached
     - not reached
     - 14,286.5 placed
     - 4.4% placed
     - not recorded
     - ``top_route.rst``
   * - T27
     - ``mie_top``
     - 49c10e5 (the port register's and node queues' loads)
     - tree
     - 89,013
     - 592.06 x 333.72
     - -45.6 (clk_core), +167.1 (clk_mc), placed
     - -1.27 (clk_core), placed
     - not reached
     - not reached
     - not reached
     - 14,306.3
     - 7.2%
     - 1907 s global placement
     - ``top_route.rst``
   * - T28
     - ``mie_top``
     - 5c5b6e6 (T27 with the late selects)
     - tree
     - 88,658
     - 592.06 x 333.72
     - +1.1 (clk_core), +198.5 (clk_mc), placed
     - 0, placed
     - not reached
     - not reached
     - not reached
     - 14,297.6
     - 6.4%
     - 1089 s global placement
     - ``top_route.rst``
   * - T29
     - ``mie_top``
     - 5f7dfd3 (T28's placement, the trunk 20 um from the slices)
     - global routing, stopped by the trunk check
     - 88,658 placed
     - 592.06 x 333.72
     - -289.0 on the first global routes, before repair
     - not recorded
     - -69.5 on the first global routes
     - none after 9 extra iterations
     - not reached
     - 14,297.6 placed
     - 6.4% placed
     - not recorded
     - ``top_route.rst``
   * - T30
     - ``mie_top``
     - 5f7dfd3 (T29's tree), global routing of 3426966 (the trunk routed by itself)
     - detailed routing, GDS, sign-off run
     - 101,873 routed
     - 592.06 x 333.72
     - -164.6 after repair at global routing; -164.2 routed
     - -40.0 at global routing; -46.0 routed
     - -69.5 at global routing; -65.9 routed
     - none after 8 extra iterations
     - 0 after 8 iterations (3,777 s on 8 threads)
     - not recorded
     - 9.5% routed (rule report)
     - 539 s and 208 s global routing
     - ``top_route.rst``
   * - T31
     - ``mie_top``
     - T29's placement, the taps balanced on M6 (a8d10c3)
     - global routing, stopped by the trunk check
     - 88,658 placed
     - 592.06 x 333.72
     - -214.8 before repair, -117.6 after the repair's last pass
     - not recorded
     - not recorded
     - not recorded
     - not reached
     - not recorded
     - not recorded
     - not recorded
     - ``top_route.rst``
   * - T32
     - ``mie_top``
     - 5c5b6e6 (T31's tree), the grid of ad8f633 (VIA78 pairs at 80 nm, M7 straps at 1.024 um)
     - detailed routing; ECO round stopped in its detailed routing (9 to 18 violations)
     - 88,658 placed
     - 592.06 x 333.72
     - -104.6 after repair at global routing
     - -28.9 at global routing
     - -79.7 at global routing
     - none
     - 0 after 8 iterations (4,932 s on 8 threads)
     - not recorded
     - not recorded
     - 741 s and 414 s global routing
     - ``top_route.rst``
   * - T33e
     - ``mie_top``
     - 5c5b6e6 (T32's routed database), the ECO round of 9718b37 and the trim, S19's slice views
     - ECO round, threshold trim, final database and GDS (206 s and 54 s)
     - 103,495 (trim report)
     - 592.06 x 333.72
     - -239.3 after the ECO round (its extraction); worst after the trim not known
     - -15.1 after the ECO round, -1.49 after the trim
     - -27.4 after the ECO round
     - none
     - 2 after 24 iterations (7,336 s on 8 threads)
     - not recorded
     - 11.22% (trim report)
     - 8,437 s ECO round, 1,075 s trim
     - ``top_route.rst``
   * - T34
     - ``mie_top``
     - 5c5b6e6, built by make at 2f463c2 (grid with straps ending 1.8 um below the slices), S19's
       slice views
     - two ECO rounds, threshold trim, final database and GDS
     - 103,717 (trim report)
     - 592.06 x 333.72
     - -131.4 after the second ECO round (its extraction), -88.6 after the trim and at sign-off
     - -7.39 after the second ECO round, -0.90 after the trim
     - -14.6 after the trim; -21.0 at sign-off
     - none
     - 0 after routing (4,472 s); 7 after the second ECO round's 24 iterations
     - not recorded
     - 12.77% (trim report)
     - 1,114 s; ECO rounds 9,201 s and 8,957 s, trim 697 s
     - ``top_route.rst``, ``signoff.rst``
   * - S20
     - ``mie_slice``
     - 16585a9, built by ``make signoff`` in an empty build folder
     - two ECO rounds, threshold trim, final database, GDS and views; whole sign-off run
     - 73,455 (trim report)
     - 117.07 x 231.12
     - -4.0 after the trim (its extraction); +7.1 at sign-off
     - -0.004 after the trim
     - +1.05 in the flow; -9.6 at sign-off (10 input endpoints)
     - none
     - 0 after routing and after both ECO rounds
     - 12,131.2
     - 9.04% (trim report)
     - 1,056 s; ECO rounds 2,396 s and 2,270 s
     - ``signoff.rst``
   * - T35
     - ``mie_top``
     - 16585a9, built by ``make signoff`` in an empty build folder, S20's slice views
     - detailed routing; the first ECO round was cut off and the build was lost with the machine
     - 88,658 at placement
     - 592.06 x 333.72
     - -119.6 after repair at global routing
     - -24.0 at global routing
     - -90.3 at SS and -60.8 at FF after repair at global routing
     - none
     - 0 after routing (3,998 s on 8 threads)
     - 14,294.5 at placement
     - 7.6% at placement
     - 1,079 s
     - ``signoff.rst``
   * - S22
     - ``mie_slice``
     - 9ba978c (the four slice defects mended, shift SDCs holding only the scan flops' SE), built in an
       empty build folder
     - GDS, views and a whole sign-off run: SIGNOFF FAIL only on its stale pending row for slack
     - 67,757 by the size check
     - 117.07 x 231.12
     - +19.0 by the sign-off command
     - 0.0
     - +0.08 by the sign-off command (FF)
     - none
     - 0 after routing and after both ECO rounds; sign-off DRC passes
     - 12,093.5 by the sign-off command
     - 9.08% after the trim
     - 1,916 s; ECO rounds 5,430 s and 5,747 s
     - ``signoff.rst``
   * - S23
     - ``mie_slice``
     - 24f5577 (the first hang fix, d042825), empty build folder
     - global routing; stopped in detailed routing when a new test hung its RTL
     - 68,454 at placement
     - 117.07 x 231.12
     - -118.2 after repair at global routing (an input port path)
     - -2.02 at global routing
     - -4.5 at FF after repair at global routing
     - none
     - not reached
     - 11,331.3 at placement
     - 9.8% at placement
     - 1,208 s
     - ``signoff.rst``
   * - T36
     - ``mie_top``
     - 7f4ae2c, S22's slice views
     - global routing; stopped by the trunk check (``clktrunk_0`` 37.0 um on M4)
     - 88,556 at placement
     - 592.06 x 333.72
     - -190.6 after repair at global routing
     - -9.0 at global routing
     - -135.0 before repair at global routing
     - none
     - not reached
     - 14,290.8 at placement
     - 6.6% at placement
     - 1,974 s
     - ``top_route.rst``
   * - S24
     - ``mie_slice``
     - 6cc9f57 (all three fixes of "Runs S23 and S24"), empty build folder
     - final, views and a whole sign-off run
     - 72,395 after the trim
     - 117.07 x 231.12
     - +7.7 (sign-off +7.67)
     - 0.0
     - +0.006 (sign-off +0.41)
     - none
     - 0
     - 12,060.8 (sign-off)
     - 9.08%
     - 1,175 s
     - ``signoff.rst``
   * - T37
     - ``mie_top``
     - c0346a1 top, S22's slice views
     - global routing (stops there)
     - not recorded
     - as T36
     - -81.5
     - -0.34
     - -102.1 (SS -128.6)
     - none
     - not reached
     - not recorded
     - not recorded
     - T36's placement
     - ``top_route.rst``
   * - T38
     - ``mie_top``
     - eb19577 top to global routing, f5c4aeb routing, S24's slice views
     - detailed routing; the first ECO round stopped on DRT-1231
     - not recorded
     - as T36
     - -165.2 routed (-89.2 after repair at global routing)
     - -9.8 routed
     - -60.0 routed (SS -62.5; -85.3 and SS -118.6 at global routing)
     - none
     - 0
     - not recorded
     - not recorded
     - T36's placement
     - ``top_route.rst``
   * - S25
     - ``mie_slice``
     - S24's databases to its second ECO round, then the fix stage (bda2534, and b14d4fb's leaf split), trim, final and views
     - final, views and a whole sign-off run
     - 72,421 after the trim
     - 117.07 x 231.12
     - +7.9 first fix (sign-off +7.74), +8.0 second fix
     - 0.0
     - -0.003 first fix (sign-off +0.47), -0.18 second fix (sign-off -0.22)
     - none
     - 0
     - 12,062 (sign-off, first fix)
     - 9.07%
     - S24's
     - ``signoff.rst``
   * - S26
     - ``mie_slice``
     - e68f551 to 7eb8865 (current RTL), empty build folder, ``make`` one stage at a time
     - second ECO round (fix stage running when recorded)
     - 68,083 at placement
     - 117.07 x 231.12
     - -34.9 after the second ECO round (own extraction)
     - -0.154
     - -1.18 after the second ECO round
     - none
     - 0
     - 11,281.3 at placement
     - not recorded
     - 1,084 s
     - ``signoff.rst``
   * - T39
     - ``mie_top``
     - e68f551 to aed7513, S26's early slice views (``BLOCK_BUILD``), empty build folder
     - detailed routing (first ECO round running when recorded)
     - 88,691 at placement
     - as T36
     - -16.0 after repair at global routing
     - -0.017 at global routing
     - -128.2 at global routing (SS -120.7)
     - none
     - 0
     - 14,297.0 at placement
     - not recorded
     - 1,379 s
     - ``top_route.rst``
