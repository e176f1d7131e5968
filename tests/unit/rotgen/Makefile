ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/rotgen
GENERATOR := $(ROOT)/rtl/lane/qrd_rotgen.v $(ROOT)/rtl/lane/qrd_rotgen_booth.v $(ROOT)/rtl/lane/qrd_rotgen_csa.v
RTL := $(GENERATOR) $(ROOT)/rtl/lane/qrd_seed_ram.v $(ROOT)/rtl/models/fakeram7_256x32.v
TB := $(CURDIR)/tb_rotgen.v
WARNINGS := -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL

.PHONY: all seed vectors sim sim-iverilog synth timing clean

all: seed sim sim-iverilog

seed:
	python3 check_seed.py

$(BUILD)/vectors.txt: gen_vectors.py $(ROOT)/model/lane_math.py
	python3 gen_vectors.py --out $(BUILD)

vectors: $(BUILD)/vectors.txt

sim: $(BUILD)/vectors.txt
	cd $(BUILD) && verilator --binary --timing --assert $(WARNINGS) --top-module tb_rotgen -j 2 -Mdir obj $(TB) $(RTL) > verilator.log
	cd $(BUILD) && ./obj/Vtb_rotgen +vectors=vectors.txt +newton=newton.txt +seed=seed.hex | tee sim.log
	grep -q "^PASS" $(BUILD)/sim.log

sim-iverilog: $(BUILD)/vectors.txt
	cd $(BUILD) && iverilog -g2012 -gsupported-assertions -o tb_iverilog $(TB) $(RTL)
	cd $(BUILD) && vvp -n tb_iverilog +vectors=vectors.txt +newton=newton.txt +seed=seed.hex | tee sim_iverilog.log
	grep -q "^PASS" $(BUILD)/sim_iverilog.log

synth:
	mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/synth.log -c tests/unit/rotgen/synth.tcl
	grep -A30 "Printing statistics" $(BUILD)/synth.log | grep -E "cells|fakeram"

# the lane's synthesis settings, so that the slack matches the generator inside qrd_lane
TIMING ?= $(ROOT)/build/rotgen_timing
SYNTH_ABC_PS ?= 950
SYNTH_VTS ?= LVT

timing:
	mkdir -p $(TIMING)
	cd $(ROOT) && SYNTH_TOP=qrd_rotgen SYNTH_OUT=$(TIMING) KIT_LIB=build/kit/lib \
	SYNTH_FILES="$(GENERATOR) $(ROOT)/rtl/lane/qrd_seed_ram.v" SYNTH_MACROS=fakeram7_256x32 SYNTH_BLACKBOXES= \
	SYNTH_GATE_MIN=8 SYNTH_PERIOD_PS=1250 SYNTH_ABC_PS=$(SYNTH_ABC_PS) SYNTH_VTS="$(SYNTH_VTS)" \
	yosys -q -l $(TIMING)/synth.log -c flow/synth/synth.tcl
	cd $(ROOT) && KIT_LIB=build/kit/lib TIMING_OUT=$(TIMING) sta -no_splash -threads 2 -exit tests/unit/rotgen/timing.tcl > $(TIMING)/sta.log
	grep -E "cells$$" $(TIMING)/qrd_rotgen.stat.rpt
	python3 slack_groups.py $(TIMING)/endpoints.rpt

clean:
	rm -rf $(BUILD)
