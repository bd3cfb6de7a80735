Release 1.3: spare cells and partition budgets
==============================================

Release 1.3 puts spare cells on the base layers of both levels, makes a
rebuild repeat the databases, and gives the partition's pins budgets derived
from the top as built, which the top's flow now holds its request paths to.
The RTL, the testbench, the reference model and the activity bench did not
change. Against release 1.2 the flow changes in five places:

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
* ``flow/budgets.tcl`` puts the partition's budgets on the request pins of
  every partition in the top's repairs from the tree stage on, as output
  delays counted from the partition's mean clock arrival (specification,
  Partition boundary).

The clean run
-------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean
clone of commit ``6a8e9fc`` with ``build/`` linked to an empty folder. It
rebuilt both levels from synthesis to GDS, ran the whole sign-off of each
with ``--record``, then ``make own`` and ``make views``, and finished in
147 min on 8 threads with exit status 0. A second clone of the same commit
was built into a second empty folder with ``make lane top`` and ``make
views`` (118 min), started 37 min after the first, and the two builds were
compared (below).

This is the second clean run of release 1.3. The first, of commit
``e2627ad`` (174 min, exit status 2), gave the same partition and failed the
flat timing script on the translated address, which reached ``u_lane3``
837.4 ps after the partition's mean clock arrival against its 760 ps budget
(below, "The first clean run"). Commit ``6a8e9fc`` adds ``flow/budgets.tcl``
and the latency files that it reads, and changes nothing else that the
partition's build reads: its final database and views are the same as those
of ``e2627ad`` (final DEF and netlist the same without their dates, the
abstract LEF and the three Liberty views byte for byte). The partition's figures below are
therefore those of both runs.

Before the clean run, the change was judged on the top alone, from the
scan database of the ``e2627ad`` build: after the tree stage's repair, every
address pin met the held budget with the 40 ps repair margin, at the cost of
35 buffers and 341 resized cells against 5 and 184, and 684 hold buffers
against 683; at global routing, setup read -21.5 ps at SS (on the scan
outputs, which the routed repair closes, -18.2 ps before) and hold +20.9 ps
at SS and +14.3 ps at FF, as before. The clean run's tree stage and global
routing gave the same reports byte for byte. On the final databases of
``e2627ad``, the held constraint read -92.6 ps at ``u_lane3/req_addr[7]``,
5.2 ps under the flat figure less its 10 ps margin (-87.4 ps), which is the
difference between the view's mean register latency (246.1 ps) and the flat
one (251.2 ps), so the constraint binds a little inside the budget.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 58 s
   SIGNOFF OPEN rvu_top (not signed off): 28 passed; open: equiv; not applicable: frozen, antenna, rebuilt, faults, record

(The cause given below for the undecided flops was not shown and is
withdrawn: the run record "Spare flops through reset" finds that reset
leaves those flops unclocked, and release 1.4 fixes it in the flow.)

The equivalence step of the sign-off command runs ABC with a fixed limit of
1,000 conflicts (``&fraig -x -C 1000; &sat -a -z -C 1000``, from the check's
``abc.log``), and leaves the next state of two of the 45 spare flops of the
top undecided, ``spare_gather3_sdfh_1`` and ``spare_gather3_sdfh_2``, as in
the first clean run. The partition's 33 spare flops and the top's other 43
are proved. Both undecided flops take D from their group's TIELO and SE from
``scan_en`` (``make spare-cells`` and ``scripts/scan_functional.py`` on the
same databases), so with ``scan_en`` at 0, the mode in which the check
compares, their next state is 0. A run of the check alone with
``patience = 16`` in place of 4 gave the same result on the first run's
databases, so the limit does not follow the patience setting, and the
installed command (signoff 1.6d) gave the same again on them. The item
stands in ``signoff/pending`` as ``rvu_top:equiv:registers`` with a reason
that starts with ``tool:``, so the top's verdict is open.

