# Targets that sign-off does not measure, checked on the final databases
#
#   make check-targets-tile      clock, cell and IR targets of the tile
#   make check-targets-top       the same at the top, from the tile's results
#   make check-targets-selftest  each script on a bad input, where it must fail
#   make check-stagger           the top's scan phases and phase joins in shift

TARGETS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
TARGETS_OUT ?= build/targets
TARGETS_THREADS ?= 4

# Databases and constraints
# The signed-off tile (the ECO's result); its floorplan is the base build's
TARGETS_TILE_RESULTS ?= $(TILE_FINAL)
TARGETS_TILE_ODB ?= $(TARGETS_TILE_RESULTS)/6_final.odb
TARGETS_TILE_SPEF ?= $(TARGETS_TILE_RESULTS)/6_final.spef
TARGETS_TILE_FLOORPLAN_ODB ?= $(TILE_RESULTS)/2_floorplan.odb
TARGETS_TILE_FUNC_SDC ?= constraints/xbar_tile.func.sdc
TARGETS_TILE_SHIFT_SDC ?= constraints/xbar_tile.shift.sdc

TARGETS_TOP_RESULTS ?= $(TOP_FINAL)
TARGETS_TOP_ODB ?= $(TARGETS_TOP_RESULTS)/6_final.odb
TARGETS_TOP_SPEF ?= $(TARGETS_TOP_RESULTS)/6_final.spef
TARGETS_TOP_FLOORPLAN_ODB ?= $(TOP_RESULTS)/2_floorplan.odb
TARGETS_TOP_FUNC_SDC ?= constraints/xbar_top.func.sdc
TARGETS_TOP_SHIFT_SDC ?= constraints/xbar_top.shift.sdc
TARGETS_TOP_TILE_LIB ?= $(or $(TOP_TILE_LIB),$(TARGETS_TILE_RESULTS)/xbar_tile_place_slow.lib)

# Loads
#
# Each load is the SAIF file of its workload on the final netlist, made by
# scripts/activity/activity.mk, with the level's own instance as its scope.
# They are set here and not taken from the environment, so that only the
# command line can replace them. One toggle rate per clock period for every
# net is accepted there for a quick estimate (TARGETS_TILE_FUNC_ACTIVITY=0.2
# TARGETS_TILE_SHIFT_ACTIVITY=0.5): random video at three words in eight
# cycles toggles a data bit about 0.19 times a cycle, and random fill
# toggles every scan flop in half of the shift cycles.
TARGETS_TILE_FUNC_ACTIVITY := build/activity/xbar_tile/func.saif
TARGETS_TILE_SHIFT_ACTIVITY := build/activity/xbar_tile/shift.saif
TARGETS_TILE_ACTIVITY_SCOPE := xbar_tile
TARGETS_TOP_FUNC_ACTIVITY := build/activity/xbar_top/func.saif
TARGETS_TOP_SHIFT_ACTIVITY := build/activity/xbar_top/shift.saif
TARGETS_TOP_ACTIVITY_SCOPE := xbar_top

