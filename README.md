# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![The assembled block (route-9) rendered from its GDS: M4 yellow, M5 blue, M7 red over the n-wells, slices in two mirrored columns around the spine](runs/pictures/jarosite_cte_route9_gds.png)

The design is not signed off.

- The slice's ECO stage now ends with a Vt swap on the routed wires for
  what its own route leaves short of hold (eco-6, 96cbfbc): its route is
  eco-3's again, and one cell to RVT takes the register file input from
  -2.1 to +1.9 ps with setup at +4.9 ps. Its views are eco-3's byte for
  byte but for the GDS. Sign-off of eco-6 gives SIGNOFF PASS for
  `cte_slice` (signoff-6, `--record`, 28 checks passed; hold +1.9 ps,
  setup +4.9 ps; `runs/slice_closure.rst`).
- The top built on those views (route-11, ba5d16f) meets hold on its
  extraction (+12.9 ps) and routes with no violation; its sign-off
  (signoff-4) misses only the slew at one pin, 326.7 ps against 320 at
  the load of the slice output `init_done[7]` (`runs/top_closure.rst`).
  Its GDS still merges eco-3's slice, so the levels check stays open until
  it is merged again from eco-6's. The top's placement now gives every
  slice output whose loads lie over 60 um away a buffer beside the slice
  pin (f3549bb); the top has not been routed with it yet.
- The slice's clock spread (75.5 ps alone) is over its 60 ps share of the
  block's skew; the block's skew is within 100 ps. Two ECO changes aimed at
  it were undone (`runs/slice_closure.rst`, Fourth and fifth ECO runs).
- RTL freeze is declared (below).

## Targets

