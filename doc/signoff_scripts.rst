Sign-off scripts
================

The ``signoff`` command judges timing, layout, function and power of each
level, but several targets of the specification lie outside it. The scripts in
``scripts/`` measure those targets on the design as built. Each prints its
progress, ends with a line that starts with ``PASS`` or ``FAIL``, and exits
non-zero on a failure. A missing input, a line it cannot read or a tool that
fails gives ``FAIL``, never a pass. Run them from the root of the checkout.
Their outputs go to ``build/scripts/``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Script
     - Target
     - Command
   * - Clock-gated flops
     - at least 90%
     - ``python3 scripts/clock_gate_share.py [--lane NETLIST] [--top NETLIST]``
   * - SLVT cells
     - at most 32%
     - ``python3 scripts/slvt_share.py [--lane NETLIST] [--top NETLIST]``
   * - Four-state reset
     - no unknown control output
     - ``scripts/icarus_harness.sh reset_unknowns [RTL_DIR]``
   * - Memory enables
     - idle quiet, own bank only
     - ``scripts/icarus_harness.sh memory_enables [RTL_DIR]``
   * - Power at three loads
     - idle at most 15%, quarter at most 40% of full load, at SS and TT
     - ``python3 scripts/power_loads.py [--corner TT|SS|FF]... [--lane NETLIST] [--top NETLIST] [--spef-top SPEF] [--spef-lane SPEF] [--no-parasitics] [--out DIR]``
   * - Grid-only drop
     - 3% at 1.25 times full load, 2.375% top and 0.625% partition
     - ``python3 scripts/ir_map.py [--top-odb ODB] [--lane-odb ODB] [--power DIR] [--bump-size UM] [--out DIR]``
   * - Scan shift
     - every chain shifts as listed
     - ``python3 scripts/scan_shift.py [--level rvu_lane|rvu_top] [--lane NETLIST] [--top NETLIST] [--seed N]``
   * - Flat timing
     - setup and hold met flat in both modes at SS and FF, partition pins within the partition's budgets
     - ``scripts/flat_timing.sh [--lane NETLIST] [--lane-spef SPEF] [--top NETLIST] [--top-spef SPEF]``

The netlists default to ``build/rvu_lane/synth.v`` and
``build/rvu_top/synth.v``. Once the layouts are final, give the final netlists
with ``--lane`` and ``--top``. The power, scan shift and flat timing scripts
read the final netlists unless told otherwise.

Clock-gated flops
-----------------

``clock_gate_share.py`` reads both netlists and the kit's Liberty, which tells
it the flops, the integrated clock gates, and the buffers and inverters. It
follows each flop's clock pin back through buffers and inverters. A flop
counts as gated when the trace reaches a clock gate. A trace that ends at a
port or at other logic counts as ungated and is listed by its root. The share
is printed for the partition, for the top's own flops, and for the whole
design with every partition instance of the top counted. The whole design is
judged.

Spare cells, whose instance names begin with ``spare_``, are left out of the
share. The spare flops are clocked behind existing gates, so counting them
would raise the share without gating any logic. They are traced like the
other flops, and a second table gives, for each level and the whole design,
the spare flops, how many of them are gated and the spare clock gates. A spare
clock gate has its output open, and one that clocks a flop fails the run.

SLVT cells
----------

``slvt_share.py`` counts the standard cells of each netlist by threshold
flavour, from the suffix of the cell name (``_L``, ``_R``, ``_SL``). Taps,
fill and decap cells are left out. Tie cells and clock gates count. Macros and
partition instances are not standard cells. Each level and the whole design
must stay at or below 32%.

Spare cells (names beginning with ``spare_``) are left out of the count and
the share, because the RVT and LVT spares would otherwise dilute the share.
They are printed apart, by flavour, for each level and the whole design.

Four-state reset
----------------

