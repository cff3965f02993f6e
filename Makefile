# Jarosite-CTE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

YOSYS    ?= yosys
OPENROAD ?= openroad
SIGNOFF  ?= signoff

# Kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RC       := $(PLATFORM_DIR)/setRC.tcl
KIT_TRACKS   := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
KIT_GROUPS   := AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz \
                SIMPLE_%_211120.lib.gz SEQ_%_220123.lib

# $(call kit_lefs,VT list) and $(call kit_libs,VT list,SS or FF)
kit_lefs   = $(foreach vt,$(1),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst %VT,%,$(vt))_1x_220121a.lef)
kit_libs   = $(foreach vt,$(1),$(foreach group,$(KIT_GROUPS),$(KIT_LIB_DIR)/asap7sc7p5t_$(subst %,$(vt)_$(2)_nldm,$(group))))
macro_lefs = $(foreach macro,$(1),$(PLATFORM_DIR)/lef/$(macro).lef)
macro_libs = $(foreach macro,$(1),$(KIT_LIB_DIR)/$(macro).lib)

# Content stamps
# $(call stage,CHECKPOINT,INPUT FILES,SETTINGS TEXT,COMMAND) runs COMMAND
# unless the hash of the inputs' content and the settings equals the one
# kept beside the checkpoint from its last good run.
define stage
	@mkdir -p $(dir $(1))logs
	@hash=$$( { sha256sum $(2) && echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	stamp=$(1).stamp; \
	if [ -f $(1) ] && [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "== $(notdir $(1)): inputs unchanged, kept"; \
	else \
	  echo "== $(notdir $(1)): running, log in $(dir $(1))logs/$(basename $(notdir $(1))).log"; \
	  rm -f $$stamp; \
	  start=$$(date +%s); \
	  ( $(4) ) 2>&1 | tee $(dir $(1))logs/$(basename $(notdir $(1))).log || exit 1; \
	  [ -f $(1) ] || { echo "== $(notdir $(1)) was not written"; exit 1; }; \
	  echo $$hash > $$stamp; \
	  echo "== $(notdir $(1)): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

# CI lanes
# Each word is a lane: its targets joined by commas, run in order, then a
# colon and the lane's cores at the default CI_CORES. Other counts are
# scaled to add up to CI_CORES, with at least one core a lane. A target that
# two lanes name runs in the first and is awaited in the second. A level's
# settings may append a lane of its own, which counts as one core.
CI_TARGETS := ci-function-top:6 ci-function-slice:4 slice-ci,slice-ci-cases,slice-ci-early,slice-bench,slice-bench-case:2 \
  top-synth,fourstate,fourstate-case,clock-compare-cases,slice-ci,slice-ci-abstract,top-ci:2
CI_CORES   ?= 14

include flow/cte_slice.mk
-include flow/jarosite_cte.mk
-include flow/flat.mk
-include flow/checks.mk
-include flow/proofs.mk
-include flow/handoff.mk

# Tool environment of the slice
SLICE_ENV = FLOW_DESIGN=$(SLICE_DESIGN) FLOW_BUILD=$(SLICE_BUILD) FLOW_THREADS=$(SLICE_THREADS) \
  FLOW_TECH_LEF=$(TECH_LEF) FLOW_RC=$(KIT_RC) FLOW_TRACKS=$(KIT_TRACKS) \
  FLOW_CELL_LEFS="$(call kit_lefs,$(SLICE_VT))" FLOW_MACRO_LEFS="$(call macro_lefs,$(SLICE_MACROS))" \
  FLOW_LIBS_SLOW="$(call kit_libs,$(SLICE_VT),SS)" FLOW_LIBS_FAST="$(call kit_libs,$(SLICE_VT),FF)" \
  FLOW_LIBS_TYPICAL="$(call kit_libs,$(SLICE_VT),TT)" \
  FLOW_MACRO_LIBS="$(call macro_libs,$(SLICE_MACROS))" FLOW_VT="$(SLICE_VT)" \
  FLOW_DONT_USE="$(SLICE_DONT_USE)" FLOW_SDC=$(SLICE_SDC_FUNC) FLOW_MAX_LAYER=$(SLICE_MAX_LAYER)

SLICE_SYNTH_SET = FLOW_RTL="$(SLICE_RTL)" FLOW_PARAMS="$(SLICE_PARAMS)" FLOW_KEEP="$(SLICE_KEEP)" \
  FLOW_PERIOD=$(SLICE_PERIOD) FLOW_SYNTH_DONT_USE="$(SLICE_SYNTH_DONT_USE)"
SLICE_FLOORPLAN_SET = FLOW_UTIL=$(SLICE_UTIL) FLOW_ASPECT=$(SLICE_ASPECT) \
  FLOW_CORE_MARGIN=$(SLICE_CORE_MARGIN) FLOW_MACRO_HALO=$(SLICE_MACRO_HALO) \
  FLOW_TAP_DISTANCE=$(SLICE_TAP_DISTANCE) FLOW_PIN_LAYER=$(SLICE_PIN_LAYER) \
  FLOW_GROWTH_TREE=$(SLICE_GROWTH_TREE) FLOW_GROWTH_REPAIR=$(SLICE_GROWTH_REPAIR) \
  FLOW_HOLD_BUFFERS=$(SLICE_HOLD_BUFFERS) \
  FLOW_MACRO_PLAN=flow/slice_floorplan.tcl FLOW_SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  FLOW_DIE="$(SLICE_DIE)"
SLICE_PDN_SET = FLOW_PDN_GRID=$(SLICE_PDN)
SLICE_PLACE_SET = FLOW_DENSITY=$(SLICE_DENSITY) FLOW_SCAN_CHAINS=$(SLICE_SCAN_CHAINS) \
  FLOW_SLVT_MAX=$(SLICE_SLVT_MAX) FLOW_PLACE_BLOCKAGES="$(SLICE_PLACE_BLOCKAGES)"

# Slice stages
.PHONY: help slice-synth slice-floorplan slice-pdn slice-place slice-report slice-abstract slice-ci slice-gp \
  slice-ci-cases slice-early slice-ci-early ci

help:
	@echo "slice-synth slice-floorplan slice-pdn slice-place slice-abstract slice-ci slice-ci-cases slice-early"
	@echo "top-synth top-floorplan top-pdn top-place"
	@echo "THREADS=N sets the thread count; NUM_BANKS=2|4|8 builds a trial slice under build/cte_slice/banksN"

slice-synth:
	$(call stage,$(SLICE_BUILD)/1_synth.v,flow/synth.tcl flow/abc_speed.script designs/cte_slice.json $(SLICE_RTL),$(SLICE_SYNTH_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_SYNTH_SET) $(YOSYS) -c flow/synth.tcl)

slice-floorplan: slice-synth
	$(call stage,$(SLICE_BUILD)/2_floorplan.odb,flow/open.tcl flow/floorplan.tcl flow/slice_floorplan.tcl flow/scan_swap.tcl $(SLICE_BUILD)/1_synth.v,$(SLICE_FLOORPLAN_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_FLOORPLAN_SET) $(OPENROAD) -exit -no_init flow/floorplan.tcl)

slice-pdn: slice-floorplan
	$(call stage,$(SLICE_BUILD)/3_pdn.odb,flow/open.tcl flow/pdn.tcl $(SLICE_PDN) $(SLICE_BUILD)/2_floorplan.odb,$(SLICE_PDN_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_PDN_SET) $(OPENROAD) -exit -no_init flow/pdn.tcl)

slice-place: slice-pdn
	$(call stage,$(SLICE_BUILD)/4_place.odb,flow/open.tcl flow/place.tcl flow/scan_stitch.tcl flow/vt_recover.tcl flow/report_place.tcl $(SLICE_BUILD)/3_pdn.odb $(SLICE_SDC_FUNC),$(SLICE_PLACE_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_PLACE_SET) $(OPENROAD) -exit -no_init flow/place.tcl)

# Reports of the placed slice, again
slice-report:
	@env $(SLICE_ENV) $(SLICE_PLACE_SET) $(OPENROAD) -exit -no_init flow/report_place.tcl 2>&1 | \
	  tee $(SLICE_BUILD)/logs/report_place.log | grep "^report_place"

# Abstract views of the placed slice
# The views go to a folder of their own, because the top reads the routed
# views in $(SLICE_BUILD)/views. An early top takes them only when named on
# the command line, for example
#   make top-place TOP_SLICE_LEF=$(SLICE_ABSTRACT)/cte_slice.lef \
#     TOP_SLICE_LIB_SLOW=$(SLICE_ABSTRACT)/cte_slice_slow.lib TOP_SLICE_LIB_FAST=$(SLICE_ABSTRACT)/cte_slice_fast.lib
# Each corner's Liberty view is written in a session with only that corner
# loaded, because a session with both gives every view the slow corner's
# clock-to-output.
SLICE_ABSTRACT_BUILD := $(SLICE_BUILD)/abstract
SLICE_ABSTRACT       := $(SLICE_ABSTRACT_BUILD)/views
SLICE_ABSTRACT_ENV    = $(SLICE_ENV) FLOW_BUILD=$(SLICE_ABSTRACT_BUILD) FLOW_CHECKPOINT=$(SLICE_BUILD)/4_place.odb
slice-abstract: slice-place
	$(call stage,$(SLICE_ABSTRACT)/cte_slice.lef,flow/open.tcl flow/abstract.tcl $(SLICE_BUILD)/4_place.odb $(SLICE_SDC_FUNC),$(SLICE_ABSTRACT_ENV),\
	  env $(SLICE_ABSTRACT_ENV) FLOW_VIEW=lef $(OPENROAD) -exit -no_init flow/abstract.tcl && \
	  env $(SLICE_ABSTRACT_ENV) FLOW_VIEW=slow $(OPENROAD) -exit -no_init flow/abstract.tcl && \
	  env $(SLICE_ABSTRACT_ENV) FLOW_VIEW=fast $(OPENROAD) -exit -no_init flow/abstract.tcl && \
	  env $(SLICE_ABSTRACT_ENV) FLOW_VIEW=typical $(OPENROAD) -exit -no_init flow/abstract.tcl)

# CI flow stage
# The slice is built through global placement and held to its constraints,
# macros and supplies.
SLICE_CI_BUILD := build/cte_slice/ci
slice-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory slice-gp SLICE_BUILD=$(SLICE_CI_BUILD) && \
	env $(SLICE_ENV) FLOW_BUILD=$(SLICE_CI_BUILD) FLOW_CHECK_DB=$(SLICE_CI_BUILD)/4_gp.odb \
	  $(OPENROAD) -exit -no_init flow/ci_check.tcl 2>&1 | tee $(SLICE_CI_BUILD)/logs/ci_check.log && \
	echo "slice-ci: passed in $$(( $$(date +%s) - start )) s"

slice-gp: slice-pdn
	$(call stage,$(SLICE_BUILD)/4_gp.odb,flow/open.tcl flow/place.tcl flow/scan_stitch.tcl $(SLICE_BUILD)/3_pdn.odb $(SLICE_SDC_FUNC),$(SLICE_PLACE_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_PLACE_SET) FLOW_STOP_AFTER_GP=1 $(OPENROAD) -exit -no_init flow/place.tcl)

# Each bad input must fail the check named before it.
SLICE_CI_CASES := constrained:unconstrained_endpoint.sdc sdc:unmatched_object.sdc \
                  macros:macro_overlap.tcl supplies:supply_open.tcl
slice-ci-cases:
	@failed=0; \
	for entry in $(SLICE_CI_CASES); do \
	  check=$${entry%%:*}; case=$${entry#*:}; log=$(SLICE_CI_BUILD)/logs/case_$$case.log; \
	  echo "== slice-ci-cases: $$case must fail $$check"; \
	  env $(SLICE_ENV) FLOW_BUILD=$(SLICE_CI_BUILD) FLOW_CHECK_DB=$(SLICE_CI_BUILD)/4_gp.odb \
	    FLOW_CHECK_CASE=tests/cases/slice_ci/$$case $(OPENROAD) -exit -no_init flow/ci_check.tcl > $$log 2>&1; \
	  if grep -q "^ci_check: FAIL $$check:" $$log; then \
	    grep -h -m 3 "^ci_check: FAIL" $$log | sed 's/^/   /'; \
	  else \
	    echo "   did not fail $$check, see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "slice-ci-cases: $$(( $(words $(SLICE_CI_CASES)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Early sign-off of the placed slice, and of the CI placement
slice-early: slice-place
	$(SIGNOFF) run signoff/cte_slice.toml --early $(SLICE_BUILD)/4_place.odb \
	  --out build/signoff/cte_slice.early -j $(SLICE_THREADS)

slice-ci-early:
	$(SIGNOFF) run signoff/cte_slice.toml --early $(SLICE_CI_BUILD)/4_gp.odb \
	  --out build/signoff/cte_slice.ci_early -j $(SLICE_THREADS)

# CI function checks
# Lock, design, bench, mutants and coverage of both levels.
ci-function-top:
	$(SIGNOFF) run signoff/jarosite_cte.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/jarosite_cte.ci -j $(CI_CORES)

ci-function-slice:
	$(SIGNOFF) run signoff/cte_slice.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/cte_slice.ci -j $(CI_CORES)

# CI views of the slice
# The abstract and timing views come from the CI placement, so that the
# top's floorplan and early run need no hardened slice.
slice-ci-abstract:
	@for view in lef slow fast typical; do \
	  env $(SLICE_ENV) FLOW_BUILD=$(SLICE_CI_BUILD) FLOW_CHECKPOINT=$(SLICE_CI_BUILD)/4_gp.odb FLOW_VIEW=$$view \
	    $(OPENROAD) -exit -no_init flow/abstract.tcl > $(SLICE_CI_BUILD)/logs/abstract_$$view.log 2>&1 || \
	    { echo "slice-ci-abstract: the $$view view failed, see $(SLICE_CI_BUILD)/logs/abstract_$$view.log"; exit 1; }; \
	  grep "^abstract:" $(SLICE_CI_BUILD)/logs/abstract_$$view.log; \
	done

# CI top
# The top is synthesized, floorplanned and given its grid against the CI
# views, held to its constraints by an early run on its netlist, and both
# levels are held to the floorplan and scan targets.
SLICE_CI_VIEWS := $(SLICE_CI_BUILD)/views
TOP_CI_SET := TOP_SLICE_LEF=$(SLICE_CI_VIEWS)/cte_slice.lef TOP_SLICE_LIB_SLOW=$(SLICE_CI_VIEWS)/cte_slice_slow.lib \
  TOP_SLICE_LIB_FAST=$(SLICE_CI_VIEWS)/cte_slice_fast.lib
top-ci:
	$(MAKE) --no-print-directory top-pdn $(TOP_CI_SET)
	$(SIGNOFF) run signoff/jarosite_cte.toml --early build/jarosite_cte/1_synth.v -D slice_views=$(SLICE_CI_VIEWS) \
	  --out build/signoff/jarosite_cte.ci_early -j $(CI_CORES)
	$(MAKE) --no-print-directory check-floorplan CHECK_SLICE_DB=$(SLICE_CI_BUILD)/4_gp.odb CHECK_TOP_DB=build/jarosite_cte/3_pdn.odb
	$(MAKE) --no-print-directory check-floorplan-cases CHECK_SLICE_DB=$(SLICE_CI_BUILD)/4_gp.odb CHECK_TOP_DB=build/jarosite_cte/3_pdn.odb

ci:
	@logs=build/logs/ci; rm -rf $$logs; mkdir -p $$logs; start=$$(date +%s); \
	lanes=($(CI_TARGETS)); total=$(CI_CORES); count=$${#lanes[@]}; \
	declare -A owner; order=(); weights=(); cores=(); sum=0; \
	for index in $${!lanes[@]}; do \
	  weight=1; lane=$${lanes[$$index]}; \
	  case $$lane in *:*) weight=$${lane##*:}; lanes[$$index]=$${lane%:*};; esac; \
	  weights[$$index]=$$weight; sum=$$((sum + weight)); \
	  for target in $${lanes[$$index]//,/ }; do \
	    [ -n "$${owner[$$target]:-}" ] || { owner[$$target]=$$index; order+=($$target); }; \
	  done; \
	done; \
	if [ $$count -gt $$total ]; then echo "ci: $$count lanes need CI_CORES of $$count or more, not $$total"; exit 1; fi; \
	used=0; \
	for index in $${!lanes[@]}; do \
	  cores[$$index]=$$(( total * weights[index] / sum > 0 ? total * weights[index] / sum : 1 )); \
	  used=$$((used + cores[index])); \
	done; \
	index=0; \
	while [ $$used -lt $$total ]; do \
	  cores[$$index]=$$((cores[index] + 1)); used=$$((used + 1)); index=$$(( (index + 1) % count )); \
	done; \
	while [ $$used -gt $$total ]; do \
	  widest=0; \
	  for index in $${!lanes[@]}; do [ $${cores[$$index]} -gt $${cores[$$widest]} ] && widest=$$index; done; \
	  cores[$$widest]=$$((cores[widest] - 1)); used=$$((used - 1)); \
	done; \
	progress='^(== |[a-z][a-z0-9_-]*: |(PASS|FAIL|OPEN|ERROR|N/A) |SIGNOFF |signoff |ERROR|Error|\[ERROR|make(\[[0-9]+\])?: \*\*\*| +(fail|error) )'; \
	record() { echo "$$2" > $$logs/$$1.tmp && mv $$logs/$$1.tmp $$logs/$$1.status; }; \
	run_lane() { \
	  local index=$$1 target result seconds began status; \
	  for target in $${lanes[$$index]//,/ }; do \
	    if [ "$${owner[$$target]}" != "$$index" ]; then \
	      until [ -f $$logs/$$target.status ]; do sleep 5; done; \
	      read result seconds < $$logs/$$target.status; \
	      [ "$$result" = passed ] && continue; \
	      echo "== ci: lane $$((index + 1)) stops, because $$target did not pass"; \
	      return; \
	    fi; \
	    began=$$(date +%s); \
	    echo "== ci: $$target started on $${cores[$$index]} cores, log in $$logs/$$target.log"; \
	    $(MAKE) --no-print-directory $$target CI_CORES=$${cores[$$index]} THREADS=$${cores[$$index]} 2>&1 | \
	      tee $$logs/$$target.log | grep --line-buffered -E "$$progress" | sed -u "s|^|[$$target] |"; \
	    status=$${PIPESTATUS[0]}; seconds=$$(( $$(date +%s) - began )); \
	    if [ $$status -ne 0 ]; then \
	      record $$target "failed $$seconds $$((began - start)) $${cores[$$index]} $$((index + 1))"; \
	      echo "== ci: $$target failed after $$seconds s, log in $$logs/$$target.log"; \
	      tail -n 20 $$logs/$$target.log | sed "s|^|[$$target] |"; \
	      return; \
	    fi; \
	    record $$target "passed $$seconds $$((began - start)) $${cores[$$index]} $$((index + 1))"; \
	    echo "== ci: $$target passed in $$seconds s"; \
	  done; \
	}; \
	for index in $${!lanes[@]}; do \
	  echo "== ci: lane $$((index + 1)) on $${cores[$$index]} of $$total cores: $${lanes[$$index]//,/ }"; \
	  { \
	    run_lane $$index; \
	    for target in $${lanes[$$index]//,/ }; do \
	      if [ "$${owner[$$target]}" = "$$index" ] && [ ! -f $$logs/$$target.status ]; then \
	        record $$target "skipped - - $${cores[$$index]} $$((index + 1))"; \
	      fi; \
	    done; \
	  } & \
	done; \
	wait; \
	passed=0; failed=(); skipped=0; \
	echo "== ci: wall time of each target"; \
	printf '%-20s %4s %5s %9s %8s  %s\n' target lane cores 'start (s)' 'wall (s)' result; \
	for target in $${order[@]}; do \
	  read result seconds offset lane_cores lane < $$logs/$$target.status; \
	  printf '%-20s %4s %5s %9s %8s  %s\n' $$target $$lane $$lane_cores $$offset $$seconds $$result; \
	  case $$result in passed) passed=$$((passed + 1));; failed) failed+=($$target);; *) skipped=$$((skipped + 1));; esac; \
	done; \
	echo "== ci: done in $$(( $$(date +%s) - start )) s on $$total cores"; \
	echo "ci: $$passed passed, $${#failed[@]} failed, $$skipped not run"; \
	for target in $${failed[@]}; do echo "ci: $$target failed, see $$logs/$$target.log"; done; \
	[ $${#failed[@]} -eq 0 ] && [ $$skipped -eq 0 ]

# Slice clock tree
SLICE_CTS_SET = FLOW_CTS_BUFFER=$(SLICE_CTS_BUFFER) FLOW_CTS_ARGS="$(SLICE_CTS_ARGS)" FLOW_CTS_SPLIT_MIN=$(SLICE_CTS_SPLIT_MIN) FLOW_CTS_LEAF_PULL=$(SLICE_CTS_LEAF_PULL) \
  FLOW_CTS_LEAF_WINDOW=$(SLICE_CTS_LEAF_WINDOW) FLOW_CTS_DELAY_CELL=$(SLICE_CTS_DELAY_CELL) FLOW_CTS_DELAY_STEP=$(SLICE_CTS_DELAY_STEP) FLOW_INSERTION_MAX=$(SLICE_INSERTION_MAX) \
  FLOW_SKEW_MAX=$(SLICE_SKEW_MAX) FLOW_SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
  FLOW_HOLD_MARGIN=$(SLICE_HOLD_MARGIN) FLOW_HOLD_BUFFER_PCT=$(SLICE_HOLD_BUFFER_PCT) FLOW_SLVT_MAX=$(SLICE_SLVT_MAX) \
  FLOW_CLOCK_WIRE_LAYERS="$(SLICE_CLOCK_WIRE_LAYERS)" \
  FLOW_CTS_SIDE_REACH=$(SLICE_CTS_SIDE_REACH)

.PHONY: slice-cts
slice-cts: slice-place
	$(call stage,$(SLICE_BUILD)/5_cts.odb,flow/open.tcl flow/cts.tcl flow/clock_report.tcl flow/vt_recover.tcl $(SLICE_BUILD)/4_place.odb $(SLICE_SDC_FUNC),$(SLICE_CTS_SET) $(SLICE_ENV),\
	  env $(SLICE_ENV) $(SLICE_CTS_SET) $(OPENROAD) -exit -no_init flow/cts.tcl)

# Protocol models
# The Murphi models run outside CI, in about five minutes.
.PHONY: model
model:
	$(MAKE) -C model model

# Full sign-off
# Both levels are built to GDS and signed off. The slice's sign-off runs
# beside the top's build, which needs only the slice's views, and the top's
# sign-off follows both, because its levels check reads the slice's result.
# The project's own checks then run on the final databases and on
# sign-off's netlists and parasitics. Every step runs even when an earlier
# one fails, and the target fails at the end. Each sign-off run records its
# figures in runs/signoff.csv, which its record check compares on the next.
SIGNOFF_JOBS       ?= 6
SIGNOFF_SLICE_JOBS ?= 4
SIGNOFF_ARGS       ?= --record
SIGNOFF_CHECKS := flat-timing flat-insertion vt-mix scan-shift signoff-floorplan fourstate
.PHONY: signoff signoff-slice signoff-top signoff-floorplan

signoff-slice: slice-views
	$(SIGNOFF) run signoff/cte_slice.toml -j $(SIGNOFF_SLICE_JOBS) $(SIGNOFF_ARGS)

signoff-top: top-finish
	$(SIGNOFF) run signoff/jarosite_cte.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_SLICE_DB=$(SLICE_BUILD)/6_final.odb CHECK_TOP_DB=$(TOP_BUILD)/6_final.odb

signoff:
	@failed=""; start=$$(date +%s); \
	step() { echo "== signoff: $$1 ($$(( $$(date +%s) - start )) s)"; }; \
	step slice-views; \
	$(MAKE) --no-print-directory slice-views || failed="$$failed slice-views"; \
	step "signoff-slice beside top-finish"; \
	$(MAKE) --no-print-directory signoff-slice > $(SLICE_BUILD)/logs/signoff.log 2>&1 & slice=$$!; \
	$(MAKE) --no-print-directory top-finish || failed="$$failed top-finish"; \
	wait $$slice || failed="$$failed signoff-slice"; \
	tail -n 3 $(SLICE_BUILD)/logs/signoff.log; \
	for target in signoff-top $(SIGNOFF_CHECKS); do \
	  step $$target; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	step done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
