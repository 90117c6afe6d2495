# Hand-off views of both levels, read back, included by the root Makefile
#
#   make handoff          every view of the tile and the top in build/handoff
#   make handoff-broken   the read-back and the chain comparison on bad inputs

HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_SCRIPTS)/../..)
FLOW_HOME ?= /opt/orfs/flow
HANDOFF_OUT := build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := SS TT FF
handoff_flow_corner = $(patsubst SS,slow,$(patsubst TT,typical,$(patsubst FF,fast,$(1))))

# Results folders
#
# By default the views come from the signed-off builds (the tile's ECO
# result), and the flow brings them up to date first. A folder given on the command line is read as
# it stands, and then no flow rule runs (HANDOFF_TILE_RESULTS=.../v4).
handoff_given = $(filter command line environment%,$(origin $(1)))
HANDOFF_TILE_FLOW := $(if $(call handoff_given,HANDOFF_TILE_RESULTS),,$(TILE_FINAL)/6_final.gds \
  $(TILE_FINAL_VIEWS))
HANDOFF_TOP_FLOW := $(if $(call handoff_given,HANDOFF_TOP_RESULTS),,$(TOP_FINAL)/6_final.gds \
  $(TOP_TILE_DIR)/xbar_tile_typical.lib)
HANDOFF_TILE_RESULTS ?= $(TILE_FINAL)
HANDOFF_TOP_RESULTS ?= $(TOP_FINAL)
# The tile views that the top was built on
HANDOFF_TOP_TILE_RESULTS ?= $(TOP_TILE_DIR)

# The scan simulation's shift runs, whose chain lengths the definitions must match
HANDOFF_TILE_SIMULATION ?= build/sim/xbar_tile/scan/shift
HANDOFF_TOP_SIMULATION ?= build/sim/xbar_top/scan/shift

# Kit Liberty at SS, for reading the RTL's kit cells and the SDC back
HANDOFF_KIT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))

HANDOFF_TILE := $(HANDOFF_OUT)/xbar_tile
HANDOFF_TOP := $(HANDOFF_OUT)/xbar_top
HANDOFF_TILE_WORK := $(HANDOFF_WORK)/xbar_tile
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/xbar_top
handoff_views = $(addprefix $(1)/$(2),.gds .lef .v _scan.def $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
  _$(corner).spef) _func.sdc _shift.sdc)
HANDOFF_TILE_VIEWS := $(call handoff_views,$(HANDOFF_TILE),xbar_tile)
HANDOFF_TOP_VIEWS := $(call handoff_views,$(HANDOFF_TOP),xbar_top)

HANDOFF_TILE_INPUTS := $(addprefix $(HANDOFF_TILE_RESULTS)/,6_final.gds 6_final.odb 6_final.v 6_final.spef \
  xbar_tile.lef xbar_tile_slow.lib xbar_tile_typical.lib xbar_tile_fast.lib)
HANDOFF_TOP_INPUTS := $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.gds 6_final.odb 6_final.v 6_final.spef \
  6_final.sdc) $(addprefix $(HANDOFF_TOP_TILE_RESULTS)/,6_final.odb xbar_tile.lef xbar_tile_slow.lib \
  xbar_tile_typical.lib xbar_tile_fast.lib)

# ORFS sessions run through plain make, not $(MAKE), so that make -n lists
# them and never starts one.
HANDOFF_ORFS := cd $(HANDOFF_ROOT) && env -u MAKEFLAGS -u MFLAGS
HANDOFF_ORFS_MAKE := make -j1 --no-print-directory --file=$(FLOW_HOME)/Makefile FLOW_VARIANT=handoff \
  NUM_CORES=$(HANDOFF_THREADS)
HANDOFF_TILE_ARGS := DESIGN_CONFIG=flow/tile/config_late.mk WORK_HOME=$(HANDOFF_TILE_WORK) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES)'
HANDOFF_TOP_ARGS := DESIGN_CONFIG=flow/top/config_late.mk WORK_HOME=$(HANDOFF_TOP_WORK) \
  TILE_LEF=$(HANDOFF_TOP_TILE_RESULTS)/xbar_tile.lef TILE_GDS=$(HANDOFF_TOP_TILE_RESULTS)/6_final.gds \
  TILE_SLOW_LIB=$(HANDOFF_TOP_TILE_RESULTS)/xbar_tile_slow.lib \
  TILE_FAST_LIB=$(HANDOFF_TOP_TILE_RESULTS)/xbar_tile_fast.lib \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(HANDOFF_TOP_TILE_RESULTS)/xbar_tile_typical.lib'
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads 1