``scripts/reset_unknowns.sv`` is an Icarus harness around ``rvu_top``, with
the RTL of ``rtl/``, the macro models of ``rtl/macros/`` and the kit's own
Verilog model of the clock gate. Every input but the clocks and resets starts
at 0. ``hresetn`` is held low for four ``hclk`` cycles and ``rst_n`` for 40 ns,
the minimum lengths of the specification (Interface, Resets). Six ``clk``
cycles after ``rst_n`` rises the harness samples, at every falling edge of
either clock for 200 ``clk`` cycles, the control outputs ``res_valid``,
``ahb_readyout``, ``ahb_resp`` and ``scan_out``, each partition's
``rsp_valid``, ``rsp_status`` and ``scan_out``, and the read and write enables
of all 51 macros through hierarchical names. Any X or Z fails the run.

Icarus 13 reads the RTL as it stands. It cannot take the edge-sensitive
``ifnone`` paths in the specify blocks of the kit's cell models and prints
"sorry" for each; the cells' function is unaffected.

Memory enables
--------------

``scripts/memory_enables.sv`` drives ``rvu_top`` in Icarus and counts, at
every macro, the clock edges and the edges at which its read or write enable
is high. It resets both domains and checks 300 idle cycles (``ing_valid`` and
``ahb_sel`` low) for no enable and no macro clock edge. It then writes and
reads back one segment table entry per lane over AHB, checks idle again, and
sends single operations to one row of every bank of every lane: set, a
compare that fails, add both, read, and a write of field 2. Each must read the
three macros of its own bank once, write exactly the fields that its function
changes, read the segment table once, and leave every other macro without an
enable. A last idle stretch closes the run.

Power at three loads
--------------------

``power_loads.py`` simulates three runs of the bench on the two final
netlists with Verilator and computes their power in OpenSTA at the slow and
the typical corner. Each load comes from the run that ``design.json``
registers for its test, seed included, and the script names that run in its
output.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Load
     - Bench run
     - Activity
   * - idle
     - ``+test=idle +seed=2``
     - 6,000 cycles with clocks running, no packet and AHB quiet
   * - quarter (25%)
     - ``+test=quarter +seed=3``
     - 5,000 cycles with each lane busy in a quarter of the cycles
   * - full
     - ``+test=workload +seed=1``
     - 6,000 cycles of back-to-back updates with toggling operands on every
       lane

The cell models are built by Yosys from the kit's Liberty, with the clock
gates modelled by hand as a latch and an AND, since Yosys has no model for a
Liberty state table. The bench writes no files, so ``scripts/power_dump.sv``
wraps it and writes a SAIF file of the design's activity. Each run goes
twice: the first gives the bench's verdict and the window that the bench
prints as ``window_start_ns`` and ``window_end_ns``, the second dumps that
window and stops at its end. Its log must match the first up to that point.
The activity does not depend on the corner, so each run is simulated once.

For each load and corner, OpenSTA (``scripts/power_report.tcl``, 4 threads)
then reads both netlists as one design, the Liberty of the corner,
``flow/sdc/rvu_top_func.sdc``, the parasitics and the activity. The
parasitics default to ``build/rvu_top/final.spef`` and
``build/rvu_lane/final.spef``, the latter read once for each partition
instance. Where the flow writes a SPEF for each corner, named like
``final_SS.spef`` beside the given file, that one is read at its corner, and
a path given with ``{corner}`` in it is filled in for each corner. The script
prints which file each corner read and the date of every netlist and SPEF.
``--no-parasitics`` leaves the parasitics out, for netlists before routing.

The script prints, for each corner, the standard-cell power of each load for
the top's own cells, each partition instance and the whole design, the cells'
leakage, and the ratio of idle and quarter load to full load at each level.
The whole design's ratios are judged at both corners against 15% and 40%.
The specification states its targets at SS (0.63 V, 100 C), where leakage
weighs most in idle, and TT is the corner of the sign-off power check. The
figures go to ``build/scripts/power/summary_SS.txt`` and
``summary_TT.txt`` (``--out`` moves them), which the drop analysis reads.

The macros have no characterized power, and their Liberty views are
typical-only and read at every corner. Their Liberty power, and every total
that includes it, is printed as an estimate and stays out of the ratios. The
cells that drive or load a macro pin take that pin's capacitance or slew from
the typical-only views, so the script also prints their power (``beside``),
which bounds the part of the cell figures that rests on those views.

