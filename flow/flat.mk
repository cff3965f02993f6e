# Flat timing of both levels

STA ?= sta
FLAT_BUILD   ?= build/flat
FLAT_RUN     ?= $(FLAT_BUILD)/final
FLAT_THREADS ?= $(or $(THREADS),4)
FLAT_JOBS    ?= 2

# Netlists and parasitics
# The defaults are sign-off's final layout of each level. Either level can
# be given on the command line instead, for example the slice's own views.
FLAT_SLICE_OUT       ?= build/signoff/cte_slice
FLAT_TOP_OUT         ?= build/signoff/jarosite_cte
FLAT_SLICE_NETLIST   ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_TOP_NETLIST     ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_SPEF_slow ?= $(FLAT_SLICE_OUT)/parasitics/SS.spef
FLAT_SLICE_SPEF_fast ?= $(FLAT_SLICE_OUT)/parasitics/FF.spef
FLAT_TOP_SPEF_slow   ?= $(FLAT_TOP_OUT)/parasitics/SS.spef
FLAT_TOP_SPEF_fast   ?= $(FLAT_TOP_OUT)/parasitics/FF.spef

# Development switches
# FLAT_NO_SPEF=1 times both levels without parasitics, and FLAT_NO_SPEF=top
# the top alone. FLAT_IDEAL_TOP_CLOCK=1 drives the top clock net ideally.
# Every report of such a run says so.
FLAT_NO_SPEF         ?=
FLAT_IDEAL_TOP_CLOCK ?=

# Libraries
# The kit's clock gate has a falling arc whose condition, once scan enable
# holds the gate open, disables its default arc. OpenSTA then passes no
# rising edge through the gate and leaves the registers behind it unclocked
# in shift mode. The sessions read a copy of each SEQ view without that
# condition.
FLAT_VT        := $(sort $(SLICE_VT) $(TOP_VT))
FLAT_LIB_COPY  := $(FLAT_BUILD)/liberty
flat_kit_libs   = $(foreach lib,$(call kit_libs,$(FLAT_VT),$(1)),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_COPY)/$(notdir $(lib)),$(lib)))
FLAT_LIBS_slow := $(call flat_kit_libs,SS) $(call macro_libs,$(SLICE_MACROS))
FLAT_LIBS_fast := $(call flat_kit_libs,FF) $(call macro_libs,$(SLICE_MACROS))
FLAT_LIB_COPIES := $(filter $(FLAT_LIB_COPY)/%,$(FLAT_LIBS_slow) $(FLAT_LIBS_fast))

$(FLAT_LIB_COPY)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	@if cmp -s $< $@; then echo "flat: no clock gate arc mended in $<"; rm -f $@; exit 1; fi
	@echo "flat: $@ written without the clock gate's falling-arc condition"

# Constraints
FLAT_TOP_SDC_func   := constraints/jarosite_cte_func.sdc
FLAT_TOP_SDC_shift  := constraints/jarosite_cte_shift.sdc
FLAT_SLICE_SDC_func  ?= $(SLICE_SDC_FUNC)
FLAT_SLICE_SDC_shift ?= $(SLICE_SDC_SHIFT)

# The slice constraints carry the revised budgets, so every run from here
# on writes the revised table. FLAT_ROUND=first names the first round's,
# which is kept beside it.
FLAT_ROUND   ?= revised
FLAT_TABLE   ?= runs/budget_table$(if $(filter revised,$(FLAT_ROUND)),_revised).rst
FLAT_COMMAND ?= make flat-timing
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast

# $(call flat_env,MODE,CORNER,OUT,CASE)
flat_env = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(3) FLAT_CASE=$(4) \
  FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF_$(2)) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF_$(2)) \
  FLAT_TOP_SDC=$(FLAT_TOP_SDC_$(1)) FLAT_SLICE_SDC=$(FLAT_SLICE_SDC_$(1)) \
  FLAT_NO_SPEF=$(FLAT_NO_SPEF) FLAT_IDEAL_TOP_CLOCK=$(FLAT_IDEAL_TOP_CLOCK)
