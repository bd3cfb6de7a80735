# Zogno-RVU

Zogno-RVU is the stateful register unit of one match-action stage of a
12.8 Tb/s switch. At 1.0 GHz it takes one packet per cycle, each with up to
four register operations (one per lane), translates each tenant's index
through a segment table, executes add, saturating add, minimum, maximum, set
and compare-and-set on 192-bit words with hazard forwarding, and returns the
results ten cycles later. An AHB-Lite slave on a 500 MHz fabric clock reads
and writes the tables and arrays in pipeline bubbles. It is built in ASAP7 as
a top level (`rvu_top`) and one lane partition (`rvu_lane`) placed four
times, with 51 SRAM macros.

![Routed top level](runs/images/rvu_top_final.png)

The lane partition is **signed off**; the top level is **not signed off**.
Release 1.3 (commit `576072e`, from one clean `make signoff
SIGNOFF_FLAGS=--record` of commit `6a8e9fc`) gives `SIGNOFF PASS` on the
partition (28 checks, and its release bars). On the top, 28 checks pass and
`equiv` leaves two spare flops undecided, so the top's verdict is open and
its release bars fail. The cause is in the flow, not in the sign-off
command: the spare plan put those flops on the clock of the gather result
gate, which reset keeps closed, so they keep their power-up state
(runs/spare_reset.rst). Release 1.4 fixes that and design review rows 25
to 30 in the flow (commit `311ba3e`), but its clean run stopped in the
top's routed repair, whose router did not clear 665 spacing markers after a
DRT-1231 stop, in both builds (runs/clean_14.rst). A second recovery, a
route of the whole top from its guides, ended at the same 665 markers and
was taken back out; the cause is not yet found, the clean run of release 1.4
is still to be made, and no figure below comes from it.

