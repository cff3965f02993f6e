# Hand-off to chip integration

HANDOFF         ?= build/handoff
HANDOFF_WORK     = $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
HANDOFF_JOBS    := 2
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# Kit corner of each hand-off corner
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_fast    := FF
HANDOFF_KIT_typical := TT

# Slice sources
# The slice's own views. The flow extracts the routed slice once, because
# the kit has one set of extraction rules, so that SPEF is handed off under
# the name of every corner.
HANDOFF_SLICE_VIEWS   ?= $(SLICE_VIEWS)
HANDOFF_SLICE_GDS     ?= $(HANDOFF_SLICE_VIEWS)/cte_slice.gds
HANDOFF_SLICE_LEF     ?= $(HANDOFF_SLICE_VIEWS)/cte_slice.lef
HANDOFF_SLICE_NETLIST ?= $(HANDOFF_SLICE_VIEWS)/cte_slice.v
HANDOFF_SLICE_SPEF    ?= $(HANDOFF_SLICE_VIEWS)/cte_slice.spef
HANDOFF_SLICE_LIBS     = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE_VIEWS)/cte_slice_$(corner).lib)
HANDOFF_SLICE_SDCS    := $(SLICE_SDC_FUNC) $(SLICE_SDC_SHIFT)
HANDOFF_SLICE_INPUTS   = $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_NETLIST) $(HANDOFF_SLICE_SPEF) \
  $(HANDOFF_SLICE_LIBS) $(HANDOFF_SLICE_SDCS)

# Top sources
# The flow writes the top's GDS only. Its other views are written from the
# final database by flow/views_top.tcl, on the slice views handed off here.
HANDOFF_TOP_DB        ?= $(TOP_BUILD)/6_final.odb
HANDOFF_TOP_GDS       ?= $(TOP_BUILD)/6_final.gds
HANDOFF_TOP_SDCS      := $(TOP_SDC_FUNC) constraints/jarosite_cte_shift.sdc
HANDOFF_TOP_VIEWS      = $(HANDOFF_WORK)/jarosite_cte_views
HANDOFF_TOP_VIEW_NAMES := jarosite_cte.lef jarosite_cte.v jarosite_cte.spef \
  $(foreach corner,$(HANDOFF_CORNERS),jarosite_cte_$(corner).lib)
handoff_top_libs = $(call kit_libs,$(TOP_VT),$(HANDOFF_KIT_$(1))) $(HANDOFF_SLICE_VIEWS)/cte_slice_$(1).lib
HANDOFF_TOP_VIEW_INPUTS = flow/views_top.tcl $(HANDOFF_TOP_DB) $(TOP_SDC_FUNC) $(SLICE_RCX_RULES) \
  $(HANDOFF_SLICE_LIBS)
HANDOFF_TOP_ENV = TOP_DESIGN=$(TOP_DESIGN) TOP_CHECKPOINT=$(HANDOFF_TOP_DB) TOP_SDC=$(TOP_SDC_FUNC) \
  TOP_RCX_RULES=$(SLICE_RCX_RULES) TOP_THREADS=1 \
  TOP_VIEW_LIBS_SLOW="$(call handoff_top_libs,slow)" TOP_VIEW_LIBS_FAST="$(call handoff_top_libs,fast)" \
  TOP_VIEW_LIBS_TYPICAL="$(call handoff_top_libs,typical)"

# Timing sources
# Flat timing runs at the slow and fast corners, in both modes.
HANDOFF_FLAT_RUN      ?= $(FLAT_RUN)
HANDOFF_FLAT_REPORTS   = $(foreach session,$(FLAT_SESSIONS),$(foreach file,summary.txt paths.txt figures.tsv,\
  $(HANDOFF_FLAT_RUN)/$(session)/$(file))) $(foreach corner,slow fast,$(HANDOFF_FLAT_RUN)/insertion_$(corner)/insertion.txt)
HANDOFF_BUDGET_TABLES ?= runs/budget_table.rst runs/budget_table_revised.rst

HANDOFF_INPUTS = $(HANDOFF_SLICE_INPUTS) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SDCS) \
  $(HANDOFF_FLAT_REPORTS) $(HANDOFF_BUDGET_TABLES)

# $(call handoff_need,FILES) names every file that is missing or empty.
define handoff_need
	@missing=0; \
	for file in $(1); do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; missing=$$((missing + 1)); }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: $$missing inputs are missing"; exit 1; }
