# RECOVERY ECO
# Release 1.1 takes back leakage and hold-buffer area from the released routed databases of 1.0,
# which stay as the flow builds them. The ECO works in a flow variant of its own (results/.../eco)
# and times each path on two extractions of the released layout, sign-off's and the flow's own,
# taking the worse. The flow's reads wire capacitance about 10% above sign-off's, and flat timing
# and the hand-off SPEF are the flow's. Margins are derived in the plan (Recovery ECO).
ECO_WORK := build/eco
RECOVERY_SETUP_MARGIN := 5
RECOVERY_HOLD_MARGIN := 5
RECOVERY_PORT_HOLD_MARGIN := 35
RECOVERY_INPUT_HOLD_MARGIN := 16
RECOVERY_FLAT_HOLD_MARGIN := 2
# Rounds of hold-buffer selection, each over both modes and both corners.
RECOVERY_HOLD_ROUNDS := 4
# Flat setup at SS after the swaps, and the attempts that hold more cells where it misses.
RECOVERY_FLAT_SETUP_MARGIN := 2
RECOVERY_SWAP_ATTEMPTS := 4

# $(call eco_results,LEVEL)
eco_results = $(CURDIR)/build/$(1)/results/asap7/$(1)/eco

# TILE VIEWS OF THE ECO
ECO_TILE_VIEWS := build/upb_tile/views_eco
ECO_TILE_LEF := $(ECO_TILE_VIEWS)/upb_tile.lef
ECO_TILE_SLOW_LIB := $(ECO_TILE_VIEWS)/upb_tile_slow.lib
ECO_TILE_FAST_LIB := $(ECO_TILE_VIEWS)/upb_tile_fast.lib
ECO_TILE_TYPICAL_LIB := $(ECO_TILE_VIEWS)/upb_tile_typical.lib

# LAYOUTS THAT THE OWN CHECKS AND THE HAND-OFF READ
# Release 1.1 is the ECO. VARIANT=base points them at the layouts of 1.0.
VARIANT ?= eco
ifeq ($(VARIANT),eco)
upb_tile_FINAL := $(call eco_results,upb_tile)
upb_top_FINAL := $(call eco_results,upb_top)
FINAL_TILE_VIEWS := $(ECO_TILE_VIEWS)
else ifeq ($(VARIANT),base)
upb_tile_FINAL := $(upb_tile_RESULTS)
upb_top_FINAL := $(upb_top_RESULTS)
FINAL_TILE_VIEWS := $(TILE_VIEWS)
else
$(error VARIANT must be eco or base)
endif
FINAL_TILE_LEF := $(FINAL_TILE_VIEWS)/upb_tile.lef
FINAL_TILE_SLOW_LIB := $(FINAL_TILE_VIEWS)/upb_tile_slow.lib
FINAL_TILE_FAST_LIB := $(FINAL_TILE_VIEWS)/upb_tile_fast.lib

ECO_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

# The final report and the GDS of the ECO variant, by the stock flow's own steps.
# $(call eco_flow,LEVEL,TARGETS)
eco_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) FLOW_VARIANT=eco \
	$(PNR_FLOW_VARS) $($(1)_PNR_VARS) $($(1)_ECO_FLOW_VARS) DONT_USE_CELLS='$(FLOW_DONT_USE)' $(2)

# SIGN-OFF'S PARASITICS OF 1.0
# The released layout as sign-off extracts it, one file for every corner.
# $(call base_parasitics,LEVEL)
base_parasitics = $(ECO_WORK)/$(1)/base_signoff/parasitics

# The top's final report and GDS take the tile of the ECO.
upb_top_ECO_FLOW_VARS = UPB_TILE_VIEWS=$(CURDIR)/$(ECO_TILE_VIEWS) \
	ADDITIONAL_GDS='$$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(call eco_results,upb_tile)/6_final.gds'

upb_tile_ECO_MACRO_LIBS_slow :=
upb_tile_ECO_MACRO_LIBS_fast :=
upb_top_ECO_MACRO_LIBS_slow = $(SRAM_LIBS) $(ECO_TILE_SLOW_LIB)
upb_top_ECO_MACRO_LIBS_fast = $(SRAM_LIBS) $(ECO_TILE_FAST_LIB)
upb_tile_ECO_GRT_TCL := flow/scripts/tile_grt_layers.tcl
upb_top_ECO_GRT_TCL := flow/scripts/top_grt_layers.tcl

ECO_SCRIPTS := flow/scripts/eco_libraries.tcl

# $(call eco_rules,LEVEL)
define eco_rules
$(1)_ECO_RESULTS := $(call eco_results,$(1))
$(1)_ECO_LOGS := $(CURDIR)/build/$(1)/logs/asap7/$(1)/eco
$(1)_ECO_REPORTS := $(CURDIR)/build/$(1)/reports/asap7/$(1)/eco

