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

The design is **not signed off**. The lane partition is signed off (`SIGNOFF
PASS`, 27 checks). The top level is routed to GDS with the four partitions,
and its whole sign-off ends `SIGNOFF OPEN`: every check passes but clock
slew and port skew at the result registers and five data pins over the slew
limit, which stand in `signoff/pending`.

## Targets and results

Figures come from commit `c3bc204` and the runs that `runs/index.rst` lists; the
sign-off figures are those of `runs/signoff.csv`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, partition | 1.0 GHz at SS, hold at FF | setup +6.7 ps, hold +9.9 ps (sign-off) | runs/lane_regrid.rst |
| Core clock, top | 1.0 GHz at SS, hold at FF, both modes | setup +34.8 ps, hold +7.5 ps (sign-off, partitions by their views) | runs/top_route.rst |
| Flat timing | met at SS and FF in both modes | **missed**: setup -23.1 ps at SS into a partition, hold -0.8 ps at FF and -2.4 ps in shift at two top ports (scripts/flat_timing.sh) | runs/flat_timing.rst |
| Throughput | 1 packet per cycle | 1.0 (bench `workload`) | runs/signoff.csv |
| Latency | at most 12 cycles | 10 (bench `workload`) | runs/signoff.csv |
| SLVT share | at most 32% of cells | 15.3% (final netlists, scripts/slvt_share.py) | doc/signoff_scripts.rst |
| Flops behind clock gates | at least 90% | 98.0% (final netlists, scripts/clock_gate_share.py) | doc/signoff_scripts.rst |
| Idle power | at most 15% of full load | 3.3% at TT (final netlists with parasitics, estimate) | doc/signoff_scripts.rst |
| 25% load power | at most 40% of full load | 28.2% at TT (final netlists with parasitics, estimate) | doc/signoff_scripts.rst |
| SRAM enables | none in idle, one bank an operation | met (RTL simulation, scripts/icarus_harness.sh) | doc/signoff_scripts.rst |
| Static IR drop, sign-off | 0.5% partition, 1.9% top at the workload | partition 0.29%, top 1.14% VDD and 1.36% VSS fed at the bumps (estimates) | runs/lane_regrid.rst, runs/top_route.rst |
| Static IR drop, own map | 3% at 1.25 times full load | top 0.93% and 1.04%, per landing 1.73%, partition 0.36% against 2.375% and 0.625% (scripts/ir_map.py, estimate) | doc/signoff_scripts.rst |
| Scan | chains shift at 100 MHz | 24 chains of at most 351 flops, every chain shifts (scripts/scan_shift.py) | runs/top_route.rst |
| DRC, LVS | clean | clean at both levels (sign-off) | runs/signoff.csv |

The power ratios and the IR figures rest on the fakeram and fakeregfile
views, which are typical-only and carry no real power, so they are estimates.

## What is closed and what is open

Closed: the specification (`doc/`), the RTL of both levels (frozen, see
runs/rtl_freeze.rst), the reference model and the testbench (12 runs, all
passing at both levels), coverage (100% of lines and branches at the top and
in the partition), mutants, the forwarding proof (tests/formal/README.rst),
the constraints of both modes, `signoff run --early` at both levels, the
partition's whole sign-off, and the top from synthesis to GDS with a whole
sign-off in both modes.

Open, as listed in `signoff/pending`:

* `rvu_top:clocks`: some result registers are placed in the middle of the
  spine, up to 153 um from the leaf buffer that the tree gives them, so their clock slew reaches 196 ps at TT (limit 60 ps), and two port
  registers sit 51.8 ps from the mean arrival at FF (limit 50 ps).
* `rvu_top:electrical`: five long nets from the west bay to the far
  partitions reach 0.332 ns of slew at SS (limit 0.32 ns). The repair on the
  routed layout that repeats them stopped in detailed routing with DRT-1231,
  so it is off at the top (runs/top_route.rst).

Missed by an own check: flat timing. The partition's timing views take each
input's setup and hold at an ideal edge, and the top drives many partition
inputs with slow edges, so flat timing finds setup misses into the
partitions that the sign-off, which times the partitions by their views, does
not (runs/flat_timing.rst). A run that limited the views' inputs to 150 ps
missed setup at the top by 75.6 ps after global routing and is not in the
flow.

Not run: `make signoff` from a clean checkout (both levels to GDS and every
check, about two hours). Each level was built stage by stage with the
committed scripts. The partition was built before the later changes to the
tree, scan, routing and repair stages, which act only at the top and were not
replayed on it.

## Using it

The project needs the installed tools OpenROAD, Yosys (with `read_slang`),
Verilator, Icarus Verilog, SymbiYosys with Z3, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `make place` | synthesis, floorplan, grid and placement of both levels |
| `make lane`, `make top` | one level from synthesis to GDS, views and timing reports |
| `make signoff` | every level from a clean checkout to GDS, the whole `signoff run` of each, then `make own` |
| `make own` | the own scripts on the final netlists, parasitics and databases (doc/signoff_scripts.rst) |
| `make ci` | the CI suite: bench, coverage and mutants at both levels, the flow through the partition's placement, early sign-off and the floorplan rules |
| `make formal` | the forwarding proof of the partition (about 20 minutes) |
| `signoff run signoff/rvu_lane.toml` | the whole sign-off of the partition; `signoff/rvu_top.toml` for the top, after the partition |

The test command is `make ci`, which `.ci/run` runs step by step.
