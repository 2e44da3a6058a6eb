# ci: sign-off of function, the flow through global placement, the early sign-off and the floorplan check

CI_OUT := $(BUILD)/ci
CI_STEPS := tools lock-bench xcheck flow-place early floorplan
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: ci ci-tools ci-lock-bench ci-xcheck ci-early ci-floorplan

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then passed=$$((passed+1)); echo "== ci step $$step: pass"; \
	  else failed=$$((failed+1)); echo "== ci step $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-tools:
	scripts/install_tools.sh

ci-lock-bench:
	signoff run signoff/$(NAME).toml --only $(CI_CHECKS) --out $(CI_OUT)/signoff_function

ci-early: ci-flow-place-done
	signoff run signoff/$(NAME).toml --early $(PLACED_ODB) --out $(CI_OUT)/signoff_early

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# the whole sign-off: every stage from a clean checkout to GDS, the command, the hand-off views
# and their check, then the project's own scripts; every step runs, and any failure fails the
# target
signoff: $(FLOW_OUT)/final.gds $(FLOW_OUT)/final.spef
	@failed=""; \
	signoff run signoff/$(NAME).toml -j $(FLOW_THREADS) --record --out $(BUILD)/signoff_full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory handoff || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory handoff-check || failed="$$failed handoff-check"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FLOW_OUT)/final.odb || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory final-checks || failed="$$failed final-checks"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	$(MAKE) --no-print-directory xcheck || failed="$$failed xcheck"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

ci-xcheck:
	$(MAKE) --no-print-directory xcheck
