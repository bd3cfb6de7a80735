Hold buffers at their cause
===========================

Release 1.1 carried 2,552 hold buffers at the top for 2,753 flops and 1,234
in each partition for 1,401 flops, nearly all of them HB4xp67. This record
traces them to their causes, gives the clock trees that were built to remove
the demand, and the trials that chose them at the tree stage and at global
routing, and the clean run that release 1.2 comes from.

Causes in release 1.1
---------------------

``make hold-causes`` (``scripts/hold_causes.tcl``) follows the earliest path
through every ``hold*`` instance of a database at FF and names its cause. A
shift or register path counts under "one clock gate" when both flops hang
below the same gate. The counts below come from the final databases of
release 1.1 (run record "Sign-off from one clean run").

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Cause
     - Partition
     - Top
   * - Shift links into SI, two clock gates
     - 635
     - 27
   * - Shift links into SI, one clock gate
     - 92
     - 483
   * - Register to register, two clock gates
     - 238
     - 796
   * - Register to register, one clock gate
     - 0
     - 19
   * - Ingress or request pins
     - 147
     - 715
   * - Other input pins
     - 5
     - 63
   * - Memory macro inputs
     - 117
     - 139
   * - Partition responses to the gather registers
     -
     - 229
   * - No timed path in functional mode
     - 0
     - 81
   * - Total
     - 1,234
     - 2,552

Three mechanisms account for nearly all of them.

* The partition's chains were cut in bands of height, so 539 of its shift
  links joined two leaves of the tree, and the top's chains, cut gate by
  gate, still crossed leaves inside a gate at 1,037 links. A shift link has
  no logic, so any unshared clock path fails it.
* The derates act on the part of two clock paths that is not shared. At the
  top the tree builder clustered the 31 gates of ``clk`` four at a time over
  the whole die and delayed them to the partitions' insertion below those
  clusters, and the balancing step added chains of 4 to 9 BUFx4f ahead of
  39 of the 41 gates. The gates of consecutive stages in the west bay thus
  parted some 140 ps (FF) from the clock input and carried about 200 ps of
  unshared tree each. In the partition the stage gates part at the second
  level of a 160 ps tree, and the stages P1, P2 and P3 are clocked in
  rising order (165, 172 and 182 ps at FF), against the direction of their
  data.
* Memory macro inputs need 50 ps of hold (60 ps after the 10% derate on the
  typical-only view), and the macros were clocked with the registers.

Plan
----

The trees that release 1.2 builds are given in the specification (Clock
trees). In short:

* Both levels stitch each chain again leaf by leaf once the tree is built,
  keeping its flops and its first and last flop, so the chain lists, the
  partition's scan ports and the top's chain through the partitions do not
  change.
* The partition's bank macros are clocked ahead of the registers: each macro
  pin gets its own buffer on its bank gate's output, and the bank gates take
  their clock ahead of the tree builder's delay buffers.
* The top's partitions hang on a trunk of their own, the top's gates and
  ungated leaves on hubs grouped by place, and a chain at the root that all
  register paths share brings the registers to the partitions. Balancing
  delay that all branches of a hub need sits ahead of the hub. The macros'
  gates are balanced 40 ps (SS) ahead of the registers.
* The port registers are not clocked ahead of the tree. The reasons are
  worked out in the specification (Clock trees): in the partition the
  request registers would need about 45 ps (SS) against the 50 ps port-skew
  limit, and at the top the ingress gates' enables have no setup to give.
  Their demand falls only with the insertion delay.

The partition's own insertion delay was not brought down. Its tree is the
tree builder's below the root gate, at 263 ps (SS), and the top's registers
sit at the partitions' pin arrival plus that delay.

Trials at the tree and global routing
-------------------------------------

