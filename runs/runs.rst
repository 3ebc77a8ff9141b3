Clatskanie-TSB runs
===================

Each row is one run of one level, or one stage of it. Slack figures of a
synthesis run are the synthesis estimate of the layout (wires, clock tree and
port buffers), at the slow corner with ideal clocks. Layout figures are the
flow's own, at the slow corner for setup and the worse of the slow and fast
corners for hold, unless marked as sign-off. Hold is not timed before the clock
tree. Area counts standard cells and macros, and at the top its own cells
without the banks. Figures that rest on the SRAM's typical view are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
   * - 001
     - ``tsb_bank``
     - synthesis
     - +5 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 5,979
     - 31,589
   * - 001
     - ``tsb_top``
     - synthesis, bank as a black box
     - +0.2 (estimate)
     - 0
     - not timed
     - not routed
     - not routed
     - 6,049
     - 37,838
   * - 002
     - ``tsb_bank``
     - placement
     - +78.9
     - 0
     - not timed
     - not routed
     - not routed
     - 7,037
     - 34,514
   * - 002
     - ``tsb_bank``
     - scan chains
     - +74.0
     - 0
     - not timed
     - not routed
     - not routed
     - 7,037
     - 34,513
   * - 002
     - ``tsb_bank``
     - clock tree
     - +60.2
     - 0
     - +5.2
     - not routed
     - not routed
     - 7,368
     - 38,310
   * - 002
     - ``tsb_bank``
     - global route
     - +32.7
     - 0
     - +1.3
     - 5 edges over the adjusted capacity, none short
     - not routed
     - 7,368
     - 38,312
   * - 002
     - ``tsb_bank``
     - detailed route
     - +62.7
     - 0
     - +6.3
     - as at global route
     - 0
     - 7,368
     - 38,312
   * - 002
     - ``tsb_bank``
     - fill and GDS, sign-off slack
     - +72.7 (sign-off)
     - 0
     - +5.6 (sign-off)
     - as above
     - 0
     - 7,368
     - 38,312
   * - 004
     - ``tsb_top``
     - placement
     - +25.4
     - 0
     - not timed
     - not routed
     - not routed
     - 10,417
     - 63,742
   * - 004
     - ``tsb_top``
     - scan chains
     - -138.3
     - -304.4
     - not timed
     - not routed
     - not routed
     - 10,417
     - 63,741
   * - 004
     - ``tsb_top``
     - clock tree
     - -15.3
     - -64.1
     - +8.1
     - not routed
     - not routed
     - 9,505
     - 63,545
   * - 004
     - ``tsb_top``
     - global route, failed
     - not timed
     - not timed
     - not timed
     - 3,781 tracks, 3,753 edges short
     - not routed
     - 9,505
     - 63,545
   * - 004 E6
     - ``tsb_top``
     - detailed route, trial, failed
     - -192.8
     - -15,368.5
     - -26.6
     - 0 edges short
     - 41,153
     - 9,613
     - 66,177
   * - 005 A
     - ``tsb_bank``
     - fill and GDS, old outline, SRAMs on the ungated tree, sign-off slack
     - +78.6 (sign-off)
     - 0
     - +3.2 (sign-off)
     - not read
     - 0
     - 7,184 (clock tree)
     - 36,024
   * - 005 B
     - ``tsb_bank``
     - fill and GDS, 132.192 x 82.08 um, sign-off slack
     - +79.3 (sign-off)
     - 0
     - +2.2 (sign-off)
     - not read
     - 0
     - 7,168
     - 35,788
   * - 005
     - ``tsb_bank``
     - clock tree, built for 54 ps
     - +36.9
     - 0
     - +7.5
     - not routed
     - not routed
     - 7,195
     - 36,004
   * - 005
     - ``tsb_bank``
     - global route
     - +33.6
     - 0
     - +0.4
     - 6 edges over the adjusted capacity, none short
     - not routed
     - 7,184
     - 35,857
   * - 005
     - ``tsb_bank``
     - detailed route
     - +61.5
     - 0
     - +3.6
     - as at global route
     - 0
     - 7,184
     - 35,857
   * - 005
     - ``tsb_bank``
     - fill and GDS, sign-off slack
     - +70.7 (sign-off)
     - 0
     - +4.1 (sign-off)
     - as above
     - 0
     - 7,184
     - 35,857
   * - 005
     - ``tsb_top``
     - placement
     - -10.6
     - -13.1
     - not timed
     - not routed
     - not routed
     - 11,599
     - 74,814
   * - 005
     - ``tsb_top``
     - scan chains
     - -276.7
     - -971.4
     - not timed
     - not routed
     - not routed
     - 11,599
     - 74,813
   * - 005
     - ``tsb_top``
     - clock tree
     - -49.3
     - -682.4
     - +7.6
     - not routed
     - not routed
     - 10,476
     - 71,748
   * - 005
     - ``tsb_top``
     - global route
     - -349.5
     - -50,694.1
     - -38.4
     - 2 tracks, 2 edges short
     - not routed
     - 10,096
     - 71,751
   * - 006
     - ``tsb_bank``
     - fill and GDS, M5 straps 0.216 um wide
     - +56.9
     - 0
     - +5.3 (shift)
     - not read
     - 0
     - 7,176
     - 35,809
   * - 008
     - ``tsb_top``
     - placement, with the bank of run 006
     - -29.7
     - -142.1
     - not timed
     - not routed
     - not routed
     - 98,327 (banks included)
     - 75,513
   * - 009
     - ``tsb_top``
     - global route, bank pin ends open
     - -257.5
     - -48,863.8
     - -30.5
     - 2 tracks, 2 edges short
     - not routed
     - 96,902 (banks included)
     - 71,055
   * - 009
     - ``tsb_top``
     - detailed route
     - -125.5
     - -4,917.7
     - -10.0
     - not read
     - 0
     - 96,902 (banks included)
     - 71,055
   * - 010
     - ``tsb_top``
     - global route, register stages and timing repair on global routes
     - -94.0
     - -2,388.1
     - +11.5
     - 105 tracks, 105 edges short
     - not routed
     - 98,649 (banks included)
     - 76,425
   * - 010
     - ``tsb_top``
     - detailed route
     - -71.8
     - -1,383.6
     - +10.4
     - not read
     - 0
     - 98,649 (banks included)
     - 76,425
   * - 010
     - ``tsb_top``
     - routed repair (eco); final stopped on clock slew
     - +0.5
     - 0
     - +7.0
     - not read
     - 0
     - 99,648 (banks included)
     - 86,869
   * - 011
     - ``tsb_bank``
     - fill and GDS, frozen RTL; SIGNOFF PASS
     - +56.9
     - 0
     - +8.7
     - not read
     - 0
     - 7,215
     - 36,519
   * - 011
     - ``tsb_top``
     - global route
     - -82.9
     - -1,745.8
     - +7.9
     - 1 track, 1 edge short
     - not routed
     - not read
     - 74,791
   * - 011
     - ``tsb_top``
     - fill and GDS, repair aimed at 0 ps
     - +0.6
     - 0
     - +9.5
     - not read
     - 0
     - 99,189 (banks included)
     - 84,340
   * - 013
     - ``tsb_top``
     - global route, reset bypass gates, tree cells 60 um apart
     - -32.0
     - -78.8
     - +10.7
     - 2 tracks, 2 edges short
     - not routed
     - not read
     - 74,357
   * - 013
     - ``tsb_top``
     - detailed route
     - -0.7
     - -0.7
     - +11.0
     - not read
     - 0
     - not read
     - 74,357
   * - 013
     - ``tsb_top``
     - fill and GDS, repair aimed at 15 ps
     - +25.4
     - 0
     - +11.1
     - not read
     - 0
     - 99,149 (banks included)
     - 84,742
   * - 014
     - ``tsb_top``
     - global route, clock ports driven by BUFx2, a buffer at the spine edge for each
     - -50.9
     - -503.2
     - +6.2
     - 2 tracks, 2 edges short
     - not routed
     - 98,352 (banks included)
     - 73,792
   * - 014
     - ``tsb_top``
     - detailed route
     - -36.3
     - -369.1
     - +2.6
     - not read
     - 0
     - 98,352 (banks included)
     - 73,792
   * - 014
     - ``tsb_top``
     - fill and GDS, repair aimed at 15 ps, then rounds for any gain
     - +12.0
     - 0
     - +5.3
     - not read
     - 0
     - 99,005 (banks included)
     - 85,211
   * - 015
     - ``tsb_top``
     - whole sign-off of run 014's layout: SIGNOFF FAIL, 28 checks passed, rule deck failed (2,034 markers in supply vias)
     - +15.6 (sign-off)
     - 0
     - +3.9 (sign-off, FF)
     - 0
     - 2,034 markers on 314 windows
     - 99,005 (banks included)
     - 85,211
   * - 016
     - ``tsb_bank``
     - fill and GDS, scratch: partition 136.512 x 86.400 um
     - +73.6
     - 0
     - +9.6
     - not read
     - 0
     - 7,207 (61.1% of the partition)
     - 36,739
   * - 016
     - ``tsb_top``
     - fill and GDS, scratch: die 576.288 x 288.090 um
     - -35.4
     - -447.6
     - +9.3
     - not read
     - 0
     - not read
     - 75,811
   * - 017
     - ``tsb_top``
     - detailed route, scratch: bank 132.192 x 88.560 um, spine 333 rows; stopped in the repair
     - -72.0
     - -1,643.1
     - +9.4
     - 155 edges before incremental routing
     - 0
     - not read
     - 71,350
   * - 018
     - ``tsb_bank``
     - fill and GDS, scratch: one row of cuts in the macro supply vias
     - +56.9
     - 0
     - +8.7
     - not read
     - 0
     - not read
     - 36,519
   * - 018
     - ``tsb_top``
     - fill and GDS, scratch: no wide via rule in the M6 to M9 stacks
     - +4.1
     - 0
     - +9.6
     - not read
     - 0
     - not read
     - 83,730
   * - 019
     - ``tsb_bank``
     - fill and GDS: macro supply vias cut to one row of cuts (46 nm M4 pads)
     - +56.9
     - 0
     - +8.7
     - not read
     - 0
     - 7,215 (66.2% of the partition)
     - 36,519
   * - 019
     - ``tsb_top``
     - fill and GDS: no wide via rule in the M6 to M9 stacks
     - +4.1
     - 0
     - +9.6
     - not read
     - 0
     - 98,975 (banks included)
     - 83,730
   * - 020
     - ``tsb_bank``
     - whole sign-off of run 019's layout: SIGNOFF PASS
     - +66.3 (sign-off)
     - 0
     - +9.4 (sign-off, FF)
     - 0
     - 0
     - 7,215 (66.2% of the partition)
     - 36,519
   * - 020
     - ``tsb_top``
     - whole sign-off of run 019's layout: SIGNOFF PASS
     - +8.5 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0 on 314 windows
     - 98,975 (banks included)
     - 83,730
   * - 021
     - ``tsb_top`` with eight ``tsb_bank``, flat
     - flat timing of run 019's layout, port paths judged
     - +3.6 (flat, SS)
     - 0
     - +8.7 (flat, FF)
     - not read
     - not read
     - 98,975 (banks included)
     - 376,034 timed
   * - 022
     - ``tsb_bank``
     - finished layout at 136.080 x 85.860 um
     - +75.2
     - 0
     - +6.6
     - 0 (global route)
     - 0
     - 7,225 (61.8% of the partition with the taps)
     - 36,561
   * - 022
     - ``tsb_top``
     - routed repair at a 574.560 x 287.010 um die, stopped
     - -80.3 routed, -28.3 repaired
     - -1,794.3 routed
     - +8.2
     - 1 after incremental routing
     - 0
     - not read
     - 72,201
   * - 023
     - ``tsb_top``
     - final at 574.560 x 287.010 um: descriptor register, stall from
       registers, registered query blocking (commit 586afa8)
     - +23.9 (-52.9 at global route, -0.7 routed)
     - 0
     - +8.0
     - 373 left to reroute
     - 0
     - 106,172 (banks included)
     - 87,495
   * - 023
     - ``tsb_top``
     - final at 574.560 x 287.010 um with the query wait bound (commit
       fd504b6), no routed repair needed
     - +18.6 (+2.8 at global route)
     - 0
     - +8.6
     - 255 left to reroute
     - 0
     - 105,399 (banks included)
     - 75,484
   * - 024
     - ``tsb_top``
     - final at 574.560 x 287.010 um with two-part rows yielding to the
       drain (commit 17cfbb7), no routed repair needed
     - +18.2 (-7.0 at global route)
     - 0 (-18.4 at global route)
     - +11.2
     - 309 left to reroute
     - 0
     - 105,274 (banks included)
     - 76,014
   * - 025
     - ``tsb_bank``
     - whole sign-off of run 022's bank: every check passed but the record
     - +83.1 (sign-off)
     - 0
     - +3.6 (sign-off, FF)
     - 0
     - 0 on 36 windows
     - 7,225 (61.8% of the partition with the taps)
     - 36,561
   * - 025
     - ``tsb_bank``
     - finished layout with the first M6 strap at 2.565 um, IR check alone
     - +60.0
     - 0
     - +1.1 (shift)
     - 0 (global route)
     - 0
     - not read
     - not read
   * - 026
     - ``tsb_bank``
     - finished layout, first M6 strap at 2.565 um
     - +60.0
     - 0
     - +1.1 (shift)
     - 0 (global route)
     - 0
     - 7,239 (62.0% of the partition with the taps)
     - 36,692
   * - 026
     - ``tsb_top``
     - finished layout at 574.560 x 287.010 um, commit 2915b79
     - +15.8 (+5.4 routed, -3.5 at global route)
     - 0
     - +8.0
     - 1 after incremental routing
     - 0
     - not read
     - 88,192
   * - 027
     - ``tsb_bank``
     - clean rebuild at aeb9cca (layout of e34e0ba), whole sign-off PASS
     - +59.8 (sign-off +69.9)
     - 0
     - +1.1 (shift; sign-off +0.6 at FF)
     - 0 (global route)
     - 0 (sign-off, 36 of 126 windows)
     - 7,200 (61.6% routed, 62.0% with the taps)
     - 36,693
   * - 027
     - ``tsb_top``
     - clean rebuild at aeb9cca, whole sign-off FAIL on one V0.M1.AUX.3 marker
     - +16.4 (sign-off +14.4; -17.3 routed, -11.4 at global route)
     - 0
     - +9.7 (sign-off +9.5 at FF)
     - 22 tracks on 22 gcell edges at global route, 0 edges short
     - 1 (sign-off, 337 of 1,682 windows)
     - 13,350 of the top's own cells
     - 90,734
   * - 028
     - ``tsb_top``
     - layout of a782bf0 with the access stage, whole sign-off PASS
     - +16.4 (sign-off +14.4)
     - 0
     - +9.7 (sign-off +9.5)
     - as run 027
     - 0 (sign-off, 337 of 1,682 windows)
     - as run 027
     - 90,734
   * - 029
     - ``tsb_bank``
     - release 1.0 at cce3e7d (layout of a782bf0), whole sign-off with ``--record`` and then ``--release``, PASS
     - +59.8 (sign-off +69.9)
     - 0
     - +1.1 (shift; sign-off +0.6 at FF)
     - as run 027
     - 0 (sign-off, 36 of 126 windows)
     - 7,200 (61.6% routed, 62.0% with the taps)
     - 36,693
   * - 029
     - ``tsb_top``
     - release 1.0 at cce3e7d, whole sign-off with ``--release``, PASS
     - +16.4 (sign-off +14.4)
     - 0
     - +9.7 (sign-off +9.5 at FF)
     - as run 027
     - 0 (sign-off, 337 of 1,682 windows)
     - 13,350 of the top's own cells
     - 90,734
   * - 030
     - ``tsb_top`` ECO
     - release 1.1 functional ECO of release 1.0's routed top; sign-off without the function group: 23 checks passed, levels, goals and record failed for reasons of the run
     - +5.5 (sign-off +12.8)
     - 0
     - +9.9 (sign-off +9.5 at FF in shift)
     - not measured
     - 0 (sign-off, 337 of 1,682 windows)
     - not measured
     - 91,455
   * - 031
     - ``tsb_top``
     - release 1.1 RTL at c37b5a4, routed; routed repair stopped, not converging
     - -30.2 (route)
     - -84.7 (route)
     - +9.3 (route)
     - 10.5% of the die above 100% at global route
     - 0 (router)
     - not measured
     - 75,537 (route)
   * - 032
     - ``tsb_top``
     - release 1.1 at dba908a, final with the flush range registered
     - +19.9
     - 0
     - +6.8 (func), +1.4 (shift)
     - 8.9% of the die above 100% at global route
     - 0 (router)
     - 12,336 of the top's own cells (sign-off)
     - 86,266
   * - 033
     - ``tsb_bank``
     - release 1.1 at dba908a, whole sign-off with ``--record``, PASS
     - sign-off +69.9
     - 0
     - sign-off +0.6 at FF
     - as run 027
     - 0 (sign-off, 36 of 126 windows)
     - 7,200 (61.6% routed, 62.0% with the taps)
     - 36,693
   * - 033
     - ``tsb_top``
     - release 1.1 at dba908a (layout of run 032), whole sign-off with ``--record``, PASS
     - sign-off +20.1
     - 0
     - sign-off +0.9 at FF
     - as run 032
     - 0 (sign-off, 337 of 1,682 windows)
     - 12,336 of the top's own cells
     - 86,266
   * - 034
     - ``tsb_top``
     - release 1.2 RTL (mend of the flush of a new tile's first row) at e64eb0a, final
     - +15.6
     - 0
     - +9.3 (func), +9.3 (shift)
     - 9% of the die above 100% at global route
     - 0 (router)
     - not measured
     - 95,967
   * - 035
     - ``tsb_bank``
     - release 1.2 at e64eb0a, whole sign-off with ``--record``, PASS
     - sign-off +69.9
     - 0
     - sign-off +0.6 at FF
     - as run 027
     - 0 (sign-off, 36 of 126 windows)
     - 7,200 (61.6% routed, 62.0% with the taps)
     - 36,693
   * - 035
     - ``tsb_top``
     - release 1.2 at e64eb0a (layout of run 034), whole sign-off, FAIL on two V0.M1.AUX.3 markers; stopped after the rule check
     - not reached
     - not reached
     - not reached
     - as run 034
     - 2 (sign-off, 337 of 1,682 windows)
     - not reached
     - 95,967
   * - 036
     - ``tsb_top``
     - release 1.2 at 0c5d89c (run 034 with two pins routed again in the access stage), sign-off with ``--record`` and every project check, PASS
     - sign-off +13.4 (flow +15.6)
     - 0
     - sign-off +9.35 at FF (flow +9.3)
     - as run 034
     - 0 (sign-off, 337 of 1,682 windows)
     - 14,300 of the top's own cells
     - 95,967
