# ============================================================================
# views.mk : hand-off views of both levels, abstract error
# ============================================================================

.PHONY: views views-check views-bad abstract-error abstract-error-bad

VIEWS            ?= build/views
VIEWS_BAD        ?= build/views-bad
VIEW_WORK        := $(VIEWS)/work
SIGNOFF_OUT_BANK ?= build/signoff/exm_bank
SIGNOFF_OUT_TOP  ?= build/signoff/exm

# Every view names the run and the commit that it came from. Each level can
# be given its own run.
ifndef VIEW_COMMIT
VIEW_COMMIT   := $(shell git rev-parse --short HEAD)
endif
VIEW_RUN      ?= unrecorded
VIEW_RUN_BANK ?= $(VIEW_RUN)
VIEW_RUN_TOP  ?= $(VIEW_RUN)

# One thread per session, at most three sessions at a time.
VIEW_OPENROAD := openroad -no_splash -threads 1 -exit
VIEW_STA      := sta -no_splash -threads 1 -exit

VIEW_CORNERS := SS TT FF
VIEW_MODES   := func shift
VIEW_SCRIPTS := $(SCRIPTS)/top_abstract.tcl $(SCRIPTS)/view_ocv.tcl $(SCRIPTS)/open.tcl $(SCRIPTS)/handoff_sdc.tcl \
                $(SCRIPTS)/handoff_readback.tcl $(SCRIPTS)/split_power_pins.py scripts/check_report.tcl

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

view_flow.exm_bank    := $(BANK)
view_flow.exm         := $(TOP)
view_signoff.exm_bank  = $(SIGNOFF_OUT_BANK)
view_signoff.exm       = $(SIGNOFF_OUT_TOP)
view_run.exm_bank      = $(VIEW_RUN_BANK)
view_run.exm           = $(VIEW_RUN_TOP)

# The top's sessions take the partition's hand-off Liberty of their corner
# in place of the views under the top's flow.
view_bank_lib.exm_bank.SS :=
view_bank_lib.exm_bank.TT :=
view_bank_lib.exm_bank.FF :=
view_bank_lib.exm.SS := $(VIEWS)/exm_bank/exm_bank_SS.lib
view_bank_lib.exm.TT := $(VIEWS)/exm_bank/exm_bank_TT.lib
view_bank_lib.exm.FF := $(VIEWS)/exm_bank/exm_bank_FF.lib

view_text_files = $(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef $(1)_$(corner).latency) \
  $(foreach mode,$(VIEW_MODES),$(1).$(mode).sdc)
view_files = $(1).gds $(call view_text_files,$(1))

# The partition's clock port takes the slew that the top's bank clock gates
# deliver at SS, TT and FF (run 156), in place of an ideal edge, which read
# its clock-to-output 6 to 12 ps short at SS. The top's clock ports keep the
# ideal edge, since the chip's clock tree drives them.
view_clock_slew.exm_bank := slow:42 typical:30 fast:24
view_clock_slew.exm      :=

view_corner.SS := slow
view_corner.TT := typical
view_corner.FF := fast

# Shell words: the kit's libraries of a level with the partition's own
# replaced. $(1) level, $(2) SLOW or FAST, $(3) corner.
view_libs = $$(. $(view_flow.$(1))/stage.env; \
  for lib in $$$(2)_LIB_FILES; do case $$lib in (*/exm_bank_*) ;; (*) printf '%s ' $$lib ;; esac; done) \
  $(view_bank_lib.$(1).$(3))

# A text view starts with three comment lines: $(1) comment start, $(2)
# end, $(3) level, $(4) file, $(5) contents, $(6) source.
define view_header
{ echo '$(1) $(4) : $(5)$(2)'; \
  echo '$(1) run $(view_run.$(3)), commit $(VIEW_COMMIT)$(2)'; \
  echo '$(1) written by make views from $(6)$(2)'; }
endef

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

