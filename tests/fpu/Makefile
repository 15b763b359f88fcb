ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/fpu
RTL ?= $(ROOT)/rtl
COUNT ?= 250000
SEED ?= 1
JOBS ?= 4
VECTORS ?= $(BUILD)/vectors

SOURCES = $(RTL)/upb_prefix_adder.sv $(RTL)/upb_prefix_carry.sv $(RTL)/upb_booth_encoder.sv \
          $(RTL)/upb_compressor_4to2.sv $(RTL)/upb_compressor_3to2.sv $(RTL)/upb_leading_zeros.sv \
          $(RTL)/upb_fmul.sv $(RTL)/upb_fadd.sv $(RTL)/upb_fiter.sv fpu_tb.sv

# The team simulator comes in through the tools include, as $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS).
-include $(ROOT)/tools/tools.mk

.PHONY: test vectors prefix verilator sim sweep broken clean

test: prefix verilator

vectors: $(VECTORS)/fmul.vec

$(VECTORS)/fmul.vec: fp32_ref.c
	mkdir -p $(VECTORS)
	cc -O1 -msse2 -ffp-contract=off -Wall -o $(VECTORS)/fp32_ref $<
	$(VECTORS)/fp32_ref $(VECTORS) $(COUNT) $(SEED)

$(BUILD)/sources.f: Makefile
	mkdir -p $(BUILD)
	printf '%s\n' $(abspath $(SOURCES)) > $@

verilator: vectors $(BUILD)/sources.f
	verilator --binary --timing -j $(JOBS) --top-module fpu_tb \
	  -Mdir $(BUILD)/verilator -f $(BUILD)/sources.f -o fpu_tb
	$(BUILD)/verilator/fpu_tb +vectors=$(VECTORS) | tee $(BUILD)/verilator.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/verilator.log

sim: vectors $(BUILD)/sources.f
	$(if $(sim_run),,$(error the tools include defines no sim_run))
	$(call sim_run,$(BUILD)/sources.f,fpu_tb,$(SEED),+vectors=$(VECTORS)) | tee $(BUILD)/sim.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/sim.log

prefix:
	mkdir -p $(BUILD)/prefix
	verilator --binary --timing -j $(JOBS) --top-module prefix_tb -Mdir $(BUILD)/prefix \
	  $(RTL)/upb_prefix_adder.sv $(RTL)/upb_prefix_carry.sv $(abspath prefix_tb.sv) -o prefix_tb
	$(BUILD)/prefix/prefix_tb | tee $(BUILD)/prefix.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/prefix.log

ITERATIVE = $(RTL)/upb_prefix_adder.sv $(RTL)/upb_prefix_carry.sv $(RTL)/upb_fiter.sv

sweep:
	mkdir -p $(BUILD)/sweep
	verilator --cc --exe --build -O3 -j $(JOBS) --top-module upb_fiter -Mdir $(BUILD)/sweep \
	  $(abspath $(ITERATIVE)) $(abspath fiter_sweep.cpp) -CFLAGS -msse2 -o fiter_sweep
	$(BUILD)/sweep/fiter_sweep | tee $(BUILD)/sweep.log
	grep -q '^[0-9]* passed, 0 failed$$' $(BUILD)/sweep.log

broken: vectors
	./broken.sh $(BUILD)

clean:
	rm -rf $(BUILD)/verilator $(VECTORS) $(BUILD)/sources.f $(BUILD)/broken $(BUILD)/sweep $(BUILD)/prefix
