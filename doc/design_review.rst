Design review
=============

The plan was reviewed against the requirements before design work began, and
again later for a second set of cases. Each row gives the failing case that
was shown, its severity, the fix that is now in the design and the test or run
that covers it. Bench runs are named by their ``+test`` argument (see
:doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - One lane-0 operation then idle: the root gate closes after edge 8, so
       the response register is never cleared and the result repeats.
     - high
     - ``clk_en`` is held so that the gate passes edges 4 to 9; valid bits
       are clocked above the stage gates; the top qualifies ``rsp_valid``
       with its own lane-valid pipeline.
     - bench ``hazards`` (lone operation per lane, then idle); bench
       ``idle``; idle power script
   * - 2
     - A fabric reset alone clears half of the toggle bits, so every later
       read returns the data of the one before; a core reset during a write
       lets the held request run after release although ERROR was given.
     - high
     - Either reset clears both halves of the bridge; bridge answers in the
       pipeline are discarded during a fabric reset; ERROR only for NONSEQ
       and SEQ, in its two-cycle form.
     - bench ``resets_core`` and ``resets_fabric`` (each reset alone, in
       each cycle of a crossing, access in the first cycle after release)
   * - 3
     - ``hresetn`` rises, and the first address phase two edges later is
       answered OKAY while a release synchronizer still holds the slave in
       reset, so the write is lost.
     - high
     - The fabric domain releases with ``hresetn`` at once; only its
       assertion and the core's copy are synchronized; the first edge at
       which packets are taken after ``rst_n`` is specified.
     - bench ``resets_fabric`` (write and read in the first cycle after
       release); bench ``resets_core`` (packets on both sides of the first
       accepted edge)
   * - 4
     - In shift mode a bank gate's enable is a scan flop, so the flops behind
       it shift only in some cycles; during reset a stage gate stays closed
       and a power-up valid bit writes a random word.
     - high
     - ``scan_en`` drives the test enable of every gate at both levels, and
       the reset is ORed into every gate's enable.
     - four-state reset simulation; gate-level runs from random starts;
       scan shift simulation (after chain stitching)
   * - 5
     - At line rate ``ing_valid`` never falls, so every AHB access waits as
       long as the traffic lasts and the fabric bus stops.
     - medium
     - Writes are posted; registers answer with zero wait; a table read
       waits for the first bubble and ends with ERROR after ``WAIT_LIMIT``.
     - bench ``ahb`` (register reads and posted writes under sustained
       traffic, table read in the first bubble, time-out)
   * - 6
     - One function and one operand for every field cannot add a byte count
       and keep a maximum timestamp, and compare-and-set cannot set a lock.
     - medium
     - A function table names a function for each field; compare-and-set
       compares field 0 with the lane operand and sets it from the packet
       operand; field 2 has its own column.
     - bench ``functions`` (every row, lock set and release)
   * - 7
     - Reading the low half of a live counter, then the high half after a
       carry into bit 32, returns a value 4 GiB too high.
     - medium
     - A low-half read takes a snapshot of the field; a low-half write is
       staged and the high-half write commits the field in one bubble.
     - bench ``ahb`` (counter carrying across bit 32 under traffic)
   * - 8
     - The kit's macro views charge 1.345 pJ per edge and nothing when
       gated, so IR analysis would use about 50 mW of macro power where the
       requirements charge 89 mW.
     - high
     - The locked limits add 2.5 mW to each 128x64 and 4 mW to the 256x128
       in sign-off's power and IR, gated or not.
     - sign-off ir at each level; IR map script prints the macro currents
   * - 9
     - With read data registered beside each bank, the farthest bank's
       register adds about 70 um of wire to the P4 loop, leaving about
       750 ps where 850 ps were planned.
     - medium
     - Read data is registered at the execute stage after the bank select,
       so P3 carries the wire and the forward mux has four inputs.
     - placed timing at the slow corner with the P3 and P4 paths reported
       (run record "Placement of both levels at 1.0 GHz")
   * - 10
     - The macro strips at the north and south edges draw about 40 mW each,
       and a uniform mesh puts 2.5 to 2.8% of drop at the top against its
       1.9% share.
     - medium
     - Bump rows of each rail lie over each strip, the M8 and M9 straps
       there are sized from that current, and bumps are modelled at their
       pad area.
     - grid-only IR run at the charged currents; sign-off ir at the top

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - At full line rate there is no bubble, so a table read holds
       HREADYOUT low without limit, and a posted write fills the holding
       register so that even a register read behind it waits.
     - high
     - Every table or array transfer ends with the two-cycle ERROR after
       ``WAIT_LIMIT`` cycles, and its late answer is discarded. Register
       accesses are served in the fabric domain and pass a full holding
       register.
     - bench ``ahb`` (time-out under sustained traffic, register read behind
       a full holding register)
   * - 12
     - ``rst_n`` falls 10 ps before an edge, and its asynchronous assertion
       reaches synchronous resets, gate enables and ``clk_en`` near that
       edge, so flops reset in different cycles and a gate can glitch.
     - high
     - The assertion of each reset passes through two plain flops of its own
       clock before it reaches any reset, gate enable or ``clk_en``.
       ``hresetn`` is released at once, as before.
     - crossing check at sign-off (reset synchronizers); bench
       ``resets_core`` and ``resets_fabric``
   * - 13
     - ``rst_n`` falls just after an ``hclk`` edge, the core resets at once,
       and a write accepted before the fabric sees the reset completes with
       OKAY and is then cleared.
     - high
     - The core closes its ingress at once but resets its logic 26 cycles
       later, after the fabric refuses transfers and a posted write has
       drained. A read that is waiting then ends with ERROR.
     - bench ``resets_core`` (write and read at each cycle around the fall
       of ``rst_n``)

Closure review
--------------

The routed top and its flat timing were worked through the same way before
the closing runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - A request bit from ``u_translate`` reaches ``u_lane2`` through a NOR2x1
       with a 264 ps edge, and the HB4xp67 hold buffer behind the pin then
       takes 207 ps at SS, so flat timing misses setup by 23.1 ps while the
       top's sign-off by the views passes. One merged reset register cannot
       reach the far partitions' root gates in a cycle.
     - high
     - The partition takes its inputs at 15 to 100 ps. Its views are
       characterized at those edges and limit each data input to 100 ps,
       which the top's placement repair meets, so the top's sign-off sees
       what the hold buffers behind the pins cost. The earliest arrival is
       derived as 0 ps, because the top may clock a driving register a full
       clock-to-output ahead of the partition's registers, so those buffers
       stay. Each partition has its own reset and clock enable registers
       beside its pins (specification, Partition boundary).
     - flat timing script on the final databases; hold buffers behind the
       partition's inputs in its final report
   * - 15
     - Two top ports miss hold flat by 0.8 and 2.4 ps because the flat
       session counts the partitions' registers into the mean clock arrival
       that the port budgets refer to.
     - medium
     - The port budgets refer to the mean arrival at the top's own
       registers, as the neighbouring units and sign-off see it, and the
       flat script takes the same mean (integration notes, Port budgets).
     - flat timing script, both modes at SS and FF
   * - 16
     - The result registers were placed up to 153 um from their clock leaf,
       so their clock slew reached 196 ps at TT against 60 ps, and two port
       registers sat 51.8 ps from the mean at FF.
     - high
     - The floorplan places the result registers at the east pins, the
       gather registers along each partition's response pins, and the reset
       and enable registers at each partition's pins. The tree clusters
       sinks within 30 um, and the delay buffers that balance ungated
       registers drive groups of the same diameter.
     - sign-off clock check of the top (run record "Sign-off from one clean
       run": 32.0 ps at TT, port skew 7.7 ps at FF)
   * - 17
     - Five spine nets of 300 um reach 0.332 ns at SS after routing against
       0.32 ns, and the routed repair was off.
     - medium
     - Placement repairs slew with a 20% margin at the top, and the routed
       repair is on at both levels with two free sites beside each new cell.
     - sign-off electrical check of the top

Clock trees of release 1.2
--------------------------

The clock trees that release 1.2 builds were worked through in the same way
on the trial databases of both levels at global routing: a gated branch
against an ungated leaf at FF, a shift link between two gates and at a
partition's chain, an ingress and a request bit, a partition response into
the gather registers, the macros clocked ahead of the registers, the
port-skew limit and the shift mode. Row 18 is the one case that failed.
The 20 ps (SS) lead of the top's registers over the partitions was then
worked through in the same way on its own trial database at global routing,
with release 1.1's partition views: a response bit, a request bit, the
enables and resets of the root gates, the partitions' port budgets and the
port-skew limit. Rows 19 and 20 failed there, and row 19 fails in release
1.1's final database too.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - ``ahb_addr[3]`` reaches the enable of ``u_ahb_slave.u_timeouts_gate``
       2.4 ps late at SS in functional mode after the repair at global
       routing. The fabric branches are balanced to the latest core branch,
       so the register that the fabric input delays refer to and the gate
       each hang on a chain of 20 BUFx4f of their own (362 and 338 ps at SS
       before the derates). The timer shares no part of the two clock paths,
       and the 5% derates on those chains alone take about 35 ps from each AHB
       port path. The delay serves only the four synchronizer inputs that
       shift mode times between the clocks, and these still see the derates
       on both whole trees and 14 ps of skew at FF.
     - medium
     - Each clock's branches are balanced to the latest branch of that
       clock alone, and the fabric tree is then brought to the core's mean
       arrival by one chain at its root, which every fabric path shares
       (specification, Clock trees). The trial from the same scan database
       put 18 buffers at the fabric root and 256 balance buffers in all,
       against 474, and setup after the tree's repair rose from +1.3 to
       +28.0 ps at SS.
     - sign-off setup check of the top at SS (func); fabric group of the
       top's timing report at global routing
   * - 19
     - A request bit from ``u_translate.g_lane[2].index[2]_reg`` reaches
       ``u_lane2/req_addr[3]`` 729 ps after the mean clock arrival at the
       partition's registers at SS, against the 600 ps that the partition's
       constraints give the top (specification, Partition boundary). Release
       1.1's final top gives 692 ps at ``u_lane2/req_addr[6]``, so the lead
       does not cause the overrun. The paths close only because the P1
       registers sit beside the pins and use little of the partition's
       370 ps. Setup through the view is 0.8 ps at SS and flat setup is
       27.0 ps, but a partition that used its own share would fail at the top
       by about 100 ps.
     - medium
     - fixed in release 1.3. Each request bus takes the latest arrival of
       the top as built in release 1.2 with at least 30 ps of margin: 760 ps
       for ``req_addr`` and 650 ps for ``req_valid`` (specification,
       Partition boundary), in the partition's constraints and sign-off
       ports, and the partition closes on them (setup +23.0 ps at SS). The
       top's flow holds every request pin of every partition to the same
       budgets from the tree stage on (``flow/budgets.tcl``), as output
       delays counted from the partition's mean clock arrival, with 10 ps of
       margin at SS. In the clean run of ``6a8e9fc`` the address reaches
       ``u_lane2/req_addr[6]`` 722.9 ps after the mean, and every request
       bus is within its budget; in the first clean run, of ``e2627ad``,
       whose flow timed the requests against the views alone, it reached
       837.4 ps.
     - flat timing script (the top's latest arrival at every request bus
       against its budget, SS, both modes); the partition's sign-off
   * - 20
     - With the top's registers 20 ps (SS) ahead of the partitions, the
       driving registers of the requests sit up to 30 ps (FF) ahead of
       ``u_lane0``'s registers and 43 ps ahead of ``u_lane2``'s, more than
       the 27.5 ps clock-to-output from which the partition's 0 ps early
       budget was derived. The earliest request, ``req_operand[8]`` of
       ``u_lane0``, arrives 7.4 ps before the partition's mean arrival at FF
       with the launch clock early-derated, at 31 of its 146 pins.
     - low
     - fixed in release 1.3. Each request bus takes the earliest arrival of
       the top as built with at least 10 ps of margin: -10 ps for
       ``req_operand``, -5 ps for ``req_cond``, and 35 to 50 ps for the
       address, opcode and valid bits, whose paths are long. The partition's
       hold repair closes on them, and the top's flow holds its requests to
       them at FF (``flow/budgets.tcl``). In the clean run of ``6a8e9fc``
       the top's earliest operand arrives 7.8 ps after the mean
       (``u_lane1/req_operand[7]``, 4.9 ps in the first run, of
       ``e2627ad``), and every bus within its budget.
     - flat timing script (the top's earliest arrival at every request bus
       against its budget, FF, both modes); the partition's sign-off

Boundary budgets and spare cells
--------------------------------

The per-bus partition budgets and the spare-cell plan were worked through in
the same way. The budgets were timed on release 1.2's final databases, the
partition alone with its new constraints at SS and FF and the top flat at
FF, with the top's SS figures from the flat timing script's run on the same
databases. The
spare cells were read on the final partition database of the spare-cell
build and in its ``reports/spares.txt``. An early operand bit (budget
-10 ps, 2.1 ps from the top, 16.9 ps of hold in the partition alone and
34.5 ps flat at FF), the late side of the responses, the ports that each
budget pattern matches, the spare gates' clock inputs (within 5 ps of the
bank gates' at SS) and the spare cells' masters after repair passed. The
rows below failed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 21
     - Release 1.2's partition, timed alone at FF with the new constraints,
       meets the -32 ps minimum output delay at ``rsp_value[48]`` with
       13.0 ps to spare. Flat, the same bit arrives 23.8 ps after the
       partition's mean clock arrival against the 40 ps budget, 16.2 ps
       short. The partition's check counts from the early arrival of its
       reference register (``r_word[81]_reg``, 147.7 ps against the 161.6 ps
       mean), and flat the launch also takes the early derate on the top's
       share of the clock path. This makes about 28 ps in all
       (13.9 + 13.8 ps at ``rsp_value[0]``), which the budget leaves out. A
       partition that just meets -32 ps would reach
       ``u_gather.g_lane[1].value[0]_reg`` about 12 ps after the mean,
       while the top needs 29.6 ps.
     - medium
     - partly. The partition's sign-off judges its side of each budget in
       the frame of its constraints, and the flat timing script judges only
       the top's side and prints the partition's for comparison
       (specification, Partition boundary). The two frames still differ by
       about 28 ps at FF, so a partition that just meets its minimum output
       delay can leave a gather register less hold than the budget
       implies. Flat timing's hold check of every path covers that case
       on each build.
     - partition sign-off (output hold at FF); flat timing script (hold of
       every path, and the top's hold requirement at the responses)
   * - 22
     - With the 760 ps budget, release 1.2's partition timed alone misses
       setup from ``req_addr[5]`` to ``p1_addr[5]_reg`` by 9.1 ps at SS. The
       pin has 129.5 ps to the register, not the 210 ps that the
       specification derives. The reference register's late arrival is
       24.1 ps after the mean (295.4 against 271.3 ps), the register's
       early arrival 36.8 ps before it (234.5 ps), and setup takes 19.6 ps.
       Most of the rest goes to the hold buffer (HB4xp67, 106.2 ps at SS)
       that the former 0 ps early budget put behind the pin. In the same
       way, the P1 gate's clock input is 145.6 ps ahead of the mean at SS
       (125.7 ps), not some 250 ps, and its enable setup is 69.6 ps. This
       leaves ``req_valid`` 80.7 ps from the pin to the gate, so it closes
       with 27.6 ps.
     - medium
     - partly. With the 50 ps early budget the address needs no hold
       buffer, so a rebuilt partition can close. The only figure so far is
       the tree stage from release 1.2's scan database (+38.1 ps at SS), and
       no routed build has shown it. The figures of 210 ps and 250 ps in
       the specification have not been derived again from the reference
       register's arrival.
     - setup check of the partition alone at SS (func); flat timing script
       (req_addr and req_valid latest at SS)
   * - 23
     - The bank unit's largest reach of 46.7 um (59 ps) is measured on the
       placed database. Eight of the unit's 30 registers are the bank read
       and write gates, which the tree stage then moves beside the macros.
       ``u_bank3.u_read_gate.u_icg`` moves from (79.6, 42.5) to
       (123.9, 66.8) um. In the final layout it lies 59.1 um from the
       nearest group (``alu2``) and 80.3 um from the nearest bank group
       (``bank1``), about 110 ps by the same estimate. Its clock input
       arrives at 132.0 ps (SS, early), and the flops of ``bank1`` on
       ``p2_clk`` at 245.5 ps early and 293.9 ps late. A changed enable
       launched from such a flop therefore loses about 162 ps of the cycle
       to skew, ahead of the gate's 70 ps of setup.
     - low
     - none yet. The reach would be measured on the final database, and
       the bank groups placed by the positions of the gates after the tree
       stage. The specification would give the gates' skew to the spare
       flops.
     - not covered; the spare cell check compares each spare flop's clock
       only with its own leaf
   * - 24
     - The specification lets a change move spare flops onto the output of
       the spare clock gate, and says that they then see the gate's own
       delay as skew. The spare gate hangs on ``root_clk`` beside the stage
       gates (``spare_bank1_icg_0`` clock input at 73.5 ps at FF and
       127.6 ps at SS, early), with no tree below it. After some 30 ps
       through the gate, such flops would be clocked about 45 ps (FF) and
       85 ps (SS) ahead of the ``p2_clk`` flops beside them (145.1 and
       245.5 ps). That is the whole insertion delay below a stage gate, not
       the gate's delay. By an estimate from these arrivals, the shift link
       from such a flop to the next flop of its chain segment would then
       need about 40 ps of hold delay at FF. In a metal-only change, that
       delay can come only from spare buffers and inverters.
     - medium
     - partly. The specification (Spare cells) now states the skew and that
       such a change must give the chain link hold delay. The spare gate's
       clock input is tied low in the built design, so the change also
       connects it. No buffer stage matches the tree below a stage gate.
     - not covered; no check times a spare gate's output
   * - 25
     - The flops of each group take the clock of the unit's flop nearest
       the group, and so serve only that flop's stage or gate. Every bank
       group's flops are on ``p2_clk``, so a change at ``p3_addr`` must
       first move a clock pin to a ``p3_clk`` leaf. At the top, the flops
       of ``bridge0`` are on ``u_ahb_slave.scratch_clk``, which pulses only
       on a scratch-register write or in reset. The flops of ``bridge1``
       are on ``clk``, so the AHB slave has no spare flop on a running
       ``hclk`` leaf.
     - medium
     - fixed. Each group's three flops take up to three clocks of their unit:
       the clocks of the unit's registers within 15 um of the group
       (``spare_clock_reach``), the nearest of each clock domain first, gated
       clocks before root nets, and only clocks that run during reset
       (``flow/spares.tcl``; specification, Floorplan, Spare cells). Bank
       groups take ``p2_clk`` and ``p3_clk``, ALU groups ``p4_clk`` to
       ``p6_clk``; at the top ``bridge0`` takes three of the AHB slave's
       ``hclk`` gates (the wait, scratch and limit gates) and ``bridge1``,
       beside the bridge core, ``clk``, with no slave register within
       35 um. At global routing of the trial build this cost 101 hold
       buffers against one clock a group (1,414 against 1,313); the trial
       plans are in the run record "Spare flops through reset".
       Judged at the tree stage and global routing, and on the build of
       release 1.4 through its sign-off, flat timing and
       ``make budget-constraints`` (run record "Release 1.4").
     - ``reports/spares.txt`` of each build lists every group's clocks;
       ``make spare-cells`` shows each spare flop clocked in reset. No check
       reads the choice of clocks against the rule.
   * - 26
     - The output delays of ``flow/budgets.tcl`` count the partition's mean
       clock arrival from the latency that its own timing view measures with
       an ideal edge at its clock pin (246.1 ps at SS, 152.2 ps at FF). With
       the 25.4 ps edge that the top gives ``u_lane2/clk`` at SS, the same
       session reads 253.8 ps, and with 12 ps at FF 154.6 ps. On the build of
       ``6a8e9fc`` the flow's mean therefore lies 5.3 to 6.2 ps before the
       flat mean at SS, which takes most of the 10 ps margin on the safe
       side, and 0.9 to 1.1 ps before it at FF, where the hold side has no
       margin of its own and is about 1 ps looser than the flat check. The
       constraints bind only in the flow's repairs: the top's sign-off reads
       the views, whose checks let a request take more than its budget, so a
       later top change that skips the flow (a metal-only change) is judged
       against the budgets by the flat timing script alone.
     - low
     - fixed in the flow. ``flow/abstract.tcl`` writes the mean register
       latency in each corner's own session for transitions of 0 to 80 ps at
       the clock pin (``rvu_lane_<corner>.latency``), and
       ``constrain_partition_budgets`` takes it at the late rising transition
       that the top gives each partition's clock pin at SS and the early one
       at FF (at the tree stage of the trial build, 29.2 and 14.9 ps at
       ``u_lane0/clk``: 254.8 and 154.9 ps, against 246.1 and 152.2 ps with
       the ideal edge). The budgets still bind in the flow only, while
       sign-off reads the views, so a change that skips the flow is judged
       against them by the flat timing script alone.
       Judged at the tree stage and global routing, and on the build of
       release 1.4 through its sign-off, flat timing and
       ``make budget-constraints`` (run record "Release 1.4").
     - flat timing script (latest and earliest arrival at every request bus,
       SS and FF, both modes); ``make budget-constraints`` (the flow's
       required times against the mean at the pin's edge plus the budget)
   * - 27
     - ``flow/budgets.tcl`` leaves the scan inputs out on both sides, but the
       top's functional constraints cut only setup from them, and both
       partition SDCs give ``scan_in`` a 10 ps earliest budget. Only the
       view's hold check stands at the pin, which ``u_lane1/scan_in[3]``
       (from the top's ``scan_in[7]`` port) passes by +51.6 ps at FF, while
       flat it arrives 16.8 ps after the partition's mean, 6.8 ps inside
       its budget. That is the smallest earliest margin of any request pin
       in the build of ``6a8e9fc``, and nothing in the flow holds it.
     - medium
     - fixed in the flow. ``constrain_partition_budgets`` puts a minimum output
       delay for the earliest budget on every scan input of every partition,
       and no maximum, since functional mode cuts setup from them.
       Judged at the tree stage and global routing, and on the build of
       release 1.4 through its sign-off, flat timing and
       ``make budget-constraints`` (run record "Release 1.4").
     - flat timing script (earliest arrival at ``scan_in``, FF, both modes);
       ``make budget-constraints`` (the hold side of every scan input)
   * - 28
     - The repairs at the tree stage and at global routing take their 40 ps
       setup margin on the budget endpoints too, on top of the 10 ps budget
       margin, so they work until each request is 50 ps inside its budget,
       not 10 ps as the settings' comment and the specification state. The
       routed repair's SLVT swaps (20 ps window) also take these endpoints;
       the worst of them, ``u_lane2/req_addr[6]``, ends at +21.9 ps in the
       flow, just outside the window.
     - low
     - stated. The repairs keep their setup margin on the budget endpoints:
       at the tree stage and global routing they work each request to 50 ps
       inside its budget (``setup_margin`` 40 on ``budget_margin`` 10), and
       the routed repair's SLVT swaps to 30 ps (``eco_setup_margin`` 20 on
       10). The settings (``flow/settings/rvu_top.tcl``) and the
       specification (Partition boundary) now say so.
     - not covered; the flat timing script judges each budget on each build
   * - 29
     - The output delays fold in the difference between the reference pin's
       late and mid arrival at SS (14.8 ps at ``u_lane2/clk``) and between
       its early and mid arrival at FF (-4.5 to -4.8 ps), which is right
       only because OpenSTA takes the reference pin's late arrival for setup
       and its early one for hold. Nothing in the flow checks that. On the
       final top of ``6a8e9fc``, all 592 constrained pins' required times
       equal the mean plus the budget (less the margin at SS) to 0.01 ps.
     - low
     - partly. ``make budget-constraints`` (``scripts/budget_constraints.tcl``)
       compares every held pin's required time with the mean plus the
       budget on a final database, and passes on the build of ``6a8e9fc``
       (592 pins, within 0.00 ps). The flow's stages do not run it.
     - ``make budget-constraints`` on the final top
   * - 30
     - ``constrain_partition_budgets`` subtracts the partition's clock
       uncertainty (``rvu_lane_func.sdc``), while OpenSTA applies the top's
       (``rvu_top_func.sdc``). Both are 30 ps for setup and 8 ps for hold,
       so the required times are exact, but a change to either SDC alone
       would move every budget by the difference. The procedure also names
       the corners SS and FF and reads ``rvu_lane_func.sdc`` for every black
       box, and ``flow/budgets.tcl`` sits in the settings that every
       partition stage depends on, so an edit to it rebuilds the partition,
       which never calls it.
     - low
     - fixed. The procedure subtracts the top's own clock uncertainty, read
       from ``rvu_top_func.sdc`` (``read_clock_uncertainty``), which is what
       OpenSTA applies at the pins, and reads each black box's budgets from
       ``flow/sdc/<module>_func.sdc``. ``make budget-constraints`` fails if
       the two levels' uncertainties of ``clk`` differ. ``flow/budgets.tcl``
       is a dependency of the top's stages only (``TOP_SETTINGS`` in the
       Makefile). SS and FF stay named in the procedure as the
       specification's setup and hold corners of the budgets.
       Judged at the tree stage and global routing, and on the build of
       release 1.4 through its sign-off, flat timing and
       ``make budget-constraints`` (run record "Release 1.4").
     - ``make budget-constraints`` (uncertainties of both levels; seen to
       fail with a partition SDC of another setup uncertainty)

Sign-off of the top with its spare cells
----------------------------------------

Release 1.3's top was left open on the equivalence check, and the cause was
found on the final top database of its clean run (run record "Spare flops
through reset").

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 31
     - The spare plan gave group ``gather3`` the clock of
       ``res_data[134]_reg``, the nearest register of the gather unit, which
       is ``u_gather.result_clk``. Its gate's enable is ``t4_packet`` alone,
       and reset keeps it closed so that ``res_data`` holds its last value.
       The group's three flops therefore see no clock edge in reset and keep
       their power-up state (four-state simulation of the final netlists:
       0 edges, against 2 to 40 for the 174 other spare flops). The
       sign-off equivalence check left the two of them whose outputs reach
       the scan inputs of ``res_data[165]_reg`` and ``res_data[145]_reg``
       undecided, and the top's sign-off open. Release 1.3's pending row
       blamed the check's limit of 1,000 conflicts, which nothing showed.
     - high
     - fixed in the flow. ``flow/spares.tcl`` gives spare flops only clocks
       that run during reset, passing over the gates of
       ``spare_closed_gates`` (the top's gates whose enable has no reset
       term); no sign-off entry for spares was added. ``make spare-cells``
       runs ``scripts/spare_reset.py``, which fails if a spare flop of
       either level is not clocked in reset or ends it unknown, and the
       pending row was withdrawn.
     - ``make spare-cells`` (seen to fail on the release 1.3 netlists and
       on ``tests/cases/rvu_top_spares_closed.v`` in ``make ci-cases``);
       the top's sign-off ``equiv`` on the build of release 1.4 (every
       register proved)
   * - 32
     - A bench run of the strict build (run record "Strict bounds bench")
       wrote segment table entries with the write's bubbles 2, 3, 4 and 6
       cycles apart under traffic of the entry's tenant. With 2 or 3 cycles
       the design writes the merged row at a later bubble, so packets after
       the second bubble still see the old entry; with 4 or more they see
       the new one. The base RTL does the same with a size change in place
       of bit 21 (passes with 4 to 9 cycles, fails with 2 and 3). The
       interface document said only that the write takes two bubbles, and
       the locked bench spaces them widely, so no base test saw it.
     - medium
     - stated. The merge needs the row read three cycles earlier, so the
       interface document (Ordering) says that the second bubble is the
       first that comes four or more cycles after the first. The base
       model and bench do not check it; the strict build's bench patch
       follows the stated rule.
     - strict bench ``test=strict`` (bubbles 2, 3, 4 and 6 cycles apart);
       no base test covers it

Bridge faults
-------------

Three faults of the fabric half of the AHB bridge were shown by directed
cases against AMBA 3 AHB-Lite and the interface document. Each now has a
bench case that fails on the RTL before the fix and passes after it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 33
     - ``hresetn`` falls in the last cycle of a table write's data phase and
       the master drives ``ahb_wdata`` 0. The delayed assertion of the
       fabric reset let the holding register load that 0 and raise the
       request toggle at the edge that ended the data phase, and the core
       performed the write before its own copy of the reset arrived. Posted
       writes, writes that had waited, clamp pairs and lane-array high
       halves were all overwritten.
     - high
     - A posted write's request toggle changes two ``hclk`` edges after its
       data is loaded, and only if the assertion synchronizer (kept at two
       flops, row 12) shows that ``hresetn`` was high when the data phase
       ended. The holding register reads full meanwhile.
     - bench ``resets_fabric`` (16 writes cut 0.06 to 1.83 ns into their
       last cycle; 32 mismatches before the fix)
   * - 34
     - A core reset between the two halves of a 64-bit access cleared the
       snapshot and the stage, so the high-half read returned a later value
       and the high-half write landed over the old low half, both with OKAY.
     - high
     - The snapshot and the stage are fabric state, cleared by the fabric
       reset alone; a core reset changes no array word.
     - bench ``resets_core`` (four reads under a counter and four writes
       split by 40 to 45 ns core resets; all eight tore before the fix)
   * - 35
     - ``STATUS`` bit 1 read 1 for one ``hclk`` cycle of a core reset with
       nothing held, after an odd number of table transfers, because the
       answer toggle's synchronizer saw the core reset's zeroing of the
       toggle at the edge at which ``core_reset_seen`` rose, one edge before
       the request toggle was cleared.
     - low
     - The holding register reads free while the fabric sees the core
       reset, which clears the handshake.
     - bench ``resets_core`` (``STATUS`` in every ``hclk`` cycle through 16
       core resets after one to four transfers; four rounds failed before
       the fix on each of 40 seeds)
