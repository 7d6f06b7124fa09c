# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-8: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. The latest routed run, pass-8, took the
clock tree of commit `272e598` (leaf buffers at their registers, gate climb)
through the flow of commit `bc79fae` from global route on (repair after
global route with a slew margin, setup in `func`, a second setup and hold
pass). Its full sign-off run ends **SIGNOFF FAIL** with 25 groups passing:
hold and clock-pin slew are met (`clocks` failed only on its pending row for
clock-pin slew, under which nothing fails any more; the row is now removed),
and setup (-4.4 ps on 2 endpoints) and slew (11 pins) stay open. Release 1.0
is commit `58e45f3` (run pass-6), not signed off; release 1.1 has not been
made.

## Targets and results

Each figure names its run: pass-8 (`runs/eighth_pass.rst`, RTL `7ad6ca3`,
the tree stage of commit `272e598` on pass-6's placement, flow of commit
`bc79fae` from global route on) and place-8b (`runs/placement.rst`).
Sign-off figures come from `signoff run` with every group and `--record`
(`runs/signoff.csv`, from pass-8).

| Target | Specification | Measured | Run |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 at 6 lanes) | pass-8 sign-off `bench` |
| OP merge at the root (`bench_merge_elements_per_cycle`) | >= 0.95 | 1.00 | pass-8 sign-off `bench` |
| IP latency (`bench_ip_latency_cycles`) | <= 22 | 19 | pass-8 sign-off `bench` |
| Gust products per lane a cycle, overlapping fibers | >= 0.95 (own goal) | 0.97 (5.81 at 6 lanes) | pass-8 sign-off `bench` |
| Streaming through the cache | about 0.5 lines a cycle | 0.46 | pass-8 sign-off `bench` |
| Bench, coverage, mutants | pass | PASS all three; two mutant survivors argued equivalent (`runs/function.rst`, section 5) | pass-8 sign-off |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (sign-off `size` PASS) | `runs/sizing.rst`, pass-8 sign-off |
| Placed setup slack at SS, 5% OCV, 30 ps uncertainty | -50 ps or better | -46.6 ps | place-8b |
| Utilization | 46% | 46.1% after placement; **49.7% on the final database (open, own check)** | place-8b, pass-8 `make final-checks` |
| Outline | about 2:1, long side east-west; die at most 64,822 um2 | die 357.3 x 181.4 um (64,822 um2) | place-8b |
| SLVT share | at most 28% of cells | 7.1% | pass-8 `make final-checks` |
| Detailed route | no violation | 0 after 7 passes (1 h 24 min at 14 threads, 48.2 GB peak); sign-off `routing` PASS, 1,181,336 um of wire, none above M7 | pass-8 |
| Setup at SS, extracted | met | **-4.4 ps, 2 endpoints (open)** | pass-8 sign-off `slack` |
| Hold at SS, TT, FF, extracted, both modes | met | +9.2, +7.2, +2.3 ps (met) | pass-8 sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's | **387 ps against 320 on 11 pins at SS (4 at TT, 3 at FF); no capacitance miss (open)** | pass-8 sign-off `electrical` |
| Port registers from the mean clock arrival | within 50 ps | PASS; own report: 43.5, 37.3, 34.3 ps at SS, TT, FF | pass-8 sign-off `clocks`, `make final-checks` |
| Clock-pin slew at TT | at most 60 ps | 53.3 ps (met) | pass-8 sign-off `clocks` |
| Static IR drop per rail | within 3% | 1.85% (11.6 mV) on the worse rail, over the M9 pins; power 111.1 mW at SS | pass-8 sign-off `ir`, `power` |
| DRC (kit deck) and LVS | clean | PASS both | pass-8 sign-off |
| Scan chains on the final netlist | 16, near-equal | SCAN PASS | pass-8 `make scan-sim` |
| Control outputs known after reset | none unknown | XPROP PASS | pass-8 `make xprop-sim` |
| Hand-off views read back | agree with the database | `make views` PASS | pass-8 `make views` |

## Closed

The specification, datasheets and review table; the reference model and
cases; the full-size RTL (frozen at `7ad6ca3`) and its self-checking bench
with coverage and mutants; constraints for `func` and `shift`; floorplan,
pins, power grid and scan; the flow to a routed GDS with no router
violation; the balanced clock tree with the gate split and clock layers,
whose leaf buffers now stand at their registers and meet the clock-pin slew
limit (pass-8); repair after global route, which meets sign-off's hold at
every corner (pass-7, pass-8); the hand-off views with their read-back;
`make signoff` as one target; CI (rehearsal on a clean clone with an empty
HOME: 17 min on commit `74c2ef5`). The full list, with the run of each
item, is in `runs/status.rst`.

