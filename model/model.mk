MODEL_BUILD := build/model
MODEL_SECONDS := 300

# model_check RUN MODEL SETTINGS [ERROR]
# SETTINGS is a sed script on the model's constants. A run without ERROR
# must end with no error found, a run with ERROR must stop on it.
define model_check
model_check() { \
  sed "$$3" model/$$2.m > $(MODEL_BUILD)/$$1.m || return 1; \
  rumur --quiet --threads 1 --output $(MODEL_BUILD)/$$1.c $(MODEL_BUILD)/$$1.m || return 1; \
  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$1 $(MODEL_BUILD)/$$1.c -lpthread || return 1; \
  start=$$(date +%s); \
  status=0; \
  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$1 > $(MODEL_BUILD)/$$1.log 2>&1 || status=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  explored=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$$1.log | tail -1); \
  found=$$(grep -A2 'error trace for the error' $(MODEL_BUILD)/$$1.log | grep -v '^\s*$$' | sed -n 2p); \
  if [ $$status -eq 124 ]; then echo "$$1: stopped after $(MODEL_SECONDS) s"; return 1; fi; \
  if [ -z "$$4" ]; then \
    if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$1.log; then \
      echo "$$1: FAIL ($$found) $$explored, $$seconds s"; return 1; \
    fi; \
    echo "$$1: pass, $$explored, $$seconds s"; \
  else \
    case "$$found" in \
      *"$$4"*) echo "$$1: counterexample as expected ($$4), $$explored, $$seconds s";; \
      *) echo "$$1: expected '$$4', got '$$found'"; return 1;; \
    esac; \
  fi; \
}; model_check
endef

.PHONY: model

model:
	@command -v rumur >/dev/null || apt-get install -y rumur
	@mkdir -p $(MODEL_BUILD)
	@$(model_check) command command ''
	@$(model_check) score_plain score_pipeline ''
	@$(model_check) score_threshold score_pipeline 's/^  RING: 0;/  RING: 1;/; s/^  ENTRIES: 2;/  ENTRIES: 1;/'
	@$(model_check) score_rate score_pipeline 's/^  RING: 0;/  RING: 2;/; s/^  ENTRIES: 2;/  ENTRIES: 1;/'
	@$(model_check) command_fault1 command 's/^  FAULT: 0;/  FAULT: 1;/' 'request waits past the bound'
	@$(model_check) command_fault2 command 's/^  FAULT: 0;/  FAULT: 2;/' 'ACT to an open or precharging bank'
	@$(model_check) command_fault3 command 's/^  FAULT: 0;/  FAULT: 3;/' 'PREA before tRAS or write recovery'
	@$(model_check) command_fault4 command 's/^  FAULT: 0;/  FAULT: 4;/' 'PREA before tRAS or write recovery'
	@$(model_check) command_fault5 command 's/^  FAULT: 0;/  FAULT: 5;/' 'request waits past the bound'
	@$(model_check) command_fault6 command 's/^  FAULT: 0;/  FAULT: 6;/' 'same-address requests out of order'
	@$(model_check) command_fault7 command 's/^  FAULT: 0;/  FAULT: 7;/' 'request waits past the bound'
	@$(model_check) score_fault1 score_pipeline 's/^  FAULT: 0;/  FAULT: 1;/' 'read of undefined value'
	@$(model_check) score_fault2 score_pipeline 's/^  FAULT: 0;/  FAULT: 2;/' 'settled entry agrees with its score'
	@$(model_check) score_fault3 score_pipeline 's/^  FAULT: 0;/  FAULT: 3;/; s/^  RING: 0;/  RING: 1;/; s/^  ENTRIES: 2;/  ENTRIES: 1;/' 'settled entry agrees with its score'
	@$(model_check) score_fault4 score_pipeline 's/^  FAULT: 0;/  FAULT: 4;/; s/^  RING: 0;/  RING: 2;/; s/^  ENTRIES: 2;/  ENTRIES: 1;/' 'score memory holds the true value'
	@$(model_check) score_fault5 score_pipeline 's/^  FAULT: 0;/  FAULT: 5;/' 'score memory holds the true value'
	@$(model_check) score_fault6 score_pipeline 's/^  FAULT: 0;/  FAULT: 6;/' 'settled entry agrees with its score'
