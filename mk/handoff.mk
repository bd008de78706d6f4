# views of the routed block for the chip's top, and flat timing of the block
HANDOFF_BUILD ?= build/handoff
HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(dir $(HANDOFF_ODB))6_final.gds
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
FLAT_TIMING_BUILD ?= build/flat-timing

# every session waits for the one before, whatever -j the caller gives
HANDOFF_TIME = $(if $(wildcard /usr/bin/time),/usr/bin/time -a -o $(HANDOFF_BUILD)/sessions.time -f '$@ %e s %M kB')
HANDOFF_OPENROAD = flock $(HANDOFF_BUILD)/.session $(HANDOFF_TIME) openroad -no_splash -exit -threads $(HANDOFF_THREADS)

# Timing runs in sta on the written netlist, because openroad took over five
# minutes to read the SPEF onto the database and sta reads it in under two.
HANDOFF_STA = flock $(HANDOFF_BUILD)/.session $(HANDOFF_TIME) sta -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_NETLIST = $(HANDOFF_BUILD)/ccb.v

# libraries by corner, the macros with their typical views
HANDOFF_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_SRAMS = $(shell sed -n 's/^CCB_SRAMS = //p' flow/ccb/config.mk)
HANDOFF_MACROS = $(HANDOFF_SRAMS) d2d_phy
HANDOFF_PHY_SS = slow
HANDOFF_PHY_TT = typical
HANDOFF_PHY_FF = fast
handoff_libs = $(foreach vt,RVT LVT SLVT,\
    $(foreach group,AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120,\
      $(HANDOFF_NLDM)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)).lib.gz) \
    $(HANDOFF_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1).lib) \
  $(foreach macro,$(HANDOFF_SRAMS),$(HANDOFF_NLDM)/$(macro).lib) views/d2d_phy_$(HANDOFF_PHY_$(1)).lib
handoff_sta_env = HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_MACROS='$(HANDOFF_MACROS)' \
  HANDOFF_LIBS='$(call handoff_libs,$(1))' HANDOFF_SPEF=$(HANDOFF_BUILD)/spef/ccb_$(1).spef

# The clock gates' arcs in the kit's SEQ views hold a 'when' on ENA and SE,
# and OpenSTA passes no clock edge through a gate whose enable is held at 1
# (SE in shift), which leaves its registers untimed. The copies drop it.
$(HANDOFF_BUILD)/liberty/asap7sc7p5t_SEQ_%.lib:
	mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";/d' $(HANDOFF_NLDM)/asap7sc7p5t_SEQ_$*_nldm_220123.lib > $@.new
	mv $@.new $@

HANDOFF_SEQ = $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,RVT LVT SLVT,$(HANDOFF_BUILD)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner).lib))

# parasitics
# ASAP7's extraction rules have one corner, so the TT and FF files are links
# to the SS one.
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/spef/ccb_$(corner).spef)

$(HANDOFF_BUILD)/spef/ccb_SS.spef: $(HANDOFF_ODB) flow/handoff/extract.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules HANDOFF_SPEF=$@.new \
	  $(HANDOFF_OPENROAD) flow/handoff/extract.tcl > $(HANDOFF_BUILD)/spef/extract.log 2>&1
	mv $@.new $@

$(HANDOFF_BUILD)/spef/ccb_TT.spef $(HANDOFF_BUILD)/spef/ccb_FF.spef: $(HANDOFF_BUILD)/spef/ccb_SS.spef
	ln -f $< $@

# constraints
# write_timing_model counts an input's driving cell into every arc, the
# clock's too, so the Liberty views are written from copies without it. The
# copies set no output load either: with it, the clock-to-output arcs came out
# up to 27 ps off the flat timing at SS (run full-6), since the timer keeps
# each net's reduced parasitics from before the writer sets the loads aside.
HANDOFF_VIEW_SDC = $(HANDOFF_BUILD)/sdc/view/ccb_func.sdc

$(HANDOFF_VIEW_SDC): $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	for file in $(wildcard constraints/*.sdc); do sed '/^ *set_driving_cell /d; /^ *set_load /d' $$file > $(@D)/$$(basename $$file); done
	! grep -l 'set_driving_cell\|set_load' $(@D)/*.sdc

# the modes' constraints as the timer reads them at TT, with the reference
# registers of the port budgets named, from the flat timing's sessions
HANDOFF_MODE_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/sdc/ccb_$(mode).sdc)

$(HANDOFF_BUILD)/sdc/ccb_%.sdc: $(FLAT_TIMING_BUILD)/%/TT/summary.tsv
	mkdir -p $(@D)
	cp $(FLAT_TIMING_BUILD)/$*/TT/ccb_$*.sdc $@

# Liberty, one session a corner
# With several corners loaded, the fast view got the slow corner's
# clock-to-output. Each session also times every port flat for the check, and
# reads the SPEF once, since these constraints set no load.
HANDOFF_LIB = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/ccb_$(corner).lib)