Each trial started from the release 1.1 scan database of its level (the
partition's from its placement where the chains changed), with the release
1.1 partition views at the top. The counts are ``hold*`` instances after the
tree's repair (10 ps margin) and after global routing's repair (15 ps).

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Trial
     - Level
     - After the tree
     - After global routing
     - Kept
   * - Release 1.1, same stages
     - partition
     - 964
     - 1,234 final
     -
   * - Chains by leaf, macros on their gates (ICGx5)
     - partition
     -
     -
     - no: macros 37 ps late at SS
   * - Chains by leaf, macros on their own buffers
     - partition
     - 371
     - 518
     - yes
   * - The same, gates balanced as at the top
     - partition
     - mean insertion 315 ps at SS, +50
     -
     - no
   * - The same, P1 and P2 gates delayed by two and one BUFx4f
     - partition
     -
     - 549 (request pins 238, P1 to P3 169)
     - no
   * - The same, P2 and P3 gates one tree level earlier
     - partition
     -
     - 647 (P3 to P4 272)
     - no
   * - Release 1.1, same stages
     - top
     - 1,690
     - 2,549
     -
   * - Chains by leaf, macros ahead, partitions on their own trunk, common
       root delay
     - top
     - 1,371
     -
     - no: gates still clustered over the die, 583 balance buffers
   * - The same, gates and ungated leaves on hubs, hub delay hoisted
     - top
     - 921
     - 1,505
     - yes
   * - The same, trunk repeated every 40 um in place of 80
     - top
     - latest partition 536 ps at SS, against 477
     -
     - no
   * - The same, each clock balanced to its own latest branch
     - top
     -
     - 1,455
     - yes
   * - The same, registers balanced 20 ps (SS) ahead of the partitions
     - top
     -
     - 1,210 (partition responses 85, against 246)
     - yes

In the first partition trial the macros hung straight on their bank gates.
An ICGx2 driving three 25 fF macro clock pins over 40 um was far slower than
the two buffer levels it replaced, and the macros came 180 ps after the
registers at SS, and still 37 ps after with the gate sized to ICGx5. A buffer of its own at each macro pin clocks the
macros 28 ps ahead at SS and 24 ps at FF, and cut the macro-input buffers
from 80 to 13 after the tree.

Balancing the partition's gates with BUFx4f, as the top does, chased a
target that rose with each pass (267, 273 and 291 ps at SS) and raised the
mean insertion by 50 ps. Delaying the P1 and P2 gates put the pipeline in
falling order and cut the P1-to-P3 buffers from 241 to 169, but made the
request registers later by 30 ps at SS, and their buffers rose from 147 to
238.

At the top, the first trial kept the tree builder's clustering of the gates.
Before balancing, the latest branch (482 ps at SS) stood 85 ps after the
median, so the balancing still put 583 BUFx4f below the branch points. With
the gates and ungated leaves on hubs by place, the gates of the ingress and
translation stages share their clock path down to their hub, and the
register-to-register buffers after the tree fell from 537 to 130. The
remaining top demand is set by the port and partition paths, whose clock
paths part at the root: ingress 532, partition responses 245 and
register-to-register 362 after global routing.

Moving the P2 and P3 gates one level up the partition's root tree clocked
them some 40 ps earlier at SS and put P1 to P3 in falling order, but P3 then
launched into P4 that much earlier, and 272 buffers went between them.

The first hub trial balanced the fabric clock's branches to the latest core
branch, so each fabric gate hung on a chain of some 20 BUFx4f of its own,
and an AHB input reached a gate's enable 2.4 ps late at SS at global routing
(design review, row 18). Each clock is now balanced to its own latest branch,
and the fabric tree is brought to the core's mean by 18 buffers at its root.
That took 256 balance buffers in place of 474, setup after global routing's
repair came to +15.6 ps at SS, and the top held 1,455 hold buffers there.

The partitions' responses reach the gather registers through the trunk, the
partition's own tree and the gather branch, none of which the timer shares
with the capture, so most of the 264 response bits took a hold buffer.
Balancing the top's registers 20 ps (SS) ahead of the partitions, from the
responses' setup slack of some 600 ps, cut those buffers from 246 to 85 at
global routing and the top's total from 1,455 to 1,210. The lead costs the
partitions' scan outputs, timed into the top's scan ports in functional
mode, 20 ps of setup (12.5 ps left flat in the trial), and brings the
earliest requests some 7 ps before the partitions' 0 ps early budget, which
the partitions' own hold buffers cover (design review, rows 19 and 20). Setup at global routing came to +0.8 ps at SS before the
routed repair. In that trial the root chain stopped 20 ps short of where the
committed flow stops it, and the balancing below the hubs made up the rest.

Repeaters every 40 um on the partitions' trunk, to bring the partitions and
so the whole top earlier, made the trunk slower: the latest partition came at
536 ps at SS, against 477 ps with repeaters every 80 um.

In the partition's trial through the routed repair, the repair's SLVT swaps
left setup at +1.3 ps at SS, against +6.7 ps in release 1.1, because they
acted only on failing paths. They now reach every path within 10 ps in the
partition and 20 ps at the top, which gave +17.0 ps on the same database
with the SLVT share at 20.4%.

The first build
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
``d0b1f56`` with ``build/`` linked to an empty folder. Four earlier starts
were stopped before their top was routed, each for a change that the
trials above then made: the fabric clock's balancing, the routed repair's
setup margin, the top's 20 ps lead and the chains' ends. In the start of
commit ``9bf1996`` the
partitions' scan outputs missed setup by 49.5 ps at SS at the top's global
routing, because the gate-ordered chains of the partition ended across it
from their scan outputs, and its arc from the clock to ``scan_out[1]`` had
grown from 364 to 458 ps at SS. Each chain now starts and ends at the flops
nearest its ports.

The build of ``d0b1f56`` then stopped in the top's routed repair:

.. code-block:: text

   Error: eco.tcl, 68 TypeError in method 'sta_to_db_inst', argument 1 of type 'Instance *'

With its new setup margin of 20 ps, the repair took in the paths to the
top's scan outputs and passed the output port to the timer's cell lookup.
Commit ``eb1382e`` steps over ports, and the build went on in the same folder
with ``make -o build/rvu_lane/eco.odb lane top`` and the sign-off of both
levels with ``--record``. The partition passed. The top failed one check:

.. code-block:: text

   fail slew/func/TT: 211.48 ps (at most 60), u_core_reset.u_reset_sync.first_stage_reg/CLK; 47 of 2753 pins over

The 47 pins hung on four leaves of the tree builder that had also driven
clock gates. Once the gates moved to their hubs, each kept only its ungated
registers, 15 to 21 of them, and its buffer stayed where the gates had been,
80 um from them. The trials had not measured clock slew. Commit ``bb47319``
makes the routed repair split every clock leaf of the top wider than a sink
cluster (30 um) into clusters, each on a BUFx12f at its centre, before its
hold repair. The top's routed repair ran again from the same routed
database, with ``make -o build/rvu_lane/eco.odb -o build/rvu_top/route.odb
-o build/rvu_top/place.odb lane top``. It split four leaves over eight
buffers, but not the four that failed, whose registers lie within 15 um, and
the sign-off failed again with 206.37 ps at the same 47 pins. Commit
``0a26891`` counts the leaf's buffer in the span, and the routed repair ran
once more in the same way and split eight leaves over twelve buffers. The
top was then signed off with ``--record``, and ``make own`` and
``make views`` ran, as ``make signoff`` runs them after the flow.

A first try at that continuation, started before the top's stages were held
with ``-o``, ran the partition's synthesis to placement again after the
settings changed, and was stopped. Those files came out identical byte for
byte to the trial build of the same commit's partition, and no later stage
of the partition was run again.

The partition's routed repair was not run again with the fixed scripts. It
had finished without meeting a port, since the old script stopped at the
first one, and the leaf splitting is off in the partition, so the fixed
scripts would have changed nothing there. Every other stage of both levels
ran once, from the clean clone.

That build gave ``SIGNOFF PASS`` at both levels (28 and 29 checks, and the
release bars), with 524 hold buffers in the partition and 1,446 at the top,
setup of +14.1 and +26.1 ps at SS and hold of +11.5 and +4.4 ps at FF
(partition, top). Its top hold lay under release 1.1's +7.0 ps. Release 1.2
does not come from it but from the clean run below.

The clean run of release 1.2
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran once, uninterrupted, on a clean
clone of commit ``dde2f1c`` with ``build/`` linked to an empty folder. It
rebuilt both levels from synthesis to GDS, ran the whole sign-off of each
with ``--record``, then ``make own`` and ``make views``, and finished without
an error in 146 min 44 s on 8 threads. Against the first build's continued
state, ``dde2f1c`` changes one setting: the top's routed repair keeps a hold
margin of 10 ps in place of 5, since the first build's final extraction read
the top's worst hold path 1.2 ps below the routed repair's estimate (+4.4
against +5.6 ps), and release 1.1's +7.0 ps is the floor.

The tree stage is not repeatable
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's synthesis, floorplan, grid, placement and scan databases came
out byte for byte as in the first build, and its tree database did not. Two
runs of the partition's tree stage from the clean run's scan database, one
after the other at 8 threads, gave logs that agree line for line up to the
last ``optimize_mirroring``, which mirrored 5,884 instances in one and 5,885
in the other, and the two databases differ from there. With address
randomization off (``setarch -R``) two more runs still differed in the same
way. One mirrored cell more or less changes each later stage: the
partition's global routing inserted 137 hold buffers in the clean run
against 153 in the first build, its routed repair started from -11.2 ps of
setup at SS against -4.9 ps and swapped 119 cells to SLVT against 30, and
its mean insertion delay rose from 265.8 to 271.6 ps at SS. The top
balances its tree to the partition's views, so its tree, its repairs and
its figures differ too. A rebuild of the same commit is therefore one more
sample, not a copy: the figures below are those of this run, and the first
build's show the spread that a rebuild can give.

Verdicts
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS rvu_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rvu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars (``signoff run signoff/LEVEL.toml --release``, each with its
own ``--out``) on the same databases gave ``SIGNOFF PASS``, 29 checks on the
partition and ``SIGNOFF PASS``, 30 checks on the top.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Release 1.1
     - First build
     - Release 1.2
     - Limit
   * - Partition setup at SS, hold at FF (ps)
     - +6.7, +9.9
     - +14.1, +11.5
     - +25.5, +11.0
     - 0
   * - Top setup at SS, hold at FF (ps)
     - +19.5, +7.0
     - +26.1, +4.4
     - +23.2, +6.6
     - 0
   * - Top clock slew at TT (ps)
     - 32.0
     - 34.0
     - 50.9
     - 60
   * - Port skew, partition and top (ps, worst corner)
     - 11.5, 17.6
     - 16.7, 26.8
     - 16.2, 26.5
     - 50
   * - IR drop, partition and top (worst rail)
     - 0.30%, 0.96%
     - 0.29%, 0.93%
     - 0.29%, 0.95%
     - 0.5%, 1.9%

Setup rose at both levels against release 1.1. The partition's hold rose
from +9.9 to +11.0 ps. The top's hold at FF is +6.6 ps, on the shift link
into ``t1_packet_operand[1]_reg/SI``, 0.4 ps under release 1.1's floor. The
routed repair's own report after its route read +10.1 ps, since it times the
rerouted layout with the parasitics extracted before its repair; the final
extraction read 3.5 ps less. It stands in ``signoff/pending`` as
``hold_slack``. The top's clock slew rose to 50.9 ps at TT, at
``t1_lane_valid[3]_reg/CLK``, within the 60 ps limit.

Hold buffers before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-causes`` on the final databases (the first build had 524 in the
partition and 1,446 at the top):

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Cause
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - Shift links into SI, two clock gates
     - 635
     - 5
     - 27
     - 28
   * - Shift links into SI, one clock gate
     - 92
     - 51
     - 483
     - 107
   * - Register to register, two clock gates
     - 238
     - 284
     - 796
     - 254
   * - Register to register, one clock gate
     - 0
     - 0
     - 19
     - 30
   * - Request pins
     - 147
     - 147
     - 0
     - 0
   * - Ingress pins
     - 0
     - 0
     - 715
     - 544
   * - Other input pins
     - 5
     - 6
     - 63
     - 58
   * - Memory macro inputs
     - 117
     - 15
     - 139
     - 91
   * - Partition responses to the gather registers
     - 0
     - 0
     - 229
     - 170
   * - No timed path in functional mode
     - 0
     - 0
     - 81
     - 81
   * - Total
     - 1,234
     - 508
     - 2,552
     - 1,363

The partition holds 508 hold buffers for 1,401 flops (0.36 a flop) and the
top 1,363 for 2,753 (0.50 a flop), against the target of one for every four
flops (350 and 690). Of the partition's 284 between two gates, 129 lie from
the P1 to the P2 gate and 113 from P2 to P3. Of the top's 254, 70 lie from
the T2 to the T3 packet gate and 62 from lane 1's ingress gate to its T2
gate. The target stays open in ``signoff/pending`` as ``hold_buffers``.

Power, area and the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Standard-cell power comes from ``scripts/power_loads.py`` in ``make own``, on
the final netlists with their parasitics and the activity of the locked
bench's runs ``idle``, ``quarter`` and ``workload``. It is given for the top's
own cells and for one partition (``u_lane0``). Placed instances and cell area
come from ``make block-figures``: standard cells and taps, without fill,
macros and partitions. The power figures rest on the typical-only macro views
at the macro pins, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - Partition 1.1
     - Partition 1.2
     - Top 1.1
     - Top 1.2
   * - Placed instances
     - 15,698
     - 14,975
     - 19,790
     - 18,344
   * - Standard-cell area (um2)
     - 1,809.2
     - 1,731.1
     - 2,506.7
     - 2,334.2
   * - Hold buffers
     - 1,234
     - 508
     - 2,552
     - 1,363
   * - Clock-tree buffers and inverters
     - 335
     - 329
     - 1,112
     - 903
   * - Mean insertion delay at SS, FF (ps)
     - 262.7, 156.6
     - 271.6, 161.8
     - 572.3, 356.3
     - 480.1, 287.2
   * - Cell power at SS, idle (mW)
     - 0.283
     - 0.298
     - 2.442
     - 1.614
   * - Cell power at SS, 25% load (mW)
     - 3.082
     - 3.058
     - 6.495
     - 5.551
   * - Cell power at SS, full load (mW)
     - 11.454
     - 11.384
     - 15.418
     - 14.111
   * - Cell power at TT, idle (mW)
     - 0.041
     - 0.043
     - 2.668
     - 1.682
   * - Cell power at TT, 25% load (mW)
     - 3.530
     - 3.486
     - 7.691
     - 6.567
   * - Cell power at TT, full load (mW)
     - 13.732
     - 13.613
     - 18.650
     - 17.075
   * - Cell leakage at SS, idle (mW)
     - 0.282
     - 0.297
     - 0.270
     - 0.244
   * - Cell leakage at SS, full load (mW)
     - 0.179
     - 0.188
     - 0.208
     - 0.185

The partition's leakage at SS rose by 5% over release 1.1 (0.289 mW at idle
in the first build), and its SLVT share is 21.4% of its cells, against 20.9%
in the first build. The idle and quarter ratios of the whole design
are 4.7% and 29.1% at SS and 2.6% and 28.0% at TT, within 15% and 40%.

