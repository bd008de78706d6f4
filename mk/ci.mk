# what CI runs on every landing: the README's test command
# the sign-off checks of the RTL run beside the flow, which keeps the two long parts in step
CI_SIGNOFF_JOBS ?= 6

.PHONY: ci ci-signoff
ci:
	$(MAKE) --no-print-directory -j 2 ci-signoff ci-place

ci-signoff:
	signoff run signoff/ccb.toml --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out build/signoff/ci
