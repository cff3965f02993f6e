# Top settings

TOP_DESIGN  := jarosite_cte
TOP_BUILD   := build/jarosite_cte
TOP_THREADS := $(or $(THREADS),8)
# The routing stage runs alone on the machine once the slice is built, and
# its detailed route takes most of the top's time, so it gets more threads.
TOP_ROUTE_THREADS := $(or $(ROUTE_THREADS),12)

# Synthesis
# The spine is flattened into the top and each slice stays a black box.
TOP_RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
TOP_VT       := RVT LVT SLVT
TOP_PERIOD   := 1176.5
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHLx* DLLx* DFFASRHQN*
TOP_SYNTH_DONT_USE := $(TOP_DONT_USE) SDF* ICG*

# Constraints
# The flow times the functional mode; sign-off also reads the shift mode.
TOP_SDC_FUNC := constraints/jarosite_cte_func.sdc

# Slice views
# A stand-in abstract can be named on the command line before the slice
# is hardened.
TOP_SLICE_VIEWS    := build/cte_slice/views
TOP_SLICE_LEF      ?= $(TOP_SLICE_VIEWS)/cte_slice.lef
TOP_SLICE_LIB_SLOW ?= $(TOP_SLICE_VIEWS)/cte_slice_slow.lib
TOP_SLICE_LIB_FAST ?= $(TOP_SLICE_VIEWS)/cte_slice_fast.lib

# Floorplan
# Outline from the slice: two columns around the spine, four rows. The
# strips and channels hold only the core margin, the port buffers beside
# the link pins and the halo, so each is a whole number of rows.
TOP_SPINE_WIDTH  := 36
TOP_SLICE_GAP    := 2
TOP_ROW_CHANNEL  := 2.16
TOP_EDGE_STRIP   := 4.32
TOP_END_STRIP    := 2.16
TOP_CORE_MARGIN  := 1.08
TOP_MACRO_HALO_X := 1
TOP_MACRO_HALO_Y := 1.08
TOP_TAP_DISTANCE := 25
TOP_PIN_LAYER_H  := M4
TOP_PIN_LAYER_V  := M5 M7

# Power grid
# M8 and M9 are the block's supply pins over the whole die. The M9 pitch
# is fitted to the distance between the slice columns' centre lines, and
# M7 straps join the slices' M6 pins.
TOP_RAIL_STRAP_PITCH  := 5.4
TOP_POWER_LAYERS      := M8 M9
TOP_MESH_H_WIDTH      := 0.544
TOP_MESH_H_PITCH      := 3.2
TOP_MESH_V_WIDTH      := 1.6
TOP_MESH_V_GAP        := 1.0
TOP_MESH_PITCH        := 24
TOP_SLICE_STRAP_WIDTH := 0.544
TOP_SLICE_STRAP_GAP   := 0.096
TOP_SLICE_STRAP_EDGE  := 10

# Placement
TOP_MIN_LAYER := M2
TOP_MAX_LAYER := M7
TOP_DENSITY   := 0.60
TOP_SLVT_MAX  := 0.25
TOP_MAX_FANOUT := 24
# A slice output whose loads lie farther than the reach gets a buffer of
# the top's own beside the slice pin (route-11: init_done[7] over 137 um
# read 326.7 ps of slew against 320 ps).
TOP_SLICE_OUT_REACH  := 60
TOP_SLICE_OUT_BUFFER := BUFx4f_ASAP7_75t_R

# Tool environment of the top
TOP_ENV = TOP_DESIGN=$(TOP_DESIGN) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) TOP_VT="$(TOP_VT)" TOP_DONT_USE="$(TOP_DONT_USE)"
TOP_VIEWS = TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB_SLOW=$(wildcard $(TOP_SLICE_LIB_SLOW)) \
  TOP_SLICE_LIB_FAST=$(wildcard $(TOP_SLICE_LIB_FAST)) TOP_SDC=$(TOP_SDC_FUNC) \
  TOP_MIN_LAYER=$(TOP_MIN_LAYER) TOP_MAX_LAYER=$(TOP_MAX_LAYER)