flat_sta = $(STA) -threads $(FLAT_SESSION_THREADS) -no_init -no_splash -exit
FLAT_SESSION_THREADS = $(shell echo $$(( $(FLAT_THREADS) / $(FLAT_JOBS) > 0 ? $(FLAT_THREADS) / $(FLAT_JOBS) : 1 )))

.PHONY: flat-timing flat-table flat-insertion flat-dev flat-dev-netlists flat-cases

# Port figures in every mode and corner
# FLAT_TABLE is kept out of the sessions' environment, because the script
# writes only the table when it is set. Each session keeps its exit status,
# so that the table is written even when a budget is missed, and
# flat-timing fails after it.
flat-timing:
	@mkdir -p $(FLAT_RUN)
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(FLAT_SESSIONS:%=flat-timing-%)
	@$(MAKE) --no-print-directory flat-table FLAT_FIGURES="$(FLAT_SESSIONS:%=$(FLAT_RUN)/%/figures.tsv)"
	@status=0; for session in $(FLAT_SESSIONS); do \
	  code=$$(cat $(FLAT_RUN)/$$session/status 2>/dev/null || echo missing); \
	  echo "flat-timing: $$session exit $$code, $$(grep -h '^flat_timing: PASS\|^flat_timing: .*miss their budget\|^flat_timing: FAIL [a-z]*:\|^Error' $(FLAT_RUN)/$$session/session.log | tail -n 1)"; \
	  [ "$$code" = 0 ] || status=1; \
	done; exit $$status

flat-timing-%: $(FLAT_LIB_COPIES)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); out=$(FLAT_RUN)/$*; mkdir -p $$out; \
	echo "== flat-timing: $$mode at $$corner, log in $$out/session.log"; \
	start=$$(date +%s); \
	env -u FLAT_TABLE $(call flat_env,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_RUN)/$*,) \
	  $(flat_sta) scripts/flat_timing.tcl > $$out/session.log 2>&1; \
	echo $$? > $$out/status; \
	grep -h "^block \|^NOTE\|^flat_timing: .*miss their budget\|^flat_timing: PASS\|^Error" $$out/session.log | awk '!seen[$$0]++' | sed "s/^/   $* /"; \
	grep -h "^flat_timing: FAIL" $$out/session.log | head -n 3 | sed "s/^/   $* /"; \
	echo "== flat-timing: $* done in $$(( $$(date +%s) - start )) s"

flat-table:
	@env FLAT_TABLE=$(FLAT_TABLE) FLAT_ROUND=$(FLAT_ROUND) FLAT_COMMAND="$(FLAT_COMMAND)" FLAT_FIGURES="$(or $(FLAT_FIGURES),$(FLAT_SESSIONS:%=$(FLAT_RUN)/%/figures.tsv))" \
	  tclsh scripts/flat_timing.tcl

# Clock insertion and skew at both corners
# The slow corner is judged, and the fast one is reported.
flat-insertion:
	@mkdir -p $(FLAT_RUN)
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-insertion-slow flat-insertion-fast
	@code=$$(cat $(FLAT_RUN)/insertion_slow/status); echo "flat-insertion: slow corner exit $$code"; [ "$$code" = 0 ]

flat-insertion-%: $(FLAT_LIB_COPIES)
	@out=$(FLAT_RUN)/insertion_$*; mkdir -p $$out; \
	echo "== flat-insertion: $* corner, log in $$out/session.log"; \
	env $(call flat_env,func,$*,$(FLAT_RUN)/insertion_$*,) \
	  $(flat_sta) scripts/clock_insertion.tcl > $$out/session.log 2>&1; \
	echo $$? > $$out/status; \
	grep -h "^clock_insertion: \(PASS\|FAIL\)\|^NOTE" $$out/session.log | awk '!seen[$$0]++' | sed "s/^/   $* /"

