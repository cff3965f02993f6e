# Slice settings

SLICE_DESIGN   := cte_slice
SLICE_THREADS  := $(or $(THREADS),8)

# Synthesis
SLICE_RTL      := $(shell python3 -c "import json; print(*json.load(open('designs/cte_slice.json'))['files'])")
SLICE_KEEP     := cte_steer cte_bank cte_drain cte_split cte_slice_cfg
SLICE_VT       := LVT RVT SLVT
SLICE_PERIOD   := 1176.5
SLICE_MACROS   := fakeregfile_64x64 fakeregfile_128x64

# Trial sizes are built with NUM_BANKS=2 or 8 on the command line. The RTL
# default stands when it is empty.
NUM_BANKS      ?=
SLICE_PARAMS   := $(if $(NUM_BANKS),NUM_BANKS=$(NUM_BANKS))
SLICE_BUILD    := build/cte_slice$(if $(NUM_BANKS),/banks$(NUM_BANKS))

# DFFHQx4, the latches and the falling-edge flops have no scan twin. Scan
# flops and clock gates come in by instance and by the scan swap only.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* DFFASRHQN*
SLICE_SYNTH_DONT_USE := $(SLICE_DONT_USE) SDF* ICG*

# Constraints
# The flow times the functional mode, and sign-off reads both.
SLICE_SDC_FUNC  := constraints/cte_slice_func.sdc
SLICE_SDC_SHIFT := constraints/cte_slice_shift.sdc

# Floorplan
# The outline is fixed for the top since RTL freeze. It gives 53% of the
# core to the cells, taps and register files of the routed slice, on the
# grid of row pairs and site pairs. An empty SLICE_DIE sizes the core from
# the synthesized area instead, as the trial sizes are built.
SLICE_DIE        ?= $(if $(NUM_BANKS),,152.928 104.220)
SLICE_UTIL       := 0.53
SLICE_ASPECT     := 1.5
SLICE_CORE_MARGIN := 2.16
SLICE_MACRO_HALO := 2.0
SLICE_TAP_DISTANCE := 25
SLICE_PIN_LAYER  := M4
SLICE_MAX_LAYER  := M5

# Cell area growth from the synthesized netlist to the end of repair, as
# fractions of the logic area, and hold buffers per macro input.
SLICE_GROWTH_TREE   := 0.04
SLICE_GROWTH_REPAIR := 0.10
SLICE_HOLD_BUFFERS  := 5

# Power grid
SLICE_PDN := flow/slice_pdn_grid.tcl

# Scan
SLICE_SCAN_CHAINS := 4

# Placement
# The steering unit's fourth bank queue lands north of the splitter's third
# weight memory, where the splitter's long nets and the memory's pins pass.
# On the c118d8a netlist the global routes there, x 88 to 100 um and y 40
# to 52 um, used more of M2, M3 and M4 than anywhere else in the slice (1.8,
# 2.0 and 5.5 times the median 4 um square), and the detailed router's
# violations gathered there alone: 375 of 595 in one 8 um square after 5
# passes, and one left from the 31st pass past the 43rd, 4.7 hours into the
# stage. Holding back more of those layers there at global route left the
# global router in overflow, and routability-driven placement raised the
# same square further. A soft blockage keeps cells out of the box x 86 to
# 100 um, y 36 to 48 um, so that its wiring is through routes alone: the
# square then read 552, 246 and 421 on M2, M3 and M4, under the median on
# M2 and M3 (*Full sign-off runs*, Run of the mended RTL from an empty build
# folder).
SLICE_DENSITY      := 0.62
SLICE_PLACE_BLOCKAGES := {86 36 100 48}
SLICE_SLVT_MAX     := 0.25