Spare cells stay in the cell power of every level and load, and so in the
ratios, because their leakage and the clock pins of the spare flops and gates
draw power in the layout. The ``spares`` column gives their power, and the
script names how many spare cells the design holds.

The run fails when a bench run fails on the netlist, when the activity covers
less than 95% of pins, when a driver with loads has no parasitics or only
part of them, when a figure of the report is missing, is not a number or is
negative, when the report does not hold exactly the four partitions and 51
macros, when OpenSTA stops, when a netlist or SPEF is rewritten during the
run, and when a ratio is over its limit at either corner.

You can see the check fail on parasitics that cover half of the partition's
nets. Keep the first 5,000 nets of its SPEF and run the slow corner alone:

.. code-block:: text

   awk '/^\*D_NET/ && ++nets > 5000 {exit} {print}' build/rvu_lane/final.spef > /tmp/lane_half.spef
   python3 scripts/power_loads.py --corner SS --spef-lane /tmp/lane_half.spef --out /tmp/power_bad

The first load then stops after an error that counts 245 drivers with partial
parasitics and 35,476 drivers with loads and none, and the run ends with
``FAIL power at idle, quarter and full load: the check could not run``.

Grid-only drop
--------------

``ir_map.py`` runs OpenROAD's ``analyze_power_grid`` through
``scripts/ir_map.tcl`` (4 threads) on the databases of both levels, by
default ``build/rvu_lane/place.odb`` and ``build/rvu_top/place.odb``, and on
the final ones with ``--lane-odb`` and ``--top-odb`` as ``make own`` gives
them. It uses the slow Liberty and the flow's wire resistances. The
specification sets the drop target at the slow corner, so the supply is
0.63 V. Every instance carries 1.25 times its full-load power: its Liberty
power at the activity of the ``workload`` run, plus the charge of the
specification for a macro (2.5 mW for each ``fakeregfile_128x64``, 4 mW for
the ``fakeram_256x128``). Each partition instance of the top is charged its
twelve macros and the cell and macro Liberty power of the busiest partition
at full load, taken from ``summary_SS.txt`` of the power run, with the
activity from its ``full.saif`` (``--power`` names the folder of that run).
Run ``power_loads.py`` first. The check stops when those figures are not of
the SS corner, when the summary or the activity is older than either
database, or when a netlist has changed since the power run, because the
charges would then come from another layout. The script prints every charge
and its current.

The partition is fed at its M6 supply pins. The top is fed at the bumps of
``build/rvu_top/reports/bumps.txt``, each taken as a square pad of 25 um
unless ``--bump-size`` says otherwise. Because the drops of the levels add,
the 3% at 1.25 times full load is shared as 2.375% for the top and 0.625% for
the partition, which are 1.9% and 0.5% at full load. The worst drop of each
rail in each run is printed with the instance where it lies, and the worst
cell, macro and partition. A last table gives the worst drop of each level on
each rail against its share, the top's being the larger of its two runs, and
the sum of both levels' worst drops against 3%. Every drop is an estimate,
because the macro currents are the charges and typical-only views.

The solver ties a partition's supply pins together, as if its own grid were
ideal, and draws its current from their centres, so that run of the top does
not see the macro strips inside the partitions. A second run of the top, the
``landings`` line of the table, takes the partitions off the grid and draws
their current at the landings instead: every M6 to M7 via array of the top
that stands on a partition's supply pin, listed in
``build/scripts/ir/rvu_top/landings.txt``. Each landing carries the instances of
the partition's own run that lie nearest to it, the macros cut into pieces of
about 1 um, so that the current of a macro strip loads the grid above it. The
``landings`` run is judged against the top's share, like the first. Before clock
tree synthesis each clock gate drives its whole gated net, which puts the
clock's switching current on one cell, and the partition's worst drop then
lies at a clock gate.

Each run writes one picture of its map, ``build/scripts/ir/ir_map_rvu_top.png``,
``ir_map_landings.png`` and ``ir_map_rvu_lane.png`` (``--out`` moves them),
which you can copy into ``runs/images/``. The VDD map stands above the VSS
map, each under a title with its worst drop and share. Each instance is drawn
in the colour of its drop, from blue for none to red for the larger of the
limit and the worst drop of either rail, and the bar below each map marks the
limit in white. White squares mark VDD bumps and black ones VSS bumps.

