# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![Routed slice on the 16,000 um2 outline: banks red, steering blue, splitter green, drain orange, configuration purple, register files black](runs/pictures/cte_slice_route6.png)

The design is not signed off.

- The slice is routed on the 16,000 um2 outline of the locked goal
  (152.928 x 104.220 um, 15,938 um2) with no routing violation, and its
  sign-off run (layout of ce91f00, finished without the ECO stage) passes
  23 checks, DRC, LVS, the netlist against the RTL and IR drop among them.
  It leaves setup (-18.4 ps on two endpoints), slew at one tie net and
  clock slew at 23 pins open (`runs/slice_closure.rst`).
- The top is being rebuilt on that slice's views with a new spine clock
  tree (07f67ec); its clock tree stage gives setup +3.7 ps, hold +12.4 ps
  and a spine spread of 36.5 ps on placement estimates. It is routed with
  no violation (setup +1.1 ps, hold +13.1 ps on the flow's extraction,
  route-7 of ce91f00's scripts) and merged to GDS, but sign-off has not run
  on it, so the top's figures in the table below are still those of the
  first pass on the old outline.
- Flat timing over the eight slice instances, and so the rebudget, wait
  for the top's routed layout.
- RTL freeze is declared (below).

## Targets

Timing is at the slow corner with scan flops, clock gates, 5% OCV and
35 ps of uncertainty; hold is at the fast corner. Each figure names the
run and the commit whose RTL and scripts made it; the run records in
`runs/` give the details.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| credit messages a cycle | at least 16 | 16.000 | bench `workload` (`runs/function.rst`) | bfb0399 |
| downward grants a cycle | at least 1 | 1.000 | bench `workload` | bfb0399 |
| grant latency, north pin to bundle lanes | at most 12 edges | 11 | bench `workload`, third runs (`runs/function.rst`) | 5ca5b43 |
| RTL coverage, lines and branches | at least 90% | top 99.4%, 98.2%; slice 99.7%, 98.7% | `signoff run --only coverage` | 8fabbe6 |
| slice setup WNS, routed | met | -18.4 ps, TNS -36.0 ps (sign-off, SS) | `signoff run signoff/cte_slice.toml`, signoff-3 (`runs/slice_closure.rst`) | ce91f00 |
| slice hold WNS, routed | met | +4.4 ps | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice routing violations, DRC | none | 0 after 22 iterations (3 h 26 min at 12 threads); DRC, LVS and equivalence pass | `make slice-route`, `signoff run`, route-6 and signoff-3 | ce91f00 |
| slice clock insertion | at most 350 ps, 60 ps of spread | 206.9 to 283.1 ps, 76.2 ps (SS, routed, alone) | `make slice-views` (`runs/slice_closure.rst`) | ce91f00 |
| slice clock slew | at most 60 ps (TT) | 101.7 ps at 23 of 5,381 pins | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice slew | at most 320 ps | 883 ps at one tie net, 42 to 59 pins over | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice static IR drop | at most 1.0% a rail | 0.65% VDD, 0.68% VSS | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice gate-level simulation | every run passes | 16 of 16 | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice netlist against the RTL | equal | equal (6 of 6 items) | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice outline | at most 16,000 um2 | 15,938 um2, utilization 54.6% | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| slice power, workload at TT | | 61.9 mW | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| top setup and hold, routed (flow extraction) | met | +3.0 ps, +6.0 ps | `make top-finish` (`runs/top_route.rst`) | 34e6aa4 |
| top routing violations | none | 0 after 37 passes (98 min, 17.0 GB) | `make top-finish` | 34e6aa4 |
| top setup and hold, sign-off | met | output setup -10.6 ps (`scan_out[3]`); hold -5.1 ps (SS), -7.2 ps (FF), -86.0 ps in shift mode (`rst_n`) | `signoff run signoff/jarosite_cte.toml` (`runs/top_route.rst`) | layout 34e6aa4 |
| top static IR drop | at most 1.5% a rail | 3.50% VDD, 4.81% VSS | `signoff run signoff/jarosite_cte.toml` | layout 34e6aa4 |
| top LVS | clean | 6 of 7 items; 4,520 n-wells reach no tap | `signoff run signoff/jarosite_cte.toml` | layout 34e6aa4 |
| top DRC | clean | 3 rules fail: M4.W.3 (8 markers), M6.W.2 (204), M7.W.2 (311) | `signoff run signoff/jarosite_cte.toml` | layout 34e6aa4 |
| top gate-level simulation, equivalence, netlist against the RTL | pass | 16 of 16 runs; equiv and rtl 6 of 6 items each | `signoff run`, `signoff run --only structure,equiv,rtl,crossings` | layout 34e6aa4, c45cb84 |
| top clock tree, slice pins | 225 to 245 ps | 248.1 to 248.6 ps | `make top-cts` (`runs/top_route.rst`) | 0d75788 |
| top clock tree, spine registers | the slices' mean register arrival to 20 ps above | spine mean 33.2 ps before the slices' mean 501.8 ps (flat, slow) | `make flat-insertion` | c45cb84 |
| latest register, block clock pin | at most 595 ps | 548.7 ps (flat, slow) | `make flat-insertion` | c45cb84 |
| latest register, `axi_clk` | at most 700 ps | 476.9 ps (flat, slow) | `make flat-insertion` | c45cb84 |
| skew across the block | at most 100 ps | 112.0 ps over 42,799 pins (flat, slow) | `make flat-insertion` | c45cb84 |
| flat port budgets, eight instances | every port met | misses: 31 port and instance pairs (func, slow), 23 (func, fast), 78 (shift, slow), 100 (shift, fast) | `make flat-timing` (`runs/budget_table.rst`) | c45cb84 |
| accumulate loop slack, every bank | met in one netlist | +281.4 to +327.6 ps, placed | `make slice-place` (`runs/slice_placement.rst`) | 1c73554 |
| SLVT share, slice | at most 25% | 21.8% (9,293 of 42,627 cells), routed | `make vt-mix` (`runs/scan_shift.rst`) | 0d75788 |
| SLVT share, spine | at most 25% | 11.8% (2,999 of 25,415 cells), routed | `make vt-mix` | c45cb84 |
| scan chains shifted | every chain | 44 of 44 (4 slice, 40 top) on both levels' final databases | `make scan-shift` (`runs/scan_shift.rst`) | c45cb84 |
| slice cells (planned 26,000) | at most 52,000 | 40,118 at synthesis, 42,627 routed | `make slice-synth`, `make slice-route` | 897f911 |
| spine cells (planned 15,000) | at most 30,000 | 19,728 at synthesis, 25,415 routed | `make top-synth`, `make vt-mix` | 33f3e6e, c45cb84 |
| register files | 64 | 64, eight a slice | `make top-place` | 228aef1 |
| slice utilization | 53% | 49.1% routed, fillers and decaps left out | `make signoff-floorplan` | c45cb84 |
| slice aspect | about 1.5:1 | 1.49:1 (159.08 x 108.00 um) | `make slice-floorplan` | 1c73554 |
| channels between slices | at most 10 um | 9.98 um | `make signoff-floorplan` | c45cb84 |
| mutants caught, top | 85% of 30, 70% of 20 | 97%, 95% | `signoff run --only mutants` (`runs/function.rst`) | bfb0399 |
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 80% | `signoff run signoff/cte_slice.toml`, signoff-3 | ce91f00 |
| no control output unknown after reset (Icarus, four-state) | none | none in 4,001 samples | `make fourstate` (`runs/function.rst`) | b4a67bd |

The slice's layout figures come from its route on the 16,000 um2 outline
(route-6 and signoff-3, scripts of ce91f00, run on 2026-12-23). The top's
layout figures and the flat figures are still those of the first pass (the
top of 34e6aa4 on the slice of 897f911, on the old outlines), and the rows
that name those commits are superseded once the top is routed again.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
RTL at full size with `NUM_BANKS` 4 (frozen), the reference model and
testbench, coverage and mutants at both levels, the four-state reset
simulation, the constraints of both levels and modes, the flow of both
levels from synthesis to GDS with the slice's hand-off views, scan
stitching at both levels, a full `signoff run` of each level, the first
budget table from flat timing over the eight instances, and the project's
own checks (flat timing and budget table, clock insertion and skew, Vt mix,
scan shift, floorplan and utilization, four-state), each seen to fail on
its bad inputs.

Open, in the order of the next work:

- The slice on the 16,000 um2 outline (signoff-3, ce91f00): setup misses
  by 18.4 ps on two splitter endpoints, which the ECO stage would repair,
  but the ECO's router pass went over the whole slice again (331
  violations after its first iteration) and was stopped, so the slice was
  finished without it (`SLICE_ECO=skip`). The ECO's route must keep the
  unchanged wires. One tie cell drives unused inputs of all four weight
  memories (883 ps of slew); each constant load gets its own tie cell from
  f792457, which has not been rebuilt. Clock slew is 101.7 ps at 23 pins of
  a drain queue leaf, and the routed tree spreads 76.2 ps (SS) against the
  60 ps share.
