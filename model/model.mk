# Murphi models of the ordering rules, run by make model (outside CI)

MODEL_DIR := model/murphi
MODEL_BUILD := build/model/murphi
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_FAULTS := 1 2 3

# Each verifier must report no error within the time-out. Each model is then
# built again with every known fault switched on, and each of those must report
# an error, so a model that has stopped checking anything fails here too.

.PHONY: model
model: $(MODEL_BUILD)/wbm_messages.pass $(MODEL_BUILD)/wbm_messages.faults \
       $(MODEL_BUILD)/wbm_landing.pass $(MODEL_BUILD)/wbm_landing.faults

$(MODEL_BUILD)/wbm_messages.faults: | $(MODEL_BUILD)/wbm_messages.pass
$(MODEL_BUILD)/wbm_landing.pass: | $(MODEL_BUILD)/wbm_messages.faults
$(MODEL_BUILD)/wbm_landing.faults: | $(MODEL_BUILD)/wbm_landing.pass

# Faults 4 and 5 break the follower rule of the landing pipeline
$(MODEL_BUILD)/wbm_landing.faults: MODEL_FAULTS := 1 2 3 4 5

$(MODEL_BUILD)/%.pass: $(MODEL_DIR)/%.m model/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 \
	  || { grep -v "^	 thread" $(MODEL_BUILD)/$*.log | tail -n 60; echo "model: $* failed or ran past $(MODEL_TIMEOUT) s"; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "cover|states,|No error" $(MODEL_BUILD)/$*.log
	touch $@

$(MODEL_BUILD)/%.faults: $(MODEL_DIR)/%.m model/model.mk
	@command -v rumur > /dev/null || { echo "model: rumur is not installed"; exit 1; }
	mkdir -p $(MODEL_BUILD)
	for fault in $(MODEL_FAULTS); do \
	  faulty=$(MODEL_BUILD)/$*_fault$$fault; \
	  sed "s/^  FAULT: 0;/  FAULT: $$fault;/" $< > $$faulty.m; \
	  grep -q "^  FAULT: $$fault;" $$faulty.m || { echo "model: no FAULT constant in $<"; exit 1; }; \
	  rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $$faulty.c $$faulty.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$faulty $$faulty.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$faulty > $$faulty.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] || [ $$status -eq 124 ] || ! grep -q "error(s) found" $$faulty.log; then \
	    echo "model: fault $$fault of $* was not caught"; exit 1; \
	  fi; \
	  echo "model: fault $$fault of $* caught"; \
	done
	touch $@