# The sources are read where the flow and sign-off left them and are never
# prerequisites, so that make views starts no flow stage. The stamp holds
# the run and commit and the sources' sha256.
define view_level
$(VIEW_WORK)/$(1)/sources.stamp: FORCE
	@mkdir -p $$(@D)/logs $(VIEWS)/$(1)
	@{ echo 'run $(view_run.$(1)), commit $(VIEW_COMMIT), clock slew $(view_clock_slew.$(1))'; \
	   sha256sum $(view_flow.$(1))/6_final.odb $(view_flow.$(1))/6_final.v \
	     $(view_flow.$(1))/6_final.gds $(view_flow.$(1))/stage.env \
	     $(foreach corner,$(VIEW_CORNERS),$(view_signoff.$(1))/parasitics/$(corner).spef) \
	     $(foreach mode,$(VIEW_MODES),constraints/$(1).$(mode).sdc) $(VIEW_SCRIPTS); } \
	  > $$@.new || { rm -f $$@.new; echo "views: a source of $(1) is missing"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# The GDS is binary and has no header, so the MANIFEST alone names its run.
$(VIEWS)/$(1)/$(1).gds: $(VIEW_WORK)/$(1)/sources.stamp
	cp $(view_flow.$(1))/6_final.gds $$@

$(VIEWS)/$(1)/$(1).v: $(VIEW_WORK)/$(1)/sources.stamp
	$(call view_header,//,,$(1),$(1).v,final netlist with taps and fillers,$(view_flow.$(1))/6_final.v) \
	  > $$@.new
	cat $(view_flow.$(1))/6_final.v >> $$@.new
	mv $$@.new $$@

$(foreach corner,$(VIEW_CORNERS),
$(VIEWS)/$(1)/$(1)_$(corner).spef: $(VIEW_WORK)/$(1)/sources.stamp
	$(call view_header,//,,$(1),$(1)_$(corner).spef,extracted parasitics of the sign-off run at $(corner),$(view_signoff.$(1))/parasitics/$(corner).spef) \
	  > $$@.new
	cat $(view_signoff.$(1))/parasitics/$(corner).spef >> $$@.new
	mv $$@.new $$@
)

# One openroad session per corner, three at a time, through the partition's
# own view script. The LEF comes with the slow view. The hand-off views stay
# without the top flow's VIEW_OCV, whatever the command line sets.
$(VIEWS)/$(1)/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib \
  $(VIEWS)/$(1)/$(1)_$(corner).latency) &: $(VIEW_WORK)/$(1)/sources.stamp \
  $(view_bank_lib.$(1).SS) $(view_bank_lib.$(1).TT) $(view_bank_lib.$(1).FF)
	rm -rf $(VIEW_WORK)/$(1)/liberty && mkdir -p $(VIEW_WORK)/$(1)/liberty
	@echo "views: $(1) Liberty at $(VIEW_CORNERS) and LEF, logs in $(VIEW_WORK)/$(1)/logs"
	@status=0; pids=""; \
	for corner in $(VIEW_CORNERS); do \
	  case $$$$corner in SS) name=slow ;; TT) name=typical ;; FF) name=fast ;; esac; \
	  ( set -a && . $(view_flow.$(1))/stage.env && set +a && \
	    case $$$$corner in \
	      SS) SLOW_LIB_FILES="$$(call view_libs,$(1),SLOW,SS)" ;; \
	      TT) SLOW_LIB_FILES="$$(call view_libs,$(1),SLOW,TT)" ;; \
	      FF) FAST_LIB_FILES="$$(call view_libs,$(1),FAST,FF)" ;; \
	    esac; \
	    env VIEW_CORNER=$$$$name VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) VIEW_OCV=0 \
	      VIEW_CLOCK_SLEW_PS='$(view_clock_slew.$(1))' \
	      BANK_VIEW_SOURCE=$(view_flow.$(1))/6_final.odb \
	      BANK_VIEW_SPEF=$(view_signoff.$(1))/parasitics/$$$$corner.spef \
	      BANK_VIEWS=$(VIEW_WORK)/$(1)/liberty \
	      /usr/bin/time -f "views $(1) $$$$corner: %e s elapsed, %M KB peak" \
	      $(VIEW_OPENROAD) $(SCRIPTS)/top_abstract.tcl > $(VIEW_WORK)/$(1)/logs/liberty_$$$$corner.log 2>&1 ) & \
	  pids="$$$$pids $$$$!"; \
	done; \
	for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	tail -qn 1 $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(1)/logs/liberty_$(corner).log); \
	exit $$$$status
	$(if $(filter exm_bank,$(1)),python3 $(SCRIPTS)/split_power_pins.py $(VIEW_WORK)/$(1)/liberty/$(1).lef M6 $(POWER_PIN_PIECE))
	$(call view_header,#,,$(1),$(1).lef,abstract with pins and obstructions by layer,$(view_flow.$(1))/6_final.odb) \
	  > $(VIEWS)/$(1)/$(1).lef
	cat $(VIEW_WORK)/$(1)/liberty/$(1).lef >> $(VIEWS)/$(1)/$(1).lef
	$(foreach corner,$(VIEW_CORNERS),
	$(call view_header,/*, */,$(1),$(1)_$(corner).lib,timing model at $(corner) in mode func,$(view_flow.$(1))/6_final.odb) \
	  > $(VIEWS)/$(1)/$(1)_$(corner).lib
	cat $(VIEW_WORK)/$(1)/liberty/$(1)_$(view_corner.$(corner)).lib >> $(VIEWS)/$(1)/$(1)_$(corner).lib
	$(call view_header,#,,$(1),$(1)_$(corner).latency,mean register clock latency at $(corner) in ps,$(view_flow.$(1))/6_final.odb) \
	  > $(VIEWS)/$(1)/$(1)_$(corner).latency
	cat $(VIEW_WORK)/$(1)/liberty/$(1)_$(view_corner.$(corner)).latency >> $(VIEWS)/$(1)/$(1)_$(corner).latency)

# Each mode's SDC is read on the final database and written out, then read
# again in a fresh session with the hand-off netlist and SS parasitics alone,
# where it must raise no warning and give the same worst slacks.
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1).$(mode).sdc) &: $(VIEW_WORK)/$(1)/sources.stamp \
  $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1)_SS.spef $(view_bank_lib.$(1).SS) $(view_bank_lib.$(1).FF)
	rm -rf $(VIEW_WORK)/$(1)/sdc && mkdir -p $(VIEW_WORK)/$(1)/sdc
	@echo "views: $(1) SDC of modes $(VIEW_MODES), written and read back, logs in $(VIEW_WORK)/$(1)/logs"
	@status=0; \
	for task in write read; do \
	  pids=""; \
	  for mode in $(VIEW_MODES); do \
	    ( set -a && . $(view_flow.$(1))/stage.env && set +a && \
	      SLOW_LIB_FILES="$$(call view_libs,$(1),SLOW,SS)" && \
	      FAST_LIB_FILES="$$(call view_libs,$(1),FAST,FF)" && \
	      if [ $$$$task = write ]; then \
	        env VIEW_ODB=$(view_flow.$(1))/6_final.odb VIEW_SPEF=$(view_signoff.$(1))/parasitics/SS.spef \
	          VIEW_SDC=constraints/$(1).$$$$mode.sdc VIEW_OUT=$(VIEW_WORK)/$(1)/sdc/$(1).$$$$mode.sdc \
	          VIEW_SLACK=$(VIEW_WORK)/$(1)/sdc/$$$$mode.slack \
	          $(VIEW_OPENROAD) $(SCRIPTS)/handoff_sdc.tcl > $(VIEW_WORK)/$(1)/logs/sdc_$$$$mode.log 2>&1; \
	      else \
	        env VIEW_NETLIST=$(VIEWS)/$(1)/$(1).v VIEW_SPEF=$(VIEWS)/$(1)/$(1)_SS.spef \
	          VIEW_SDC=$(VIEW_WORK)/$(1)/sdc/$(1).$$$$mode.sdc VIEW_SLACK=$(VIEW_WORK)/$(1)/sdc/$$$$mode.slack \
	          $(VIEW_STA) $(SCRIPTS)/handoff_readback.tcl > $(VIEW_WORK)/$(1)/logs/readback_$$$$mode.log 2>&1; \
	      fi ) & \
	    pids="$$$$pids $$$$!"; \
	  done; \
	  for pid in $$$$pids; do wait $$$$pid || status=1; done; \
	  [ $$$$status -eq 0 ] || break; \
	done; \
	tail -qn 1 $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(1)/logs/sdc_$(mode).log); \
	grep -hE "^(PASS|FAIL|HANDOFF)" $(foreach mode,$(VIEW_MODES),$(VIEW_WORK)/$(1)/logs/readback_$(mode).log) || true; \
	exit $$$$status
	$(foreach mode,$(VIEW_MODES),
	$(call view_header,#,,$(1),$(1).$(mode).sdc,mode $(mode) with every value resolved,constraints/$(1).$(mode).sdc on $(view_flow.$(1))/6_final.odb) \
	  > $(VIEWS)/$(1)/$(1).$(mode).sdc
	cat $(VIEW_WORK)/$(1)/sdc/$(1).$(mode).sdc >> $(VIEWS)/$(1)/$(1).$(mode).sdc)

$(VIEWS)/$(1)/MANIFEST: $(addprefix $(VIEWS)/$(1)/,$(call view_files,$(1)))
	{ echo '# MANIFEST of the $(1) hand-off views, sha256 and file'; \
	  echo '# run $(view_run.$(1)), commit $(VIEW_COMMIT)'; \
	  sed 's/^/# source /' $(VIEW_WORK)/$(1)/sources.stamp | tail -n +2; \
	  cd $(VIEWS)/$(1) && sha256sum $(call view_files,$(1)); } > $$@.new
	mv $$@.new $$@
endef

$(foreach level,exm_bank exm,$(eval $(call view_level,$(level))))

# Three sessions at a time are the limit, so the levels and their groups of
# sessions run one after another even under make -j.
.NOTPARALLEL: views $(VIEWS)/exm_bank/MANIFEST $(VIEWS)/exm/MANIFEST

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Fails on a view that is missing, empty, without its run and commit in its
# first lines, or whose sha256 differs from the MANIFEST. $(1) folder, $(2)
# level.
define views_check
	status=0; folder=$(1); \
	stamp=$$( { sed -n 2p $$folder/MANIFEST 2>/dev/null || true; } | sed -n 's/^# \(run .*, commit .*\)$$/\1/p'); \
	if [ -z "$$stamp" ]; then \
	  echo "FAIL $(2)/MANIFEST: missing, or without its run and commit"; status=1; \
	else \
	  echo "views: $(2) $$stamp"; \
	  for file in $(call view_files,$(2)); do \
	    path=$$folder/$$file; \
	    if [ ! -e $$path ]; then echo "FAIL $(2)/$$file: missing"; status=1; continue; fi; \
	    if [ ! -s $$path ]; then echo "FAIL $(2)/$$file: empty"; status=1; continue; fi; \
	    case $$file in \
	      *.gds) [ "$$(head -c 4 $$path | od -An -tx1 | tr -d ' \n')" = 00060002 ] \
	               || { echo "FAIL $(2)/$$file: no GDS header record"; status=1; continue; } ;; \
	      *) head -n 3 $$path | grep -qF "$$stamp" \
	           || { echo "FAIL $(2)/$$file: no header with $$stamp"; status=1; continue; } ;; \
	    esac; \
	    sum=$$(awk -v name=$$file '$$2 == name { print $$1 }' $$folder/MANIFEST); \
	    if [ -z "$$sum" ]; then echo "FAIL $(2)/$$file: not in the MANIFEST"; status=1; continue; fi; \
	    if [ "$$(sha256sum < $$path | cut -c1-64)" != "$$sum" ]; then \
	      echo "FAIL $(2)/$$file: sha256 differs from the MANIFEST"; status=1; continue; \
	    fi; \
	    echo "PASS $(2)/$$file: $$(stat -c %s $$path) bytes"; \
	  done; \
	fi; \
	exit $$status
