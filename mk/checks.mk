# the specification's targets that the sign-off command measures but does not judge
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_VARS ?= $(FLOW_OBJECTS)/vars.sh
CHECK_FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_OPENROAD = openroad -no_splash -exit -threads $(CHECK_THREADS)

# the flow's environment gives the kit's LEF and Liberty files
check_env = @test -f $(CHECK_VARS) || { echo "FAIL $(1): cannot run, no $(CHECK_VARS) (make floorplan writes it)"; exit 1; }; \
  . $(CHECK_VARS) &&

config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/ccb/config.mk)

.PHONY: checks checks-bad check-skew check-slvt check-utilization

CHECK_SLVT_DB ?= $(CHECK_FINAL_ODB)
CHECK_SLVT_LIMIT = 32

check-slvt:
	$(call check_env,slvt_share) CHECK_DB=$(CHECK_SLVT_DB) CHECK_SLVT_LIMIT=$(CHECK_SLVT_LIMIT) \
	  $(CHECK_OPENROAD) checks/target/slvt.tcl

CHECK_UTILIZATION_DB ?= $(CHECK_FINAL_ODB)

check-utilization:
	$(call check_env,utilization) CHECK_DB=$(CHECK_UTILIZATION_DB) \
	  CHECK_UTILIZATION_LIMIT=$(call config_value,CCB_UTILIZATION_LIMIT) \
	  CHECK_UTILIZATION_START=$(call config_value,CCB_CORE_UTILIZATION) \
	  $(CHECK_OPENROAD) checks/target/utilization.tcl

# without a SPEF the parasitics are estimated from placement
CHECK_SKEW_DB ?= $(CHECK_FINAL_ODB)
CHECK_SKEW_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_SKEW_SDC ?= constraints/ccb_func.sdc
CHECK_SKEW_LIMIT = 80

check-skew:
	$(call check_env,clock_skew) CHECK_DB=$(CHECK_SKEW_DB) CHECK_SKEW_SPEF=$(CHECK_SKEW_SPEF) \
	  CHECK_SKEW_SDC=$(CHECK_SKEW_SDC) CHECK_SKEW_LIMIT=$(CHECK_SKEW_LIMIT) CHECK_SKEW_CLOCK=clk \
	  CHECK_SKEW_PHY=d2d_phy CHECK_SKEW_PHY_PIN=clk CHECK_THREADS=$(CHECK_THREADS) \
	  $(CHECK_OPENROAD) checks/target/skew.tcl

CHECK_NAMES = skew slvt utilization

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	[ -z "$$failed" ] || { echo "checks failed:$$failed"; exit 1; }

# each check must fail on its own bad case with its row for signoff/pending,
# not merely stop
CHECK_BAD_skew = CHECK_SKEW_DB=tests/cases/check_skew_bad.def CHECK_SKEW_SDC=tests/cases/check_skew_bad.sdc CHECK_SKEW_SPEF=
CHECK_BAD_slvt = CHECK_SLVT_DB=tests/cases/check_slvt_bad.def
CHECK_BAD_utilization = CHECK_UTILIZATION_DB=tests/cases/check_utilization_bad.def
CHECK_KEY_skew = clock_skew
CHECK_KEY_slvt = slvt_share
CHECK_KEY_utilization = utilization

checks-bad:
	@mkdir -p $(CHECK_BUILD)/bad
	@missed=""; \
	$(foreach name,$(CHECK_NAMES), \
	  log=$(CHECK_BUILD)/bad/$(name).log; \
	  $(MAKE) --no-print-directory check-$(name) $(CHECK_BAD_$(name)) > $$log 2>&1; \
	  if [ $$? -ne 0 ] && grep -q '^$(CHECK_KEY_$(name))  ' $$log; then \
	    echo "$(name) misses on its bad case: $$(grep '^$(CHECK_KEY_$(name))  ' $$log)"; \
	  else \
	    missed="$$missed $(name)"; echo "$(name) does not miss on its bad case, see $$log"; \
	  fi;) \
	[ -z "$$missed" ] || { echo "bad cases passed or did not run:$$missed"; exit 1; }