# Clock tree
# Setup lost 48 ps from the tree to the routed slice in the first pass, and
# hold inside a slice reads 4 to 6 ps worse in flat timing than alone, so
# repair keeps 30 ps of setup and 10 ps of hold in hand. The slice pins'
# window ends at 270 ps, which leaves the tree inside 325 ps of the 595 ps.
# A leaf more than the leaf window ahead of the latest registers gets delay
# cells of about the step given.
SLICE_CTS_BUFFER   := BUFx12f_ASAP7_75t_L
SLICE_CTS_ARGS     := -balance_levels
SLICE_CTS_SPLIT_MIN := 8
SLICE_CTS_LEAF_PULL := 5
SLICE_CTS_LEAF_WINDOW := 25
SLICE_CTS_DELAY_CELL := BUFx2_ASAP7_75t_L
SLICE_CTS_DELAY_STEP := 20
# A leaf whose split buffer lies across a register file column moves to
# the nearest split buffer on its own side within this reach (um).
SLICE_CTS_SIDE_REACH := 40
SLICE_INSERTION_MAX := 325
SLICE_SKEW_MAX     := 60
SLICE_SETUP_MARGIN := 30
SLICE_HOLD_MARGIN  := 10

# Clock wires
# The tree is estimated on the layers that the router gives the clock nets
# (M4 across, M5 along); flow/cts.tcl says why they keep the default rule.
SLICE_CLOCK_WIRE_LAYERS  := M4 M5

# Hold repair stops once its buffers reach this share of the cells.
SLICE_HOLD_BUFFER_PCT := 10

# Routing
# Signals route on M2 to M5. M2 gives up the most capacity, because the
# pin access of the cells lands on it beside the rails. With half of M2
# held back, the router did not clear its overflow. On the placement of
# the revised constraints, 27 overflows stayed after 50 rounds beside the
# register files' pin edges, 19 of them on M4 and M5, which carry 28% and
# 11% of their capacity, so those two and M3 hold back less.
SLICE_GRT_ADJUST := M2 0.25 M3 0.15 M4 0.05 M5 0.10
# The detailed router's passes end here; violations left are routed again
# net by net (flow/route.tcl).
SLICE_DROUTE_END_ITER := 30
SLICE_RCX_RULES  := $(PLATFORM_DIR)/rcx_patterns.rules

# Detailed routing takes most of the run time, so it gets more threads than
# the other stages. It needs about 17 GB at 8 threads.
SLICE_ROUTE_THREADS := $(or $(ROUTE_THREADS),12)

# ECO
# The router has no incremental mode, so the ECO's route goes over the
# whole slice again, and on 70a0e8b it took longer than the first route's
# last iterations. SLICE_ECO=skip finishes the routed database as it is,
# for a run that must reach its views first.
# Hold margin: hold inside a slice read 4 to 6 ps worse in flat timing than
# alone, so the ECO keeps 5 ps in hand on the extracted route. Its own
# route moves hold further, because it routes the whole slice again and the
# clock nets through the splitter take other detours: eco-3 left one path
# at -2.1 ps, and a run at 12 ps that also moved nine late clock leaves to
# copies of their split buffers (eco-5) left -14.1 ps with 380 more hold
# buffers, its late leaves moved to other clock nets, so neither a larger
# margin nor the copies are kept (Slice closure, Fourth and fifth ECO runs).
SLICE_ECO_HOLD_MARGIN := 5
SLICE_ECO_SLEW_MARGIN := 15
SLICE_ECO_CLOCK_SLEW  := 55
SLICE_ECO_BUFFER      := BUFx4_ASAP7_75t_R
# Hold paths that the ECO's own route leaves short get slower-Vt cells on
# the routed wires, up to 2 ps of hold at the fast corner: on eco-3's route
# one swap took the register file input from -2.1 to +1.9 ps.
SLICE_ECO_VT_HOLD_TARGET := 2
SLICE_ECO_SWAPS := $(SLICE_BUILD)/6_eco_swaps.tcl
SLICE_ECO ?= run
# A second ECO round repairs what the first round's own route left: on
# 8f2f810 the first round's route left 48 pins of four u_split nets over
# the 320 ps slew limit, where its input had 38 (Slice closure, Release 1.1
# build of the slice). The round runs flow/eco.tcl again in a folder of its
# own, and passes a clean route on unchanged.
SLICE_ECO2_BUILD := $(SLICE_BUILD)/eco2
SLICE_ECO2_SWAPS := $(SLICE_ECO2_BUILD)/6_eco_swaps.tcl
# A third round repairs hold in shift mode. The functional constraints
# leave scan_en free in the flow, with no input delay, so its paths to the
# scan flops' SE pins and the clock gates' test enables got no hold repair
# in the rounds before, and the slice's sign-off of the c118d8a layout found
# 18 of them short in shift mode, by up to 16.7 ps (TT). The round runs
# flow/eco.tcl again with the shift-mode constraints.
SLICE_ECO3_BUILD := $(SLICE_BUILD)/eco3
SLICE_ECO3_SWAPS := $(SLICE_ECO3_BUILD)/6_eco_swaps.tcl
SLICE_FINISH_FROM := $(if $(filter skip,$(SLICE_ECO)),route,eco3)
SLICE_FINISH_DB := $(if $(filter skip,$(SLICE_ECO)),$(SLICE_BUILD)/6_route.odb,$(SLICE_ECO3_BUILD)/6_eco.odb)