Timing is at the slow corner with scan flops, clock gates, 5% OCV and
35 ps of uncertainty; hold is at the fast corner. Each figure names the
run and the commit whose RTL and scripts made it; the run records in
`runs/` give the details, and `runs/index.rst` lists the runs.
Figures marked (estimate) rest on the register files' timing view, which
is typical only and carries a 10% derate at every corner, on their power
as the specification assumes it (1.5 and 2.0 mW a macro), or, at the top,
on the slice's abstract and timing views instead of its layout.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| credit messages a cycle | at least 16 | 16.000 | bench `workload` (`runs/function.rst`) | bfb0399 |
| downward grants a cycle | at least 1 | 1.000 | bench `workload` | bfb0399 |
| grant latency, north pin to bundle lanes | at most 12 edges | 11 | bench `workload`, third runs (`runs/function.rst`) | 5ca5b43 |
| RTL coverage, lines and branches | at least 90% | top 99.4%, 98.2%; slice 99.7%, 98.7% | `signoff run --only coverage`, signoff-4 | 8fabbe6, cf6a707 |
| slice setup WNS, routed | met | +4.9 ps (SS); -2.2 ps before the ECO | signoff-6, signoff-4 (`runs/slice_closure.rst`) | 96cbfbc, cf6a707 |
| slice hold WNS, routed | met | +1.9 ps (FF, estimate: a register file input) after one Vt swap on the routed wires (SIGNOFF PASS); -2.1 ps in eco-3 | signoff-6, signoff-5 | 96cbfbc, dd53701 |
| slice routing violations, DRC, LVS | none | 0; DRC, LVS and equivalence pass | eco-3, signoff-5 | dd53701 |
| slice clock spread | at most 60 ps | 75.5 ps in the flat run (SS), 75.5 ps alone | `make flat-insertion`, rebudget-3 (`runs/rebudget.rst`) | 96cbfbc, ba5d16f |
| slice clock slew | at most 60 ps (TT) | 29.8 ps; 84.7 ps before the ECO | signoff-5, signoff-4 | dd53701, cf6a707 |
| slice slew | at most 320 ps | none over; 19 pins over (425.8 ps) before the ECO | signoff-5, signoff-4 | dd53701, cf6a707 |
| slice static IR drop | at most 1.0% a rail | 0.68% (estimate) | signoff-5 | dd53701 |
| slice outline | at most 16,000 um2 | 15,938 um2, utilization 54.7% | signoff-5 | dd53701 |
| slice power, workload at TT | | 61.9 mW (estimate) | signoff-5 | dd53701 |
| top setup and hold | met | met; hold +12.9 ps (FF) on its extraction, -0.6 ps on route-9 (estimates on the slice views; flat figures below) | signoff-4, route-11 (`runs/top_closure.rst`) | ba5d16f |
| top routing violations, DRC, LVS | none | 0 routing violations; DRC and LVS pass | route-11, signoff-4 | ba5d16f |
| top static IR drop | at most 1.5% a rail | passes; 0.358% in signoff-2 (estimate) | signoff-3, signoff-2 | cf6a707, ce91f00 |
| top clock slew | at most 60 ps (TT) | passes; 48.9 ps in signoff-2 | signoff-3, signoff-2 | cf6a707, ce91f00 |
| top slew | at most 320 ps | 326.7 ps at one pin (SS), the load of `init_done[7]` | signoff-4 | ba5d16f |
| top outline, power | at most 167,000 um2 | 151,610 um2 (354.5 x 427.7 um); 501.1 mW at TT in signoff-2 (estimate) | signoff-3, signoff-2 | cf6a707, ce91f00 |
| top gate-level simulation, equivalence, netlist against the RTL | pass | pass | signoff-3 | cf6a707 |
| slice clock pins | within 250 to 270 ps, 20 ps apart | 10.3 ps apart (flat, SS); 268.0 to 268.3 ps in the top's tree (estimate) | `make flat-insertion`, rebudget-3; `make top-finish` | ba5d16f |
| spine registers against the slices' mean | 0 to 20 ps after | 3.6 ps after (flat, SS) | `make flat-insertion`, rebudget-3 (`runs/rebudget.rst`) | ba5d16f |
| latest register, block clock pin | at most 595 ps | 570.0 ps (flat, SS) | `make flat-insertion`, rebudget-3 | ba5d16f |
| latest register, `axi_clk` | at most 700 ps | 486.2 ps (flat, SS) | `make flat-insertion`, rebudget-3 | ba5d16f |
| skew across the block | at most 100 ps | 94.6 ps SS, 83.8 ps FF (flat) | `make flat-insertion`, rebudget-3 | ba5d16f |
| flat port budgets, eight instances | every port within its revised budget | every port met in both modes at both corners; block setup +5.0 ps, hold +1.9 ps flat | rebudget-3, `make flat-timing` (`runs/budget_table_revised.rst`) | ba5d16f |
| accumulate loop slack, every bank | met in one netlist | +281.4 to +327.6 ps, placed | `make slice-place` (`runs/slice_placement.rst`) | 1c73554 |
| SLVT share, slice | at most 25% | 18.1% (7,934 of 43,753 cells), route-6 | `make vt-mix` (`runs/scan_shift.rst`) | ce91f00 |
| SLVT share, spine | at most 25% | 13.3% (3,520 of 26,425 cells), route-7 | `make vt-mix` | ce91f00 |
| scan chains shifted | every chain | 44 of 44 (4 slice, 40 top) on route-6 and route-7 | `make scan-shift` (`runs/scan_shift.rst`) | ce91f00 |
| slice cells (planned 26,000) | at most 52,000 | 40,017 at synthesis, 44,035 routed | `make slice-synth`, signoff-4 | cf6a707 |
| spine cells (planned 15,000) | at most 30,000 | 19,673 at synthesis | signoff-2 | ce91f00 |
| register files | 64 | 64, eight a slice | `make top-place` | 228aef1 |
| channels between slices | at most 10 um | 2.15 um between rows, slices 2.00 um from the spine | `make check-floorplan` on route-6 and route-7 | ce91f00 |
| mutants caught, top | 85% of 30, 70% of 20 | 97%, 95% | `signoff run --only mutants` (`runs/function.rst`) | bfb0399 |
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 80% | signoff-5 | dd53701 |
| no control output unknown after reset (Icarus, four-state) | none | none in 4,001 samples | `make fourstate` (`runs/function.rst`) | b4a67bd |