$(call base_parasitics,$(1))/SS.spef $(call base_parasitics,$(1))/FF.spef &: $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.gds
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics --out $(ECO_WORK)/$(1)/base_signoff

# Thresholds up where setup at SS allows. Only masters change, so the wires and their parasitics
# stay those of the layout that the swaps start from. Flat timing at SS then times the result with
# the other level in place; the level's cells on paths under its margin keep their thresholds, and
# the swaps start again.
$$($(1)_ECO_RESULTS)/6_0_swap.odb: $$($(1)_ECO_SWAP_FROM) $$($(1)_ECO_SWAP_SPEF) \
		constraints/$(1).func.sdc flow/scripts/eco_vt_swap.tcl $(ECO_SCRIPTS) $$($(1)_ECO_MACRO_LIBS_slow) \
		$$($(1)_ECO_CONTEXT) flow/scripts/eco_flat_context.tcl constraints/upb_top.func.sdc $$($(1)_SWAP_FLAT_INPUTS)
	mkdir -p $$(@D) $$($(1)_ECO_LOGS) $$($(1)_ECO_REPORTS)
	rm -f $$($(1)_ECO_REPORTS)/swap_flat_*; : > $$($(1)_ECO_REPORTS)/swap_held.txt
	settled=0; \
	for attempt in $$$$(seq 1 $(RECOVERY_SWAP_ATTEMPTS)); do \
	  RECOVERY_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) ECO_ODB=$$< ECO_SPEF='$$($(1)_ECO_SWAP_SPEF)' \
	    ECO_SDC=constraints/$(1).func.sdc ECO_MACRO_LIBS='$$($(1)_ECO_MACRO_LIBS_slow)' ECO_CONTEXT='$$($(1)_ECO_CONTEXT)' \
	    ECO_KEEP_CELLS=$$($(1)_ECO_REPORTS)/swap_held.txt ECO_VERILOG_OUT=$$($(1)_ECO_RESULTS)/6_0_swap.v \
	    ECO_REPORT=$$($(1)_ECO_REPORTS)/swap.txt ECO_OUT_ODB=$$@ \
	    $$(call pnr_script,flow/scripts/eco_vt_swap.tcl) > $$($(1)_ECO_LOGS)/6_0_swap.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_LOGS)/6_0_swap.log; exit 1; }; \
	  cp $$($(1)_ECO_LOGS)/6_0_swap.log $$($(1)_ECO_LOGS)/6_0_swap_$$$$attempt.log; \
	  grep -h '^ECO done' $$($(1)_ECO_LOGS)/6_0_swap.log; \
	  ECO_CORNER=slow ECO_SIDE=max ECO_BLOCK=upb_tile ECO_TOP=upb_top ECO_SCOPE=$$($(1)_SWAP_FLAT_SCOPE) \
	    ECO_WINDOW=$(RECOVERY_FLAT_SETUP_MARGIN) ECO_NETLIST=$$($(1)_SWAP_FLAT_NETLIST) ECO_SPEF=$$($(1)_SWAP_FLAT_SPEF) \
	    ECO_BLOCK_NETLIST=$$($(1)_SWAP_FLAT_BLOCK_NETLIST) ECO_BLOCK_SPEF=$$($(1)_SWAP_FLAT_BLOCK_SPEF) \
	    ECO_SDC=constraints/upb_top.func.sdc ECO_MACRO_LIBS='$(SRAM_LIBS)' \
	    ECO_OUT=$$($(1)_ECO_REPORTS)/swap_flat_$$$$attempt.csv ECO_CELLS_OUT=$$($(1)_ECO_REPORTS)/swap_flat_cells_$$$$attempt.txt \
	    $$(call pnr_script,flow/scripts/eco_flat_context.tcl) > $$($(1)_ECO_LOGS)/6_0_swap_flat_$$$$attempt.log 2>&1 \
	    || { tail -20 $$($(1)_ECO_LOGS)/6_0_swap_flat_$$$$attempt.log; exit 1; }; \
	  misses=$$$$(($$$$(wc -l < $$($(1)_ECO_REPORTS)/swap_flat_$$$$attempt.csv) - 1)); \
	  cells=$$$$(wc -l < $$($(1)_ECO_REPORTS)/swap_flat_cells_$$$$attempt.txt); \
	  echo "ECO SWAP FLAT $(1) attempt $$$$attempt: $$$$misses endpoints of the level under $(RECOVERY_FLAT_SETUP_MARGIN) ps, $$$$cells cells of the level on such paths"; \
	  if [ $$$$cells -eq 0 ]; then settled=1; break; fi; \
	  cat $$($(1)_ECO_REPORTS)/swap_flat_cells_$$$$attempt.txt >> $$($(1)_ECO_REPORTS)/swap_held.txt; \
	  sort -u -o $$($(1)_ECO_REPORTS)/swap_held.txt $$($(1)_ECO_REPORTS)/swap_held.txt; \
	done; \
	test $$$$settled = 1 || { echo "ECO ERROR flat setup under the margin after $(RECOVERY_SWAP_ATTEMPTS) attempts"; rm -f $$@; exit 1; }