# Finishing
# The filler placer matches each gap to the Vt implant of its neighbours,
# so fill and decap come in every Vt of the cells.
SLICE_FILL_CELLS := $(foreach vt,$(SLICE_VT),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,\
  $(cell)_ASAP7_75t_$(patsubst %VT,%,$(vt))))
SLICE_CELL_GDS   := $(foreach vt,$(SLICE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)
SLICE_KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
SLICE_DEF2STREAM := $(FLOW_HOME)/util/def2stream.py

# Hand-off views
# The views are written into a folder of their own and moved beside the
# top's only once every one of them is complete.
SLICE_VIEWS     := $(SLICE_BUILD)/views
SLICE_VIEWS_NEW := $(SLICE_BUILD)/views.new

# The slew at the slice's clock pin, for the insertion written beside the
# views: the top's row taps gave 21 ps at the slow corner at global route.
SLICE_CLOCK_PIN_SLEW := 21

# Slice routing and views
SLICE_ROUTE_SET = FLOW_GRT_ADJUST="$(SLICE_GRT_ADJUST)" \
  FLOW_DROUTE_END_ITER=$(SLICE_DROUTE_END_ITER) FLOW_SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
  FLOW_HOLD_MARGIN=$(SLICE_HOLD_MARGIN) FLOW_HOLD_BUFFER_PCT=$(SLICE_HOLD_BUFFER_PCT) \
  FLOW_SLVT_MAX=$(SLICE_SLVT_MAX) FLOW_RCX_RULES=$(SLICE_RCX_RULES) FLOW_CLOCK_WIRE_LAYERS="$(SLICE_CLOCK_WIRE_LAYERS)"
SLICE_FINISH_SET = FLOW_FILL_CELLS="$(SLICE_FILL_CELLS)" FLOW_CELL_GDS="$(SLICE_CELL_GDS)" \
  FLOW_KLAYOUT_TECH=$(SLICE_KLAYOUT_TECH) FLOW_DEF2STREAM=$(SLICE_DEF2STREAM)
SLICE_ECO_SET = FLOW_ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) FLOW_ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
  FLOW_ECO_CLOCK_SLEW=$(SLICE_ECO_CLOCK_SLEW) FLOW_ECO_BUFFER=$(SLICE_ECO_BUFFER) FLOW_RCX_RULES=$(SLICE_RCX_RULES) \
  FLOW_ECO_VT_HOLD_TARGET=$(SLICE_ECO_VT_HOLD_TARGET) FLOW_ECO_SWAPS=$(SLICE_ECO_SWAPS) \
  FLOW_CLOCK_WIRE_LAYERS="$(SLICE_CLOCK_WIRE_LAYERS)"
SLICE_VIEWS_SET = FLOW_VIEWS=$(SLICE_VIEWS_NEW) FLOW_RCX_RULES=$(SLICE_RCX_RULES) FLOW_CLOCK_PIN_SLEW=$(SLICE_CLOCK_PIN_SLEW)

