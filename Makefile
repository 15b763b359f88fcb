include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/handoff.mk
include $(TOOL_RULES)
include model/model.mk

SIGNOFF ?= signoff
CI_OUT := build/ci
CHECK_NETLISTS := build/checks/$(VARIANT)/netlists

.PHONY: test signoff layouts function unit-tests schedule-check early flow-slack reset-check scan-check \
	target-check bumps-check flat-timing overflow-check handoff hold-classes

# CI
# The README's test command. Everything it needs is rebuilt from the checkout: both levels go
# through detailed routing to their GDS, and then through the recovery ECO of release 1.1 to its
# detailed routing and GDS. The own layout checks run on the layouts of both.
test: function unit-tests schedule-check reset-check layouts flow-check early flow-slack overflow-check \
	eco-layouts function-eco early-eco eco-except-check
	$(MAKE) VARIANT=base layout-checks
	$(MAKE) VARIANT=eco layout-checks

# Both levels to their GDS, and the tile's views for the top.
layouts: upb_tile-final upb_tile-views upb_top-final

# Own checks of the routed layouts that VARIANT names.
layout-checks: scan-check target-check bumps-check equiv flat-timing routed-timing cut-check

# FUNCTION
# The die_area_um2 goal is measured by the placement check on the routed layout. The ECO's RTL and
# bench are 1.0's, so its configurations add what the ECO changes: placement and the frozen table.
function: layouts
	$(SIGNOFF) run signoff/upb_tile.toml --only lock,design,bench,coverage,mutants,placement,goals --out $(CI_OUT)/upb_tile
	$(SIGNOFF) run signoff/upb_top.toml --only lock,design,bench,coverage,mutants,placement,goals --out $(CI_OUT)/upb_top

function-eco: eco-layouts
	$(SIGNOFF) run signoff/upb_tile_eco.toml --only lock,placement,frozen --out $(CI_OUT)/upb_tile-eco
	$(SIGNOFF) run signoff/upb_top_eco.toml --only lock,placement,frozen --out $(CI_OUT)/upb_top-eco

# SIGN-OFF
# Release 1.1: both levels from the checkout to the GDS of 1.0, the ECO on them, the whole
# sign-off of each ECO configuration, the tile first, and the own checks on the ECO layouts. The
# top's levels check needs the tile's own run of the same GDS, so the two runs go one after the
# other (side by side, levels failed in the release run of 0d55b69). Each run writes its figures
# to runs/signoff.csv, which a release run compares with. The integration notes' generated tables
# must match this run's reports and views.
SIGNOFF_RECORD ?= --record
OWN_CHECKS := reset-check flow-check early flow-slack overflow-check scan-check target-check bumps-check \
	equiv flat-timing routed-timing cut-check

signoff: layouts eco-layouts
	$(SIGNOFF) run signoff/upb_tile_eco.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/upb_tile-eco
	$(SIGNOFF) run signoff/upb_top_eco.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/upb_top-eco
	$(MAKE) VARIANT=eco $(OWN_CHECKS) early-eco eco-except-check eco-report integration-doc-check

# Release 1.0's configurations, on its layouts, which the flow still rebuilds.
signoff-base: layouts
	$(SIGNOFF) run signoff/upb_tile.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/upb_tile
	$(SIGNOFF) run signoff/upb_top.toml -j 8 $(SIGNOFF_RECORD) --out build/signoff/upb_top
	$(MAKE) VARIANT=base $(OWN_CHECKS)

.PHONY: layout-checks function-eco signoff-base

# UNIT TESTS
unit-tests:
	$(MAKE) -C tests/fpu test COUNT=100000
	tests/model/run.sh build/model_check
	python3 tests/abstract/run_abstract.py
	python3 tests/band_capacity/run_band_capacity.py
	python3 tests/flow_slack/run_flow_slack.py
	python3 tests/routed_timing/run_routed_timing.py
	python3 tests/tile_cuts/run_tile_cuts.py
	python3 tests/eco/run_eco_scripts.py
	$(ROUTE_OVERFLOW_TEST)
	scripts/run_unit.sh lsu upb_lsu_tb tests/lsu/files.f "upb_lsu_tb: PASS" "+seed=1" "+seed=2" "+seed=3"
	scripts/run_unit.sh xbar upb_xbar_tb tests/xbar/files.f "^BENCH PASS" \
	  "+test=latency +seed=1" "+test=fairness +seed=2" "+test=random +seed=3" "+test=reset +seed=4"
	scripts/run_unit.sh regs upb_regs_tb tests/regs/files.f "^BENCH PASS" \
	  "+test=all +seed=1" "+test=random +seed=2" "+test=copy +seed=3" "+test=resets +seed=4"