You can see the check fail on power figures older than the databases. Copy
the figures and activity of a power run, date them back, and give the copy
with ``--power``:

.. code-block:: text

   mkdir -p /tmp/power_old
   cp build/scripts/power/summary_SS.txt build/scripts/power/full.saif /tmp/power_old/
   touch -d 2000-01-01 /tmp/power_old/summary_SS.txt /tmp/power_old/full.saif
   python3 scripts/ir_map.py --top-odb build/rvu_top/final.odb --lane-odb build/rvu_lane/final.odb --power /tmp/power_old --out /tmp/ir_bad

The check then stops before any solver run, names the summary that is older
than the database, and ends with ``FAIL grid-only IR drop: the check could
not run``.

Scan enable in functional mode
------------------------------

``scan_functional.py`` reads the final netlist of each level and follows the
``SE`` pin of every scan flop and clock gate, and the ``scan_en`` pin of every
partition, back through buffers to its source. Each must reach the level's
``scan_en`` port and no other net. Spare flops are stitched on the chains and
are checked like the others.

A spare clock gate has ``SE`` and ``ENA`` tied low and ``GCLK`` open. Its
``SE`` is accepted from a tie-low cell as long as ``GCLK`` drives nothing,
because no register can then see the gate. A spare gate whose output has been
connected must take ``scan_en`` like any other gate, and a gate that is not a
spare never passes with a tied enable. The script prints, for each level, the
spare scan flops and the spare gates that it accepted. Functional mode holds ``scan_en`` at 0 by case
analysis, and an SDFH with ``SE`` at 0 takes ``D``, so this is the proof
behind the functional constraints' cut of setup from ``scan_in`` (OpenSTA
times the SI checks even though their Liberty condition on ``SE`` is false).
You run it as ``python3 scripts/scan_functional.py``, with ``--lane`` and
``--top`` to name other netlists.

You can see it fail on ``tests/cases/rvu_lane_scan_enable_tied.v``, a
partition of two scan flops whose second enable is tied low:

.. code-block:: text

   rvu_lane: 2 scan enable pins traced (0 at clock gates), 1 not driven from scan_en through buffers
   rvu_lane: spare scan flops 0, traced like the others; spare clock gates with SE tied low and GCLK open 0, accepted
     stage1/SE is driven from cell tie (TIELOx1_ASAP7_75t_R)
   FAIL scan enable: rvu_lane: 1 scan enable pins not driven from scan_en

In ``tests/cases/rvu_lane_gate_enable_tied.v`` the clock gate ``u_gate`` has
its ``SE`` tied low beside a spare gate with the same tie. The spare gate is
accepted and ``u_gate`` fails the run.

Scan shift
----------

``scan_shift.py`` simulates the final netlist of each level in Verilator with
``scan_en`` held high and the 100 MHz shift clock on both clock ports. The cell
models are built by Yosys from the kit's Liberty, with the clock gates written
by hand as a latch and an AND, and the macros are the models of
``rtl/macros/``. At the top, ``build/rvu_lane/final.v`` gives the ``rvu_lane``
module, so the chains that pass through the four partitions shift through the
partition's own netlist. The harness is ``scripts/scan_shift.sv``.

Every flop, latch and macro row starts at a random value, and the functional
inputs, resets and ``clk_en`` included, take new random values in every cycle.
Each scan input gets 128 alternating bits and then random bits of its own.
At each scan output the script looks for a window of 128 bits more than the
longest chain, from any scan input, at any delay up to 64 cycles past the
longest chain and in either polarity. A chain passes when its output repeats
its own scan input, and no other, after exactly the length and with the
inversion that ``build/LEVEL/reports/scan_chains.txt`` gives. SDFH has only
QN, so every stage inverts and a chain of odd length comes out inverted.

