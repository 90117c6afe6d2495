# Timing and clock reports of both levels, modes func and shift, at SS, TT and FF
#
#   make reports        both levels, the flat timing figures and a summary table
#   make reports-tile   the tile from REPORTS_TILE_RESULTS
#   make reports-top    the top from REPORTS_TOP_RESULTS, on the tile views in REPORTS_TILE_VIEWS
#
# The reports read the final databases as they stand and start no flow step.
# A timing miss is reported. A session that fails, or a report that lacks one
# of its sections, fails the target once every session has run.

REPORTS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPORTS_OUT ?= build/reports
REPORTS_THREADS ?= 4
REPORTS_MODES := func shift
REPORTS_CORNERS := SS TT FF

# Databases
REPORTS_TILE_RESULTS ?= $(TILE_FINAL)
REPORTS_TILE_ODB ?= $(REPORTS_TILE_RESULTS)/6_final.odb
REPORTS_TILE_SPEF ?= $(REPORTS_TILE_RESULTS)/6_final.spef
REPORTS_TOP_RESULTS ?= $(TOP_FINAL)
REPORTS_TOP_ODB ?= $(REPORTS_TOP_RESULTS)/6_final.odb
REPORTS_TOP_SPEF ?= $(REPORTS_TOP_RESULTS)/6_final.spef

# The top is timed on the tile views that it was built with. The tile's
# register arrivals for the top's insertion and link skew come from the
# database that those views were written from.
REPORTS_TILE_VIEWS ?= $(TOP_TILE_DIR)
REPORTS_VIEWS_ODB ?= $(REPORTS_TILE_VIEWS)/6_final.odb
REPORTS_VIEWS_SPEF ?= $(REPORTS_TILE_VIEWS)/6_final.spef
reports_view_SS := slow
reports_view_TT := typical
reports_view_FF := fast

REPORTS_STAGGER := $(TARGETS_DIR)/stagger.tcl
REPORTS_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(REPORTS_THREADS)

# Sessions, one report each
REPORTS_TILE_SESSIONS := $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS), \
  $(REPORTS_OUT)/xbar_tile/$(mode).$(corner).rpt))
REPORTS_VIEW_SESSIONS := $(foreach corner,$(REPORTS_CORNERS),$(REPORTS_OUT)/tile_views/$(corner).rpt)
REPORTS_TOP_SESSIONS := $(foreach mode,$(REPORTS_MODES),$(foreach corner,$(REPORTS_CORNERS), \
  $(REPORTS_OUT)/xbar_top/$(mode).$(corner).rpt))

# scan_en's arrival at its loads (rules at the end of this file)
REPORTS_SCAN_EN_SESSIONS := $(foreach corner,$(REPORTS_CORNERS),$(REPORTS_OUT)/xbar_top/scan_en.$(corner).rpt)

REPORTS_TILE_SECTIONS := Source Parasitics Constraint_checks Slack_by_clock Slack_by_port_group \
  Worst_paths Clock_insertion_by_register_group Clock_skew Summary End_of_report
REPORTS_VIEW_SECTIONS := Source Parasitics Constraint_checks Clock_insertion_by_register_group \
  Clock_skew Summary End_of_report
REPORTS_TOP_SECTIONS := Source Parasitics Constraint_checks Slack_by_clock Slack_by_port_group \
  Worst_paths Clock_insertion_by_register_group Tile_clock_pins Clock_mux_outputs \
  Skew_between_linked_tiles Summary End_of_report

reports_mode = $(word 1,$(subst ., ,$*))
reports_corner = $(lastword $(subst ., ,$*))

# Fail unless report $(1) holds every section of $(2), whose titles are
# written with underscores for spaces
define reports_sections
  missing=""; \
  for section in $(2); do \
    grep -q "^== $${section//_/ }$$" $(1) || missing="$$missing $$section"; \
  done; \
  if [ -n "$$missing" ]; then echo "$(1): no section$$missing"; exit 1; fi
endef

# Run script $(1) with the settings $(2) into report $(3)
define reports_session
  mkdir -p $(dir $(3)); rm -f $(3); \
  if ! env $(2) REPORT=$(3) $(REPORTS_OPENROAD) $(REPORTS_DIR)/$(1) \
      > $(3:.rpt=.log) 2>&1; then \
    echo "$(3): openroad failed: $$(grep -m1 -E '^FAIL |^Error|ERROR' $(3:.rpt=.log)) (log $(3:.rpt=.log))"; \
    exit 1; \
  fi