# The last round: fill and supplies once more, with nothing left to route.
$$($(1)_ECO_RESULTS)/6_1_fill.odb: $$($(1)_ECO_RESULTS)/6_0_swap.odb flow/scripts/eco_route.tcl \
		$(ECO_SCRIPTS) $$($(1)_ECO_GRT_TCL)
	ECO_ODB=$$< ECO_REMOVED= ECO_RESIZED= ECO_MACRO_LIBS='$$($(1)_ECO_MACRO_LIBS_slow)' \
	  ECO_GRT_TCL='$$($(1)_ECO_GRT_TCL)' ECO_REPORTS=$$($(1)_ECO_REPORTS) FILL_CELLS='$(ECO_FILL_CELLS)' \
	  ECO_OUT_ODB=$$@ $$(call pnr_script,flow/scripts/eco_route.tcl) > $$($(1)_ECO_LOGS)/6_1_eco_route.log 2>&1 \
	  || { tail -20 $$($(1)_ECO_LOGS)/6_1_eco_route.log; exit 1; }
	cp $$($(1)_RESULTS)/6_1_fill.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/6_final.sdc

$$($(1)_ECO_RESULTS)/6_final.odb: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$(call eco_flow,$(1),do-6_report)

$$($(1)_ECO_RESULTS)/6_final.v $$($(1)_ECO_RESULTS)/6_final.spef $$($(1)_ECO_RESULTS)/6_final.def: $$($(1)_ECO_RESULTS)/6_final.odb ;

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_ECO_RESULTS)/6_final.odb
	$$(call eco_flow,$(1),do-gds)