endef

# $(call handoff_publish,FOLDER,CHECKPOINT) moves FOLDER.new over FOLDER
# and lists the content's hashes in CHECKPOINT.
handoff_publish = rm -rf $(1) && mv $(1).new $(1) && ( cd $(1) && find . -type f | sort | xargs sha256sum ) > $(2)

.PHONY: handoff handoff-inputs handoff-slice handoff-top-views handoff-top handoff-timing handoff-check \
  handoff-check-cases

handoff: handoff-inputs handoff-slice handoff-top handoff-timing
	@for part in cte_slice jarosite_cte timing; do \
	  ( cd $(HANDOFF)/$$part && sha256sum --quiet -c $(abspath $(HANDOFF_WORK))/$$part.txt ) || \
	    { echo "handoff: $(HANDOFF)/$$part differs from its list $(HANDOFF_WORK)/$$part.txt, which must be removed to copy it again"; exit 1; }; \
	done
	@echo "handoff: $(HANDOFF) holds $$(cat $(HANDOFF_WORK)/cte_slice.txt $(HANDOFF_WORK)/jarosite_cte.txt \
	  $(HANDOFF_WORK)/timing.txt | wc -l) files"

handoff-inputs:
	$(call handoff_need,$(HANDOFF_INPUTS))

# Slice
handoff-slice:
	$(call handoff_need,$(HANDOFF_SLICE_INPUTS))
	$(call stage,$(HANDOFF_WORK)/cte_slice.txt,$(HANDOFF_SLICE_INPUTS),$(HANDOFF_CORNERS),\
	  folder=$(HANDOFF)/cte_slice; rm -rf $$folder.new && mkdir -p $$folder.new && \
	  cp $(HANDOFF_SLICE_GDS) $$folder.new/cte_slice.gds && cp $(HANDOFF_SLICE_LEF) $$folder.new/cte_slice.lef && \
	  cp $(HANDOFF_SLICE_NETLIST) $$folder.new/cte_slice.v && cp $(HANDOFF_SLICE_SDCS) $$folder.new/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SLICE_VIEWS)/cte_slice_$$corner.lib $$folder.new/ && \
	    cp $(HANDOFF_SLICE_SPEF) $$folder.new/cte_slice_$$corner.spef || exit 1; \
	  done && \
	  $(call handoff_publish,$$folder,$(HANDOFF_WORK)/cte_slice.txt) && \
	  echo "handoff: $$folder from $(HANDOFF_SLICE_VIEWS)")

# Top views
# The spef session comes first, because the Liberty sessions read its file.
handoff-top-views:
	$(call handoff_need,$(HANDOFF_TOP_VIEW_INPUTS))
	$(call stage,$(HANDOFF_WORK)/jarosite_cte_views.txt,$(HANDOFF_TOP_VIEW_INPUTS),$(HANDOFF_TOP_ENV),\
	  views=$(HANDOFF_TOP_VIEWS); rm -rf $$views.new && mkdir -p $$views.new && \
	  echo "handoff: spef of jarosite_cte" && \
	  env $(HANDOFF_TOP_ENV) TOP_VIEWS=$$views.new TOP_VIEW=spef $(OPENROAD) -exit -no_init flow/views_top.tcl \
	    > $(HANDOFF_WORK)/logs/views_top_spef.log 2>&1 || \
	    { echo "handoff: the spef view failed (log in $(HANDOFF_WORK)/logs/views_top_spef.log)"; exit 1; }; \
	  for view in lef netlist $(HANDOFF_CORNERS); do \
	    echo "handoff: $$view of jarosite_cte"; \
	    { env $(HANDOFF_TOP_ENV) TOP_VIEWS=$$views.new TOP_VIEW=$$view $(OPENROAD) -exit -no_init flow/views_top.tcl \
	        > $(HANDOFF_WORK)/logs/views_top_$$view.log 2>&1 || echo $$view >> $$views.new/failed; } & \
	    [ $$(jobs -rp | wc -l) -lt $(HANDOFF_JOBS) ] || wait -n; \
	  done; wait; \
	  grep -h "^views_top: wrote" $(HANDOFF_WORK)/logs/views_top_*.log; \
	  [ ! -f $$views.new/failed ] || \
	    { echo "handoff: the views $$(echo $$(cat $$views.new/failed)) failed (logs in $(HANDOFF_WORK)/logs)"; exit 1; }; \
	  for file in $(HANDOFF_TOP_VIEW_NAMES); do \
	    [ -s $$views.new/$$file ] || { echo "handoff: $$views.new/$$file was not written"; exit 1; }; \
	  done && \
	  $(call handoff_publish,$$views,$(HANDOFF_WORK)/jarosite_cte_views.txt))