TOP_OPEN = flow/open_top.tcl $(TOP_SLICE_LEF) $(wildcard $(TOP_SLICE_LIB_SLOW) $(TOP_SLICE_LIB_FAST))

TOP_SYNTH_SET = TOP_RTL="$(TOP_RTL)" TOP_PERIOD=$(TOP_PERIOD) TOP_SYNTH_DONT_USE="$(TOP_SYNTH_DONT_USE)"
TOP_FLOORPLAN_SET = TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) TOP_SLICE_GAP=$(TOP_SLICE_GAP) \
  TOP_ROW_CHANNEL=$(TOP_ROW_CHANNEL) TOP_EDGE_STRIP=$(TOP_EDGE_STRIP) TOP_END_STRIP=$(TOP_END_STRIP) \
  TOP_CORE_MARGIN=$(TOP_CORE_MARGIN) TOP_MACRO_HALO_X=$(TOP_MACRO_HALO_X) TOP_MACRO_HALO_Y=$(TOP_MACRO_HALO_Y) \
  TOP_TAP_DISTANCE=$(TOP_TAP_DISTANCE) TOP_PIN_LAYER_H=$(TOP_PIN_LAYER_H) TOP_PIN_LAYER_V="$(TOP_PIN_LAYER_V)"
TOP_PDN_SET = TOP_RAIL_STRAP_PITCH=$(TOP_RAIL_STRAP_PITCH) TOP_POWER_LAYERS="$(TOP_POWER_LAYERS)" \
  TOP_MESH_H_WIDTH=$(TOP_MESH_H_WIDTH) TOP_MESH_H_PITCH=$(TOP_MESH_H_PITCH) TOP_MESH_V_WIDTH=$(TOP_MESH_V_WIDTH) \
  TOP_MESH_V_GAP=$(TOP_MESH_V_GAP) TOP_MESH_PITCH=$(TOP_MESH_PITCH) TOP_SLICE_STRAP_WIDTH=$(TOP_SLICE_STRAP_WIDTH) \
  TOP_SLICE_STRAP_GAP=$(TOP_SLICE_STRAP_GAP) TOP_SLICE_STRAP_EDGE=$(TOP_SLICE_STRAP_EDGE) \
  TOP_MACRO_HALO_X=$(TOP_MACRO_HALO_X) TOP_MACRO_HALO_Y=$(TOP_MACRO_HALO_Y)
TOP_PLACE_SET = TOP_DENSITY=$(TOP_DENSITY) TOP_SLVT_MAX=$(TOP_SLVT_MAX) TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) \
  TOP_SLICE_OUT_REACH=$(TOP_SLICE_OUT_REACH) TOP_SLICE_OUT_BUFFER=$(TOP_SLICE_OUT_BUFFER) TOP_MACRO_HALO_X=$(TOP_MACRO_HALO_X)

# Top stages
.PHONY: top-synth top-floorplan top-pdn top-place top-early

top-synth:
	$(call stage,$(TOP_BUILD)/1_synth.v,flow/synth_top.tcl flow/abc_speed.script design.json $(TOP_RTL),$(TOP_SYNTH_SET) $(TOP_ENV),\
	  env $(TOP_ENV) $(TOP_SYNTH_SET) $(YOSYS) -c flow/synth_top.tcl)

top-floorplan: top-synth
	$(call stage,$(TOP_BUILD)/2_floorplan.odb,flow/floorplan_top.tcl flow/scan_swap.tcl $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUILD)/1_synth.v,$(TOP_FLOORPLAN_SET) $(TOP_ENV) $(TOP_VIEWS),\
	  env $(TOP_ENV) $(TOP_VIEWS) $(TOP_FLOORPLAN_SET) $(OPENROAD) -exit -no_init flow/floorplan_top.tcl)