$(1)-eco: $$($(1)_ECO_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/6_final.gds
.PHONY: $(1)-eco
endef

# THE TOP'S SLACK AT THE TILE'S PINS
# Read from the top of 1.0 with the tile's views of 1.0, so that the tile's ECO spends on a port
# path no more than the top has to spare there.
upb_tile_ECO_CONTEXT := $(ECO_WORK)/upb_tile/top_context.csv $(ECO_WORK)/upb_tile/flat_context.csv
upb_top_ECO_CONTEXT := $(ECO_WORK)/upb_top/flat_context.csv

# Flat timing of 1.0 at SS, within 200 ps, for the endpoints inside the tile and those of the top:
# flat timing read a register of the tile's load/store queue 28 ps below the tile's own timing of
# it, and it counts the top's port budgets from the mean clock of every register, tiles included.
$(ECO_WORK)/upb_tile/flat_context.csv $(ECO_WORK)/upb_top/flat_context.csv: $(upb_top_RESULTS)/6_final.v $(upb_top_RESULTS)/6_final.spef \
		$(upb_tile_RESULTS)/6_final.v $(upb_tile_RESULTS)/6_final.spef constraints/upb_top.func.sdc \
		flow/scripts/eco_flat_context.tcl $(ECO_SCRIPTS) $(SRAM_LIBS)
	mkdir -p $(@D)
	ECO_CORNER=slow ECO_SIDE=max ECO_BLOCK=upb_tile ECO_TOP=upb_top ECO_WINDOW=200 ECO_SCOPE=$(if $(findstring upb_tile,$@),block,top) \
	  ECO_NETLIST=$(upb_top_RESULTS)/6_final.v ECO_SPEF=$(upb_top_RESULTS)/6_final.spef \
	  ECO_BLOCK_NETLIST=$(upb_tile_RESULTS)/6_final.v ECO_BLOCK_SPEF=$(upb_tile_RESULTS)/6_final.spef \
	  ECO_SDC=constraints/upb_top.func.sdc ECO_MACRO_LIBS='$(SRAM_LIBS)' ECO_OUT=$@ \
	  $(call pnr_script,flow/scripts/eco_flat_context.tcl) > $(@:.csv=.log) 2>&1 || { tail -20 $(@:.csv=.log); exit 1; }

$(ECO_WORK)/upb_tile/top_context.csv: $(upb_top_RESULTS)/6_final.odb $(call base_parasitics,upb_top)/SS.spef $(upb_top_RESULTS)/6_final.spef \
		constraints/upb_top.func.sdc flow/scripts/eco_block_context.tcl $(ECO_SCRIPTS) $(SRAM_LIBS) $(TILE_SLOW_LIB)
	mkdir -p $(@D)
	ECO_BLOCK=upb_tile ECO_ODB=$< ECO_SPEF='$(call base_parasitics,upb_top)/SS.spef $(upb_top_RESULTS)/6_final.spef' \
	  ECO_SDC=constraints/upb_top.func.sdc \
	  ECO_MACRO_LIBS='$(SRAM_LIBS) $(TILE_SLOW_LIB)' ECO_OUT=$@ \
	  $(call pnr_script,flow/scripts/eco_block_context.tcl) > $(@:.csv=.log) 2>&1 || { tail -20 $(@:.csv=.log); exit 1; }

# HOLD BUFFERS OF THE TOP
# Each round of the selection times the top of 1.0 in both modes at both corners, one session each,
# with the buffers of earlier rounds out, and a buffer leaves in this round if every session took
# it out. A last round of each attempt gives the buffers that stay the smallest buffer of their
# threshold where every session keeps the margin. The removals are then routed, and the flow's own extraction of the result timed again in
# every mode and corner. The buffers whose joined nets lie on a hold path under the margin go back,
# and the selection starts again with them kept.
upb_top_ECO_HOLDS := $(ECO_WORK)/upb_top/holds
upb_top_ECO_REMOVED := $(upb_top_ECO_HOLDS)/removed.txt
upb_top_ECO_RESIZED := $(upb_top_ECO_HOLDS)/resized.txt
RECOVERY_HOLD_ATTEMPTS := 4
upb_top_ECO_HOLDS_ODB := $(call eco_results,upb_top)/6_0_holds.odb
upb_top_ECO_HOLDS_SPEF := $(call eco_results,upb_top)/6_0_holds.spef

# $(call hold_session,SCRIPT,MODE,CORNER,ODB,SPEFS,OUT,EXTRA)
hold_session = RECOVERY_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN) RECOVERY_PORT_HOLD_MARGIN=$(RECOVERY_PORT_HOLD_MARGIN) \
	RECOVERY_INPUT_HOLD_MARGIN=$(RECOVERY_INPUT_HOLD_MARGIN) \
	ECO_MODE=$(2) ECO_CORNER=$(3) ECO_ODB=$(4) ECO_SPEF="$(5)" ECO_SDC=constraints/upb_top.$(2).sdc \
	ECO_MACRO_LIBS="$(SRAM_LIBS) $(ECO_TILE_VIEWS)/upb_tile_$(3).lib" ECO_ESTIMATES_TCL=$(upb_top_ESTIMATES_TCL) \
	RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_OUT=$(6) $(7) \
	$(call pnr_script,$(1)) > $(6:.csv=).log 2>&1 || { tail -20 $(6:.csv=).log; exit 1; }; grep -h '^ECO ' $(6:.csv=).log