endef

.PHONY: reports reports-tile reports-top reports-table reports-flat reports-scan-en-broken

$(REPORTS_OUT)/xbar_tile/%.rpt: FORCE
	@$(call reports_session,tile.tcl,LEVEL=xbar_tile MODE=$(reports_mode) CORNER=$(reports_corner) \
	  LIBERTY='$(call targets_liberty,$(reports_corner))' ODB=$(REPORTS_TILE_ODB) SPEF=$(REPORTS_TILE_SPEF) \
	  SDC=constraints/xbar_tile.$(reports_mode).sdc,$@)
	@$(call reports_sections,$@,$(REPORTS_TILE_SECTIONS))

$(REPORTS_OUT)/tile_views/%.rpt: FORCE
	@$(call reports_session,tile.tcl,LEVEL=xbar_tile MODE=func CORNER=$* LATENCY_ONLY=1 \
	  LIBERTY='$(call targets_liberty,$*)' ODB=$(REPORTS_VIEWS_ODB) SPEF=$(REPORTS_VIEWS_SPEF) \
	  SDC=constraints/xbar_tile.func.sdc LATENCY_FILE=$(@D)/link_latency.$*.txt,$@)
	@$(call reports_sections,$@,$(REPORTS_VIEW_SECTIONS))

# In shift the stagger script runs first, where it exists, and the top's
# report takes its result lines
$(REPORTS_OUT)/xbar_top/%.rpt: FORCE
	@stagger_log=""; \
	if [ $(reports_mode) = shift ] && [ -r $(REPORTS_STAGGER) ]; then \
	  mkdir -p $(@D); stagger_log=$(@D)/stagger.$(reports_corner).log; \
	  LIBERTY='$(top_liberty)' ODB=$(REPORTS_TOP_ODB) SPEF=$(REPORTS_TOP_SPEF) \
	    SDC=constraints/xbar_top.shift.sdc CORNER=$(reports_corner) \
	    $(REPORTS_OPENROAD) $(REPORTS_STAGGER) > $$stagger_log 2>&1; \
	fi; \
	$(call reports_session,top.tcl,LEVEL=xbar_top MODE=$(reports_mode) CORNER=$(reports_corner) \
	  LIBERTY='$(top_liberty)' ODB=$(REPORTS_TOP_ODB) SPEF=$(REPORTS_TOP_SPEF) \
	  SDC=constraints/xbar_top.$(reports_mode).sdc STAGGER_LOG=$$stagger_log \
	  TILE_LATENCY=$(REPORTS_OUT)/tile_views/link_latency.$(reports_corner).txt,$@)
	@$(call reports_sections,$@,$(REPORTS_TOP_SECTIONS) $(if $(filter shift,$(reports_mode)),Scan_stagger))

top_liberty = $(call targets_liberty,$(reports_corner)) \
  $(REPORTS_TILE_VIEWS)/xbar_tile_$(reports_view_$(reports_corner)).lib

# Every session runs in a make of its own, so that one failure stops no
# other. The summary table follows, and the target fails at the end if a
# session failed.
reports-tile: REPORTS_CLEAN := $(REPORTS_OUT)/xbar_tile
reports-tile: REPORTS_RUN := $(REPORTS_TILE_SESSIONS)
reports-tile: REPORTS_SHOWN := $(REPORTS_TILE_SESSIONS)
reports-top: REPORTS_CLEAN := $(REPORTS_OUT)/xbar_top $(REPORTS_OUT)/tile_views
reports-top: REPORTS_RUN := $(REPORTS_VIEW_SESSIONS) $(REPORTS_TOP_SESSIONS) $(REPORTS_SCAN_EN_SESSIONS)
reports-top: REPORTS_SHOWN := $(REPORTS_TOP_SESSIONS)
reports: REPORTS_CLEAN := $(REPORTS_OUT)
reports: REPORTS_RUN := $(REPORTS_TILE_SESSIONS) $(REPORTS_VIEW_SESSIONS) $(REPORTS_TOP_SESSIONS) \
  $(REPORTS_SCAN_EN_SESSIONS)
reports: REPORTS_SHOWN := $(REPORTS_TILE_SESSIONS) $(REPORTS_TOP_SESSIONS)