The release bars (``signoff run signoff/LEVEL.toml --release``, each with its
own ``--out``) on the same databases gave ``SIGNOFF PASS``, 29 checks, on the
partition and ``SIGNOFF FAIL`` on the top (29 passed, ``equiv`` failed).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (sign-off)
     - Release 1.2
     - First run (``e2627ad``)
     - Release 1.3 (``6a8e9fc``)
     - Limit
   * - Partition setup at SS, hold at FF (ps)
     - +25.5, +11.0
     - +23.0, +10.6
     - +23.0, +10.6
     - 0
   * - Top setup at SS, hold at FF (ps)
     - +23.2, +6.6
     - +25.3, +10.0
     - +36.7, +11.4
     - 0, and +7.0 for hold
   * - Top clock slew at TT (ps)
     - 50.9
     - 44.0
     - 42.6
     - 60
   * - Port skew, partition and top (ps, worst corner)
     - 16.2, 26.5
     - 18.9, 22.0
     - 18.9, 17.0
     - 50
   * - IR drop, partition and top (worst rail)
     - 0.29%, 0.95%
     - 0.29%, 0.92%
     - 0.29%, 0.92%
     - 0.5%, 1.9%

The partition's worst setup path runs from ``p3_forward_select[0]_reg`` to
``r_word[56]_reg`` and its worst hold from ``u_execute.r2_word[8]_reg`` to
``u_execute.r3_word[8]_reg``. The top's worst setup is ``ing_valid`` into
the enable of ``u_ingress.g_lane[0].u_lane_gate.u_icg`` (+36.7 ps), then the
shift output ``u_lane2/scan_out[2]`` to ``scan_out[10]`` (+42.1 ps); its
worst hold at FF runs from ``u_ingress.g_lane[3].lane_fields[67]_reg`` to
``u_translate.g_lane[3].t2_fields[67]_reg`` at +11.4 ps, above release 1.1's
floor of +7.0 ps, so ``hold_slack`` stays out of ``signoff/pending``. The
routed repair's two rounds read +10.9 and +10.6 ps of hold at FF after their
routes, and the flow's final report +11.4 ps.

A rebuild repeats
-----------------

``scripts/compare_builds.py`` compares two build folders: every stage
database of both levels as DEF, the final netlists, DEF and parasitics and
the partition's views as text without the ``*DATE`` line, the final GDS of
each level byte for byte with the dates of its library and structure records
set to zero and by an XOR of every layer, and with ``--handoff`` every file of
``build/handoff``. On the two builds of ``6a8e9fc``
(``openroad -python -exit scripts/compare_builds.py FIRST SECOND --handoff``,
13 min):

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
   rvu_top spares.odb as DEF (87660 lines): same
   ...
   rvu_top final.odb as DEF (778139 lines): same
   ...
   rvu_top final.gds with dates masked: same
   rvu_top final.gds XOR (0 polygons over 43 layers): same
   handoff manifest.csv without *DATE: DIFFERENT
   handoff rvu_lane/rvu_lane.gds with dates masked: same
   ...
   handoff rvu_top/rvu_top_shift.sdc without *DATE: same
   FAIL builds differ: 1 of 57 items compared differ and 0 are missing, such as handoff manifest.csv without *DATE

The 36 items of the builds themselves and the 20 views agree, and the
manifest differs as it must (below). The two builds of ``e2627ad`` gave the
same result without ``--handoff`` (``PASS builds identical: 36 items``) and
the same with it.

To see it fail, it was given the release 1.2 build (in ``/var/cache/zogno-rvu/clean13``) against the first run's build:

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
2,375.8 um2 at the top, ``make block-figures``), the spares take 1.9% and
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
the first clean run, on release 1.2's placed databases. With the spare clock gates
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
   :widths: 20 14 10 14 10 16 16

   * - Pins
     - Top, latest (SS)
     - Budget
     - Top, earliest (FF)
     - Budget
     - First run, latest, earliest
     - Release 1.2, latest, earliest
   * - ``req_addr``
     - 722.9
     - 760
     - 71.1
     - 50
     - 837.4, 65.9
     - 723.5, 63.0
   * - ``req_op``
     - 390.5
     - 600
     - 67.3
     - 35
     - 390.0, 43.1
     - 403.6, 45.4
   * - ``req_operand``
     - 429.4
     - 600
     - 7.8
     - -10
     - 444.2, 4.9
     - 453.1, 2.1
   * - ``req_pkt_operand``
     - 416.8
     - 600
     - 17.8
     - 0
     - 418.6, 15.3
     - 401.2, 11.4
   * - ``req_cond``
     - 435.0
     - 600
     - 10.8
     - -5
     - 453.9, 8.2
     - 407.9, 9.8
   * - ``req_valid``
     - 592.5
     - 650
     - 68.6
     - 40
     - 611.6, 52.1
     - 618.6, 52.2
   * - ``clk_en``, ``rst_n``
     - 134.6
     - 200
     - 5.3
     - -5
     - 152.0, 7.9
     - 163.6, 5.7
   * - ``scan_in``
     - 5,323.9 (shift)
     - 5,400
     - 16.8
     - 10
     - 5,332.1, 14.2
     - 5,326.3, 22.1

