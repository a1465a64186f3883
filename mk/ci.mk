# CONTINUOUS INTEGRATION
# The function checks and the partition's placement run side by side; each
# step leaves a verdict file, and the summary fails if any step failed.
CI_DIR := build/ci
CI_STEPS := gateway-function channel-function channel-place channel-early gateway-early own-check-tests formal tx-reset-view

.PHONY: ci $(addprefix ci-step-,$(CI_STEPS))

ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory -j 4 $(addprefix ci-step-,$(CI_STEPS))
	@pass=0; fail=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_DIR)/$$step.rc 2>/dev/null)" = 0 ]; then pass=$$((pass + 1)); echo "PASS $$step"; \
	  else fail=$$((fail + 1)); echo "FAIL $$step (log: $(CI_DIR)/$$step.log)"; tail -n 30 $(CI_DIR)/$$step.log 2>/dev/null; fi; \
	done; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# Runs a command, keeps its log and exit code, and never stops make.
define ci_run
	@echo "CI step $(1) started"
	@{ $(2); } > $(CI_DIR)/$(1).log 2>&1; echo $$? > $(CI_DIR)/$(1).rc
	@echo "CI step $(1) ended with $$(cat $(CI_DIR)/$(1).rc)"
endef

# make's call splits its arguments at commas, so the check list is a variable.
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

ci-step-gateway-function:
	$(call ci_run,gateway-function,signoff run signoff/sdi_gateway.toml -j 5 --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/gateway_function)

ci-step-channel-function:
	$(call ci_run,channel-function,signoff run signoff/sdi_channel.toml -j 5 --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/channel_function)

ci-step-channel-place:
	$(call ci_run,channel-place,$(MAKE) --no-print-directory DESIGN=sdi_channel ci-place)

ci-step-channel-early: ci-step-channel-place
	$(call ci_run,channel-early,signoff run signoff/sdi_channel.toml --early build/sdi_channel/results/ihp-sg13g2/sdi_channel/base/3_3_place_gp.odb --out $(CI_DIR)/channel_early)

ci-step-gateway-early:
	$(call ci_run,gateway-early,$(MAKE) --no-print-directory DESIGN=sdi_gateway ci-early-top)

ci-step-own-check-tests:
	$(call ci_run,own-check-tests,$(MAKE) --no-print-directory own-check-tests)

ci-step-formal:
	$(call ci_run,formal,$(MAKE) --no-print-directory formal)

ci-step-tx-reset-view:
	$(call ci_run,tx-reset-view,$(MAKE) --no-print-directory tx-reset-view)