endef

views-check:
	@status=0; \
	( $(call views_check,$(VIEWS)/exm_bank,exm_bank) ) || status=1; \
	( $(call views_check,$(VIEWS)/exm,exm) ) || status=1; \
	if [ $$status -eq 0 ]; then echo "VIEWS CHECK PASS"; else echo "VIEWS CHECK FAIL"; fi; \
	exit $$status

views: $(VIEWS)/exm_bank/MANIFEST $(VIEWS)/exm/MANIFEST
	$(MAKE) --no-print-directory views-check VIEWS=$(VIEWS)

# A damaged copy of the partition's views must fail with each of its items.
VIEWS_BAD_ITEMS := "FAIL exm_bank/exm_bank_FF.spef: missing" "FAIL exm_bank/exm_bank.func.sdc: empty" \
                   "FAIL exm_bank/exm_bank_TT.lib: no header" "FAIL exm_bank/exm_bank.lef: sha256 differs" \
                   "FAIL exm_bank/exm_bank.gds: no GDS header"

# The damage is done to the last views that make views wrote, which are
# not rebuilt here.
views-bad:
	test -s $(VIEWS)/exm_bank/MANIFEST || { echo "views-bad: no views in $(VIEWS)/exm_bank"; exit 1; }
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	sh tests/cases/views_damage.sh $(VIEWS)/exm_bank $(VIEWS_BAD)/exm_bank
	@( $(call views_check,$(VIEWS_BAD)/exm_bank,exm_bank) ) > $(VIEWS_BAD)/check.log 2>&1 \
	  && { echo "views-check passed damaged views"; exit 1; } || true
	for line in $(VIEWS_BAD_ITEMS); do \
	  grep -q -- "^$$line" $(VIEWS_BAD)/check.log || { echo "views-bad: check.log lacks '$$line'"; exit 1; }; \
	done
	grep "^FAIL" $(VIEWS_BAD)/check.log
	@echo "VIEWS BAD PASS: views-check fails on the damaged views"

