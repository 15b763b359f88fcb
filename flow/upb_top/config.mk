UPB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
UPB_SCRIPTS := $(UPB_ROOT)/flow/scripts
UPB_TILE_VIEWS := $(UPB_ROOT)/build/upb_tile/views
export UPB_CONSTRAINTS := $(UPB_ROOT)/constraints

export PLATFORM = asap7
export DESIGN_NAME = upb_top
export DESIGN_NICKNAME = upb_top

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(UPB_ROOT)/rtl/*.sv))
export SDC_FILE = $(UPB_ROOT)/constraints/upb_top.flow.sdc
export SYNTH_NETLIST_FILES = $(UPB_ROOT)/build/upb_top/synth/upb_top.v

# LIBRARIES AND MACROS
# The tile is a hardened block from its own run, and the SRAMs have typical views only.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(UPB_TILE_VIEWS)/upb_tile.lef
# The SRAM views are the platform's, marked as macros (flow.mk, SRAM views for the layout).
UPB_SRAM_LIBS := $(UPB_ROOT)/build/flow_libs
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(UPB_SRAM_LIBS)/fakeram_256x64.lib \
	$(UPB_SRAM_LIBS)/fakeram_256x128.lib $(UPB_TILE_VIEWS)/upb_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(UPB_SRAM_LIBS)/fakeram_256x64.lib \
	$(UPB_SRAM_LIBS)/fakeram_256x128.lib $(UPB_TILE_VIEWS)/upb_tile_fast.lib

# FLOORPLAN
# Sizes derived in the plan (Floorplan). MACRO_CHANNEL is the narrowest pin channel allowed.
export TOP_ASPECT = 1.3
# Channels are a whole number of sites, so that the tiles land on the site grid without a
# channel growing past 12 um: at 12.0 um they came out 11.95 to 12.10 um (top_route_25).
export TILE_CHANNEL = 11.88
export MACRO_CHANNEL = 10
export BAND_HEIGHT = 124
export KEEP_OUT = 40
export PRE_FLOORPLAN_TCL = $(UPB_SCRIPTS)/top_outline.tcl
export POST_FLOORPLAN_TCL = $(UPB_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(UPB_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(UPB_SCRIPTS)/top_tapcell.tcl
export PDN_TCL = $(UPB_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(UPB_SCRIPTS)/top_pdn_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PINS
export PRE_IO_PLACEMENT_TCL = $(UPB_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M3 M5

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(UPB_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:6 cfg_clk:7
export SCAN_PIN_EDGE = south
# The reset synchronizers stay plain flops, so that no chain passes through a synchronizer.
export SCAN_EXCLUDE = *reset_sync/u_sync/*

# CLOCK TREE
# Sign-off allows 60 ps at the clock pins at the typical corner. With a tree built for 60 ps a
# register reached 64.5 ps there, on a leaf that also clocked an SRAM (top_route_5).
export CTS_ARGS = -max_skew 30 -max_sink_slew 50
# Every SRAM takes its clock through a buffer of its own beside its pin. The pin takes 25 fF, and
# behind a BUFx4 the SRAMs were clocked 34 to 51 ps after the registers that drive them at SS
# (top_route_16), which cost 3,126 hold buffers on their inputs. Behind a BUFx16f they were 11 to
# 24 ps after them at SS and 5 to 16 ps at FF (top_hold_5).
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
# The tiles' own mean clock arrival, which the top's tree gives their pins (clock_balance.tcl).
export TILE_CLOCK_FILES = $(UPB_TILE_VIEWS)/upb_tile_slow.clock $(UPB_TILE_VIEWS)/upb_tile_fast.clock
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(UPB_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(UPB_SCRIPTS)/top_post_cts.tcl
export UPB_FLOW_SDC = $(UPB_CONSTRAINTS)/upb_top.flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# ROUTING
# The first global route still gained at the stock 30 rounds, and ended 92 tracks over.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose
export PRE_GLOBAL_ROUTE_TCL = $(UPB_SCRIPTS)/top_grt_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(UPB_SCRIPTS)/route_eco.tcl
export ECO_HOLD_MARGIN = 10
export ECO_SDC = $(UPB_CONSTRAINTS)/upb_top.eco.sdc
# Sign-off read rs_tready's path 4.3 ps short where this extraction had +1.4 ps (top_route_15).
export ECO_SETUP_MARGIN = 10
# Sign-off read 345 ps on a BUFx2's long wire to an SRAM input, over Liberty's 320 ps, where the
# flow read it within the limit (top_route_5).
export ECO_MAX_SLEW = 290

# FINISHING
export PRE_FINAL_REPORT_TCL = $(UPB_SCRIPTS)/layer_rc.tcl
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds $(UPB_ROOT)/build/upb_tile/results/asap7/upb_tile/base/6_final.gds
# The SRAMs have an abstract and no layout.
export GDS_ALLOW_EMPTY = fakeram.*
