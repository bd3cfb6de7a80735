Release 1.3: spare cells and partition budgets
==============================================

Release 1.3 puts spare cells on the base layers of both levels, makes a
rebuild repeat the databases, and gives the partition's pins budgets derived
from the top as built. The RTL, the testbench, the reference model and the
activity bench did not change. Against release 1.2 the flow changes in four
places:

* ``flow/spares.tcl``, a stage between placement and scan, inserts the spare
  groups of the specification (Floorplan, Spare cells) at both levels, and
  the scan stage stitches their flops into the chains.
* The placement, scan and tree stages no longer run ``optimize_mirroring``
  (run record "Repeatability of the flow").
* ``flow/sdc/rvu_lane_func.sdc`` and ``rvu_lane_shift.sdc`` give each request
  and response bus the latest and earliest arrival of the top as built, and
  ``signoff/rvu_lane.toml`` gives the sign-off the same port budgets
  (specification, Partition boundary).
* The flat timing script judges the top against every partition budget, bus
  by bus, and the own scripts count the spare cells apart
  (Sign-off scripts).

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean
clone of commit ``e2627ad`` with ``build/`` linked to an empty folder. It
rebuilt both levels from synthesis to GDS, ran the whole sign-off of each
with ``--record``, then ``make own`` and ``make views``, and finished
in 174 min on 8 threads with exit status 2, because the top's sign-off and
the flat timing script failed (below). A second clone of the same commit
was built at the same time into a second empty folder with ``make lane top``
and ``make views`` (139 min), and the two builds were compared (below).
A first pair of builds of ``5107aa3`` was stopped after the partition,
because its ``signoff/rvu_lane.toml`` still held the release 1.2 port
budgets, which the partition's early sign-off failed. The partitions of that
pair were identical to each other too.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rvu_top (not signed off): 28 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, faults, record
   ERROR equiv        5 of 6 items passed, 38 s
           error registers: 2 of 2775 registers' next states are undecided: spare_gather3_sdfh_1, spare_gather3_sdfh_2

The equivalence step of the sign-off command runs ABC with a fixed limit of
1,000 conflicts (``&fraig -x -C 1000; &sat -a -z -C 1000``, from the check's
``abc.log``), and left the next state of two of the 45 spare flops of the
top undecided. The partition's 33 spare flops and the top's other 43 were
proved. Both undecided flops take D from their group's TIELO and SE from
``scan_en`` (``make spare-cells`` and ``scripts/scan_functional.py`` on the
same databases), so with ``scan_en`` at 0, the mode in which the check
compares, their next state is 0. A run of the check alone with
``patience = 16`` in place of 4 gave the same result in 17 s, so the limit
does not follow the patience setting. The item stands in ``signoff/pending``
as ``rvu_top:equiv:registers`` with a reason that starts with ``tool:``.

