# Jarosite-CTE

Jarosite-CTE is the credit tree engine of a Clos fabric element. It sums the
egress credit messages of 192 fabric links per destination group and sends
the sums north as grants, and it splits each downward grant across the
bundles of links by programmable weights. It is built in ASAP7 at 850 MHz
as one hardened slice (`cte_slice`), placed eight times in mirrored pairs
around a spine that is implemented flat in the top (`jarosite_cte`).

![The assembled block of the mended design (route-21 with its ECO eco-5 and Vt swap eco-6, at 9b45416) rendered from its GDS: M4 yellow, M5 blue, M7 red over the n-wells, slices in two mirrored columns around the spine](runs/pictures/jarosite_cte_eco5_gds.png)

The RTL and constraints at 9b45416 mend five faults found in release 1.1
(review rows R29 to R35 in `doc/design_review.rst`): a flush now drains
the credits queued before its write, the AXI4-Lite slave acts only on a
transfer that took place and holds `s_axi_bvalid` and `s_axi_rvalid` low
while `axi_aresetn` is low, the uplink merge takes slices in one round
robin over both lanes, and while one uplink lane is stalled the other goes
on with the drains of every slice that has none on the stalled lane. The
link lanes are timed against the link-layer neighbours' registers (595 ps
at SS, 452 ps at TT, 371 ps at FF), and `scan_en` is timed in shift mode at
both levels, with a slice budget of 3,500 ps for the top's tree (9b45416).

