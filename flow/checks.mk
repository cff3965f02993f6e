# Vt mix and scan shift checks

CHECKS_BUILD   := build/checks
CHECKS_THREADS := $(or $(THREADS),2)

# Inputs
# The routed databases are the default. An earlier checkpoint, or a copy of
# one, can be named on the command line.
CHECKS_SLICE_DB     ?= build/cte_slice/6_final.odb
CHECKS_TOP_DB       ?= build/jarosite_cte/6_final.odb
CHECKS_SLICE_REPORT ?= build/cte_slice/reports/scan_chains.txt
CHECKS_TOP_REPORT   ?= build/jarosite_cte/reports/scan_chains_top.txt

# SLVT share
# The limit is the specification's, for the slice and for the spine alike,
# whatever share the flow aims at.
VT_MIX_LIMIT := 0.25
VT_MIX_LEFS   = $(TECH_LEF) $(call kit_lefs,RVT LVT SLVT) $(call macro_lefs,$(SLICE_MACROS))
VT_MIX_RUN    = $(OPENROAD) -exit -no_init -no_splash scripts/vt_mix.tcl
VT_MIX_SLICE  = VT_MIX_LEVEL=slice VT_MIX_INPUT=$(CHECKS_SLICE_DB) VT_MIX_TOP=cte_slice \
  VT_MIX_LEFS="$(VT_MIX_LEFS)" VT_MIX_LIMIT=$(VT_MIX_LIMIT)
VT_MIX_SPINE  = VT_MIX_LEVEL=spine VT_MIX_INPUT=$(CHECKS_TOP_DB) VT_MIX_TOP=jarosite_cte \
  VT_MIX_LEFS="$(VT_MIX_LEFS) $(TOP_SLICE_LEF)" VT_MIX_LIMIT=$(VT_MIX_LIMIT)

.PHONY: vt-mix vt-mix-cases scan-shift scan-shift-cases

vt-mix:
	@mkdir -p $(CHECKS_BUILD)/logs; status=0; \
	env $(VT_MIX_SLICE) $(VT_MIX_RUN) 2>&1 | tee $(CHECKS_BUILD)/logs/vt_mix_slice.log | grep '^vt_mix:' || status=1; \
	env $(VT_MIX_SPINE) $(VT_MIX_RUN) 2>&1 | tee $(CHECKS_BUILD)/logs/vt_mix_spine.log | grep '^vt_mix:' || status=1; \
	exit $$status

# Each bad input is named LEVEL-WHAT.tcl and names on its Expect line the
# failure it must show. A missing database must fail too.
vt-mix-cases:
	@mkdir -p $(CHECKS_BUILD)/logs/vt_mix_cases; failed=0; count=0; \
	for case in tests/cases/vt_mix/*.tcl; do \
	  name=$$(basename $${case%.*}); level=$${name%%-*}; count=$$((count + 1)); \
	  log=$(CHECKS_BUILD)/logs/vt_mix_cases/$$name.log; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  if [ $$level = slice ]; then setup='$(VT_MIX_SLICE)'; else setup='$(VT_MIX_SPINE)'; fi; \
	  eval env $$setup VT_MIX_CASE=$$case $(VT_MIX_RUN) > $$log 2>&1; status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "^$$expect" $$log; then \
	    echo "vt-mix-cases: $$name failed as expected: $$(grep -m1 "^$$expect" $$log)"; \
	  else \
	    echo "vt-mix-cases: $$name did not fail with '$$expect' (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	count=$$((count + 1)); log=$(CHECKS_BUILD)/logs/vt_mix_cases/missing-input.log; \
	env $(VT_MIX_SLICE) VT_MIX_INPUT=$(CHECKS_BUILD)/absent.odb $(VT_MIX_RUN) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^vt_mix: FAIL slice: .* not found" $$log; then \
	  echo "vt-mix-cases: missing-input failed as expected: $$(grep -m1 '^vt_mix: FAIL' $$log)"; \
	else \
	  echo "vt-mix-cases: missing-input did not fail (exit $$status), see $$log"; failed=$$((failed + 1)); \
	fi; \
	echo "vt-mix-cases: $$((count - failed)) of $$count failed as expected"; \
	[ $$failed -eq 0 ]

# Scan shift through every chain
# The slice netlist is simulated alone and again under the top.
SCAN_SHIFT_RUN = scripts/scan_shift.sh --slice-db $(CHECKS_SLICE_DB) --top-db $(CHECKS_TOP_DB) \
  --slice-report $(CHECKS_SLICE_REPORT) --top-report $(CHECKS_TOP_REPORT) --threads $(CHECKS_THREADS)

scan-shift:
	@mkdir -p $(CHECKS_BUILD)/logs
	$(SCAN_SHIFT_RUN) --build $(CHECKS_BUILD)/scan_shift 2>&1 | tee $(CHECKS_BUILD)/logs/scan_shift.log

# Each bad input is named LEVEL-WHAT, is run at its level alone, and names
# on its Expect lines the failures it must show. A Tcl case edits the
# database and a sed case the netlist or the stitch report.
scan-shift-cases:
	@mkdir -p $(CHECKS_BUILD)/logs/scan_shift_cases; failed=0; count=0; \
	for case in tests/cases/scan_shift/*.tcl tests/cases/scan_shift/*.sed; do \
	  name=$$(basename $${case%.*}); level=$${name%%-*}; count=$$((count + 1)); \
	  log=$(CHECKS_BUILD)/logs/scan_shift_cases/$$name.log; \
	  echo "scan-shift-cases: $$name, log in $$log"; \
	  $(SCAN_SHIFT_RUN) --level $$level --case $$case --build $(CHECKS_BUILD)/scan_shift > $$log 2>&1; status=$$?; \
	  missing=$$(sed -n 's/^# Expect: //p' $$case | while read -r expect; do grep -q -E "^$$expect" $$log || echo "$$expect"; done); \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ] && grep -q '^# Expect: ' $$case; then \
	    sed -n 's/^# Expect: //p' $$case | while read -r expect; do \
	      echo "   $$(grep -m1 -E "^$$expect" $$log)"; done; \
	  else \
	    echo "   did not fail as expected (exit $$status), missing: $$missing"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	count=$$((count + 1)); log=$(CHECKS_BUILD)/logs/scan_shift_cases/missing-input.log; \
	scripts/scan_shift.sh --level slice --slice-db $(CHECKS_BUILD)/absent.odb --build $(CHECKS_BUILD)/scan_shift/cases/missing-input > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^scan_shift: ERROR .*absent.odb not found" $$log; then \
	  echo "scan-shift-cases: missing-input failed as expected: $$(grep -m1 '^scan_shift: ERROR' $$log)"; \
	else \
	  echo "scan-shift-cases: missing-input did not fail (exit $$status), see $$log"; failed=$$((failed + 1)); \
	fi; \
	echo "scan-shift-cases: $$((count - failed)) of $$count failed as expected"; \
	[ $$failed -eq 0 ]
