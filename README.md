# Lazarette-SPMM

Lazarette-SPMM is the sparse-sparse matrix multiply engine of one compute
cluster of a data-center inference accelerator. It computes C = A x B on
matrices held as compressed fibers of BF16 values with 16-bit coordinates, in
inner-product, outer-product or Gustavson dataflow, stationary on either
operand. It is hardened as one flat ASAP7 macro, `lazarette_spmm`, at 1.0 GHz
with ten SRAM macros, from SystemVerilog through OpenROAD-flow-scripts.

![Final layout of run pass-10: macros, the units' cells by colour, and the pin edges](runs/layout_overview.png)

The design is **not signed off**. Run pass-10 is `make signoff` on a clean
checkout of commit `82318e4` with an empty `build/`; its full sign-off run
ends **SIGNOFF OPEN** (26 groups pass; setup and slew open), and its own
checks pass except final-checks (utilization). Release 1.1 is commit `82318e4`, built by
pass-10: `signoff run --release` ends SIGNOFF FAIL on the same two groups (section Release).
Run pass-11b, pass-11's detailed route with the ECO of commit `78a19d7`,
meets setup at SS (+1.8 ps) in its full sign-off run; slew on 3 clock-trunk
pins and utilization stay open (`runs/eleventh_pass.rst`).

## Targets and results

Figures come from run pass-10 (commit `82318e4`, RTL `7ad6ca3`,
`runs/ninth_pass.rst`) unless the row names another run; sign-off figures
from its full `signoff run` with `--record` (`runs/signoff.csv`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| IP products per lane a cycle (`lane_utilization`) | >= 0.95 | 0.98 (5.88 products a cycle at 6 lanes, `workload` case) | pass-10 sign-off `bench`, `82318e4` |
| OP merge at the root | >= 0.95 | 1.00 result elements a cycle in the final pass (`merge` case) | pass-10 sign-off `bench`, `82318e4` |
| IP latency | <= 22 cycles | 19 | pass-10 sign-off `bench`, `82318e4` |
| Gust products per lane a cycle (own goal) | >= 0.95 | 0.97 (5.81 products a cycle, `gust` case) | pass-10 sign-off `bench`, `82318e4` |
| Bench, coverage, mutants | pass | PASS; two mutant survivors argued equivalent (`runs/function.rst`) | pass-10 sign-off, `82318e4` |
| Lane count | 6 to 12, nearest 52,000 cells | 6 (`size` PASS) | pass-10 sign-off, `82318e4` |
| Placed setup at SS | -50 ps or better | -46.6 ps | pass-10 placement, `82318e4` |
| Outline | about 2:1, at most 64,822 um2 | 357.3 x 181.4 um (64,822 um2) | pass-10, `82318e4` |
| Utilization | 46 +- 2% | **49.7% on the final database (open, own check)** | pass-10 `final-checks`, `82318e4` |
| SLVT share | at most 28% | 7.1% | pass-10 `final-checks`, `82318e4` |
| Detailed route | no violation | 0 after 6 passes, 1 h 16 min at 14 threads, 48.9 GB; 1,181,182 um | pass-10, `82318e4` |
| Setup at SS, extracted | met | +1.8 ps (met; pass-10 without the ECO: -5.5 ps on 13 endpoints) | pass-11b sign-off `slack`, ECO of `78a19d7` on the route of `d90060f` |
| Hold at SS, TT, FF, both modes | met | +8.8, +6.8, +1.9 ps (met) | pass-10 sign-off `slack`, `82318e4` |
| Slew and capacitance | Liberty's and the SDC's | **378.4 ps against 320 on 3 clock-trunk pins at each corner (open)**; no capacitance miss | pass-10 sign-off `electrical`, `82318e4` |
| Port registers from the mean clock arrival | within 50 ps | 39.1, 33.9, 31.2 ps at SS, TT, FF | pass-10 sign-off `clocks`, `82318e4` |
| Clock-pin slew at TT | at most 60 ps | 53.4 ps (met) | pass-10 sign-off `clocks`, `82318e4` |
| Static IR drop | within 3% | 1.85% (VDD), 1.68% (VSS); power 111.1 mW at SS | pass-10 sign-off `ir`, `power`, `82318e4` |
| DRC and LVS | clean | PASS both | pass-10 sign-off, `82318e4` |
| Scan chains, control outputs after reset, views | pass | SCAN PASS, XPROP PASS, `make views` PASS | pass-10 own checks, `82318e4` |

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

Specification, datasheets, reference model, RTL (frozen at `7ad6ca3`) and
its bench; constraints for `func` and `shift`; floorplan, pins, grid and
scan; the flow to a routed GDS with no router violation; the clock tree,
which meets clock-pin slew and port-register skew; repair after global
route, which meets hold at every corner in both modes; the views with their
read-back; `make signoff` from a clean checkout; setup at SS through the
ECO on the routed database (pass-11b); CI (rehearsal of `.ci/run` on a clean
clone with an empty HOME at commit `78a19d7`: exit 0, 2,587 s; later commits change records only). Full list with runs:
`runs/status.rst`.

## Open

* Slew on 3 clock-trunk pins (378.4 ps against 320, pass-10 and pass-11b):
  the global router lowers the trunk net's layers below the clock range
  where the grid's M6 strap pairs take every M6 track of a row. Commit
  `e2bc121` puts the M6 straps half a pitch apart; in run pass-12, on that
  grid, the net's worst load slew at global route is 260.8 ps (pass-11:
  474.7 ps), and the global route ends with no slew miss and setup at
  +8.0 ps at its estimate. Pass-12 was stopped in its detailed route's
  third pass (first two: 53,899 and 8,124 violations, as pass-10's), so its
  ECO and sign-off have not run (`runs/eleventh_pass.rst` section 4).
* Utilization 49.7% against 46 +- 2 (own final-checks). The hold cells
  after global route were nearly all for registers below the same trunk
  net (trial cts-12); on pass-12's grid that repair adds 1,056 hold cells
  instead of 3,086, which leaves about 49.3% by reckoning. The tree
  stage's own 7,119 hold cells, from the gate trunk's short common path
  with the register tree, are the rest (`runs/eleventh_pass.rst` section 5).
* The ECO in the path to GDS (setup by threshold-voltage swaps on the
  routed database) has reached sign-off once, on pass-11b, which is no
  build of a single commit; no `make signoff` from a clean checkout has yet
  run it.
* Detailed routing needs about 49 GB: this 47 GB machine routes with swap
  files added by hand.

## Release

Release 1.0 is commit `58e45f3` (run pass-6), not signed off. Release 1.1
is commit `82318e4`, built by run pass-10 (`make signoff` on a clean
checkout with an empty `build/`, views included); it is **not signed off**:
its sign-off run ends SIGNOFF OPEN and `signoff run --release` on the same
build ends **SIGNOFF FAIL** (exit 1; 27 groups pass; `slack` and
`electrical` fail), `runs/ninth_pass.rst` section 8.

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