The release bars (``signoff run signoff/LEVEL.toml --release``, each with its
own ``--out``) on the same databases gave ``SIGNOFF PASS``, 29 checks, on the
partition and ``SIGNOFF FAIL`` on the top (29 passed, ``equiv`` failed). With
the ``tool:`` row in ``signoff/pending``, a plain run of the top's sign-off on
the same databases gives ``SIGNOFF OPEN`` (29 passed, open: ``equiv``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Release 1.2
     - Release 1.3
     - Limit
   * - Partition setup at SS, hold at FF (ps)
     - +25.5, +11.0
     - +23.0, +10.6
     - 0
   * - Top setup at SS, hold at FF (ps)
     - +23.2, +6.6
     - +25.3, +10.0
     - 0, and +7.0 for hold
   * - Top clock slew at TT (ps)
     - 50.9
     - 44.0
     - 60
   * - Port skew, partition and top (ps, worst corner)
     - 16.2, 26.5
     - 18.9, 22.0
     - 50
   * - IR drop, partition and top (worst rail)
     - 0.29%, 0.95%
     - 0.29%, 0.92%
     - 0.5%, 1.9%

The partition's worst setup path runs from ``p3_forward_select[0]_reg`` to
``r_word[56]_reg`` and its worst hold from ``u_execute.r2_word[8]_reg`` to
``u_execute.r3_word[8]_reg``. The top's worst setup is the shift output
``u_lane3/scan_out[1]`` to ``scan_out[13]`` (+25.3 ps, and +26.4 ps inside
the top, into ``u_lane3/req_addr[7]``), and its worst hold at FF runs from
``t3_lane_reg`` to ``u_gather.pipe_bridge[0]_reg`` at +10.0 ps, above
release 1.1's floor of +7.0 ps, so ``hold_slack`` left ``signoff/pending``.
The routed repair's two rounds read +10.0 and +10.4 ps of hold at FF after
their routes.

A rebuild repeats
-----------------

``scripts/compare_builds.py`` compares two build folders: every stage
database of both levels as DEF, the final netlists, DEF and parasitics and
the partition's views as text without the ``*DATE`` line, the final GDS of
each level byte for byte with the dates of its library and structure records
set to zero and by an XOR of every layer, and with ``--handoff`` every file of
``build/handoff``. On the two builds of ``e2627ad``:

.. code-block:: text

   rvu_lane place.odb as DEF (63285 lines): same
   rvu_lane spares.odb as DEF (63607 lines): same
   ...
   rvu_lane final.odb as DEF (506159 lines): same
   rvu_lane final.v without *DATE: same
   ...
   rvu_lane rvu_lane_FF.lib without *DATE: same
   rvu_lane final.gds with dates masked: same
   rvu_lane final.gds XOR (0 polygons over 35 layers): same
   rvu_top place.odb as DEF (87218 lines): same
   ...
   rvu_top final.odb as DEF (776909 lines): same
   ...
   rvu_top final.gds with dates masked: same
   rvu_top final.gds XOR (0 polygons over 43 layers): same
   PASS builds identical: 36 items

To see it fail, it was given the release 1.2 build (in ``/var/cache/zogno-rvu/clean13``) against this one:

.. code-block:: text

   rvu_lane place.odb as DEF (63285 lines): DIFFERENT
   rvu_lane spares.odb: MISSING /var/cache/zogno-rvu/clean13/rvu_lane/spares.odb
   ...
   FAIL builds differ: 30 of 30 items compared differ and 6 are missing, such as rvu_lane place.odb as DEF (63285 lines)

Every stage database of both levels, from placement to the final database,
wrote the same DEF in both builds, so every instance, place and wire agrees.
The ``.odb`` files themselves agree byte for byte up to the tree stage and
differ from global routing on, in the order in which the pin access points
of the repair's buffers are stored (run record "Repeatability of the flow");
their DEF, and every later stage's, do not. The SPEF files differ only in
their ``*DATE`` line, and the GDS files only in the dates of their library
and structure records. The partition's views agree as text.

With ``--handoff`` the script also compared the 20 files of each build's
``build/handoff``: every view agreed (the GDS with dates masked, the rest
without ``*DATE``), and ``manifest.csv`` differed, as it must. Its SHA-256 of
the two GDS and the two SPEF files follow their dates, and its last column
reads ``yes`` in the clean run, whose ``--record`` had rewritten
``runs/signoff.csv`` before ``make views`` ran, and ``no`` in the second
build.

Spare cells as built
--------------------

The spare stage wrote ``reports/spares.txt`` of each level (extract):

.. code-block:: text

   rvu_lane                                        rvu_top
   total                       253      34.48      total                       345      47.02
   groups                                 11       groups                                 15
   standard-cell area before (um2)    1438.0       standard-cell area before (um2)    1677.2
   spare share of that area (%)         2.40       spare share of that area (%)         2.80
   utilization before (%)              53.28       utilization before (%)              75.93
   utilization after (%)               53.66       utilization after (%)               76.02

Against the final standard-cell area (1,776.5 um2 in the partition and
2,373.1 um2 at the top, ``make block-figures``), the spares take 1.9% and
2.0%. Each group holds the mix of the specification (three SDFHx1, one
ICGx2, 16 RVT gates and inverters, a BUFx4f, a TIELO and a TIEHI).

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 18 18 18

   * - Level
     - Unit
     - Registers
     - Reach, largest
     - Reach, mean
     - Wire delay at SS, largest
   * - partition
     - bank control
     - 30
     - 46.7 um
     - 14.1 um
     - 59.3 ps
   * - partition
     - forwarding select
     - 11
     - 10.3 um
     - 5.8 um
     - 12.0 ps
   * - partition
     - ALUs
     - 578
     - 16.4 um
     - 7.7 um
     - 19.4 ps
   * - top
     - ingress decode
     - 333
     - 14.8 um
     - 6.7 um
     - 17.5 ps
   * - top
     - translation
     - 725
     - 20.3 um
     - 7.5 um
     - 24.2 ps
   * - top
     - clamp counts
     - 108
     - 29.4 um
     - 13.3 um
     - 35.9 ps
   * - top
     - gather
     - 576
     - 53.4 um
     - 16.2 um
     - 68.7 ps
   * - top
     - AHB bridge
     - 304
     - 16.5 um
     - 8.8 um
     - 19.5 ps

``make spare-cells`` on the final databases (``scripts/spare_cells.tcl``)
found all 253 and 345 spare cells with their masters, the gates, clock
gates and tie cells ``dont_touch``, the flops free, every input on its
group's TIELO and every flop on a chain. Each spare flop is clocked within
1.7 ps (partition) and 0.9 ps (top) of its leaf's mean at SS. The spare
flops add 33 and 45 clock pins to 1,434 and 2,798, and the spare clock gates
none, since their clock inputs are tied. The pictures
``runs/images/rvu_lane_spares.png`` and ``rvu_top_spares.png`` show the
groups after the spare stage, in green.

The spare stage was judged at the tree stage and at global routing before
the clean run, on release 1.2's placed databases. With the spare clock gates
clocked from their unit's nearest gate, the partition's tree stage took 402
hold buffers against 371 and the top's 899 against 737; with their clock
inputs tied, 369 and 734. The gates were therefore built with their clock
tied (specification, Spare cells).


Budgets at the partition pins
-----------------------------

``scripts/flat_timing.sh`` in ``make own`` sets the top as built against
each bus's budget, in ps from each partition's mean clock arrival, the worst
of the four partitions (the integration notes give every partition):

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 18 14 14

   * - Pins
     - Top, latest (SS)
     - Budget
     - Top, earliest (FF)
     - Budget
     - Release 1.2, latest, earliest
   * - ``req_addr``
     - **837.4**
     - 760
     - 65.9
     - 50
     - 723.5, 63.0
   * - ``req_op``
     - 390.0
     - 600
     - 43.1
     - 35
     - 403.6, 45.4
   * - ``req_operand``
     - 444.2
     - 600
     - 4.9
     - -10
     - 453.1, 2.1
   * - ``req_pkt_operand``
     - 418.6
     - 600
     - 15.3
     - 0
     - 401.2, 11.4
   * - ``req_cond``
     - 453.9
     - 600
     - 8.2
     - -5
     - 407.9, 9.8
   * - ``req_valid``
     - 611.6
     - 650
     - 52.1
     - 40
     - 618.6, 52.2
   * - ``clk_en``, ``rst_n``
     - 152.0
     - 200
     - 7.9
     - -5
     - 163.6, 5.7
   * - ``scan_in``
     - 5,332.1 (shift)
     - 5,400
     - 14.2
     - 10
     - 5,326.3, 22.1

For the responses the top needs at most 260.7 ps of its 600 ps at SS, and
its gather registers require the value, status and valid bits to arrive no
earlier than 33.6, 28.5 and 12.4 ps at FF, within the 40, 35 and 25 ps of
the budgets. The partition's own side is judged by its sign-off (output hold
at FF +17.8 ps, output setup at SS +127.6 ps). Flat, it reads 27.9 ps for
the earliest value bit, some 12 ps before its 40 ps, which is the difference
between the two frames of design review row 21. Flat hold of every path out
of the partitions is +7.7 ps at FF.

