ROOT   := ../../..
BUILD  := $(ROOT)/build/cfr
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/,tx_cfr.v tx_cfr_detector.v tx_cfr_cordic.v tx_cfr_generator.v \
         dsp_multiplier.v block_ram_wide.v)
MODEL := $(abspath $(ROOT)/sim/dp16kd.v)
CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: all spec netlist lint ooc ooc-cfr

# every case unless CFR_CASES names some (case:shape)
CFR_CASES ?=

all:
	$(PYTHON) run_cfr_tests.py $(CFR_CASES)

# The cases written from the specification, every one unless CFR_SPEC_CASES names some
CFR_SPEC_CASES ?=

spec:
	$(PYTHON) spec_run.py $(CFR_SPEC_CASES)

# The synthesized unit on the cell models, about ten minutes a case
CFR_NETLIST_CASES ?= peaky:unit anchor:unit

netlist:
	$(PYTHON) run_cfr_tests.py --netlist $(CFR_NETLIST_CASES)

# The unit at its own defaults and at the four-multiplier form
lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\nlint_off -file "%s"\n' $(CELLS) $(MODEL) > $(BUILD)/cells.vlt
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module tx_cfr $(BUILD)/cells.vlt $(MODEL) $(RTL)
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module tx_cfr -GGENERATORS=4 -GTHREE_MULTIPLIERS=0 \
	    $(BUILD)/cells.vlt $(MODEL) $(RTL)

# OUT-OF-CONTEXT TIMING
# tx at 164 MHz and cfg at 33.3 MHz, a third above 122.88 MHz and 25 MHz
OOC  := $(abspath $(BUILD)/ooc)
SEED ?= 1

$(OOC)/tx_cfr.json: $(RTL) $(ROOT)/rtl/tx_cfr_timing.vh
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "read_verilog -DSYNTHESIS \
	    -I$(abspath $(ROOT)/rtl) $(abspath $(RTL)); \
	    synth_ecp5 -nowidelut -top tx_cfr -json $@; \
	    tee -q -o $(OOC)/utilization.txt stat"

ooc: $(OOC)/tx_cfr.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --json $< --freq 164 --pre-pack ../tx/ooc_clocks.py --placer static --seed $(SEED) \
	    --report $(OOC)/report-seed$(SEED).json --log $(OOC)/nextpnr-seed$(SEED).log

ooc-cfr: ooc