Own checks
~~~~~~~~~~

``make own`` in the same run:

.. code-block:: text

   PASS: the sign-off sources are the grid's bumps
   PASS clock-gated flop share 98.0% (target at least 90%)
   PASS SLVT share 17.2% (target at most 32%)
   PASS four-state reset: no control output unknown after reset
   PASS memory enables: idle quiet, 80 operations each enabled only their own bank
   PASS activity: 12 runs
   PASS power at idle, quarter and full load: TT idle 2.6%, TT quarter 28.0%, SS idle 4.7%, SS quarter 29.1% (at most 15% and 40%)
   PASS grid-only IR drop at 1.25x full load, estimate: rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.92% (share 2.375%), rvu_lane VDD 0.33% (share 0.625%), rvu_lane VSS 0.32% (share 0.625%)
   PASS scan shift: every chain of rvu_lane and rvu_top shifts as listed
   PASS scan enable: every scan flop and partition takes scan_en through buffers alone, so no scan input reaches a register while it is held at 0
   PASS flat timing: worst setup 25.5 ps and hold 6.6 ps over both modes at SS and FF

Flat timing (``scripts/flat_timing.sh``):

.. code-block:: text

   level     mode   corner  setup WNS  setup TNS   hold WNS   hold TNS
   rvu_top   func   SS           25.5        0.0       11.9        0.0
   rvu_top   func   FF          145.9        0.0        6.6        0.0
   rvu_top   shift  SS         3995.2        0.0       11.9        0.0
   rvu_top   shift  FF         4472.2        0.0        6.6        0.0
   func FF: worst paths across the partition boundary, slack in ps
     setup into partitions                 457.5
     setup out of partitions               145.9
     hold into partitions                   31.7
     hold out of partitions                 11.9
   func FF: hold inside each partition against the partition alone (11.0 ps)