# The microprogram is generated; a rebuild must give the committed files exactly.
schedule-check:
	mkdir -p build/schedule_check/rtl build/schedule_check/doc
	python3 scripts/schedule.py --root build/schedule_check
	cmp build/schedule_check/rtl/upb_seq_rom.sv rtl/upb_seq_rom.sv
	cmp build/schedule_check/doc/schedule.rst doc/schedule.rst

# RESET AND SCAN
reset-check: $(upb_tile_NETLIST) $(upb_top_NETLIST)
	python3 tests/reset/run_reset.py upb_tile
	python3 tests/reset/run_reset.py upb_top
	python3 tests/reset/run_reset.py upb_tile --netlist $(upb_tile_NETLIST)
	python3 tests/reset/run_reset.py upb_top --netlist $(upb_top_NETLIST) --netlist $(upb_tile_NETLIST)

# The routed netlists, scan chains and hold buffers in.
$(CHECK_NETLISTS)/upb_tile_6_final.v: $(upb_tile_FINAL)/6_final.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_placed_netlist,$<,$@)

$(CHECK_NETLISTS)/upb_top_6_final.v: $(upb_top_FINAL)/6_final.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_placed_netlist,$<,$@)

scan-check: $(CHECK_NETLISTS)/upb_tile_6_final.v $(CHECK_NETLISTS)/upb_top_6_final.v
	python3 tests/scan/run_scan.py upb_tile --netlist $(CHECK_NETLISTS)/upb_tile_6_final.v
	python3 tests/scan/run_scan.py upb_top --netlist $(CHECK_NETLISTS)/upb_top_6_final.v \
	  --netlist $(CHECK_NETLISTS)/upb_tile_6_final.v

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# Release 1.1 holds the top's hold buffers to 1.5% of its cell area, and 1.0 aimed at the tile's 7%.
TOP_HOLD_LIMIT_PCT = $(if $(filter eco,$(VARIANT)),1.5,7.0)
# On the routed DEFs. A check whose miss is listed in signoff/pending runs through pending_gate.py.
target-check: $(upb_tile_FINAL)/6_final.odb $(upb_top_FINAL)/6_final.odb
	python3 scripts/check_targets.py --level upb_tile slvt $(upb_tile_FINAL)/6_final.def
	python3 scripts/check_targets.py --level upb_top slvt $(upb_top_FINAL)/6_final.def
	python3 scripts/check_targets.py --level upb_tile hold $(upb_tile_FINAL)/6_final.def
	python3 scripts/check_targets.py --level upb_top hold --limit-pct $(TOP_HOLD_LIMIT_PCT) $(upb_top_FINAL)/6_final.def
	python3 scripts/pending_gate.py signoff/pending target_upb_tile_regfile -- \
	  python3 scripts/check_targets.py --level upb_tile regfile $(upb_tile_FINAL)/6_final.def
	python3 tests/tracks/run_tracks.py --out build/tracks/test
	python3 scripts/check_tracks.py $(upb_top_FINAL)/6_final.def

# The bump block of the top's configuration must match the routed top's straps.
BUMP_ARGS := --columns 1
bumps-check: $(upb_top_FINAL)/6_final.odb
	python3 scripts/bumps.py $(upb_top_FINAL)/6_final.def $(BUMP_ARGS) --check signoff/upb_top.toml

# FLAT TIMING
# The routed top with every tile's routed netlist and parasitics in place, one corner a session.
FLAT_DIR := build/flat/$(VARIANT)
TILES := $(shell sed -n 's/.*localparam int TILES = \([0-9]*\);.*/\1/p' rtl/upb_pkg.sv)

flat-timing: $(upb_top_FINAL)/6_final.odb $(upb_tile_FINAL)/6_final.odb flow/scripts/flat_timing.tcl $(SRAM_LIBS) \
		constraints/upb_top.func.sdc scripts/check_flat.py
	mkdir -p $(FLAT_DIR)
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP=upb_top FLAT_SDC=constraints/upb_top.func.sdc FLAT_SRAM_LIBS='$(SRAM_LIBS)' \
	    FLAT_NETLIST=$(upb_top_FINAL)/6_final.v FLAT_SPEF=$(upb_top_FINAL)/6_final.spef \
	    FLAT_BLOCK=upb_tile FLAT_BLOCK_NETLIST=$(upb_tile_FINAL)/6_final.v FLAT_BLOCK_SPEF=$(upb_tile_FINAL)/6_final.spef \
	    $(call pnr_script,flow/scripts/flat_timing.tcl) > $(FLAT_DIR)/upb_top_$$corner.log 2>&1; \
	done
	python3 scripts/check_flat.py --pending signoff/pending --copies $(TILES) upb_top \
	  $(FLAT_DIR)/upb_top_slow.log $(FLAT_DIR)/upb_top_fast.log