$(upb_top_ECO_HOLDS_ODB) $(upb_top_ECO_HOLDS_SPEF) $(upb_top_ECO_REMOVED) &: $(upb_top_RESULTS)/6_final.odb \
		$(upb_top_RESULTS)/6_final.spef $(call base_parasitics,upb_top)/SS.spef $(call base_parasitics,upb_top)/FF.spef \
		constraints/upb_top.func.sdc constraints/upb_top.shift.sdc flow/scripts/eco_hold_select.tcl \
		flow/scripts/eco_hold_check.tcl flow/scripts/eco_route.tcl flow/scripts/eco_flat_context.tcl \
		scripts/eco_holds.py $(ECO_SCRIPTS) $(SRAM_LIBS) $(ECO_TILE_SLOW_LIB) $(ECO_TILE_FAST_LIB) \
		$(call eco_results,upb_tile)/6_final.v $(call eco_results,upb_tile)/6_final.spef $(upb_top_ECO_GRT_TCL)
	rm -rf $(upb_top_ECO_HOLDS)
	mkdir -p $(upb_top_ECO_HOLDS) $(upb_top_ECO_RESULTS) $(upb_top_ECO_LOGS) $(upb_top_ECO_REPORTS)
	: > $(upb_top_ECO_HOLDS)/keep.txt
	settled=0; \
	for attempt in $$(seq 1 $(RECOVERY_HOLD_ATTEMPTS)); do \
	  dir=$(upb_top_ECO_HOLDS)/attempt$$attempt; mkdir -p $$dir; : > $$dir/removed.round0; \
	  for round in $$(seq 1 $(RECOVERY_HOLD_ROUNDS)); do \
	    for mode in func shift; do for corner in slow fast; do \
	      spef=$(call base_parasitics,upb_top)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	      $(call hold_session,flow/scripts/eco_hold_select.tcl,$$mode,$$corner,$(upb_top_RESULTS)/6_final.odb,$$spef \
	        $(upb_top_RESULTS)/6_final.spef,$$dir/round$${round}_$${mode}_$$corner.csv,ECO_REMOVED=$$dir/removed.round$$((round - 1)) \
	        ECO_KEEP=$(upb_top_ECO_HOLDS)/keep.txt); \
	    done; done; \
	    python3 scripts/eco_holds.py --before $$dir/removed.round$$((round - 1)) --out $$dir/removed.round$$round \
	      $$dir/round$${round}_*.csv || exit 1; \
	    cmp -s $$dir/removed.round$$((round - 1)) $$dir/removed.round$$round && break; \
	  done; \
	  cp $$dir/removed.round$$round $(upb_top_ECO_REMOVED); \
	  for mode in func shift; do for corner in slow fast; do \
	    spef=$(call base_parasitics,upb_top)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	    $(call hold_session,flow/scripts/eco_hold_select.tcl,$$mode,$$corner,$(upb_top_RESULTS)/6_final.odb,$$spef \
	      $(upb_top_RESULTS)/6_final.spef,$$dir/resize_$${mode}_$$corner.csv,ECO_REMOVED=$(upb_top_ECO_REMOVED) \
	      ECO_KEEP=$(upb_top_ECO_HOLDS)/keep.txt ECO_RESIZE=1); \
	  done; done; \
	  python3 scripts/eco_holds.py --action resized --before $(upb_top_ECO_REMOVED) --out $(upb_top_ECO_RESIZED) \
	    $$dir/resize_*.csv || exit 1; \
	  ECO_ODB=$(upb_top_RESULTS)/6_final.odb ECO_REMOVED=$(upb_top_ECO_REMOVED) ECO_RESIZED=$(upb_top_ECO_RESIZED) \
	    ECO_MACRO_LIBS='$(upb_top_ECO_MACRO_LIBS_slow)' ECO_GRT_TCL='$(upb_top_ECO_GRT_TCL)' \
	    ECO_REPORTS=$(upb_top_ECO_REPORTS) FILL_CELLS='$(ECO_FILL_CELLS)' ECO_OUT_ODB=$(upb_top_ECO_HOLDS_ODB) \
	    ECO_SPEF_OUT=$(upb_top_ECO_HOLDS_SPEF) ECO_EXTRACT_TCL=flow/scripts/layer_rc.tcl ECO_JOINED_OUT=$$dir/joined.txt \
	    ECO_DEF_OUT=$(upb_top_ECO_RESULTS)/6_0_holds.def ECO_VERILOG_OUT=$(upb_top_ECO_RESULTS)/6_0_holds.v \
	    RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	    $(call pnr_script,flow/scripts/eco_route.tcl) > $$dir/route.log 2>&1 || { tail -20 $$dir/route.log; exit 1; }; \
	  grep -h '^ECO ' $$dir/route.log; cp $$dir/route.log $(upb_top_ECO_LOGS)/6_0_holds_route.log; \
	  for mode in func shift; do for corner in slow fast; do \
	    $(call hold_session,flow/scripts/eco_hold_check.tcl,$$mode,$$corner,$(upb_top_ECO_HOLDS_ODB),$(upb_top_ECO_HOLDS_SPEF),$$dir/check_$${mode}_$$corner.csv,); \
	  done; done; \
	  for corner in slow fast; do \
	    ECO_CORNER=$$corner ECO_SIDE=min ECO_BLOCK=upb_tile ECO_TOP=upb_top ECO_SCOPE=top \
	      ECO_WINDOW=$(RECOVERY_FLAT_HOLD_MARGIN) ECO_NETLIST=$(upb_top_ECO_RESULTS)/6_0_holds.v \
	      ECO_SPEF=$(upb_top_ECO_HOLDS_SPEF) ECO_BLOCK_NETLIST=$(upb_tile_ECO_RESULTS)/6_final.v \
	      ECO_BLOCK_SPEF=$(upb_tile_ECO_RESULTS)/6_final.spef ECO_SDC=constraints/upb_top.func.sdc \
	      ECO_MACRO_LIBS='$(SRAM_LIBS)' ECO_OUT=$$dir/flat_$$corner.csv ECO_NETS_OUT=$$dir/flat_nets_$$corner.txt \
	      $(call pnr_script,flow/scripts/eco_flat_context.tcl) > $$dir/flat_$$corner.log 2>&1 \
	      || { tail -20 $$dir/flat_$$corner.log; exit 1; }; \
	    echo "ECO FLAT $$corner: $$(($$(wc -l < $$dir/flat_$$corner.csv) - 1)) hold endpoints under $(RECOVERY_FLAT_HOLD_MARGIN) ps"; \
	  done; \
	  cp $(upb_top_ECO_HOLDS)/keep.txt $$dir/keep.before; \
	  python3 scripts/eco_holds.py put-back --joined $$dir/joined.txt --keep $(upb_top_ECO_HOLDS)/keep.txt \
	    $$dir/check_*.csv $$dir/flat_nets_*.txt || exit 1; \
	  if cmp -s $$dir/keep.before $(upb_top_ECO_HOLDS)/keep.txt; then settled=1; break; fi; \
	done; \
	test $$settled = 1 || { echo "ECO ERROR hold paths under the margin after $(RECOVERY_HOLD_ATTEMPTS) attempts"; exit 1; }