The script prints each chain's listed and measured length and inversion, and
the number of ones that it unloaded from its random start. A chain whose flops
all started equal would unload alternating bits, and that fails the run too.
The chain list must name every scan port of the level, and its first and last
flops must be scan flops of the netlist. The listed lengths must add up to the
scan flops of the level, with the partition's counted once for each instance.
Spare flops are on the chains, so they count among the scan flops, and the
script prints how many there are. Give another chain list with
``--lane-chains`` or ``--top-chains``. ``--seed`` changes the start state, the
pattern and the functional inputs. The simulations go to
``build/scripts/scan/LEVEL/``.

Flat timing
-----------

``flat_timing.sh`` times the whole design in OpenSTA through
``scripts/flat_timing.tcl``, in one session for each mode and corner, because
a session with several corners mixes their clock latencies. Each session reads
the Liberty of its corner (SS or FF) with the macros' typical views, both final
netlists, and links ``rvu_top``. It reads ``build/rvu_top/final.spef`` for the
top and ``build/rvu_lane/final.spef`` for each of ``u_lane0`` to ``u_lane3``
with ``read_spef -path``. It then reads ``flow/sdc/rvu_top_func.sdc`` or
``flow/sdc/rvu_top_shift.sdc`` with the clocks propagated, as after the tree.
The port budgets of the SDC then refer to the mean clock arrival over every
register of the design, the partitions' included.

In shift mode ``scan_en`` is left free, as in the flow's routed timing, because
OpenSTA passes no clock edge through a clock gate whose test enable is held at
1. That mode therefore times the functional and the shift paths of every
register at the shift clock.

A session stops with an error, and the script fails, when an input file or a
partition instance is missing, when a cell other than a tap or filler has no
Liberty, when a cell input has no driver, when a driver with loads has no
parasitics, or when the SDC names an object that the design lacks. An
undriven input is checked because the paths behind it would go untimed
without changing the slack.

The partition is first timed alone in the same way, with its own SDCs, as the
reference for the paths inside it. For each mode and corner of the top the
script then prints these figures:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Paths
   * - Setup and hold WNS and TNS
     - the whole design
   * - Boundary paths
     - the five worst setup and hold paths into and out of the partitions
   * - Hold inside each partition
     - the worst hold from a register of ``u_laneK`` to a register of
       ``u_laneK``, and its difference from the partition alone

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's constraints give the top a share of the cycle at every
partition pin (specification, Partition boundary). In each session of the top
the script measures what the top as built uses of that share, for each of
``u_lane0`` to ``u_lane3``. The budgets are read from the partition's SDC of
the same mode (``flow/sdc/rvu_lane_func.sdc`` or
``flow/sdc/rvu_lane_shift.sdc``), together with its clock period T and its
setup and hold uncertainty. Each pin takes the last ``-max`` and ``-min``
delay that names it, as in the SDC. A ``set_input_delay`` or
``set_output_delay`` line in any form other than ``{*}$REF -max|-min VALUE
PORTS``, with ``REF`` set from ``at_mean_arrival clk`` and ``PORTS`` a port
variable, ``[get_ports ...]``, ``[all_inputs]`` or ``[all_outputs]``, stops the
session, and so does a pin without a budget on either side. The reader is
``read_partition_budgets`` of ``flow/budgets.tcl``, which the top's flow uses
too, so that its repairs and this script take the same numbers; the case
``budgets_fixed_reference`` of ``make ci-cases`` shows it stopping on a delay
that does not count from the mean clock arrival.

Every figure is in ps from the partition instance's own reference, the mean
clock arrival at its registers in that corner, timed flat with the clocks
propagated. Each register's arrival is midway between its early and late clock
latency, and the macros are left out, as ``at_mean_arrival`` takes them in the
partition's sign-off. A request's arrival is the data arrival at the
partition's first cells behind the pin, so it includes the short wire inside
the partition up to them. A response's arrival and the top's required time
are taken at the partition's cell that drives the pin. The top's required time
comes from the worst path through the pin: the arrival at that cell plus the
path's slack for setup, or less the slack for hold.