Every earliest arrival is met, so design review row 20 is closed. The
translated address is not: the top as built takes up to 837.4 ps, against
723.5 ps in release 1.2 and the 760 ps budget. The top's flow and sign-off
time the requests against the partition's views, and with the address pins'
hold buffers gone (the address arrives at least 50 ps after the mean) the
views require less of the top. Its repair then left those paths long, since
they still meet the views with +26.4 ps at sign-off and +31.1 ps flat. Row 19
therefore stays open, in ``signoff/pending`` as ``partition_budgets``, and
``make own`` fails on this figure alone. Closing it needs the top's flow to
constrain its request paths to the budget, which this run did not do.


Hold buffers
------------

``make hold-causes`` on the final databases:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Cause
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - Shift links into SI, two clock gates
     - 5
     - 6
     - 28
     - 24
   * - Shift links into SI, one clock gate
     - 51
     - 78
     - 107
     - 148
   * - Register to register, two clock gates
     - 284
     - 335
     - 254
     - 336
   * - Register to register, one clock gate
     - 0
     - 0
     - 30
     - 33
   * - Request pins
     - 147
     - 132
     - 0
     - 0
   * - Ingress pins
     - 0
     - 0
     - 544
     - 590
   * - Other input pins
     - 6
     - 5
     - 58
     - 58
   * - Memory macro inputs
     - 15
     - 15
     - 91
     - 0
   * - Partition responses to the gather registers
     - 0
     - 0
     - 170
     - 45
   * - Responses (P5 to the output pins)
     - 0
     - 38
     - 0
     - 0
   * - No timed path in functional mode
     - 0
     - 0
     - 81
     - 81
   * - Total
     - 508
     - 609
     - 1,363
     - 1,315

