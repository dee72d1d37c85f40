# CI
# Each step runs even when an earlier one failed; the summary line counts them.

CI_OUT := build/ci
CI_STEPS := ci-model ci-xprop ci-view-margins ci-budget-check ci-signoff-part ci-signoff-top ci-flow-part ci-early-part ci-early-top ci-floorplan

.PHONY: ci $(CI_STEPS)

ci:
	@mkdir -p $(CI_OUT)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "=== $$step passed"; \
	  else failed=$$((failed+1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m unittest discover -s model
	python3 model/gen_cases.py --out $(CI_OUT)/cases
	cmp $(CI_OUT)/cases/fma_vectors.hex tests/cases/fma_vectors.hex
	cmp $(CI_OUT)/cases/shuffle_cases.hex tests/cases/shuffle_cases.hex

ci-xprop:
	$(MAKE) --no-print-directory check-xprop

# Mutants run in a sign-off run of their own. Run together with the other
# checks, the command's mutant runner twice failed to start a bench script
# ("Text file busy").
ci-signoff-part:
	signoff run signoff/spb_part.toml --only lock,design,bench,coverage --out $(CI_OUT)/signoff_part
	signoff run signoff/spb_part.toml --only mutants --out $(CI_OUT)/mutants_part

ci-signoff-top:
	signoff run signoff/spb.toml --only lock,design,bench,coverage --out $(CI_OUT)/signoff_top
	signoff run signoff/spb.toml --only mutants --out $(CI_OUT)/mutants_top

ci-flow-part: place-spb_part

ci-early-part: place-spb_part
	signoff run signoff/spb_part.toml --early $(PART_PLACED_ODB) --out $(CI_OUT)/early_part

ci-early-top: synth-spb
	signoff run signoff/spb.toml --early $(TOP_SYNTH_NETLIST) --out $(CI_OUT)/early_top

ci-floorplan: place-spb_part
	$(MAKE) --no-print-directory check-floorplan

ci-view-margins:
	$(MAKE) --no-print-directory test-view-margins

ci-budget-check:
	$(MAKE) --no-print-directory test-budget-check