Release 1.3 puts spare cells on the base layers of both levels for a later
metal-only change (253 in 11 groups in the partition, 345 in 15 groups at
the top, about 2% of each level's standard-cell area). A second build of the
same commit, made at the same time from another empty folder, gave the same
DEF of every stage, the same GDS and the same views at both levels. The
partition's pins take budgets derived bus by bus from the top as built, the
top's flow holds its request paths to them, and both levels meet all of
them: the translated address, the longest request, keeps 37.1 ps of its
760 ps. The top's hold slack is above release 1.1's floor (+11.4 ps at
sign-off, +9.5 ps flat). The target of one hold buffer for every four flops
is not met: 609 in the partition and 1,322 at the top.

The strict build of the top, a later metal-only change that gives bit 21 of
a segment table entry a function (doc/interface.rst, Strict bounds), is
specified, and its RTL, model and bench changes are patches in `eco/` that
`make eco-sources` applies to a copy under `build/eco`. Its bench, coverage
and mutants pass on the patched RTL (runs/strict_bench.rst), and `make ci`
runs them. Its layout has not been started.

## Targets and results

Figures come from the clean run of commit `6a8e9fc` (run record
runs/release_13.rst), and the sign-off figures are those of
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, hold at FF | setup +23.0 ps, hold +10.6 ps (sign-off) | runs/release_13.rst |
| Core clock, top | 1.0 GHz at SS, hold at FF, both modes | setup +36.7 ps, hold +11.4 ps (sign-off, partitions by their views) | runs/release_13.rst |
| Top hold, release 1.1 floor | at least +7.0 ps at sign-off, +7.6 ps flat | +11.4 ps at sign-off, +9.5 ps flat | runs/release_13.rst |
| Clock slew, top | at most 60 ps at TT | 42.6 ps (sign-off) | runs/release_13.rst |
| Port skew | at most 50 ps | partition 18.9 ps, top 17.0 ps (sign-off, worst corner) | runs/release_13.rst |
| Flat timing | met at SS and FF in both modes | met: worst setup +23.0 ps and hold +9.5 ps (scripts/flat_timing.sh) | runs/release_13.rst |
| Partition budgets | the top within every bus's latest and earliest arrival | met at every bus of every partition; the address, the longest request, reaches 722.9 ps against 760 ps (scripts/flat_timing.sh) | runs/release_13.rst |
| Spare cells | about 2% of each level's standard-cell area | partition 253 cells, 34.5 um2 (1.9%), top 345 cells, 47.0 um2 (2.0%) | runs/release_13.rst |
| Rebuild | two builds give the same databases, GDS and views | same DEF of every stage, GDS (dates masked, XOR 0) and the 20 views; the manifests differ only in the SHA-256 of the dated GDS and SPEF and the dirty flag of `--record` (scripts/compare_builds.py) | runs/release_13.rst |
| Hold buffers | at most one for every four flops (350 partition, 690 top) | 609 of 1,401 flops in the partition, 1,322 of 2,753 at the top (`make hold-causes`); **not met** | runs/release_13.rst |
| Throughput | 1 packet per cycle | 1.0 (bench `workload`) | runs/signoff.csv |
| Latency | at most 12 cycles | 10 (bench `workload`) | runs/signoff.csv |
| SLVT share | at most 32% of cells | 16.7% (final netlists, spare cells left out, scripts/slvt_share.py) | runs/release_13.rst |
| Flops behind clock gates | at least 90% | 98.0% (final netlists, spare flops left out, scripts/clock_gate_share.py) | runs/release_13.rst |
| Idle power | at most 15% of full load | 4.6% at SS, 2.5% at TT (final netlists with parasitics, estimate) | runs/release_13.rst |
| 25% load power | at most 40% of full load | 29.1% at SS, 27.9% at TT (final netlists with parasitics, estimate) | runs/release_13.rst |
| SRAM enables and clock gates | none in idle, only the addressed resources | memory enables met; activity bench passes 12 of 12 runs | runs/release_13.rst |
| Static IR drop, sign-off | 0.5% partition, 1.9% top at the workload | partition 0.29%, top 0.92% on the worse rail, fed at the bumps (estimates) | runs/release_13.rst |
| Static IR drop, own map | 3% at 1.25 times full load | rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.92% (share 2.375%), rvu_lane VDD 0.33% (share 0.625%), rvu_lane VSS 0.31% (share 0.625%) (scripts/ir_map.py, estimate) | runs/release_13.rst |
| Scan | chains shift at 100 MHz | 24 chains of at most 359 flops, spare flops included, every chain shifts (scripts/scan_shift.py); every scan enable pin driven from `scan_en` (scripts/scan_functional.py) | runs/release_13.rst |
| Die area | partition 9,466 um2, top 55,726 um2 | 9,465 and 55,726 um2 | runs/signoff.csv |
| DRC, LVS | clean | clean at both levels (sign-off) | runs/signoff.csv |
| Equivalence, top | final netlist proved equal to synthesis | 2,773 of 2,775 registers proved; two spare flops undecided, which reset leaves at their power-up state (`signoff/pending`, runs/spare_reset.rst); **not met** | runs/release_13.rst |

The power ratios and the IR figures rest on the fakeram and fakeregfile
views, which are typical-only and carry no real power, so they are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen, with two
changes after the freeze listed in runs/rtl_freeze.rst), the reference model
and the testbench, the activity bench, coverage (100% of lines and branches at
both levels), mutants, the forwarding proof (tests/formal/README.rst), the
constraints of both modes, the whole sign-off of the partition with its
release bars, and every sign-off check of the top but `equiv`, from one
clean run. The spare cells of both levels are specified (specification,
Floorplan, Spare cells) and checked on the final databases (`make
spare-cells`, which from release 1.4 also simulates them through reset). A rebuild repeats: the two builds of the
release commit agree in every stage database's DEF, the GDS and the hand-off
views (runs/release_13.rst), after the mirroring pass was dropped
(runs/repeatability.rst). Design review rows 19 and 20 are closed: the
partition takes per-bus budgets (specification, Partition boundary), the
top's flow holds its request paths to them (`flow/budgets.tcl`), and in the
clean run the partition's sign-off and the top's flat timing meet every one.
The top's hold slack is above release 1.1's floor.

Open:

* The top's `equiv` check in release 1.3: group `gather3`'s spare flops sit
  behind the gather result gate, which reset keeps closed, and the check
  leaves the two whose outputs reach `res_data`'s scan inputs undecided
  (`signoff/pending`, row `rvu_top:equiv:registers`; design review row 31).
  The pending row's former cause, the command's conflict limit, was never
  shown and is withdrawn. From commit `311ba3e` the flow puts spare flops
  only on clocks that run during reset, and `make spare-cells` simulates the
  reset in four states and fails on the release 1.3 netlists. Until a clean
  run shows `equiv` passing, the top is not signed off and its release bars
  fail.