# ----------------------------------------------------------------------------
# Abstract error
# ----------------------------------------------------------------------------

# The top is timed twice in mode func: with each partition as its Liberty
# view and flat with both netlists, each on sign-off's SPEF. Each side ranks
# its own worst paths into and out of the partitions (setup at SS, hold at
# FF), then each side times every ranked path, and the report compares them.
ABSTRACT          ?= build/checks/abstract
ABSTRACT_BOUND_PS ?= 10
ABSTRACT_COUNT    ?= 10
ABSTRACT_PROBE    ?= u_bank3/res_rdata[13] u_bank3/cmd_key[2] u_bank1/cfg_seed[56]
ABSTRACT_VIEWS    ?= $(TOP_VIEWS)
ABSTRACT_JOBS     := 3


# $(1) side, $(2) corner, $(3) folder, $(4) bound.
abstract_env = $(call flat_env,$(2),func,$(3)) \
  FLAT_TOP_NETLIST=$(SIGNOFF_OUT_TOP)/layout/final.v FLAT_BANK_NETLIST=$(SIGNOFF_OUT_BANK)/layout/final.v \
  FLAT_TOP_SPEF=$(SIGNOFF_OUT_TOP)/parasitics/$(2).spef FLAT_BANK_SPEF=$(SIGNOFF_OUT_BANK)/parasitics/$(2).spef \
  ABSTRACT_SIDE=$(1) ABSTRACT_DIR=$(3) ABSTRACT_COUNT=$(ABSTRACT_COUNT) ABSTRACT_PROBE='$(ABSTRACT_PROBE)' \
  ABSTRACT_BANK_LIB_SS=$(ABSTRACT_VIEWS)/exm_bank_slow.lib ABSTRACT_BANK_LIB_FF=$(ABSTRACT_VIEWS)/exm_bank_fast.lib \
  ABSTRACT_BOUND_PS=$(4)

