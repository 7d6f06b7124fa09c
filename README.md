# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-3: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. The latest full sign-off run is that of run
pass-2 (RTL frozen at commit `7ad6ca3`, flow of commit `84b60e5`), which ends
**SIGNOFF FAIL** on setup, hold, electrical limits and clock skew at the port
registers; each miss stands in `signoff/pending` with its figure and cause,
and routing, DRC, LVS, equivalence, gate simulation, power and IR drop pass
(`runs/second_pass.rst`). Run pass-3 (flow of commit `61b4c89`) rebuilt the
clock tree so that gated and free branches meet at the late edge leaves:
at the flow's estimate the register spread fell from 175 to 110 ps at SS and
the port registers from 89 to 45 ps off the mean (`runs/clock_tree.rst`).
Pass-3 routed with no violation; on its final database the registers'
mean and the SRAM clocks follow the estimate, but a late tail of registers,
some of them port registers, arrives up to 142 ps after the mean at SS, and
utilization is 50.8% (`runs/third_pass.rst`). The chains are since restitched
leaf by leaf after the tree, which cut the tree stage's hold cells from
18,304 to 7,118 (trial cts-6); that flow has not yet been routed.

## Targets and results

The bench figures come from `signoff run --only lock,design,bench,mutants,coverage`
on the RTL of commit `7ad6ca3` with the bench of commit `c597b4a`
(`runs/function.rst`), and the placement figures from run place-8b, the flow
of commit `a06d52e` on the same RTL (`runs/placement.rst`). The layout and
sign-off figures come from run pass-2, the flow of commit `84b60e5` on that
RTL, and its full sign-off run (`runs/second_pass.rst`); the column for
pass-3 gives that run's figures where it has them (`runs/third_pass.rst`).

| Target | Specification | Measured (pass-2 and its full sign-off run) | Pass-3 | Run |
|---|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | | bench `workload` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | | bench `merge` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | | bench `latency` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 | | bench `gust` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | | bench `stream` |
| Bench, coverage, mutants | pass | pass; coverage 99.6% of lines, 99.4% of branches; mutants 29 of 30 and 19 of 20 caught, two survivors argued equivalent | | `runs/function.rst` |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (133,565 cells at synthesis; sign-off `size` PASS against 1.5 times the specification's 104,000) | | `runs/sizing.rst`, pass-2 sign-off |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps (TNS -2,416 ps, 133 endpoints) | same placement | place-8b |
| Utilization | 46% | 46.1% after detailed placement; **49.6% on the final database (open, own check)** | **50.8% on the final database (open, own check)** | place-8b, pass-2, pass-3 |
| Outline | about 2:1, long side east-west; die at most 64,822 um2 | core 352.9 x 177.1 um, die 357.3 x 181.4 um (64,822 um2) | same | place-8b |
| SLVT share | at most 28% of cells | 5.5% on the final database | 5.3% | pass-2, pass-3 |
| Detailed route | no violation | 0 router violations after 9 iterations (2 h 33 min, 48.9 GB peak); sign-off `routing` PASS | 0 router violations after 9 iterations (2 h 44 min, 48.8 GB peak) | pass-2, pass-3 |
| Signals to M7, power on M8 and M9 | M7, M9 | no wire above M7 | | pass-2 |
| Setup at SS, extracted | met | **-238 ps, 1,879 endpoints (open)** | not yet measured by sign-off | pass-2 sign-off, pass-3 |
| Hold at SS, TT, FF, extracted | met | **-77, -96, -105 ps (open)** | not yet measured by sign-off | pass-2 sign-off, pass-3 |
| Slew and capacitance | Liberty's and the SDC's | **617 ps against 320 on 476 pins, 31.5 fF against 23.0 on 2 pins (open)** | not yet measured by sign-off | pass-2 sign-off, pass-3 |
| Port registers from the mean clock arrival | within 50 ps (sign-off `clocks`) | **up to 118 ps (open)**; SRAM clock pins within 50 ps | **up to 140 ps at SS, 134 ps at FF (open, own clock report with the final SPEF)**; SRAM clock pins within 29 ps | pass-2 sign-off, pass-3 |
| Clock-pin slew at TT | at most 60 ps | **131 ps on 4 pins (open)** | not yet measured by sign-off | pass-2 sign-off, pass-3 |
| Static IR drop per rail | within 3% | 1.83% (11.5 mV), fed over the M9 pins; power 108.4 mW at SS | | pass-2 sign-off |
| DRC (kit deck) and LVS | clean | PASS both; DRC on 137 of 684 windows, LVS by metal trace with the SRAMs as LEF pins | | pass-2 sign-off |
| Scan chains on the final netlist | 16, near-equal, each from `scan_in` to `scan_out` | 16 chains of 1,553 to 1,554 flops, SCAN PASS | not run | pass-2, pass-3 `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | not run | pass-2, pass-3 `make xprop-sim` |
| Hand-off views read back | LEF, Liberty, netlist, SPEF, SDC agree with the database | `make views` PASS on pass-2's final database (views-check; each read-back fails on a planted fault) | | pass-2 |

## Status

Closed: the interface datasheet, specification and review table; the
bit-exact reference model and its generated cases; the full-size RTL with all
ten macros; the self-checking bench, whose twelve runs pass with coverage and
mutants, and which now checks the cache's replacement order in the request
stream and the fill-forwarding latency cycle by cycle; the lane count;
constraints for `func` and `shift`; the floorplan, pin, power-grid and scan
scripts; the RTL freeze at `7ad6ca3` and the outline, which the locked limits
now hold as a goal; the whole flow to a routed GDS (pass-2); the clock tree
balanced by padding early gates and leaves up to the late edge leaves, with
the SRAM clocks within 12 ps of the registers' mean at the estimate
(pass-3); the scan chains restitched leaf by leaf after the tree, which cut
the hold cells from 18,304 to 7,118 at the tree stage (trial cts-6, in the
flow from commit `186f156` on); the hand-off views with their read-back
(`make views`) and the integration datasheet (`doc/integration.rst`); a
memory check ahead of detailed routing; `make signoff` as one target that
runs the flow, the project's own checks and the whole sign-off run; CI, whose
rehearsal on a clean clone with an empty HOME took 21 minutes. The block is
one flat level with no hardened partition, so timing across a hierarchy does
not apply (sign-off `levels`: not applicable).

Open, in the order of the work (the items of `signoff/pending` and the
project's own misses):

* The routed tree of pass-3 has a late tail that its estimate did not
  show: registers, port registers among them, up to 142 ps after the mean at
  SS and 135 ps at FF with the final SPEF (estimate 39 and 38 ps). Its leaves
  and nets have yet to be read; the tree must be judged on the routed,
  extracted database, not only at the estimate.
* Hold: the flow of commit `186f156` on restitches the chains by leaf after
  the tree; it has been run to the tree stage only (cts-6), not yet routed.
  Its hold margin of 15 ps and the remaining 950 scan links that cross
  leaves at a loss are to be set from the routed, extracted hold of pass-3.
* Setup at SS: repair after the tree ends at -13 to -22 ps at the estimate,
  with a clock gate's enable worst; the register file's write data, the worst
  class of pass-2, is to be read again on the balanced tree.
* Utilization: 49.0% after the tree with the restitched chains (cts-6),
  against the own check's 46 +- 2.
* The ECO stage on the routed database (`make eco`, `flow/eco.mk`) ran
  through its repair and global route on a copy of pass-2's database, but its
  detailed route grows like a full route (about 45 GB) and was not completed,
  and repair timed the nets it changed without wires. It is therefore not yet
  in the path to GDS or in `make signoff`.
* Detailed routing needs about 49 GB; this machine has 47 GB, and routes run
  with a 72 GB swap file added by hand. `make route` stops at once when memory
  and swap fall short. No router setting was found that cuts the peak
  (`flow/eco.mk` notes the measurements).
* `make signoff` has not been run as one command from a clean checkout.
* The hand-off models at FF in `shift` miss the hold budget of `scan_in[12]`,
  `scan_in[13]` and `scan_en` by up to 50 ps (pass-2 views); the datasheet
  asks the chip to hold them that long.
* Known weaknesses listed in `runs/function.rst`: two mutant survivors with
  written equivalence arguments (a chunker count bit and a walker clear that
  a legal reset always repeats), and the OP product rate, 0.15 products a
  cycle in the `op` run, because each pass merges the stored partial matrix
  again.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make. Detailed routing of the full design peaks at about
49 GB (run pass-2): on a machine with less memory, add swap before `make
route`, which checks memory and swap first. Every stage runs with 8 threads;
the thread count is part of every stage's stamp, so another count redoes the
flow from synthesis.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, case check, sign-off of function (lock, design, bench, mutants, coverage), the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | The flow stages, redone when their inputs' content changes |
| `make cts`, `make global_route`, `make route`, `make final` | Clock tree, global route, detailed route (after the memory check), and fill, final report and GDS |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, and the four-state run after reset, on the final netlist (`tb/gate/README.rst`) |
| `make clock-report`, `make hold-report`, `make check-floorplan` | Insertion delay and skew of the built tree at SS and FF; failing hold endpoints by kind at FF; the floorplan, SLVT, pin, macro and scan check of the placed database |
| `make final-checks`, `make layout-image-overview` | The clock report at SS, TT and FF with the final parasitics and the floorplan check of the final database; the README picture |
| `make views` | The hand-off views of the final database (GDS, abstract LEF, netlists, Liberty and SPEF at SS and FF, each mode's SDC, pin order) and their read-back; `make views-check-bad` plants a fault in each |
| `make own-checks-bad` | Plants a fault for each of the project's own layout checks and passes only when every check fails |
| `make eco` | The ECO stage on the routed database (not yet in the path to GDS) |
| `make signoff` | The flow to GDS, the project's own checks and views, and the whole sign-off run with `--record`; a failing own check does not stop the sign-off run, and make fails if either failed |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet, the
integration datasheet, the design review table and the pin order (generated by
`scripts/pin_order.py`). Run records are in `runs/`.
