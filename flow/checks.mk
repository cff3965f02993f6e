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

# Overflow of the slice's global route
# The bad input edits a copy of the clock tree checkpoint, and the global
# route stage must then stop on its overflow. The checkpoint is read as it
# stands, so that the case never starts a rebuild of the slice.
SLICE_ROUTE_CASE       := tests/cases/slice_route/blocked_square.tcl
SLICE_ROUTE_CASE_BUILD := $(SLICE_BUILD)/cases/route
SLICE_ROUTE_CASE_LIMIT := 1800

# Five congestion passes leave the overflow in place. The router's own 50
# took 19 minutes on this case.
SLICE_ROUTE_CASE_ITERATIONS := 5

.PHONY: slice-route-case
slice-route-case:
	@[ -f $(SLICE_BUILD)/5_cts.odb ] || { echo "slice-route-case: FAIL, $(SLICE_BUILD)/5_cts.odb not found"; exit 1; }; \
	mkdir -p $(SLICE_ROUTE_CASE_BUILD)/logs; \
	rm -f $(SLICE_ROUTE_CASE_BUILD)/5_cts.odb $(SLICE_ROUTE_CASE_BUILD)/6_grt.odb $(SLICE_ROUTE_CASE_BUILD)/6_grt_failed.odb; \
	start=$$(date +%s); \
	echo "slice-route-case: applying $(SLICE_ROUTE_CASE) to $(SLICE_BUILD)/5_cts.odb"; \
	printf 'read_db %s\nsource %s\nwrite_db %s\n' $(SLICE_BUILD)/5_cts.odb $(SLICE_ROUTE_CASE) $(SLICE_ROUTE_CASE_BUILD)/5_cts.odb | \
	  $(OPENROAD) -exit -no_init > $(SLICE_ROUTE_CASE_BUILD)/logs/case.log 2>&1; \
	grep '^case:' $(SLICE_ROUTE_CASE_BUILD)/logs/case.log | sed 's/^/   /'; \
	[ -f $(SLICE_ROUTE_CASE_BUILD)/5_cts.odb ] && ! grep -q '^Error' $(SLICE_ROUTE_CASE_BUILD)/logs/case.log || \
	  { echo "slice-route-case: FAIL, the case was not applied, see $(SLICE_ROUTE_CASE_BUILD)/logs/case.log"; exit 1; }; \
	expect=$$(sed -n 's/^# Expect: //p' $(SLICE_ROUTE_CASE)); log=$(SLICE_ROUTE_CASE_BUILD)/logs/6_grt.log; \
	echo "slice-route-case: global route, log in $$log"; \
	timeout $(SLICE_ROUTE_CASE_LIMIT) env $(SLICE_ENV) $(SLICE_ROUTE_SET) FLOW_BUILD=$(SLICE_ROUTE_CASE_BUILD) FLOW_ROUTE_STEP=global \
	  FLOW_GRT_ITERATIONS=$(SLICE_ROUTE_CASE_ITERATIONS) \
	  $(OPENROAD) -exit -no_init flow/route.tcl 2>&1 | tee $$log | \
	  grep --line-buffered -E '^route: |DRT-0166|GRT-0101|GRT-0102|GRT-0273' | sed -u 's/^/   /'; \
	status=$${PIPESTATUS[0]}; took=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "slice-route-case: FAIL, the stage did not end within $(SLICE_ROUTE_CASE_LIMIT) s"; exit 1; \
	elif [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "$$expect" $$log && [ ! -f $(SLICE_ROUTE_CASE_BUILD)/6_grt.odb ]; then \
	  echo "slice-route-case: failed as expected in $$took s: $$(grep -m1 -o "$$expect.*" $$log)"; \
	else \
	  echo "slice-route-case: FAIL, the stage did not stop on overflow (exit $$status, $$took s), see $$log"; exit 1; \
	fi

# Slice configuration and share bench
# The slice alone, at each bank count, with group weight accesses that
# arrive while dn_valid is 1, which the spine never sends and so the top's
# bench never makes (tb/cte_slice_tb.sv).
SLICE_BENCH_BUILD := build/slice_bench
SLICE_BENCH_RUN    = scripts/slice_bench.sh --banks "2 4 8" --threads $(CHECKS_THREADS)

.PHONY: slice-bench slice-bench-case
slice-bench:
	@mkdir -p $(SLICE_BENCH_BUILD)/logs
	$(SLICE_BENCH_RUN) --build $(SLICE_BENCH_BUILD) 2>&1 | tee $(SLICE_BENCH_BUILD)/logs/slice_bench.log

# Each bad input names on its Expect line the failure it must show.
slice-bench-case:
	@failed=0; count=0; \
	for case in tests/cases/slice_bench/*.patch; do \
	  name=$$(basename $${case%.*}); count=$$((count + 1)); \
	  expect=$$(sed -n 's/^Expect: //p' $$case); \
	  log=$(SLICE_BENCH_BUILD)/cases/$$name/logs/slice_bench.log; mkdir -p $$(dirname $$log); \
	  $(SLICE_BENCH_RUN) --build $(SLICE_BENCH_BUILD) --patch $$case > $$log 2>&1; status=$$?; \
	  if [ -n "$$expect" ] && [ $$status -ne 0 ] && grep -q "^$$expect" $$log; then \
	    echo "slice-bench-case: $$name failed as expected: $$(grep -m1 "^$$expect" $$log)"; \
	  else \
	    echo "slice-bench-case: $$name did not fail with '$$expect' (exit $$status), see $$log"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "slice-bench-case: $$((count - failed)) of $$count failed as expected"; \
	[ $$count -gt 0 ] && [ $$failed -eq 0 ]