upb_tile_ECO_SWAP_FROM = $(upb_tile_RESULTS)/6_final.odb
upb_tile_ECO_SWAP_SPEF = $(call base_parasitics,upb_tile)/SS.spef $(upb_tile_RESULTS)/6_final.spef
# CUT SPACING AT THE TILES' PINS
# The router of the top sees no cut inside a tile, and twice put a V5 cut on a tile pin 32 nm from
# the tile's own cut under it, where the deck asks for 33 (V5.S.1-2-3). The scan places the tile's
# cuts in every tile, the nets that break the spacing are routed again around them, and the scan
# must then find none. The swaps come after, so that they time the nets as they end.
upb_top_ECO_CUTS_ODB := $(call eco_results,upb_top)/6_0_cuts.odb
upb_top_ECO_CUTS_SPEF := $(call eco_results,upb_top)/6_0_cuts.spef
ECO_TILE_CUTS = python3 scripts/tile_cuts.py --tile-def $(upb_tile_ECO_RESULTS)/6_final.def

$(upb_top_ECO_CUTS_ODB) $(upb_top_ECO_CUTS_SPEF) &: $(upb_top_ECO_HOLDS_ODB) $(call eco_results,upb_tile)/6_final.def \
		scripts/tile_cuts.py flow/scripts/eco_cut_spacing.tcl flow/scripts/layer_rc.tcl $(ECO_SCRIPTS)
	$(ECO_TILE_CUTS) --top-def $(upb_top_ECO_RESULTS)/6_0_holds.def \
	  --nets $(upb_top_ECO_REPORTS)/cut_nets.txt --keepouts $(upb_top_ECO_REPORTS)/cut_keepouts.txt; \
	  test $$? -le 1
	ECO_ODB=$(upb_top_ECO_HOLDS_ODB) ECO_CUT_NETS=$(upb_top_ECO_REPORTS)/cut_nets.txt \
	  ECO_CUT_KEEPOUTS=$(upb_top_ECO_REPORTS)/cut_keepouts.txt ECO_MACRO_LIBS='$(upb_top_ECO_MACRO_LIBS_slow)' \
	  ECO_GRT_TCL='$(upb_top_ECO_GRT_TCL)' ECO_REPORTS=$(upb_top_ECO_REPORTS) ECO_OUT_ODB=$(upb_top_ECO_CUTS_ODB) \
	  ECO_DEF_OUT=$(upb_top_ECO_RESULTS)/6_0_cuts.def ECO_SPEF_OUT=$(upb_top_ECO_CUTS_SPEF) \
	  ECO_EXTRACT_TCL=flow/scripts/layer_rc.tcl RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(call pnr_script,flow/scripts/eco_cut_spacing.tcl) > $(upb_top_ECO_LOGS)/6_0_cuts.log 2>&1 \
	  || { tail -20 $(upb_top_ECO_LOGS)/6_0_cuts.log; exit 1; }
	grep -h '^ECO cuts' $(upb_top_ECO_LOGS)/6_0_cuts.log
	$(ECO_TILE_CUTS) --top-def $(upb_top_ECO_RESULTS)/6_0_cuts.def || { rm -f $(upb_top_ECO_CUTS_ODB); exit 1; }

# Sign-off's parasitics of the routed removals, for the top's swaps.
upb_top_HOLDS_SIGNOFF_SPEF := $(ECO_WORK)/upb_top/holds_signoff/parasitics/SS.spef
$(upb_top_HOLDS_SIGNOFF_SPEF): $(upb_top_ECO_CUTS_ODB)
	$(SIGNOFF) run signoff/upb_top_eco.toml -D layout=6_0_cuts --only parasitics --out $(ECO_WORK)/upb_top/holds_signoff

