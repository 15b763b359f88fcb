# HAND-OFF VIEWS
# What the chip's integration gets, in build/handoff: the merged GDS, the top's LEF abstract and
# Liberty at SS and FF, both routed netlists and their SPEF, and the SDC of each mode. The LEF and
# the Liberty files are also committed in views/, and sign-off's rebuilt check holds the two equal.
HANDOFF_DIR := build/handoff$(if $(filter base,$(VARIANT)),_base)
# The release whose layouts the views come from, which each view's first line names.
HANDOFF_RELEASE := $(if $(filter eco,$(VARIANT)),1.1 (the recovery ECO on the layouts of the RTL of 86b96b7),1.0)
TOP_VIEWS := build/upb_top/views_$(VARIANT)
HANDOFF_LEF := $(HANDOFF_DIR)/upb_top.lef
HANDOFF_LIBS := $(HANDOFF_DIR)/upb_top_slow.lib $(HANDOFF_DIR)/upb_top_fast.lib
HANDOFF_SDCS := $(HANDOFF_DIR)/upb_top.func.sdc $(HANDOFF_DIR)/upb_top.shift.sdc
HANDOFF_COPIES := $(HANDOFF_DIR)/upb_top.gds $(HANDOFF_DIR)/upb_top.v $(HANDOFF_DIR)/upb_top.spef \
	$(HANDOFF_DIR)/upb_tile.v $(HANDOFF_DIR)/upb_tile.spef
HANDOFF_FILES := $(HANDOFF_COPIES) $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS)

handoff: $(HANDOFF_FILES) arc-check abstract-route
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	ls -l $(HANDOFF_DIR)

# The whole sign-off compares the committed views with these.
signoff: handoff

# After a new layout, make views commits its abstract and Liberty.
views: $(HANDOFF_LEF) $(HANDOFF_LIBS)
	mkdir -p views
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) views/

# COPIES OF THE FLOW'S RESULTS
$(foreach kind,gds v spef,$(eval $(HANDOFF_DIR)/upb_top.$(kind): $(upb_top_FINAL)/6_final.$(kind)))
$(foreach kind,v spef,$(eval $(HANDOFF_DIR)/upb_tile.$(kind): $(upb_tile_FINAL)/6_final.$(kind)))
$(HANDOFF_COPIES):
	mkdir -p $(@D)
	cp $< $@

# TIMING VIEWS AND ABSTRACT
# One corner a session. The slow session also writes the raw abstract and the supply straps.
VIEWS_INPUTS := $(upb_top_FINAL)/6_final.odb $(upb_top_FINAL)/6_final.spef flow/scripts/write_top_views.tcl \
	constraints/upb_top.views.sdc constraints/upb_top.func.sdc $(SRAM_LIBS)

# $(call top_views,CORNER)
top_views = mkdir -p $(TOP_VIEWS) && UPB_CONSTRAINTS=constraints VIEWS_CORNER=$(1) \
	VIEWS_ODB=$(upb_top_FINAL)/6_final.odb VIEWS_SPEF=$(upb_top_FINAL)/6_final.spef \
	VIEWS_SDC=constraints/upb_top.views.sdc VIEWS_DIR=$(TOP_VIEWS) \
	VIEWS_MACRO_LIBS='$(SRAM_LIBS) $(FINAL_TILE_VIEWS)/upb_tile_$(1).lib' \
	$(call pnr_script,flow/scripts/write_top_views.tcl) > $(TOP_VIEWS)/$(1).log 2>&1 \
	|| { tail -20 $(TOP_VIEWS)/$(1).log; exit 1; }

$(TOP_VIEWS)/upb_top_slow.raw.lib $(TOP_VIEWS)/upb_top.raw.lef $(TOP_VIEWS)/upb_top.shapes &: $(VIEWS_INPUTS) \
		$(FINAL_TILE_SLOW_LIB)
	$(call top_views,slow)

$(TOP_VIEWS)/upb_top_fast.raw.lib: $(VIEWS_INPUTS) $(FINAL_TILE_FAST_LIB)
	$(call top_views,fast)

$(HANDOFF_DIR)/upb_top_%.lib: $(TOP_VIEWS)/upb_top_%.raw.lib flow/scripts/stamp_view.py
	mkdir -p $(@D)
	python3 flow/scripts/stamp_view.py $< $@ "flow/scripts/write_top_views.tcl (make handoff), corner $*, release $(HANDOFF_RELEASE)"

# As for the tile, metal that touches a pin on its layer joins the pin first.
$(TOP_VIEWS)/upb_top.pinned.lef: $(TOP_VIEWS)/upb_top.raw.lef flow/scripts/abstract_pins.py
	python3 flow/scripts/abstract_pins.py $< $@

$(HANDOFF_LEF): $(TOP_VIEWS)/upb_top.pinned.lef $(TOP_VIEWS)/upb_top.shapes flow/scripts/abstract_top.py
	mkdir -p $(@D)
	python3 flow/scripts/abstract_top.py $(TOP_VIEWS)/upb_top.pinned.lef $(TOP_VIEWS)/upb_top.shapes $@ '$(HANDOFF_RELEASE)'

