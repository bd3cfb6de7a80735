Releases
========

Release 1.4
-----------

Release 1.4 of Zogno-RVU is built from commit ``a1a8b96`` of the main
branch, whose RTL, constraints and flow are those of ``a6bad3b``. One
uninterrupted ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
``a1a8b96`` rebuilt both levels, signed each off, and ran ``make own`` and
``make views`` with exit status 0 (run record "Release 1.4: the make signoff
run"). The release bars were applied to the same databases with ``signoff
run signoff/LEVEL.toml --release``. A second build gives the same databases,
GDS and views (``scripts/compare_builds.py``). The commits after it change
only documents, run records and ``signoff/pending``.

What changed
~~~~~~~~~~~~

* The AHB bridge's fabric half (``rtl/rvu_ahb_slave.sv``): a posted write
  reaches the core two ``hclk`` edges after its data phase, and only if
  ``hresetn`` was high at its end; the snapshot and the stage of the 64-bit
  fields are cleared by the fabric reset alone; the holding register reads
  free while the fabric sees the core reset. The run record "Bridge faults"
  gives the three faults and the bench cases that failed before the fix
  (``resets_core`` and ``resets_fabric``). The partition's logic did not
  change.
* The interface document closes ten points that it left open (AHB-Lite
  slave, 64-bit fields, Address map, Core reset, Fabric reset).
* The flow gives spare flops only clocks that run in reset (run record
  "Spare flops through reset"), and takes design review rows 25 to 30.
* The top's routed repair routes the level again from its guides, and its
  second round repairs hold only below 0 (run record "Release 1.4").
* ``signoff/rvu_top_strict.toml`` feeds the grid at the base top's bumps,
  and ``make top-sources`` checks every configuration of the top.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars gave ``SIGNOFF PASS`` on the partition (29 checks) and
on the top (30 checks). The top's equivalence check proves every
register, spare flops included. The project's own rows ``hold_buffers`` and
``hold_slack`` stand in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 of Zogno-RVU is commit ``576072e`` of the main branch, which
replaces the first cut of the release (``5eb7ff4``, from the clean run of
``e2627ad``). Its databases come from one uninterrupted ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit ``6a8e9fc``, which
rebuilt both levels, signed each off, and ran ``make own`` and ``make views``
in 147 min, with exit status 0. The commits after it change only documents,
run records, pictures, ``runs/signoff.csv``, ``signoff/pending``, the
integration notes' generated tables and the own-check cases. The release
bars of the sign-off command were applied to each level with ``signoff run
signoff/LEVEL.toml --release``. The run record "Release 1.3: spare cells and
partition budgets" gives the details.

Release 1.3 prepares the block for a functional change made in metal alone.
Both levels carry spare cells on their base layers (specification, Spare
cells), and a rebuild of the release commit gives the released databases
again, so that such a change can be applied to them. The partition's pins
take budgets derived from the top as built, and the top's flow holds its
request paths to them (specification, Partition boundary). The RTL did not
change.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Level
     - ``signoff run --release``
     - Open
   * - ``rvu_lane``
     - ``SIGNOFF PASS``, 29 checks
     - nothing
   * - ``rvu_top``
     - ``SIGNOFF FAIL``, 29 passed, ``equiv`` failed
     - ``rvu_top:equiv:registers``, a ``tool:`` row (``SIGNOFF OPEN`` in the
       clean run)

(The cause that this section gives for the undecided flops was not shown
and is withdrawn. The run record "Spare flops through reset" finds that reset
leaves them unclocked, behind the gather result gate, and the flow is
corrected for release 1.4, whose top proves every register.)

The partition is signed off. The top passes 28 of its checks, and ``equiv``
leaves the next state of two spare flops undecided at the sign-off command's
fixed limit of 1,000 solver conflicts, which its patience setting does not
raise. Both flops take D from their group's TIELO and SE from ``scan_en``,
so with ``scan_en`` at 0, the mode that the check compares, their next state
is 0. The item stands in ``signoff/pending`` as a ``tool:`` row, so the top's
sign-off is open and its release bars fail, and the top is not signed off
until the command decides those two registers. Every own script of ``make
own`` passes on the same databases, the flat timing script with the top
within every partition budget. The project's own row ``hold_buffers`` stands
in ``signoff/pending``; ``hold_slack`` and ``partition_budgets`` are
cleared.

Against release 1.2
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - Setup at SS, hold at FF (ps, sign-off)
     - +25.5, +11.0
     - +23.0, +10.6
     - +23.2, +6.6
     - +36.7, +11.4
   * - Flat setup at SS, hold at FF (ps)
     -
     -
     - +25.5, +6.6
     - +23.0, +9.5
   * - Hold buffers
     - 508
     - 609
     - 1,363
     - 1,322
   * - Spare cells, their area (um2)
     - 0
     - 253, 34.5
     - 0
     - 345, 47.0
   * - Standard-cell area (um2)
     - 1,731.1
     - 1,776.5
     - 2,334.2
     - 2,375.8
   * - Latest address arrival at SS, ps from the partition's mean (budget 760)
     -
     -
     - 723.5
     - 722.9

The run record gives the power, area, clock-tree and insertion figures of
both releases.

Spare cells
~~~~~~~~~~~

The partition carries 253 spare cells in 11 groups (34.5 um2) and the top
345 in 15 groups (47.0 um2), about 2% of each level's standard-cell area.
The integration notes (Spare cells) give their names, connections and
checks.

A rebuild repeats
~~~~~~~~~~~~~~~~~

The placement, scan and tree stages no longer run ``optimize_mirroring``,
which the installed OpenROAD does not repeat (run record "Repeatability of
the flow"). Two builds of commit ``6a8e9fc`` from empty build folders, side
by side at 8 threads, gave the same DEF of every stage database of both
levels, the same netlists, parasitics and partition views, the same GDS of
both levels with the dates of its records masked and by an XOR of every
layer, and the same hand-off views, whose manifests differ only in the
SHA-256 of the date-carrying GDS and SPEF files and in the clean run's dirty
flag, set by its ``--record`` (``scripts/compare_builds.py``). The two builds
of ``e2627ad`` compared the same way. The ``.odb`` files from global routing
on differ as files, in the order of their pin access points, while their DEF
agree. A rebuild of the release commit therefore gives the released layout
again, on which a metal-only change can be made.

Figures against the targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README's table gives every target with its measured figure, the run that
measured it and the commit of that run. The power and drop figures rest on
macros with typical-only views and no characterized power, so they are
estimates.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the views of both levels into ``build/handoff/`` from
the final databases, with ``manifest.csv`` listing each file, its size, its
SHA-256 and the commit it was built from. The integration notes give the list
of views and how to read them. Nothing generated is committed, so you rebuild
the views with ``make signoff`` (about three hours on 8 threads), or with
``make lane top views`` when the sign-off itself is not wanted.

Known limits
~~~~~~~~~~~~

* The top's ``equiv`` check leaves two spare flops undecided (above), so the
  top is not signed off.
* The top's flow holds its request paths to the partition's budgets
  (``flow/budgets.tcl``), but its sign-off times the partitions by their
  views, so only the flat timing script of ``make own`` judges the budgets.
  The address keeps 37.1 ps of its 760 ps. A review of the constraints found
  the scan inputs' earliest budget not held in the flow (6.8 ps inside it,
  flat), the view's latency measured with an ideal clock edge, the repairs'
  margins stacking, and a reliance on how OpenSTA takes a reference pin that
  the flow does not check (design review, rows 26 to 30).
* The top holds 1,322 hold buffers for 2,753 flops and each partition 609
  for 1,401, against one for every four flops.
* The SRAM views (fakeram and fakeregfile) are typical-only, so every path
  through a macro is timed with a 10% derate either way, and the macros' power
  is an estimate of each accessed every cycle.
* The spare cells have not been used in a trial change. A spare clock gate's
  output has no tree, and a bank group's flops lie up to 59 um from the bank
  gates that the tree stage moves beside the macros (design review, rows 23
  to 25).
* The routed repair's detailed route runs over the whole top.

A first clean run of release 1.3, of commit ``e2627ad``, gave the same
partition and a top whose address reached 837.4 ps against its 760 ps
budget, since its flow timed the requests against the views alone.
Release 1.2 was taken from the clean run of commit ``dde2f1c`` with 1,363
hold buffers at the top and 508 in each partition, and its top's hold slack
at FF lay 0.4 ps under release 1.1's. Release 1.1 was taken from the clean run of commit ``e52dc78`` with 2,552
hold buffers at the top and 1,234 in each partition. Release 1.0 was taken
from the clean build of commit ``b27c2fc``.
