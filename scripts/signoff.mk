# ============================================================================
# signoff.mk : release run of both levels, floorplan picture
# ============================================================================

.PHONY: signoff signoff-bad signoff-summary release-steps floorplan-image

# ----------------------------------------------------------------------------
# Release steps
# ----------------------------------------------------------------------------

SIGNOFF_CHECKS := flat-timing check-levels idle-power abstract-error sim-scan sim-reset \
  sim-latency sim-latency-netlist sim-reset-traffic sim-reset-traffic-netlist sim-wrap sim-race views

# The three build steps build what the Makefile's 'all' builds. The views
# step builds the partition views that the top reads and its sign-off needs.
# The hand-off views of 'views' read the sign-off runs, so they come among
# the checks.
RELEASE_BUILD   := flow-bank flow-views flow-top
RELEASE_SIGNOFF := signoff-exm_bank signoff-exm
RELEASE_STEPS   := $(RELEASE_BUILD) $(RELEASE_SIGNOFF) $(SIGNOFF_CHECKS)

RELEASE_DRY := $(filter 1,$(SIGNOFF_DRY))
RELEASE_DIR ?= $(if $(RELEASE_DRY),build/release-dry,build/release)

RELEASE_THREADS := NUM_CORES=$(NUM_CORES) TOP_PLACE_CORES=$(TOP_PLACE_CORES) \
                   TOP_ROUTE_CORES=$(TOP_ROUTE_CORES) TOP_ECO_CORES=$(TOP_ECO_CORES)

# -S takes back the -k of the step runner, so that a build stops at its
# first failed stage.
RELEASE_MAKE := $(MAKE) --no-print-directory -S $(RELEASE_THREADS)

release_command.flow-bank        = $(RELEASE_MAKE) gds
release_command.flow-views       = $(RELEASE_MAKE) top-views
release_command.flow-top         = $(RELEASE_MAKE) top-gds
release_command.signoff-exm_bank = signoff run signoff/exm_bank.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/exm_bank
release_command.signoff-exm      = signoff run signoff/exm.toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/exm

# The hand-off views name the release run. Give its number in RELEASE_RUN.
RELEASE_RUN ?= release
release_command.views            = $(release_wait_signoff) $(RELEASE_MAKE) views VIEW_RUN=$(RELEASE_RUN)

# RELEASE_JOBS steps run side by side once their needs have passed (one by
# one by default). The hand-off views and the checks across the levels read
# the netlists and extraction of both sign-off runs, whatever their verdict,
# so with more than one job each of them first waits for both runs' status
# lines. Release run 163, without that wait for the checks, started flat
# timing with the top's sign-off run and found no SPEF yet.
RELEASE_JOBS ?= 1
release_wait_signoff = $(if $(filter-out 1,$(RELEASE_JOBS)),\
  while [ ! -s $(RELEASE_DIR)/signoff-exm_bank.status ] || [ ! -s $(RELEASE_DIR)/signoff-exm.status ]; do sleep 30; done;)

SIGNOFF_READERS := flat-timing check-levels idle-power abstract-error
$(foreach step,$(SIGNOFF_READERS),$(eval release_command.$(step) = $$(release_wait_signoff) $$(RELEASE_MAKE) $(step)))

# A step runs only when the build steps that it reads have passed. A check
# waits for the top's GDS unless it is listed here.
release_needs.flow-bank        :=
release_needs.flow-views       := flow-bank
release_needs.flow-top         := flow-views
release_needs.signoff-exm_bank := flow-bank
release_needs.signoff-exm      := flow-top
release_needs.sim-reset        :=
release_needs.sim-latency      :=
release_needs.sim-reset-traffic :=
release_needs.sim-wrap         :=
release_needs.sim-race         :=

release_needs = $(if $(filter undefined,$(origin release_needs.$(1))),flow-top,$(release_needs.$(1)))
release_kind  = $(if $(filter $(RELEASE_BUILD),$(1)),build,$(if $(filter $(RELEASE_SIGNOFF),$(1)),signoff,check))

# ----------------------------------------------------------------------------
# Dry run
# ----------------------------------------------------------------------------

# With SIGNOFF_DRY=1 every step is a stub that prints the command it stands
# for and a verdict: PASS, or FAIL for the steps in SIGNOFF_DRY_FAIL, or
# SIGNOFF OPEN for the sign-off steps in SIGNOFF_DRY_OPEN. Nothing is built.
SIGNOFF_DRY_FAIL ?=
SIGNOFF_DRY_OPEN ?=

dry_verdict = $(if $(filter $(1),$(SIGNOFF_DRY_FAIL)),FAIL,$(if $(filter $(1),$(SIGNOFF_DRY_OPEN)),OPEN,PASS))

dry_line.build   =
dry_line.signoff = echo "SIGNOFF $(call dry_verdict,$(1)) $(1): stub";
dry_line.check   = echo "$$(echo $(1) | tr 'a-z-' 'A-Z ') $(call dry_verdict,$(1))";