.PHONY: handoff handoff-tile handoff-top handoff-broken FORCE

# Write the hash list of a level's inputs to $(1), touching it only when it
# changes, so that the views follow the inputs' content and not their dates
define handoff_inputs
	@mkdir -p $(dir $(1))
	@for file in $(2); do [ -s $$file ] || { echo "handoff: input $$file is missing or empty"; exit 1; }; done
	@sha256sum $(2) > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

# Copy $(1) to the view $(2), which must not come out empty
define handoff_copy
	@mkdir -p $(dir $(2))
	cp $(1) $(2).new
	@[ -s $(2).new ] || { echo "handoff: $(2) is empty"; rm -f $(2).new; exit 1; }
	@mv $(2).new $(2)
endef

# Mode constraints $(4) from the database and SPEF in $(2) and the mode file
# $(3), with every corner loaded; $(1) is the level's ORFS arguments
define handoff_sdc
	@mkdir -p $(dir $(4)) $(HANDOFF_WORK)
	@rm -f $(4).new
	$(HANDOFF_ORFS) HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(2)/6_final.spef HANDOFF_SDC=$(3) \
	  HANDOFF_OUT=$(4).new $(HANDOFF_ORFS_MAKE) $(1) 'CORNERS=slow typical fast' \
	  RUN_SCRIPT=$(HANDOFF_SCRIPTS)/write_sdc.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(4))) run \
	  > $(HANDOFF_WORK)/$(notdir $(4)).log 2>&1 || { tail -n 5 $(HANDOFF_WORK)/$(notdir $(4)).log; exit 1; }
	@[ -s $(4).new ] || { echo "handoff: $(4) is empty"; exit 1; }
	@grep "^HANDOFF SDC" $(HANDOFF_WORK)/$(notdir $(4)).log
	@mv $(4).new $(4)
endef

# Scan chains of the database $(1) into the chain file $(2); $(3) names the
# tile's chain file at the top
define handoff_chains
	@mkdir -p $(dir $(2))
	@rm -f $(2)
	ODB=$(1) OUT=$(2) $(3) $(HANDOFF_OPENROAD) scripts/sim/scan_chains.tcl > $(2).log 2>&1 \
	  || { tail -n 3 $(2).log; exit 1; }
	@grep "^SCAN CHAINS PASS" $(2).log
endef

# DEF and table from the chain file $(1), held to the simulation $(2); $(3)
# is the database, $(4) the DEF and $(5) more arguments
define handoff_scan
	@mkdir -p $(dir $(4))
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/scan_definitions.py --chains $(1) --simulation $(2) \
	  --database $(3) --def $(4).new --table $(basename $(4))_chains.txt $(5)
	@mv $(4).new $(4)
endef

# RTL ports of the module $(1) from the sources $(2), with the kit cells
# as black boxes, as synthesis reads them
define handoff_rtl_ports
	@mkdir -p $(dir $(3))
	yosys -q -l $(3).log -p '$(foreach library,$(HANDOFF_KIT_LIBERTY),read_liberty -lib $(library);) \
	  read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $(1) $(2); tee -q -o $(3) portlist $(1)' \
	  > /dev/null || { tail -n 5 $(3).log; exit 1; }
endef

# Read back the views of level $(1) in folder $(2) against the database
# $(3), logging to $(5); $(4) more arguments
define handoff_readback
	@mkdir -p $(dir $(5))
	@if $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback.py --level $(1) --folder $(2) --odb $(3) \
	  --database $(HANDOFF_WORK)/$(1)/database.txt --rtl-ports $(HANDOFF_WORK)/$(1)/rtl_ports.txt $(4) \
	  > $(5).new 2>&1; then cat $(5).new; mv $(5).new $(5); else cat $(5).new; exit 1; fi
endef

# Tile
$(HANDOFF_TILE_WORK)/inputs: $(HANDOFF_TILE_FLOW) FORCE
	$(call handoff_inputs,$@,$(HANDOFF_TILE_INPUTS))

$(HANDOFF_TILE)/xbar_tile.gds: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.gds,$@)

$(HANDOFF_TILE)/xbar_tile.lef: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/xbar_tile.lef,$@)

$(HANDOFF_TILE)/xbar_tile.v: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.v,$@)

$(HANDOFF_TILE)/xbar_tile_%.lib: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/xbar_tile_$(call handoff_flow_corner,$*).lib,$@)

# ASAP7 has one set of extraction rules, so every corner's SPEF is the one
# extraction of the final database
$(HANDOFF_TILE)/xbar_tile_%.spef: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TILE_RESULTS)/6_final.spef,$@)