upb_top_ECO_SWAP_FROM = $(upb_top_ECO_CUTS_ODB)
upb_top_ECO_SWAP_SPEF = $(upb_top_ECO_CUTS_SPEF) $(upb_top_HOLDS_SIGNOFF_SPEF)

# Flat timing after the swaps: the swapped tile in the top of 1.0, and the swapped top around the
# ECO tile. The swaps move no wire, so the parasitics are those of the layout they start from.
upb_tile_SWAP_FLAT_SCOPE := block
upb_tile_SWAP_FLAT_NETLIST = $(upb_top_RESULTS)/6_final.v
upb_tile_SWAP_FLAT_SPEF = $(upb_top_RESULTS)/6_final.spef
upb_tile_SWAP_FLAT_BLOCK_NETLIST = $(upb_tile_ECO_RESULTS)/6_0_swap.v
upb_tile_SWAP_FLAT_BLOCK_SPEF = $(upb_tile_RESULTS)/6_final.spef
upb_tile_SWAP_FLAT_INPUTS = $(upb_top_RESULTS)/6_final.v $(upb_top_RESULTS)/6_final.spef $(upb_tile_RESULTS)/6_final.spef
upb_top_SWAP_FLAT_SCOPE := top
upb_top_SWAP_FLAT_NETLIST = $(upb_top_ECO_RESULTS)/6_0_swap.v
upb_top_SWAP_FLAT_SPEF = $(upb_top_ECO_CUTS_SPEF)
upb_top_SWAP_FLAT_BLOCK_NETLIST = $(upb_tile_ECO_RESULTS)/6_final.v
upb_top_SWAP_FLAT_BLOCK_SPEF = $(upb_tile_ECO_RESULTS)/6_final.spef
upb_top_SWAP_FLAT_INPUTS = $(upb_tile_ECO_RESULTS)/6_final.v $(upb_tile_ECO_RESULTS)/6_final.spef

$(eval $(call eco_rules,upb_tile))
$(eval $(call eco_rules,upb_top))

# The top's ECO starts once the tile's ECO views stand.
$(upb_top_ECO_RESULTS)/6_0_swap.odb: $(ECO_TILE_SLOW_LIB)
$(upb_top_ECO_RESULTS)/6_1_fill.odb: $(ECO_TILE_LEF)
$(upb_top_ECO_RESULTS)/6_final.gds: $(upb_tile_ECO_RESULTS)/6_final.gds

$(ECO_TILE_SLOW_LIB) $(ECO_TILE_FAST_LIB) $(ECO_TILE_TYPICAL_LIB) $(ECO_TILE_LEF) &: $(upb_tile_ECO_RESULTS)/6_final.odb \
		flow/scripts/write_views.tcl constraints/upb_tile.func.sdc flow/scripts/abstract_pins.py
	mkdir -p $(ECO_TILE_VIEWS)
	for corner in slow fast typical; do \
	  VIEWS_CORNER=$$corner VIEWS_ODB=$< VIEWS_DIR=$(ECO_TILE_VIEWS) VIEWS_SDC=constraints/upb_tile.func.sdc \
	    VIEWS_SPEF=$(upb_tile_ECO_RESULTS)/6_final.spef \
	    $(call pnr_script,flow/scripts/write_views.tcl) > $(ECO_TILE_VIEWS)/$$corner.log 2>&1 || exit 1; \
	done
	python3 flow/scripts/abstract_pins.py $(ECO_TILE_VIEWS)/upb_tile.raw.lef $(ECO_TILE_LEF)

upb_tile-eco-views: $(ECO_TILE_SLOW_LIB) $(ECO_TILE_FAST_LIB) $(ECO_TILE_TYPICAL_LIB) $(ECO_TILE_LEF)
.PHONY: upb_tile-eco-views

eco-layouts: upb_tile-eco upb_tile-eco-views upb_top-eco
.PHONY: eco-layouts

# THE TOP'S FROZEN TABLE
# Its except list names the removed hold buffers, written from the ECO's own list.
eco-except: $(upb_top_ECO_REMOVED) scripts/eco_except.py
	python3 scripts/eco_except.py $(upb_top_ECO_REMOVED) signoff/upb_top_eco.toml

eco-except-check: $(upb_top_ECO_REMOVED) scripts/eco_except.py
	python3 scripts/eco_except.py --check $(upb_top_ECO_REMOVED) signoff/upb_top_eco.toml

.PHONY: eco-except eco-except-check

# LEAKAGE AND THE BEFORE-AND-AFTER TABLE
# Leakage of each level's standard cells at SS and TT, on the routed databases of 1.0 and of the
# ECO, each with sign-off's parasitics of that layout. The ECO's come from the whole sign-off run.
LEAKAGE_DIR := $(ECO_WORK)/leakage
ECO_SIGNOFF := build/signoff

