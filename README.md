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

Both levels are **signed off**. One uninterrupted `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit `dde2f1c` gives
`SIGNOFF PASS` on the lane partition (28 checks) and on the top level (29
checks), and both pass the release bars. Flat timing across the levels passes
at SS and FF in both modes, and every own script passes. Release 1.2 builds
both levels' clock trees and scan chains so that far fewer paths need hold
buffers: 508 in the partition, against 1,234 in release 1.1, and 1,363 at the
top, against 2,552. The target of one hold buffer for every four flops is not
met, and the top's hold slack lies 0.4 ps under release 1.1's (see below).

## Targets and results

Figures come from the clean run of commit `dde2f1c` (run record
runs/hold_buffers.rst, "The clean run of release 1.2"), and the sign-off
figures are those of `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, hold at FF | setup +25.5 ps, hold +11.0 ps (sign-off) | runs/hold_buffers.rst |
| Core clock, top | 1.0 GHz at SS, hold at FF, both modes | setup +23.2 ps, hold +6.6 ps (sign-off, partitions by their views) | runs/hold_buffers.rst |
| Clock slew, top | at most 60 ps at TT | 50.9 ps (sign-off) | runs/hold_buffers.rst |
| Port skew | at most 50 ps | partition 16.2 ps, top 26.5 ps (sign-off, worst corner) | runs/hold_buffers.rst |
| Flat timing | met at SS and FF in both modes | met: worst setup +25.5 ps and hold +6.6 ps (scripts/flat_timing.sh) | runs/hold_buffers.rst |
| Hold buffers | at most one for every four flops (350 partition, 690 top) | 508 of 1,401 flops in the partition, 1,363 of 2,753 at the top (`make hold-causes`); **not met** | runs/hold_buffers.rst |
| Throughput | 1 packet per cycle | 1.0 (bench `workload`) | runs/signoff.csv |
| Latency | at most 12 cycles | 10 (bench `workload`) | runs/signoff.csv |
| SLVT share | at most 32% of cells | 17.2% (final netlists, scripts/slvt_share.py) | runs/hold_buffers.rst |
| Flops behind clock gates | at least 90% | 98.0% (final netlists, scripts/clock_gate_share.py) | runs/hold_buffers.rst |
| Idle power | at most 15% of full load | 4.7% at SS, 2.6% at TT (final netlists with parasitics, estimate) | runs/hold_buffers.rst |
| 25% load power | at most 40% of full load | 29.1% at SS, 28.0% at TT (final netlists with parasitics, estimate) | runs/hold_buffers.rst |
| SRAM enables and clock gates | none in idle, only the addressed resources | memory enables met; activity bench passes 12 of 12 runs | runs/hold_buffers.rst |
| Static IR drop, sign-off | 0.5% partition, 1.9% top at the workload | partition 0.29%, top 0.95% on the worse rail, fed at the bumps (estimates) | runs/hold_buffers.rst |
| Static IR drop, own map | 3% at 1.25 times full load | rvu_top VDD 1.06% (share 2.375%), rvu_top VSS 1.92% (share 2.375%), rvu_lane VDD 0.33% (share 0.625%), rvu_lane VSS 0.32% (share 0.625%) (scripts/ir_map.py, estimate) | runs/hold_buffers.rst |
| Scan | chains shift at 100 MHz | 24 chains of at most 351 flops, every chain shifts (scripts/scan_shift.py); every scan enable pin driven from `scan_en` (scripts/scan_functional.py) | runs/hold_buffers.rst |
| Die area | partition 9,466 um2, top 55,726 um2 | 9,465 and 55,726 um2 | runs/signoff.csv |
| DRC, LVS | clean | clean at both levels (sign-off) | runs/signoff.csv |

