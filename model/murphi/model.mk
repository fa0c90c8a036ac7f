MODEL_DIR := build/model
MODELS := fetch lookup
MODEL_THREADS := 2
MODEL_SECONDS := 300

.PHONY: model
model: $(MODELS:%=$(MODEL_DIR)/%)
	@for m in $(MODELS); do \
	  echo "model $$m"; \
	  timeout $(MODEL_SECONDS) $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; \
	  status=$$?; \
	  sed -n '/^Status:/,$$p' $(MODEL_DIR)/$$m.log | grep -v '^$$'; \
	  if [ $$status -eq 124 ]; then echo "model $$m ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then sed -n '/error trace/,$$p' $(MODEL_DIR)/$$m.log | grep -v 'states explored in'; exit 1; fi; \
	done

$(MODEL_DIR)/%.c: model/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODELS:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread
