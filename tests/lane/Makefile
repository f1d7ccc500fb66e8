# Lane unit test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
BUILD := $(ROOT)/build/lane/sim
TABLES ?= model/tables
VECTORS ?= tests/cases/lane_vectors.hex

SOURCES := \
	$(ROOT)/sim/fakeram_256x64.sv \
	$(ROOT)/sim/fakeram7_256x32.sv \
	$(ROOT)/tests/lane/clock_gate.sv \
	$(ROOT)/rtl/sram_main.sv \
	$(ROOT)/rtl/sram_offset.sv \
	$(ROOT)/rtl/lane_unpack.sv \
	$(ROOT)/rtl/lane_reduce.sv \
	$(ROOT)/rtl/lane_table.sv \
	$(ROOT)/rtl/lane_operands.sv \
	$(ROOT)/rtl/lane_tree.sv \
	$(ROOT)/rtl/lane_sum.sv \
	$(ROOT)/rtl/lane_normalize.sv \
	$(ROOT)/rtl/lane_round.sv \
	$(ROOT)/rtl/lane.sv \
	$(ROOT)/tests/lane/lane_tb.sv

.PHONY: test clean

test: $(BUILD)/lane_tb
	@echo "lane: running"
	cd $(ROOT) && $(BUILD)/lane_tb +tables=$(TABLES) +vectors=$(VECTORS) | tee $(BUILD)/lane_test.log
	@grep -q "^lane: PASS" $(BUILD)/lane_test.log

$(BUILD)/lane_tb: $(SOURCES)
	@mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal --top-module lane_tb -Mdir $(BUILD) -o lane_tb $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
