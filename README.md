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

Both levels are **signed off**. Release 1.4 (doc/release.rst) is built from
commit `a1a8b96`: one uninterrupted `make signoff SIGNOFF_FLAGS=--record` on
a clean clone of it (run record runs/make_signoff_14.rst) gives `SIGNOFF
PASS` on the partition (28 checks) and on the top (29 checks), and every own
check of `make own` passes; the release bars pass on the same databases (29
and 30 checks). The same run of `a6bad3b`, whose `signoff/pending` still
listed the top's `equiv` row, fails the top on that row alone. The two runs
give the same databases, GDS and views (`scripts/compare_builds.py`).

Release 1.4 fixes three faults of the AHB bridge's fabric half (run record
runs/bridge_faults.rst, design review rows 33 to 35): a table write whose
data phase ends while `hresetn` is sampled 0 is abandoned, the snapshot and
the stage of a 64-bit field outlive a core reset so that its halves never
tear, and `STATUS` bit 1 no longer reads 1 in a core reset with nothing
held. Each fault has a bench case that fails on the RTL before the fix. The
interface document closes ten points that it left open. The flow gives spare
flops clocks that run in reset, which the top's equivalence check needed
(runs/spare_reset.rst), takes design review rows 25 to 30, and routes the
top again from its guides in the routed repair, since the incremental route
over its old wires stopped with DRT-1231 in three runs.

Both levels carry spare cells on their base layers for a later metal-only
change (253 in 11 groups in the partition, 345 in 15 groups at the top). The
strict build of the top, such a change that gives bit 21 of a segment table
entry a function (doc/interface.rst, Strict bounds), is specified; its RTL,
model and bench changes are patches in `eco/` that `make eco-sources`
applies at this commit, and its bench, coverage and mutants pass
(runs/strict_bench.rst, `make ci`). Its sign-off configuration
(`signoff/rvu_top_strict.toml`) feeds the grid at the base top's bumps, and
`make top-sources` checks both configurations. Its layout has not been made.

## Targets and results