The power ratios and the IR figures rest on the fakeram and fakeregfile
views, which are typical-only and carry no real power, so they are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen, with two
changes after the freeze listed in runs/rtl_freeze.rst), the reference model
and the testbench, the activity bench, coverage (100% of lines and branches at
both levels), mutants, the forwarding proof (tests/formal/README.rst), the
constraints of both modes, and the whole sign-off of both levels with their
release bars, from one clean run. The clock trees of both levels are
specified (specification, Clock trees) and were reviewed
(doc/design_review.rst, rows 18 to 20).

Open:

* Hold buffers: 508 in the partition and 1,363 at the top, against
  the target of 350 and 690 (`signoff/pending`, row `hold_buffers`). The
  scan links, the macro inputs, the register paths between the top's west
  bay stages and the partitions' responses no longer take most of them.
  What remains is the request and ingress pins, whose 0 ps early budget
  counts from a register that shares no clock path with theirs, and the
  partition's P1, P2 and P3 stages, whose gates the tree builder clocks in
  rising order. Each further attempt is recorded in runs/hold_buffers.rst.
* The top's hold slack at FF is +6.6 ps at sign-off and flat, against +7.0 ps
  (sign-off) and +7.6 ps (flat) in release 1.1, so it falls 0.4 ps under the
  floor that release 1.1 set (`signoff/pending`, row `hold_slack`). The
  routed repair kept 10 ps of margin, but it times its rerouted layout with
  the parasitics extracted before its repair, and the final extraction read
  3.5 ps less. Since the release, main's routed repair runs a second round
  from an extraction of the first. On a continuation of the clean run (the
  top alone, from its first round) it put in 11 hold buffers and lifted the
  top's hold to +9.7 ps with `SIGNOFF PASS`; no clean run of it was made
  (runs/hold_buffers.rst, "A second round of the routed repair").
* A rebuild does not repeat the databases. The installed OpenROAD's
  `optimize_mirroring` at the end of the tree stage mirrored 5,884 or 5,885
  instances in two runs from the same scan database, and every later stage
  differs from there; the partition of the first build of release 1.2 and
  that of its clean run, built by the same scripts, differ so by 16 hold
  buffers (runs/hold_buffers.rst, "The tree stage is not repeatable").
* Design review rows 19 and 20: the top's request paths take more than the
  partition's 600 ps budget gives them (as in release 1.1), and under the
  top's 20 ps lead the earliest requests reach a partition some 7 ps before
  its 0 ps early budget in the trial of row 20. Both pass flat.
* The routed repair's detailed route is a pass over the whole top, not an
  incremental route of the changed nets.
* Mutant survivors of the sign-off command's draw remain, each caught by the
  activity bench (doc/verification.rst).

Release 1.2 (doc/release.rst) is taken from this run, at commit `5ce437a`.

## Using it

The project needs the installed tools OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, grid and placement of both levels |
| `make lane`, `make top` | one level from synthesis to GDS, views and timing reports |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, then `make own` and `make views` (about two and a half hours on 8 threads; `SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | the hand-off views of both levels with their manifest, in `build/handoff/` |
| `make activity` | the clock gate and memory activity bench on the RTL |
| `make hold-causes` | the hold buffers of both levels counted by the cause of their earliest path |
| `make lane-spares`, `make top-spares` | the spare cells of one level after its placement, with `reports/spares.txt`; `make lane-image` draws them in `reports/spares.png` |
| `make spare-cells` | the spare cells of both final databases: counts, dont_touch marks, ties, scan chains and clock arrival against their leaf |
| `make block-figures` | placed instances, cell area, spare cells, hold buffers, clock-tree cells and insertion delay of both levels |
| `make own` | the own scripts on the final netlists, parasitics and databases (doc/signoff_scripts.rst) |
| `make ci` | the CI suite: bench, coverage and mutants at both levels, the activity bench, the flow through the partition's placement and spare cells, early sign-off and the floorplan rules |
| `make formal` | the forwarding proof of the partition (about 20 minutes) |
| `signoff run signoff/rvu_lane.toml` | the whole sign-off of the partition; `signoff/rvu_top.toml` for the top, after the partition |

The test command is `make ci`, which `.ci/run` runs step by step.