.PHONY: slice-grt slice-route slice-eco slice-finish slice-views
slice-grt: slice-cts
	$(call stage,$(SLICE_BUILD)/6_grt.odb,flow/open.tcl flow/route.tcl flow/clock_report.tcl flow/vt_recover.tcl $(SLICE_BUILD)/5_cts.odb $(SLICE_SDC_FUNC),$(SLICE_ROUTE_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_ROUTE_SET) FLOW_ROUTE_STEP=global $(OPENROAD) -exit -no_init flow/route.tcl)

slice-route: slice-grt
	$(call stage,$(SLICE_BUILD)/6_route.odb,flow/open.tcl flow/route.tcl flow/clock_report.tcl $(SLICE_BUILD)/6_grt.odb $(SLICE_SDC_FUNC),$(SLICE_ROUTE_SET) $(SLICE_ENV) FLOW_THREADS=$(SLICE_ROUTE_THREADS),\
	  env $(SLICE_ENV) $(SLICE_ROUTE_SET) FLOW_THREADS=$(SLICE_ROUTE_THREADS) FLOW_ROUTE_STEP=detailed $(OPENROAD) -exit -no_init flow/route.tcl)

# The ECO repairs what the extracted route still misses, and passes a route
# that meets the margins on unchanged.
slice-eco: slice-route
	$(call stage,$(SLICE_BUILD)/6_eco.odb,flow/open.tcl flow/eco.tcl flow/clock_report.tcl flow/eco_clock.tcl flow/eco_far_loads.tcl flow/eco_vt.tcl $(SLICE_BUILD)/6_route.odb $(SLICE_SDC_FUNC),$(SLICE_ECO_SET) $(SLICE_ENV) FLOW_THREADS=$(SLICE_ROUTE_THREADS),\
	  env $(SLICE_ENV) $(SLICE_ECO_SET) FLOW_THREADS=$(SLICE_ROUTE_THREADS) $(OPENROAD) -exit -no_init flow/eco.tcl)

.PHONY: slice-eco2
slice-eco2: slice-eco
	$(call stage,$(SLICE_ECO2_BUILD)/6_eco.odb,flow/open.tcl flow/eco_round.tcl flow/eco.tcl flow/clock_report.tcl flow/eco_clock.tcl flow/eco_far_loads.tcl flow/eco_vt.tcl $(SLICE_BUILD)/6_eco.odb $(SLICE_BUILD)/6_eco.spef $(SLICE_ECO_SWAPS) $(SLICE_SDC_FUNC),$(SLICE_ECO_SET) $(SLICE_ENV) FLOW_THREADS=$(SLICE_ROUTE_THREADS) round 2,\
	  env FLOW_ECO_PREV_DB=$(SLICE_BUILD)/6_eco.odb FLOW_ECO_PREV_SPEF=$(SLICE_BUILD)/6_eco.spef FLOW_ECO_PREV_SWAPS=$(SLICE_ECO_SWAPS) \
	    FLOW_ECO_ROUND_BUILD=$(SLICE_ECO2_BUILD) $(OPENROAD) -exit -no_init flow/eco_round.tcl && \
	  env $(SLICE_ENV) $(SLICE_ECO_SET) FLOW_THREADS=$(SLICE_ROUTE_THREADS) FLOW_BUILD=$(SLICE_ECO2_BUILD) \
	    FLOW_ECO_SWAPS=$(SLICE_ECO2_SWAPS) $(OPENROAD) -exit -no_init flow/eco.tcl)