* Release 1.4's clean run (commit `311ba3e`) stopped in the top's routed
  repair: the router stopped with DRT-1231, and the pass after it left 665
  spacing markers that did not clear (runs/clean_14.rst). A route of the
  whole top from its guides after the stop, tried on that build's routed
  database, ended at the same 665 markers, so the cause is not in the
  order of the route; it is not yet found. The clean run of release 1.4, its
  second build and the comparison of the two are to be made, and with them
  the release 1.4 figures and design review rows 25 to 30 closed by a run.
* Design review rows 25 to 30 are fixed or stated in the flow and the
  specification (spare flops on three clocks of their unit, the partition's
  latency at the top's clock edge, the scan inputs' earliest budget, the
  repairs' margins stated, the top's own uncertainty), judged at the tree
  stage and global routing only (runs/spare_reset.rst). Giving each group
  the clocks of its unit's stages cost 101 hold buffers at global routing
  on the trial build.
* Hold buffers: 609 in the partition and 1,322 at the top in release 1.3,
  against the target of 350 and 690 (`signoff/pending`, row
  `hold_buffers`). The partition's P1 to P3 stages take 243 and its operand
  and condition pins 132, and the top's ingress pins 585
  (runs/release_13.rst). The release 1.4 flow took 840 at the top's tree
  stage and 761 at global routing in its clean run.
* Design review rows 21 to 24: the partition's sign-off and flat timing count
  the response budgets from frames some 28 ps apart at FF (row 21, covered
  by flat timing's hold check of every path), the reach of the bank groups
  to the bank gates after the tree (row 23) and the skew of flops moved onto
  a spare clock gate (row 24).
* Design review row 32: a segment table write's second bubble is the first
  bubble four or more cycles after its first, which the interface document
  now states; only the strict build's bench checks it.
* The strict build: its layout (the metal-only change through the spare
  cells, its routing, sign-off and hand-off views) is not started. Its
  bench's seven mutant survivors are those of the base top, which the base
  activity bench catches; the activity bench was not run on the strict
  build. The RTL change makes `req_valid` wait for the index compare, whose
  timing against the 650 ps budget has not been derived.
* The global routing database differs in its byte order between two runs
  (the pin access points of the repair's buffers), while its DEF and every
  later DEF agree (runs/repeatability.rst). The SPEF and GDS files carry the
  time of their run.
* The routed repair's detailed route is a pass over the whole top, not an
  incremental route of the changed nets.
* Mutant survivors of the sign-off command's draw remain, each caught by the
  activity bench (doc/verification.rst).

Release 1.3 (doc/release.rst) is commit `576072e`, taken from this run. The first clean run of release 1.3, of `e2627ad` (released earlier as `5eb7ff4`), failed the address budget.

## Using it

The project needs the installed tools OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, grid and placement of both levels |
| `make lane`, `make top` | one level from synthesis to GDS, views and timing reports |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, then `make own` and `make views` (about three hours on 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | the hand-off views of both levels with their manifest, in `build/handoff/` |
| `make activity` | the clock gate and memory activity bench on the RTL |
| `make hold-causes` | the hold buffers of both levels counted by the cause of their earliest path |
| `make budget-constraints` | the top's budget constraints on its final database, against the partitions' mean clock arrival plus each budget, and the two levels' clock uncertainties against each other |
| `make eco-sources` | the strict build's sources: `rtl/` and `tests/` copied to `build/eco` with the patches of `eco/` applied, and `build/eco/design.json` |
| `make lane-spares`, `make top-spares` | the spare cells of one level after its placement, with `reports/spares.txt`; `make lane-image` draws them in `reports/spares.png` |
| `make spare-cells` | the spare cells of both final databases: counts, dont_touch marks, ties, scan chains, clock arrival against their leaf, and a four-state simulation of both netlists through reset that fails if a spare flop is not clocked or is left unknown |
| `make block-figures` | placed instances, cell area, spare cells, hold buffers, clock-tree cells and insertion delay of both levels |
| `python3 scripts/compare_builds.py A B --handoff` | two build folders compared: every stage database as DEF, netlists, parasitics and views as text, the GDS with dates masked and by XOR, and the hand-off views |
| `make own` | the own scripts on the final netlists, parasitics and databases (doc/signoff_scripts.rst) |
| `make ci` | the CI suite: bench, coverage and mutants at both levels and of the strict build, the activity bench, the flow through the partition's placement and spare cells, early sign-off and the floorplan rules |
| `make formal` | the forwarding proof of the partition (about 20 minutes) |
| `signoff run signoff/rvu_lane.toml` | the whole sign-off of the partition; `signoff/rvu_top.toml` for the top, after the partition |

The test command is `make ci`, which `.ci/run` runs step by step.