$(HANDOFF_TILE)/xbar_tile_%.sdc: $(HANDOFF_TILE_WORK)/inputs constraints/xbar_tile.%.sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_TILE_ARGS),$(HANDOFF_TILE_RESULTS),constraints/xbar_tile.$*.sdc,$@)

# One ORFS session at a time keeps within the thread count
$(HANDOFF_TILE)/xbar_tile_shift.sdc: | $(HANDOFF_TILE)/xbar_tile_func.sdc

$(HANDOFF_TILE_WORK)/xbar_tile.chains: $(HANDOFF_TILE_WORK)/inputs
	$(call handoff_chains,$(HANDOFF_TILE_RESULTS)/6_final.odb,$@)

$(HANDOFF_TILE)/xbar_tile_scan.def: $(HANDOFF_TILE_WORK)/xbar_tile.chains $(HANDOFF_SCRIPTS)/scan_definitions.py \
  $(wildcard $(HANDOFF_TILE_SIMULATION)/chains.svh)
	$(call handoff_scan,$<,$(HANDOFF_TILE_SIMULATION),$(HANDOFF_TILE_RESULTS)/6_final.odb,$@)

$(HANDOFF_TILE_WORK)/database.txt: $(HANDOFF_TILE_WORK)/inputs $(HANDOFF_SCRIPTS)/database.tcl
	ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb OUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/database.tcl > $@.log 2>&1 \
	  || { tail -n 3 $@.log; exit 1; }

$(HANDOFF_TILE_WORK)/rtl_ports.txt: $(TILE_VERILOG_FILES) flow/tile/sources.mk
	$(call handoff_rtl_ports,xbar_tile,$(TILE_VERILOG_FILES),$@)

$(HANDOFF_OUT)/readback_xbar_tile.log: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_WORK)/database.txt \
  $(HANDOFF_TILE_WORK)/rtl_ports.txt $(HANDOFF_SCRIPTS)/readback.py $(HANDOFF_SCRIPTS)/sdc_readback.tcl \
  $(HANDOFF_SCRIPTS)/scan_readback.tcl
	$(call handoff_readback,xbar_tile,$(HANDOFF_TILE),$(HANDOFF_TILE_RESULTS)/6_final.odb, \
	  --sdc-liberty $(HANDOFF_KIT_LIBERTY),$@)

handoff-tile: $(HANDOFF_OUT)/readback_xbar_tile.log

# Top
#
# The flow's abstract step reads the database from its own results folder,
# so the final database is linked into one under build/handoff, and each
# corner is written in a session of its own (see flow/tile/tile.mk).
HANDOFF_TOP_ABSTRACT := $(HANDOFF_TOP_WORK)/results/asap7/xbar_top/handoff

$(HANDOFF_TOP_WORK)/inputs: $(HANDOFF_TOP_FLOW) FORCE
	$(call handoff_inputs,$@,$(HANDOFF_TOP_INPUTS))

$(HANDOFF_TOP_WORK)/abstract.links: $(HANDOFF_TOP_WORK)/inputs
	mkdir -p $(HANDOFF_TOP_ABSTRACT)
	ln -sf $(abspath $(HANDOFF_TOP_RESULTS)/6_final.odb) $(HANDOFF_TOP_ABSTRACT)/6_final.odb
	ln -sf $(abspath $(HANDOFF_TOP_RESULTS)/6_final.spef) $(HANDOFF_TOP_ABSTRACT)/6_final.spef
	cp $(HANDOFF_TOP_RESULTS)/6_final.sdc $(HANDOFF_TOP_ABSTRACT)/6_final.sdc
	touch $@

$(HANDOFF_TOP)/xbar_top_%.lib: $(HANDOFF_TOP_WORK)/abstract.links
	@mkdir -p $(dir $@)
	rm -f $(HANDOFF_TOP_ABSTRACT)/xbar_top_$(call handoff_flow_corner,$*).lib $(HANDOFF_TOP_ABSTRACT)/xbar_top.lef
	$(HANDOFF_ORFS) $(HANDOFF_ORFS_MAKE) $(HANDOFF_TOP_ARGS) CORNERS=$(call handoff_flow_corner,$*) \
	  do-generate_abstract > $(HANDOFF_TOP_WORK)/$(notdir $@).log 2>&1 \
	  || { tail -n 5 $(HANDOFF_TOP_WORK)/$(notdir $@).log; exit 1; }
	$(call handoff_copy,$(HANDOFF_TOP_ABSTRACT)/xbar_top_$(call handoff_flow_corner,$*).lib,$@)

