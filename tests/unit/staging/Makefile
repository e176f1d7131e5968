ROOT := ../../..
BUILD := $(ROOT)/build/staging/unit

RTL := $(wildcard $(ROOT)/rtl/staging/*.v) \
	$(ROOT)/rtl/top/qrd_schedule.v \
	$(ROOT)/rtl/models/fakeram_256x64.v

BENCH := staging_tb.sv staging_lane_model.v qrd_ring_stop.v

SEED ?= 1

.PHONY: run clean

run: $(BUILD)/Vstaging_tb
	$(BUILD)/Vstaging_tb +verilator+seed+$(SEED) | tee $(BUILD)/stream.log
	grep -qx "BENCH PASS" $(BUILD)/stream.log
	! grep -qE "BENCH FAIL|%Error" $(BUILD)/stream.log
	$(BUILD)/Vstaging_tb +verilator+seed+$(SEED) +reset | tee $(BUILD)/reset.log
	grep -qx "BENCH PASS" $(BUILD)/reset.log
	! grep -qE "BENCH FAIL|%Error" $(BUILD)/reset.log

$(BUILD)/Vstaging_tb: $(RTL) $(BENCH) staging_data.vh
	verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module staging_tb -I. -Mdir $(BUILD) -o Vstaging_tb $(BENCH) $(RTL)

clean:
	rm -rf $(BUILD)