.. list-table::
   :header-rows: 1
   :widths: 20 8 24 48

   * - Pins
     - Corner
     - Figure
     - Met when
   * - ``req_*``, ``clk_en`` and ``rst_n``, ``scan_in``
     - SS
     - ``latest``, the latest arrival
     - at most the ``-max`` input delay
   * - ``req_*``, ``clk_en`` and ``rst_n``, ``scan_in``
     - FF
     - ``earliest``, the earliest arrival
     - at least the ``-min`` input delay
   * - ``rsp_*``
     - SS
     - ``partition_latest``, the latest arrival
     - at most T less the setup uncertainty and the ``-max`` output delay
       (370 ps in functional mode)
   * - ``rsp_*``
     - SS
     - ``top_need``, T less the setup uncertainty and the top's setup
       required time
     - at most the ``-max`` output delay
   * - ``rsp_*``
     - FF
     - ``partition_earliest``, the earliest arrival
     - at least the hold uncertainty less the ``-min`` output delay (8 ps)
   * - ``rsp_*``
     - FF
     - ``top_hold_required``, the top's hold required time
     - at most the hold uncertainty less the ``-min`` output delay

On the responses both levels are held to one budget. The partition's
own sign-off makes its arrival no later than T less the uncertainty and the
``-max`` delay, and the top must not require the data earlier. The
uncertainty of the partition's SDC is counted once, as each level's own timing
counts it. The same holds for hold at FF, where the partition's sign-off keeps
its earliest arrival at the hold uncertainty less the ``-min`` delay or later.

The top's functional constraints cut setup from ``scan_in``, so the
partitions' ``scan_in`` pins have no latest arrival in that mode. The script
writes them as not timed, and shift mode times them against the shift
budget. Any other pin without a timed figure stops the session.

The pins are grouped by bus (``req_addr``, ``req_op``, ``req_operand``,
``req_pkt_operand``, ``req_cond``, ``req_valid``, ``clk_en`` and ``rst_n``,
``scan_in``, ``rsp_value``, ``rsp_status``, ``rsp_valid``), and each pin is
held to its own budget. For each partition, bus and figure, the log and the
summary hold one line with the figure at the worst pin, its limit and the
pin's name. The script lists them for every session of the top at the end.
The run fails on every figure of the top that misses its limit, and when a
session of the top writes another number of figures than it owes (56 in each
session, written as ``budget_expected``). The partition's own figures
``partition_latest`` and ``partition_earliest`` are printed as shown, not
judged, because the partition's sign-off judges its side of each budget in
the frame of its constraints, whose reference register takes the derates on
its clock path and reads some 28 ps later at FF than this mean (design
review, row 21).

The run passes when setup and hold WNS of the flat top are at least 0 in both
modes at both corners and every partition figure is met. The paths go to ``build/scripts/flat/LEVEL_MODE_CORNER.txt``
and each session's log and figures beside them. Until the top's final netlist
and parasitics exist, the script times the partition alone and fails.

Layout reports
--------------

``make budget-constraints`` runs ``scripts/budget_constraints.tcl`` on the
top's final database with its parasitics. It applies the flow's budget
constraints (``flow/budgets.tcl``) as the repairs do, and then, for every
request pin of every partition that they hold, takes OpenSTA's required time
at the output-delay end: at SS for setup and at FF for hold, and for the scan
inputs at FF alone. Each must equal the partition's mean clock arrival plus
the pin's budget, less ``budget_margin`` on the setup side, within 0.05 ps.
The mean is the clock pin's arrival, midway between early and late, plus the
partition's mean register latency at the transition that the top gives the
pin (late rising at SS, early rising at FF), read from the latency table that
the partition's view writes. A pin without an output-delay end fails. This
shows whether OpenSTA takes the reference pin's arrival as the constraints
assume (design review, row 29). The check also reads the clock uncertainty
of ``clk`` from both levels' functional SDCs and fails if they differ, since
the flow subtracts the top's while the partition's budgets were set against
its own (row 30). With ``BUDGET_MARGIN`` set, the constraints take that
margin while the check still expects the settings' one, and ``LANE_SDC``
names another partition SDC for the uncertainty comparison; that is how the
check was seen to fail: ``BUDGET_MARGIN=0`` on the release 1.3 build gives
``FAIL budget constraints: 592 of 1184 pin checks off their budget, worst by
10.00 ps`` (in the wording of that release), and
``LANE_SDC=tests/cases/rvu_lane_uncertainty_25.sdc`` on the same build, with
this release's script, gives ``FAIL budget constraints: 1 failures, the
first: the top's clock uncertainty (30/8 ps) differs from the partition's
(25/8 ps)``.

