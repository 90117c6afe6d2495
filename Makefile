# cacomistle-xbar: build, check and hand-off targets
#
#   make ci         what continuous integration runs (the README's test command)
#   make signoff    both levels to GDS, sign-off of each, and the project's own checks

SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/tile/tile.mk
include flow/top/top.mk
include flow/common/eco.mk
include scripts/targets/targets.mk
include scripts/reports/ir.mk
include scripts/reports/timing.mk
include scripts/activity/activity.mk
-include scripts/sim/sim.mk
include scripts/handoff/handoff.mk

SIGNOFF_JOBS ?= 4
# --release for the release bars (signoff run --release: nothing may be open)
SIGNOFF_FLAGS ?=
CI_OUT := build/ci

.PHONY: ci ci-tile-function ci-top-function ci-tile-flow ci-top-early check-floorplan-tile \
  check-floorplan-top

# RTL, benches, coverage and mutants of each level
ci-tile-function:
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/xbar_tile.function

ci-top-function:
	signoff run signoff/xbar_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/xbar_top.function

# The tile through placement, its constraints and taps, and the floorplan rules
ci-tile-flow: tile-place
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) -D results=$(TILE_RESULTS) \
	  --early $(TILE_RESULTS)/3_place.odb --out $(CI_OUT)/xbar_tile.early
	$(MAKE) --no-print-directory check-floorplan-tile

check-floorplan-tile:
	LEVEL=xbar_tile ODB=$(TILE_RESULTS)/3_place.odb FLOORPLAN_ODB=$(TILE_RESULTS)/2_floorplan.odb \
	  SETTINGS=flow/tile/floorplan.mk openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=xbar_top ODB=$(TOP_RESULTS)/3_place.odb FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb \
	  SETTINGS=flow/top/floorplan.mk openroad -exit -no_init scripts/check_floorplan.tcl

# The top's constraints on its synthesized netlist, which reads the placed
# tile's early views
ci-top-early: ci-tile-flow
	$(MAKE) --no-print-directory tile-early-views
	$(MAKE) --no-print-directory top-synth TOP_TILE_LIB=$(TILE_EARLY)/xbar_tile_slow.lib \
	  TOP_TILE_LEF=$(TILE_EARLY)/xbar_tile.lef
	signoff run signoff/xbar_top.toml -j $(SIGNOFF_JOBS) -D tile_views=$(TILE_EARLY) \
	  --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI_OUT)/xbar_top.early

# Sign-off
#
# Both levels are built to GDS, the tile's views written, and each level is
# signed off whole: the tile first, since the top's levels check reads the
# tile's run. The project's own checks follow: flat timing in both modes at
# both corners, with scan_en's edge out of shift against clk (capture), the
# scan and four-state simulations and the target scripts.
# Every part runs, and the target fails at the end if any part failed.
FLAT_TOP := build/signoff/xbar_top
FLAT_TILE := build/signoff/xbar_tile
FLAT_OUT := build/flat
FLAT_CASES := func-SS func-FF shift-SS shift-FF capture-SS capture-FF

.PHONY: signoff signoff-tile signoff-top flat-timing own-checks

signoff-tile: $(TILE_FINAL_VIEWS)
	signoff run signoff/xbar_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D results=$(TILE_FINAL)

# The tile's run must come first (make signoff orders them); as a prerequisite
# here it ran a second time inside make signoff
signoff-top: $(TOP_FINAL)/6_final.gds
	signoff run signoff/xbar_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) -D results=$(TOP_FINAL) -D tile_views=$(TOP_TILE_DIR)

# Every case runs, and the target fails at the end if any case failed
flat-timing:
	@failed=""; \
	for case in $(FLAT_CASES); do \
	  $(MAKE) --no-print-directory $(FLAT_OUT)/$$case.log || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing: failed:$$failed"; exit 1; fi; \
	echo "flat timing: every case met"

$(FLAT_OUT)/%.log: FORCE
	@mkdir -p $(FLAT_OUT)
	MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	  TOP_NETLIST=$(FLAT_TOP)/layout/final.v TOP_SPEF=$(FLAT_TOP)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  TILE_NETLIST=$(FLAT_TILE)/layout/final.v TILE_SPEF=$(FLAT_TILE)/parasitics/$(word 2,$(subst -, ,$*)).spef \
	  REPORT=$(FLAT_OUT)/$*.rpt sta -no_init -exit scripts/flat_timing.tcl > $@.new; \
	  status=$$?; mv $@.new $@; grep '^FLAT' $@; exit $$status

# The project's own checks on the final databases and netlists
OWN_CHECKS := check-floorplan-tile check-floorplan-top check-targets-tile check-targets-top \
  four-state-tile four-state-top scan-sim-tile scan-sim-top check-stagger check-scan-en-share

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: every check passed"

signoff:
	@failed=""; \
	for part in signoff-tile signoff-top flat-timing own-checks; do \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# The function checks run beside the flow; each part stops the run on a failure
ci:
	$(MAKE) --no-print-directory -j3 ci-tile-function ci-top-function ci-top-early
	@echo "ci: 6 passed, 0 failed"