reports reports-tile reports-top:
	@rm -rf $(REPORTS_CLEAN)
	@failed=""; \
	for report in $(REPORTS_RUN); do \
	  $(MAKE) --no-print-directory $$report || failed="$$failed $$report"; \
	done; \
	$(MAKE) --no-print-directory reports-table REPORTS_TABLE='$(REPORTS_SHOWN)'; \
	$(if $(filter reports,$@),$(MAKE) --no-print-directory reports-flat;) \
	if [ -n "$$failed" ]; then echo "$@: failed:$$failed"; exit 1; fi; \
	echo "$@: every report written"

# Summary table, times in ps
reports-table:
	@mkdir -p $(REPORTS_OUT); \
	{ echo "level mode corner setup_WNS setup_TNS failing hold_WNS hold_TNS failing insertion skew note"; \
	  for report in $(REPORTS_TABLE); do \
	    line=$$(grep -s -m1 '^SUMMARY ' $$report | cut -d' ' -f2-); \
	    if [ -z "$$line" ]; then \
	      name=$$(basename $$report .rpt); \
	      line="$$(basename $$(dirname $$report)) $${name/./ } failed - - - - - - - -"; \
	    fi; \
	    echo "$$line"; \
	  done; } | column -t | tee $(REPORTS_OUT)/summary.txt

# Flat timing is its own target (make flat-timing). Its figures are shown
# where its outputs exist.
reports-flat:
	@mkdir -p $(REPORTS_OUT); \
	{ echo "Flat timing across the hierarchy, from make flat-timing ($(FLAT_TOP)/layout/final.v with" \
	    "$(FLAT_TILE)/layout/final.v in every tile):"; \
	  for case in $(FLAT_CASES); do \
	    log=$(FLAT_OUT)/$$case.log; \
	    if [ ! -r $$log ]; then \
	      echo "  $$case: no output in $(FLAT_OUT)"; continue; \
	    fi; \
	    echo "  $$case, log written $$(date -r $$log '+%Y-%m-%d %H:%M'):"; \
	    if grep -q '^FLAT' $$log; then \
	      grep '^FLAT' $$log | sed 's/^/    /'; \
	    else \
	      echo "    no result line in $$log"; \
	    fi; \
	    grep -s '^tns' $(FLAT_OUT)/$$case.rpt | sed 's/^/    setup /' || true; \
	  done; } | tee $(REPORTS_OUT)/flat.txt

# scan_en's arrival at its loads, flat across the hierarchy on sign-off's
# netlists and parasitics (as make flat-timing reads them), at each corner
reports_scan_en = CORNER=$(1) FLOW_HOME=$(FLOW_HOME) \
  TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(2) \
  TILE_NETLIST=$(FLAT_TILE)/layout/final.v TILE_SPEF=$(FLAT_TILE)/parasitics/$(1).spef \
  REPORT=$(3) sta -no_init -exit $(REPORTS_DIR)/scan_en.tcl

$(REPORTS_OUT)/xbar_top/scan_en.%.rpt: FORCE
	@mkdir -p $(dir $@)
	@rm -f $@
	@$(call reports_scan_en,$*,$(FLAT_TOP)/parasitics/$*.spef,$@) > $(@:.rpt=.log) 2>&1; \
	  status=$$?; grep '^SCAN_EN' $(@:.rpt=.log); \
	  if [ $$status -ne 0 ] || ! grep -q '^Latest: ' $@ 2>/dev/null; then \
	    echo "FAIL $@: the session failed"; tail -n 3 $(@:.rpt=.log); exit 1; \
	  fi

# Bad inputs, where the report must fail: a missing parasitics file, and a
# corner that the kit does not have
reports-scan-en-broken:
	@mkdir -p $(REPORTS_OUT)/broken; failed=0; \
	for case in "SS missing.spef" "XX $(FLAT_TOP)/parasitics/SS.spef"; do \
	  set -- $$case; \
	  if $(call reports_scan_en,$$1,$$2,$(REPORTS_OUT)/broken/scan_en.rpt) > $(REPORTS_OUT)/broken/scan_en.log 2>&1; then \
	    echo "FAIL scan_en report passed on corner $$1 with $$2"; failed=1; \
	  else \
	    echo "ok   scan_en report failed on corner $$1 with $$2: $$(grep -m1 '^SCAN_EN FAIL' $(REPORTS_OUT)/broken/scan_en.log)"; \
	  fi; \
	done; \
	exit $$failed
