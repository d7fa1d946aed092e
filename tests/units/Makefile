# Unit tests of the clocking, reset, FIFO, port and ring modules

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/rtl-periph/units
VERILATOR ?= verilator
VFLAGS := --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4
RUNFLAGS := +verilator+rand+reset+2 +verilator+seed+7

UNITS := sync_2ff reset_sync clock_gate clock_mux occ async_fifo tx_port reg_ring

MODELS := $(wildcard $(ROOT)/tests/models/*_ASAP7_*.sv)

RTL_sync_2ff := sync_2ff.sv
RTL_reset_sync := reset_sync.sv
RTL_clock_gate := clock_gate.sv
RTL_clock_mux := clock_mux.sv
RTL_occ := sync_2ff.sv clock_gate.sv occ.sv
RTL_async_fifo := sync_2ff.sv async_fifo.sv
RTL_tx_port := tx_port.sv
RTL_reg_ring := sync_2ff.sv reg_ring.sv

.PHONY: all break $(UNITS) $(addprefix break-,$(UNITS))

all: $(UNITS)

break: $(addprefix break-,$(UNITS))

$(BUILD)/%/tb: $(ROOT)/tests/units/%_tb.sv $(ROOT)/tests/units/Makefile $(MODELS) $(addprefix $(ROOT)/rtl/,$(RTL_sync_2ff) $(RTL_occ) $(RTL_async_fifo) $(RTL_tx_port) $(RTL_reg_ring) $(RTL_reset_sync) $(RTL_clock_mux))
	@mkdir -p $(BUILD)/$*
	@echo "build $*"
	@$(VERILATOR) $(VFLAGS) --Mdir $(BUILD)/$* --top-module $*_tb -o tb \
	  $(MODELS) $(addprefix $(ROOT)/rtl/,$(RTL_$*)) $< > $(BUILD)/$*/build.log 2>&1 \
	  || (cat $(BUILD)/$*/build.log; exit 1)

# Run one bench
$(UNITS): %: $(BUILD)/%/tb
	@echo "run $@"
	@cd $(ROOT) && $(BUILD)/$@/tb $(RUNFLAGS)

# Run one bench with a wrong expectation, which must fail
$(addprefix break-,$(UNITS)): break-%: $(BUILD)/%/tb
	@echo "run $* +break (must fail)"
	@cd $(ROOT) && if $(BUILD)/$*/tb $(RUNFLAGS) +break > $(BUILD)/$*/break.log 2>&1; then \
	  cat $(BUILD)/$*/break.log; echo "ERROR $* passed with +break"; exit 1; \
	else grep -m1 FAIL $(BUILD)/$*/break.log; echo "ok: $* failed with +break"; fi