# ROUTED TIMING
# Setup and hold of each routed level against its own constraints, in both modes at SS and FF, on
# the flow's extraction. The top times the tiles through their views of the same variant.
ROUTED_DIR = build/checks/$(VARIANT)/routed_timing
ROUTED_NAME_upb_tile = $(if $(filter eco,$(VARIANT)),upb_tile-eco,upb_tile)
ROUTED_NAME_upb_top = $(if $(filter eco,$(VARIANT)),upb_top-eco,upb_top)
ROUTED_LIBS_upb_tile =
ROUTED_LIBS_upb_top = $(SRAM_LIBS) $(FINAL_TILE_VIEWS)/upb_tile_$$corner.lib

routed-timing: $(upb_tile_FINAL)/6_final.odb $(upb_top_FINAL)/6_final.odb $(FINAL_TILE_SLOW_LIB) $(FINAL_TILE_FAST_LIB) \
		flow/scripts/routed_timing.tcl $(ECO_SCRIPTS) scripts/check_routed_timing.py
	for level in upb_tile upb_top; do \
	  mkdir -p $(ROUTED_DIR)/$$level; \
	  for mode in func shift; do for corner in slow fast; do \
	    ROUTED_LEVEL=$$level ROUTED_MODE=$$mode ROUTED_CORNER=$$corner \
	      ROUTED_ODB=$(CURDIR)/build/$$level/results/asap7/$$level/$(VARIANT)/6_final.odb \
	      ROUTED_SPEF=$(CURDIR)/build/$$level/results/asap7/$$level/$(VARIANT)/6_final.spef \
	      ROUTED_SDC=constraints/$$level.$$mode.sdc \
	      ROUTED_MACRO_LIBS="$$(test $$level = upb_top && echo "$(ROUTED_LIBS_upb_top)")" \
	      $(call pnr_script,flow/scripts/routed_timing.tcl) > $(ROUTED_DIR)/$$level/$${mode}_$$corner.log 2>&1; \
	  done; done; \
	done
	python3 scripts/check_routed_timing.py --pending signoff/pending \
	  $(ROUTED_NAME_upb_tile):$(ROUTED_DIR)/upb_tile $(ROUTED_NAME_upb_top):$(ROUTED_DIR)/upb_top

.PHONY: routed-timing

# CUT SPACING AT THE TILES' PINS
# The tile's abstract has no cuts, so the top's V5 cuts on tile pins are held to the deck's
# spacing from the tile's own cuts here, over the whole die.
cut-check: $(upb_top_FINAL)/6_final.def $(upb_tile_FINAL)/6_final.def scripts/tile_cuts.py scripts/pending_gate.py
	python3 scripts/pending_gate.py signoff/pending flow_$(ROUTED_NAME_upb_top)_tile_cut_spacing -- \
	  python3 scripts/tile_cuts.py --level $(ROUTED_NAME_upb_top) --top-def $(upb_top_FINAL)/6_final.def \
	  --tile-def $(upb_tile_FINAL)/6_final.def

.PHONY: cut-check

# HOLD BUFFERS BY CLASS
# Each hold buffer of a stage of the top, by the class of its worst hold path, in each mode and
# corner, with that path's slack with and without the hold buffers. The target reads the stage as
# it stands and never builds it, so that a look at an earlier stage does not start the flow again.
HOLD_STAGE ?= 6_final
HOLD_DIR = build/hold/$(VARIANT)/$(HOLD_STAGE)
HOLD_RESULTS = $(if $(filter 6_final,$(HOLD_STAGE)),$(upb_top_FINAL),$(upb_top_RESULTS))
HOLD_PARASITICS = $(if $(filter 6_final,$(HOLD_STAGE)),$(HOLD_RESULTS)/6_final.spef,$(if \
	$(filter 5_%,$(HOLD_STAGE)),global_routing,placement))