For the responses the top needs at most 257.6 ps of its 600 ps at SS, and
its gather registers require the value, status and valid bits to arrive no
earlier than 31.4, 28.1 and 10.4 ps at FF, within the 40, 35 and 25 ps of
the budgets. The partition's own side is judged by its sign-off (output hold
at FF +17.8 ps, output setup at SS +127.6 ps), and is the same as in the
first run. Flat hold of every path out of the partitions is +9.5 ps at FF
(``u_lane2/rsp_value[57]_reg`` to ``u_gather.g_lane[2].value[57]_reg``),
which is also the design's worst flat hold (``make own``, flat timing: worst
setup +23.0 ps and hold +9.5 ps over both modes, against +19.3 and +7.7 ps
in the first run).

Every latest and earliest arrival is met, so design review rows 19 and 20
are closed by this run. The address, held by ``flow/budgets.tcl`` to 760 ps
less 10 ps in the top's repairs, reaches ``u_lane2/req_addr[6]`` 722.9 ps
after the partition's mean clock arrival, 37.1 ps inside its budget; the
routed repair's last round read the held constraint there at +20.1 ps, and
the 17 ps between the two are the 10 ps margin, the 5.1 ps between the
view's latency and the flat one, and the final extraction. The other
request buses keep 57 ps or more. The earliest arrivals, held by the same
file at FF, moved 2 to 24 ps later than in the first run, and the request
pins took 3 of the top's hold buffers. ``signoff/pending`` no longer holds
``partition_budgets``.

The first clean run
~~~~~~~~~~~~~~~~~~~

The clean run of ``e2627ad`` (174 min, exit status 2) gave the same
partition, ``SIGNOFF FAIL`` on the top (28 passed, ``equiv`` undecided on
the same two spare flops, before the ``tool:`` row was listed) and a flat
timing failure on the address: the top's flow timed the requests against the
views alone, which lost the address pins' hold buffers once the early budget
rose to 50 ps and so required less of the top, and its repair left the
address at 837.4 ps against 723.5 ps in release 1.2. Every path still met
setup, by +26.4 ps at sign-off through the views and +31.1 ps flat. Its top
had setup +25.3 ps and hold +10.0 ps at sign-off, and +19.3 ps and +7.7 ps
flat. Its two builds compared as those of ``6a8e9fc`` do.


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
     - 152
   * - Register to register, two clock gates
     - 284
     - 335
     - 254
     - 340
   * - Register to register, one clock gate
     - 0
     - 0
     - 30
     - 34
   * - Request pins
     - 147
     - 132
     - 0
     - 3
   * - Ingress pins
     - 0
     - 0
     - 544
     - 585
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
     - 1,322

