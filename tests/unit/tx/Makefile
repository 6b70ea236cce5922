ROOT   := ../../..
BUILD  := $(ROOT)/build/tx
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/,tx_path.v tx_control.v tx_slot_config.v tx_slot_gain.v nco.v \
         cordic.v combiner.v final_halfband.v dsp_multiplier.v dac_formatter.v playback_capture.v \
         tx_playback_ram.v tx_capture_ram.v cdc_sync.v cdc_handshake.v block_ram_dual.v \
         block_ram_wide.v tx_trim_line.v tx_ramp_control.v tx_ramp_accumulator.v tx_power.v \
         tx_cfr.v tx_cfr_detector.v tx_cfr_cordic.v tx_cfr_generator.v tx_cfr_counts.v)
MODEL := $(abspath $(ROOT)/sim/dp16kd.v)
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
CELL_MODELS := $(shell yosys-config --datdir)/ecp5

.PHONY: all cells lint ooc

# every case unless TX_CASES names some
TX_CASES ?=

all:
	$(PYTHON) run_tx_tests.py $(TX_CASES)

# The ramp and anchor cases on the SYNTHESIS branch, with the CCU2C and LUT4
# models that yosys installs, and a copy of the accumulator with a wrong INIT
# that must fail
TX_CELL_CASES ?=

cells:
	$(PYTHON) run_tx_tests.py --cells $(TX_CELL_CASES)

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' $(CELLS) $(abspath $(MODEL)) \
	    > $(BUILD)/cells.vlt
	verilator --lint-only -Wall -I$(ROOT)/rtl -I$(ROOT)/rtl/generated --top-module tx_path \
	    $(BUILD)/cells.vlt $(MODEL) $(RTL)
	verilator --lint-only -Wall --top-module dac_io $(BUILD)/cells.vlt $(ROOT)/rtl/dac_io.v $(CELLS)
	printf '`verilator_config\nlint_off -file "%s/*"\n' $(CELL_MODELS) > $(BUILD)/carry.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DSYNTHESIS -I$(CELL_MODELS) --top-module tx_ramp_accumulator \
	    $(BUILD)/carry.vlt $(ROOT)/rtl/tx_ramp_accumulator.v \
	    $(CELL_MODELS)/common_sim.vh $(CELL_MODELS)/ccu2c_sim.vh
	for pipeline in 1 0; do \
	    verilator --lint-only -Wall -DSYNTHESIS -GPIPELINE=$$pipeline --top-module dsp_multiplier \
	        $(BUILD)/cells.vlt $(ROOT)/rtl/dsp_multiplier.v $(CELLS) || exit 1; \
	done

# OUT-OF-CONTEXT TIMING
# tx at 164 MHz and cfg at 33.3 MHz, a third above 122.88 MHz and 25 MHz
OOC  := $(abspath $(BUILD)/ooc)
SEED ?= 1

$(OOC)/tx_path.json: $(RTL)
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "read_verilog -DSYNTHESIS \
	    -I$(abspath $(ROOT)/rtl) -I$(abspath $(ROOT)/rtl/generated) $(abspath $(RTL)); \
	    synth_ecp5 -nowidelut -top tx_path -json $@; \
	    tee -q -o $(OOC)/utilization.txt stat"

ooc: $(OOC)/tx_path.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --json $< --freq 164 --pre-pack ooc_clocks.py --placer static --seed $(SEED) \
	    --report $(OOC)/report-seed$(SEED).json --log $(OOC)/nextpnr-seed$(SEED).log