## Open

* Setup -4.4 ps on 2 endpoints and slew on 11 pins (pass-8): the ECO on the
  routed database would repair both. Its detailed route reported over 2
  million violations in its first pass, on a database whose wires the
  repair session's extraction had rewritten. With the extraction in a
  session of its own (commit `74c2ef5`), trial eco-10 on pass-8 counted
  1,011 violations where eco-9 had 2.1 million; the stage stays out of the
  path to GDS until its route has ended clean in a full run
  (`runs/eighth_pass.rst`, section 3).
* The routed tree's late tail and utilization: on the tree of commit
  `272e598` the latest register came 152.7 ps after the mean at SS (pass-7:
  95.9), the hold repair after global route needed 3,150 cells (pass-7:
  about 600), and utilization is 49.7% against 46 +- 2; the leaf split and
  the reworked repair are not yet separated as causes, and the gate climb is
  not the main one (trial grt-9, `runs/eighth_pass.rst`, sections 5, 7, 9).
* `make signoff` from a clean checkout with the fixes, and release 1.1.
* Detailed routing needs about 49 GB on this 47 GB machine (swap files).

Each sign-off miss stands in `signoff/pending` with its figure and cause;
`runs/status.rst` gives the full list and the known weaknesses.

## Release

Release 1.0 is commit `58e45f3`, built by run pass-6 (`make signoff` on a
clean clone with an empty `build/`). It is **not signed off**: its sign-off
run ends SIGNOFF OPEN, and `signoff run --release` on the same build ends
**SIGNOFF FAIL** (exit 1; 26 groups pass; `slack`, `clocks` and
`electrical` fail). Its misses: setup -15.5 ps at SS, hold -19.6/-27.1/-36.9
ps at SS/TT/FF, slew 373 ps against 320 on 77 pins, clock-pin slew 135 ps
against 60 on 16 pins at TT, utilization 49.1% (`runs/sixth_pass.rst`).
Release 1.1 has not been made: it waits for a tree without the late tail
(its cause separated, repeaters on the trunk's long nets), for the ECO in
the path to GDS and for the setup and slew misses to close, then `make
signoff` from a clean checkout.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make. Detailed routing of the full design peaks at about
49 GB (runs pass-2 to pass-8): on a machine with less memory, add swap before
`make route`, which checks memory and swap first (pass-6 to pass-8 ran on
47 GB with 56 GB of swap files). Every stage runs with 8 threads
and detailed routing with 14 (its memory follows the routed area, not the
thread count); the thread counts are part of the stages' stamps, so another
count redoes the flow from synthesis.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, case check, sign-off of function (lock, design, bench, mutants, coverage), the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | The flow stages, redone when their inputs' content changes |
| `make cts`, `make global_route`, `make detailed_route`, `make route`, `make final` | Clock tree, global route, detailed route (after the memory check), fill (or, with `ECO_IN_PATH=1`, the ECO and its fill), and final report and GDS |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, and the four-state run after reset, on the final netlist (`tb/gate/README.rst`) |
| `make clock-report`, `make hold-report`, `make check-floorplan` | Insertion delay and skew of the built tree at SS and FF; failing hold endpoints by kind at FF; the floorplan, SLVT, pin, macro and scan check of the placed database |
| `make final-checks`, `make layout-image-overview` | The clock report at SS, TT and FF with the final parasitics and the floorplan check of the final database; the README picture |
| `make views` | The hand-off views of the final database (GDS, abstract LEF, netlists, Liberty and SPEF at SS and FF, each mode's SDC, pin order) and their read-back; `make views-check-bad` plants a fault in each |
| `make own-checks-bad` | Plants a fault for each of the project's own layout checks and passes only when every check fails |
| `make eco` | The ECO stage on the routed database: extraction in a session of its own, repair with its parasitics, detailed route of the changed nets, fill; in the path to GDS only with `ECO_IN_PATH=1`, since its route has not yet run to its end |
| `make signoff` | The flow to GDS, then the project's own checks and views beside the whole sign-off run with `--record`; a failing own check does not stop the sign-off run, and make fails if either failed |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet, the
integration datasheet, the design review table and the pin order (generated by
`scripts/pin_order.py`). Run records are in `runs/`.
