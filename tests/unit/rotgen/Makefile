ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rotgen
RTL := $(ROOT)/rtl/lane/qrd_rotgen.v $(ROOT)/rtl/lane/qrd_seed_ram.v $(ROOT)/rtl/models/fakeram7_256x32.v
TB := $(CURDIR)/tb_rotgen.v
WARNINGS := -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL

.PHONY: all seed vectors sim sim-iverilog synth clean

all: seed sim sim-iverilog

seed:
	python3 check_seed.py

$(BUILD)/vectors.txt: gen_vectors.py $(ROOT)/model/lane_math.py
	python3 gen_vectors.py --out $(BUILD)

vectors: $(BUILD)/vectors.txt

sim: $(BUILD)/vectors.txt
	cd $(BUILD) && verilator --binary --timing --assert $(WARNINGS) --top-module tb_rotgen -j 2 -Mdir obj $(TB) $(RTL) > verilator.log
	cd $(BUILD) && ./obj/Vtb_rotgen +vectors=vectors.txt +seed=seed.hex | tee sim.log
	grep -q "^PASS" $(BUILD)/sim.log

sim-iverilog: $(BUILD)/vectors.txt
	cd $(BUILD) && iverilog -g2012 -gsupported-assertions -o tb_iverilog $(TB) $(RTL)
	cd $(BUILD) && vvp -n tb_iverilog +vectors=vectors.txt +seed=seed.hex | tee sim_iverilog.log
	grep -q "^PASS" $(BUILD)/sim_iverilog.log

synth:
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log -c tests/unit/rotgen/synth.tcl
	grep -A30 "Printing statistics" $(BUILD)/synth.log | grep -E "cells|fakeram"

clean:
	rm -rf $(BUILD)
