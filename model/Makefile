# ============================================================================
# Makefile : reference model checks and protocol models
# ============================================================================

BUILD   := ../build/model
PYTHON  := python3
VECTORS := ../tests/cases/hash_vectors.txt
RUMUR   := rumur --threads 2 --pack-state off
CC      := cc -std=c11 -O2 -mcx16
LIMIT   := 300

# ----------------------------------------------------------------------------
# Steps of make model
# ----------------------------------------------------------------------------

PYTHON_STEPS := selftest figures vectors ecc_package

MURPHI_STEPS := pipeline_lookups pipeline_scanner pipeline_sweep \
                pipeline_no_bypass pipeline_no_bypass_scanner \
                pipeline_scanner_multi_lock pipeline_release_b5 pipeline_no_drain \
                messages messages_unordered messages_release_at_issue

STEPS := $(PYTHON_STEPS) $(MURPHI_STEPS)

.PHONY: model vectors-file clean

model:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/*.pass
	-@$(MAKE) -k --no-print-directory $(addprefix $(BUILD)/,$(addsuffix .pass,$(STEPS)))
	@$(PYTHON) runs.py report $(BUILD) $(STEPS)

vectors-file:
	$(PYTHON) hash_vectors.py --output $(VECTORS)

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

$(BUILD)/selftest.pass:
	$(PYTHON) exm_model.py > $(BUILD)/selftest.log 2>&1; status=$$?; grep -v '^PASS' $(BUILD)/selftest.log; exit $$status
	touch $@

$(BUILD)/figures.pass:
	$(PYTHON) hash_figures.py > $(BUILD)/figures.txt
	cat $(BUILD)/figures.txt
	touch $@

$(BUILD)/vectors.pass:
	$(PYTHON) hash_vectors.py --check $(VECTORS)
	$(PYTHON) hash_vectors.py | cmp - $(VECTORS)
	touch $@

$(BUILD)/ecc_package.pass:
	iverilog -g2012 -o $(BUILD)/ecc_package_tb ../rtl/exm_pkg.sv ecc_package_tb.sv
	vvp -n $(BUILD)/ecc_package_tb > $(BUILD)/ecc_package.txt
	$(PYTHON) ecc_package_check.py $(BUILD)/ecc_package.txt
	touch $@

# ----------------------------------------------------------------------------
# Pipeline model runs
# ----------------------------------------------------------------------------

PIPELINE_FLAGS := --deadlock-detection off
SCANNER_RUN    := NCTX=1 NPATTERN=1 SCANNER=true

SOURCE_pipeline_lookups := lock_pipeline.m
SET_pipeline_lookups    :=
EXPECT_pipeline_lookups := pass

SOURCE_pipeline_scanner := lock_pipeline.m
SET_pipeline_scanner    := $(SCANNER_RUN)
EXPECT_pipeline_scanner := pass

SOURCE_pipeline_sweep := lock_pipeline.m
SET_pipeline_sweep    := CLEARING=true
EXPECT_pipeline_sweep := pass

SOURCE_pipeline_no_bypass := lock_pipeline.m
SET_pipeline_no_bypass    := BYPASS=false
EXPECT_pipeline_no_bypass := a one-shot entry was answered as a hit twice

SOURCE_pipeline_no_bypass_scanner := lock_pipeline.m
SET_pipeline_no_bypass_scanner    := $(SCANNER_RUN) LOOKUPS=false BYPASS=false
EXPECT_pipeline_no_bypass_scanner := a write found its word changed

SOURCE_pipeline_scanner_multi_lock := lock_pipeline.m
SET_pipeline_scanner_multi_lock    := $(SCANNER_RUN) SCAN_MULTI=true NLOCK=3
EXPECT_pipeline_scanner_multi_lock := at most one lock per bucket

SOURCE_pipeline_release_b5 := lock_pipeline.m
SET_pipeline_release_b5    := RELEASE_STAGE=5
EXPECT_pipeline_release_b5 := a write found its word changed

SOURCE_pipeline_no_drain := lock_pipeline.m
SET_pipeline_no_drain    := NCTX=1 LOOKUPS=false CLEARING=true DRAIN=false
EXPECT_pipeline_no_drain := a write found its word changed

# ----------------------------------------------------------------------------
# Message model runs
# ----------------------------------------------------------------------------

MESSAGE_FLAGS := --deadlock-detection stuck

SOURCE_messages := lock_messages.m
SET_messages    :=
EXPECT_messages := pass

SOURCE_messages_unordered := lock_messages.m
SET_messages_unordered    := BANK_ORDERED=false
EXPECT_messages_unordered := a bank answered out of issue order

SOURCE_messages_release_at_issue := lock_messages.m
SET_messages_release_at_issue    := RELEASE_AT_ISSUE=true
EXPECT_messages_release_at_issue := a one-shot entry was answered as a hit twice

# ----------------------------------------------------------------------------
# One Murphi run
# ----------------------------------------------------------------------------

flags = $(if $(filter lock_pipeline.m,$(SOURCE_$(1))),$(PIPELINE_FLAGS),$(MESSAGE_FLAGS))

$(addprefix $(BUILD)/,$(addsuffix .pass,$(MURPHI_STEPS))): $(BUILD)/%.pass:
	$(PYTHON) runs.py variant $(SOURCE_$*) $(BUILD)/$*.m $(SET_$*)
	$(RUMUR) $(call flags,$*) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(BUILD)/$*.c -lpthread -o $(BUILD)/$*
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.out 2>&1; echo "verifier exit $$?"
	$(PYTHON) runs.py judge $(BUILD)/$*.out "$(EXPECT_$*)"
	if [ "$(EXPECT_$*)" != pass ] && [ "$(SOURCE_$*)" = lock_pipeline.m ]; then $(PYTHON) trace_summary.py $(BUILD)/$*.out; fi
	touch $@
