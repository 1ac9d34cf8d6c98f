# unit benches of the reorder buffer and the register block, run from this folder
ROOT := ../../..
BUILD := $(ROOT)/build/unit_top
VERILATE := verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 3

ROB_RTL := $(wildcard $(ROOT)/rtl/tile/ept_rob*.sv) $(ROOT)/rtl/common/ept_sram_gated.sv $(ROOT)/rtl/common/ept_clock_gate.sv \
           $(ROOT)/rtl/common/ept_sram.sv $(ROOT)/rtl/models/fakeram_256x128.sv $(ROOT)/build/checks/cells/asap7_cells.v
REG_RTL := $(wildcard $(ROOT)/rtl/tile/ept_reg*.sv) $(ROOT)/rtl/common/ept_sync.sv \
           $(ROOT)/rtl/common/ept_reset_sync.sv

.PHONY: all rob reg

all: rob reg

$(BUILD)/rob/rob_tb: ept_rob_tb.sv $(ROB_RTL)
	mkdir -p $(BUILD)/rob
	$(VERILATE) --top-module ept_rob_tb -Mdir $(BUILD)/rob -o rob_tb $^

$(BUILD)/reg/reg_tb: ept_reg_block_tb.sv $(REG_RTL)
	mkdir -p $(BUILD)/reg
	$(VERILATE) --top-module ept_reg_block_tb -Mdir $(BUILD)/reg -o reg_tb $^

# full load, random stalls with waits for valid, and ready held low until the buffer fills
rob: $(BUILD)/rob/rob_tb
	$(BUILD)/rob/rob_tb +ready=0 | tee $(BUILD)/rob/always.log | grep -q "^BENCH PASS"
	$(BUILD)/rob/rob_tb +ready=1 +seed=2 | tee $(BUILD)/rob/random.log | grep -q "^BENCH PASS"
	$(BUILD)/rob/rob_tb +ready=2 +seed=3 | tee $(BUILD)/rob/late.log | grep -q "^BENCH PASS"
	$(BUILD)/rob/rob_tb +ready=0 +rate=30 +seed=4 | tee $(BUILD)/rob/slow.log | grep -q "^BENCH PASS"

reg: $(BUILD)/reg/reg_tb
	$(BUILD)/reg/reg_tb +seed=1 | tee $(BUILD)/reg/seed1.log | grep -q "^BENCH PASS"
	$(BUILD)/reg/reg_tb +seed=2 | tee $(BUILD)/reg/seed2.log | grep -q "^BENCH PASS"
