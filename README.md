# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Placed layout](runs/layout_placed.png)

The design is **not signed off**. It is placed at 1.0 GHz on its designed
floorplan within the placed timing target, and the RTL is frozen at commit
`7ad6ca3`. The first pass has built the clock tree and routed globally with no
overflow, but its detailed route ran out of memory at 49 GB, 70% through the
first iteration (`runs/first_pass.rst`), so no GDS and no full sign-off run
exist yet.

## Targets and results

The bench figures come from `signoff run --only lock,design,bench,mutants,coverage`
on the RTL of commit `7ad6ca3` (`runs/function.rst` lists the survivors), and
the placement figures from run place-8b, the flow of commit `a06d52e` on the
same RTL (`runs/placement.rst`). The pass-1 figures come from the same run
carried on through the clock tree and global route (`runs/first_pass.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | bench `workload` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | bench `merge` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | bench `latency` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 | bench `gust` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | bench `stream` |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%, survivors listed) | `runs/function.rst` |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (133,565 cells at synthesis; `signoff --only size` PASS against 1.5 times the specification's 104,000) | `runs/sizing.rst`, place-8b |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps (TNS -2,416 ps, 133 endpoints) | place-8b |
| Placed hold slack, ideal clock | >= 0 | +8.2 ps | place-8b |
| Utilization | 46% | 46.1% after detailed placement | place-8b |
| Outline | about 2:1, long side east-west | core 352.9 x 177.1 um, die 357.3 x 181.4 um | place-8b |
| SLVT share | at most 28% of cells | 4.5% | place-8b |
| Setup after the clock tree, SS and FF repaired together | met | -13.8 ps, 7 endpoints (flow mode, placement parasitics) | pass-1 |
| Hold after the clock tree | met | **-192 ps (open)**, 828 SRAM write-data pins and 1,722 flop and scan inputs at FF | pass-1 |
| Clock arrival at port registers | near the mean (sign-off `clocks`: 5% of the period or 30 ps at ASAP7) | **within 68 ps at SS, 55 ps at FF (open)**, placement parasitics | pass-1 |
| Signals to M7, power on M8 and M9 | M7, M9 | global route on M2 to M7, no overflow (M2 37%, M3 33%) | pass-1 |
| Setup with global-route parasitics | met | **-110 ps (open)**, flow mode, repair at global route left out | pass-1 |
| Setup and hold at SS and FF with extracted parasitics | met | not run | none |
| Static IR drop per rail | within 3% | not run | none |
| Detailed route | no violation | **killed out of memory at 49 GB, 70% of the first iteration (open)** | pass-1 |
| DRC and LVS | clean | not run | none |

## Status

Closed: the interface datasheet, specification and review table; the
bit-exact reference model and its generated cases; the full-size RTL with all
ten macros; the self-checking bench, whose twelve runs pass with coverage and
mutants; the lane count; constraints for `func` and `shift`, with no
exception in the flow mode; the floorplan, pin, power-grid and scan scripts;
the flow through detailed placement within the placed timing target, with the
outline derived from the placed area at 46% and set; the RTL freeze at
`7ad6ca3`, after which coverage runs in CI; the clock-tree, routing and GDS
stages as make targets; the clock report and the floorplan, SLVT and scan
checks, each shown failing on a planted fault (`make own-checks-bad`); the
gate-level scan shift and four-state simulations, which pass on the netlist
of pass-1's clock tree; CI.

Open, in the order of the work:

* Detailed routing, GDS and the full sign-off run in both modes at every
  corner (items in `signoff/pending`). Detailed routing needs more than the
  machine's 47 GB with 8 threads and with 4, since its memory follows the
  routed area; what it keeps per region, and the two regions where about
  10,700 violations each appeared in the first iteration, are to be found
  first.
* Hold after the clock tree: the cache banks' clock pins hang on leaves up to
  106 um away and arrive 70 to 170 ps after the registers' mean, and the
  register tree spreads by 153 ps at SS (`runs/first_pass.rst`).
* Known weaknesses listed in `runs/function.rst`: mutants that no legal test
  reaches (a replacement-order bit, a forwarding shortcut that changes only
  timing, a walker clear that a reset always repeats), and the OP product
  rate, which re-merges the stored partial matrix in every pass.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, case check, sign-off of function (lock, design, bench, mutants, coverage), the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | The flow stages, redone when their inputs' content changes |
| `make cts`, `make route`, `make final` | Clock tree, detailed route, and fill, final report and GDS |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, and the four-state run after reset, on the final netlist (`tb/gate/README.rst`) |
| `make clock-report`, `make check-floorplan` | Insertion delay and skew of the built tree at SS and FF; the floorplan, SLVT, pin, macro and scan check of the placed database |
| `make own-checks-bad` | Plants a fault for each of the project's own layout checks and passes only when every check fails |
| `make signoff` | The full flow to GDS, the project's own checks and the whole sign-off run, outside CI |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet and the
design review table. Run records are in `runs/`.