$(HANDOFF_BUILD)/lib/ccb_%.lib: $(HANDOFF_NETLIST) $(HANDOFF_BUILD)/spef/ccb_%.spef $(HANDOFF_SEQ) $(HANDOFF_VIEW_SDC) flow/handoff/liberty.tcl flow/handoff/load.tcl flow/handoff/ports.tcl
	mkdir -p $(@D) $(HANDOFF_BUILD)/check
	$(call handoff_sta_env,$*) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_SPEF_ONCE=1 HANDOFF_CORNER=$* HANDOFF_LIB=$@.new HANDOFF_PORTS=$(HANDOFF_BUILD)/check/flat_ports_$*.tsv \
	  $(HANDOFF_STA) flow/handoff/liberty.tcl > $(HANDOFF_BUILD)/lib/ccb_$*.log 2>&1
	mv $@.new $@

# hold models, one session a corner
# The models above hold each output's clock-to-output from the late clock
# arrival, which reads an output's hold optimistic at the top. Each hold model
# is its corner's model with those arcs moved to the early arrival.
HANDOFF_HOLD_LIB = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BUILD)/lib/ccb_$(corner)_hold.lib)

$(HANDOFF_BUILD)/lib/ccb_%_hold.lib: $(HANDOFF_BUILD)/lib/ccb_%.lib flow/handoff/liberty_hold.tcl flow/handoff/load.tcl
	$(call handoff_sta_env,$*) HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_SPEF_ONCE=1 HANDOFF_CORNER=$* HANDOFF_LATE_LIB=$< HANDOFF_LIB=$@.new \
	  $(HANDOFF_STA) flow/handoff/liberty_hold.tcl > $(HANDOFF_BUILD)/lib/ccb_$*_hold.log 2>&1
	mv $@.new $@

# abstract, netlists and layout
HANDOFF_VIEWS = $(addprefix $(HANDOFF_BUILD)/,ccb.lef ccb.v ccb_lvs.v)

$(HANDOFF_BUILD)/ccb.lef: $(HANDOFF_ODB) flow/handoff/views.tcl
	mkdir -p $(@D)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_LEF=$@.new \
	HANDOFF_NETLIST=$(HANDOFF_BUILD)/ccb.v HANDOFF_LVS_NETLIST=$(HANDOFF_BUILD)/ccb_lvs.v \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF_BUILD)/views.log 2>&1
	mv $@.new $@

$(HANDOFF_BUILD)/ccb.v $(HANDOFF_BUILD)/ccb_lvs.v: $(HANDOFF_BUILD)/ccb.lef

$(HANDOFF_BUILD)/ccb.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff check-handoff check-handoff-bad flat-timing

handoff: $(HANDOFF_BUILD)/ccb.gds $(HANDOFF_VIEWS) $(HANDOFF_LIB) $(HANDOFF_HOLD_LIB) $(HANDOFF_SPEF) $(HANDOFF_MODE_SDC)

# the views read back: pins, layers and each port's timing through the Liberty
HANDOFF_CHECK = python3 checks/handoff/check_views.py --build $(HANDOFF_BUILD) --corners '$(HANDOFF_CORNERS)' \
  --threads $(HANDOFF_THREADS)

check-handoff: handoff
	$(HANDOFF_CHECK)

# each bad case is a good view with one fault; the check must fail on each
HANDOFF_BAD_CASES = $(wildcard tests/cases/handoff_*.py)

check-handoff-bad: handoff
	@failed=""; \
	for case in $(HANDOFF_BAD_CASES); do \
	  name=$$(basename $$case .py); \
	  rm -rf $(HANDOFF_BUILD)/bad/$$name && mkdir -p $(HANDOFF_BUILD)/bad/$$name; \
	  python3 $$case $(HANDOFF_BUILD) $(HANDOFF_BUILD)/bad/$$name || { failed="$$failed $$name(setup)"; continue; }; \
	  if $(HANDOFF_CHECK) --views $(HANDOFF_BUILD)/bad/$$name > $(HANDOFF_BUILD)/bad/$$name.log 2>&1; then \
	    failed="$$failed $$name"; \
	  else \
	    echo "$$name: check failed as it must"; tail -3 $(HANDOFF_BUILD)/bad/$$name.log; \
	  fi; \
	done; \
	[ -n "$(HANDOFF_BAD_CASES)" ] || failed=" (no bad case)"; \
	[ -z "$$failed" ] || { echo "check-handoff passed on:$$failed"; exit 1; }

# flat timing, one mode and corner a session, with the modes' own constraints
FLAT_TIMING = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(FLAT_TIMING_BUILD)/$(mode)/$(corner)/summary.tsv))

define flat_timing_rule
$(FLAT_TIMING_BUILD)/$(1)/$(2)/summary.tsv: $(HANDOFF_NETLIST) $(HANDOFF_BUILD)/spef/ccb_$(2).spef $(HANDOFF_SEQ) flow/handoff/flat_timing.tcl flow/handoff/load.tcl $(wildcard constraints/*.sdc)
	mkdir -p $$(@D)
	$(call handoff_sta_env,$(2)) HANDOFF_SDC=constraints/ccb_$(1).sdc FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$$(@D) \
	  $$(HANDOFF_STA) flow/handoff/flat_timing.tcl > $$(@D)/sta.log 2>&1
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

flat-timing: $(FLAT_TIMING)
	python3 flow/handoff/flat_summary.py $(FLAT_TIMING) > $(FLAT_TIMING_BUILD)/summary.txt
	cat $(FLAT_TIMING_BUILD)/summary.txt
