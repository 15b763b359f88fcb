UPB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
UPB_SCRIPTS := $(UPB_ROOT)/flow/scripts
export UPB_CONSTRAINTS := $(UPB_ROOT)/constraints

export PLATFORM = asap7
export DESIGN_NAME = upb_tile
export DESIGN_NICKNAME = upb_tile

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard $(UPB_ROOT)/rtl/*.sv))
export SDC_FILE = $(UPB_ROOT)/constraints/upb_tile.flow.sdc
export SYNTH_NETLIST_FILES = $(UPB_ROOT)/build/upb_tile/synth/upb_tile.v

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# FLOORPLAN
export CORE_UTILIZATION = 64
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 0
# The add pipe has about half the multiply pipe's cells, so its strip is narrower and the file
# gains the difference.
export REGFILE_UTILIZATION = 64
export MUL_STRIP = 8
export ADD_STRIP = 5
export ITERATIVE_UTILIZATION = 64
export PRE_FLOORPLAN_TCL = $(UPB_SCRIPTS)/tile_outline.tcl
export POST_FLOORPLAN_TCL = $(UPB_SCRIPTS)/tile_floorplan.tcl
export PDN_TCL = $(UPB_SCRIPTS)/tile_pdn.tcl
# The floorplan leaves a channel for one M5 strap pair between the entry columns, a gcell of the
# global router (0.57 um) clear of the flops on each side. Any pitch from 4.7 um up keeps the
# other pairs as clear. At 5.4 um a row of clock buffers on the file's north edge, midway
# between two pairs, dropped 0.601% of VDD.
export M5_STRAP_WIDTH = 0.12
export M5_STRAP_SPACING = 0.072
export M5_STRAP_PITCH = 4.8
export REGFILE_STRAP_CLEARANCE = 0.57
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PINS
export PRE_IO_PLACEMENT_TCL = $(UPB_SCRIPTS)/tile_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -corner_avoidance 1

# PLACEMENT
export PLACE_DENSITY = 0.68
export PRE_GLOBAL_PLACE_TCL = $(UPB_SCRIPTS)/tile_place_padding.tcl
export POST_GLOBAL_PLACE_TCL = $(UPB_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = core_clk:0 core_clk:1
export SCAN_PIN_EDGE = north
export SCAN_GROUPS = regfile

# CLOCK TREE
# Port registers must stay within 30 ps of the mean arrival, and clock pins within 60 ps of slew.
export CTS_ARGS = -max_skew 30 -max_sink_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(UPB_SCRIPTS)/post_cts.tcl
export UPB_FLOW_SDC = $(UPB_CONSTRAINTS)/upb_tile.flow.sdc
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(UPB_SCRIPTS)/tile_grt_layers.tcl
export POST_DETAIL_ROUTE_TCL = $(UPB_SCRIPTS)/route_eco.tcl
export ECO_HOLD_MARGIN = 10

# FINISHING
# The netlist mixes three threshold flavours, and the platform merges only the first one's layouts.
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	$(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