# SDC OF EACH MODE
# Written from the routed top with both corners loaded, so that the port budgets name their
# reference register and the file needs neither sign-off's procedures nor the environment.
$(TOP_VIEWS)/upb_top.%.raw.sdc: constraints/upb_top.%.sdc $(upb_top_FINAL)/6_final.odb $(upb_top_FINAL)/6_final.spef \
		flow/scripts/write_mode_sdc.tcl $(SRAM_LIBS) $(FINAL_TILE_SLOW_LIB) $(FINAL_TILE_FAST_LIB)
	mkdir -p $(@D)
	SDC_MODE_FILE=$< SDC_ODB=$(upb_top_FINAL)/6_final.odb SDC_SPEF=$(upb_top_FINAL)/6_final.spef SDC_OUT=$@ \
	  SDC_MACRO_LIBS_SLOW='$(SRAM_LIBS) $(FINAL_TILE_SLOW_LIB)' SDC_MACRO_LIBS_FAST='$(SRAM_LIBS) $(FINAL_TILE_FAST_LIB)' \
	  $(call pnr_script,flow/scripts/write_mode_sdc.tcl) > $(@:.raw.sdc=.log) 2>&1 || { tail -20 $(@:.raw.sdc=.log); exit 1; }

.SECONDARY: $(TOP_VIEWS)/upb_top.func.raw.sdc $(TOP_VIEWS)/upb_top.shift.raw.sdc

$(HANDOFF_DIR)/upb_top.%.sdc: $(TOP_VIEWS)/upb_top.%.raw.sdc flow/scripts/stamp_view.py
	mkdir -p $(@D)
	python3 flow/scripts/stamp_view.py $< $@ "flow/scripts/write_mode_sdc.tcl (make handoff), mode $*"

# ABSTRACT IN A TEST DIE
# Every signal pin wired out to a test die around the block and routed; any violation fails.
ROUTE_DIR := $(TOP_VIEWS)/route

abstract-route: $(HANDOFF_LEF) $(HANDOFF_DIR)/upb_top_slow.lib flow/scripts/abstract_route.tcl
	mkdir -p $(ROUTE_DIR)
	ROUTE_LEF=$(HANDOFF_LEF) ROUTE_LIB=$(HANDOFF_DIR)/upb_top_slow.lib ROUTE_MACRO=upb_top ROUTE_DIR=$(ROUTE_DIR) \
	  $(call pnr_script,flow/scripts/abstract_route.tcl) > $(ROUTE_DIR)/route.log 2>&1 || { tail -20 $(ROUTE_DIR)/route.log; exit 1; }
	grep '^ROUTE nets' $(ROUTE_DIR)/route.log
	grep -q '^ROUTE nets [0-9]* violations 0$$' $(ROUTE_DIR)/route.log

.PHONY: abstract-route

# ARCS OF THE TIMING VIEWS
# Each port's domain, from the interface note. Chains 0 to 6 shift on core_clk and chain 7 on
# cfg_clk, and the test inputs reach registers of both clocks.
ARC_DOMAINS := --domain core_clk+cfg_clk=scan_en,test_mode \
	--domain core_clk=nd_*,pt_*,rs_*,core_rst_n,scan_in[0:6],scan_out[0:6] \
	--domain cfg_clk=axil_*,irq,cfg_rst_n,scan_in[7],scan_out[7]

arc-check: $(HANDOFF_DIR)/upb_top.v $(HANDOFF_LIBS) scripts/check_arcs.py scripts/liberty.py
	python3 scripts/check_arcs.py --netlist $(HANDOFF_DIR)/upb_top.v --top upb_top --clock core_clk --clock cfg_clk \
	  $(ARC_DOMAINS) $(HANDOFF_LIBS)

# A view with an arc taken out or timed against the other clock must fail.
unit-tests: arc-cases
arc-cases:
	python3 tests/arcs/run_arcs.py

.PHONY: arc-check arc-cases views

# VIEWS AGAINST FLAT TIMING
# A few ports of every interface, from the flat timing logs of both corners. LAYOUT_RUN names the
# layout in the table.
CORRELATION_PORTS := nd_tvalid nd_tdata[0] nd_tdata[127] nd_tuser[8] nd_credit nd_rel_valid nd_rel_slot[8] \
	pt_tvalid pt_tdata[127] pt_tlast pt_credit rs_tready rs_tvalid rs_tdata[0] rs_tdata[127] rs_tlast \
	axil_awvalid axil_wdata[31] axil_araddr[0] axil_arready axil_rdata[31] axil_bvalid irq
LAYOUT_RUN ?= $(if $(filter eco,$(VARIANT)),eco_6,top_route_36)

correlation: flat-timing $(HANDOFF_LIBS) $(HANDOFF_DIR)/upb_top.func.sdc scripts/correlate_views.py scripts/liberty.py
	python3 scripts/correlate_views.py --run $(LAYOUT_RUN) --sdc $(HANDOFF_DIR)/upb_top.func.sdc \
	  --corner SS $(FLAT_DIR)/upb_top_slow.log $(HANDOFF_DIR)/upb_top_slow.lib \
	  --corner FF $(FLAT_DIR)/upb_top_fast.log $(HANDOFF_DIR)/upb_top_fast.lib \
	  --out $(HANDOFF_DIR)/correlation.rst $(CORRELATION_PORTS)

