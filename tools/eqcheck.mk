# EQUIVALENCE
# eqcheck proves the last netlist of the flow at each level against the RTL. Synthesis writes its
# inner stages beside the netlist (synth.tcl), and the check reads them as hints: without them
# the tile's proof ended undecided after ten minutes.
EQUIV_STAGE ?= 6_final
EQUIV_DIR := build/equivalence/$(VARIANT)
EQUIV_BUDGET_S ?= 900
EQUIV_SOURCES := rtl/upb_pkg.sv $(filter-out rtl/upb_pkg.sv,$(sort $(wildcard rtl/*.sv)))

EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT, \
	$(foreach kind,AO OA SIMPLE,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_211120.lib.gz) \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# The SRAMs and the tile are macros at the top, compared at their pins. The tile is a box of the
# reference and is read from the timing view that the top's synthesis read.
upb_tile_EQUIV_LIBS = $(EQUIV_CELL_LIBS)
upb_top_EQUIV_LIBS = $(EQUIV_CELL_LIBS) $(EQUIV_LIB_DIR)/fakeram_256x64.lib $(EQUIV_LIB_DIR)/fakeram_256x128.lib
upb_top_EQUIV_BOXES := upb_tile
upb_top_EQUIV_BOX_LIBS = $(FINAL_TILE_SLOW_LIB)
upb_tile_EQUIV_CLOCKS := core_clk
upb_top_EQUIV_CLOCKS := core_clk cfg_clk

# The final report writes the routed netlist beside 6_final.odb, without the cells that have no
# logic, in the layouts that VARIANT names (flow/eco.mk). A placed netlist is given by name
# (build/checks/base/netlists/upb_tile_3_place.v).
upb_tile_EQUIV_NETLIST ?= $(upb_tile_FINAL)/$(EQUIV_STAGE).v
upb_top_EQUIV_NETLIST ?= $(upb_top_FINAL)/$(EQUIV_STAGE).v
upb_tile_EQUIV_STAGES ?= build/upb_tile/synth/stages
upb_top_EQUIV_STAGES ?= build/upb_top/synth/stages

# $(call equiv_rules,LEVEL)
define equiv_rules
$(1)-equiv: $$($(1)_EQUIV_NETLIST) $$($(1)_NETLIST) $$($(1)_EQUIV_BOX_LIBS) tools/eqcheck/prove.py tools/eqcheck/drop_ports.py
	python3 tools/eqcheck/prove.py --level $(1) --netlist $$($(1)_EQUIV_NETLIST) \
	  --stages $$($(1)_EQUIV_STAGES) --work $(EQUIV_DIR)/$(1) --budget $(EQUIV_BUDGET_S) \
	  $$(addprefix --clock ,$$($(1)_EQUIV_CLOCKS)) $$(addprefix --blackbox ,$$($(1)_EQUIV_BOXES)) $$(addprefix --box-lib ,$$($(1)_EQUIV_BOX_LIBS)) \
	  $$(addprefix --lib ,$$($(1)_EQUIV_LIBS)) $(EQUIV_SOURCES)
.PHONY: $(1)-equiv
endef

$(eval $(call equiv_rules,upb_tile))
$(eval $(call equiv_rules,upb_top))

equiv: upb_tile-equiv upb_top-equiv
.PHONY: equiv