$(HANDOFF_TOP)/xbar_top_TT.lib: | $(HANDOFF_TOP)/xbar_top_SS.lib
$(HANDOFF_TOP)/xbar_top_FF.lib: | $(HANDOFF_TOP)/xbar_top_TT.lib
$(HANDOFF_TOP)/xbar_top_SS.lib: | $(HANDOFF_TILE)/xbar_tile_shift.sdc

# Every abstract session writes the same LEF from the final database, with
# the supply pins as they stand there
$(HANDOFF_TOP)/xbar_top.lef: $(HANDOFF_TOP)/xbar_top_FF.lib
	$(call handoff_copy,$(HANDOFF_TOP_ABSTRACT)/xbar_top.lef,$@)

$(HANDOFF_TOP)/xbar_top.gds: $(HANDOFF_TOP_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.gds,$@)

$(HANDOFF_TOP)/xbar_top.v: $(HANDOFF_TOP_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.v,$@)

$(HANDOFF_TOP)/xbar_top_%.spef: $(HANDOFF_TOP_WORK)/inputs
	$(call handoff_copy,$(HANDOFF_TOP_RESULTS)/6_final.spef,$@)

$(HANDOFF_TOP)/xbar_top_%.sdc: $(HANDOFF_TOP_WORK)/inputs constraints/xbar_top.%.sdc $(HANDOFF_SCRIPTS)/write_sdc.tcl
	$(call handoff_sdc,$(HANDOFF_TOP_ARGS),$(HANDOFF_TOP_RESULTS),constraints/xbar_top.$*.sdc,$@)

$(HANDOFF_TOP)/xbar_top_func.sdc: | $(HANDOFF_TOP)/xbar_top_FF.lib
$(HANDOFF_TOP)/xbar_top_shift.sdc: | $(HANDOFF_TOP)/xbar_top_func.sdc

# The top's chains run through the tiles, whose own chains come from the
# tile it was built on
HANDOFF_TOP_TILE_CHAINS := $(strip $(if $(filter $(abspath $(HANDOFF_TILE_RESULTS)),$(abspath $(HANDOFF_TOP_TILE_RESULTS))), \
  $(HANDOFF_TILE_WORK)/xbar_tile.chains,$(HANDOFF_TOP_WORK)/xbar_tile.chains))

$(HANDOFF_TOP_WORK)/xbar_tile.chains: $(HANDOFF_TOP_WORK)/inputs
	$(call handoff_chains,$(HANDOFF_TOP_TILE_RESULTS)/6_final.odb,$@)

$(HANDOFF_TOP_WORK)/xbar_top.chains: $(HANDOFF_TOP_WORK)/inputs $(HANDOFF_TOP_TILE_CHAINS)
	$(call handoff_chains,$(HANDOFF_TOP_RESULTS)/6_final.odb,$@,TILE_CHAINS=$(HANDOFF_TOP_TILE_CHAINS))

$(HANDOFF_TOP)/xbar_top_scan.def: $(HANDOFF_TOP_WORK)/xbar_top.chains $(HANDOFF_TILE_WORK)/xbar_tile.chains \
  $(HANDOFF_SCRIPTS)/scan_definitions.py \
  $(wildcard $(HANDOFF_TOP_SIMULATION)/chains.svh)
	$(call handoff_scan,$<,$(HANDOFF_TOP_SIMULATION),$(HANDOFF_TOP_RESULTS)/6_final.odb,$@, \
	  --tile-chains $(HANDOFF_TOP_TILE_CHAINS) --delivered-tile-chains $(HANDOFF_TILE_WORK)/xbar_tile.chains)

$(HANDOFF_TOP_WORK)/database.txt: $(HANDOFF_TOP_WORK)/inputs $(HANDOFF_SCRIPTS)/database.tcl
	ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb OUT=$@ $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/database.tcl > $@.log 2>&1 \
	  || { tail -n 3 $@.log; exit 1; }

# The top's RTL instantiates the tile, so the tile's sources come too
HANDOFF_TOP_RTL := $(TOP_VERILOG_FILES) $(filter-out $(TOP_VERILOG_FILES),$(TILE_VERILOG_FILES))

$(HANDOFF_TOP_WORK)/rtl_ports.txt: $(HANDOFF_TOP_RTL) flow/top/sources.mk
	$(call handoff_rtl_ports,xbar_top,$(HANDOFF_TOP_RTL),$@)