# Top
HANDOFF_TOP_INPUTS = $(addprefix $(HANDOFF_TOP_VIEWS)/,$(HANDOFF_TOP_VIEW_NAMES)) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SDCS)
handoff-top: handoff-top-views
	$(call handoff_need,$(HANDOFF_TOP_INPUTS))
	$(call stage,$(HANDOFF_WORK)/jarosite_cte.txt,$(HANDOFF_TOP_INPUTS),$(HANDOFF_CORNERS),\
	  folder=$(HANDOFF)/jarosite_cte; views=$(HANDOFF_TOP_VIEWS); rm -rf $$folder.new && mkdir -p $$folder.new && \
	  cp $(HANDOFF_TOP_GDS) $$folder.new/jarosite_cte.gds && cp $(HANDOFF_TOP_SDCS) $$folder.new/ && \
	  cp $$views/jarosite_cte.lef $$views/jarosite_cte.v $$views/jarosite_cte_*.lib $$folder.new/ && \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $$views/jarosite_cte.spef $$folder.new/jarosite_cte_$$corner.spef || exit 1; \
	  done && \
	  $(call handoff_publish,$$folder,$(HANDOFF_WORK)/jarosite_cte.txt) && \
	  echo "handoff: $$folder from $(HANDOFF_TOP_GDS) and $$views")

# Flat timing and budget tables
HANDOFF_TIMING_INPUTS = $(HANDOFF_FLAT_REPORTS) $(HANDOFF_BUDGET_TABLES)
handoff-timing:
	$(call handoff_need,$(HANDOFF_TIMING_INPUTS))
	$(call stage,$(HANDOFF_WORK)/timing.txt,$(HANDOFF_TIMING_INPUTS),$(HANDOFF_FLAT_RUN),\
	  folder=$(HANDOFF)/timing; rm -rf $$folder.new && mkdir -p $$folder.new/budgets && \
	  for file in $(HANDOFF_FLAT_REPORTS); do \
	    session=$$(basename $$(dirname $$file)); mkdir -p $$folder.new/$$session && \
	    cp $$file $$folder.new/$$session/ || exit 1; \
	  done && \
	  cp $(HANDOFF_BUDGET_TABLES) $$folder.new/budgets/ && \
	  $(call handoff_publish,$$folder,$(HANDOFF_WORK)/timing.txt) && \
	  echo "handoff: $$folder from $(HANDOFF_FLAT_RUN) and $(HANDOFF_BUDGET_TABLES)")

# Read-back
# Each view is read once in a fresh session of the tool that consumes it.
# HANDOFF_CHECK_ONLY takes patterns of check names, such as '*/cte_slice/*'.
HANDOFF_CHECK_ONLY ?=
HANDOFF_CHECK_ENV = HANDOFF_TECH_LEF=$(TECH_LEF) OPENROAD=$(OPENROAD) STA=$(STA) KLAYOUT_PYTHON=$(HANDOFF_PYTHON) \
  $(foreach corner,$(HANDOFF_CORNERS),\
    HANDOFF_KIT_LIBS_cte_slice_$(corner)="$(call kit_libs,$(SLICE_VT),$(HANDOFF_KIT_$(corner))) $(call macro_libs,$(SLICE_MACROS))" \
    HANDOFF_KIT_LIBS_jarosite_cte_$(corner)="$(call kit_libs,$(TOP_VT),$(HANDOFF_KIT_$(corner)))")
HANDOFF_CHECK = env $(HANDOFF_CHECK_ENV) python3 scripts/handoff_check.py --handoff $(HANDOFF) --jobs $(HANDOFF_JOBS)

handoff-check:
	@$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/readback --out $(HANDOFF)/readback.txt \
	  $(if $(HANDOFF_CHECK_ONLY),--only $(foreach pattern,$(HANDOFF_CHECK_ONLY),'$(pattern)'))

# Each bad input names on its Check line the check that it must fail, and
# on its Expect line the failure.
handoff-check-cases:
	@$(HANDOFF_CHECK) --work $(HANDOFF_WORK)/cases --cases tests/cases/handoff
