# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![Routed slice: banks red, steering blue, splitter green, drain orange, configuration purple, register files black](runs/pictures/slice_route.png)

The design is not signed off. The slice is routed to GDS with no routing
violation, and its full `signoff run` ends in SIGNOFF FAIL: DRC, LVS and
equivalence pass, while gate-level simulation, the netlist against the RTL,
IR drop, setup (-45.0 ps), clock slew and slew miss (`signoff/pending`).
The top has its scan chains and a clock tree built on the routed slice's
views, but no routed database or GDS yet, and no `signoff run`. Flat timing
has run only on development netlists.

## Targets

Timing is at the slow corner with scan flops, clock gates, 5% OCV and
35 ps of uncertainty; hold is at the fast corner. Each figure names the
run and the commit whose RTL and scripts made it; the run records in
`runs/` give the details.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| credit messages a cycle | at least 16 | 16.000 | bench `workload` (`runs/function.rst`) | bfb0399 |
| downward grants a cycle | at least 1 | 1.000 | bench `workload` | bfb0399 |
| grant latency, north pin to bundle lanes | at most 12 edges | 10 | bench `workload` | bfb0399 |
| RTL coverage, lines and branches | at least 90% | top 99.4%, 98.2%; slice 99.7%, 98.7% | `signoff run --only coverage` | 8fabbe6 |
| slice setup WNS, routed (extracted) | met | -45.0 ps, TNS -448.0 ps | `make slice-route` (`runs/slice_route.rst`) | 897f911 |
| slice hold WNS, routed (extracted) | met | +2.8 ps | `make slice-route` | 897f911 |
| slice routing violations, antennas | none | 0, 0 | `make slice-route` | 897f911 |
| slice setup WNS, global route | | -23.9 ps | `make slice-grt` (`runs/slice_route.rst`) | ad2b71f |
| slice clock insertion | at most 350 ps, 60 ps of spread | 194.1 to 258.9 ps, 64.8 ps | `make slice-cts` (`runs/slice_route.rst`) | ad2b71f |
| spine setup WNS, placed, with scan chains | | +5.2 ps | `make top-place` (`runs/top_route.rst`) | 0d75788 |
| top clock tree, slice pins | 225 to 245 ps | 248.1 to 248.6 ps | `make top-cts` on the routed slice's views (`runs/top_route.rst`) | 0d75788 |
| top clock tree, spine registers | the slices' mean register arrival (474.0 ps) to 20 ps above | 430.7 to 510.2 ps, mean 472.9 ps | `make top-cts` | 0d75788 |
| latest register, block clock pin | at most 595 ps | 510.2 ps (slow) | `make top-cts` | 0d75788 |
| top setup and hold after the tree | met | +3.6 ps, +4.5 ps | `make top-cts` | 0d75788 |
| accumulate loop slack, every bank | met in one netlist | +281.4 to +327.6 ps, placed | `make slice-place` (`runs/slice_placement.rst`) | 1c73554 |
| SLVT share, slice | at most 25% | 21.8% (9,293 of 42,627 cells) | `make vt-mix` on the routed slice (`runs/scan_shift.rst`) | 0d75788 |
| SLVT share, spine | at most 25% | 12.6% | `make vt-mix` on the placed top | 8fabbe6 |
| scan chains shifted | every chain | 44 of 44 (4 slice, 40 top) | `make scan-shift` on the clock tree and placed databases (`runs/scan_shift.rst`) | 8fabbe6 |
| slice cells (planned 26,000) | at most 52,000 | 41,776 at synthesis, 42,627 routed | `make slice-synth`, `make slice-route` | 897f911 |
| spine cells (planned 15,000) | at most 30,000 | 19,728 at synthesis | `make top-synth` | 33f3e6e |
| register files | 64 | 64, eight a slice | `make top-place` | 228aef1 |
| slice utilization | 53% | 48.7% after the tree | `make slice-cts` | ad2b71f |
| slice aspect | about 1.5:1 | 1.49:1 (159.08 x 108.00 um) | `make slice-floorplan` | 1c73554 |
| channels between slices | at most 10 um | 9.98 um | `make check-floorplan` | 228aef1 |
| mutants caught, top | 85% of 30, 70% of 20 | 97%, 95% | `signoff run --only mutants` (`runs/function.rst`) | bfb0399 |
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 80% | `signoff run --only mutants` | bfb0399 |
| no control output unknown after reset (Icarus, four-state) | none | none in 4,001 samples | `make fourstate` (`runs/function.rst`) | b4a67bd |
| flat port budgets, insertion and skew | every port in eight instances | not run on routed layouts | `make flat-timing`, `make flat-insertion` (`runs/flat_timing.rst`) | |
| slice static IR drop | at most 1.0% a rail | 1.35% VDD, 1.37% VSS | `signoff run signoff/cte_slice.toml` (`runs/slice_route.rst`) | 4ce13e1 |
| slice DRC, LVS, equivalence | clean | pass, pass, pass | `signoff run signoff/cte_slice.toml` | 4ce13e1 |
| slice gate-level simulation | every run passes | fails in every run (reserved uplink bits after a random start) | `signoff run signoff/cte_slice.toml` | 4ce13e1 |
| slice netlist against the RTL | equal | differs (`cr_ready[1]`, 1,653 register next states) | `signoff run signoff/cte_slice.toml` | 4ce13e1 |
| slice power, workload at TT | | 60.83 mW | `signoff run signoff/cte_slice.toml` | 4ce13e1 |
| top static IR drop, DRC, LVS | see the plan | not run | `signoff run signoff/jarosite_cte.toml` | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
RTL at full size with `NUM_BANKS` 4, the reference model and testbench,
coverage and mutants at both levels, the four-state reset simulation, the
constraints of both levels and modes, the slice flow from synthesis to GDS
and hand-off views, the top flow through global routing, scan stitching at
both levels, and the project's own checks (flat timing and budget table,
clock insertion and skew, Vt mix, scan shift, floorplan), each seen to fail
on its bad inputs.