# Liberty: SS for the clock figures, TT for power and IR drop
TARGETS_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
targets_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(TARGETS_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
TARGETS_SS_LIBERTY := $(call targets_liberty,SS)
TARGETS_TT_LIBERTY := $(call targets_liberty,TT)

TARGETS_OPENROAD := FLOW_HOME=$(FLOW_HOME) openroad -exit -no_init -threads $(TARGETS_THREADS)
TARGETS_TILE_OUT := $(TARGETS_OUT)/xbar_tile
TARGETS_TOP_OUT := $(TARGETS_OUT)/xbar_top

# Run script $(1) with the settings $(3), logging to $(2). The result lines
# are printed, and a failure is counted in the recipe's 'failed'.
define targets_run
  mkdir -p $(dir $(2)); \
  if env $(3) $(TARGETS_OPENROAD) $(TARGETS_DIR)/$(1) > $(2) 2>&1; then :; else failed=$$((failed + 1)); fi; \
  grep -E '^(PASS|FAIL|INFO) |^Heavier|: (PASS|FAIL)' $(2) || true; \
  echo "  log: $(2)";
endef

# Run script $(1) on a bad input ($(3)), logging to $(2). It must exit with
# an error and print a FAIL line that starts with $(4).
define targets_expect_failure
  mkdir -p $(dir $(2)); \
  if env $(3) $(TARGETS_OPENROAD) $(TARGETS_DIR)/$(1) > $(2) 2>&1; then \
    echo "selftest $(1): passed a bad input, log $(2)"; failed=$$((failed + 1)); \
  elif grep -q '^FAIL $(4)' $(2); then \
    echo "selftest $(1): fails as it must: $$(grep -m1 '^FAIL $(4)' $(2))"; \
  else \
    echo "selftest $(1): failed, but not with FAIL $(4), log $(2)"; failed=$$((failed + 1)); \
  fi;
endef

# Settings of each script. The IR limits are each level's share of the drop
# at 1.25 times the load: 0.4% and 2.0% at 1.0x, so 0.5% and 2.5%, and 3.0%
# for both levels together.
TARGETS_TILE_CLOCK_SETTINGS = LIBERTY='$(TARGETS_SS_LIBERTY)' ODB=$(TARGETS_TILE_ODB) \
  SPEF=$(TARGETS_TILE_SPEF) SDC=$(TARGETS_TILE_FUNC_SDC)
TARGETS_TILE_POWER_SETTINGS = LIBERTY='$(TARGETS_TT_LIBERTY)' ODB=$(TARGETS_TILE_ODB) \
  SPEF=$(TARGETS_TILE_SPEF) ACTIVITY_SCOPE=$(TARGETS_TILE_ACTIVITY_SCOPE)
TARGETS_TILE_IR_SETTINGS = $(TARGETS_TILE_POWER_SETTINGS) FEED=pins IR_LIMIT_PCT=0.5 \
  LOADS='$(TARGETS_TILE_OUT)/func.power $(TARGETS_TILE_OUT)/shift.power'

TARGETS_TOP_CLOCK_SETTINGS = LIBERTY='$(TARGETS_SS_LIBERTY) $(TARGETS_TOP_TILE_LIB)' \
  ODB=$(TARGETS_TOP_ODB) SPEF=$(TARGETS_TOP_SPEF) SDC=$(TARGETS_TOP_FUNC_SDC)
TARGETS_TOP_POWER_SETTINGS = LIBERTY='$(TARGETS_TT_LIBERTY) $(TARGETS_TOP_TILE_LIB)' \
  ODB=$(TARGETS_TOP_ODB) SPEF=$(TARGETS_TOP_SPEF) ACTIVITY_SCOPE=$(TARGETS_TOP_ACTIVITY_SCOPE)
TARGETS_TOP_IR_SETTINGS = $(TARGETS_TOP_POWER_SETTINGS) FEED=bumps IR_LIMIT_PCT=2.5 \
  LOADS='$(TARGETS_TOP_OUT)/func.power $(TARGETS_TOP_OUT)/shift.power' \
  TILE_IR=$(TARGETS_TILE_OUT)/ir/drop.txt

.PHONY: check-targets-tile check-targets-top check-targets-selftest \
  check-targets-selftest-tile check-targets-selftest-top

check-targets-tile: $(filter %.saif %.saif.gz %.vcd %.vcd.gz,$(TARGETS_TILE_FUNC_ACTIVITY) $(TARGETS_TILE_SHIFT_ACTIVITY))
	@rm -rf $(TARGETS_TILE_OUT); failed=0; \
	$(call targets_run,clock_tile.tcl,$(TARGETS_TILE_OUT)/clock.log, \
	  $(TARGETS_TILE_CLOCK_SETTINGS) LATENCY_FILE=$(TARGETS_TILE_OUT)/link_latency.txt) \
	$(call targets_run,cells.tcl,$(TARGETS_TILE_OUT)/cells.log, \
	  LEVEL=xbar_tile ODB=$(TARGETS_TILE_ODB) FLOORPLAN_ODB=$(TARGETS_TILE_FLOORPLAN_ODB)) \
	$(call targets_run,power.tcl,$(TARGETS_TILE_OUT)/func.power.log, \
	  $(TARGETS_TILE_POWER_SETTINGS) LOAD=func SDC=$(TARGETS_TILE_FUNC_SDC) \
	  ACTIVITY=$(TARGETS_TILE_FUNC_ACTIVITY) OUTPUT=$(TARGETS_TILE_OUT)/func.power) \
	$(call targets_run,power.tcl,$(TARGETS_TILE_OUT)/shift.power.log, \
	  $(TARGETS_TILE_POWER_SETTINGS) LOAD=shift SDC=$(TARGETS_TILE_SHIFT_SDC) \
	  ACTIVITY=$(TARGETS_TILE_SHIFT_ACTIVITY) OUTPUT=$(TARGETS_TILE_OUT)/shift.power) \
	$(call targets_run,ir.tcl,$(TARGETS_TILE_OUT)/ir.log, \
	  $(TARGETS_TILE_IR_SETTINGS) OUT_DIR=$(TARGETS_TILE_OUT)/ir) \
	if [ $$failed -ne 0 ]; then echo "check-targets-tile: FAIL ($$failed scripts)"; exit 1; fi; \
	echo "check-targets-tile: PASS"

# The top reads the tile's latency, power and drop, which must come from the
# tile's present database
check-targets-top: $(filter %.saif %.saif.gz %.vcd %.vcd.gz,$(TARGETS_TOP_FUNC_ACTIVITY) $(TARGETS_TOP_SHIFT_ACTIVITY))
	@for result in link_latency.txt func.power shift.power ir/drop.txt; do \
	  if [ ! $(TARGETS_TILE_OUT)/$$result -nt $(TARGETS_TILE_ODB) ]; then \
	    echo "FAIL setup: $(TARGETS_TILE_OUT)/$$result is missing or older than $(TARGETS_TILE_ODB): make check-targets-tile first"; \
	    exit 1; \
	  fi; \
	done
	@rm -rf $(TARGETS_TOP_OUT); failed=0; \
	$(call targets_run,clock_top.tcl,$(TARGETS_TOP_OUT)/clock.log, \
	  $(TARGETS_TOP_CLOCK_SETTINGS) TILE_LATENCY=$(TARGETS_TILE_OUT)/link_latency.txt) \
	$(call targets_run,cells.tcl,$(TARGETS_TOP_OUT)/cells.log, \
	  LEVEL=xbar_top ODB=$(TARGETS_TOP_ODB) FLOORPLAN_ODB=$(TARGETS_TOP_FLOORPLAN_ODB)) \
	$(call targets_run,power.tcl,$(TARGETS_TOP_OUT)/func.power.log, \
	  $(TARGETS_TOP_POWER_SETTINGS) LOAD=func SDC=$(TARGETS_TOP_FUNC_SDC) \
	  ACTIVITY=$(TARGETS_TOP_FUNC_ACTIVITY) OUTPUT=$(TARGETS_TOP_OUT)/func.power \
	  TILE_POWER=$(TARGETS_TILE_OUT)/func.power) \
	$(call targets_run,power.tcl,$(TARGETS_TOP_OUT)/shift.power.log, \
	  $(TARGETS_TOP_POWER_SETTINGS) LOAD=shift SDC=$(TARGETS_TOP_SHIFT_SDC) \
	  ACTIVITY=$(TARGETS_TOP_SHIFT_ACTIVITY) OUTPUT=$(TARGETS_TOP_OUT)/shift.power \
	  TILE_POWER=$(TARGETS_TILE_OUT)/shift.power) \
	$(call targets_run,ir.tcl,$(TARGETS_TOP_OUT)/ir.log, \
	  $(TARGETS_TOP_IR_SETTINGS) OUT_DIR=$(TARGETS_TOP_OUT)/ir) \
	if [ $$failed -ne 0 ]; then echo "check-targets-top: FAIL ($$failed scripts)"; exit 1; fi; \
	echo "check-targets-top: PASS"

# Bad inputs
#
# The tile's clock gets one slow clock buffer, the top reads a tile whose
# insertion and link registers are 300 ps later on one side, the cell limits
# drop to just below the figures of the last check, a hold cell of each
# level is renamed so that no counting rule takes it, an activity file is
# missing, the func activity is read under the top's scope, and the IR
# limits drop to 0.01%. Each part reads the results of its level's check.
TARGETS_SELFTEST_OUT := $(TARGETS_OUT)/selftest

check-targets-selftest: check-targets-selftest-tile check-targets-selftest-top check-scan-en-share-selftest

check-targets-selftest-tile: $(filter %.saif %.saif.gz %.vcd %.vcd.gz,$(TARGETS_TILE_FUNC_ACTIVITY))
	@test -r $(TARGETS_TILE_OUT)/cells.log || { echo "FAIL setup: make check-targets-tile first"; exit 1; }
	@rm -rf $(TARGETS_SELFTEST_OUT)/xbar_tile; failed=0; \
	$(call targets_expect_failure,clock_tile.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/clock.log, \
	  $(TARGETS_TILE_CLOCK_SETTINGS) EXTRA_SDC=$(TARGETS_DIR)/slow_clock_buffer.sdc,skew_ps) \
	hold=$$(awk '$$2 == "hold_buffer_area_pct" { print $$3 - 0.01 }' $(TARGETS_TILE_OUT)/cells.log); \
	slvt=$$(awk '$$2 == "slvt_cells_pct" { print $$3 - 0.01 }' $(TARGETS_TILE_OUT)/cells.log); \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/cells_hold.log, \
	  LEVEL=xbar_tile ODB=$(TARGETS_TILE_ODB) HOLD_LIMIT_PCT=$$hold,hold_buffer_area_pct) \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/cells_slvt.log, \
	  LEVEL=xbar_tile ODB=$(TARGETS_TILE_ODB) SLVT_LIMIT_PCT=$$slvt,slvt_cells_pct) \
	$(call targets_run,rename_hold_cell.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/rename_hold_cell.log, \
	  ODB=$(TARGETS_TILE_ODB) OUT=$(TARGETS_SELFTEST_OUT)/xbar_tile/renamed_hold.odb) \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/cells_renamed.log, \
	  LEVEL=xbar_tile ODB=$(TARGETS_SELFTEST_OUT)/xbar_tile/renamed_hold.odb,hold_cell_uncounted) \
	$(call targets_expect_failure,power.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/power.log, \
	  $(TARGETS_TILE_POWER_SETTINGS) LOAD=func SDC=$(TARGETS_TILE_FUNC_SDC) \
	  ACTIVITY=$(TARGETS_SELFTEST_OUT)/missing.vcd OUTPUT=$(TARGETS_SELFTEST_OUT)/xbar_tile/func.power,setup) \
	$(call targets_expect_failure,power.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/power_scope.log, \
	  $(TARGETS_TILE_POWER_SETTINGS) ACTIVITY_SCOPE=$(TARGETS_TOP_ACTIVITY_SCOPE) LOAD=func \
	  SDC=$(TARGETS_TILE_FUNC_SDC) ACTIVITY=$(TARGETS_TILE_FUNC_ACTIVITY) \
	  OUTPUT=$(TARGETS_SELFTEST_OUT)/xbar_tile/func.power,$(TARGETS_TILE_FUNC_ACTIVITY) annotates) \
	$(call targets_expect_failure,ir.tcl,$(TARGETS_SELFTEST_OUT)/xbar_tile/ir.log, \
	  $(TARGETS_TILE_IR_SETTINGS) IR_LIMIT_PCT=0.01 OUT_DIR=$(TARGETS_SELFTEST_OUT)/xbar_tile/ir,VDD_drop_pct) \
	if [ $$failed -ne 0 ]; then echo "check-targets-selftest-tile: FAIL ($$failed)"; exit 1; fi; \
	echo "check-targets-selftest-tile: PASS"