The partition's request pins lost their hold buffers on the address, opcode
and valid bits, whose earliest budgets now lie 35 to 50 ps after the mean,
and keep one on each operand and condition bit (132). The responses' new
minimum output delays cost 38 buffers behind the P5 registers, and saved the
top 125 at the gather registers. Between the P1, P2 and P3 gates the
partition took 243 against 242, and its register paths from P5 to P6 62.
The top lost every buffer at its macro inputs. The target of one hold buffer
for every four flops (350 and 690) is not met, and ``hold_buffers`` stays in
``signoff/pending``.


Power and area
--------------

Standard-cell power comes from ``scripts/power_loads.py`` in ``make own``, on
the final netlists with their parasitics and the activity of the locked
bench's runs ``idle``, ``quarter`` and ``workload``, for the top's own cells
and for one partition (``u_lane0``). Placed instances and cell area come from
``make block-figures``: standard cells, spare cells and taps, without fill,
macros and partitions. The power figures rest on the typical-only macro views
at the macro pins, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.2
     - Partition 1.3
     - Top 1.2
     - Top 1.3
   * - Placed instances
     - 14,975
     - 15,327
     - 18,344
     - 18,578
   * - Of them spare cells
     - 0
     - 253
     - 0
     - 345
   * - Standard-cell area (um2)
     - 1,731.1
     - 1,776.5
     - 2,334.2
     - 2,373.1
   * - Of it spare cells (um2)
     - 0
     - 34.5
     - 0
     - 47.0
   * - Hold buffers
     - 508
     - 609
     - 1,363
     - 1,315
   * - Clock-tree buffers and inverters
     - 329
     - 328
     - 903
     - 883
   * - Mean insertion delay at SS, FF (ps)
     - 271.6, 161.8
     - 270.3, 161.1
     - 480.1, 287.2
     - 491.7, 294.3
   * - Cell power at SS, idle (mW)
     - 0.298
     - 0.294
     - 1.614
     - 1.585
   * - Cell power at SS, 25% load (mW)
     - 3.058
     - 3.076
     - 5.551
     - 5.560
   * - Cell power at SS, full load (mW)
     - 11.384
     - 11.466
     - 14.111
     - 14.198
   * - Cell power at TT, idle (mW)
     - 0.043
     - 0.043
     - 1.682
     - 1.657
   * - Cell power at TT, 25% load (mW)
     - 3.486
     - 3.513
     - 6.567
     - 6.579
   * - Cell power at TT, full load (mW)
     - 13.613
     - 13.722
     - 17.075
     - 17.185
   * - Cell leakage at SS, idle (mW)
     - 0.297
     - 0.292
     - 0.244
     - 0.233
   * - Cell leakage at SS, full load (mW)
     - 0.188
     - 0.186
     - 0.185
     - 0.178

The spare cells of the whole design (1,357, four partitions and the top)
draw 0.018 mW at SS idle, of which 0.006 mW is leakage, and 0.185 mW at full
load, when the gates of their stages pass edges. The design's idle and 25% ratios are
4.6% and 29.0% at SS and 2.5% and 27.9% at TT (limits 15% and 40%), and the
gated-flop share is 98.0% with the spare flops left out.


What failed or went unchecked
-----------------------------

* The top's ``equiv`` check left two spare flops undecided (``tool:`` row),
  so the top is not signed off and its release bars fail.
* The flat timing script failed on the translated address's latest arrival,
  so ``make own`` did not pass as a whole. Its other ten scripts passed.
* The hold-buffer target is missed at both levels.
* The spare cells were not used in a trial metal-only change, so no ECO
  through them was routed or timed. Their reach was measured on the placed
  database, before the tree stage moves the clock gates (design review,
  row 23).
* The two builds ran side by side on the same machine at 8 threads each.
  No build on another machine, or at another thread count, was compared.
* The ``.odb`` files from global routing on were compared through their DEF,
  which agreed, and differ as files in the order of their pin access points.