The layout figures come from the slice's eco-6 (the ECO stage of 96cbfbc
on route-9) and the top's route-11 (scripts of ba5d16f) built on views
that are eco-6's byte for byte but for the GDS, all run on 2026-12-23; the
flat figures (rebudget-3) come from sign-off's netlists and parasitics of
those two layouts. The README's figures are those of the commit that
records these runs and of the sign-off runs recorded after it.
Rows that name ce91f00 are from the earlier closure layouts (route-6 and
route-7) and were not run again on route-9.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
RTL at full size with `NUM_BANKS` 4 (frozen), the reference model and
testbench, coverage and mutants at both levels, the four-state reset
simulation, the constraints of both levels and modes, the flow of both
levels from synthesis to GDS with ECO stages and the slice's hand-off
views, scan stitching at both levels, the first-round budget table on the
closure layouts, the revised slice budgets and the second flat run against
them, and the project's own checks (flat timing and budget table, clock
insertion and skew, Vt mix, scan shift, floorplan and utilization,
four-state), each seen to fail on its bad inputs.

Open, in the order of the next work:

- The top built again on eco-6's views with the buffers beside the far
  slice outputs (f3549bb), which aim at its one pin over the slew limit
  (326.7 ps at the load of `init_done[7]`, a slice output crossing 137 um
  of the spine, where repair on global routes left the net at a 25% margin
  as at 15%), then signed off with the slice's views, which also closes the
  levels check. The top's ECO stage crashed in its detailed route on
  route-10 and is skipped.
- The slice's clock spread of 75.5 ps against its 60 ps share. The block
  meets its 100 ps skew limit with it (94.6 ps), because the slice pins lie
  10.3 ps apart and the spine 3.6 ps after the slices. An ECO aimed at it
  was undone, since the ECO's route moves the splitter's clock leaves by up
  to about 25 ps.
- Vt mix, scan shift and the floorplan checks on the final databases (they
  last ran on route-6 and route-7).
