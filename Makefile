include tools/tools.mk
include tools/checks.mk
include flow/flow.mk
include model/model.mk

SIGNOFF ?= signoff
CI_OUT := build/ci
CHECK_NETLISTS := build/checks/netlists

.PHONY: test function unit-tests schedule-check early flow-slack reset-check scan-check target-check

# CI
# The README's test command. Everything it needs is rebuilt from the checkout.
test: function unit-tests schedule-check reset-check upb_tile-place upb_tile-views upb_top-place \
	flow-check early flow-slack scan-check target-check

# FUNCTION
function:
	$(SIGNOFF) run signoff/upb_tile.toml --only lock,design,bench,mutants,goals --out $(CI_OUT)/upb_tile
	$(SIGNOFF) run signoff/upb_top.toml --only lock,design,bench,mutants,goals --out $(CI_OUT)/upb_top

# UNIT TESTS
unit-tests:
	$(MAKE) -C tests/fpu test COUNT=100000
	tests/model/run.sh build/model_check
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

$(CHECK_NETLISTS)/upb_tile_3_place.v: $(upb_tile_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_placed_netlist,$<,$@)

$(CHECK_NETLISTS)/upb_top_3_place.v: $(upb_top_RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	mkdir -p $(@D)
	$(call write_placed_netlist,$<,$@)

scan-check: $(CHECK_NETLISTS)/upb_tile_3_place.v $(CHECK_NETLISTS)/upb_top_3_place.v
	python3 tests/scan/run_scan.py upb_tile --netlist $(CHECK_NETLISTS)/upb_tile_3_place.v
	python3 tests/scan/run_scan.py upb_top --netlist $(CHECK_NETLISTS)/upb_top_3_place.v \
	  --netlist $(CHECK_NETLISTS)/upb_tile_3_place.v

# TARGETS THAT SIGN-OFF DOES NOT MEASURE
# A check whose miss is listed in signoff/pending runs through pending_gate.py.
target-check: $(upb_tile_RESULTS)/3_place.def $(upb_top_RESULTS)/3_place.def
	python3 scripts/check_targets.py --level upb_tile slvt $(upb_tile_RESULTS)/3_place.def
	python3 scripts/check_targets.py --level upb_top slvt $(upb_top_RESULTS)/3_place.def
	python3 scripts/pending_gate.py signoff/pending target_upb_tile_regfile -- \
	  python3 scripts/check_targets.py --level upb_tile regfile $(upb_tile_RESULTS)/3_place.def

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: $(upb_tile_RESULTS)/3_place.def $(upb_top_RESULTS)/3_place.def
	$(SIGNOFF) run signoff/upb_tile.toml --early $(upb_tile_RESULTS)/3_place.def --out $(CI_OUT)/upb_tile_early
	$(SIGNOFF) run signoff/upb_top.toml --early $(upb_top_RESULTS)/3_place.def --out $(CI_OUT)/upb_top_early

flow-slack: $(upb_tile_RESULTS)/3_place.odb $(upb_top_RESULTS)/3_place.odb
	python3 scripts/check_flow.py --pending signoff/pending upb_tile:build/upb_tile upb_top:build/upb_top

# PICTURES
# The README's layout pictures, from the latest placed or routed DEF of each level.
PICTURE_STAGE ?= 3_place
pictures: $(upb_tile_RESULTS)/$(PICTURE_STAGE).def $(upb_top_RESULTS)/$(PICTURE_STAGE).def $(TILE_LEF)
	mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(upb_tile_RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=doc/img/upb_tile.png \
	  PICTURE_RESOLUTION=0.1 openroad -exit -no_init flow/scripts/picture.tcl > build/picture_tile.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(upb_top_RESULTS)/$(PICTURE_STAGE).def PICTURE_PNG=doc/img/upb_top.png \
	  PICTURE_BLOCK_LEF=$(TILE_LEF) PICTURE_RESOLUTION=0.5 openroad -exit -no_init flow/scripts/picture.tcl > build/picture_top.log 2>&1
.PHONY: pictures
