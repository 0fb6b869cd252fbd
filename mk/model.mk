# PROTOCOL MODELS AND REFERENCE MODEL
MODEL_BUILD      := $(BUILD)/model
MODEL_PYTHON     ?= python3
RUMUR            ?= rumur
MODEL_CC         ?= cc
MODEL_CFLAGS     := -O2 -mcx16
MODEL_THREADS    ?= 2
MODEL_TIME_LIMIT ?= 300

MURPHI_MODELS := miss_protocol tag_pipeline
MURPHI_FAULTS_miss_protocol := 1 2 3
MURPHI_FAULTS_tag_pipeline  := 1 2 3 4

# Each planted fault must fail on this property, not on some other error.
MURPHI_EXPECT_miss_protocol_1 := every live entry owes exactly one fill
MURPHI_EXPECT_miss_protocol_2 := the cache holds no row older than the last invalidate-all
MURPHI_EXPECT_miss_protocol_3 := lookup served another row or out of order
MURPHI_EXPECT_tag_pipeline_1  := a waiting slot waits on a live entry
MURPHI_EXPECT_tag_pipeline_2  := no row in two ways of the set
MURPHI_EXPECT_tag_pipeline_3  := tag RAM accessed twice in one cycle
MURPHI_EXPECT_tag_pipeline_4  := tag RAM accessed twice in one cycle

.PHONY: model model-test model-rate model-tools

model-tools:
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found (Debian package rumur)"; exit 1; }
	@command -v $(MODEL_CC) >/dev/null || { echo "model: $(MODEL_CC) not found"; exit 1; }

# murphi_run MODEL VARIANT
# Variant 0 is the design and must pass. The others are planted faults, run on one thread so
# that the trace is a shortest one, and must fail on their expected property.
define murphi_run
.PHONY: model-$(1)-$(2)
model-$(1)-$(2): model-tools
	@mkdir -p $(MODEL_BUILD)
	@sed 's/^  VARIANT : 0;/  VARIANT : $(2);/' model/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	@grep -q '^  VARIANT : $(2);' $(MODEL_BUILD)/$(1)_$(2).m || { echo "model: no VARIANT constant in model/$(1).m"; exit 1; }
	@$(RUMUR) --quiet --threads $(if $(filter 0,$(2)),$(MODEL_THREADS),1) --deadlock-detection stuck \
	    --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; \
	status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_BUILD)/$(1)_$(2).log | tail -1); \
	if [ $(2) = 0 ]; then \
	    if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1)_$(2).log; then \
	        echo "model $(1): pass, $$$$states in $$$$seconds s"; \
	    else \
	        tail -40 $(MODEL_BUILD)/$(1)_$(2).log; \
	        echo "model $(1): FAIL (exit $$$$status), log in $(MODEL_BUILD)/$(1)_$(2).log"; \
	        exit 1; \
	    fi; \
	else \
	    if [ $$$$status -eq 1 ] && grep -qF '$(MURPHI_EXPECT_$(1)_$(2))' $(MODEL_BUILD)/$(1)_$(2).log; then \
	        echo "model $(1) fault $(2): counterexample found as expected, trace in $(MODEL_BUILD)/$(1)_$(2).log"; \
	    else \
	        tail -40 $(MODEL_BUILD)/$(1)_$(2).log; \
	        echo "model $(1) fault $(2): FAIL, expected '$(MURPHI_EXPECT_$(1)_$(2))' (exit $$$$status)"; \
	        exit 1; \
	    fi; \
	fi

model: model-$(1)-$(2)
endef

$(foreach m,$(MURPHI_MODELS),$(foreach v,0 $(MURPHI_FAULTS_$(m)),$(eval $(call murphi_run,$(m),$(v)))))

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(MODEL_PYTHON) -m pytest -q -p no:cacheprovider model

model-rate:
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_PYTHON) model/rate.py | tee $(MODEL_BUILD)/rate.txt