- The top on that slice: its spine clock tree is rebuilt from eight
  clusters with their own taps, each leaf delayed to one target (07f67ec).
  At the clock tree stage on the routed slice views the spine's registers
  spread 36.5 ps (SS) and their mean is 8.7 ps after the slices' (band 0 to
  20 ps), setup +3.7 ps, hold +12.4 ps with 1,847 hold buffers (was 5,049 at
  the buffer limit). The slice pins read 275.2 to 281.6 ps on placement
  estimates, which time the five-times-wide trunk at M5's minimum width;
  the window is to be judged on the routed top and in flat timing. It is
  routed clean (route-7, `runs/top_closure.rst`), and its IR drop, DRC,
  LVS (the east slices' n-well taps) and the `test_mode` and `rst_n` repairs
  of 52f4b40 have not been judged by sign-off since.
- Flat timing on the closure layouts, the first-round budget table again,
  the one rebudget (with shift-mode budgets from the top's 2.5 ns plus its
  wire and buffer delay), the slice closed again against it and the second
  flat run.
- Hand-off views read back on the routed views of both levels, and
  release 1.0 (`doc/integration.rst` still gives first-pass figures).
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
| `make slice-views` | the slice from synthesis through placement, clock tree, global and detailed routing and finishing to its GDS, then its hand-off views in `build/cte_slice/views` (abstract LEF, Liberty for the slow, typical and fast corners, each written in a session of its own, netlist, SPEF, SDC and GDS) |
| `make top-finish` | the top from synthesis through placement with scan stitching, clock tree, routing and finishing to its GDS, on the slice's views |
| `make signoff` | both levels to GDS, `signoff run` on each, then flat timing, clock insertion, Vt mix, scan shift, floorplan and four-state checks; it takes hours and runs outside CI |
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
beside the top's detailed routing at 8 threads.

A stage is run again when the content of its inputs changes, and the thread
count (8 at both levels, 12 for the slice's detailed routing) is part of its
inputs, because results repeat only at a fixed count. `build/` may be a link
to a folder elsewhere. The slice's detailed routing needs about 19 GB at 12
threads and the top's 17 GB at 8; they must not run side by side. A change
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