HOLD_ESTIMATES_TCL ?= $(upb_top_ESTIMATES_TCL)

hold-classes: flow/scripts/hold_classes.tcl scripts/hold_classes.py $(SRAM_LIBS) \
		$(FINAL_TILE_SLOW_LIB) $(FINAL_TILE_FAST_LIB) constraints/upb_top.flow.sdc constraints/upb_top.func.sdc \
		constraints/upb_top.shift.sdc
	mkdir -p $(HOLD_DIR)
	for mode in flow func shift; do for corner in slow fast; do \
	  UPB_CONSTRAINTS=$(CURDIR)/constraints RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    HOLD_ESTIMATES_TCL=$(HOLD_ESTIMATES_TCL) HOLD_MODE=$$mode HOLD_CORNER=$$corner \
	    HOLD_ODB=$(HOLD_RESULTS)/$(HOLD_STAGE).odb \
	    HOLD_SDC=constraints/upb_top.$$mode.sdc HOLD_PARASITICS=$(HOLD_PARASITICS) \
	    HOLD_MACRO_LIBS="$(SRAM_LIBS) $(FINAL_TILE_VIEWS)/upb_tile_$$corner.lib" HOLD_OUT=$(HOLD_DIR)/$${mode}_$$corner \
	    $(call pnr_script,flow/scripts/hold_classes.tcl) > $(HOLD_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { grep -h "HOLD ERROR\|^Error" $(HOLD_DIR)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/hold_classes.py $(HOLD_DIR) --csv $(HOLD_DIR)/classes.csv --buffers-csv $(HOLD_DIR)/buffers.csv \
	  > $(HOLD_DIR)/classes.txt
	cat $(HOLD_DIR)/classes.txt

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: $(upb_tile_RESULTS)/3_place.def $(upb_top_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/upb_tile.toml --early $(upb_tile_RESULTS)/3_place.def --out $(CI_OUT)/upb_tile_early
	$(SIGNOFF) run signoff/upb_top.toml --early $(upb_top_RESULTS)/3_place.def --out $(CI_OUT)/upb_top_early

# The ECO places no new cell, so its own configurations judge the DEF that it routes.
early-eco: $(upb_tile_ECO_RESULTS)/6_final.def $(upb_top_ECO_RESULTS)/6_final.def
	$(SIGNOFF) run signoff/upb_tile_eco.toml --early $(upb_tile_ECO_RESULTS)/6_final.def --out $(CI_OUT)/upb_tile-eco_early
	$(SIGNOFF) run signoff/upb_top_eco.toml --early $(upb_top_ECO_RESULTS)/6_final.def --out $(CI_OUT)/upb_top-eco_early
.PHONY: early-eco

# Setup at SS after placement, before the tree, is held to about 5% of the 851 ps period
# (doc/plan.rst, Verification).
PLACE_SETUP_BAR_PS = -43
flow-slack: upb_tile-timing upb_top-timing
	python3 scripts/check_flow.py --pending signoff/pending --bar-ps $(PLACE_SETUP_BAR_PS) \
	  upb_tile:build/upb_tile upb_top:build/upb_top

# Detailed routing must start from a global route without overflow.
overflow-check: $(upb_tile_RESULTS)/5_1_grt.odb $(upb_top_RESULTS)/5_1_grt.odb
	python3 scripts/pending_gate.py signoff/pending flow_upb_tile_grt_overflow -- $(call route_overflow,upb_tile)
	python3 scripts/pending_gate.py signoff/pending flow_upb_top_grt_overflow -- $(call route_overflow,upb_top)

# PICTURES
# The README's layout pictures, from the routed DEF of each level.
PICTURE_STAGE ?= 6_final
pictures: $(upb_tile_FINAL)/$(PICTURE_STAGE).def $(upb_top_FINAL)/$(PICTURE_STAGE).def $(FINAL_TILE_LEF)
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(upb_tile_FINAL)/$(PICTURE_STAGE).def PICTURE_PNG=doc/img/upb_tile.png \
	  PICTURE_RESOLUTION=0.1 openroad -exit -no_init flow/scripts/picture.tcl > build/picture_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(upb_top_FINAL)/$(PICTURE_STAGE).def PICTURE_PNG=doc/img/upb_top.png \
	  PICTURE_BLOCK_LEF=$(FINAL_TILE_LEF) PICTURE_RESOLUTION=0.5 openroad -exit -no_init flow/scripts/picture.tcl > build/picture_top.log 2>&1
.PHONY: pictures
