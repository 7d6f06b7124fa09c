# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-13 (make layout-image-overview): macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. Run pass-14t is the current layout: the
RTL of commit `09ec98a` (a layer ends only when the walk of its last pass has
ended too), with the power grid of commit `bc34d81` and the flow of commit
`8a2fefe`, routed on this 47 GB machine without swap. Its full sign-off run
ends **SIGNOFF OPEN** (27 groups pass): every group passes except
`electrical`, whose slew miss (342.6 ps against 320 on 11 pins at SS) stands
in `signoff/pending`, and the project's own checks pass except final-checks
(utilization 49.8%). Setup and hold are met at every corner in both modes.
Pass-14t's stages before detailed route are those of pass-14 (`make
global_route` from an empty `build/` at commit `acbf256`), with the grid
rebuilt on its global-route database; its figures equal pass-13's (`make
signoff` from an empty `build/`) except the drop on VSS. No release has been
made from either: release 1.1 remains commit `82318e4`, built on the RTL
before the layer-end change (section Release).

## Targets and results

Figures come from run pass-13 (RTL `09ec98a`, flow `54320cf`,
`runs/twelfth_pass.rst`) and its full `signoff run` with `--record`
(`runs/signoff.csv`), unless the row names another run. Pass-14t
(`runs/thirteenth_pass.rst`) gave the same figures in every row but the
drop on VSS and the route's time and memory.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 products a cycle at 6 lanes, `workload` case) | pass-13 sign-off `bench` |
| OP merge at the root | >= 0.95 | 1.00 result elements a cycle in the final pass (`merge` case) | pass-13 sign-off `bench` |
| IP latency | <= 22 cycles | 19 | pass-13 sign-off `bench` |
| Gust products per lane a cycle (own goal) | >= 0.95 | 0.97 (5.81 products a cycle, `gust` case) | pass-13 sign-off `bench` |
| Bench, coverage, mutants | pass | PASS; two mutant survivors argued equivalent (`runs/function.rst`) | pass-13 sign-off; CI rehearsal at `54320cf` |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (`size` PASS) | pass-13 sign-off |
| Placed setup at SS | -50 ps or better | **-110.3 ps (not met; the flow's report after placement, placement parasitics)** | pass-13 placement |
| Outline | about 2:1, at most 64,822 um2 | 357.3 x 181.4 um (64,822 um2) | pass-13 |
| Utilization | 46 +- 2% | **49.8% on the final database (open, own check)** | pass-13 `final-checks` |
| SLVT share | at most 28% | 8.1% | pass-13 `final-checks` |
| Detailed route | no violation | 0 after 8 passes, 1 h 32 min at 14 threads, 43.2 GB peak without swap; 1,286,680 um | pass-14t |
| Setup at SS, extracted | met | +10.4 ps (met); -42.0 ps before the ECO's 764 flavor swaps | pass-13 sign-off `slack` |
| Hold at SS, TT, FF, both modes | met | +9.9, +3.7, +0.1 ps (met) | pass-13 sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's | **342.6 ps against 320 on 11 pins at SS, both modes (open)**; TT and FF met; no capacitance or fanout miss | pass-13 sign-off `electrical` |
| Port registers from the mean clock arrival | within 50 ps | 35.5, 28.4, 25.9 ps at SS, TT, FF | pass-13 sign-off `clocks` |
| Clock-pin slew at TT | at most 60 ps | 33.2 ps (met) | pass-13 sign-off `clocks` |
| Static IR drop | within 3% | 1.78% (VDD), 1.81% (VSS); power 112.5 mW at SS | pass-14t sign-off `ir`, `power` |
| DRC and LVS | clean | PASS both | pass-13 sign-off |
| Scan chains, control outputs after reset, views | pass | SCAN PASS, XPROP PASS, `make views` PASS | pass-13 own checks |

The throughput rows are measured by the bench, each on one case of
`tests/cases` (`tb/README.rst`, section 4). IP counts lane products over the
`workload` case, 64 rows of one chunk over 64 resident one-line columns with
every lane matching in every window, from the first measured ingress flit to
the last result flit. The OP row counts the result elements of the `merge`
case's final pass, which merges 496 stored sums (16 rows of 31), from its
first to its last result flit, so the pass's start is not in it. Gust counts
lane products over the `gust` case's 64 rows of `LANES` resident fibers with
identical coordinates. Other shapes are slower. A row of one chunk takes one
cycle more than its windows (at least 6 cycles at 6 lanes), a row of two
chunks over 64 columns gives 0.95 products per lane a cycle, and an OP pass
takes about 6 cycles more than its entries, or 0.94 elements a cycle at 96
entries (trial tp-1, `runs/throughput.rst`).

## Closed

Specification, datasheets, reference model, RTL and its bench, with the
layer-end change of commit `09ec98a` and its directed cases; constraints for
`func` and `shift`; floorplan, pins, grid and scan; the flow to a routed GDS
with no router violation, with the ECO on the routed database in its path;
setup and hold at every corner in both modes on pass-13; the clock tree,
which meets clock-pin slew and port-register skew; the views with their
read-back; `make signoff` from a clean checkout (pass-13: 3 h 52 min from
synthesis to GDS); detailed routing within this 47 GB machine without swap,
43.2 GB at its peak with the grid of commit `bc34d81` (pass-14t); CI
(rehearsal of `.ci/run` on a clean clone with an empty HOME at commit
`8a2fefe`: exit 0, 916 s; later commits change records only). Full list with runs: `runs/status.rst`.

## Open

* Slew 342.6 ps against 320 on 11 pins at SS in both modes (pass-13; TT
  and FF met). Five are inputs on the clock trunk net `clknet_2_1_0_clk`
  (worst 325.7 ps), whose global route went below the clock layers in
  pass-11 (its layers in pass-13 were not read), and six are data pins on single-load nets driven by small cells,
  which the repair after global route saw within the limit at its estimate
  and the ECO's flavor swaps do not change (`signoff/pending`).
* Utilization 49.8% against 46 +- 2 (own final-checks). The tree stage's
  7,040 hold cells, from the gate trunk's short common path with the
  register tree, are most of the excess (`runs/eleventh_pass.rst` section 5).
* Placed setup at SS is -110.3 ps against the -50 ps of the targets table
  in pass-13; the repairs of the later stages meet setup.
* The directed layer-end cases for an IP layer that follows rest on a
  one-cycle coincidence, found by a sweep of fill latencies, so a change of
  two cycles in the engine's timing could move it out of the sweep
  (`runs/twelfth_pass.rst` section 3).
* The power grid of commit `bc34d81` (V1 cuts every 0.54 um between the M1
  and M2 rails) has been routed only on pass-14's global-route database,
  with the grid rebuilt there (run pass-14t); `make signoff` from an empty
  `build/` with it has not run (`runs/thirteenth_pass.rst` section 4).

## Release

Release 1.0 is commit `58e45f3` (run pass-6), not signed off. Release 1.1
is commit `82318e4`, built by run pass-10 (`make signoff` on a clean
checkout with an empty `build/`, views included); it is **not signed off**:
its sign-off run ends SIGNOFF OPEN and `signoff run --release` on the same
build ends **SIGNOFF FAIL** (exit 1; 27 groups pass; `slack` and
`electrical` fail), `runs/ninth_pass.rst` section 8. Both releases carry the
RTL before the layer-end change. Pass-13 is a build of the current RTL, and
no release has been made from it.

## Use

The tools that the project needs are on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts in `$FLOW_HOME` with the
ASAP7 platform, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout,
Python 3 and GNU make. Detailed routing of the full design peaks at 43.2 GB
(43,183,720 kB) at 14 threads (run pass-14t), within a machine of 47 GB without swap; `make
route` checks memory and swap first and stops when they fall short of
`ROUTE_MEMORY_GB` (42 GB of 1,048,576 kB, `flow/eco.mk`). Every stage runs with 8 threads
and detailed routing with 14 (its memory follows the routed area and its
fixed shapes, not the thread count); the thread counts are part of the
stages' stamps, so another count redoes the flow from synthesis.

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model tests, case check, sign-off of function (lock, design, bench, mutants, coverage), the flow through global placement with its own checks, and `signoff run --early` on the placed database |
| `make bench` | Builds the bench with Verilator and runs its twelve runs |
| `make bench-lanes12` | The bench's `empty` run, with its layer-end cases, at 12 lanes on a copy of the RTL |
| `make cases` | Regenerates `tests/cases` from the reference model |
| `make synth`, `make floorplan`, `make place` | The flow stages, redone when their inputs' content changes |
| `make cts`, `make global_route`, `make detailed_route`, `make route`, `make final` | Clock tree, global route, detailed route (after the memory check), the ECO and fill (with `ECO_IN_PATH=0`, fill of the detailed route's database), and final report and GDS |
| `make scan-sim`, `make xprop-sim` | Scan shift through every chain, and the four-state run after reset, on the final netlist (`tb/gate/README.rst`) |
| `make clock-report`, `make hold-report`, `make check-floorplan` | Insertion delay and skew of the built tree at SS and FF; failing hold endpoints by kind at FF; the floorplan, SLVT, pin, macro and scan check of the placed database |
| `make final-checks`, `make layout-image-overview` | The clock report at SS, TT and FF with the final parasitics and the floorplan check of the final database; the README picture |
| `make views` | The hand-off views of the final database (GDS, abstract LEF, netlists, Liberty and SPEF at SS and FF, each mode's SDC, pin order) and their read-back; `make views-check-bad` plants a fault in each |
| `make own-checks-bad` | Plants a fault for each of the project's own layout checks and passes only when every check fails |
| `make eco` | The ECO stage on the routed database, in the path to GDS: extraction in a session of its own, setup repair by threshold-voltage swaps with its parasitics (hold cells kept), the swaps made on the routed database with every wire kept, detailed route only where a net changed, fill |
| `make signoff` | The flow to GDS, then the project's own checks and views beside the whole sign-off run with `--record`; a failing own check does not stop the sign-off run, and make fails if either failed |

`build/` holds every result and may be a link to a cache folder. The
documents are in `doc/`: the specification, the interface datasheet, the
integration datasheet, the design review table and the pin order (generated by
`scripts/pin_order.py`). Run records are in `runs/`.