.PHONY: slice-eco3
slice-eco3: slice-eco2
	$(call stage,$(SLICE_ECO3_BUILD)/6_eco.odb,flow/open.tcl flow/eco_round.tcl flow/eco.tcl flow/clock_report.tcl flow/eco_clock.tcl flow/eco_far_loads.tcl flow/eco_vt.tcl $(SLICE_ECO2_BUILD)/6_eco.odb $(SLICE_ECO2_BUILD)/6_eco.spef $(SLICE_ECO2_SWAPS) $(SLICE_SDC_SHIFT),$(SLICE_ECO_SET) $(SLICE_ENV) FLOW_THREADS=$(SLICE_ROUTE_THREADS) round 3 shift,\
	  env FLOW_ECO_PREV_DB=$(SLICE_ECO2_BUILD)/6_eco.odb FLOW_ECO_PREV_SPEF=$(SLICE_ECO2_BUILD)/6_eco.spef FLOW_ECO_PREV_SWAPS=$(SLICE_ECO2_SWAPS) \
	    FLOW_ECO_ROUND_BUILD=$(SLICE_ECO3_BUILD) $(OPENROAD) -exit -no_init flow/eco_round.tcl && \
	  env $(SLICE_ENV) $(SLICE_ECO_SET) FLOW_THREADS=$(SLICE_ROUTE_THREADS) FLOW_BUILD=$(SLICE_ECO3_BUILD) \
	    FLOW_ECO_SWAPS=$(SLICE_ECO3_SWAPS) FLOW_SDC=$(SLICE_SDC_SHIFT) $(OPENROAD) -exit -no_init flow/eco.tcl)

# From the ECO, the finishing stage applies the last round's Vt swaps (the
# earlier rounds' are in the last round's database).
SLICE_FINISH_SWAPS = $(if $(filter eco3,$(SLICE_FINISH_FROM)),$(SLICE_ECO3_SWAPS))
slice-finish: slice-$(SLICE_FINISH_FROM)
	$(call stage,$(SLICE_BUILD)/6_final.gds,flow/open.tcl flow/finish.tcl $(SLICE_FINISH_DB) $(SLICE_FINISH_SWAPS) $(SLICE_DEF2STREAM) $(SLICE_KLAYOUT_TECH),$(SLICE_FINISH_SET) $(SLICE_ENV) FLOW_ECO_SWAPS=$(SLICE_FINISH_SWAPS),\
	  env $(SLICE_ENV) $(SLICE_FINISH_SET) FLOW_CHECKPOINT=$(SLICE_FINISH_DB) FLOW_ECO_SWAPS=$(SLICE_FINISH_SWAPS) $(OPENROAD) -exit -no_init flow/finish.tcl)

# The spef session comes first, because the Liberty sessions read its file.
slice-views: slice-finish
	$(call stage,$(SLICE_VIEWS)/cte_slice.gds,flow/open.tcl flow/views.tcl $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.gds $(SLICE_SDC_FUNC),$(SLICE_VIEWS_SET) $(SLICE_ENV),\
	  rm -rf $(SLICE_VIEWS_NEW); mkdir -p $(SLICE_VIEWS_NEW); \
	  echo "slice-views: spef"; \
	  env $(SLICE_ENV) $(SLICE_VIEWS_SET) FLOW_VIEW=spef $(OPENROAD) -exit -no_init flow/views.tcl \
	    > $(SLICE_BUILD)/logs/views_spef.log 2>&1 || { echo "slice-views: the spef view failed"; exit 1; }; \
	  for view in lef netlist slow fast typical; do \
	    echo "slice-views: $$view"; \
	    env $(SLICE_ENV) $(SLICE_VIEWS_SET) FLOW_VIEW=$$view $(OPENROAD) -exit -no_init flow/views.tcl \
	      > $(SLICE_BUILD)/logs/views_$$view.log 2>&1 & \
	  done; \
	  failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	  grep -h "^views: wrote" $(SLICE_BUILD)/logs/views_*.log; \
	  [ $$failed -eq 0 ] || { echo "slice-views: a view failed and its log is in $(SLICE_BUILD)/logs"; exit 1; }; \
	  cp $(SLICE_SDC_FUNC) $(SLICE_VIEWS_NEW)/cte_slice.sdc && \
	  cp $(SLICE_BUILD)/6_final.gds $(SLICE_VIEWS_NEW)/cte_slice.gds && \
	  for file in cte_slice.lef cte_slice.v cte_slice.spef cte_slice_slow.lib cte_slice_fast.lib cte_slice_typical.lib \
	    cte_slice.sdc cte_slice.gds cte_slice_insertion_slow.txt; do \
	    [ -s $(SLICE_VIEWS_NEW)/$$file ] || { echo "slice-views: $$file is missing"; exit 1; }; \
	  done && \
	  mkdir -p $(SLICE_VIEWS) && mv -f $(SLICE_VIEWS_NEW)/* $(SLICE_VIEWS)/ && rmdir $(SLICE_VIEWS_NEW) && \
	  echo "views complete $$(date -u +%H:%M)" > $(SLICE_BUILD)/views.done && \
	  echo "slice-views: moved into $(SLICE_VIEWS)")

# Clock report of a slice checkpoint, as the stages write it
# (flow/clock_report.tcl): make slice-clock-report CLOCK_REPORT_DB=FILE
# CLOCK_REPORT_TAG=NAME [CLOCK_REPORT_SPEF=FILE], into $(SLICE_BUILD)/reports.
.PHONY: slice-clock-report
slice-clock-report:
	env $(SLICE_ENV) FLOW_CLOCK_WIRE_LAYERS="$(SLICE_CLOCK_WIRE_LAYERS)" CLOCK_REPORT_DB=$(CLOCK_REPORT_DB) \
	  CLOCK_REPORT_TAG=$(CLOCK_REPORT_TAG) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
	  $(OPENROAD) -exit -no_init scripts/clock_report_db.tcl

# The clock report comparison must read two stages of a small tree and
# stop on a net row with fields missing and on a report without insertion.
CLOCK_COMPARE_CASES := tests/cases/clock_compare
.PHONY: clock-compare-cases
clock-compare-cases:
	@python3 scripts/clock_compare.py cts=$(CLOCK_COMPARE_CASES)/tree.txt route=$(CLOCK_COMPARE_CASES)/route.txt \
	  > /dev/null || { echo "clock-compare-cases: the good pair did not compare"; exit 1; }
	@failed=0; for case in bad_row no_insertion; do \
	  output=$$(python3 scripts/clock_compare.py a=$(CLOCK_COMPARE_CASES)/tree.txt b=$(CLOCK_COMPARE_CASES)/$$case.txt 2>&1); \
	  if [[ "$$output" == *"clock_compare: FAIL input"* ]]; then echo "   $$case: failed as it must"; \
	  else echo "   $$case: did not fail"; failed=$$((failed + 1)); fi; \
	done; echo "clock-compare-cases: $$(( 2 - failed )) passed, $$failed failed"; [ $$failed -eq 0 ]

# Each bad input must stop the stream of the GDS.
SLICE_FINISH_CASES := cell_gds_without_slvt.tcl missing_technology_lef.tcl
SLICE_CASE_BUILD   := $(SLICE_BUILD)/cases
SLICE_CASE_CHECKPOINT := $(SLICE_BUILD)/6_route.odb
.PHONY: slice-finish-cases
slice-finish-cases:
	@failed=0; mkdir -p $(SLICE_CASE_BUILD)/logs $(SLICE_CASE_BUILD)/reports; \
	for case in $(SLICE_FINISH_CASES); do \
	  log=$(SLICE_CASE_BUILD)/logs/finish_$$case.log; \
	  echo "== slice-finish-cases: $$case must stop the stream"; \
	  rm -f $(SLICE_CASE_BUILD)/6_final.gds; \
	  env $(SLICE_ENV) $(SLICE_FINISH_SET) FLOW_BUILD=$(SLICE_CASE_BUILD) FLOW_CHECKPOINT=$(SLICE_CASE_CHECKPOINT) \
	    FLOW_FINISH_CASE=tests/cases/slice_finish/$$case $(OPENROAD) -exit -no_init flow/finish.tcl > $$log 2>&1; \
	  if grep -q "^finish: the stream failed" $$log && [ ! -f $(SLICE_CASE_BUILD)/6_final.gds ]; then \
	    grep -h -m 1 "^finish: the stream failed" $$log | sed 's/^/   /'; \
	  else \
	    echo "   did not stop, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "slice-finish-cases: $$(( $(words $(SLICE_FINISH_CASES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]
