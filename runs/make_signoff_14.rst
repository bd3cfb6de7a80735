Release 1.4: the make signoff run
=================================

``make signoff SIGNOFF_FLAGS=--record`` rebuilds both levels from an empty
build folder, runs the whole sign-off of each level, then ``make own`` and
``make views``. It ran twice on clean clones, on 8 threads: once at
``a6bad3b``, the commit from which release 1.4 was first built stage by
stage (run record "Release 1.4"), and once at ``a1a8b96``, whose
``signoff/pending`` no longer holds the top's ``equiv`` row. Between the two
commits only documents, run records, pictures, ``runs/signoff.csv``,
``signoff/pending`` and the integration notes' generated tables change.

The run of a6bad3b
------------------

The clone stood beside no lock folder, so the sign-off command's ``lock``
check found nothing to compare and was not applicable; the locked limits in
the clone are the ones in the repository. The run took 126 min (partition
stages 23.0 min, top stages 64.2 min, the top's routed repair 27.5 min of
them) and ended with exit status 2:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   FAIL  equiv        6 of 7 items passed, 48 s
           fail pending/registers: nothing fails under the pending row rvu_top:equiv:registers: remove the row
   SIGNOFF FAIL rvu_top (not signed off): 27 passed; failed: equiv; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every register of the top is proved equal. The item fails because the
pending file of ``a6bad3b`` still lists the top's ``equiv`` row, which the
sign-off command fails once nothing stands under it; the row was removed in
``b70ef6f``, after the stage-by-stage build. So ``a6bad3b`` is not signed
off. Every own check of ``make own`` passed:

.. code-block:: text

   PASS: the sign-off sources of signoff/rvu_top.toml, signoff/rvu_top_strict.toml are the grid's bumps
   PASS clock-gated flop share 98.0% (target at least 90%)
   PASS SLVT share 17.8% (target at most 32%)
   PASS four-state reset: no control output unknown after reset
   PASS memory enables: idle quiet, 80 operations each enabled only their own bank
   PASS activity: 12 runs
   PASS power at idle, quarter and full load: TT idle 2.7%, TT quarter 28.0%, SS idle 4.8%, SS quarter 29.1% (at most 15% and 40%)
   PASS grid-only IR drop at 1.25x full load, estimate: rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.90% (share 2.375%), rvu_lane VDD 0.33% (share 0.625%), rvu_lane VSS 0.32% (share 0.625%)
   PASS scan shift: every chain of rvu_lane and rvu_top shifts as listed
   PASS scan enable: every scan flop, clock gate and partition takes scan_en through buffers alone, ...
   PASS flat timing: worst setup 13.6 ps and hold 3.3 ps over both modes at SS and FF, the top within every partition budget

``make views`` wrote the 20 files of the hand-off. The figures that
``--record`` wrote into ``runs/signoff.csv`` equal, line for line, those of
the stage-by-stage build.

The run against the stage-by-stage build
----------------------------------------

``openroad -python -exit scripts/compare_builds.py`` with ``--handoff`` on
the stage-by-stage build of ``a6bad3b`` and this run's build (13 min):

.. code-block:: text

   rvu_lane place.odb as DEF (63285 lines): same
   ...
   rvu_lane final.odb as DEF (506535 lines): same
   ...
   rvu_lane final.gds XOR (0 polygons over 35 layers): same
   rvu_top place.odb as DEF (87294 lines): same
   ...
   rvu_top eco1.odb as DEF (401821 lines): same
   rvu_top final.odb as DEF (780068 lines): same
   ...
   rvu_top final.gds XOR (0 polygons over 43 layers): same
   handoff manifest.csv without *DATE: DIFFERENT
   ...
   FAIL builds differ: 1 of 57 items compared differ and 0 are missing, such as handoff manifest.csv without *DATE

Every stage database of both levels, every netlist, parasitics file, view
and GDS is the same. The manifest differs in the commit it names
(``53fba77`` against ``a6bad3b``), its dirty flag (the clone's
``runs/signoff.csv`` was rewritten by ``--record`` before ``make views``
ran), and the checksums of the two GDS and two SPEF files of the hand-off,
which carry the time of their run; the comparison with dates masked finds
those files the same. So the stage-by-stage build, with its stages marked
current by ``make -t``, gave the databases that a clean build gives.

The run of a1a8b96
------------------

The clone stood beside the lock folder, so the ``lock`` check compared the
locked limits and passed at both levels. The run took 134 min (partition
stages 25.3 min, top stages 68.1 min, the top's routed repair 28.3 min of
them) and ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own: flat  PASS flat timing: worst setup 13.6 ps and hold 3.3 ps over both modes at SS and FF, the top within every partition budget
   views: 20 files in build/handoff/manifest.csv at a1a8b96f389fe73fa4900f9b08cb48a5354ab01f (dirty: no)

Every own check passed with the figures of the run of ``a6bad3b`` above, and
the figures that ``--record`` wrote equal the committed ``runs/signoff.csv``,
so the clone stayed clean. Each figure of the two sign-off reports
(``report.json``) equals that of the stage-by-stage build, but for the
seconds of the RTL simulation and the checksums of the dated GDS and of the
partition's final database. The flat timing log
(``build/logs/own_flat.log``) is the same, line for line.

After the run, on the same databases:

* the release bars (``signoff run signoff/LEVEL.toml --release``, each with
  its own ``--out``):

  .. code-block:: text

     SIGNOFF PASS rvu_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS rvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* ``make hold-causes``: 610 hold buffers for 1,401 flops in the partition
  and 1,482 for 2,755 flops at the top (590 on the ingress ports, 119 on
  the partition responses);
* ``make spare-cells``: PASS at both levels, and all 177 spare flops clocked
  in reset;
* ``make budget-constraints``: PASS, 608 request pins;
* ``make block-figures``: the top's insertion delay at FF 283.7 to 312.3 ps,
  293.5 ps on average.

The integration notes' generated tables were written again from this build
(``openroad -python -exit scripts/integration_tables.py``); only the dates
of their sources changed.

The two runs
------------

``scripts/compare_builds.py`` with ``--handoff`` on the builds of the two
runs (the run of ``a6bad3b`` first):

.. code-block:: text

   rvu_lane place.odb as DEF (63285 lines): same
   ...
   rvu_top final.gds XOR (0 polygons over 43 layers): same
   handoff manifest.csv without *DATE: DIFFERENT
   ...
   FAIL builds differ: 1 of 57 items compared differ and 0 are missing, such as handoff manifest.csv without *DATE

As against the stage-by-stage build, only the manifest differs: its commit,
its dirty flag and the checksums of the hand-off's two GDS and two SPEF
files, which carry the time of their run and compare the same with the
dates masked. The three builds of release 1.4 therefore give the same
databases, GDS and views. The script reports FAIL, as it must for any
difference; no mask for the manifest was added to it.

What stays open
---------------

The run changes none of the project's open items: the top's flat hold of
+3.3 ps at FF misses the floor of +7.6 ps (``signoff/pending``, row
``hold_slack``), the hold buffers miss their target (row ``hold_buffers``),
and the strict build's layout has not been made.
