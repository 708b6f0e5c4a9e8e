Runs
====

Every run that decided something has a record beside this table. Timing is at
the slow corner with 5% derate and 30 ps of uncertainty. Before the clock tree
it uses placement parasitics and ideal clocks, and ``signoff-1`` and
``route-2`` give the sign-off command's figures on extracted parasitics, over
every mode and corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - ``place-1``
     - b1d9aa8
     - placement, scan stitching, global route estimate
     - -324.2
     - -41,649.5
     - not run
     - 0
     - not run
     - 85,975
     - 239.44 x 184.41
   * - ``place-2``
     - e855660
     - placement, scan stitching, global route estimate
     - -63.4
     - -477.1
     - not run
     - not run
     - not run
     - 76,618
     - 244.19 x 187.92
   * - ``place-3``
     - RTL of 8bcf93d
     - placement, scan stitching with repair, global route estimate
     - -29.2
     - -100.0
     - not run
     - 0
     - not run
     - 75,372
     - 243.00 x 187.11
   * - ``cts-1``
     - RTL of 8bcf93d
     - clock trees with the early macro branch, setup and hold repair
     - -189.9 (``bist``)
     - -70,129.4 (``bist``)
     - -521.1 (``shift``)
     - not run
     - not run
     - 
     - 243.00 x 187.11
   * - ``cts-2``
     - e288fa4, RTL of 2010a05
     - clock trees with the ring tap, shift hold repair
     - 4.2
     - 0
     - 4.4 (``shift`` FF)
     - not run
     - not run
     - 82,267
     - 243.97 x 187.65
   * - ``route-1``
     - 8e41c3c, RTL of 2010a05
     - global and detailed routing, ECO, stream
     - -34.1 at global route
     - -6,746.4 at global route
     - 8.1 at global route (FF)
     - 0
     - 2 router markers
     - 83,851
     - 243.97 x 187.65
   * - ``signoff-1``
     - 8e41c3c, RTL of 2010a05
     - every check of the sign-off command
     - -1.1
     - -2.4
     - -5.0 (``shift`` SS)
     - 0
     - 2 router markers, DRC and LVS pass
     - 83,851
     - 243.97 x 187.65
   * - ``route-2``
     - RTL of 5e63e85, flow of b9f9045
     - placement to GDS in the working tree, then every check of the sign-off
       command
     - +14.7
     - 0
     - +0.7 (FF)
     - 0
     - 0 router markers, DRC and LVS pass
     - 89,044
     - 243.97 x 187.65
   * - ``signoff-2``
     - 3672d25, ECO stage on 577d57c
     - ``make signoff`` on a clean checkout, every check of the sign-off
       command: SIGNOFF PASS
     - +7.3
     - 0
     - +0.7 (``shift`` SS)
     - 0
     - no violation, DRC and LVS pass
     - 90,209
     - 243.97 x 187.65
   * - ``signoff-3``
     - e0169f6, release 1.0
     - one uninterrupted ``make signoff`` on a clean checkout, every check of
       the sign-off command: SIGNOFF PASS
     - +5.1
     - 0
     - +0.8 (``shift`` SS)
     - 0
     - no violation, DRC and LVS pass
     - 90,210
     - 243.97 x 187.65
   * - ``route-3``
     - RTL of 58736c6, flow of 8254c6a
     - second release's trial, synthesis to the routed database in the working
       tree, sign-off parasitics, slack and power
     - +4.6 on the routed database
     - -
     - -3.4 (``shift`` FF) on the routed database
     - 0
     - no router marker
     - 81,148 at global route
     - 243.97 x 187.65
   * - ``signoff-4``
     - b054dd8
     - first release run of the second release, ``make signoff`` on a clean
       checkout to the GDS and the own checks, then the sign-off command's
       record and release runs: SIGNOFF FAIL on the setup goal
     - +4.1
     - 0
     - +5.2 (``shift`` TT)
     - 0
     - no violation, DRC and LVS pass
     - 81,183
     - 243.97 x 187.65
   * - ``signoff-5``
     - a693594, release 1.1
     - one uninterrupted ``make signoff`` on a clean checkout, every check of
       the sign-off command and the release bars: SIGNOFF PASS
     - +5.2
     - 0
     - +2.4 (``func`` FF)
     - 0
     - no violation, DRC and LVS pass
     - 81,179
     - 243.97 x 187.65
   * - ``signoff-6``
     - 7bfc8ab, release 1.1.1
     - ``make signoff`` on a clean checkout after make built release 1.1's
       layout in it, the flag ECO, every check of the sign-off command and
       the release bars: SIGNOFF PASS
     - +6.0
     - 0
     - +7.3 (``shift`` FF)
     - 0
     - no violation, DRC and LVS pass
     - 81,181
     - 243.97 x 187.65

Seven studies stand beside the runs. ``grid-1`` splits the static drop of
``signoff-1`` by layer and proposes the grid of commit 1fe22d2, ``clock-1``
traces the clock insertion and the macro lead lost in ``route-1``, and
``eco-1`` develops the ECO stage on a copy of ``route-1``'s routed database.
``tree-2`` compares clock trees, macro branches, chain orders and hold margins
on the first release's databases, ``power-1`` counts the clock gates'
openings on the workload before and after the filter gating, ``ci-1``
follows the time of CI, and ``cases-1`` makes the test cases meet every
quotient compare of the coherence weight at equality.