$(HANDOFF_OUT)/readback_xbar_top.log: $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP_WORK)/database.txt \
  $(HANDOFF_TOP_WORK)/rtl_ports.txt $(HANDOFF_SCRIPTS)/readback.py $(HANDOFF_SCRIPTS)/sdc_readback.tcl \
  $(HANDOFF_SCRIPTS)/scan_readback.tcl $(HANDOFF_TILE)/xbar_tile.lef $(HANDOFF_TILE)/xbar_tile_SS.lib
	$(call handoff_readback,xbar_top,$(HANDOFF_TOP),$(HANDOFF_TOP_RESULTS)/6_final.odb, \
	  --macro-lef $(HANDOFF_TILE)/xbar_tile.lef --sdc-liberty $(HANDOFF_KIT_LIBERTY) $(HANDOFF_TILE)/xbar_tile_SS.lib,$@)

handoff-top: $(HANDOFF_OUT)/readback_xbar_top.log

# Both levels, and the folder's README with what was read back
handoff: $(HANDOFF_OUT)/readback_xbar_tile.log $(HANDOFF_OUT)/readback_xbar_top.log
	$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readme.py --out $(HANDOFF_OUT)/README.rst \
	  --tile-results $(HANDOFF_TILE_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) \
	  --top-tile-results $(HANDOFF_TOP_TILE_RESULTS) --tile-simulation $(HANDOFF_TILE_SIMULATION) \
	  --top-simulation $(HANDOFF_TOP_SIMULATION) $(HANDOFF_OUT)

# Bad inputs
#
# The tile's views with one pin taken out of the LEF must fail the
# read-back, and a scan simulation whose chain 3 is one flop longer must
# fail the chain comparison, each with its own FAIL line.
HANDOFF_BROKEN := $(HANDOFF_WORK)/broken
HANDOFF_BROKEN_PIN := scan_in[3]

define handoff_expect_failure
	@if $(1) > $(2) 2>&1; then \
	  tail -n 3 $(2); echo "BROKEN INPUT PASSED: the check did not fail, see $(2)"; exit 1; \
	elif grep -q "^$(3)" $(2); then \
	  grep "FAIL" $(2); echo "failed as it should: $(2)"; \
	else \
	  tail -n 5 $(2); echo "BROKEN INPUT: the check did not run, see $(2)"; exit 1; \
	fi
endef

handoff-broken: $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE_WORK)/database.txt $(HANDOFF_TILE_WORK)/rtl_ports.txt \
  $(HANDOFF_TILE_WORK)/xbar_tile.chains
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)/xbar_tile $(HANDOFF_BROKEN)/simulation
	@for view in $(HANDOFF_TILE_VIEWS) $(HANDOFF_TILE)/xbar_tile_scan_chains.txt; do ln -s $(abspath $(HANDOFF_OUT))/xbar_tile/$$(basename $$view) \
	  $(HANDOFF_BROKEN)/xbar_tile/; done
	rm $(HANDOFF_BROKEN)/xbar_tile/xbar_tile.lef
	awk '$$1 == "PIN" && $$2 == "$(HANDOFF_BROKEN_PIN)" { skip = 1 } !skip { print } \
	  skip && $$1 == "END" && $$2 == "$(HANDOFF_BROKEN_PIN)" { skip = 0 }' \
	  $(HANDOFF_TILE)/xbar_tile.lef > $(HANDOFF_BROKEN)/xbar_tile/xbar_tile.lef
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback.py --level xbar_tile \
	  --folder $(HANDOFF_BROKEN)/xbar_tile --odb $(HANDOFF_TILE_RESULTS)/6_final.odb \
	  --database $(HANDOFF_TILE_WORK)/database.txt \
	  --rtl-ports $(HANDOFF_TILE_WORK)/rtl_ports.txt --sdc-liberty $(HANDOFF_KIT_LIBERTY), \
	  $(HANDOFF_BROKEN)/readback.log,HANDOFF READBACK FAIL)
	cp $(HANDOFF_TILE_SIMULATION)/shift.log $(HANDOFF_BROKEN)/simulation/
	awk '/^ *3: return/ { sub(/[0-9]+;/, $$3 + 1 ";") } { print }' $(HANDOFF_TILE_SIMULATION)/chains.svh \
	  > $(HANDOFF_BROKEN)/simulation/chains.svh
	$(call handoff_expect_failure,$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/scan_definitions.py \
	  --chains $(HANDOFF_TILE_WORK)/xbar_tile.chains --simulation $(HANDOFF_BROKEN)/simulation \
	  --database $(HANDOFF_TILE_RESULTS)/6_final.odb --def $(HANDOFF_BROKEN)/xbar_tile_scan.def \
	  --table $(HANDOFF_BROKEN)/xbar_tile_scan_chains.txt,$(HANDOFF_BROKEN)/scan.log,SCAN DEFINITIONS FAIL)
