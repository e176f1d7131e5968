ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane/unit
RTL := $(wildcard $(ROOT)/rtl/lane/*.v) $(wildcard $(ROOT)/rtl/common/*.v) \
	$(ROOT)/rtl/models/fakeregfile_128x64.v $(ROOT)/rtl/models/fakeram7_256x32.v

SEED ?= 1

.PHONY: run clean

run: $(BUILD)/Vtb_lane
	python3 make_case.py $(BUILD)/case --seed $(SEED)
	$(BUILD)/Vtb_lane +case=$(BUILD)/case | tee $(BUILD)/run.log
	grep "^BENCH" $(BUILD)/run.log | tail -n 1 | grep -qx "BENCH PASS"

$(BUILD)/Vtb_lane: $(RTL) tb_lane.v
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_lane -Mdir $(BUILD)/obj -o $@ tb_lane.v $(RTL) > $(BUILD)/build.log 2>&1 \
		|| (cat $(BUILD)/build.log; exit 1)

clean:
	rm -rf $(BUILD)
