# Formal proofs

PROOF_BUILD := build/proofs

# Each row gets at most 10 minutes, for the solver and for the whole run.
PROOF_LIMIT := 600

# Lost reset of write_valid in cte_bank
# A row is NAME:PROPERTY:CYCLES:PATCH. The rows of proof must be proved.
# Each case must fail, and its counterexample must name the signal given
# after the patch.
BANK_PROOF       := tests/proofs/bank_write_valid
# A patch path is relative to the repository. The bad inputs' own patches
# lie with the other bad inputs.
BANK_PROOF_ROWS  := outputs:outputs:10:$(BANK_PROOF)/lost_reset memory:memory:10:$(BANK_PROOF)/lost_reset \
                    registers:registers:11:$(BANK_PROOF)/lost_reset
BANK_PROOF_CASES := registers-cycle2:registers:2:$(BANK_PROOF)/lost_reset:write_valid \
                    write_flush:outputs:10:tests/cases/proofs/write_flush_reset:flush_busy

BANK_PROOF_RUN = timeout $(PROOF_LIMIT) env PROOF_ROW=$$name PROOF_PROPERTY=$$property PROOF_CYCLES=$$cycles \
  PROOF_PATCH=$$patch.patch PROOF_TIMEOUT=$(PROOF_LIMIT) PROOF_BUILD=$(PROOF_BUILD)/bank_write_valid \
  $(YOSYS) -c $(BANK_PROOF)/prove.tcl > $$log 2>&1

.PHONY: proof proof-cases

proof:
	@mkdir -p $(PROOF_BUILD)/logs; failed=0; \
	for row in $(BANK_PROOF_ROWS); do \
	  IFS=: read -r name property cycles patch <<< "$$row"; \
	  log=$(PROOF_BUILD)/logs/$$name.log; \
	  echo "proof: running $$name, log in $$log"; \
	  $(BANK_PROOF_RUN); status=$$?; \
	  verdict=$$(grep -E "^proof: $$name (proved|failed|undecided)," $$log); \
	  [ $$status -eq 124 ] && verdict="time-out after $(PROOF_LIMIT) s"; \
	  if [ $$status -eq 0 ] && [ "$$(echo "$$verdict" | grep -c .)" -eq 1 ] && [[ "$$verdict" == "proof: $$name proved,"* ]]; then \
	    echo "$$verdict"; \
	  else \
	    echo "proof: $$name FAIL, exit $$status, $${verdict:-no verdict}"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "proof: $$(( $(words $(BANK_PROOF_ROWS)) - failed )) of $(words $(BANK_PROOF_ROWS)) proved"; \
	[ $$failed -eq 0 ]

proof-cases:
	@mkdir -p $(PROOF_BUILD)/logs; failed=0; \
	for row in $(BANK_PROOF_CASES); do \
	  IFS=: read -r name property cycles patch signal <<< "$$row"; \
	  log=$(PROOF_BUILD)/logs/case_$$name.log; \
	  echo "proof-cases: running $$name, log in $$log"; \
	  $(BANK_PROOF_RUN); status=$$?; \
	  verdict=$$(grep -E "^proof: $$name (proved|failed|undecided)," $$log); \
	  [ $$status -eq 124 ] && verdict="time-out after $(PROOF_LIMIT) s"; \
	  if [ $$status -eq 0 ] && [ "$$(echo "$$verdict" | grep -c .)" -eq 1 ] && [[ "$$verdict" == "proof: $$name failed,"* ]] && \
	    grep -q -E "^proof: $$name counterexample differs in cycle [0-9]+: (.*, )?$$signal(,|$$)" $$log; then \
	    echo "$$verdict"; \
	    grep -E "^proof: $$name counterexample" $$log | sed 's/^/   /'; \
	  else \
	    echo "proof-cases: $$name did not fail on $$signal, exit $$status, $${verdict:-no verdict}"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "proof-cases: $$(( $(words $(BANK_PROOF_CASES)) - failed )) of $(words $(BANK_PROOF_CASES)) failed as expected"; \
	[ $$failed -eq 0 ]
