ROOT   := ../../..
BUILD  := $(ROOT)/build/cfg
PYTHON ?= python3

RTL := $(addprefix $(ROOT)/rtl/,cfg_top.v spi_slave.v register_file.v cfg_arming.v cfg_set_transfer.v \
         cfg_transfer.v cfg_counter.v cfg_lane_counter.v cfg_training.v clock_monitor.v \
         reset_sequencer.v cfg_slot_store.v cdc_sync.v cdc_handshake.v reset_sync.v reset_tree.v \
         cfg_cfr_threshold.v)
CLOCKING := $(ROOT)/rtl/clock_generator.v $(ROOT)/rtl/reset_sync.v
MODELS   := $(ROOT)/sim/ecp5_models.v
COUNTS   := $(addprefix $(ROOT)/rtl/,tx_cfr_counts.v cdc_handshake.v cdc_sync.v)
CELLS    := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: all lint mutants ooc edge-probe tb_cfg_top tb_edge_start tb_cfg_training tb_cfg_power \
        tb_cfg_cfr tb_cfg_cfr_negative tb_cfg_word_negative

all: tb_cfg_top tb_edge_start tb_cfg_training tb_cfg_power tb_cfg_cfr tb_cfg_cfr_negative \
     tb_cfg_word_negative

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module cfg_top $(RTL)
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s"\n' $(CELLS) > $(BUILD)/cells.vlt
	verilator --lint-only -Wall --top-module clock_generator $(BUILD)/cells.vlt $(CLOCKING) $(CELLS)
	verilator --lint-only -Wall --top-module tx_cfr_counts $(COUNTS)

# TESTBENCHES
$(BUILD)/tb_cfg_top.vvp: tb_cfg_top.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(ROOT)/rtl -s tb_cfg_top -o $@ tb_cfg_top.v $(RTL)

# The tx set word held in cfg, which the release of tx must catch
$(BUILD)/tb_cfg_word_negative.vvp: tb_cfg_top.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -DWORD_NEGATIVE -I$(ROOT)/rtl -s tb_cfg_top -o $@ tb_cfg_top.v $(RTL)

$(BUILD)/tb_edge_start.vvp: tb_edge_start.v $(CLOCKING) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(ROOT)/rtl -s tb_edge_start -o $@ tb_edge_start.v \
	    $(CLOCKING) $(MODELS)

$(BUILD)/tb_cfg_training.vvp: tb_cfg_training.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(ROOT)/rtl -s tb_cfg_training -o $@ tb_cfg_training.v $(RTL)

$(BUILD)/tb_cfg_power.vvp: tb_cfg_power.v $(RTL)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(ROOT)/rtl -s tb_cfg_power -o $@ tb_cfg_power.v $(RTL)

# The CFR registers, the page rule and the counts. The negative build forces
# an ARM into a threshold formation, which cfg_top must stop.
$(BUILD)/tb_cfg_cfr.vvp: tb_cfg_cfr.v spi_host.vh $(RTL) $(COUNTS)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -I$(ROOT)/rtl -s tb_cfg_cfr -o $@ tb_cfg_cfr.v $(RTL) $(ROOT)/rtl/tx_cfr_counts.v

$(BUILD)/tb_cfg_cfr_negative.vvp: tb_cfg_cfr.v spi_host.vh $(RTL) $(COUNTS)
	mkdir -p $(BUILD)
	iverilog -g2012 -Wall -Wno-timescale -DFORMATION_NEGATIVE -I$(ROOT)/rtl -s tb_cfg_cfr -o $@ tb_cfg_cfr.v \
	    $(RTL) $(ROOT)/rtl/tx_cfr_counts.v

tb_cfg_cfr: $(BUILD)/tb_cfg_cfr.vvp
	vvp -n $< > $(BUILD)/tb_cfg_cfr.log; status=$$?; tail -20 $(BUILD)/tb_cfg_cfr.log; \
	    [ $$status -eq 0 ] && grep -qx "PASS tb_cfg_cfr" $(BUILD)/tb_cfg_cfr.log

tb_cfg_cfr_negative: $(BUILD)/tb_cfg_cfr_negative.vvp
	vvp -n $< > $(BUILD)/tb_cfg_cfr_negative.log; status=$$?; tail -5 $(BUILD)/tb_cfg_cfr_negative.log; \
	    [ $$status -ne 0 ] && grep -q "an ARM finds the CFR threshold terms in formation" \
	    $(BUILD)/tb_cfg_cfr_negative.log