Figures come from the `make signoff` run of commit `a1a8b96` (run record
runs/make_signoff_14.rst), and the sign-off figures are those of
`runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, hold at FF | setup +13.6 ps, hold +9.4 ps (sign-off) | runs/make_signoff_14.rst |
| Core clock, top | 1.0 GHz at SS, hold at FF, both modes | setup +23.1 ps, hold +8.5 ps (sign-off, partitions by their views) | runs/make_signoff_14.rst |
| Top hold, release 1.1 floor | at least +7.0 ps at sign-off, +7.6 ps flat | +8.5 ps at sign-off; **+3.3 ps flat**, on one response path (`signoff/pending`, row `hold_slack`); **not met** | runs/make_signoff_14.rst |
| Clock slew, top | at most 60 ps at TT | 31.8 ps (sign-off) | runs/make_signoff_14.rst |
| Port skew | at most 50 ps | partition 18.1 ps, top 26.2 ps (sign-off, worst corner) | runs/make_signoff_14.rst |
| Flat timing | met at SS and FF in both modes | met: worst setup +13.6 ps and hold +3.3 ps (scripts/flat_timing.sh) | runs/make_signoff_14.rst |
| Partition budgets | the top within every bus's latest and earliest arrival | met at every bus of every partition; the address, the longest request, reaches 716.6 ps against 760 ps (scripts/flat_timing.sh) | runs/make_signoff_14.rst |
| Spare cells | about 2% of each level's standard-cell area | partition 253 cells, 34.5 um2 (1.9%), top 345 cells, 47.0 um2 (2.0%); every spare flop clocked in reset (`make spare-cells`) | runs/make_signoff_14.rst |
| Rebuild | two builds give the same databases, GDS and views | met: the runs of `a6bad3b` and `a1a8b96`, and the stage-by-stage build of `a6bad3b` (scripts/compare_builds.py) | runs/make_signoff_14.rst |
| Hold buffers | at most one for every four flops (350 partition, 690 top) | 610 of 1,401 flops in the partition, 1,482 of 2,755 at the top (`make hold-causes`); **not met** | runs/make_signoff_14.rst |
| Throughput | 1 packet per cycle | 1.0 (bench `workload`) | runs/signoff.csv |
| Latency | at most 12 cycles | 10 (bench `workload`) | runs/signoff.csv |
| SLVT share | at most 32% of cells | 17.8% (final netlists, spare cells left out, scripts/slvt_share.py) | runs/make_signoff_14.rst |
| Flops behind clock gates | at least 90% | 98.0% (final netlists, spare flops left out, scripts/clock_gate_share.py) | runs/make_signoff_14.rst |
| Idle power | at most 15% of full load | 4.8% at SS, 2.7% at TT (final netlists with parasitics, estimate) | runs/make_signoff_14.rst |
| 25% load power | at most 40% of full load | 29.1% at SS, 28.0% at TT (final netlists with parasitics, estimate) | runs/make_signoff_14.rst |
| SRAM enables and clock gates | none in idle, only the addressed resources | memory enables met; activity bench passes 12 of 12 runs | runs/make_signoff_14.rst |
| Static IR drop, sign-off | 0.5% partition, 1.9% top at the workload | partition 0.30%, top 0.87% on the worse rail, fed at the bumps (estimates) | runs/make_signoff_14.rst |
| Static IR drop, own map | 3% at 1.25 times full load | rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.90% (share 2.375%), rvu_lane VDD 0.33% (share 0.625%), rvu_lane VSS 0.32% (share 0.625%) (scripts/ir_map.py, estimate) | runs/make_signoff_14.rst |
| Scan | chains shift at 100 MHz | 24 chains of at most 359 flops, spare flops included, every chain shifts (scripts/scan_shift.py); every scan enable pin driven from `scan_en` (scripts/scan_functional.py) | runs/make_signoff_14.rst |
| Die area | partition 9,466 um2, top 55,726 um2 | 9,465 and 55,726 um2 | runs/signoff.csv |
| DRC, LVS | clean | clean at both levels (sign-off) | runs/signoff.csv |
| Equivalence, top | final netlist proved equal to synthesis | every register proved, spare flops included (sign-off `equiv`) | runs/make_signoff_14.rst |

The power ratios and the IR figures rest on the fakeram and fakeregfile
views, which are typical-only and carry no real power, so they are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels, the reference
model and the testbench, the activity bench, coverage (100% of lines and
branches at both levels), mutants, the forwarding proof
(tests/formal/README.rst), the constraints of both modes, and the whole
sign-off of both levels with their release bars, from one uninterrupted
`make signoff` of `a1a8b96`, and a second build gives the same databases.
The bridge faults of the run record "Bridge faults" are fixed, each with a
bench case. The spare cells of both levels are specified
(specification, Floorplan, Spare cells) and checked on the final databases
(`make spare-cells`, which simulates them through reset). Design review rows
19 and 20 are closed, and the partition takes per-bus budgets that the top's
flat timing meets. The top's sign-off hold slack is above release 1.1's
floor.

Open:

* Flat hold at the top: +3.3 ps on `u_lane2/rsp_value[26]_reg` to
  `u_gather.g_lane[2].value[26]_reg` at FF (the next path +15.6 ps), against
  release 1.1's floor of +7.6 ps (`signoff/pending`, row `hold_slack`). The
  top's repairs and its sign-off time the responses by the partition's views,
  in which every path holds at least +8.5 ps (design review row 21).
* Hold buffers: 610 in the partition and 1,482 at the top, against the
  target of 350 and 690 (`signoff/pending`, row `hold_buffers`). The top's
  ingress pins take 590 and the partition's operand and condition pins 132
  (`make hold-causes`).
* The top's routed repair now routes the whole level again from its guides
  (about 30 minutes), since the incremental route stopped with DRT-1231 in
  its third pass in three runs; the cause inside the router is not traced
  (runs/release_14.rst). Its second round therefore repairs hold only below
  0, so the repair's 10 ps margin holds in its first round only.
* Design review rows 21 to 24: the partition's sign-off and flat timing count
  the response budgets from frames some 28 ps apart at FF (row 21), the
  reach of the bank groups to the bank gates after the tree (row 23) and the
  skew of flops moved onto a spare clock gate (row 24). Rows 25 to 30 are in
  the flow and judged on the layout of this build only through its
  sign-off.
* Design review row 32: a segment table write's second bubble is the first
  bubble four or more cycles after its first, which the interface document
  states; only the strict build's bench checks it.
* The strict build: its layout (the metal-only change through the spare
  cells, its routing, sign-off and hand-off views) is not made. Its bench's
  seven mutant survivors are those of the base top, which the base activity
  bench catches; the activity bench was not run on the strict build. The RTL
  change makes `req_valid` wait for the index compare, whose timing against
  the 650 ps budget has not been derived.
* The global routing database differs in its byte order between two runs
  (the pin access points of the repair's buffers), while its DEF and every
  later DEF agree (runs/repeatability.rst). The SPEF and GDS files carry the
  time of their run.
* Mutant survivors of the sign-off command's draw remain, each caught by the
  activity bench (doc/verification.rst).

Release 1.3 (commit `576072e`) is the release before; its top was not
signed off (`equiv`).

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
