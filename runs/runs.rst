Runs
====

Every run that decided something, in order. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) in mode ``func``, with 5% OCV on cells and nets,
10% on the SRAM macros, the specification's uncertainties and ideal clocks
before the clock tree. The SRAM views are typical only, so every slack through
a macro is an estimate. Area is the standard-cell and macro area reported by
OpenROAD. Cells count placed standard cells without taps and end caps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - record
   * - t1
     - 6129155
     - placement, no timing repair
     - -297.4
     - -323,814
     - not run
     - not run
     - not run
     - 51,790
     - 48.6%
     - ``trial-placement.rst``
   * - t1r
     - 6129155
     - placement of t1 with setup repair
     - -22.9
     - -693
     - not run
     - not run
     - not run
     - not counted
     - 49% (19,440 um2)
     - ``trial-placement.rst``
   * - t2
     - 5b62fd9
     - placement with setup repair
     - +0.4
     - 0
     - not run
     - not run
     - not run
     - 51,697
     - 48.7%
     - ``trial-placement.rst``
   * - be1
     - 7cb2472
     - clock tree
     - -182.9
     - -52,327
     - -34.9 (FF)
     - not run
     - not run
     - 57,451
     - 50.1%
     - ``clock-tree-and-global-route.rst``
   * - be1
     - 7cb2472
     - global route
     - -137.7
     - -85,652
     - -7.8 (FF)
     - 0
     - not run
     - 58,949
     - 50.4%
     - ``clock-tree-and-global-route.rst``
   * - be1
     - 7cb2472
     - detailed route, two passes, stopped in the third
     - not timed
     - not timed
     - not timed
     - 0
     - 3,320 after the second pass
     - 58,949
     - 50.4%
     - ``clock-tree-and-global-route.rst``, ``timing-after-the-tree.rst``
   * - a0
     - db10833 (RTL 8d24b75)
     - placement
     - -30.6
     - -110.4
     - not run
     - not run
     - not run
     - 54,021
     - 48.6%
     - ``first-full-pass.rst``
   * - a0
     - db10833
     - clock tree
     - -20.1
     - -67.2
     - -15.3 (FF)
     - not run
     - not run
     - 58,005
     - 49.9%
     - ``first-full-pass.rst``
   * - a0
     - db10833
     - global route
     - -59.6
     - -257.3
     - -2.1 (FF)
     - 0
     - not run
     - 58,422
     - 50.0%
     - ``first-full-pass.rst``
   * - a0
     - 6bd800b
     - detailed route, five passes
     - -55.9
     - -328.6
     - -14.2 (FF)
     - 0
     - 35
     - 58,422
     - 50.0%
     - ``first-full-pass.rst``
   * - r1
     - a32abcc (RTL 8d24b75)
     - placement
     - -31.2
     - -112.9
     - not run
     - not run
     - not run
     - 54,194
     - 48.8%
     - ``whole-run-from-a-clean-checkout.rst``
   * - r1
     - a32abcc
     - clock tree
     - +0.1
     - 0
     - -14.6 (FF)
     - not run
     - not run
     - 58,216
     - 50.1%
     - ``whole-run-from-a-clean-checkout.rst``
   * - r1
     - a32abcc
     - global route
     - -54.7
     - -287.0
     - -1.9 (FF)
     - 0
     - not run
     - 58,669
     - 50.2%
     - ``whole-run-from-a-clean-checkout.rst``
   * - r1
     - a32abcc
     - detailed route, five passes, and sign-off
     - -61.8
     - -504.9
     - -20.5 (FF)
     - 0
     - 15
     - 58,669
     - 50.2%
     - ``whole-run-from-a-clean-checkout.rst``
   * - r2
     - 55d61c4
     - placement
     - +2.4
     - 0
     - not run
     - not run
     - not run
     - 54,266
     - 48.8%
     - ``fixes-at-global-route.rst``
   * - r2
     - 55d61c4
     - clock tree
     - +1.3
     - 0
     - -21.7 (FF)
     - not run
     - not run
     - 58,736
     - 50.3%
     - ``fixes-at-global-route.rst``
   * - r2
     - 55d61c4
     - global route
     - -5.6
     - -35.4
     - +1.4 (FF)
     - 0
     - not run
     - 59,497
     - 50.5%
     - ``fixes-at-global-route.rst``
   * - r3
     - c3a587f
     - global route (r2's databases up to the clock tree)
     - -5.8
     - -40.3
     - +1.4 (FF)
     - 0
     - not run
     - 59,502
     - 50.5%
     - ``routed-run-and-b0-by-held-route.rst``
   * - r3
     - c3a587f
     - detailed route, five passes
     - -22.9
     - -94.4
     - +3.5 (FF)
     - 0
     - 12
     - 59,502
     - 50.5%
     - ``routed-run-and-b0-by-held-route.rst``
   * - r3
     - 615a2c3
     - sign-off of the final database; B0's held route stopped (DRT-0300)
     - -22.9
     - -122
     - +3.5 (FF)
     - 0
     - 6 routing items, 1 short, 1 DRC marker
     - 59,502
     - 50.5%
     - ``routed-run-and-b0-by-held-route.rst``
   * - r4
     - 06725de
     - clean checkout through global route, byte for byte r2's and r3's
       databases; detailed route stopped in its second pass
     - -5.8
     - -40.3
     - +1.4 (FF)
     - 0
     - 23,568 after the first pass
     - 59,502
     - 50.5%
     - ``repair-on-the-routed-database.rst``
   * - r5
     - 8385909
     - repair on r3's routed database and held route of the changed nets
     - -8.9
     - -29.4
     - +7.2 (FF)
     - 0
     - 35
     - 59,617
     - 50.5%
     - ``repair-on-the-routed-database.rst``
   * - r5
     - 8385909
     - sign-off of the final A0 database
     - -8.9
     - -58.9
     - +7.2 (FF)
     - 0
     - 172 routing items, 14 shorts, 62 DRC markers
     - 59,617
     - 50.5%
     - ``repair-on-the-routed-database.rst``
   * - r5 B0
     - 8385909
     - B0 ECO with held route, and B0's sign-off
     - -48.0
     - -104.3
     - +4.6 (FF)
     - 0
     - 16 after the held route; 377 routing items, 16 shorts, 162 DRC markers
     - 59,655
     - 50.5%
     - ``repair-on-the-routed-database.rst``
   * - r7
     - efa779a
     - whole make signoff from a clean checkout: detailed route
     - -22.9
     - -94.4
     - +3.5 (FF)
     - 0
     - 12
     - 59,502
     - 50.5%
     - ``whole-run-r7.rst``
   * - r7
     - efa779a
     - repair on the routed database, held route, sign-off of A0
     - -8.9
     - -58.9
     - +7.2 (FF)
     - 0
     - 35 after the held route; 172 routing items, 14 shorts, 62 DRC markers
     - 59,617
     - 50.5%
     - ``whole-run-r7.rst``
   * - r7 B0
     - efa779a
     - B0 ECO with setup repair and held route, and B0's sign-off
     - -21.1
     - -91.4
     - +7.2 (FF)
     - 0
     - 2 after the held route; 304 routing items, 14 shorts, 131 DRC markers
     - 59,657
     - 50.5%
     - ``whole-run-r7.rst``
   * - r8
     - 99fc4d6
     - global route, repairs to a 40 ps setup margin
     - +15.6
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - 58,468
     - 50.3%
     - ``whole-run-r8.rst``
   * - r8
     - 99fc4d6, sign-off at 04d5658
     - detailed route to no marker, the last routing step, and sign-off of A0
     - +7.6
     - 0
     - +3.3 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS clean; one pin 0.13 ps over the slew limit
     - 58,468
     - 50.3%
     - ``whole-run-r8.rst``
   * - r8 B0
     - 04d5658
     - B0 ECO to its global route (estimates), detailed route stopped for memory
     - +501.1 through the new cells (estimate)
     - not run
     - +12.2 through the new cells (estimate)
     - 0
     - not run
     - 58,510
     - not run
     - ``whole-run-r8.rst``
   * - r8w
     - 0cbd774 (reverted)
     - global route from r8's placed database, every net over 80 um buffered
     - -15.8
     - -29.8
     - -10.3 (FF)
     - 0
     - not run
     - 60,429
     - 51.1%
     - ``whole-run-r8.rst``
   * - r8p
     - not committed
     - global route from r8's placed database, BUFx4 input port buffers
     - -2.9
     - -2.9
     - +8.0 (FF)
     - 0
     - not run
     - 58,485
     - 50.4%
     - ``whole-run-r8.rst``
   * - r8b
     - placement change committed after d221fe6
     - global route from r8's placed database, BUFx4 for the refill input port buffers
     - +37.2
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - 58,458
     - 50.3%
     - ``whole-run-r8.rst``
   * - r9
     - 5ce7135, sign-off at 3aca720
     - detailed route to no marker, the last routing step, with BUFx4 refill port buffers, and sign-off of A0
     - +31.6
     - 0
     - +1.4 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC and LVS clean; 17 pins over the slew limit at SS on one net
     - 58,458
     - 50.3%
     - ``whole-run-r9.rst``
   * - r9 B0
     - 3aca720
     - B0 ECO to its global route (estimates); its detailed route had not finished when recorded
     - +502.0 through the new cells (estimate)
     - not run
     - +18.2 through the new cells (estimate)
     - 0
     - not run
     - 58,500
     - not run
     - ``whole-run-r9.rst``
   * - r10
     - a35d0ed, stages to the detailed route reused from run r9's build
     - route repair stage on run r9's routed database: 12 buffers, then the incremental route, ended with the machine
     - +44.9 (estimate)
     - 0
     - +4.7 (FF, estimate)
     - not run
     - 5,591 router markers after the second run's first pass
     - 58,470
     - not run
     - ``whole-run-r11.rst``
   * - r11
     - add9bb5
     - whole run from an empty build folder, global-route slew margin 35%, and sign-off of A0
     - +47.4
     - 0
     - +0.3 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean
     - 58,707
     - 50.4%
     - ``whole-run-r11.rst``
   * - r12
     - A0 flow at 62e16c4 from an empty build folder, sign-off at 9cde6dd
     - whole A0 run repeated, A0 signed off (SIGNOFF PASS); B0 ECO with its whole-block route, 43 cells added, 0 moved, router clean after nine passes, B0 signed off (SIGNOFF PASS, setup +46.1, hold +3.8 at FF)
     - +47.4
     - 0
     - +0.3 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean
     - 58,707
     - 50.4%
     - ``whole-run-r12.rst``
   * - r13
     - bbf0994 from an empty build folder, one ``make signoff``
     - whole run of A0 and B0 at one commit, for release 1.0: A0 signed off with run r12's figures; B0 ECO with a fixed hash seed, 43 cells added, 0 moved, router clean after seven passes, B0 signed off (setup +46.3, hold +4.9 at FF); release bars pass for both levels
     - +47.4
     - 0
     - +0.3 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean
     - 58,707
     - 50.4%
     - ``whole-run-r13.rst``
   * - r14
     - 2a54186 with the ECO's route of the changed nets (uncommitted), on run r13's A0 database
     - B0 ECO only, route of the 59 changed nets and the 183 scan-enable nets among A0's wires: 41 cells added, 0 moved; router stopped once with DRT-1231, then held 788 markers through 64 passes; no final database
     - not run
     - not run
     - not run
     - 0
     - 788 router markers
     - not counted
     - not counted
     - ``b0-route-of-changed-nets.rst``
   * - r15
     - c5d00c8 from an empty build folder, route repair of 98fb635
     - A0 after the RTL mends, to sign-off: route clean after seven passes; the route repair's route among held wires left 1,431 markers, its whole-block route 0 after 36 passes; sign-off fails hold at FF by 0.13 ps on one scan path; B0 not run
     - +35.0
     - 0
     - -0.1 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean
     - 60,214
     - 50.9%
     - ``whole-run-r15.rst``
   * - r16
     - 5172f5c in run r15's build folder, B0 sign-off again at 9d70e76
     - hold stage on run r15's repaired A0 (nine scan flops LVT to RVT, no wire changed), final, A0 sign-off PASS; B0 ECO (40 cells added, whole route clean after seven passes), B0 sign-off PASS after its stale bench copy was mended; release bars PASS at both levels
     - +35.0 (A0), +33.7 (B0)
     - 0
     - +3.2 (A0, FF), +2.1 (B0, FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean at both levels
     - 60,214 (A0), 60,254 (B0)
     - 50.9%
     - ``whole-run-r16.rst``
   * - r17
     - 083160f, clean clone
     - A0 of the four-phase handshake from the RTL: detailed route clean after eight passes; route repair buffered one net and routed the whole block again (clean after seven passes); hold stage swapped one flop; A0 sign-off FAIL on one register clock pin at 66.1 ps at TT (limit 60); B0 not built
     - +6.5 (A0 sign-off)
     - 0
     - +3.7 (FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean
     - 59,621
     - 50.8%
     - ``whole-run-r17.rst``
   * - r18
     - c058d4d, clean clone
     - A0 and B0 from the RTL with the route repair's clock-pin move; placement and clock tree identical to run r17; stopped by the machine in the seventh pass of its detailed route and not started again
     - +22.7 (global route)
     - 0
     - +6.4 (FF, global route)
     - 0
     - 
     - 59,620
     - 50.8%
     - ``whole-run-r18.rst``
   * - r19
     - run r17's build, route repair of 762a581; A0 sign-off at 2d90917, B0 ECO and sign-off at 42ba710
     - A0 carried on from run r17's detailed route: the route repair moved the one clock pin over 60 ps and buffered one net, whole-block route clean after eight passes; A0 SIGNOFF PASS; the B0 ECO stopped six times on an OpenROAD crash in its hold repair, then completed once its hold search read setup after listing the path ends (46 cells added, whole route clean after eight passes); B0 SIGNOFF PASS
     - +6.0 (A0), +8.6 (B0)
     - 0
     - +3.5 (A0, TT), +2.8 (B0, FF)
     - 0
     - 0 router markers; sign-off routing, DRC, LVS and electrical clean at both levels
     - 59,621 (A0), 59,667 (B0)
     - 50.8%
     - ``whole-run-r19.rst``
