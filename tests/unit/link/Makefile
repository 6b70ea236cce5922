ROOT   := ../../..
BUILD  := $(ROOT)/build/link
PYTHON ?= python3

CASES := basic host anchor_flag handover_level handover_request misplaced parity dropped \
         r3 rx_soft rx_held eng_reset resync overflow align1 align2 align3 notice_reset
SERIAL_CASES := serial0 serial1 serial2 serial3
RTL_DIR ?= $(ROOT)/rtl
VVP     ?= $(BUILD)/tb_link.vvp
RTL   := $(addprefix $(RTL_DIR)/,link_bit_align.v link_deframer.v link_gray_counter.v \
           link_lane_check.v slot_fifo.v cdc_sync.v block_ram_wide.v)
MODEL := $(abspath $(ROOT)/sim/dp16kd.v)

.PHONY: all lint mutants ooc io-pack $(CASES) $(SERIAL_CASES)

all: $(CASES) $(SERIAL_CASES)

lint:
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\n' $(abspath $(MODEL)) > $(BUILD)/model.vlt
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module link_deframer $(RTL)
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module slot_fifo $(BUILD)/model.vlt $(MODEL) $(RTL)

mutants:
	$(PYTHON) link_mutants.py $(BUILD)/mutants

$(VVP): tb_link.v $(RTL) $(MODEL)
	mkdir -p $(dir $@)
	iverilog -g2012 -Wall -Wno-timescale -I$(RTL_DIR) -s tb_link -o $@ tb_link.v $(RTL) $(MODEL)

$(CASES): $(VVP)
	rm -rf $(dir $(VVP))$@
	$(PYTHON) link_cases.py $@ $(dir $(VVP))$@
	cd $(dir $(VVP))$@ && vvp -n $(abspath $(VVP)) $$(cat plusargs) > vvp.log
	$(PYTHON) check_link.py $(dir $(VVP))$@

$(BUILD)/tb_link_io.vvp: tb_link_io.v $(RTL) $(RTL_DIR)/link_io.v $(ROOT)/sim/ecp5_models.v $(MODEL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(RTL_DIR) -s tb_link_io -o $@ tb_link_io.v $(RTL) \
	    $(RTL_DIR)/link_io.v $(ROOT)/sim/ecp5_models.v $(MODEL)

$(SERIAL_CASES): $(BUILD)/tb_link_io.vvp
	rm -rf $(BUILD)/$@
	$(PYTHON) link_cases.py $@ $(BUILD)/$@
	cd $(BUILD)/$@ && vvp -n $(abspath $(BUILD)/tb_link_io.vvp) $$(cat plusargs) > vvp.log
	$(PYTHON) check_link.py $(BUILD)/$@

# OUT-OF-CONTEXT TIMING
# rx at 164 MHz and eng at 123 MHz, a third above 122.88 MHz and 92.16 MHz
OOC  := $(abspath $(BUILD)/ooc)
SEED ?= 1

ooc:
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "read_verilog -I$(abspath $(ROOT)/rtl) \
	    $(abspath $(RTL) $(ROOT)/rtl/link_receiver.v); \
	    synth_ecp5 -nowidelut -top link_receiver -json $(OOC)/link_receiver.json; \
	    tee -q -o $(OOC)/utilization.txt stat"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --json $(OOC)/link_receiver.json --freq 164 --pre-pack ooc_clocks.py --seed $(SEED) \
	    --report $(OOC)/report-seed$(SEED).json --log $(OOC)/nextpnr-seed$(SEED).log

# INPUT CELLS ON THE PINS
# link_io alone, placed and routed on the link pins of the pin plan
IO_PACK := $(abspath $(BUILD)/io_pack)

io-pack:
	mkdir -p $(IO_PACK)
	TMPDIR=/tmp yosys -q -l $(IO_PACK)/yosys.log -p "read_verilog -I$(abspath $(ROOT)/rtl) \
	    $(abspath io_pack_top.v $(ROOT)/rtl/link_io.v $(ROOT)/rtl/link_bit_align.v); \
	    synth_ecp5 -top io_pack_top -json $(IO_PACK)/io_pack_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(IO_PACK)/io_pack_top.json \
	    --lpf $(abspath $(ROOT)/constraints/pins.lpf) --freq 122.88 --seed 1 \
	    --report $(IO_PACK)/report.json --log $(IO_PACK)/nextpnr.log