# $(call leakage_run,LEVEL,VARIANT,CORNER,ODB,SPEF,MACRO_LIBS)
leakage_run = LEAKAGE_CORNER=$(3) LEAKAGE_ODB=$(4) LEAKAGE_SPEF=$(5) LEAKAGE_SDC=constraints/$(1).func.sdc \
	LEAKAGE_MACRO_LIBS="$(6)" $(call pnr_script,flow/scripts/leakage.tcl) > $(LEAKAGE_DIR)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -20 $(LEAKAGE_DIR)/$(1)_$(2)_$(3).log; exit 1; }

eco-leakage: flow/scripts/leakage.tcl $(ECO_SCRIPTS)
	mkdir -p $(LEAKAGE_DIR)
	for corner in slow typical; do \
	  spef=$$(test $$corner = slow && echo SS || echo TT); \
	  $(call leakage_run,upb_tile,base,$$corner,$(upb_tile_RESULTS)/6_final.odb,$(call base_parasitics,upb_tile)/$$spef.spef,); \
	  $(call leakage_run,upb_tile,eco,$$corner,$(upb_tile_ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF)/upb_tile-eco/parasitics/$$spef.spef,); \
	  $(call leakage_run,upb_top,base,$$corner,$(upb_top_RESULTS)/6_final.odb,$(call base_parasitics,upb_top)/$$spef.spef,$(SRAM_LIBS) $(TILE_VIEWS)/upb_tile_$$corner.lib); \
	  $(call leakage_run,upb_top,eco,$$corner,$(upb_top_ECO_RESULTS)/6_final.odb,$(ECO_SIGNOFF)/upb_top-eco/parasitics/$$spef.spef,$(SRAM_LIBS) $(ECO_TILE_VIEWS)/upb_tile_$$corner.lib); \
	done

# Each removed buffer's class comes from the hold classes of 1.0's top.
eco-report: eco-leakage scripts/eco_report.py scripts/check_targets.py
	$(MAKE) VARIANT=base hold-classes > $(ECO_WORK)/hold_classes_base.log
	python3 scripts/eco_report.py --classes build/hold/base/6_final/buffers.csv --leakage $(LEAKAGE_DIR) --record runs/signoff.csv \
	  --tile-report $(ECO_SIGNOFF)/upb_tile-eco/report.json --top-report $(ECO_SIGNOFF)/upb_top-eco/report.json \
	  --tile-swaps $(upb_tile_ECO_REPORTS)/swap.txt --top-swaps $(upb_top_ECO_REPORTS)/swap.txt \
	  --removed $(upb_top_ECO_REMOVED) --resized $(upb_top_ECO_RESIZED) --selection $(upb_top_ECO_HOLDS) \
	  --tile-def $(upb_tile_RESULTS)/6_final.def --tile-eco-def $(upb_tile_ECO_RESULTS)/6_final.def \
	  --top-def $(upb_top_RESULTS)/6_final.def --top-eco-def $(upb_top_ECO_RESULTS)/6_final.def \
	  --route-log $(upb_top_ECO_LOGS)/6_0_holds_route.log --out $(ECO_WORK)/report.rst \
	  --removed-out $(ECO_WORK)/removed_classes.csv

.PHONY: eco-leakage eco-report

# A QUICK LOOK AT THE ECO
# The ECO layouts timed in each mode and corner on the router's own extraction, before sign-off.
eco-timing: $(upb_tile_ECO_RESULTS)/6_final.odb $(upb_top_ECO_RESULTS)/6_final.odb flow/scripts/eco_timing.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_WORK)/timing
	for level in upb_tile upb_top; do for mode in func shift; do for corner in slow fast; do \
	  libs=$$(test $$level = upb_top && echo "$(SRAM_LIBS) $(ECO_TILE_VIEWS)/upb_tile_$$corner.lib"); \
	  ECO_MODE=$$mode ECO_CORNER=$$corner ECO_ODB=build/$$level/results/asap7/$$level/eco/6_final.odb \
	    ECO_SPEF=build/$$level/results/asap7/$$level/eco/6_final.spef ECO_SDC=constraints/$$level.$$mode.sdc \
	    ECO_MACRO_LIBS="$$libs" $(call pnr_script,flow/scripts/eco_timing.tcl) \
	    > $(ECO_WORK)/timing/$${level}_$${mode}_$$corner.log 2>&1 || exit 1; \
	  grep -h '^ECO TIMING' $(ECO_WORK)/timing/$${level}_$${mode}_$$corner.log | sed "s/^/$$level /"; \
	done; done; done

.PHONY: eco-timing