Its layout is the run of 2026-12-26 at 9b45416 in
`/var/cache/jarosite/release_build` (`runs/full_signoff.rst`, Run of the
scan-enable budget and the spine's aim). 9b45416 gives the slices'
`scan_en` a shift budget of 3,500 ps and aims the top's spine tree 3 ps
short of its band's middle on its estimate. The slice's third ECO round
ran again on the new shift budget and gave the database of 117199c's
layout byte for byte, so the slice's finishing and views were kept; the
top was built again from its tree stage. The folder was not emptied
between this run and the stalled-lane run before it (29c011b), so this
layout has not been built once through from an empty folder.

- `cte_slice` (signoff-19, at 9b45416): SIGNOFF PASS, 28 checks, setup
  +0.5 ps, hold +6.4 ps, the same layout and figures as signoff-18.
- `jarosite_cte` (signoff-17, at 9b45416): SIGNOFF PASS, 29 checks,
  setup +8.5 ps, hold +6.0 ps, no routing marker, DRC or LVS error, the
  mirrored slices included, 502.7 mW at TT on the workload.
- Flat timing of both layouts (rebudget-11, at 9b45416): every slice port
  meets its revised budget in all eight instances, in both modes at both
  corners (block setup +0.5 ps, hold +6.0 ps); `scan_en` reaches the
  slices at up to 3,270.0 ps against 3,500 ps.
- Flat clock insertion (rebudget-11): the spine sits 13.5 ps after the
  slices' mean at SS, inside the plan's 0 to 20 ps, and every item of the
  check passes but one added after the run: the slice clock pins' place
  in the slice constraints' latency window of 250 to 270 ps, which six of
  the eight pins miss by up to 11.3 ps (269.1 to 281.3 ps at SS).
- Vt mix, scan shift of all 44 chains, floorplan and four-state pass.

So the mended design is not signed off: both levels give SIGNOFF PASS and
both misses of the stalled-lane run are mended, but the slice clock pins'
window, judged for the first time on this layout, misses and stands in
`signoff/pending` with its cause. The commits after 9b45416 add that check
item and its case, run records, documents, the pending list and this
README, and a bench of the slice alone at its own ports (fe30248, `make
slice-bench`, `runs/function.rst`, Slice bench); no stage input of either
level changed.

Release 1.1 is commit 5b2fab9, the last release. Its `make signoff` run,
on 2026-12-25 (`runs/full_signoff.rst`, Release 1.1 run from an empty
build folder and Release 1.1 run), gave SIGNOFF PASS at both levels, and
every project script passed:

- `cte_slice` (eco-11, signoff-14): SIGNOFF PASS, 28 checks, setup
  +3.6 ps, hold +4.7 ps, slew 318.4 ps, no DRC or LVS error.
- `jarosite_cte` (route-17 with its ECO, eco-1, signoff-11): SIGNOFF PASS,
  29 checks, setup +13.0 ps, hold +4.8 ps, no routing marker, DRC or LVS
  error, the mirrored slices included.
- Flat timing of both layouts (rebudget-9): every slice port meets its
  revised budget in all eight instances, in both modes and at both
  corners; block setup +3.7 ps, hold +4.8 ps; Vt mix, scan shift of all
  44 chains, floorplan and four-state pass.
- The slice's clock spread, open in release 1.0 at 75.5 ps, is 43.8 ps at
  SS and 34.5 ps at FF in flat timing, within its 60 ps share, and the
  block's skew is 70.4 ps against 100 ps (rebudget-9, `runs/rebudget.rst`).

So release 1.1 was signed off against every target of its plan. The build
began in an empty folder at 59b0a04 and signed the slice off there; the
top's sign-off failed on hold (-3.6 ps on five spine endpoints), and
023f59b and 5b2fab9 turned the top's ECO stage on. `make signoff` at
5b2fab9 in the same folder kept every stage whose inputs it had not
changed (the slice, and the top up to its route) and built the rest, so
release 1.1's own commit was not built once through from an empty folder.
Release 1.1's records were added in the commits up to c39977b.

Release 1.0 (4213929) is the previous release: both levels gave SIGNOFF
PASS, and the slice's clock spread of 75.5 ps against its 60 ps share
stayed open.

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
| credit messages a cycle | at least 16 | 16.000 | bench `workload` in signoff-19 and signoff-17 | 9b45416 |
| downward grants a cycle | at least 1 | 1.000 | bench `workload` in signoff-17 | 9b45416 |
| grant latency, north pin to bundle lanes | at most 12 edges | 11 | bench `workload` in signoff-17 | 9b45416 |
| RTL coverage, lines and branches | at least 90% | top 99.5%, 98.4%; slice 99.7%, 98.8% | signoff-17 (top), signoff-19 (slice) | 9b45416 |
| mutants caught, top | 85% of 30, 70% of 20 | 97%, 95% | signoff-17 | 9b45416 |
| mutants caught, slice | 85% of 30, 70% of 20 | 100%, 90% | signoff-19 | 9b45416 |
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | signoff-19 (`runs/full_signoff.rst`) | 9b45416 |
| slice setup and hold, routed | met | setup +0.5 ps (SS), hold +6.4 ps (FF), both modes | signoff-19 | 9b45416 |
| slice routing violations, DRC, LVS | none | none; DRC, LVS and equivalence pass | signoff-19 | 9b45416 |
| slice slew, clock slew | at most 320 ps, 60 ps (TT) | 312.2 ps (SS), 44.1 ps | signoff-19 | 9b45416 |
| slice static IR drop | at most 1.0% a rail | 0.678% worst rail (estimate) | signoff-19 | 9b45416 |
| slice outline | at most 16,000 um2 | 15,938 um2, utilization 54.2% | signoff-19, `make signoff-floorplan` | 9b45416 |
| slice power, workload at TT | | 62.0 mW (estimate) | signoff-19 | 9b45416 |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | signoff-17 (`runs/full_signoff.rst`) | 9b45416 |
| top setup and hold | met | setup +8.5 ps (SS), hold +6.0 ps (FF) (on the slice views; flat figures below) | signoff-17 | 9b45416 |
| top routing violations, DRC, LVS | none; pass | none; pass, with the mirrored slices | signoff-17 | 9b45416 |
| top slew, clock slew | at most 320 ps, 60 ps (TT) | 282.6 ps (SS), 47.7 ps | signoff-17 | 9b45416 |
| top static IR drop | at most 1.5% a rail | 0.359% worst rail (estimate) | signoff-17 | 9b45416 |
| top outline, power | at most 167,000 um2 | 151,610 um2 (354.5 x 427.7 um); 502.7 mW at TT (estimate) | signoff-17 | 9b45416 |
| top gate-level simulation, equivalence, netlist against the RTL | pass | pass | signoff-17 | 9b45416 |
| flat port budgets, eight instances | every port within its revised budget | every port met in both modes at both corners, block setup +0.5 ps, hold +6.0 ps flat; `scan_en` up to 3,270.0 ps against 3,500 ps | rebudget-11 (`runs/budget_table_revised.rst`) | 9b45416 |
| latest register, block clock pin | at most 595 ps | 560.8 ps (flat, SS) | rebudget-11 (`runs/rebudget.rst`) | 9b45416 |
| latest register, `axi_clk` | at most 700 ps | 480.9 ps (flat, SS) | rebudget-11 | 9b45416 |
| insertion inside a slice | at most 350 ps | 261.8 ps (flat, SS) | rebudget-11 | 9b45416 |
| skew across the block | at most 100 ps | 82.4 ps SS, 62.5 ps FF (flat) | rebudget-11 | 9b45416 |
| slice clock spread (plan share) | at most 60 ps | 48.7 ps SS, 42.6 ps FF (flat) | rebudget-11 | 9b45416 |
| slice clock pins (plan) | 20 ps apart | 12.2 ps apart (flat, SS) | rebudget-11 | 9b45416 |
| slice clock pins in the slice constraints' latency window (requirements) | 250 to 270 ps, all eight placements | 269.1 to 281.3 ps (flat, SS), six of eight outside, missed (open) | rebudget-11, window item added after 9b45416 | 9b45416 |
| spine registers against the slices' mean (plan) | 0 to 20 ps after | 13.5 ps after (flat, SS); 0.7 ps at FF | rebudget-11 | 9b45416 |
| SLVT share, slice | at most 25% | 17.0% (7,448 of 43,843 cells) | `make vt-mix` | 9b45416 |
| SLVT share, spine | at most 25% | 17.3% (5,956 of 34,350 cells) | `make vt-mix` | 9b45416 |
| scan chains shifted | every chain | 44 of 44 (4 slice, 40 top) | `make scan-shift` | 9b45416 |
| floorplan, channels between slices | at most 10 um | 2.15 um between rows, slices 2.00 um from the spine; every floorplan item passes | `make signoff-floorplan` | 9b45416 |
| no control output unknown after reset (Icarus, four-state) | none | none | `make fourstate` | 9b45416 |
| slice alone at its ports, `NUM_BANKS` 2, 4 and 8: group weight accesses that arrive with `dn_valid` 1, read data, splits | pass | pass at all three: 1,474 requests, 769 accesses held up to 45 cycles, 16,602 splits; its bad input fails | `make slice-bench slice-bench-case` | fe30248 |
| accumulate loop slack, every bank | met in one netlist | +281.4 to +327.6 ps, placed | `make slice-place` (`runs/slice_placement.rst`) | 1c73554 |
| slice cells (planned 26,000) | at most 52,000 | 40,120 at synthesis, 43,843 routed | signoff-19 | 9b45416 |
| spine cells (planned 15,000) | at most 30,000 | 23,474 at synthesis | signoff-17 | 9b45416 |
| register files | 64 | 64, eight a slice | `make top-place` | 228aef1 |

The rows that name 9b45416 come from the layout run of 2026-12-26 at that
commit (`runs/full_signoff.rst`, Run of the scan-enable budget and the
spine's aim): the slice's eco-15, whose database is that of 117199c's
layout, and the top's route-21 with eco-5 and its Vt swap eco-6, the
sign-off runs signoff-19 (slice) and signoff-17 (top), and the project's
checks on that pair (rebudget-11 for flat timing and clock insertion; the
window item of the clock insertion check was added after 9b45416 and run
on the same pair). `runs/signoff.csv` holds the figures that signoff-19
and signoff-17 recorded.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review
table (`doc/design_review.rst`), both Murphi models (`doc/models.rst`), the
RTL at full size with `NUM_BANKS` 4 (frozen), the reference model and
testbench, coverage and mutants at both levels, the four-state reset
simulation, the constraints of both levels and modes, the flow of both
levels from synthesis to GDS with ECO stages, scan stitching at both
levels, the first-round budget table on the closure layouts, the one
rebudget and the revised table, met in all eight instances for release
1.1, the top's repair against the slice budgets, SIGNOFF PASS at both
levels for release 1.1 and for the mended design (9b45416), the mended
design's flat timing in both modes, every port within its revised budget
in all eight instances (rebudget-11), the
hand-off views with their read-back (`runs/handoff.rst`), the slice's
clock spread within its share (fourth attempt, `runs/slice_closure.rst`),
the integration guide (`doc/integration.rst`), and the project's own
checks (flat timing and budget table, clock insertion and skew, Vt mix,
scan shift, floorplan and utilization, four-state, the slice bench), each
seen to fail on its bad inputs.

Open:

- The slice clock pins' place (rebudget-11): the requirements ask for a
  slice constraint set whose clock latency window holds in all eight
  placements, and flat timing of the 9b45416 layout puts six of the eight
  slice clock pins after the end of the window of 250 to 270 ps, by up to
  11.3 ps at SS (269.1 to 281.3 ps; the north slices about 11 ps after
  the south ones, where the tree's estimate had them within 0.4 ps; 9.0 ps
  of it lies on the slice branch's centre net, whose south branch the
  router took mostly on M7 and its north branch on M5, `runs/rebudget.rst`,
  Eleventh flat run). The
  clock insertion check judges this since the commit after 9b45416; no
  earlier layout was judged on it (the 8fbff50 layout read 259.4 to
  269.9 ps). The pins' spread (12.2 ps) leaves 7.8 ps for their place,
  and moving them the 12.1 ps needed brings the link inputs' worst flat
  figure, by reckoning, to about 637 ps against their budget of 639 ps.
  The mend is an aim for the pins calibrated to flat timing, as the
  spine's is, with the link budgets revised beside it, in a new layout of
  both levels. By reasoning, not by a run, no timing figure depends on the
  window's position, since every budget counts from the slice registers'
  mean arrival; only its width does. Two trials outside make on the
  9b45416 placement, with a centre buffer for each branch and the pins
  aimed 18 ps earlier, read at route level put every pin inside the
  window (256.1 to 263.1 ps in the second, whose spine aim of 7 ps also
  passes every other item of the check), but the link inputs reached
  639.3 ps against their budget of 639 ps before the ECO stage
  (`runs/rebudget.rst`, Trials of a split centre).
- The top's ECO stage and its Vt swap (`flow/eco_top.tcl`,
  `flow/eco_top_vt.tcl`) and every slice ECO round run in `make signoff`
  at 9b45416. Two ECO modes stay in the tree outside the default build
  and CI: `TOP_ECO=vt`, the Vt swap in place of the ECO stage, ran once,
  at bc0ba3c on a copy of route-13 (its result stands only in that
  commit's message), and `TOP_ECO=reroute` (`flow/reroute_top.tcl`,
  a028a36) was tried at a028a36 on a copy of route-12 and never ended a
  run (`runs/top_closure.rst`, Reroute of the marked net). Neither was run
  at a later commit.
- The slice's soft placement blockage (x 86 to 100 um, y 36 to 48 um) is a
  fixed box, placed where the c118d8a netlist's placement crowded its
  wiring; another netlist may crowd another place.
- The slice's setup slack at sign-off is +0.5 ps (signoff-19), and flat
  timing read the block's setup at +0.5 ps too (rebudget-11), little room
  for the next layout.
- The slice's link budgets (input maximum 639 ps, output minimum -62 ps)
  are the revised table's figures moved by the neighbours' offset of
  rebudget-9; rebudget-10 and rebudget-11 met them in all eight slices
  (link inputs up to 636.6 and 625.1 ps).
- A reset pulse shorter than 8 `clk` or 4 `axi_clk` cycles still resets
  its domain, but can lose credits or a transaction taken just after the
  pin rises, and can present a held AXI4-Lite response again; the interface
  gives the minimum pulses as a rule for the integrator.
- The message model keeps the merge's rule at the lanes only; the pair
  stations and the north queue are left out, since a model with them ran
  past five minutes.
- The top's routing stage summary after extraction repeats its global
  routing figures (route-17: hold +25.2 ps there, -3.6 ps in sign-off),
  so the ECO stage, which reads its extraction per corner, is what judges
  the routed top. `flow/route_top.tcl` is not yet changed, since that
  would build the released top again.
- 22 of the slice's clock nets still cross a register file column, and
  global routing figures of the same tree have differed between machines
  (`runs/slice_closure.rst`).
- The slice's overflow check (`make slice-route-case`) fails on its bad
  input in 272 s (7e13f4e) and stands in for the top's case, which ran for
  hours without ending and has been dropped (52f4b40).
- Two mutants survive at the slice level (`init_word[2]` inverted, the
  lost reset of `write_valid`) and two at the top (`saturated` stuck at 0,
  a register file's `read_enable` stuck at 1) in signoff-19 and
  signoff-17 at 9b45416, as in signoff-18 and signoff-14 at 8fbff50,
  none of which changes a port; each kind is listed
  with its reason in `runs/function.rst`. The lost reset of `write_valid`
  is proved to reach no port by `make proof` (936e666), which is not a CI
  step. The merge's hold terms beyond place 0 of its north queue reach no
  output, by reading and not by a proof (`runs/function.rst`, Stalled
  uplink lane), so their mutants, one of which survived the draw at
  149cbbe, are equivalent.
- The slice holds a group weight access that arrives with `dn_valid` 1
  until a cycle with `dn_valid` 0; only the slice bench shows that hold,
  since the hub sends such an access only into an empty slot after every
  `init_done`, and the top's bench passes with the hold broken. That rule
  of the hub is read from `cte_cfg_hub`, not proved (`runs/function.rst`,
  Slice bench). The slice bench sends no request before `init_done` and
  does not reach the credit path, the flush or the control registers.
- Static IR drop is judged by sign-off's own `ir` check, with the 1.0% and
  1.5% shares and the register files' power from the locked limits; the
  project writes no drop check of its own.
- A `make signoff` from an empty build folder takes about 4.6 hours on this
  machine (16,547 s at 59b0a04, `runs/full_signoff.rst`); the release
  run at 5b2fab9 continued that folder after the top's ECO was turned on,
  rebuilding the top from its ECO stage on (3,937 s).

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
first sign-off run and budget table. After release 1.1, three defects found
by tests against the interface were mended, each with a testbench run that
fails on the earlier RTL: the flush (314bbd0, run `flush`), the AXI4-Lite
slave (e803f00, run `axi_reset`) and the uplink merge (d9330dd, run
`merge`).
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
| `make slice-eco`, `make slice-eco2`, `make slice-eco3`, `make top-eco` | the ECO stage of a level on its routed database. The slice's (the default) repairs slew, hold and setup on the extracted route, splits late clock leaves, buffers far loads and routes again, a second round does the same on the first round's route and passes a clean route on unchanged, and a third round does the same with the shift-mode constraints, for the hold of `scan_en`'s paths (`SLICE_ECO=skip` finishes the route as it is). The top's default, `TOP_ECO=run`, repairs hold and slew on its extraction read per corner and routes the whole top again on its guides; `TOP_ECO=skip` finishes the route as it is, `TOP_ECO=vt` mends setup by Vt swaps alone, and `TOP_ECO=reroute` routes the nets with violations again |
| `make signoff` | both levels to GDS, `signoff run --record` on each (the slice's beside the top's build), then flat timing, clock insertion, Vt mix, scan shift, floorplan and four-state checks; it takes hours and runs outside CI |
| `make handoff`, `make handoff-check` | the hand-off views of both levels in `build/handoff` from the built databases and the flat run, and each view read back in the tool that consumes it (`doc/integration.rst`, Hand-off views) |
| `make flat-timing`, `make flat-insertion` | flat timing of both levels over the eight slice instances with the budget table, and the clock insertion and skew check |
| `make vt-mix`, `make scan-shift` | the SLVT share of the slice and the spine, and a shift through every scan chain in Verilator |
| `make check-floorplan`, `make signoff-floorplan` | both placed levels, or both final databases, against the floorplan, utilization and scan targets |
| `make fourstate` | the four-state reset simulation in Icarus |
| `make slice-bench`, `make slice-bench-case` | the slice alone at its own ports in Verilator, at `NUM_BANKS` 2, 4 and 8 (`tb/cte_slice_tb.sv`): configuration requests inside bursts of slice shares, read data and splits against a model of the weight words; and the same on its bad input, which must fail |
| `make slice-clock-report CLOCK_REPORT_DB=... CLOCK_REPORT_TAG=...` | the slice's clock report (`flow/clock_report.tcl`: insertion and spread by corner, the tree's last two levels net by net, the 20 latest and earliest leaves) on any checkpoint; every slice stage writes one in `build/cte_slice/reports/clock_*.txt`, and `scripts/clock_compare.py` joins two or more, `scripts/clock_picture.py` draws one over the routing usage |
| `make model` | both Murphi models and their broken variants (about 5 minutes, outside CI) |
| `make flat-cases`, `make vt-mix-cases`, `make scan-shift-cases`, `make slice-finish-cases`, `make check-floorplan-cases`, `make clock-compare-cases` | each check on its bad inputs from `tests/cases/`, each of which must fail |
| `signoff run signoff/cte_slice.toml` | the sign-off of a level |

`make ci` runs four lanes side by side, with the cores shared out as
`CI_TARGETS` gives them: `signoff run --only
lock,design,bench,mutants,coverage` on the top, and the same on the slice;
the slice through global placement with its checks for unconstrained
endpoints, unmatched constraints, illegal macros and open supplies, each
also shown to fail on a bad input from `tests/cases/`, then `signoff run
--early` on that placement, then the slice bench and its bad input; and the top's synthesis, the four-state reset
simulation and its bad inputs, the slice views from the CI placement, the
top's floorplan and power grid, `signoff run --early` on the top's netlist,
and the floorplan and scan checker on both levels with its own bad inputs.
Each target's log is in `build/logs/ci/`, and the run ends with a table of
their wall times. A clean clone of 90f02e1 passed it at `CI_CORES=12` in
1,151 s, beside the slice's detailed routing on the same machine; the
longest lanes were the slice's function checks (890 s) and the top's
(869 s). A clean clone of 6f321e2 passed it at `CI_CORES=6` in 1,951 s,
beside the top's detailed routing at 8 threads, and a clean clone of
7954fa4 at `CI_CORES=14` in 1,070 s, alone on the machine. On the
present machine a clean clone of a028a36 passed at `CI_CORES=8` in 867 s,
beside a detailed route at 6 threads, and a clean clone of bc0ba3c at
`CI_CORES=5` in 1,275 s, beside the top's sign-off at 10 jobs, and a
clean clone of aacb073 (after release 1.0) at `CI_CORES=14` in 665 s,
alone on the machine. A clean clone of 59b0a04 passed at `CI_CORES=4` in
2,524 s, beside the release 1.1 run's slice stages, and a clean clone of
c39977b (the release 1.1 records) at `CI_CORES=14` in 559 s, alone on the
machine. A clean clone of bbb8053 (the mended RTL and its documents)
passed at `CI_CORES=4` in 2,537 s with an empty `HOME`, beside the slice's
detailed routing of the c118d8a layout run. Clean clones of 86b6334 (the
slice's placement blockage) and 3a02d09 (the third slice ECO round and the
top's constraint reading) passed at `CI_CORES=4` in 2,524 s and 2,768 s,
beside that run's slice and top stages. A clean clone of 149cbbe failed at
`CI_CORES=4` (3,190 s) in its four-state simulation, which Icarus Verilog
could not elaborate on the new merge; 8fbff50 mends that, and a clean
clone of be1ed8c passed at `CI_CORES=4` in 2,753 s, beside the top's
sign-off runs and the project's checks. A clean clone of fe30248 (the
slice bench in the third lane) passed at `CI_CORES=14` in 706 s with an
empty `HOME`, alone on the machine: 13 targets, the third lane the
longest, ending with `slice-bench` (41 s) and `slice-bench-case` (38 s).

A stage is run again when the content of its inputs changes, and the thread
count (8 at both levels, 12 for the slice's detailed routing and ECO and
for the top's routing stage) is part of its inputs, because results repeat
only at a fixed count. `build/` may be a link to a folder elsewhere. The
slice's detailed routing needs about 19 GB at 12 threads and the top's
about 18 GB at 12 (17.6 GB on route-14); they must not run side by side. A change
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
