# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-5: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. The latest full sign-off run is that of run
pass-4 (RTL frozen at commit `7ad6ca3`, flow of commit `b7cf7d7`), which ends
**SIGNOFF FAIL**: 25 groups pass; `clocks` fails on clock-pin slew, and
`slack` and `electrical` stay open on setup, hold, slew and capacitance. Each
miss stands in `signoff/pending` with its figure and cause
(`runs/fourth_pass.rst`).

Run pass-5 is `make signoff` as one command on a clean clone of commit
`c905798`, with an empty `build/`: the flow with the clock gate split and a
design and setup repair after global route with that route's parasitics
(`flow/grt_post.tcl`). It reached the final GDS in 4 h 6 min, with no router
violation, and its routed tree's latest register arrives 95 ps after the
mean at SS (pass-4: 143); at global route it left a worst setup slack of
-2.7 ps and no slew or capacitance violation (pass-4 at that point: -151 ps
and 683 pins). Its sign-off run had not ended when this was written; its
verdict, and release 1.0, are open (`runs/fifth_pass.rst`).

## Targets and results

The sign-off figures come from run pass-4 (flow of commit `b7cf7d7` on the
RTL of commit `7ad6ca3`) and its full sign-off run, `signoff run` with every
group and `--record` (`runs/fourth_pass.rst`, `runs/signoff.csv`). Where the
run column names pass-5, the figure is from the own checks of run pass-5
(`make signoff` on a clean clone of commit `c905798`, `runs/fifth_pass.rst`).
The placement figures are those of run place-8b (`runs/placement.rst`),
whose placement pass-4 used; pass-5 placed again from synthesis, and its tree
stage then had the same cell count and area as trial cts-8 on pass-4's
placement.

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
| Utilization | 46% | 46.1% after detailed placement (place-8b); **49.1% on the final database (open, own check)** | place-8b, pass-5 `make final-checks` |
| Outline | about 2:1, long side east-west; die at most 64,822 um2 | core 352.9 x 177.1 um, die 357.3 x 181.4 um (64,822 um2) | place-8b |
| SLVT share | at most 28% of cells | 6.5% on the final database | pass-5 `make final-checks` |
| Detailed route | no violation | 0 router violations after 8 iterations (1 h 57 min at 14 threads, 48.9 GB peak); sign-off `routing` PASS in pass-4 | pass-5, pass-4 sign-off |
| Signals to M7, power on M8 and M9 | M7, M9 | no signal wire above M7 (sign-off `routing` PASS); 1,182,320 um of wire | pass-4 sign-off `routing` |
| Setup at SS, extracted | met | **-182 ps, 1,288 endpoints (open)** | pass-4 sign-off `slack` |
| Hold at SS, TT, FF, extracted | met | **-46, -61, -67 ps; 55, 94, 363 endpoints (open)** | pass-4 sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's | **1,092 ps against 320 on 757 pins at SS; 40.3 fF against 23.0 on 4 pins (open)** | pass-4 sign-off `electrical` |
| Port registers from the mean clock arrival | within 50 ps (sign-off `clocks`) | PASS in pass-4's sign-off; own report with the final SPEF of pass-5: 42.1, 32.8 and 28.2 ps at SS, TT and FF; SRAM clock pins within 28 ps; latest register 95 ps after the mean at SS (pass-4: 143) | pass-4 sign-off `clocks`, pass-5 `make final-checks` |
| Clock-pin slew at TT | at most 60 ps | **126 ps on 24 pins (open)** | pass-4 sign-off `clocks` |
| Static IR drop per rail | within 3% | 1.84% on `VDD`, 1.67% on `VSS`, fed over the M9 pins; power 110.6 mW at SS | pass-4 sign-off `ir`, `power` |
| DRC (kit deck) and LVS | clean | PASS both; DRC on 137 of 684 windows, LVS by metal trace with the SRAMs as LEF pins | pass-4 sign-off |
| Scan chains on the final netlist | 16, near-equal, each from `scan_in` to `scan_out` | 16 chains of 1,553 to 1,554 flops in the restitched order, SCAN PASS | pass-5 `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | pass-5 `make xprop-sim` |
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
pass-5); the clock tree balanced by padding early gates and leaves up to the
late edge leaves (pass-3); the scan chains restitched leaf by leaf after the
tree, which cut the hold cells from 18,304 to 7,118 (pass-4); the clock nets
on M5 to M7, which brought the port registers within 49 ps of the registers'
mean on the routed, extracted database of pass-4 (sign-off `clocks` passes
them; own clock report; pass-3:
140 ps); the clock gate split, which cut the routed tree's latest register
from 143 to 95 ps after the mean at SS (pass-5); design and setup repair
after global route with its parasitics (pass-5); the hand-off views with their read-back (`make views`) and the
integration datasheet (`doc/integration.rst`); a memory check ahead of
detailed routing; `make signoff` as one target that runs the flow, and then
the project's own checks beside the whole sign-off run; CI, whose rehearsal
on a clean clone with an empty HOME took 24 minutes with the pass-5 run beside
it (commit c905798; 22 minutes alone on commit 1697d1c).
The block is one flat level with no hardened partition,
so timing across a hierarchy does not apply (sign-off `levels`: not
applicable).

Open, in the order of the work (the items of `signoff/pending` and the
project's own misses). The sign-off figures are pass-4's; pass-5's own
figures stand beside them where it has them.

* Hold at SS, TT and FF in both modes: -46, -61 and -67 ps on 55, 94 and 363
  endpoints in pass-4's sign-off. With the gate split, pass-5's global route
  estimate gives -37 ps on 215 endpoints at FF in `func`, on distribution
  stage and lane registers below the late gate copies of the next item
  (pass-4 at the same point: -85 ps); hold is not repaired after global
  route, because in the flow's mode that repair spends itself on `scan_en`
  paths that sign-off does not time (`runs/fifth_pass.rst`, section 2).
* The routed register tree's late tail: up to 95 ps after the mean at SS in
  pass-5 (pass-4: 143). At global route its 921 latest registers lay below
  copies of five clock gates in the middle of the die, where the gated path
  from the trunk's delay buffers through the pads and four gated levels
  arrives late.
* Setup at SS: -182 ps on 1,288 endpoints in pass-4's sign-off, through
  placement buffers driving long routed wires. Pass-5 repairs design and
  setup with global-route parasitics and left -2.7 ps at that point (pass-4:
  -151); its extracted figure waits for its sign-off run.
* Slew and capacitance: 757 pins over 320 ps at SS (worst 1,092 ps) and 4 HB4
  outputs over 23 fF in pass-4's sign-off. After pass-5's repair at global
  route no pin is over either limit at that estimate; the extracted figure
  waits for its sign-off run.
* Clock-pin slew at TT: 126 ps on 24 register clock pins against 60 in
  pass-4. The pins hang on four nets of gated trees, one of them a BUFx12
  driving 21 registers, the others a few loads over 60 to 80 um
  (`runs/fifth_pass.rst`, section 3).
* Utilization: 49.1% on the final database of pass-5 (pass-4: 49.0%)
  against the own check's 46 +- 2 (46.1% after placement).
* The ECO stage on the routed database (`make eco`, `flow/eco.mk`) ran
  through its repair and global route on a copy of pass-2's database, but its
  detailed route grows like a full route (about 45 GB) and was not completed,
  and repair timed the nets it changed without wires. It is therefore not yet
  in the path to GDS or in `make signoff`.
* Detailed routing needs about 49 GB (48.9 GB in pass-5 at 14 threads, 48.7
  in pass-4 at 8); this machine has 47 GB, and routes run with a 72 GB swap
  file added by hand. `make route` stops at once when memory and swap fall
  short. No router setting was found that cuts the peak (`flow/eco.mk` notes
  the measurements).
* `make signoff` from a clean checkout (run pass-5, commit `c905798`): the
  flow took 4 h 6 min to the final GDS (synthesis 7 min, placement 10, tree
  42, global route with repair 53, detailed route 1 h 57, fill and final
  report 11); the own checks and the sign-off run then began beside each
  other. Release 1.0 waits for that run's verdict and for
  `signoff run --release`.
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
route`, which checks memory and swap first. Every stage runs with 8 threads
and detailed routing with 14 (its memory follows the routed area, not the
thread count); the thread counts are part of the stages' stamps, so another
count redoes the flow from synthesis.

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
