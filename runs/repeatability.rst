Repeatability of the flow
=========================

Two runs of a stage from the same input database, at the pinned thread count
of 8, must give the same output database. In release 1.2 they did not: the
partition's tree stage mirrored 5,884 instances in one run and 5,885 in
another from the same scan database, also with address randomization off,
and every later stage differed from there (run record "Hold buffers at their
cause", section "The tree stage is not repeatable"). The installed OpenROAD
(26Q2) offers no option that makes ``optimize_mirroring`` repeat, so the
pass is no longer run. It ran after legalization in ``flow/place.tcl``,
``flow/scan.tcl`` and ``flow/cts.tcl``, and every stage now ends on the
legal placement of ``detailed_placement``.

How the stages were compared
----------------------------

Each stage ran twice side by side from two checkouts of the same commit, with
``build`` pointing to two build folders that held the same input databases.
The inputs of the first stage came from the clean build of release 1.2
(``pdn.odb`` of each level, and the partition's released views and scan
chain report for the top). The final and stream stages started from the
release build's ``eco.odb`` of each level, and the top's detailed route and
routed repair were not run. Every later stage of a level started in both
folders from the first run's output, so each stage was compared from an
identical input. A stage ran as the Makefile runs it, for example:

.. code-block:: shell

   LEVEL=rvu_lane openroad -no_init -exit flow/cts.tcl
   LEVEL=rvu_lane ECO_FROM=route ECO_TO=eco1 openroad -no_init -exit flow/eco.tcl
   LEVEL=rvu_lane DATABASE=eco1 openroad -no_init -exit flow/extract.tcl
   LEVEL=rvu_lane VIEW=SS openroad -no_init -exit flow/abstract.tcl
   flow/stream.sh rvu_lane

Each output database was written to DEF (``read_db``, ``write_def``) and the
two DEFs were compared with ``diff``. The databases themselves were compared
with ``cmp``, the SPEF files with ``diff`` after dropping the ``*DATE`` line,
and the report folders and logs with ``diff`` after dropping the run times.
The GDS files were compared byte for byte and again with the date fields of
every BGNLIB and BGNSTR record set to zero. The views were compared as text,
and also with those of the release build.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 26 62

   * - Level
     - Stage
     - Result of the two runs
   * - rvu_lane
     - place
     - Database identical byte for byte, reports identical
   * - rvu_lane
     - scan
     - Database identical, reports identical
   * - rvu_lane
     - cts
     - Database identical, reports identical
   * - rvu_lane
     - global_route
     - DEF, reports and logs identical, database differs in its byte order
   * - rvu_lane
     - detail_route
     - Database identical, ``route.spef`` identical except ``*DATE``, DRC report identical
   * - rvu_lane
     - eco (route to eco1)
     - Database identical, reports identical
   * - rvu_lane
     - eco1_extract
     - ``eco1.spef`` identical except ``*DATE``
   * - rvu_lane
     - eco2 (eco1 to eco)
     - Database identical, reports identical
   * - rvu_lane
     - eco, both rounds, from the release build's route
     - Both databases identical, ``release_eco1.spef`` identical except ``*DATE``, reports identical
   * - rvu_lane
     - final, from the release build's ``eco.odb``
     - Database identical, ``final.def`` and ``final.v`` identical, ``final.spef`` identical except ``*DATE``
   * - rvu_lane
     - gds
     - Identical with the dates masked (byte for byte too, since both runs wrote in the same second)
   * - rvu_lane
     - abstract LEF, SS, TT, FF
     - All four views identical, and identical to the release build's views
   * - rvu_top
     - place
     - Database identical, reports identical
   * - rvu_top
     - scan
     - Database identical, reports identical
   * - rvu_top
     - cts
     - Database identical, reports identical
   * - rvu_top
     - global_route
     - DEF, routing guides, pin access points, reports and logs identical, database differs in its byte order
   * - rvu_top
     - final, from the release build's ``eco.odb``
     - Database identical, ``final.def`` and ``final.v`` identical, ``final.spef`` identical except ``*DATE``
   * - rvu_top
     - gds
     - Identical with the dates masked, bytes differ in the dates (16:28:04 against 16:28:05)

The global routing databases of the two runs have the same size within
48 bytes at the top and first differ about 0.6 MB into the file. The DEF and
the guides written by ``write_guides`` agree, and so does the position of
the preferred access point of every instance pin. At the top 96 of these
45,529 access points have another id, all on pins of the buffers that
``repair_design`` put in (``wire*`` and ``load_slew*``), so the multithreaded
pin access of the incremental route most likely fills the access point table
in another order. The detailed router computes its
own pin access, and the partition's detailed route from the same global
routing database came out identical. A detailed route from each run's own
global routing database was not made, so it is not shown that this order
never reaches the routed layout.

In the rebuilt partition both rounds of the routed repair found no hold or
slew miss and changed only thresholds. From the release build's route the
first round repeated a net over the slew limit and routed it again, so the
buffering and rerouting branch was compared in those runs
(``ECO_FROM=release_route ECO_TO=release_eco1``, then an extraction and
``ECO_FROM=release_eco1 ECO_TO=release_eco``).

What still differs
------------------

* ``*DATE`` of every SPEF file and the BGNLIB and BGNSTR dates of the GDS
  carry the time of the run. KLayout's GDS writer puts them in, and the
  stream script uses the platform's ``def2stream.py``, which gives no option
  to leave them out. The DEF, Verilog, LEF and Liberty files carry no date.
* The byte order of the global routing database, as above.
* The stage logs give run times, and the stage reports carry none.

The flow scripts sort by names or coordinates wherever they order objects
(``lsort`` on names, on positions and on clock names), and their dicts keyed
by object handles are only looked up or walked in insertion order, so no
pointer order reaches a database.

Cost of leaving out the mirroring
---------------------------------

Both levels were rebuilt from their release grid databases, the top with the
release build's partition views, so the figures below differ from the
release build by the mirroring alone. Wirelength is the legalized HPWL at the
end of each placement stage, and the global and detailed routers' totals.
Slack is from ``cts_timing.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Without mirroring
     - Change
   * - rvu_lane HPWL after place (um)
     - 111,834
     - 112,710
     - +0.8%
   * - rvu_lane HPWL after scan (um)
     - 117,428
     - 118,337
     - +0.8%
   * - rvu_lane HPWL after cts (um)
     - 120,200
     - 121,276
     - +0.9%
   * - rvu_lane global route wirelength (um)
     - 165,908
     - 167,476
     - +0.9%
   * - rvu_lane detailed route wirelength (um)
     - 145,383
     - 144,923
     - -0.3%
   * - rvu_lane cts setup WNS at SS (ps)
     - +28.0
     - +25.2
     - -2.8
   * - rvu_lane cts hold WNS at FF (ps)
     - +5.1
     - +10.0
     - +4.9
   * - rvu_lane hold buffers at cts and global route
     - 371 + 137
     - 368 + 136
     - -4
   * - rvu_top HPWL after place (um)
     - 185,866
     - 186,691
     - +0.4%
   * - rvu_top HPWL after scan (um)
     - 201,305
     - 202,136
     - +0.4%
   * - rvu_top HPWL after cts (um)
     - 208,552
     - 210,298
     - +0.8%
   * - rvu_top global route wirelength (um)
     - 245,195
     - 247,528
     - +1.0%
   * - rvu_top cts setup WNS at SS (ps)
     - -0.8
     - +2.5
     - +3.3
   * - rvu_top cts hold WNS at FF (ps)
     - +5.5
     - +3.1
     - -2.4
   * - rvu_top hold buffers at cts and global route
     - 737 + 559
     - 725 + 15
     - -556

Mirroring shortened the estimated wires by 0.4 to 0.9%, which the global
router's totals repeat, and the partition's detailed route came out 0.3%
shorter without it. The slacks at the tree stage moved by a few ps either
way, which is the spread that a rebuild of release 1.2 gave. The top's
global routing found 719 endpoints within its hold margin against 569, but
they closed with 15 buffers against 559. That figure comes from one tree and
should not be read as a gain of the change. The top's detailed route and
routed repair were not run (about 30 minutes each), nor were the sign-off
checks on a database without mirroring.

The two builds of release 1.3
-----------------------------

The stage-by-stage comparison above started every stage from one input. The
release then showed the same for whole builds: two clones of commit
``e2627ad``, each with ``build/`` linked to an empty folder, were built side
by side at 8 threads, one with ``make signoff SIGNOFF_FLAGS=--record`` and
one with ``make lane top`` and ``make views``. ``scripts/compare_builds.py``
found every stage database of both levels from placement to the final
database equal as DEF, the netlists, parasitics and views equal as text
without their dates, and the GDS of both levels equal with the record dates
masked and by XOR (run record "Release 1.3: spare cells and partition
budgets"). An earlier pair of builds of ``5107aa3``, stopped after the
partition, gave identical partitions too. The release commit ``6a8e9fc``,
which adds the top's budget constraints, was built the same way, the second
build started 37 min after the clean run, and compared the same: all 36
items of the builds and the 20 hand-off views agree, and only the manifest
differs, in the SHA-256 of the dated GDS and SPEF files and the dirty flag.
Its partition is the same as that of ``e2627ad``, and so were the top's tree
stage and global routing reports in an earlier trial of the change at the
top from the scan database of ``e2627ad``, at the same thread count.
