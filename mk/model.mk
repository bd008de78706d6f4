# protocol models, checked with rumur outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_NAMES := messages directory linkup
MODEL_CPUS ?= 12,13
MODEL_TIME_LIMIT ?= 300
MODEL_FAULT ?= 0

# fault variants that must each be caught
MODEL_FAULTS_messages := 1 2 3 4 5 6 7
MODEL_FAULTS_directory := 1 2 3 4 5 6 7
MODEL_FAULTS_linkup := 1 2 3 4

.PHONY: model model-faults $(addprefix model-,$(MODEL_NAMES))

# one model at a time, so that make -j does not share the two cores between them
model:
	@failed=""; \
	for name in $(MODEL_NAMES); do \
	  $(MAKE) --no-print-directory model-$$name || failed="$$failed $$name"; \
	done; \
	[ -z "$$failed" ] || { echo "models failed:$$failed"; exit 1; }

# every model states its own liveness property, which also covers deadlock,
# so rumur's check is off: it would flag the quiet state that ends each run
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_SOURCE)/%.m
	@case " 0 $(MODEL_FAULTS_$*) " in *" $(MODEL_FAULT) "*) ;; *) echo "$*: no fault $(MODEL_FAULT)"; exit 1;; esac
	@mkdir -p $(MODEL_BUILD)
	sed 's/^  FAULT: 0;/  FAULT: $(MODEL_FAULT);/' $< > $(MODEL_BUILD)/$*-f$(MODEL_FAULT).m
	@grep -q '^  FAULT: $(MODEL_FAULT);' $(MODEL_BUILD)/$*-f$(MODEL_FAULT).m || { echo "$*: no FAULT constant to set"; exit 1; }
	rumur --quiet --threads 2 --deadlock-detection off --output $(MODEL_BUILD)/$*-f$(MODEL_FAULT).c $(MODEL_BUILD)/$*-f$(MODEL_FAULT).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$*-f$(MODEL_FAULT) $(MODEL_BUILD)/$*-f$(MODEL_FAULT).c -lpthread
	@log=$(MODEL_BUILD)/$*-f$(MODEL_FAULT).log; \
	start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) taskset -c $(MODEL_CPUS) $(MODEL_BUILD)/$*-f$(MODEL_FAULT) > $$log 2>&1; \
	status=$$?; \
	echo "$* fault $(MODEL_FAULT): exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -h 'states,' $$log | tr -s ' \t' ' ' | sed 's/^ //')"; \
	if [ $$status -eq 124 ]; then echo "$*: not finished within $(MODEL_TIME_LIMIT) s, see $$log"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	  sed -n '/error trace for/{n;n;p;q};/violated/{p;q}' $$log; echo "$*: failed, see $$log"; exit 1; \
	fi

# passes only when every broken rule is reported as an error, not as a time-out
model-faults:
	@caught=0; missed=""; \
	for pair in $(foreach name,$(MODEL_NAMES),$(foreach fault,$(MODEL_FAULTS_$(name)),$(name):$(fault))); do \
	  name=$${pair%:*}; fault=$${pair#*:}; \
	  $(MAKE) --no-print-directory model-$$name MODEL_FAULT=$$fault > /dev/null 2>&1; \
	  status=$$?; \
	  log=$(MODEL_BUILD)/$$name-f$$fault.log; \
	  if [ $$status -ne 0 ] && grep -q 'error(s) found' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "$$name fault $$fault caught:$$(sed -n '/error trace for/{n;n;p;q};/violated/{p;q}' $$log | tr -s ' \t' ' ')"; \
	  else \
	    missed="$$missed $$name:$$fault"; \
	    echo "$$name fault $$fault NOT caught, see $$log"; \
	  fi; \
	done; \
	echo "$$caught fault variants caught"; \
	[ -z "$$missed" ]