check-targets-selftest-top:
	@test -r $(TARGETS_TOP_OUT)/cells.log || { echo "FAIL setup: make check-targets-top first"; exit 1; }
	@rm -rf $(TARGETS_SELFTEST_OUT)/xbar_top; mkdir -p $(TARGETS_SELFTEST_OUT)/xbar_top; failed=0; \
	awk '$$1 == "insertion" || $$1 == "peer3" { $$5 += 300 } { print }' \
	  $(TARGETS_TILE_OUT)/link_latency.txt > $(TARGETS_SELFTEST_OUT)/xbar_top/late_link_latency.txt; \
	$(call targets_expect_failure,clock_top.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/clock.log, \
	  $(TARGETS_TOP_CLOCK_SETTINGS) TILE_LATENCY=$(TARGETS_SELFTEST_OUT)/xbar_top/late_link_latency.txt, \
	  skew_linked_tiles_ps) \
	hold=$$(awk '$$2 == "hold_buffer_area_pct" { print $$3 - 0.01 }' $(TARGETS_TOP_OUT)/cells.log); \
	slvt=$$(awk '$$2 == "slvt_cells_pct" { print $$3 - 0.01 }' $(TARGETS_TOP_OUT)/cells.log); \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/cells_hold.log, \
	  LEVEL=xbar_top ODB=$(TARGETS_TOP_ODB) HOLD_LIMIT_PCT=$$hold,hold_buffer_area_pct) \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/cells_slvt.log, \
	  LEVEL=xbar_top ODB=$(TARGETS_TOP_ODB) SLVT_LIMIT_PCT=$$slvt,slvt_cells_pct) \
	$(call targets_run,rename_hold_cell.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/rename_hold_cell.log, \
	  ODB=$(TARGETS_TOP_ODB) OUT=$(TARGETS_SELFTEST_OUT)/xbar_top/renamed_hold.odb) \
	$(call targets_expect_failure,cells.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/cells_renamed.log, \
	  LEVEL=xbar_top ODB=$(TARGETS_SELFTEST_OUT)/xbar_top/renamed_hold.odb,hold_cell_uncounted) \
	$(call targets_expect_failure,ir.tcl,$(TARGETS_SELFTEST_OUT)/xbar_top/ir.log, \
	  $(TARGETS_TOP_IR_SETTINGS) IR_LIMIT_PCT=0.01 OUT_DIR=$(TARGETS_SELFTEST_OUT)/xbar_top/ir,VDD_drop_pct) \
	if [ $$failed -ne 0 ]; then echo "check-targets-selftest-top: FAIL ($$failed)"; exit 1; fi; \
	echo "check-targets-selftest-top: PASS"