top-pdn: top-floorplan
	$(call stage,$(TOP_BUILD)/3_pdn.odb,flow/pdn_top.tcl $(TOP_OPEN) $(TOP_BUILD)/2_floorplan.odb,$(TOP_PDN_SET) $(TOP_ENV) $(TOP_VIEWS),\
	  env $(TOP_ENV) $(TOP_VIEWS) $(TOP_PDN_SET) $(OPENROAD) -exit -no_init flow/pdn_top.tcl)

top-place: top-pdn
	$(call stage,$(TOP_BUILD)/4_place.odb,flow/place_top.tcl flow/scan_stitch_top.tcl $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUILD)/3_pdn.odb,$(TOP_PLACE_SET) $(TOP_ENV) $(TOP_VIEWS),\
	  env $(TOP_ENV) $(TOP_VIEWS) $(TOP_PLACE_SET) $(OPENROAD) -exit -no_init flow/place_top.tcl)

# Early sign-off on the placed top
top-early: top-place
	$(SIGNOFF) run signoff/jarosite_cte.toml --early $(TOP_BUILD)/4_place.odb

# Floorplan and scan targets of both levels
CHECK_SLICE_DB ?= build/cte_slice/4_place.odb
CHECK_TOP_DB   ?= $(TOP_BUILD)/4_place.odb
CHECK_RUN = $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl
CHECK_SLICE = CHECK_LEVEL=slice CHECK_DB=$(CHECK_SLICE_DB) CHECK_SETTINGS=flow/cte_slice.mk
CHECK_TOP = CHECK_LEVEL=top CHECK_DB=$(CHECK_TOP_DB) CHECK_SETTINGS=flow/jarosite_cte.mk

.PHONY: check-floorplan check-floorplan-cases
check-floorplan:
	@mkdir -p $(TOP_BUILD)/logs; status=0; \
	env $(CHECK_SLICE) $(CHECK_RUN) 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan_slice.log | grep '^check_floorplan:' || status=1; \
	env $(CHECK_TOP) $(CHECK_RUN) 2>&1 | tee $(TOP_BUILD)/logs/check_floorplan_top.log | grep '^check_floorplan:' || status=1; \
	exit $$status