tb_cfg_top: $(BUILD)/tb_cfg_top.vvp
	vvp -n $< > $(BUILD)/tb_cfg_top.log; status=$$?; tail -20 $(BUILD)/tb_cfg_top.log; \
	    [ $$status -eq 0 ] && grep -qx "PASS tb_cfg_top" $(BUILD)/tb_cfg_top.log

tb_cfg_word_negative: $(BUILD)/tb_cfg_word_negative.vvp
	vvp -n $< > $(BUILD)/tb_cfg_word_negative.log; status=$$?; tail -5 $(BUILD)/tb_cfg_word_negative.log; \
	    [ $$status -ne 0 ] && grep -q "tx leaves reset before the tx set word is loaded" \
	    $(BUILD)/tb_cfg_word_negative.log

tb_edge_start: $(BUILD)/tb_edge_start.vvp
	vvp -n $< > $(BUILD)/tb_edge_start.log; status=$$?; tail -20 $(BUILD)/tb_edge_start.log; \
	    [ $$status -eq 0 ] && grep -qx "PASS tb_edge_start" $(BUILD)/tb_edge_start.log

tb_cfg_training: $(BUILD)/tb_cfg_training.vvp
	vvp -n $< > $(BUILD)/tb_cfg_training.log; status=$$?; tail -20 $(BUILD)/tb_cfg_training.log; \
	    [ $$status -eq 0 ] && grep -qx "PASS tb_cfg_training" $(BUILD)/tb_cfg_training.log

tb_cfg_power: $(BUILD)/tb_cfg_power.vvp
	vvp -n $< > $(BUILD)/tb_cfg_power.log; status=$$?; tail -20 $(BUILD)/tb_cfg_power.log; \
	    [ $$status -eq 0 ] && grep -qx "PASS tb_cfg_power" $(BUILD)/tb_cfg_power.log

mutants:
	$(PYTHON) cfg_mutants.py $(BUILD)/mutants

# OUT-OF-CONTEXT TIMING
# cfg at 34 MHz, a third above 25 MHz, with the domain clocks of the crossings
OOC  := $(abspath $(BUILD)/ooc)
SEED ?= 1
# router2, as in the full-device flow: with router1 the unit's route of
# release 1.3 still had 22,198 arcs to route after 1,462 s, where router2 ends
# in 24 s. A route that runs past the limit fails the step (timeout exits 124).
OOC_LIMIT ?= 3600

ooc:
	mkdir -p $(OOC)
	TMPDIR=/tmp yosys -q -l $(OOC)/yosys.log -p "read_verilog -DOUT_OF_CONTEXT -I$(abspath $(ROOT)/rtl) \
	    $(abspath $(RTL)); \
	    synth_ecp5 -nowidelut -top cfg_top -json $(OOC)/cfg_top.json; \
	    tee -q -o $(OOC)/utilization.txt stat"
	timeout $(OOC_LIMIT) nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --json $(OOC)/cfg_top.json --freq 34 --pre-pack ooc_clocks.py --seed $(SEED) \
	    --router router2 \
	    --report $(OOC)/report-seed$(SEED).json --log $(OOC)/nextpnr-seed$(SEED).log

# CLOCK GENERATOR ON THE PINS
# The tx stop retiming flops are kept next to the tx ECLKSYNCB cells, and the
# routed delay of their net to every tx ECLKSYNCB is checked after routing.
PROBE := $(abspath $(BUILD)/edge_probe)

edge-probe:
	mkdir -p $(PROBE)
	TMPDIR=/tmp yosys -q -l $(PROBE)/yosys.log -p "read_verilog -I$(abspath $(ROOT)/rtl) \
	    $(abspath edge_probe_top.v $(CLOCKING)); \
	    synth_ecp5 -nowidelut -top edge_probe_top -json $(PROBE)/edge_probe_top.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json $(PROBE)/edge_probe_top.json \
	    --lpf $(abspath $(ROOT)/constraints/pins.lpf) --lpf $(abspath $(ROOT)/constraints/clocks.lpf) \
	    --pre-place $(ROOT)/flow/floorplan.py --post-route $(ROOT)/flow/post_route.py --seed 1 \
	    --report $(PROBE)/report.json --log $(PROBE)/nextpnr.log