# Development netlists
# The flow rewrites its checkpoints while it runs, so each is copied once
# and the netlist is written from the copy. A top without a clock tree
# needs FLAT_DEV_IDEAL_CLOCK=1.
FLAT_DEV := $(FLAT_BUILD)/dev
FLAT_DEV_SLICE_DB    ?= build/cte_slice/5_cts.odb
FLAT_DEV_TOP_DB      ?= build/jarosite_cte/5_cts.odb
FLAT_DEV_IDEAL_CLOCK ?=
FLAT_DEV_SLICE := $(FLAT_DEV)/cte_slice_$(basename $(notdir $(FLAT_DEV_SLICE_DB)))
FLAT_DEV_TOP   := $(FLAT_DEV)/jarosite_cte_$(basename $(notdir $(FLAT_DEV_TOP_DB)))
FLAT_DEV_SET = FLAT_RUN=$(FLAT_DEV_TOP) FLAT_NO_SPEF=1 FLAT_IDEAL_TOP_CLOCK=$(FLAT_DEV_IDEAL_CLOCK) \
  FLAT_SLICE_NETLIST=$(FLAT_DEV_SLICE).v FLAT_TOP_NETLIST=$(FLAT_DEV_TOP).v

flat-dev-netlists:
	@mkdir -p $(FLAT_DEV)
	@for level in $(FLAT_DEV_SLICE):$(FLAT_DEV_SLICE_DB) $(FLAT_DEV_TOP):$(FLAT_DEV_TOP_DB); do \
	  stem=$${level%%:*}; db=$${level#*:}; \
	  [ -f $$stem.odb ] || cp $$db $$stem.odb || exit 1; \
	  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL*} %s\n' $$stem.odb $$stem.v | \
	    $(OPENROAD) -exit -no_init -no_splash > $$stem.log 2>&1 || exit 1; \
	  echo "flat-dev-netlists: $$stem.v from $$stem.odb, a copy of $$db"; \
	done

flat-dev: flat-dev-netlists
	-@$(MAKE) --no-print-directory flat-timing $(FLAT_DEV_SET) \
	  FLAT_COMMAND="make flat-dev FLAT_DEV_TOP_DB=$(FLAT_DEV_TOP_DB) FLAT_DEV_IDEAL_CLOCK=$(FLAT_DEV_IDEAL_CLOCK)"
	@$(MAKE) --no-print-directory flat-insertion $(FLAT_DEV_SET)

# Bad inputs
# Each case names on its Expect line the failure that it must show. The
# cases run at the slow corner in the functional mode, on the inputs that
# the other variables name, such as those that flat-dev sets.
FLAT_CASES := $(wildcard tests/cases/flat/* tests/cases/insertion/*)
flat-cases: $(FLAT_LIB_COPIES)
	@mkdir -p $(FLAT_RUN)/cases; failed=0; count=0; \
	for case in $(FLAT_CASES); do \
	  name=$$(basename $$(dirname $$case))-$$(basename $${case%.*}); count=$$((count + 1)); \
	  case $$case in */insertion/*) script=scripts/clock_insertion.tcl;; *) script=scripts/flat_timing.tcl;; esac; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); out=$(FLAT_RUN)/cases/$$name; mkdir -p $$out; \
	  echo "== flat-cases: $$name"; \
	  env $(call flat_env,func,slow,$(FLAT_RUN)/cases/$$name,$$case) $(flat_sta) $$script > $$out/session.log 2>&1; status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "^$$expect" $$out/session.log; then \
	    echo "flat-cases: $$name failed as expected: $$(grep -m1 "^$$expect" $$out/session.log)"; \
	  else \
	    echo "flat-cases: $$name did not fail with '$$expect' (exit $$status), see $$out/session.log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "flat-cases: $$((count - failed)) of $$count failed as expected"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