``make spare-cells`` runs ``scripts/spare_cells.tcl`` on the final database of
each level: the count of spare cells by cell against the settings, their
``dont_touch`` marks, the ties on every input, that no spare output drives a
net, that every spare flop is on a scan chain, and each spare flop's clock
arrival against the other flops of its leaf. It then runs
``scripts/spare_reset.py`` on both final netlists: a four-state simulation in
Icarus of the top with its four partitions, from power-up with every flop
unknown, through the specification's shortest reset (40 ``clk`` cycles of
``rst_n`` low, 4 ``hclk`` cycles of ``hresetn`` low). Cell models come from
the kit's Liberty as for the scan shift; the clock gate is written so that it
passes an edge only while its latched enable is 1, not while it is unknown.
For every spare flop of the top and of each partition the script counts the
rising clock edges while ``rst_n`` is low and reads ``QN`` at the end of
reset; a flop with no edge, or with ``QN`` other than 1 (its data input is
tied low), fails. This holds the rule that the spare plan follows: every
spare flop's clock runs during reset, so the reset sets it (specification,
Floorplan, Spare cells). It fails on the final netlists of the release 1.3
build (``FAIL spare reset: 3 of 177 spare flops keep their power-up state
through reset``, the three flops of ``gather3``), and on the case
``rvu_top_spares_closed.v`` below.

``make hold-causes`` runs ``scripts/hold_causes.tcl`` on the final database of
each level. It counts the instances whose names begin with ``hold``, which are
the flow's hold buffers, and traces the earliest path through each at FF.
Spare cells are never counted as hold buffers. The flops that the buffers are
set against leave out the spare flops, which have no functional paths, and the
line below the count gives the spare cells and spare flops of the level.

``make block-figures`` runs ``scripts/block_figures.tcl`` on the same
databases. The placed instances and the cell area include the spare cells,
which ``spare_instances`` and ``spare_area_um2`` give apart. Spare clock gates
are left out of ``clock_gates`` and given as ``spare_clock_gates``. The spare
flops are clock sinks, so they count in the insertion delays.

The placement stage writes ``build/LEVEL/reports/place_cells.txt``. Spare
cells count in its cells and cell area, and in rows of their own, but not in
the buffers or the SLVT share.

Cases
-----

``tests/cases/check_cases.sh`` (``make ci-cases``, part of ``make ci``) runs
the netlist checks on the small netlists of ``tests/cases/`` and compares each
verdict and one line of its log with the expected ones. The logs go to
``build/ci/cases/``. The partition ``rvu_lane_spares.v``, a chain of 40 scan
flops with a spare group stitched into it, and the top ``rvu_top_spares.v``,
with its own spare group, pass the gated-flop, SLVT, scan enable and scan
shift checks, and together the spare reset check. The other cases run with
the same top, or with the top named below, and must fail.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Case
     - Check
     - Failure
   * - ``rvu_lane_spares_miscount.v``
     - clock-gated flops
     - 8 of 9 flops gated, 89.2% for the design (90.5% with the spare flops
       counted), and the spare gate clocks the spare flop
   * - ``rvu_lane_spares_miscount.v``
     - SLVT cells
     - 33.3% in the partition (18.2% with the spares counted)
   * - ``rvu_lane_spares_miscount.v``
     - scan enable
     - the spare gate's ``SE`` is tied low while its output clocks a flop
   * - ``rvu_lane_gate_enable_tied.v``
     - scan enable
     - ``SE`` of the clock gate ``u_gate`` is tied low
   * - ``rvu_lane_scan_enable_tied.v``
     - scan enable
     - ``SE`` of the scan flop ``stage1`` is tied low
   * - ``rvu_lane_spares_chains_short.txt``
     - scan shift
     - the chain list of ``rvu_lane_spares.v`` leaves the spare flop out
   * - ``rvu_top_spares_closed.v`` (top)
     - spare reset
     - the top's spare flop takes the clock of a gate whose enable comes
       from a flop that holds its own state, so no edge reaches it in reset
