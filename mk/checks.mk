# targets of the specification that the sign-off command does not judge
CHECK_BUILD ?= build/checks
CHECK_THREADS ?= 4
CHECK_VARS ?= $(FLOW_OBJECTS)/vars.sh
CHECK_FINAL_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_OPENROAD = openroad -no_splash -exit -threads $(CHECK_THREADS)

# the flow's environment gives the kit's LEF and Liberty files
check_env = @test -f $(CHECK_VARS) || { echo "FAIL $(1): cannot run, no $(CHECK_VARS) (make floorplan writes it)"; exit 1; }; \
  . $(CHECK_VARS) &&

config_value = $(shell sed -n 's/^export $(1) *= *//p' flow/ccb/config.mk)

.PHONY: checks checks-bad check-skew check-slvt check-utilization check-idle-power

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

# the bench's workload run on the final netlist gives the activity of its
# full-load and idle windows, and --activity with --windows measures a given VCD instead
CHECK_POWER_NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHECK_POWER_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_POWER_SDC ?= constraints/ccb_func.sdc
CHECK_POWER_LIMIT = 15
CHECK_POWER_ARGS ?=

check-idle-power:
	$(call check_env,idle_power) python3 checks/target/idle_power.py --netlist $(CHECK_POWER_NETLIST) \
	  --spef '$(CHECK_POWER_SPEF)' --sdc $(CHECK_POWER_SDC) --limit $(CHECK_POWER_LIMIT) \
	  --liberty "$$TC_NLDM_LIB_FILES" --macro-liberty "$$CCB_SRAM_LIBS views/d2d_phy_typical.lib" \
	  --out $(CHECK_BUILD)/idle_power --threads $(CHECK_THREADS) $(CHECK_POWER_ARGS)

CHECK_NAMES = skew slvt utilization idle-power

checks:
	@failed=""; \
	for name in $(CHECK_NAMES); do \
	  $(MAKE) --no-print-directory check-$$name || failed="$$failed $$name"; \
	done; \
	[ -z "$$failed" ] || { echo "checks failed:$$failed"; exit 1; }

# each check must miss on its own bad case and print its row for signoff/pending,
# which a check that merely stops does not
CHECK_BAD_skew = CHECK_SKEW_DB=tests/cases/check_skew_bad.def CHECK_SKEW_SDC=tests/cases/check_skew_bad.sdc CHECK_SKEW_SPEF=
CHECK_BAD_slvt = CHECK_SLVT_DB=tests/cases/check_slvt_bad.def
CHECK_BAD_utilization = CHECK_UTILIZATION_DB=tests/cases/check_utilization_bad.def
CHECK_BAD_idle-power = CHECK_POWER_NETLIST=tests/cases/check_idle_power_bad.v \
  CHECK_POWER_SPEF=tests/cases/check_idle_power_bad.spef CHECK_POWER_SDC=tests/cases/check_idle_power_bad.sdc \
  CHECK_BUILD=$(CHECK_BUILD)/bad CHECK_POWER_ARGS='--activity tests/cases/check_idle_power_bad.vcd \
  --windows "0.25 4.25 4.25 8.25" --scope check_idle_power_bad'
CHECK_KEY_skew = clock_skew
CHECK_KEY_slvt = slvt_share
CHECK_KEY_utilization = utilization
CHECK_KEY_idle-power = idle_power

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