dry_command = echo "stub of: $(call release_command_real,$(1))"; \
  $(call dry_line.$(call release_kind,$(1)),$(1)) test $(call dry_verdict,$(1)) != FAIL

release_command_real = $(or $(release_command.$(1)),$(RELEASE_MAKE) $(1))
release_command      = $(if $(RELEASE_DRY),$(call dry_command,$(1)),$(call release_command_real,$(1)))

# ----------------------------------------------------------------------------
# Step runner
# ----------------------------------------------------------------------------

# Each step writes its log and a status line of exit code and seconds.
$(foreach step,$(RELEASE_STEPS),$(eval release-step-$(step): $(addprefix release-step-,$(call release_needs,$(step)))))

release-step-%:
	@echo "signoff: $* started $$(date '+%F %T')"
	@start=$$(date +%s); \
	( $(call release_command,$*) ) > $(RELEASE_DIR)/$*.log 2>&1 && code=0 || code=$$?; \
	echo "$$code $$(( $$(date +%s) - start ))" > $(RELEASE_DIR)/$*.status; \
	echo "signoff: $* ended with exit $$code"; \
	exit $$code

release-steps: $(addprefix release-step-,$(RELEASE_STEPS))

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

# A build step passes on exit 0, a sign-off step on a SIGNOFF PASS line, and
# a check on exit 0 with a PASS verdict line. A step that did not run fails.
define release_summary
	summary=$(RELEASE_DIR)/summary.txt; \
	failed=""; \
	clock() { printf '%d:%02d:%02d' $$(($$1 / 3600)) $$(($$1 % 3600 / 60)) $$(($$1 % 60)); }; \
	line() { \
	  step=$$1; kind=$$2; needs=$$3; result=FAIL; code=-; elapsed=-; \
	  if [ -s $(RELEASE_DIR)/$$step.status ]; then \
	    read code seconds < $(RELEASE_DIR)/$$step.status; \
	    elapsed=$$(clock $$seconds); \
	    if [ $$kind = build ]; then \
	      if [ $$code -eq 0 ]; then verdict="BUILD PASS"; else verdict="BUILD FAIL"; fi; \
	    elif [ $$kind = signoff ]; then \
	      verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(RELEASE_DIR)/$$step.log | tail -n 1 || true); \
	    else \
	      verdict=$$(grep -E '^[A-Z][A-Z0-9 ]* (PASS|FAIL)([ :(]|$$)' $(RELEASE_DIR)/$$step.log | tail -n 1 || true); \
	    fi; \
	    test -n "$$verdict" || verdict="no verdict line"; \
	    if [ $$code -eq 0 ] && { [ $$kind = build ] || echo "$$verdict" | grep -qE '^SIGNOFF PASS( |$$)' || \
	         { [ $$kind = check ] && echo "$$verdict" | grep -qE '^[A-Z0-9 ]+ PASS([ :(]|$$)'; }; }; then \
	      result=PASS; \
	    fi; \
	  else \
	    verdict="not run, needs $$needs"; \
	  fi; \
	  test $$result = PASS || failed="$$failed $$step"; \
	  printf '%-26s %-6s %5s %9s  %s\n' "$$step" "$$result" "$$code" "$$elapsed" "$$verdict"; \
	}; \
	read started_at started < $(RELEASE_DIR)/started.txt; \
	if [ -s $(RELEASE_DIR)/ended.txt ]; then read ended_at ended < $(RELEASE_DIR)/ended.txt; \
	else ended_at=$$(date +%s); ended=$$(date '+%F %T'); fi; \
	{ \
	  echo "Release run of Villena-EXM$(if $(RELEASE_DRY), (dry run, every step a stub))"; \
	  echo; \
	  printf '%-10s %s\n' commit "$$(cat $(RELEASE_DIR)/commit.txt)"; \
	  printf '%-10s %s\n' build "$$(cat $(RELEASE_DIR)/build.txt)"; \
	  printf '%-10s %s\n' threads "$(RELEASE_THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) RELEASE_JOBS=$(RELEASE_JOBS)"; \
	  printf '%-10s %s\n' started "$$started"; \
	  printf '%-10s %s\n' ended "$$ended"; \
	  printf '%-10s %s\n' elapsed "$$(clock $$(( ended_at - started_at )))"; \
	  echo; \
	  printf '%-26s %-6s %5s %9s  %s\n' step result exit elapsed verdict; \
	  $(foreach step,$(RELEASE_STEPS),line $(step) $(call release_kind,$(step)) "$(call release_needs,$(step))";) \
	  echo; \
	  if [ -z "$$failed" ]; then echo "RELEASE PASS"; else echo "RELEASE FAIL:$$failed"; fi; \
	} > $$summary; \
	cat $$summary; \
	test -z "$$failed"
endef

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------