Open, in the order of the next work:

- The slice's gate-level simulation fails in every run, because the
  spine's uplink station leaves the reserved bits of `upl_data` in a data
  register without reset. The slice's netlist also differs from the RTL
  (sign-off's `rtl` check) at `cr_ready[1]` and at 1,653 register next
  states, while the final netlist equals the synthesized one. Both come
  first, and the first needs an RTL change with this run as its reason.
- The slice's IR drop (1.35% against its 1.0% share), clock slew (106 ps
  at 49 pins against 60 ps) and 45 slew misses in the splitter.
- The top's routing and GDS on the routed slice's views, then its full
  `signoff run` (`make signoff`). The top's tree puts the slice pins 3.6 ps
  above their window and spreads the spine registers over 79.6 ps against
  the plan's 20 ps band.
- Flat timing and the first budget table on the routed layouts. The
  development runs already show two budget faults that are not a matter of
  layout: in shift mode the top and the slice both give the link and scan
  ports 2,500 ps, so the port buffer always pushes past the slice budget,
  and in functional mode the slice gives its scan ports 450 ps where the
  top gives 470 ps.
- The slice's setup miss of 45.0 ps, on the splitter's products, whose
  launching weight registers sit on late leaves of a tree with 64.8 ps of
  spread (the plan allows 60).
- The scan path from the south pins to the north row of slices missed its
  470 ps budget by 72.7 ps in a trial top tree.
- The top's overflow check (`make top-route-case`) has not yet been seen to
  fail.
- Six mutants survive, none of which changes a port; each is listed with
  its reason in `runs/function.rst`.
- Static IR drop is judged by sign-off's own `ir` check, with the 1.0% and
  1.5% shares and the register files' power from the locked limits; the
  project writes no drop check of its own.

## RTL freeze

The RTL is not frozen yet. Every design file under `rtl/` has stood since
commit 33f3e6e (`rtl/models/` holds simulation models only), and the freeze
was to be declared on it, but the slice's first full sign-off run calls for
one RTL change: the spine's uplink station must clear the reserved bits of
`upl_data`, which a random start now leaves set. The freeze follows that
change and the diagnosis of the netlist's mismatch against the RTL. CI
already runs coverage at both levels.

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
| `make check-floorplan` | both placed levels against the floorplan and scan targets |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make model` | both Murphi models and their broken variants (about 5 minutes, outside CI) |
| `make flat-cases`, `make vt-mix-cases`, `make scan-shift-cases`, `make slice-finish-cases`, `make check-floorplan-cases` | each check on its bad inputs from `tests/cases/`, each of which must fail |
| `signoff run signoff/cte_slice.toml` | the sign-off of a level |

`make ci` runs, in order: `signoff run --only lock,design,bench,mutants,coverage` on
both levels; the four-state reset simulation and its bad inputs; the slice through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, each also shown to fail on a bad input from `tests/cases/`;
`signoff run --early` on the slice's placement; the slice views from that
placement; the top's synthesis, floorplan and power grid; `signoff run
--early` on the top's netlist; and the floorplan and scan checker on both
levels with its own bad inputs.

A stage is run again when the content of its inputs changes, and the thread
count (8 at both levels, 12 for the slice's detailed routing) is part of its
inputs, because results repeat only at a fixed count. `build/` may be a link
to a folder elsewhere. The slice's detailed routing needs about 18 GB and
the top's more than 15 GB.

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
