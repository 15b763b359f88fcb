include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
RTL_FILES := $(wildcard rtl/*.sv)

# The platform's own bars, plus DFFHQx4, which has no scan twin. The platform sets the variable
# itself, so it goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# $(call flow_results,LEVEL)
flow_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/base

# The netlist comes from our own synthesis step, so the stock flow must never remake it.
# $(call stock_flow,LEVEL,TARGETS)
stock_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	$(PNR_FLOW_VARS) $($(1)_PNR_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	-o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc $(2)

# HOOKS BY STAGE
upb_tile_FLOORPLAN := flow/scripts/tile_outline.tcl flow/scripts/tile_floorplan.tcl \
	flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl
upb_tile_PLACE := flow/scripts/tile_pins.tcl flow/scripts/tile_place_padding.tcl flow/scripts/scan_stitch.tcl
upb_top_FLOORPLAN := flow/scripts/top_geometry.tcl flow/scripts/top_outline.tcl flow/scripts/top_floorplan.tcl \
	flow/scripts/top_macros.tcl flow/scripts/scan_swap.tcl flow/scripts/top_tapcell.tcl flow/scripts/top_pdn.tcl \
	flow/scripts/top_pdn_vias.tcl
upb_tile_CTS := flow/scripts/post_cts.tcl
upb_tile_GRT := flow/scripts/tile_grt_layers.tcl
upb_tile_ROUTE := flow/scripts/route_eco.tcl
upb_top_GRT := flow/scripts/top_grt_layers.tcl flow/scripts/top_port_edges.tcl $(upb_top_ESTIMATES_TCL)
upb_top_ROUTE := flow/scripts/route_eco.tcl constraints/upb_top.eco.sdc
upb_top_CTS := flow/scripts/top_pre_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/sram_clocks.tcl \
	flow/scripts/clock_balance.tcl flow/scripts/scan_leaves.tcl \
	flow/scripts/post_cts.tcl $(upb_top_ESTIMATES_TCL)
upb_top_PLACE := flow/scripts/top_port_edges.tcl flow/scripts/top_geometry.tcl flow/scripts/top_pins.tcl flow/scripts/scan_stitch.tcl \
	$(upb_top_PNR_HOOKS)

# TILE VIEWS
# The top reads the tile as a hardened block. Its views are written from VIEWS_STAGE, one corner
# a session, with the extracted parasitics once the tile is routed.
VIEWS_STAGE ?= 6_final
TILE_VIEWS := build/upb_tile/views
TILE_LEF := $(TILE_VIEWS)/upb_tile.lef
TILE_SLOW_LIB := $(TILE_VIEWS)/upb_tile_slow.lib
TILE_FAST_LIB := $(TILE_VIEWS)/upb_tile_fast.lib
TILE_TYPICAL_LIB := $(TILE_VIEWS)/upb_tile_typical.lib
TILE_CLOCKS := $(TILE_VIEWS)/upb_tile_slow.clock $(TILE_VIEWS)/upb_tile_fast.clock $(TILE_VIEWS)/upb_tile_typical.clock

# The top's tree is balanced against the tiles' mean clock arrival.
upb_top_CTS += $(TILE_VIEWS)/upb_tile_slow.clock $(TILE_VIEWS)/upb_tile_fast.clock

# SRAM VIEWS FOR THE LAYOUT
# The SRAM views do not mark their cells as macros, so the router's timer took an SRAM clock pin
# for the registers' mean clock arrival, and the port budgets moved by its offset (top_route_3).
# The layout and our own timing scripts read copies with the attribute added.
SRAM_LIB_DIR := build/flow_libs
SRAM_LIBS := $(SRAM_LIB_DIR)/fakeram_256x64.lib $(SRAM_LIB_DIR)/fakeram_256x128.lib

$(SRAM_LIB_DIR)/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed -E 's/^(\s*cell\s*\(\s*"?$*"?\s*\)\s*\{)/\1\n    is_macro_cell : true;/' $< > $@.tmp
	grep -q 'is_macro_cell : true;' $@.tmp
	mv $@.tmp $@

# Macro views that a timing report of the placed top reads beside the cells.
upb_top_MACRO_LIBS := $(addprefix $(CURDIR)/,$(SRAM_LIBS)) $(CURDIR)/$(TILE_SLOW_LIB)

# $(call level_rules,LEVEL,EXTRA_INPUTS,TILE_LIB)
define level_rules
$(1)_RESULTS := $(call flow_results,$(1))
$(1)_NETLIST := build/$(1)/synth/$(1).v

$$($(1)_NETLIST): $(RTL_FILES) constraints/$(1).func.sdc tools/synth.tcl $(3)
	mkdir -p $$(@D)
	$$(call synthesize,$(1),$$(@D),$(3))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_NETLIST) flow/$(1)/config.mk constraints/$(1).flow.sdc
	$$(call stock_flow,$(1),do-yosys do-1_synth)

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_FLOORPLAN) $(2)
	$$(call stock_flow,$(1),do-floorplan)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_PLACE)
	$$(call stock_flow,$(1),do-place)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb
	$$(call stock_flow,$(1),do-cts)

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_CTS)

$$($(1)_RESULTS)/5_1_grt.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_GRT)
	$$(call stock_flow,$(1),do-5_1_grt)

$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/5_1_grt.odb $$($(1)_ROUTE)
	$$(call stock_flow,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# The final report writes 6_final.odb, .def, .v and .spef.
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_route.odb
	$$(call stock_flow,$(1),do-finish)

$$($(1)_RESULTS)/6_final.v $$($(1)_RESULTS)/6_final.spef: $$($(1)_RESULTS)/6_final.odb ;

$$($(1)_RESULTS)/6_final.gds: $$($(1)_RESULTS)/6_final.odb
	$$(call stock_flow,$(1),do-gds)

$$($(1)_RESULTS)/3_place.def $$($(1)_RESULTS)/5_1_grt.def: $$($(1)_RESULTS)/%.def: $$($(1)_RESULTS)/%.odb flow/scripts/write_def.tcl
	ODB_FILE=$$< DEF_FILE=$$@ $$(call pnr_script,flow/scripts/write_def.tcl) > $$(@:.def=.def.log) 2>&1

$(1)-timing: $$($(1)_RESULTS)/3_place.odb
	REPORT_ODB=$$< REPORT_SDC=$$($(1)_RESULTS)/3_place.sdc REPORT_LIBS='$$($(1)_MACRO_LIBS)' \
	  $$(call pnr_script,flow/scripts/report_timing.tcl) > build/$(1)/place_timing.txt 2>&1

$(1)-synth: $$($(1)_NETLIST)
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb $$($(1)_RESULTS)/3_place.def
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-grt: $$($(1)_RESULTS)/5_1_grt.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds
.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-timing
endef

$(eval $(call level_rules,upb_tile,,))
$(eval $(call level_rules,upb_top,$(TILE_LEF) $(SRAM_LIBS),$(TILE_SLOW_LIB)))

# The stock flow reads the libraries from its first stage on.
$(upb_top_RESULTS)/1_synth.odb: $(SRAM_LIBS)

$(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB) $(TILE_CLOCKS) $(TILE_LEF) &: $(upb_tile_RESULTS)/$(VIEWS_STAGE).odb \
		flow/scripts/write_views.tcl constraints/upb_tile.func.sdc flow/scripts/abstract_pins.py
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$< VIEWS_DIR=$(TILE_VIEWS) VIEWS_SDC=constraints/upb_tile.func.sdc \
	    VIEWS_SPEF=$(if $(filter 6_final,$(VIEWS_STAGE)),$(upb_tile_RESULTS)/6_final.spef) \
	    $(call pnr_script,flow/scripts/write_views.tcl) > $(TILE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/scripts/abstract_pins.py $(TILE_VIEWS)/upb_tile.raw.lef $(TILE_LEF)

upb_tile-views: $(TILE_SLOW_LIB) $(TILE_FAST_LIB) $(TILE_TYPICAL_LIB) $(TILE_CLOCKS) $(TILE_LEF)
.PHONY: upb_tile-views

# FLOORPLAN CHECK
flow-check: $(upb_tile_RESULTS)/3_place.def $(upb_top_RESULTS)/3_place.def $(TILE_LEF)
	python3 scripts/check_floorplan.py --tile-def $(upb_tile_RESULTS)/3_place.def \
	  --top-def $(upb_top_RESULTS)/3_place.def --tile-config flow/upb_tile/config.mk \
	  --top-config flow/upb_top/config.mk --lef $(TILE_LEF)
.PHONY: flow-check
