ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ring
STOP := $(ROOT)/rtl/common/qrd_rst_sync.v $(ROOT)/rtl/common/qrd_ring_stop.v
BENCH := ring_bench_regs.sv ring_tb.sv

# clock periods in ps: the func ratio, a drifting ratio and a slow clk
PERIODS := 1250 1330 7100

.PHONY: run build
run: build
	@status=0; \
	for variant in plain jitter; do \
		for period in $(PERIODS); do \
			for seed in 1 2; do \
				log=$(BUILD)/run_$${variant}_$${period}_$$seed.log; \
				$(BUILD)/$$variant/Vring_tb +clk_ps=$$period +seed=$$seed > $$log 2>&1; \
				last=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
				grep -q -E '%Error|Assertion failed' $$log && last="BENCH FAIL assertion"; \
				echo "$$variant clk_ps=$$period seed=$$seed: $${last:-no verdict}"; \
				[ "$$last" = "BENCH PASS" ] || status=1; \
			done; \
		done; \
	done; \
	exit $$status

build:
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module ring_tb -Mdir $(BUILD)/plain \
		$(ROOT)/rtl/common/qrd_sync2.v $(STOP) $(BENCH) > $(BUILD)/build_plain.log 2>&1 \
		|| (cat $(BUILD)/build_plain.log; exit 1)
	verilator --binary --timing -j 2 -Wno-fatal --top-module ring_tb -Mdir $(BUILD)/jitter \
		ring_jitter_sync2.sv $(STOP) $(BENCH) > $(BUILD)/build_jitter.log 2>&1 \
		|| (cat $(BUILD)/build_jitter.log; exit 1)
