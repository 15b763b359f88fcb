# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_THREADS := 4

# $(call synthesize,LEVEL,OUT_DIR,TILE_LIB)
synthesize = $(SYNTH_EXE) --run-record $(2)/run.json tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(3) \
	> $(2)/synth.log 2>&1 || { tail -40 $(2)/synth.log; exit 1; }

# LAYOUT
PNR_EXE := $(shell command -v laypnr)
PNR_THREADS := 4

# Settings that the stock flow takes for this router.
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR_EXE) PNR_TOOL=laypnr NUM_CORES=$(PNR_THREADS)

# Settings of the router's own for one level, on the stock flow's command line beside those above.
upb_top_PNR_HOOKS := tools/hooks/top_signoff_parts.tcl
upb_top_ESTIMATES_TCL := tools/hooks/top_estimates.tcl
upb_top_PNR_VARS := PRE_GLOBAL_PLACE_TCL=$(CURDIR)/$(upb_top_PNR_HOOKS) \
	UPB_ESTIMATES_TCL=$(CURDIR)/$(upb_top_ESTIMATES_TCL)

# $(call pnr_script,SCRIPT)
pnr_script = $(PNR_EXE) -exit -no_init -no_splash -threads $(PNR_THREADS) $(1)

# Overflow that the router's last global route of a level left for detailed routing.
# $(call route_overflow,LEVEL)
route_overflow = python3 tools/route_overflow.py $(1) build/$(1)/logs/asap7/$(1)/base/5_1_grt.log
ROUTE_OVERFLOW_TEST := python3 tools/route_overflow.py --self-test

# SIMULATION AND EQUIVALENCE
SIM_EXE := poppy
EQUIV_EXE := eqcheck

# $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS)
sim_run = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3) --threads 4 $(4)

# MAKE INCLUDES
# The check commands are read here. The equivalence rules name the flow's results, so the
# Makefile reads them after flow.mk. The path counts from this file, because the unit tests'
# makefiles read it from their own folders.
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(TOOLS_DIR)checks.mk
TOOL_RULES := $(TOOLS_DIR)eqcheck.mk