# The release starts from an empty flow folder, so that every stage of both
# levels, the ECO rounds included, is built from this checkout.
signoff:
	@if [ "$(SIGNOFF_REUSE)" != 1 ] && [ -n "$$(find -H $(BUILD) -type f -print -quit 2>/dev/null)" ]; then \
	  echo "signoff: $(BUILD) already holds stage outputs, for example"; \
	  find -H $(BUILD) -type f 2>/dev/null | head -n 5 | sed 's/^/  /' || true; \
	  echo "signoff: the release run starts from an empty $(BUILD); give SIGNOFF_REUSE=1 to build on them"; \
	  exit 1; \
	fi
	@mkdir -p $(RELEASE_DIR)
	@rm -f $(RELEASE_DIR)/*.log $(RELEASE_DIR)/*.status $(RELEASE_DIR)/*.txt
	@if [ -n "$$(find -H $(BUILD) -type f -print -quit 2>/dev/null)" ]; then \
	   echo "on the stage outputs already in $(BUILD) (SIGNOFF_REUSE=1)"; \
	 else echo "from an empty $(BUILD)"; fi > $(RELEASE_DIR)/build.txt
	@echo "$$(date +%s) $$(date '+%F %T')" > $(RELEASE_DIR)/started.txt
	@if [ -z "$$(git status --porcelain 2>/dev/null)" ]; then tree=clean; \
	 else tree="modified, $$(git status --porcelain | wc -l) paths"; fi; \
	 echo "$$(git rev-parse HEAD) (tree $$tree)" > $(RELEASE_DIR)/commit.txt
	@$(MAKE) --no-print-directory -k -j$(RELEASE_JOBS) release-steps RELEASE_DIR=$(RELEASE_DIR) || true
	@echo "$$(date +%s) $$(date '+%F %T')" > $(RELEASE_DIR)/ended.txt
	@$(release_summary)

# The summary again, from the logs of a release run that has ended. A run
# without an end time takes that of its last step.
signoff-summary:
	test -s $(RELEASE_DIR)/started.txt
	@if [ ! -s $(RELEASE_DIR)/ended.txt ]; then \
	  last=$$(ls -t $(RELEASE_DIR)/*.status | head -n 1); \
	  echo "$$(date -r $$last +%s) $$(date -r $$last '+%F %T')" > $(RELEASE_DIR)/ended.txt; \
	fi
	@$(release_summary)

# One stubbed check that fails must fail the run, and the same run with
# every stub passing must pass.
signoff-bad:
	mkdir -p build/release-dry
	$(MAKE) --no-print-directory signoff SIGNOFF_DRY=1 SIGNOFF_REUSE=1 RELEASE_DIR=build/release-dry/pass \
	  > build/release-dry/pass.log 2>&1 \
	  || { cat build/release-dry/pass.log; echo "signoff failed with every stub passing"; exit 1; }
	grep -q '^RELEASE PASS$$' build/release-dry/pass/summary.txt
	$(MAKE) --no-print-directory signoff SIGNOFF_DRY=1 SIGNOFF_REUSE=1 SIGNOFF_DRY_FAIL=idle-power \
	  RELEASE_DIR=build/release-dry/fail > build/release-dry/fail.log 2>&1 \
	  && { cat build/release-dry/fail.log; echo "signoff passed a failing check"; exit 1; } || true
	grep -E '^idle-power +FAIL +1 +[0-9:]+ +IDLE POWER FAIL$$' build/release-dry/fail/summary.txt
	grep '^RELEASE FAIL: idle-power$$' build/release-dry/fail/summary.txt
	$(MAKE) --no-print-directory signoff SIGNOFF_DRY=1 SIGNOFF_REUSE=1 SIGNOFF_DRY_OPEN=signoff-exm \
	  RELEASE_DIR=build/release-dry/open > build/release-dry/open.log 2>&1 \
	  && { cat build/release-dry/open.log; echo "signoff passed an open sign-off"; exit 1; } || true
	grep '^RELEASE FAIL: signoff-exm$$' build/release-dry/open/summary.txt
	grep -E '^signoff-exm_bank +PASS +0 +[0-9:]+ +SIGNOFF PASS signoff-exm_bank: stub$$' build/release-dry/open/summary.txt
	test $$(grep -cE '^[a-z_-]+ +PASS ' build/release-dry/fail/summary.txt) -eq $$(( $(words $(RELEASE_STEPS)) - 1 ))
	@echo "SIGNOFF BAD PASS: the release run fails on one failing check"

# ----------------------------------------------------------------------------
# Floorplan picture
# ----------------------------------------------------------------------------

# The picture in runs/ is generated by this rule. It reads the routed DEF
# of both levels as they stand and never starts the flow.
floorplan-image: flow/scripts/floorplan_image.py
	test -s $(TOP)/6_final.def -a -s $(BANK)/6_final.def
	top_lefs=$$(. $(TOP)/stage.env && echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS); \
	bank_lefs=$$(. $(BANK)/stage.env && echo $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS); \
	$(PYTHON_EXE) flow/scripts/floorplan_image.py $(TOP)/6_final.def runs/exm_floorplan.png \
	  --lefs $$top_lefs --partition $(BANK)/6_final.def --partition-lefs $$bank_lefs 2>&1 \
	  | sed '/^Warning: No mapping for layer/d'