.PHONY: correlation

# INTEGRATION NOTES
# The generated tables of doc/integration.rst, from the hand-off, the flat timing comparison and
# the reports of the whole sign-off of both levels.
# Release 1.1's notes read the ECO configuration's runs, 1.0's (VARIANT=base) the base ones.
SIGNOFF_REPORTS := build/signoff
RELEASE_SUFFIX := $(if $(filter eco,$(VARIANT)),-eco)
RELEASE_CONFIG := signoff/upb_top$(if $(filter eco,$(VARIANT)),_eco).toml
integration_figures = python3 scripts/integration_figures.py --doc doc/integration.rst --lef $(HANDOFF_LEF) \
	--shapes $(TOP_VIEWS)/upb_top.shapes --config $(RELEASE_CONFIG) --pending signoff/pending \
	--top-report $(SIGNOFF_REPORTS)/upb_top$(RELEASE_SUFFIX) --tile-report $(SIGNOFF_REPORTS)/upb_tile$(RELEASE_SUFFIX) \
	--netlist $(HANDOFF_DIR)/upb_top.v --netlist $(HANDOFF_DIR)/upb_tile.v --correlation $(HANDOFF_DIR)/correlation.rst \
	--package-timing $(HANDOFF_DIR)/timing/upb_top_slow.log $(HANDOFF_DIR)/timing/upb_top_fast.log \
	--crossing $(CROSSING_DIR)/slow.log $(CROSSING_DIR)/fast.log

integration-doc: correlation handoff-timing crossing-slack $(HANDOFF_LEF) $(HANDOFF_DIR)/upb_tile.v scripts/integration_figures.py
	$(integration_figures)

integration-doc-check: correlation handoff-timing crossing-slack $(HANDOFF_LEF) $(HANDOFF_DIR)/upb_tile.v scripts/integration_figures.py
	$(integration_figures) --check

.PHONY: integration-doc integration-doc-check

# SLACK BETWEEN THE CLOCKS
# The routed top on sign-off's own parasitics, one corner a session, gives the skew between the
# two clock ports that the block takes.
CROSSING_DIR := $(HANDOFF_DIR)/crossing
CROSSING_PARASITICS := $(SIGNOFF_REPORTS)/upb_top$(RELEASE_SUFFIX)/parasitics

crossing-slack: $(upb_top_FINAL)/6_final.odb flow/scripts/crossing_slack.tcl $(ECO_SCRIPTS) $(SRAM_LIBS) \
		$(FINAL_TILE_SLOW_LIB) $(FINAL_TILE_FAST_LIB)
	mkdir -p $(CROSSING_DIR)
	for corner in slow fast; do \
	  CROSSING_CORNER=$$corner CROSSING_ODB=$(upb_top_FINAL)/6_final.odb \
	    CROSSING_SPEF=$(CROSSING_PARASITICS)/$$(test $$corner = slow && echo SS || echo FF).spef \
	    CROSSING_SDC=constraints/upb_top.func.sdc \
	    CROSSING_MACRO_LIBS="$(SRAM_LIBS) $(FINAL_TILE_VIEWS)/upb_tile_$$corner.lib" \
	    $(call pnr_script,flow/scripts/crossing_slack.tcl) > $(CROSSING_DIR)/$$corner.log 2>&1 \
	    || { tail -20 $(CROSSING_DIR)/$$corner.log; exit 1; }; \
	  grep '^CROSSING' $(CROSSING_DIR)/$$corner.log; \
	done

.PHONY: crossing-slack

# THE HAND-OFF TIMED FLAT
# Both netlists with their SPEF under the written SDC, as integration would time the block.
HANDOFF_TIMING := $(HANDOFF_DIR)/timing

handoff-timing: $(HANDOFF_FILES) flow/scripts/flat_timing.tcl scripts/check_flat.py
	mkdir -p $(HANDOFF_TIMING)
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP=upb_top FLAT_SDC=$(HANDOFF_DIR)/upb_top.func.sdc FLAT_SRAM_LIBS='$(SRAM_LIBS)' \
	    FLAT_NETLIST=$(HANDOFF_DIR)/upb_top.v FLAT_SPEF=$(HANDOFF_DIR)/upb_top.spef \
	    FLAT_BLOCK=upb_tile FLAT_BLOCK_NETLIST=$(HANDOFF_DIR)/upb_tile.v FLAT_BLOCK_SPEF=$(HANDOFF_DIR)/upb_tile.spef \
	    $(call pnr_script,flow/scripts/flat_timing.tcl) > $(HANDOFF_TIMING)/upb_top_$$corner.log 2>&1; \
	done
	python3 scripts/check_flat.py --pending signoff/pending --copies $(TILES) upb_top \
	  $(HANDOFF_TIMING)/upb_top_slow.log $(HANDOFF_TIMING)/upb_top_fast.log

.PHONY: handoff-timing