- Hand-off views read back on the final views of both levels, and release
  1.0 (`doc/integration.rst` gives the figures of eco-6, route-11 and
  rebudget-3). By
  the stage times of these runs, a full `make signoff` from a clean
  checkout takes about eleven hours on this machine (the slice's detailed
  route 3.3 hours and its ECO 1.7, the top's route 1.5), so a release run
  must resume from its stamps across sessions.
- The slice's overflow check (`make slice-route-case`) fails on its bad
  input in 272 s (7e13f4e) and stands in for the top's case, which ran for
  hours without ending and has been dropped (52f4b40).
- Six mutants survive at the slice level, and two at the top, none of
  which changes a port; each is listed with its reason in
  `runs/function.rst`. The lost reset of `write_valid` is proved to reach
  no port by `make proof` (936e666), which is not a CI step.
- Static IR drop is judged by sign-off's own `ir` check, with the 1.0% and
  1.5% shares and the register files' power from the locked limits; the
  project writes no drop check of its own.

## RTL freeze

RTL freeze is declared at commit 79a6c91. The design files under `rtl/`
stood from commit 33f3e6e to the freeze (`rtl/models/` holds simulation
models only). The first full pass called for no RTL change: its gate-level
failures lay in the bench, which judged outputs before the reset had acted,
and the netlist's mismatch against the RTL lay in the names that synthesis
gave the flops (`runs/rtl_check.rst`). From here on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Two changes have been made since, each with the bench, mutants, coverage
and both models run again on it: the splitter's products in carry-save
registers (19d271c), for the slice's setup miss of 45.0 ps at sign-off,
which raises the grant latency from 10 to 11 edges, and the top's scan-chain
registers at the scan pins (52f4b40), for the scan ports' misses in the
first sign-off run and budget table.
CI runs coverage at both levels against 90% of lines and branches.

## Tools

The project needs the `signoff` command (version 1.6d), Yosys with
`read_slang`, OpenROAD, OpenSTA (`sta`), KLayout, Verilator 5, Icarus
Verilog, rumur (only for `make model`), GNU make and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Only `signoff run` signs the design off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make slice-views` | the slice from synthesis through placement, clock tree, global and detailed routing, ECO and finishing to its GDS, then its hand-off views in `build/cte_slice/views` (abstract LEF, Liberty for the slow, typical and fast corners, each written in a session of its own, netlist, SPEF, SDC and GDS) |
| `make top-finish` | the top from synthesis through placement with scan stitching, clock tree, routing, ECO and finishing to its GDS, on the slice's views |
| `make slice-eco`, `make top-eco` | the ECO stage of a level on its routed database: slew, hold and setup repair on the extracted route, the slice's split clock leaves and far-load buffers, the top's delayed slice outputs, and a new detailed route (`SLICE_ECO=skip` or `TOP_ECO=skip` finishes the route as it is) |
| `make signoff` | both levels to GDS, `signoff run --record` on each (the slice's beside the top's build), then flat timing, clock insertion, Vt mix, scan shift, floorplan and four-state checks; it takes hours and runs outside CI |
| `make flat-timing`, `make flat-insertion` | flat timing of both levels over the eight slice instances with the budget table, and the clock insertion and skew check |
| `make vt-mix`, `make scan-shift` | the SLVT share of the slice and the spine, and a shift through every scan chain in Verilator |
| `make check-floorplan`, `make signoff-floorplan` | both placed levels, or both final databases, against the floorplan, utilization and scan targets |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models and their broken variants (about 5 minutes, outside CI) |
| `make flat-cases`, `make vt-mix-cases`, `make scan-shift-cases`, `make slice-finish-cases`, `make check-floorplan-cases` | each check on its bad inputs from `tests/cases/`, each of which must fail |
| `signoff run signoff/cte_slice.toml` | the sign-off of a level |

`make ci` runs four lanes side by side, with the cores shared out as
`CI_TARGETS` gives them: `signoff run --only
lock,design,bench,mutants,coverage` on the top, and the same on the slice;
the slice through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and open supplies, each
also shown to fail on a bad input from `tests/cases/`, then `signoff run
--early` on that placement; and the top's synthesis, the four-state reset
simulation and its bad inputs, the slice views from the CI placement, the
top's floorplan and power grid, `signoff run --early` on the top's netlist,
and the floorplan and scan checker on both levels with its own bad inputs.
Each target's log is in `build/logs/ci/`, and the run ends with a table of
their wall times. A clean clone of 90f02e1 passed it at `CI_CORES=12` in
1,151 s, beside the slice's detailed routing on the same machine; the
longest lanes were the slice's function checks (890 s) and the top's
(869 s). A clean clone of 6f321e2 passed it at `CI_CORES=6` in 1,951 s,
beside the top's detailed routing at 8 threads, and a clean clone of
7954fa4 at `CI_CORES=14` in 1,070 s, alone on the machine.

A stage is run again when the content of its inputs changes, and the thread
count (8 at both levels, 12 for the slice's detailed routing and ECO and
for the top's routing stage) is part of its inputs, because results repeat
only at a fixed count. `build/` may be a link to a folder elsewhere. The
slice's detailed routing needs about 19 GB at 12 threads and the top's
17 GB at 8 (not yet measured at 12); they must not run side by side. A change
to `flow/synth.tcl` or `flow/synth_top.tcl` reruns every stage of its level
after it.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, with own models of the register files in `rtl/models/` |
| `tb/` | reference model, top-level testbench and the scan shift testbench |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and the settings of each level |
| `scripts/` | the project's own checks (floorplan, flat timing, clock insertion, Vt mix, scan shift, four-state) and the layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, models and review table |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the project's own checks must fail |
