# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Routed layout of pass-2](runs/layout_final.png)

The design is **not signed off**. Run pass-2 took the RTL frozen at commit
`7ad6ca3` through the flow of commit `84b60e5` to a routed GDS: detailed
routing ended with no violation, and the project's scan shift and four-state
simulations pass on the final netlist. The full sign-off run on it (both
modes at SS, TT and FF with extracted parasitics) ends **SIGNOFF FAIL**:
setup, hold, electrical limits and clock skew at the port registers are
missed, each with its figure and cause in `signoff/pending`, and the
structure check's constant outputs, the line request's reserved bits, are
now listed and pass alone; routing, DRC, LVS, equivalence, gate simulation,
power and IR drop pass (`runs/second_pass.rst`).

## Targets and results

The bench figures come from `signoff run --only lock,design,bench,mutants,coverage`
on the RTL of commit `7ad6ca3` (`runs/function.rst` lists the survivors), and
the placement figures from run place-8b, the flow of commit `a06d52e` on the
same RTL (`runs/placement.rst`). The layout figures come from run pass-2, the
flow of commit `84b60e5` on that RTL, and its full sign-off run
(`runs/second_pass.rst`); pass-1 (`runs/first_pass.rst`) stopped in detailed
routing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | bench `workload` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | bench `merge` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | bench `latency` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 | bench `gust` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | bench `stream` |
| Bench, coverage, mutants | pass | pass (lines and branches over 90%, survivors listed) | `runs/function.rst`, pass-2 sign-off |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (133,565 cells at synthesis; sign-off `size` PASS against 1.5 times the specification's 104,000) | `runs/sizing.rst`, pass-2 sign-off |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps (TNS -2,416 ps, 133 endpoints) | place-8b |
| Utilization | 46% | 46.1% after detailed placement; **49.6% on the final database (open, own check)** | place-8b, pass-2 |
| Outline | about 2:1, long side east-west | core 352.9 x 177.1 um, die 357.3 x 181.4 um | place-8b |
| SLVT share | at most 28% of cells | 5.5% on the final database | pass-2 |
| Detailed route | no violation | 0 router violations after 9 iterations (2 h 33 min, 48.9 GB peak); sign-off `routing` PASS (no marker, open or short) | pass-2 |
| Signals to M7, power on M8 and M9 | M7, M9 | no wire above M7 (M7 12,631 um of 1,151,860 um) | pass-2 |
| Setup at SS, extracted | met | **-238 ps, 1,879 endpoints (open)** | pass-2 sign-off |
| Hold at SS, TT, FF, extracted | met | **-77, -96, -105 ps (open)** | pass-2 sign-off |
| Slew and capacitance | Liberty's and the SDC's | **617 ps against 320 on 476 pins, 31.5 fF against 23.0 on 2 pins (open)** | pass-2 sign-off |
| Port registers from the mean clock arrival | within 50 ps (sign-off `clocks`) | **up to 118 ps (open)**; SRAM clock pins within 50 ps | pass-2 sign-off |
| Clock-pin slew at TT | at most 60 ps | **131 ps on 4 pins (open)** | pass-2 sign-off |
| Static IR drop per rail | within 3% | 1.83% (11.5 mV), fed over the M9 pins; power 108.4 mW at SS | pass-2 sign-off |
| DRC (kit deck) and LVS | clean | PASS both; DRC on 137 of 684 windows, LVS by metal trace with the SRAMs as LEF pins | pass-2 sign-off |
| Scan chains on the final netlist | 16, near-equal, each from `scan_in` to `scan_out` | 16 chains of 1,553 to 1,554 flops, SCAN PASS | pass-2, `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | pass-2, `make xprop-sim` |

## Status

Closed: the interface datasheet, specification and review table; the
bit-exact reference model and its generated cases; the full-size RTL with all
ten macros; the self-checking bench, whose twelve runs pass with coverage and
mutants; the lane count; constraints for `func` and `shift`, with no
exception in the flow mode; the floorplan, pin, power-grid and scan scripts;
the flow through detailed placement within the placed timing target, with the
outline derived from the placed area at 46% and set; the RTL freeze at
`7ad6ca3`, after which coverage runs in CI; the whole flow to a routed GDS
with no router violation (pass-2); the SRAM clock pins fed from the register
tree by arrival, within 50 ps of the registers' mean; the clock and hold
reports and the floorplan, SLVT and scan checks, each shown failing on a
planted fault (`make own-checks-bad`); the scan shift and four-state
simulations, which pass on the final netlist; a full sign-off run in both
modes at every corner, recorded in `runs/second_pass.rst`,
`runs/signoff.csv` and `signoff/pending`; CI. The block is one flat level
with no hardened partition, so timing across a hierarchy does not apply
(sign-off `levels`: not applicable).

Open, in the order of the work (the items of `signoff/pending` and the
project's own misses):

* The register tree spreads by 164 ps at FF once routed, and the port
  registers sit on its late leaves (up to 118 ps from the mean against 50).
  Hold repair answered the spread with 12,905 HB4 delay cells and still left
  hold misses of up to 105 ps at FF, because the tree's estimate during
  repair was 30 to 60 ps earlier than the routed tree. The next pass must
  narrow the tree itself (the gated branches against the free ones) and
  balance the port registers before repair.
* Setup -238 ps at SS: the register file's write clock comes 120 ps before
  the launching read pointer's, so the SRAM clock climb must also weigh the
  setup paths into each macro, and the read pointer's fan-out needs
  restructuring or stronger cells.
* Slew and capacitance misses at hold delay cells and scan flops: design
  repair must follow hold repair.
* Clock-pin slew of 131 ps at TT on four pins of the distribution unit: one
  BUFx12 behind a clock gate drives a leaf net of 15 flops spread over 64 by
  33 um (209 um of wire); the gated branches need a cluster diameter limit.
* Utilization of the final database is 49.6% against the 46% +- 2 of the
  project's own check, after the tree, repair and the hold cells.
* Detailed routing needs about 49 GB; this machine has 47 GB, and the route
  ran with a 72 GB swap file added by hand. `make signoff` on another machine
  needs the same, or more memory.
* `make signoff` has not been run as one command from a clean checkout; its
  stages, the project's own checks and the sign-off run each ran from an
  empty build folder for pass-2.
* Known weaknesses listed in `runs/function.rst`: mutants that no legal test
  reaches (a replacement-order bit, a forwarding shortcut that changes only
  timing, a walker clear that a reset always repeats), and the OP product
  rate, which re-merges the stored partial matrix in every pass.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make. Detailed routing of the full design peaks at about
49 GB (run pass-2): on a machine with less memory, add swap before `make
route`.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, case check, sign-off of function (lock, design, bench, mutants, coverage), the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | The flow stages, redone when their inputs' content changes |
| `make cts`, `make route`, `make final` | Clock tree, detailed route, and fill, final report and GDS |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, and the four-state run after reset, on the final netlist (`tb/gate/README.rst`) |
| `make clock-report`, `make hold-report`, `make check-floorplan` | Insertion delay and skew of the built tree at SS and FF; failing hold endpoints by kind at FF; the floorplan, SLVT, pin, macro and scan check of the placed database |
| `make final-checks`, `make layout-image-final` | The clock report at SS, TT and FF with the final parasitics and the floorplan check of the final database; the picture of the routed layout |
| `make own-checks-bad` | Plants a fault for each of the project's own layout checks and passes only when every check fails |
| `make signoff` | The full flow to GDS, the project's own checks and the whole sign-off run, outside CI |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet and the
design review table. Run records are in `runs/`.
