# Murphi models of the ordering rules, run by make model (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULTS := 1 2 3

# Each verifier must report no error within the time-out. Each model is then
# built again with every known fault switched on, and each of those must show
# an error trace or a liveness violation, so a model that has stopped checking
# anything fails here too. The fault builds leave out the covers, because a
# missed cover would count as the error and skip the liveness check.

.PHONY: model
model: $(MODEL_BUILD)/wbm_messages.pass $(MODEL_BUILD)/wbm_messages.faults \
       $(MODEL_BUILD)/wbm_landing.pass $(MODEL_BUILD)/wbm_landing.faults \
       $(MODEL_BUILD)/wbm_landing_flush.pass $(MODEL_BUILD)/wbm_landing_flush.faults

$(MODEL_BUILD)/wbm_messages.faults: | $(MODEL_BUILD)/wbm_messages.pass
$(MODEL_BUILD)/wbm_landing.pass: | $(MODEL_BUILD)/wbm_messages.faults
$(MODEL_BUILD)/wbm_landing.faults: | $(MODEL_BUILD)/wbm_landing.pass
$(MODEL_BUILD)/wbm_landing_flush.pass: | $(MODEL_BUILD)/wbm_landing.faults
$(MODEL_BUILD)/wbm_landing_flush.faults: | $(MODEL_BUILD)/wbm_landing_flush.pass

# The landing model holds three tags, enough to overflow a clear queue of one,
# and a single flush. We run it again with two tags and two flushes in each of
# two namespaces for the flush accounting. The four covers of a waiting clear
# can't be reached with two tags, so they are taken out at that size.
LANDING_FLUSH_SIZE := -e 's/^  TAGS: 3;/  TAGS: 2;/' -e 's/^  FLUSHES: 1;/  FLUSHES: 2;/' \
                      -e 's/^  NAMESPACES: 1;/  NAMESPACES: 2;/'
LANDING_QUEUE_COVERS := read waits for an admission clear|landing read goes ahead of a queued clear|urgent clear goes ahead of a landing read after a write-back|command held back by the clear queue

# Fault 3 needs two flushes and fault 6 a third tag
$(MODEL_BUILD)/wbm_landing.faults: MODEL_FAULTS := 1 2 4 5 6
$(MODEL_BUILD)/wbm_landing_flush.faults: MODEL_FAULTS := 1 2 3 4 5

$(MODEL_BUILD)/wbm_landing_flush.m: $(MODEL_DIR)/wbm_landing.m model/model.mk
	mkdir -p $(MODEL_BUILD)
	sed -E $(LANDING_FLUSH_SIZE) -e '/^ *cover "($(LANDING_QUEUE_COVERS))"/d' $< > $@
	[ $$(grep -c -E '^  (TAGS|FLUSHES|NAMESPACES): 2;' $@) -eq 3 ] \
	  || { echo "model: size constants of $< not found"; rm $@; exit 1; }
	[ $$(grep -c '^ *cover "' $@) -eq $$(($$(grep -c '^ *cover "' $<) - 4)) ] \
	  || { echo "model: covers of the clear queue in $< not found"; rm $@; exit 1; }

define model_pass
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v "^	 thread" $(MODEL_BUILD)/$*.log | tail -n 60; echo "model: $* failed or ran past $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "cover|states,|No error" $(MODEL_BUILD)/$*.log
	touch $@
endef

define model_faults
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	for fault in $(MODEL_FAULTS); do \
	  faulty=$(MODEL_BUILD)/$*_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $< | perl -0pe 's/^[ \t]*cover "[^"]*"[^;]*;\n//mg' > $$faulty.m; \
	  grep -q "^  FAULT: $$fault;" $$faulty.m || { echo "model: no FAULT constant in $<"; exit 1; }; \
	  ! grep -q 'cover "' $$faulty.m || { echo "model: covers left in $$faulty.m"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$faulty.c $$faulty.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$faulty $$faulty.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$faulty > $$faulty.log 2>&1; \
	  status=$$?; \
	  failure=$$(awk '/liveness property .* violated/ { print; exit } \
	                  found && /[^ \t]/ && !/^\t thread/ { print; exit } \
	                  /error trace for the error/ { found = 1 }' $$faulty.log); \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$failure" ]; then \
	    echo "model: fault $$fault of $* was not caught"; exit 1; \
	  fi; \
	  echo "model: fault $$fault of $* caught:$$failure"; \
	done
	touch $@
endef

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m model/model.mk
	$(model_pass)

$(MODEL_BUILD)/%.faults: $(MODEL_DIR)/%.m model/model.mk
	$(model_faults)

$(MODEL_BUILD)/wbm_landing_flush.pass: $(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.m model/model.mk
	$(model_pass)

$(MODEL_BUILD)/wbm_landing_flush.faults: $(MODEL_BUILD)/%.faults: $(MODEL_BUILD)/%.m model/model.mk
	$(model_faults)