# Scan stagger
#
# Each corner runs in a session of its own, with the tile views of that
# corner. STAGGER_SPEF= (empty) takes the placement estimate, for a placed
# database, whose joins then fail for want of a clock tree.
STAGGER_ODB ?= $(TARGETS_TOP_ODB)
STAGGER_SPEF ?= $(TARGETS_TOP_SPEF)
STAGGER_TILE_DIR ?= $(TOP_TILE_DIR)
STAGGER_OUT ?= $(TARGETS_OUT)/stagger
STAGGER_SETTINGS = ODB=$(STAGGER_ODB) SPEF=$(STAGGER_SPEF) SDC=$(TARGETS_TOP_SHIFT_SDC)

.PHONY: check-stagger

check-stagger:
	@rm -rf $(STAGGER_OUT); failed=0; \
	$(call targets_run,stagger.tcl,$(STAGGER_OUT)/SS.log, \
	  CORNER=SS LIBERTY='$(call targets_liberty,SS) $(STAGGER_TILE_DIR)/xbar_tile_slow.lib' $(STAGGER_SETTINGS)) \
	$(call targets_run,stagger.tcl,$(STAGGER_OUT)/TT.log, \
	  CORNER=TT LIBERTY='$(call targets_liberty,TT) $(STAGGER_TILE_DIR)/xbar_tile_typical.lib' $(STAGGER_SETTINGS)) \
	$(call targets_run,stagger.tcl,$(STAGGER_OUT)/FF.log, \
	  CORNER=FF LIBERTY='$(call targets_liberty,FF) $(STAGGER_TILE_DIR)/xbar_tile_fast.lib' $(STAGGER_SETTINGS)) \
	if [ $$failed -ne 0 ]; then echo "check-stagger: FAIL ($$failed of 3 corners)"; exit 1; fi; \
	echo "check-stagger: PASS"

