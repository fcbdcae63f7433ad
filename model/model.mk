# Protocol models

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur

# Check every model and every seeded fault, outside CI
.PHONY: model
model:
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "model: $(RUMUR) not found; install the Debian package rumur (apt-get install rumur)" >&2; exit 1; }
	MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) RUMUR=$(RUMUR) \
	  bash $(MODEL_DIR)/run_models.sh