# Each bad input is named LEVEL-CHECK, or LEVEL-CHECK+VARIANT, and must fail
# that check.
check-floorplan-cases:
	@mkdir -p $(TOP_BUILD)/logs/cases; failed=0; count=0; \
	for case in tests/cases/floorplan/*; do \
	  name=$$(basename $${case%.*}); level=$${name%%-*}; check=$${name#*-}; check=$${check%%+*}; \
	  log=$(TOP_BUILD)/logs/cases/$$name.log; count=$$((count + 1)); \
	  if [ $$level = slice ]; then setup="$(CHECK_SLICE)"; else setup="$(CHECK_TOP)"; fi; \
	  env $$setup CHECK_CASE=$$case $(CHECK_RUN) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^check_floorplan: FAIL $$check:" $$log; then \
	    echo "check-floorplan-cases: $$name failed as expected: $$(grep -m1 "FAIL $$check:" $$log | cut -d' ' -f3-)"; \
	  else \
	    echo "check-floorplan-cases: $$name did not fail $$check (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "check-floorplan-cases: $$((count - failed)) of $$count failed as expected"; \
	[ $$failed -eq 0 ]

# Four-state reset simulation
.PHONY: fourstate fourstate-case
fourstate:
	scripts/fourstate.sh --build build/fourstate

# Each bad input names on its Expect line the failure it must show.
fourstate-case:
	@failed=0; count=0; \
	for case in tests/cases/fourstate/*.patch; do \
	  name=$$(basename $${case%.*}); count=$$((count + 1)); \
	  expect=$$(sed -n 's/^Expect: //p' $$case); \
	  log=build/fourstate/cases/$$name/logs/run.log; mkdir -p $$(dirname $$log); \
	  scripts/fourstate.sh --build build/fourstate --patch $$case > $$log 2>&1; status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "^$$expect" $$log; then \
	    echo "fourstate-case: $$name failed as expected: $$(grep -m1 "^$$expect" $$log)"; \
	  else \
	    echo "fourstate-case: $$name did not fail with '$$expect' (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "fourstate-case: $$((count - failed)) of $$count failed as expected"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]

# Clock tree
# The slice pins' window is the source latency of the slice's constraints,
# and the slice's own insertion is read beside its routed views. The
# spine aims at the middle of its band above the slices' mean register
# arrival, and stops at most TOP_DELAY_TOLERANCE short of it, which is less
# than half the band, so it stops inside. The spine's registers are cut along the spine into clusters
# of about 400, each with a tap and a tree of its own.
TOP_CTS_BUFFER      := BUFx12f_ASAP7_75t_L
TOP_CTS_DELAY_CELL  := BUFx2_ASAP7_75t_L
TOP_CLOCK_WIRE_MAX  := 60
TOP_TRUNK_STEP      := 120
TOP_SPINE_CLUSTERS  := 8
TOP_TRUNK_WIDTH     := M2 0.018 M3 0.018 M4 0.12 M5 0.12 M6 0.16 M7 0.16
TOP_ROW_WIDTH       := M2 0.018 M3 0.018 M4 0.024 M5 0.12 M6 0.16 M7 0.16
TOP_SPINE_BAND      := 20
# The spine aims this much beyond the band's middle on the tree's estimate
# (a negative figure aims short of it). On the 8fbff50 layout the tree
# stage put the spine's mean 20.6 ps after the slices' mean on its estimate
# and flat timing read 25.9 ps (rebudget-10): the routed spine tree came
# out 13.8 ps later than its estimate and the slices' registers 8.5 ps
# later. The aim of 11.5 ps that stood before was read off the release 1.1
# layouts (8f2f810 and bc4fe66: 9.8 ps on the estimate, -1.7 ps flat),
# whose tree still had the tree builder's non-default rules, taken off in
# d99702a. An aim of -3 ps puts the estimate at 7 ps, or up to
# TOP_DELAY_TOLERANCE short of it, and so 4.3 to 12.3 ps flat if the
# 8fbff50 difference holds.
TOP_SPINE_FLAT_OFFSET := -3
TOP_INSERTION_MAX   := 595
TOP_DELAY_TOLERANCE := 8
TOP_SLICE_SDC       := constraints/cte_slice_func.sdc
TOP_SLICE_INSERTION ?= $(TOP_SLICE_VIEWS)/cte_slice_insertion_slow.txt
TOP_SETUP_MARGIN    := 0

# Slice port budgets in the top's repair
# The clock tree, routing and ECO stages time every slice port against its
# revised budget as well as against the slice's view (flow/budgets_top.tcl),
# so that the top's repair closes each port to its budget. Setup takes
# TOP_BUDGET_MARGIN: on route-12, cfg_req_addr[9] of g_slice[4] read 2.5 ps
# worse in flat timing on the extraction (2.1 ps over its budget) than in
# the top's session on the same wires with estimated parasitics (0.4 ps
# within it).
TOP_SLICE_SDC_SHIFT := constraints/cte_slice_shift.sdc
TOP_SLICE_INSERTION_FAST ?= $(TOP_SLICE_VIEWS)/cte_slice_insertion_fast.txt
TOP_BUDGET_MARGIN   := 5
# The block's own budget on its link ports, in functional and shift mode
# (the constraints of both modes), which the shift-mode budgets of the
# slice's link ports count on top of.
TOP_PORT_BUDGET_FUNC  := 470
TOP_PORT_BUDGET_SHIFT := 2500
TOP_BUDGET_INPUTS    = flow/budgets_top.tcl scripts/slice_budgets.tcl $(TOP_SLICE_SDC) $(TOP_SLICE_SDC_SHIFT) \
  $(TOP_SLICE_INSERTION) $(TOP_SLICE_INSERTION_FAST)
TOP_BUDGET_SET       = TOP_SLICE_SDC=$(TOP_SLICE_SDC) TOP_SLICE_SDC_SHIFT=$(TOP_SLICE_SDC_SHIFT) \
  TOP_SLICE_INSERTION=$(TOP_SLICE_INSERTION) TOP_SLICE_INSERTION_FAST=$(TOP_SLICE_INSERTION_FAST) TOP_BUDGET_MARGIN=$(TOP_BUDGET_MARGIN) \
  TOP_PORT_BUDGET_FUNC=$(TOP_PORT_BUDGET_FUNC) TOP_PORT_BUDGET_SHIFT=$(TOP_PORT_BUDGET_SHIFT)

# Hold margin
# Sign-off missed hold by up to 7.2 ps (FF) on paths that the flow had left
# with its 6 ps margin at global routing, so the routed and extracted clock
# arrives up to 13.2 ps off the flow's estimate. The margin covers that.
TOP_HOLD_MARGIN     := 15
TOP_HOLD_BUFFER_PCT := 15

# Margins of the routing stage's repair
# The extracted route-9 read hold 15.6 ps under its global routing figure,
# and route-10 22.1 ps; both read one slice output's net over the slew
# limit (341.2 and 325.3 ps) that repair had left within 15%. The ECO that
# would repair both on the extraction crashes in its detailed route, so
# the routing stage aims 30 ps above the hold limit and 25% below the slew
# limit.
TOP_ROUTE_HOLD_MARGIN := 30
TOP_ROUTE_SLEW_MARGIN := 25

# Routing
# The router's own limit of 64 passes stands unless a shorter run is asked
# for on the command line.
TOP_ROUTE_ADJUSTMENT := M2 0.4 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25
TOP_ROUTE_END_ITER   ?= 64
TOP_CLOCK_LAYERS     := M4-M7

# Finishing
TOP_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
TOP_SLICE_GDS  := $(TOP_SLICE_VIEWS)/cte_slice.gds
TOP_KIT_GDS    := $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_220121a.gds)

TOP_CTS_SET = TOP_CTS_BUFFER=$(TOP_CTS_BUFFER) TOP_CTS_DELAY_CELL=$(TOP_CTS_DELAY_CELL) \
  TOP_CLOCK_WIRE_MAX=$(TOP_CLOCK_WIRE_MAX) TOP_TRUNK_STEP=$(TOP_TRUNK_STEP) TOP_SPINE_CLUSTERS=$(TOP_SPINE_CLUSTERS) TOP_TRUNK_WIDTH="$(TOP_TRUNK_WIDTH)" TOP_ROW_WIDTH="$(TOP_ROW_WIDTH)" \
  TOP_SPINE_BAND=$(TOP_SPINE_BAND) TOP_SPINE_FLAT_OFFSET=$(TOP_SPINE_FLAT_OFFSET) TOP_INSERTION_MAX=$(TOP_INSERTION_MAX) \
  TOP_DELAY_TOLERANCE=$(TOP_DELAY_TOLERANCE) \
  TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_HOLD_MARGIN=$(TOP_HOLD_MARGIN) \
  TOP_HOLD_BUFFER_PCT=$(TOP_HOLD_BUFFER_PCT) TOP_SLVT_MAX=$(TOP_SLVT_MAX) TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) \
  TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_ROUTE_ADJUSTMENT="$(TOP_ROUTE_ADJUSTMENT)" $(TOP_BUDGET_SET)
TOP_ROUTE_SET = TOP_ROUTE_ADJUSTMENT="$(TOP_ROUTE_ADJUSTMENT)" TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  TOP_SETUP_MARGIN=$(TOP_SETUP_MARGIN) TOP_MAX_FANOUT=$(TOP_MAX_FANOUT) \
  TOP_ROUTE_HOLD_MARGIN=$(TOP_ROUTE_HOLD_MARGIN) TOP_ROUTE_SLEW_MARGIN=$(TOP_ROUTE_SLEW_MARGIN) \
  TOP_HOLD_BUFFER_PCT=$(TOP_HOLD_BUFFER_PCT) $(TOP_BUDGET_SET)
TOP_FINISH_SET = TOP_FILL_CELLS="$(TOP_FILL_CELLS)" TOP_CHECKPOINT=$(TOP_BUILD)/6_$(TOP_FINISH_FROM).odb

# ECO
# Sign-off's extraction of route-9 read one pin over the slew limit and
# hold 0.6 ps short on two scan inputs, which the global routes had met.
# On route-9 its route began with 644,427 violations, because the routing
# stage had saved the detailed router's updated guides in the database; the
# routing stage now keeps the global router's. On route-10, with the global
# router's guides, the detailed route broke the connectivity of unchanged
# nets in its first pass and then crashed (a segmentation fault), so the
# timing ECO is not run by default and the routing stage repairs with
# margins. TOP_ECO=run runs it. TOP_ECO=reroute only routes again the nets
# that the routing stage's passes left with violations (route-12: three
# Rect Only markers where the row clock net meets a slice pin). TOP_ECO=vt
# mends setup on the extraction by Vt swaps alone, which change no wire
# (flow/eco_top_vt.tcl). TOP_ECO=skip finishes the route as it is.
# TOP_ECO=run is the default again since route-17: the routing stage's
# summary after extraction gave its global routing figures unchanged
# (hold +25.2 ps at the fast corner, the same as before detailed routing),
# while sign-off and flat timing of the same route read hold -3.6 ps on
# five spine endpoints. The ECO reads its extraction per corner, as
# sign-off does, and repairs hold, slew and setup on it (setup since
# 06d5ed4, reason in flow/eco_top.tcl), and the whole top is
# routed again on its guides (TOP_ECO_REROUTE_ALL). The delay buffers
# behind up_valid of g_slice[1] are no longer listed
# (TOP_ECO_SLICE_OUTPUTS), since the routing stage's repair against the
# slice budgets met that port's shift-mode minimum in flat timing from
# route-14 on.
TOP_ECO_HOLD_MARGIN := 5
TOP_ECO_SLEW_MARGIN := 15
TOP_ECO_DELAY_CELL  := BUFx2_ASAP7_75t_R
TOP_ECO_SLICE_OUTPUTS :=
TOP_ECO_REPAIR_SETUP := 1
TOP_ECO_REROUTE_ALL := 1
TOP_ECO ?= run
TOP_ECO_SCRIPT := $(if $(filter reroute,$(TOP_ECO)),flow/reroute_top.tcl,$(if $(filter vt,$(TOP_ECO)),flow/eco_top_vt.tcl,flow/eco_top.tcl))
TOP_ECO_VT_SETUP_TARGET := 3
# A Vt swap on the ECO stage's database follows it (top-eco_vt), for
# endpoints inside the top alone (reason in flow/eco_top_vt.tcl).
TOP_FINISH_FROM := $(if $(filter skip,$(TOP_ECO)),route,$(if $(filter run,$(TOP_ECO)),eco_vt,eco))
TOP_ECO_VT_SET = TOP_ECO_VT_FROM=$(TOP_BUILD)/6_eco.odb TOP_ECO_VT_OUT=$(TOP_BUILD)/6_eco_vt.odb TOP_ECO_VT_INSIDE=1 \
  TOP_ECO_VT_SETUP_TARGET=$(TOP_ECO_VT_SETUP_TARGET) TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_SLVT_MAX=$(TOP_SLVT_MAX)
TOP_ECO_SET = TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) TOP_ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
  TOP_ECO_REPAIR_SETUP=$(TOP_ECO_REPAIR_SETUP) TOP_ECO_REROUTE_ALL=$(TOP_ECO_REROUTE_ALL) \
  TOP_ECO_DELAY_CELL=$(TOP_ECO_DELAY_CELL) TOP_ECO_SLICE_OUTPUTS="$(TOP_ECO_SLICE_OUTPUTS)" \
  TOP_ECO_VT_SETUP_TARGET=$(TOP_ECO_VT_SETUP_TARGET) TOP_SLVT_MAX=$(TOP_SLVT_MAX) \
  TOP_ROUTE_END_ITER=$(TOP_ROUTE_END_ITER) TOP_CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) TOP_ROUTE_ADJUSTMENT="$(TOP_ROUTE_ADJUSTMENT)" \
  $(TOP_BUDGET_SET)

# GDS merge
# The KLayout technology names its LEFs relative to the DEF's folder. The
# register files inside the slice have no layout, so they may stay empty.
TOP_LYT := $(TOP_BUILD)/gds/klayout.lyt
TOP_GDS_MERGE = mkdir -p $(TOP_BUILD)/gds && \
  $(or $(PYTHON_EXE),python3) $(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(TOP_LYT) \
    --lef-files $(TECH_LEF) $(call kit_lefs,$(TOP_VT)) $(TOP_SLICE_LEF) --reference-dir $(TOP_BUILD) && \
  { [ -f $(TOP_SLICE_GDS) ] || { echo "top-finish: no GDS of cte_slice at $(TOP_SLICE_GDS)"; exit 1; }; } && \
  GDS_ALLOW_EMPTY='fakeregfile_.*' klayout -zz -rd design_name=$(TOP_DESIGN) \
    -rd in_def=$(TOP_BUILD)/6_final.def -rd in_files="$(TOP_KIT_GDS) $(TOP_SLICE_GDS)" \
    -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_LYT) -rd out_file=$(TOP_BUILD)/6_final.gds \
    -r $(FLOW_HOME)/util/def2stream.py

# Top clock tree, routing and finishing
.PHONY: top-cts top-route top-eco top-eco_vt top-finish

top-cts: top-place
	$(call stage,$(TOP_BUILD)/5_cts.odb,flow/cts_top.tcl flow/vt_recover.tcl $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUDGET_INPUTS) $(TOP_BUILD)/4_place.odb,$(TOP_CTS_SET) $(TOP_ENV) $(TOP_VIEWS),\
	  env $(TOP_ENV) $(TOP_VIEWS) $(TOP_CTS_SET) $(OPENROAD) -exit -no_init flow/cts_top.tcl)

top-route: top-cts
	$(call stage,$(TOP_BUILD)/6_route.odb,flow/route_top.tcl $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUDGET_INPUTS) $(TOP_BUILD)/5_cts.odb,$(TOP_ROUTE_SET) $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS),\
	  env $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS) $(TOP_ROUTE_SET) $(OPENROAD) -exit -no_init flow/route_top.tcl)

top-eco: top-route
	$(call stage,$(TOP_BUILD)/6_eco.odb,$(TOP_ECO_SCRIPT) $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUDGET_INPUTS) $(TOP_BUILD)/6_route.odb,$(TOP_ECO_SET) $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS),\
	  env $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS) $(TOP_ECO_SET) $(OPENROAD) -exit -no_init $(TOP_ECO_SCRIPT))

top-eco_vt: top-eco
	$(call stage,$(TOP_BUILD)/6_eco_vt.odb,flow/eco_top_vt.tcl $(TOP_OPEN) $(TOP_SDC_FUNC) $(TOP_BUDGET_INPUTS) $(TOP_BUILD)/6_eco.odb,$(TOP_ECO_VT_SET) $(TOP_BUDGET_SET) $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS),\
	  env $(TOP_ENV) TOP_THREADS=$(TOP_ROUTE_THREADS) $(TOP_VIEWS) $(TOP_ECO_VT_SET) $(TOP_BUDGET_SET) $(OPENROAD) -exit -no_init flow/eco_top_vt.tcl)

top-finish: top-$(TOP_FINISH_FROM)
	$(call stage,$(TOP_BUILD)/6_final.gds,flow/finish_top.tcl $(TOP_OPEN) $(TOP_BUILD)/6_$(TOP_FINISH_FROM).odb $(wildcard $(TOP_SLICE_GDS)),$(TOP_FINISH_SET) $(TOP_ENV) $(TOP_VIEWS) $(TOP_KIT_GDS),\
	  env $(TOP_ENV) $(TOP_VIEWS) $(TOP_FINISH_SET) $(OPENROAD) -exit -no_init flow/finish_top.tcl && $(TOP_GDS_MERGE))