# scan_en's share at the tile
#
# The tile's shift constraints give scan_en a share of the shift period
# (scan_en_share); the top's arrival at every tile's pin, counted from that
# tile's registers' clock edge, must fit it at the edge out of shift
# (scan_en_share.tcl, which says why the edge into shift is not computed).
# SS, with the tile's slow view.
SHARE_OUT ?= $(TARGETS_OUT)/scan_en_share
SHARE_SETTINGS = LIBERTY='$(TARGETS_SS_LIBERTY) $(TOP_TILE_DIR)/xbar_tile_slow.lib' \
  ODB=$(TARGETS_TOP_ODB) SPEF=$(TARGETS_TOP_SPEF) TILE_SDC=$(TARGETS_TILE_SHIFT_SDC) \
  LATENCY=$(TOP_TILE_DIR)/xbar_tile_latency.txt SDC=$(TARGETS_TOP_FUNC_SDC) CAPTURE_SDC=scripts/flat_capture.sdc

.PHONY: check-scan-en-share check-scan-en-share-selftest

check-scan-en-share:
	@rm -rf $(SHARE_OUT); failed=0; \
	$(call targets_run,scan_en_share.tcl,$(SHARE_OUT)/capture.log,$(SHARE_SETTINGS)) \
	if [ $$failed -ne 0 ]; then echo "check-scan-en-share: FAIL"; exit 1; fi; \
	echo "check-scan-en-share: PASS"

# A share of 1 ns, which the top's arrival exceeds, must fail
check-scan-en-share-selftest:
	@failed=0; \
	$(call targets_expect_failure,scan_en_share.tcl,$(SHARE_OUT)/selftest.log, \
	  $(SHARE_SETTINGS) SHARE_PS=1000,scan_en share) \
	exit $$failed