Pictures
~~~~~~~~

.. image:: images/rvu_top_final.png

The picture above is the routed top of this run, and
``runs/images/rvu_lane_final.png`` the partition's.

A second round of the routed repair
-----------------------------------

After the clean run, main's routed repair runs in two rounds at both levels.
The first round is the routed repair as before, from ``route.odb`` and its
extraction to ``eco1.odb``. ``flow/extract.tcl`` then extracts ``eco1.odb``
in a session of its own, and the second round runs the same script from
``eco1.odb`` with that extraction to ``eco.odb``. A round with nothing within
its margins routes nothing. The cause it removes: a round times its rerouted
layout with the parasitics extracted before it, and in the clean run the
top's first round read +10.1 ps of hold after its route where the final
extraction read +6.6 ps.

It was measured only as a continuation of the clean run, not in a clean run
of its own. A copy of the clean run's build folder was taken, the top's
first-round database was taken as ``eco1.odb``, and ``make -o
build/rvu_lane/eco.odb top`` ran the top's extraction, second round, final
database, GDS and timing reports with the two rounds applied to
``dde2f1c`` (the grouping procedure below was added after it). The
partition was not run again. The second round read the same slacks as the
clean run's final report (+23.2 ps of setup at SS, +6.6 ps of hold at FF),
found 11 endpoints within its 10 ps hold margin, inserted 11 hold buffers and
routed the top again in 26 min.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (top)
     - Clean run
     - Second round
   * - Setup at SS, hold at FF (ps, final report)
     - +23.2, +6.6
     - +24.7, +9.7
   * - Flat timing, worst setup and hold (ps)
     - +25.5, +6.6
     - +25.5, +10.6
   * - Hold buffers
     - 1,363
     - 1,374

The top's sign-off on that continuation (``signoff run signoff/rvu_top.toml``
with its own ``--out``, no ``--record``) gave:

.. code-block:: text

   SIGNOFF PASS rvu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with setup +24.7 ps and hold +9.7 ps, and the figures within the record's
tolerance of the release's ``runs/signoff.csv``. Its first try failed
``levels`` and ``record``, since the copied folder lacked the partition's
sign-off run and the clone's ``runs/signoff.csv`` was the first build's; it
passed once both were copied in. The second round thus lifts the top's hold
above release 1.1's +7.0 ps at the cost of 11 hold buffers, but it is not in
the release's databases, and a clean run of it is still to be made. The
continuation also ran ``scripts/flat_timing.sh`` (the table above); the rest of
``make own`` and ``make views`` were not run on it.

The same commit moves the grouping by place that the top's hubs and the
routed repair's leaf split both used into one procedure,
``group_by_place`` in ``flow/settings/openroad.tcl``. The top's tree stage,
run from the clean run's scan database with the old and the new scripts,
gave the same log and the same database byte for byte, and on the clean
run's routed top the procedure grouped the registers of all 302 clock nets
as the old loop did.
