# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![Routed slice: banks red, steering blue, splitter green, drain orange, configuration purple, register files black](runs/pictures/slice_route.png)

The design is not signed off. Both levels are routed to GDS with no routing
violation, and each has had a full `signoff run`, with every miss listed in
`signoff/pending`.

- The slice (layout of 897f911, run with the bench of 79a6c91) passes DRC,
  LVS, equivalence, gate-level simulation, power, coverage and mutants, and
  leaves setup (-45.0 ps), hold (-0.3 ps), IR drop, clock slew, slew and the
  netlist against the RTL open: its third run ends in SIGNOFF OPEN with 22
  checks passed and those five open under their pending rows.
- The top (layout of 34e6aa4) ends in SIGNOFF FAIL with 18 checks passed,
  gate-level simulation, power, routing and the bench among them. Four
  failures were of its configuration, since mended, and those four checks
  pass on the same layout; `levels`, which failed on the slice's earlier
  verdict, is OPEN since the slice's third run. It misses IR drop (3.5% and 4.8% against 1.5%),
  three DRC rules (wide M6 and M7 grid shapes, double-width M4), the n-well
  tap rule in the east slices, slew on the unbuffered `test_mode`, clock
  slew, one scan output by 10.6 ps and a few hold paths.
- Flat timing over the eight slice instances has run on both levels'
  sign-off netlists and parasitics, and its first budget table is
  `runs/budget_table.rst`.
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
| slice setup WNS, routed | met | -45.0 ps, TNS -448.0 ps (sign-off, SS) | `signoff run signoff/cte_slice.toml` (`runs/slice_route.rst`) | layout 897f911, run 79a6c91 |
| slice hold WNS, routed | met | -0.3 ps (one scan input path, FF) | `signoff run signoff/cte_slice.toml` | layout 897f911, run 79a6c91 |
| slice routing violations, DRC | none | 0 routing violations; DRC, LVS and equivalence pass | `make slice-route`, `signoff run` | layout 897f911, run 79a6c91 |
| slice clock insertion | at most 350 ps, 60 ps of spread | 194.1 to 258.9 ps, 64.8 ps (alone); 258.6 ps and 75.7 ps in the flat session | `make slice-cts`, `make flat-insertion` (`runs/flat_timing.rst`) | ad2b71f, c45cb84 |
| slice clock slew | at most 60 ps (TT) | 106.0 ps at 49 of 4,936 pins | `signoff run signoff/cte_slice.toml` | layout 897f911 |
| slice static IR drop | at most 1.0% a rail | 1.35% VDD, 1.37% VSS | `signoff run signoff/cte_slice.toml` | layout 897f911 |
| slice gate-level simulation | every run passes | 16 of 16 | `signoff run signoff/cte_slice.toml` (`runs/rtl_check.rst`) | 79a6c91 |
| slice netlist against the RTL | equal | differs on the routed slice; equal (6 of 6 items) on the netlist of the mended synthesis | `signoff run`, `signoff run --only rtl` (`runs/rtl_check.rst`) | 897f911, 79a6c91 |
| slice power, workload at TT | | 60.83 mW | `signoff run signoff/cte_slice.toml` | layout 897f911 |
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
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 80% | `signoff run --only mutants` | bfb0399 |
| no control output unknown after reset (Icarus, four-state) | none | none in 4,001 samples | `make fourstate` (`runs/function.rst`) | b4a67bd |

The slice's layout figures come from the routed slice of 897f911 and the
top's from the run of 34e6aa4 on that slice's views; the sign-off runs of
2026-12-22 read them with the bench and configuration of the commit named.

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

- The slice is being closed on the 16,000 um2 outline of the locked goal
  (152.928 x 104.220 um), with the splitter's products in carry-save
  registers (19d271c). Its tree's last level is now split in two, because
  on global route parasitics the spread of the unsplit tree nearly doubled
  and hold repair did not converge. At its clock tree the spread is 53.0 ps
  (SS) against 60 ps, setup +29.1 ps and hold +6.2 ps; its global route has
  no overflow and read hold -26.1 ps before repair (`runs/slice_closure.rst`,
  cts-4 and route-4 of 70a0e8b). Its detailed routing was stopped after three
  iterations (4,177 violations after the second), and the ECO stage, the
  views and the sign-off run have not yet been made on this outline, so the
  slice figures in the table above are still those of the first pass.
- The top's outline on the new slice is 354.50 x 427.68 um (151,617 um2)
  with the row channels and edge strips of 52f4b40, against the goal of
  167,000 um2 (`make check-floorplan` on the top's clock tree trial below).
  A trial of the top's clock tree on
  views of the slice's clock tree database (outside make, on 70a0e8b's
  scripts) put the slice pins at 252.6 to 252.9 ps (SS) against the 225 to
  245 ps window, the spine's registers 147.1 ps apart and its mean 5.2 ps
  after the slices', and left hold at -92.7 ps when repair reached its
  buffer limit. The top has not been routed on the new outline.
- Both levels are to be synthesized again. Synthesis now maps memories
  before it runs and splits nets before it names the flops, which made
  sign-off's `rtl` check pass on the slice's netlist; the routed slice
  predates that and still fails it (`runs/rtl_check.rst`).
- Power: the top drops 3.50% on VDD and 4.81% on VSS against 1.5%, fed
  from 17 pin shapes a rail on M9, and the slice alone 1.35% and 1.37%
  against 1.0%. The grids change the floorplan, so they come first.
- The top's `lvs` check finds 4,520 n-wells with no tap inside the east
  (mirrored) slices, which the slice alone does not show. The slice placed
  its taps in a master that the top's check does not count, and now places
  `TAPCELL_ASAP7_75t_R` (5ca5b43); the top's check has not been run again.
- `test_mode` is held by case analysis in the flow, so repair never
  buffered it (1,266 ps of slew at 18 pins).
- Flat timing: the slice scan ports of the north rows arrived up to 412 ps
  after their 450 ps budget. Each slice chain now passes a spine register
  beside the south pins (52f4b40), and flat timing has not run since. In
  functional mode the maximum budgets of four
  spine link ports of slices 4 and 5 miss by up to 44.5 ps
  (`cfg_req_wdata`), and minimum budgets by up to 9.9 ps (configuration
  requests at the fast corner), 8.3 ps (scan inputs of slices 6 and 7) and
  4.8 ps (`up_data`) and 1.8 ps (`cr_data`). In shift mode both levels give the link and scan
  ports 2,500 ps, so the port buffer always pushes past the slice budget.
- The slice's setup miss of 45.0 ps on the splitter's products, its hold
  miss of 0.3 ps, its clock slew (106 ps at 49 pins against 60 ps), its
  tree spread (64.8 ps alone, 75.7 ps in the flat session, against 60 ps)
  and 45 slew misses in the splitter.
- The top's clocks: skew 112.0 ps against 100 ps, the spine's mean 33.2 ps
  before the slices' mean instead of 0 to 20 ps after, and clock slew of
  70.6 ps at six spine pins; the shift-mode hold of 86.0 ps from `rst_n`
  into the core reset synchronizer, which the flow times as asynchronous.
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
(869 s).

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
