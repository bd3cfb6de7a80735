Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (SS, 0.63 V, 100 C) with the locked uncertainty and 5% derates. Until
the clock tree exists, clocks are ideal and parasitics are estimated from
placement. Hold, overflow and DRC columns stay empty until routing.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 9 9 9 9 9 15

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`sizing`
     - rvu_lane
     - synthesis
     -
     -
     -
     -
     -
     - 1,412 cells with scan twins
   * - :doc:`placement`
     - rvu_lane
     - placement
     - +78.3
     - 0
     -
     -
     -
     - 9,025 core
   * - :doc:`grid_ir`
     - both
     - grid only
     -
     -
     -
     -
     -
     - top drop 6.94% at 1.25 times
   * - :doc:`lane_signoff`
     - rvu_lane
     - GDS, whole sign-off
     - +1.0
     - 0
     - +2.2
     - 0
     - 0
     - 9,465 die
   * - :doc:`lane_regrid`
     - rvu_lane
     - GDS, whole sign-off, PASS
     - +6.7
     - 0
     - +9.9
     - 0
     - 0
     - 9,465 die
   * - :doc:`placement`
     - rvu_top
     - placement
     - +62.0
     - 0
     -
     -
     -
     - 53,918 die
   * - :doc:`top_route`
     - rvu_top
     - detailed route (bay 35 um), stopped
     - +27.4
     - 0
     - +8.3
     - 0
     - 1,686
     - 53,918 die
   * - :doc:`top_route`
     - rvu_top
     - GDS, whole sign-off, FAIL
     - +28.4
     - 0
     - -26.4
     - 0
     - 0
     - 55,726 die
   * - :doc:`top_route`
     - rvu_top
     - GDS, whole sign-off, OPEN
     - +34.8
     - 0
     - +7.5
     - 0
     - 0
     - 55,726 die
   * - :doc:`closure`
     - rvu_lane
     - GDS, clean run, PASS
     - +6.7
     - 0
     - +9.9
     - 0
     - 0
     - 9,465 die
   * - :doc:`closure`
     - rvu_top
     - GDS, clean run, FAIL (rows uncut at the table)
     - +3.4
     - 0
     - +10.7
     - 0
     - 7
     - 55,726 die
   * - :doc:`closure`
     - rvu_top
     - GDS, clean build, OPEN (clock slew)
     - +29.2
     - 0
     - +5.2
     - 0
     - 0
     - 55,726 die
   * - :doc:`clean_signoff`
     - rvu_lane
     - GDS, one clean run, PASS
     - +6.7
     - 0
     - +9.9
     - 0
     - 0
     - 9,465 die
   * - :doc:`clean_signoff`
     - rvu_top
     - GDS, one clean run, PASS
     - +19.5
     - 0
     - +7.0
     - 0
     - 0
     - 55,726 die
   * - :doc:`hold_buffers`
     - rvu_lane
     - global route, trial
     - +41.2
     - 0
     - +15.0
     - 0
     -
     - 518 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - global route, trial (hubs, each clock balanced)
     - +15.6
     - 0
     - +14.1
     - 0
     -
     - 1,455 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - global route, trial (20 ps lead)
     - +0.8
     - 0
     - +11.5
     - 0
     -
     - 1,210 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - global route of ``9bf1996``, stopped
     - -49.5
     - -124.0
     - +14.3
     - 0
     -
     - partitions' scan outputs late
   * - :doc:`hold_buffers`
     - rvu_top
     - GDS of ``d0b1f56``, sign-off FAIL (clock slew); slack from the routed repair's report
     - +24.6
     - 0
     - +5.6
     - 0
     - 0
     - 1,427 hold buffers
   * - :doc:`hold_buffers`
     - rvu_lane
     - GDS, sign-off PASS
     - +14.1
     - 0
     - +11.5
     - 0
     - 0
     - 524 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - GDS of ``bb47319``'s routed repair, sign-off FAIL (clock slew)
     - +24.6
     - 0
     - +5.6
     - 0
     - 0
     - 1,428 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - GDS, leaves split, sign-off PASS
     - +26.1
     - 0
     - +4.4
     - 0
     - 0
     - 1,446 hold buffers
   * - :doc:`hold_buffers`
     - rvu_lane
     - GDS, one clean run of ``dde2f1c``, sign-off PASS (release 1.2)
     - +25.5
     - 0
     - +11.0
     - 0
     - 0
     - 508 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - GDS, one clean run of ``dde2f1c``, sign-off PASS (release 1.2)
     - +23.2
     - 0
     - +6.6
     - 0
     - 0
     - 1,363 hold buffers
   * - :doc:`hold_buffers`
     - rvu_top
     - GDS, second routed-repair round on a copy of that run, sign-off PASS
     - +24.7
     - 0
     - +9.7
     - 0
     - 0
     - 1,374 hold buffers
   * - :doc:`release_13`
     - rvu_lane
     - GDS, first clean run of release 1.3 (``e2627ad``), spare cells, sign-off PASS
     - +23.0
     - 0
     - +10.6
     - 0
     - 0
     - 609 hold buffers, 253 spare cells
   * - :doc:`release_13`
     - rvu_top
     - GDS, first clean run of release 1.3 (``e2627ad``), spare cells, sign-off FAIL (``equiv`` undecided on two spare flops); address 837.4 ps against its 760 ps budget
     - +25.3
     - 0
     - +10.0
     - 0
     - 0
     - 1,315 hold buffers, 345 spare cells
   * - :doc:`release_13`
     - rvu_lane
     - GDS, one clean run of ``6a8e9fc``, the same partition, sign-off PASS (release 1.3)
     - +23.0
     - 0
     - +10.6
     - 0
     - 0
     - 609 hold buffers, 253 spare cells
   * - :doc:`release_13`
     - rvu_top
     - GDS, one clean run of ``6a8e9fc``, request paths held to the partition budgets, sign-off OPEN (``equiv``, a ``tool:`` row)
     - +36.7
     - 0
     - +11.4
     - 0
     - 0
     - 1,322 hold buffers, 345 spare cells; address 722.9 ps of 760 ps
   * - :doc:`spare_reset`
     - rvu_top
     - global routing, trial plans of the spare flops' clocks on release 1.3's placed databases
     - +6.4
     - 0
     - +11.4
     - 0
     -
     - 1,414 hold buffers (plan in the flow)
   * - :doc:`clean_14`
     - rvu_lane
     - GDS, clean run of ``311ba3e``, sign-off PASS on its databases (29 checks, run without ``--record``)
     - +13.6
     - 0
     - +9.4
     - 0
     - 0
     - 610 hold buffers, 253 spare cells
   * - :doc:`clean_14`
     - rvu_top
     - routed repair, clean run of ``311ba3e``, stopped with 665 router markers
     - +21.1
     - 0
     - +6.2
     - 0
     - 665
     - 840, 761 and 22 hold buffers inserted at the tree, global routing and repair
   * - :doc:`strict_bench`
     - rvu_top_strict
     - RTL, bench, coverage and mutants of the strict build
     -
     -
     -
     -
     -
     -
   * - :doc:`release_14`
     - rvu_lane
     - GDS, build of ``a6bad3b``, sign-off PASS (28 checks) and release bars PASS
     - +13.6
     - 0
     - +9.4
     - 0
     - 0
     - 610 hold buffers, 253 spare cells
   * - :doc:`release_14`
     - rvu_top
     - GDS, build of ``a6bad3b``, routed repair from the guides, sign-off PASS (29 checks)
     - +23.1
     - 0
     - +8.5
     - 0
     - 0
     - 1,482 hold buffers, 345 spare cells; flat hold +3.3 ps
   * - :doc:`make_signoff_14`
     - rvu_lane
     - GDS, ``make signoff`` of ``a6bad3b``, sign-off PASS (27 checks; no lock beside the clone)
     - +13.6
     - 0
     - +9.4
     - 0
     - 0
     - 610 hold buffers, 253 spare cells
   * - :doc:`make_signoff_14`
     - rvu_top
     - GDS, ``make signoff`` of ``a6bad3b``, sign-off FAIL (``equiv``: the pending row of that commit)
     - +23.1
     - 0
     - +8.5
     - 0
     - 0
     - 1,482 hold buffers, 345 spare cells; flat hold +3.3 ps
   * - :doc:`make_signoff_14`
     - rvu_lane
     - GDS, ``make signoff`` of ``a1a8b96``, sign-off PASS (28 checks) and release bars PASS (release 1.4)
     - +13.6
     - 0
     - +9.4
     - 0
     - 0
     - 610 hold buffers, 253 spare cells
   * - :doc:`make_signoff_14`
     - rvu_top
     - GDS, ``make signoff`` of ``a1a8b96``, sign-off PASS (29 checks) and release bars PASS (release 1.4)
     - +23.1
     - 0
     - +8.5
     - 0
     - 0
     - 1,482 hold buffers, 345 spare cells; flat hold +3.3 ps
   * - :doc:`bridge_faults`
     - rvu_top
     - RTL, bench cases of three bridge faults before and after the fix
     -
     -
     -
     -
     -
     -

.. toctree::
   :maxdepth: 1

   sizing
   placement
   grid_ir
   lane_signoff
   lane_regrid
   top_route
   flat_timing
   closure
   clean_signoff
   hold_buffers
   rtl_freeze
   repeatability
   release_13
   spare_reset
   clean_14
   strict_bench
   bridge_faults
   release_14
   make_signoff_14