ABSTRACT_SESSIONS := views:SS views:FF flat:SS flat:FF

abstract-error:
	mkdir -p $(ABSTRACT)
	rm -f $(ABSTRACT)/*.keys $(ABSTRACT)/*.slacks $(ABSTRACT)/*.rpt $(ABSTRACT)/*.log \
	  $(ABSTRACT)/abstract_error.txt
	status=0; \
	for step in rank measure; do \
	  pids=""; \
	  for session in $(ABSTRACT_SESSIONS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(ABSTRACT_JOBS) ]; do sleep 2; done; \
	    side=$${session%%:*}; corner=$${session#*:}; \
	    ( env $(call abstract_env,$$side,$$corner,$(ABSTRACT),$(ABSTRACT_BOUND_PS)) ABSTRACT_STEP=$$step \
	      /usr/bin/time -f "abstract $$step $$side $$corner: %e s elapsed, %M KB peak" \
	      $(STA) scripts/abstract_error.tcl > $(ABSTRACT)/$${step}_$${side}_$$corner.log 2>&1 ) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for session in $(ABSTRACT_SESSIONS); do \
	    log=$(ABSTRACT)/$${step}_$${session%%:*}_$${session#*:}.log; \
	    grep -hE "^(PASS|FAIL|abstract:|ABSTRACT)" $$log || { echo "FAIL $$log has no result"; status=1; }; \
	  done; \
	  [ $$status -eq 0 ] || break; \
	done; \
	if [ $$status -eq 0 ]; then \
	  env $(call abstract_env,views,SS,$(ABSTRACT),$(ABSTRACT_BOUND_PS)) ABSTRACT_STEP=report \
	    $(STA) scripts/abstract_error.tcl > $(ABSTRACT)/report.log 2>&1 || status=1; \
	  grep -hE "^(PASS|FAIL|ABSTRACT)" $(ABSTRACT)/report.log || { echo "FAIL report.log has no result"; status=1; }; \
	fi; \
	if [ $$status -eq 0 ]; then echo "ABSTRACT ERROR PASS"; else echo "ABSTRACT ERROR FAIL"; fi; \
	exit $$status

# The bad cases read the last run's slacks against a bound of 0 ps, and time
# the views without the partition's Liberty.
ABSTRACT_BAD := $(ABSTRACT)/bad

abstract-error-bad:
	rm -rf $(ABSTRACT_BAD) && mkdir -p $(ABSTRACT_BAD)
	for corner in SS FF; do \
	  for side in views flat; do \
	    test -s $(ABSTRACT)/$${side}_$$corner.slacks || { echo "abstract-error-bad: run make abstract-error first"; exit 1; }; \
	    cp $(ABSTRACT)/$${side}_$$corner.slacks $(ABSTRACT_BAD)/; \
	  done; \
	done
	env $(call abstract_env,views,SS,$(ABSTRACT_BAD),0) ABSTRACT_STEP=report \
	  $(STA) scripts/abstract_error.tcl > $(ABSTRACT_BAD)/bound.log 2>&1 \
	  && { echo "abstract_error passed a bound of 0 ps"; exit 1; } || true
	grep -qE "^FAIL (setup|hold)/.*at most 0\)" $(ABSTRACT_BAD)/bound.log
	grep -q "^ABSTRACT ERROR FAIL" $(ABSTRACT_BAD)/bound.log
	grep -hE "^FAIL" $(ABSTRACT_BAD)/bound.log | head -n 5
	env $(call abstract_env,views,FF,$(ABSTRACT_BAD),$(ABSTRACT_BOUND_PS)) ABSTRACT_STEP=rank \
	  ABSTRACT_BANK_LIB_FF=$(ABSTRACT_BAD)/missing.lib \
	  $(STA) scripts/abstract_error.tcl > $(ABSTRACT_BAD)/missing.log 2>&1 \
	  && { echo "abstract_error passed without the partition's Liberty"; exit 1; } || true
	grep -q "^FAIL abstract_error: ABSTRACT_BANK_LIB" $(ABSTRACT_BAD)/missing.log
	grep -hE "^FAIL" $(ABSTRACT_BAD)/missing.log
	@echo "ABSTRACT ERROR BAD PASS: the check fails on both bad inputs"

# ----------------------------------------------------------------------------
# Hold merge of the partition views
# ----------------------------------------------------------------------------

.PHONY: view-merge-check

view-merge-check:
	tclsh scripts/view_merge_check.tcl tests/cases/view_merge.lib

# ----------------------------------------------------------------------------
# Clock slew setting on bad values
# ----------------------------------------------------------------------------

# Each value must stop the view script with its own message before it
# reads the partition.
VIEW_SLEW_BAD_CASES := slow:fast=is.not.corner:ps typical:30=names.no.slew.for.the.slow.corner

.PHONY: view-clock-slew-bad

view-clock-slew-bad:
	mkdir -p $(BUILD)/check_bad
	for entry in $(VIEW_SLEW_BAD_CASES); do \
	  value=$${entry%%=*}; message=$$(echo $${entry#*=} | tr . ' '); \
	  log=$(BUILD)/check_bad/view_slew_$$(echo $$value | tr : _).log; \
	  ( set -a && . $(BANK)/stage.env && set +a && \
	    env VIEW_CORNER=slow VIEW_CLOCK_SLEW_PS="$$value" BANK_VIEW_SOURCE=missing.odb \
	    $(VIEW_OPENROAD) $(SCRIPTS)/top_abstract.tcl ) > $$log 2>&1 \
	    && { echo "the view script took VIEW_CLOCK_SLEW_PS=$$value"; exit 1; }; \
	  grep -F "$$message" $$log || { echo "the view script stopped on $$value without its message"; exit 1; }; \
	done
	@echo "VIEW CLOCK SLEW BAD PASS: the view script refuses both bad values"

# ----------------------------------------------------------------------------
# OCV in the partition views
# ----------------------------------------------------------------------------

# The slow and fast views of the top's flow against the partition's own
# derated timing, on about twenty pins of each kind. Only views written with
# VIEW_OCV=1 can pass.
VIEW_OCV_CHECK    ?= build/checks/view_ocv
VIEW_OCV_VIEWS    ?= $(TOP_VIEWS)
VIEW_OCV_BOUND_PS ?= 0.5

view_ocv_env = VIEW_CORNER=$(1) VIEW_CHECK_LIB=$(2) VIEW_OCV_BOUND_PS=$(VIEW_OCV_BOUND_PS) \
  VIEW_CHECK_PINS=20 VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) \
  VIEW_CHECK_NETLIST=$(BANK)/6_final.v VIEW_CHECK_SPEF=$(BANK_VIEW_SPEF) \
  VIEW_CHECK_SDC=constraints/exm_bank.func.sdc VIEW_CHECK_TOP_SDC=constraints/exm.func.sdc

.PHONY: view-ocv-check view-ocv-check-bad

view-ocv-check:
	mkdir -p $(VIEW_OCV_CHECK)
	status=0; pids=""; \
	for corner in slow fast; do \
	  ( set -a && . $(BANK)/stage.env && set +a && \
	    env $(call view_ocv_env,$$corner,$(VIEW_OCV_VIEWS)/exm_bank_$$corner.lib) \
	    $(VIEW_STA) scripts/view_ocv_check.tcl > $(VIEW_OCV_CHECK)/$$corner.log 2>&1 ) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast; do \
	  grep -hE "^(PASS|FAIL|INFO|VIEW)" $(VIEW_OCV_CHECK)/$$corner.log \
	    || { echo "FAIL $(VIEW_OCV_CHECK)/$$corner.log has no result"; status=1; }; \
	done; \
	exit $$status

# The fast view written without the derates must fail on its figures, also
# when it is marked as written with them.
VIEW_OCV_BAD := $(VIEW_OCV_CHECK)/bad

view-ocv-check-bad:
	rm -rf $(VIEW_OCV_BAD) && mkdir -p $(VIEW_OCV_BAD)
	set -a && . $(BANK)/stage.env && set +a && \
	  env VIEW_CORNER=fast VIEW_INPUT_SLEW_PS=$(VIEW_INPUT_SLEW_PS) VIEW_OCV=0 \
	  BANK_VIEW_SOURCE=$(BANK_VIEW_SOURCE) BANK_VIEW_SPEF=$(BANK_VIEW_SPEF) BANK_VIEWS=$(VIEW_OCV_BAD) \
	  $(VIEW_OPENROAD) $(SCRIPTS)/top_abstract.tcl > $(VIEW_OCV_BAD)/view.log 2>&1
	sed 's/^\(  comment *: \)"";/\1"VIEW_OCV 1: forged";/' $(VIEW_OCV_BAD)/exm_bank_fast.lib > $(VIEW_OCV_BAD)/forged.lib
	grep -q '"VIEW_OCV 1: forged"' $(VIEW_OCV_BAD)/forged.lib
	set -a && . $(BANK)/stage.env && set +a && \
	  env $(call view_ocv_env,fast,$(VIEW_OCV_BAD)/forged.lib) \
	  $(VIEW_STA) scripts/view_ocv_check.tcl > $(VIEW_OCV_BAD)/check.log 2>&1 \
	  && { echo "view_ocv_check passed a view without the derates"; exit 1; } || true
	grep -q "^PASS view_ocv/marked" $(VIEW_OCV_BAD)/check.log
	grep -q "^FAIL view_ocv/input_hold" $(VIEW_OCV_BAD)/check.log
	grep -q "^VIEW OCV CHECK FAIL" $(VIEW_OCV_BAD)/check.log
	grep -hE "^FAIL" $(VIEW_OCV_BAD)/check.log
	@echo "VIEW OCV CHECK BAD PASS: the check fails on a view without the derates"
