# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![Placed slice: banks red, steering blue, splitter green, drain orange, configuration purple, register files black](runs/pictures/cte_slice_place.png)

The design is not signed off. It is at the trial stage: full RTL and
testbench at both levels, models, constraints, both levels placed and a
first clock tree in the slice. Routing, GDS and the full sign-off run have
not been run.

## Targets

Timing is at the slow corner with scan flops, clock gates, 5% OCV and
35 ps of uncertainty, before the clock tree except in the two rows of the
slice's first tree. Each figure names the run and
the commit whose RTL and scripts made it; the run records in `runs/` give
the details.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| credit messages a cycle | at least 16 | 16.000 | bench `workload` (`runs/function.rst`) | bfb0399 |
| downward grants a cycle | at least 1 | 1.000 | bench `workload` | bfb0399 |
| grant latency, north pin to bundle lanes | at most 12 edges | 10 | bench `workload` | bfb0399 |
| slice setup WNS, placed | within 5% of the period (-59 ps) | +82.0 ps | `make slice-place` (`runs/slice_placement.rst`) | 1c73554 |
| spine setup WNS, placed | within 5% of the period (-59 ps) | +85.7 ps | `make top-place` (`runs/top_placement.rst`) | 228aef1 |
| accumulate loop slack, every bank | met in one netlist | +281.4 to +327.6 ps | `make slice-place` | 1c73554 |
| SLVT share, slice | at most 25% | 23.8% | `make slice-place` | 1c73554 |
| SLVT share, spine | at most 25% | 12.8% | `make top-place` | 228aef1 |
| slice cells (planned 26,000) | at most 52,000 | 41,776 at first synthesis, 38,781 placed | `make slice-synth` (`runs/trial_synthesis.rst`) | 33f3e6e |
| spine cells (planned 15,000) | at most 30,000 | 20,489 at first synthesis, 19,728 now | `make top-synth` | 33f3e6e |
| register files | 64 | 64, eight a slice | `make top-place` | 228aef1 |
| slice utilization | 53% | 46.1% placed, 53.0% predicted after tree and repair | `make slice-place` | 1c73554 |
| slice aspect | about 1.5:1 | 1.49:1 (159.08 x 108.00 um) | `make slice-floorplan` | 1c73554 |
| channels between slices | at most 10 um | 9.98 um | `make check-floorplan` | 228aef1 |
| mutants caught, top | 85% of 30, 70% of 20 | 97%, 95% | `signoff run --only mutants` (`runs/function.rst`) | bfb0399 |
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 80% | `signoff run --only mutants` | bfb0399 |
| no control output unknown after reset (Icarus, four-state) | none | none in 4,001 samples | `make fourstate` (`runs/function.rst`) | b4a67bd |
| slice clock insertion, first tree | at most 350 ps, 60 ps of spread | 195.9 to 245.2 ps, 49.3 ps (slow) | `make slice-cts` (`runs/slice_cts.rst`) | 3e28f7f |
| slice setup and hold after the tree | met | +2.8 ps, +4.1 ps (fast) | `make slice-cts` | 3e28f7f |
| top clock tree, IR drop, DRC, LVS, flat budgets | see the plan | not run | | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
RTL at full size with `NUM_BANKS` 4, the reference model and testbench,
mutants at both levels, the four-state reset simulation, the constraints
of both levels and modes, the flow through placement at both levels, and
the CI checks below.

Open: scan chains of the spine (the flops are swapped, the chains are not
stitched), the top's clock tree (the slice has a first tree with only
+2.8 ps of setup slack and an unbuffered `scan_en`), routing, GDS, the
slice's hand-off views from a routed layout, flat timing and the budget
tables, coverage, gate-level simulation, IR drop, and the full `signoff
run` at both levels. Six mutants survive, none of which changes a port; each is listed with its reason in
`runs/function.rst`. The RTL is not frozen.

## Tools

The project needs the `signoff` command (version 1.6d), Yosys with
`read_slang`, OpenROAD, Verilator 5, rumur (only for `make model`), GNU make
and Python 3, with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Only `signoff run` signs the design off.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run` calls it) |
| `make slice-place`, `make top-place` | the flow of a level through placement, each stage with its checkpoint in `build/` |
| `make slice-cts` | the slice's clock tree, timing repair and hold repair |
| `make slice-abstract` | the slice's abstract LEF and Liberty views for the top |
| `make check-floorplan` | both placed levels against the floorplan and scan targets |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make -C model model` | both Murphi models and their broken variants (about 5 minutes, outside CI) |
| `signoff run signoff/cte_slice.toml` | the sign-off of a level |

`make ci` runs, in order: `signoff run --only lock,design,bench,mutants` on
both levels; the four-state reset simulation and its bad inputs; the slice through global placement with its checks for
unconstrained endpoints, unmatched constraints, illegal macros and open
supplies, each also shown to fail on a bad input from `tests/cases/`;
`signoff run --early` on the slice's placement; the slice views from that
placement; the top's synthesis, floorplan and power grid; `signoff run
--early` on the top's netlist; and the floorplan and scan checker on both
levels with its own bad inputs.

A stage is run again when the content of its inputs changes. `build/` may
be a link to a folder elsewhere.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, with own models of the register files in `rtl/models/` |
| `tb/` | reference model and top-level testbench |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by stage, and the settings of each level |
| `scripts/` | the floorplan checker and the layout picture |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | plan, interface, models and review table |
| `runs/` | the table of runs and their records |
| `tests/cases/` | bad inputs that the project's own checks must fail |