The partition's request pins lost their hold buffers on the address, opcode
and valid bits, whose earliest budgets now lie 35 to 50 ps after the mean,
and keep one on each operand and condition bit (132). The responses' new
minimum output delays cost 38 buffers behind the P5 registers, and saved the
top 125 at the gather registers. Between the P1, P2 and P3 gates the
partition took 243 against 242, and its register paths from P5 to P6 62.
The top lost every buffer at its macro inputs. Held to the request budgets,
the top took 3 hold buffers at the partitions' request pins, and 1,322 in all
against 1,315 in the first run (ingress 590, shift links 172, register paths
369 there). The target of one hold buffer for every four flops (350 and 690)
is not met, and ``hold_buffers`` stays in ``signoff/pending``.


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
     - 18,594
   * - Of them spare cells
     - 0
     - 253
     - 0
     - 345
   * - Standard-cell area (um2)
     - 1,731.1
     - 1,776.5
     - 2,334.2
     - 2,375.8
   * - Of it spare cells (um2)
     - 0
     - 34.5
     - 0
     - 47.0
   * - Hold buffers
     - 508
     - 609
     - 1,363
     - 1,322
   * - Clock-tree buffers and inverters
     - 329
     - 328
     - 903
     - 883
   * - Mean insertion delay at SS, FF (ps)
     - 271.6, 161.8
     - 270.3, 161.1
     - 480.1, 287.2
     - 491.2, 293.7
   * - Cell power at SS, idle (mW)
     - 0.298
     - 0.294
     - 1.614
     - 1.599
   * - Cell power at SS, 25% load (mW)
     - 3.058
     - 3.076
     - 5.551
     - 5.568
   * - Cell power at SS, full load (mW)
     - 11.384
     - 11.466
     - 14.111
     - 14.214
   * - Cell power at TT, idle (mW)
     - 0.043
     - 0.043
     - 1.682
     - 1.659
   * - Cell power at TT, 25% load (mW)
     - 3.486
     - 3.513
     - 6.567
     - 6.577
   * - Cell power at TT, full load (mW)
     - 13.613
     - 13.722
     - 17.075
     - 17.187
   * - Cell leakage at SS, idle (mW)
     - 0.297
     - 0.292
     - 0.244
     - 0.247
   * - Cell leakage at SS, full load (mW)
     - 0.188
     - 0.186
     - 0.185
     - 0.187

The spare cells of the whole design (1,357, four partitions and the top)
draw 0.018 mW at SS idle, of which 0.006 mW is leakage, and 0.185 mW at full
load, when the gates of their stages pass edges. The design's idle and 25% ratios are
4.6% and 29.1% at SS and 2.5% and 27.9% at TT (limits 15% and 40%), and the
gated-flop share is 98.0% with the spare flops left out. The partition's
figures are those of the first run, whose partition is the same. Against
the first run's top (18,578 instances, 2,373.1 um2, 1,315 hold buffers, cell
power 1.585, 5.560 and 14.198 mW at SS, leakage 0.233 mW at idle), holding
the request budgets cost the top 16 instances, 2.7 um2 and 0.014 mW of
leakage at SS idle, from the address paths' larger and SLVT cells (SLVT
share 16.7% of the design's cells against 16.5%).


What failed or went unchecked
-----------------------------

* The top's ``equiv`` check left two spare flops undecided (``tool:`` row),
  so the top is not signed off and its release bars fail.
* Every script of ``make own`` passed in this run. In the first run the
  flat timing script failed on the translated address's latest arrival.
* The budgets that ``flow/budgets.tcl`` puts on the request pins bind in the
  flow's repairs only. Sign-off times the partitions by their views, and only
  the flat timing script of ``make own`` judges the budgets. A review of the
  constraints on this build's final top (every one of the 592 held pins'
  required times equals the partition's mean plus its budget, less the
  margin at SS, which ``make budget-constraints`` now checks:
  ``PASS budget constraints: 592 request pins, required times within 0.00 ps
  of the mean clock arrival plus the budget``)
  found five weaknesses, listed as design review rows 26 to 30: the scan
  inputs' earliest budget is not held (met flat with 6.8 ps), the views'
  latency is measured with an ideal clock edge, the repairs' margins stack,
  the flow relies unchecked on how OpenSTA takes a reference pin, and it
  takes the partition's uncertainty for the top's.
* The hold-buffer target is missed at both levels.
* The spare cells were not used in a trial metal-only change, so no ECO
  through them was routed or timed. Their reach was measured on the placed
  database, before the tree stage moves the clock gates (design review,
  row 23).
* The two builds ran side by side on the same machine at 8 threads each,
  the second started 37 min after the first. No build on another machine, or
  at another thread count, was compared.
* The ``.odb`` files from global routing on were compared through their DEF,
  which agreed, and differ as files in the order of their pin access points.

