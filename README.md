# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-5, which pass-6 repeated: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. Release 1.0 is run pass-6: `make signoff`
as one command on a clean clone of commit `58e45f3` (RTL frozen at `7ad6ca3`,
flow inputs those of commit `c905798`) with an empty `build/`. It reached
the final GDS in 4 h 19 min with no router violation, and its full sign-off
run ends **SIGNOFF OPEN**: 25 groups pass, and `slack`, `clocks` and `electrical` stay open on setup, hold, clock-pin slew and slew. Each miss stands in
`signoff/pending` with its figure and cause, and `signoff run --release`
on the same build ends **SIGNOFF FAIL** (exit 1) after 92 minutes: 26 groups pass (with `record` against `runs/signoff.csv`), and `slack`, `clocks` and `electrical` fail, since with the release bars an open item fails (`runs/sixth_pass.rst`).

Since that run, the flow repairs hold after global route in `func` and
`shift` (commit `fa5c487`); on pass-6's global route this took the worst hold
at FF from -37.0 to +8.6 ps in five minutes, with setup unchanged (trials
grthold-1 to -3, `runs/sixth_pass.rst`, section 2). No routed run has used
it yet, so the figures below are those of the release flow.

## Targets and results

The figures come from run pass-6, the release run (`make signoff` on a clean
clone of commit `58e45f3`, `runs/sixth_pass.rst`): its full sign-off run,
`signoff run` with every group and `--record` (`runs/signoff.csv`), and its
own checks. Pass-6 repeated pass-5's databases stage by stage (same flow
inputs, same thread counts), so pass-5's stage figures in
`runs/fifth_pass.rst` hold for it. The placement figures are those of run
place-8b (`runs/placement.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | pass-6 sign-off `bench` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | pass-6 sign-off `bench` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | pass-6 sign-off `bench` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 (5.81 at 6 lanes) | pass-6 sign-off `bench` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | pass-6 sign-off `bench` |
| Bench, coverage, mutants | pass | PASS all three; mutants: two survivors argued equivalent (`runs/function.rst`, section 5) | pass-6 sign-off |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (sign-off `size` PASS against 1.5 times the specification's 104,000) | `runs/sizing.rst`, pass-6 sign-off |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps (TNS -2,416 ps, 133 endpoints) | place-8b |
| Utilization | 46% | 46.1% after detailed placement (place-8b); **49.1% on the final database (open, own check)** | place-8b, pass-6 `make final-checks` |
| Outline | about 2:1, long side east-west; die at most 64,822 um2 | core 352.9 x 177.1 um, die 357.3 x 181.4 um (64,822 um2) | place-8b |
| SLVT share | at most 28% of cells | 6.5% on the final database | pass-6 `make final-checks` |
| Detailed route | no violation | 0 router violations after 8 iterations (2 h 11 min at 14 threads, 48.8 GB peak); sign-off `routing` PASS | pass-6 router log, sign-off `routing` |
| Signals to M7, power on M8 and M9 | M7, M9 | no signal wire above M7 (sign-off `routing` PASS); 1,175,024 um of wire | pass-6 sign-off `routing` |
| Setup at SS, extracted | met | **-15.5 ps, 12 endpoints (open)** | pass-6 sign-off `slack` |
| Hold at SS, TT, FF, extracted | met | **-19.6, -27.1, -36.9 ps; 26, 49, 133 endpoints (open)** | pass-6 sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's | **373 ps against 320 on 77 pins at SS (13 at TT, 4 at FF); no capacitance miss (open)** | pass-6 sign-off `electrical` |
| Port registers from the mean clock arrival | within 50 ps (sign-off `clocks`) | PASS (sign-off `clocks` port skew); own report with the final SPEF: 42.1, 32.8 and 28.2 ps at SS, TT and FF; SRAM clock pins within 28 ps; latest register 95 ps after the mean at SS (pass-4: 143) | pass-6 sign-off `clocks`, pass-6 `make final-checks` |
| Clock-pin slew at TT | at most 60 ps | **135 ps on 16 pins (open)** | pass-6 sign-off `clocks` |
| Static IR drop per rail | within 3% | 1.85% (11.6 mV) on the worse rail, fed over the M9 pins; power 111.0 mW at SS | pass-6 sign-off `ir`, `power` |
| DRC (kit deck) and LVS | clean | PASS both; DRC on 137 of 684 windows, LVS by metal trace with the SRAMs as LEF pins | pass-6 sign-off |
| Scan chains on the final netlist | 16, near-equal, each from `scan_in` to `scan_out` | 16 chains of 1,553 to 1,554 flops in the restitched order, SCAN PASS | pass-6 `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | pass-6 `make xprop-sim` |
| Hand-off views read back | LEF, Liberty, netlist, SPEF, SDC agree with the database | `make views` PASS: LEF, Liberty at SS and FF with no port budget missed by the models, and the netlist with SPEF and SDC in OpenSTA within 1.0 ps in both modes at SS and FF (the planted-fault test of the read-backs, `make views-check-bad`, ran on pass-2's views) | pass-6 `make views` |

## Status

Closed: the interface datasheet, specification and review table; the
bit-exact reference model and its generated cases; the full-size RTL with all
ten macros; the self-checking bench, whose twelve runs pass with coverage and
mutants, and which checks the cache's replacement order in the request stream
and the fill-forwarding latency cycle by cycle; the lane count; constraints
for `func` and `shift`; the floorplan, pin, power-grid and scan scripts; the
RTL freeze at `7ad6ca3` and the outline, which the locked limits hold as a
goal; the whole flow to a routed GDS with no router violation (pass-2 to
pass-6); the clock tree balanced by padding early gates and leaves up to the
late edge leaves (pass-3); the scan chains restitched leaf by leaf after the
tree, which cut the hold cells from 18,304 to 7,118 (pass-4); the clock nets
on M5 to M7 and the clock gate split, which bring the port registers within
50 ps of the registers' mean on the routed, extracted database and cut the
routed tree's latest register from 143 to 95 ps after the mean at SS
(pass-4, pass-6); design and setup repair after global route with its
parasitics, which took sign-off's setup miss from -182 to -15.5 ps and
its slew misses from 757 to 77 pins (pass-4 to pass-6); the hand-off
views with their read-back (`make views`) and the integration datasheet
(`doc/integration.rst`); a memory check ahead of detailed routing;
`make signoff` as one target that runs the flow and then the project's own
checks beside the whole sign-off run, run from a clean checkout as the
release run pass-6; CI, whose rehearsal on a clean clone with an empty HOME
took 18 minutes on commit `58e45f3` and 22 minutes on commit `1697678`, each beside runs of pass-6. The block is one flat level with no hardened partition, so
timing across a hierarchy does not apply (sign-off `levels`: not applicable).

Open, in the order of the work (the items of `signoff/pending` and the
project's own misses), with pass-6's figures:

* Hold at SS, TT and FF in both modes: -19.6, -27.1 and -36.9 ps on 26, 49 and 133 endpoints (pass-4: -46, -61, -67), worst `u_cache.line_fiber[0]` to `u_distribution.stage_fiber[0]` at FF. The misses are captured
  below the late gate copies in the middle of the die, and the release flow
  repairs hold only in the tree stage, against the placement estimate. The
  flow since commit `fa5c487` also repairs hold after global route in `func`
  and `shift`, which cleared the same endpoints at that estimate (grthold-3:
  -37.0 to +8.6 ps at FF); it waits for a routed run.
* Setup at SS in `func`: -15.5 ps on 12 endpoints (pass-4: -182 on 1,288), worst from `_237327_` through fifteen cells into `lanes[3].u_lane.op_key[10]`, launched at 552 ps and captured at 442 ps, so that 110 ps of the tree's spread runs against it. The repair after global route left
  -2.7 ps at its estimate, and the extracted wires are about 13 ps slower; no
  repair follows detailed route in the release flow.
* Slew: 373 ps against 320 on 77 pins at SS, 13 at TT and 4 at FF (pass-4: 1,092 ps on 757 pins, and 4 capacitance misses, now none). The repair after global route met every limit at its
  estimate, and the extracted wires put these pins up to 17% over.
* Clock-pin slew at TT: 135 ps on 16 register clock pins against 60 (pass-4: 126 ps on 24), worst at the same pin as in pass-4, `u_distribution.g_lane[0].buffer_last[1]`; the gate split did not reach it, and the nets of pass-6's pins have not been read.
* The ECO stage on the routed database (`make eco`, `flow/eco.mk`) is not in
  the path to GDS. Its repair session, run on pass-6's routed database
  (trial eco-6), started from the sign-off misses above and repaired them at
  its estimate in 12 minutes (1,925 cells changed, 4,199 nets to reroute);
  its detailed route, which needs about the memory of a full route, has not
  been run, so its effect on sign-off is not measured.
* The routed register tree's late tail: up to 95 ps after the mean at SS
  (pass-4: 143), on 921 registers below copies of five clock gates in the
  middle of the die, where the gated path from the trunk's delay buffers
  through the pads and four gated levels arrives late (`runs/fifth_pass.rst`,
  section 4).
* Utilization: 49.1% on the final database of pass-6 (pass-4: 49.0%)
  against the own check's 46 +- 2 (46.1% after placement).
* Detailed routing needs about 49 GB (48.8 GB in pass-6 at 14 threads); this
  machine has 47 GB, and routes run with swap files added by hand. `make
  route` stops at once when memory and swap fall short. No router setting
  was found that cuts the peak (`flow/eco.mk` notes the measurements).
* `make signoff` from a clean checkout takes about 5 h 30 min (pass-6: 4 h
  19 min to the final GDS, of which detailed route 2 h 11 min, and 72 min
  for the sign-off run beside the own checks).
* Known weaknesses listed in `runs/function.rst`: two mutant survivors with
  written equivalence arguments (a chunker count bit and a walker clear that
  a legal reset always repeats), and the OP product rate, 0.15 products a
  cycle in the `op` run, because each pass merges the stored partial matrix
  again.

## Release

Release 1.0 is commit `58e45f3`, built by run pass-6 (`make signoff` on a
clean clone with an empty `build/`, `runs/sixth_pass.rst`). The block is
**not signed off**: the sign-off run ends SIGNOFF OPEN, and
`signoff run --release` on the same build ends **SIGNOFF FAIL** (exit 1) after 92 minutes: 26 groups pass (with `record` against `runs/signoff.csv`), and `slack`, `clocks` and `electrical` fail, since with the release bars an open item fails. The misses that remain, each with its best
figure, are those of the open list above: setup -15.5 ps at SS, hold -19.6/-27.1/-36.9 ps at SS/TT/FF, slew 373 ps against 320 on 77 pins at SS, clock-pin slew 135 ps against 60 on 16 pins at TT, and the own check's utilization, 49.1% against 46 +- 2.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make. Detailed routing of the full design peaks at about
49 GB (runs pass-2 to pass-6): on a machine with less memory, add swap before
`make route`, which checks memory and swap first (pass-6 ran on 47 GB with
56 GB of swap files and swapped up to 21 GB). Every stage runs with 8 threads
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
