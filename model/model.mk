# ============================================================================
# model.mk
# Protocol model checks with rumur
# ============================================================================

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODEL_NAMES   := messages lane_pipeline
MODEL_RUNS    := $(addprefix model-,$(MODEL_NAMES))

.PHONY: model $(MODEL_RUNS)

model: $(MODEL_RUNS)

# The verifier exits 1 when it finds an error, and timeout exits 124.
$(MODEL_RUNS): model-%: model/%.m
	@command -v rumur > /dev/null || { echo "model $*: rumur not found"; exit 1; }
	mkdir -p $(MODEL_DIR)
	rumur --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$*.c $<
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1; status=$$?; \
	sed -n '/trace for the error/{n;n;p}' $(MODEL_DIR)/$*.log; \
	grep -E "error\(s\) found|No error found|states," $(MODEL_DIR)/$*.log; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then echo "model $*: FAIL"; exit 1; fi; \
	echo "model $*: PASS"
