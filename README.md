# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-4: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. The latest full sign-off run is that of run
pass-4 (RTL frozen at commit `7ad6ca3`, flow of commit `b7cf7d7`), which ends
**SIGNOFF FAIL**: 25 groups pass; `clocks` fails on clock-pin slew (the
port registers now pass), and `slack` and `electrical` stay open on setup,
hold, slew and capacitance. Each miss stands in `signoff/pending` with its
figure and cause (`runs/fourth_pass.rst`). Pass-4 is the first routed run with the scan chains
restitched leaf by leaf after the tree and the clock nets on M5 to M7. The
late registers of its routed tree sit below clock gates whose gated nets cross
the data RAM banks; the flow now splits such gates by the gaps between the
macros (commit `147fa15`), which at global route brought the latest register
from 104 to 51 ps after the mean and the port registers within 30 ps (trial
cts-8, `runs/clock_tree.rst`). That flow has not yet been routed.

## Targets and results

The figures come from run pass-4 (flow of commit `b7cf7d7` on the RTL of
commit `7ad6ca3`) and its full sign-off run, `signoff run` with every group
and `--record` (`runs/fourth_pass.rst`, `runs/signoff.csv`), except where the
run column names another: the placement figures are those of run place-8b,
whose placement pass-4 still uses (`runs/placement.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | pass-4 sign-off `bench` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | pass-4 sign-off `bench` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | pass-4 sign-off `bench` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 | pass-4 sign-off `bench` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | pass-4 sign-off `bench` |
| Bench, coverage, mutants | pass | PASS all three; mutants: two survivors argued equivalent (`runs/function.rst`, section 5) | pass-4 sign-off |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (sign-off `size` PASS against 1.5 times the specification's 104,000) | `runs/sizing.rst`, pass-4 sign-off |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps (TNS -2,416 ps, 133 endpoints) | place-8b |
| Utilization | 46% | 46.1% after detailed placement (place-8b); **49.0% on the final database (open, own check)** | place-8b, pass-4 `make final-checks` |
| Outline | about 2:1, long side east-west; die at most 64,822 um2 | core 352.9 x 177.1 um, die 357.3 x 181.4 um (64,822 um2) | place-8b |
| SLVT share | at most 28% of cells | 5.8% on the final database | pass-4 `make final-checks` |
| Detailed route | no violation | 0 router violations after 9 iterations (3 h 4 min, 48.7 GB peak); sign-off `routing` PASS | pass-4 |
| Signals to M7, power on M8 and M9 | M7, M9 | no signal wire above M7 (sign-off `routing` PASS); 1,182,320 um of wire | pass-4 sign-off `routing` |
| Setup at SS, extracted | met | **-182 ps, 1,288 endpoints (open)** | pass-4 sign-off `slack` |
| Hold at SS, TT, FF, extracted | met | **-46, -61, -67 ps; 55, 94, 363 endpoints (open)** | pass-4 sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's | **1,092 ps against 320 on 757 pins at SS; 40.3 fF against 23.0 on 4 pins (open)** | pass-4 sign-off `electrical` |
| Port registers from the mean clock arrival | within 50 ps (sign-off `clocks`) | PASS in sign-off; own report with the final SPEF: 48.8, 22.7 and 18.1 ps at SS, TT and FF; SRAM clock pins within 23 ps | pass-4 sign-off `clocks`, `make final-checks` |
| Clock-pin slew at TT | at most 60 ps | **126 ps on 24 pins (open)** | pass-4 sign-off `clocks` |
| Static IR drop per rail | within 3% | 1.84% on `VDD`, 1.67% on `VSS`, fed over the M9 pins; power 110.6 mW at SS | pass-4 sign-off `ir`, `power` |
| DRC (kit deck) and LVS | clean | PASS both; DRC on 137 of 684 windows, LVS by metal trace with the SRAMs as LEF pins | pass-4 sign-off |
| Scan chains on the final netlist | 16, near-equal, each from `scan_in` to `scan_out` | 16 chains of 1,553 to 1,554 flops in the restitched order, SCAN PASS | pass-4 `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | pass-4 `make xprop-sim` |
| Hand-off views read back | LEF, Liberty, netlist, SPEF, SDC agree with the database | `make views` PASS (the planted-fault test of the read-backs, `make views-check-bad`, ran on pass-2's views); the FF model in `shift` misses the `scan_en` hold budget by 25 ps | pass-4 `make views` |

## Status

Closed: the interface datasheet, specification and review table; the
bit-exact reference model and its generated cases; the full-size RTL with all
ten macros; the self-checking bench, whose twelve runs pass with coverage and
mutants, and which checks the cache's replacement order in the request stream
and the fill-forwarding latency cycle by cycle; the lane count; constraints
for `func` and `shift`; the floorplan, pin, power-grid and scan scripts; the
RTL freeze at `7ad6ca3` and the outline, which the locked limits hold as a
goal; the whole flow to a routed GDS with no router violation (pass-2 to
pass-4); the clock tree balanced by padding early gates and leaves up to the
late edge leaves (pass-3); the scan chains restitched leaf by leaf after the
tree, which cut the hold cells from 18,304 to 7,118 (pass-4); the clock nets
on M5 to M7, which brought the port registers within 49 ps of the registers'
mean on the routed, extracted database of pass-4 (sign-off `clocks` passes
them; own clock report; pass-3:
140 ps); the hand-off views with their read-back (`make views`) and the
integration datasheet (`doc/integration.rst`); a memory check ahead of
detailed routing; `make signoff` as one target that runs the flow, and then
the project's own checks beside the whole sign-off run; CI, whose rehearsal
on a clean clone with an empty HOME took 22 minutes (commit 1697d1c).
The block is one flat level with no hardened partition,
so timing across a hierarchy does not apply (sign-off `levels`: not
applicable).

Open, in the order of the work (the items of `signoff/pending` and the
project's own misses):

* Hold at SS, TT and FF in both modes: -46, -61 and -67 ps on 55, 94 and 363
  endpoints (pass-2: -77, -96, -105). The worst is a scan link whose capture
  flop sits below one of the three clock gates whose gated nets cross data
  RAM bank 0, 144 ps after its launch at FF. The flow's gate split (commit
  `147fa15`) removes those nets; it has been judged at global route only
  (cts-8).
* Setup at SS: -182 ps on 1,288 endpoints (pass-2: -238 on 1,879). The worst
  path runs through fourteen stages whose placement buffers and OA21 cells
  drive 25 to 42 fF of routed wire; the flow's repair judged them at the
  placement estimate, and no repair follows the tree.
* Slew and capacitance: 757 pins over 320 ps at SS (worst 1,092 ps), 4 HB4
  outputs over 23 fF. BUFx2 and BUFx3 placement buffers and single-drive scan
  flops drive single loads over 95 to 125 um of routed wire.
* Clock-pin slew at TT: 126 ps on 24 register clock pins against 60; the
  leaf nets that drive them have not been read.
* The routed register tree of pass-4 still has a late tail (up to 143 ps
  after the mean at SS), 550 of its 575 late registers below the three gates
  that the split divides.
* Utilization: 49.0% on the final database of pass-4 against the own check's
  46 +- 2 (46.1% after placement).
* The ECO stage on the routed database (`make eco`, `flow/eco.mk`) ran
  through its repair and global route on a copy of pass-2's database, but its
  detailed route grows like a full route (about 45 GB) and was not completed,
  and repair timed the nets it changed without wires. It is therefore not yet
  in the path to GDS or in `make signoff`.
* Detailed routing needs about 49 GB (48.7 GB in pass-4); this machine has 47
  GB, and routes run with a 72 GB swap file added by hand. `make route` stops
  at once when memory and swap fall short. No router setting was found that
  cuts the peak (`flow/eco.mk` notes the measurements).
* `make signoff` has not been run as one command from a clean checkout. In
  pass-4 the tree took 44 min, global route 20 min, detailed route 3 h and
  fill with the final report 15 min; with synthesis and placement before them
  and the sign-off run (about 50 min, with the own checks beside it) after,
  the whole target takes about 6 hours on this machine, so it has to start at
  the beginning of a session. Release 1.0 waits for it.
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
49 GB (runs pass-2 to pass-4): on a machine with less memory, add swap before `make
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
| `make signoff` | The flow to GDS, then the project's own checks and views beside the whole sign-off run with `--record`; a failing own check does not stop the sign-off run, and make fails if either failed |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet, the
integration datasheet, the design review table and the pin order (generated by
`scripts/pin_order.py`). Run records are in `runs/`.
