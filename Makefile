SHELL := /bin/bash
.DELETE_ON_ERROR:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB := build/kit/lib

LEVELS := qrd_lane qrd_staging qrd_top

COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
LANE_RTL := $(sort $(wildcard rtl/lane/*.v)) $(COMMON_RTL)
STAGING_RTL := $(sort $(wildcard rtl/staging/*.v)) $(COMMON_RTL)
TOP_RTL := $(sort $(wildcard rtl/top/*.v)) $(COMMON_RTL)


.PHONY: test
.PHONY: all cases bench designs synth synth-lane synth-staging synth-top early ci ci-check ci-place \
	ci-floorplan-check report-cells report-placed report-routed \
	$(addprefix early-,$(LEVELS)) $(addprefix validate-,$(LEVELS))

all: synth

# reference model and bench
cases:
	python3 model/cases.py

bench:
	scripts/run_bench.sh

# design descriptions
designs:
	python3 scripts/make_designs.py

# kit libraries, unpacked at run time
KIT_LIBS := $(foreach vt,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

$(KIT_LIB)/%.lib: | $(KIT_LIB)
	if [ -f $(KIT_NLDM)/$*.lib.gz ]; then gunzip -c $(KIT_NLDM)/$*.lib.gz > $@; else cp $(KIT_NLDM)/$*.lib $@; fi

$(KIT_LIB):
	mkdir -p $@

# synthesis
SYNTH_GATE_MIN ?= 8
SYNTH_PERIOD_PS ?= 1250
SYNTH_ABC_PS ?= 950
SYNTH_VTS ?= LVT

synth: synth-lane synth-staging synth-top
synth-lane: build/qrd_lane/synth/qrd_lane.v
	python3 scripts/slvt_share.py $< --max 28

synth-staging: build/qrd_staging/synth/qrd_staging.v
	python3 scripts/slvt_share.py $< --max 28

synth-top: build/qrd_top/synth/qrd_top.v
	python3 scripts/slvt_share.py $< --max 28

build/qrd_lane/synth/qrd_lane.v: SYNTH_FILES = $(LANE_RTL)
build/qrd_lane/synth/qrd_lane.v: SYNTH_MACROS = fakeregfile_128x64 fakeram7_256x32
build/qrd_lane/synth/qrd_lane.v: SYNTH_BLACKBOXES =
build/qrd_lane/synth/qrd_lane.v: $(LANE_RTL)

build/qrd_staging/synth/qrd_staging.v: SYNTH_FILES = $(STAGING_RTL)
build/qrd_staging/synth/qrd_staging.v: SYNTH_MACROS = fakeram_256x64
build/qrd_staging/synth/qrd_staging.v: SYNTH_BLACKBOXES =
build/qrd_staging/synth/qrd_staging.v: $(STAGING_RTL)

# the partitions' sources are parsed for their ports only and stay black boxes.
build/qrd_top/synth/qrd_top.v: SYNTH_FILES = $(TOP_RTL) $(wildcard rtl/lane/*.v rtl/staging/*.v)
build/qrd_top/synth/qrd_top.v: SYNTH_MACROS = fakeregfile_128x64 fakeram7_256x32 fakeram_256x64
build/qrd_top/synth/qrd_top.v: SYNTH_BLACKBOXES = qrd_lane qrd_staging
build/qrd_top/synth/qrd_top.v: $(TOP_RTL) $(wildcard rtl/lane/*.v rtl/staging/*.v)

SYNTH_NETLISTS := $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)

# The settings go into a file that is rewritten only when they change, so a
# new setting resynthesizes and an untouched one does not.
SYNTH_SETTINGS = $(SYNTH_GATE_MIN) $(SYNTH_PERIOD_PS) $(SYNTH_ABC_PS) $(SYNTH_VTS)
$(foreach level,$(LEVELS),build/$(level)/synth/settings.txt): pnr-force
	@mkdir -p $(@D)
	@echo "$(SYNTH_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach level,$(LEVELS),$(eval build/$(level)/synth/$(level).v: build/$(level)/synth/settings.txt))
$(SYNTH_NETLISTS): %.v: flow/synth/synth.tcl $(KIT_LIBS)
	mkdir -p $(@D)
	SYNTH_TOP=$(*F) SYNTH_OUT=$(@D) KIT_LIB=$(KIT_LIB) SYNTH_FILES="$(SYNTH_FILES)" \
	SYNTH_MACROS="$(SYNTH_MACROS)" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES)" \
	SYNTH_GATE_MIN=$(SYNTH_GATE_MIN) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_ABC_PS=$(SYNTH_ABC_PS) SYNTH_VTS="$(SYNTH_VTS)" \
	yosys -q -l $(@D)/$(*F).log -c flow/synth/synth.tcl

# place and route
-include flow/pnr.mk

# own checks on the routed levels
-include flow/checks.mk

# hand-off views
-include flow/handoff.mk

# hand-off views against the routed layout
-include flow/views.mk

# early sign-off of the constraints
# CI places only the lane, so the other levels are judged on their netlists.
LANE_CI_DB ?= build/qrd_lane/pnr/6_scan.odb
EARLY_INPUT_qrd_lane ?= $(LANE_CI_DB)
EARLY_INPUT_qrd_staging ?= build/qrd_staging/synth/qrd_staging.v
EARLY_INPUT_qrd_top ?= build/qrd_top/synth/qrd_top.v

early: $(addprefix early-,$(LEVELS))

.SECONDEXPANSION:
$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml --early $(EARLY_INPUT_$*)

$(addprefix validate-,$(LEVELS)): validate-%:
	signoff validate signoff/$*.toml

# cell counts and utilization
report-cells: synth
	python3 scripts/cell_counts.py

report-placed: $(foreach level,$(LEVELS),build/$(level)/pnr/7_place.odb)
	python3 scripts/cell_counts.py --stage placed --placed 'build/{level}/pnr/7_place.odb'
	UTILIZATION_DBS="build/qrd_lane/pnr/7_place.odb build/qrd_staging/pnr/7_place.odb" \
	openroad -no_splash -no_init -exit scripts/utilization.tcl

report-routed: $(foreach level,$(LEVELS),build/$(level)/pnr/final.odb)
	python3 scripts/cell_counts.py --stage placed --placed 'build/{level}/pnr/final.odb'
	UTILIZATION_DBS="$^" openroad -no_splash -no_init -exit scripts/utilization.tcl
	for level in $(LEVELS); do python3 scripts/slvt_share.py build/$$level/pnr/final.odb --max 28 || exit 1; done

# lane power of a sign-off power run by group, unit and cell class
# No prerequisites, so that a table of another clone's run never starts a layout here.
POWER_RUN ?= build/signoff/qrd_lane
POWER_NETLIST ?= build/qrd_lane/pnr/final.v
POWER_CONFIG ?= signoff/qrd_lane.toml
.PHONY: power-table power-table-bad
power-table:
	python3 scripts/power_table.py $(POWER_RUN) $(POWER_NETLIST) --config $(POWER_CONFIG) --registers 20

# a power table from an instances.tsv that ends mid-line must fail
power-table-bad:
	@mkdir -p build; \
	python3 scripts/power_table.py tests/cases/power_truncated tests/cases/power_truncated/final.v \
	  > build/power_table_bad.log 2>&1; status=$$?; \
	line=$$(grep -m1 '^FAIL power table' build/power_table_bad.log); echo "truncated: $$line"; \
	if [ $$status -ne 1 ] || ! echo "$$line" | grep -q 'line 9 has 1 fields'; then \
	  echo "power-table-bad: expected a FAIL on line 9"; exit 1; fi; \
	echo "power-table-bad: failed as expected"

# lane power at TT over the workload's window, before routing. The bench runs
# without delays with the database's netlist in place of lane 0, and every net
# takes its toggles from that run. ESTIMATE_FROM=rtl runs the RTL instead and
# propagates the registers' activity, which overstates the logic several times
# over. Parasitics are estimated from placement unless ESTIMATE_SPEF names a
# file. ESTIMATE_SOURCES is the clone whose RTL was laid out. No
# prerequisites, so that an estimate of another clone's database never starts
# a layout here.
ESTIMATE_DB ?= build/qrd_lane/pnr/8_cts.odb
ESTIMATE_SPEF ?=
ESTIMATE_SOURCES ?= .
ESTIMATE_FROM ?= gates
ESTIMATE_OUT ?= build/estimate/lane
ESTIMATE_SIGNOFF ?=
.PHONY: power-estimate-lane power-estimate-lane-bad
power-estimate-lane:
	python3 scripts/power_estimate.py --db $(ESTIMATE_DB) $(if $(ESTIMATE_SPEF),--spef $(ESTIMATE_SPEF)) \
	  --sources $(ESTIMATE_SOURCES) --from $(ESTIMATE_FROM) --out $(ESTIMATE_OUT) \
	  $(if $(ESTIMATE_SIGNOFF),--signoff $(ESTIMATE_SIGNOFF))

# a missing database, and an activity file that lost every other net, must
# both fail
power-estimate-lane-bad:
	@test -f $(ESTIMATE_OUT)/activity.tsv || { echo "power-estimate-lane-bad: run make power-estimate-lane first"; exit 1; }
	@mkdir -p build/estimate/bad; \
	awk 'NR == 1 || NR % 2' $(ESTIMATE_OUT)/activity.tsv > build/estimate/bad/activity.tsv; \
	for case in missing_db partial_activity; do \
	  case $$case in \
	    missing_db) options="--db build/estimate/bad/none.odb"; expected='no database';; \
	    *) options="--db $(ESTIMATE_DB) --activity build/estimate/bad/activity.tsv"; expected='below 95.0%';; \
	  esac; \
	  python3 scripts/power_estimate.py $$options --out build/estimate/bad/$$case > build/estimate/bad/$$case.log 2>&1; \
	  status=$$?; line=$$(grep -m1 '^FAIL power estimate' build/estimate/bad/$$case.log); echo "$$case: $$line"; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "$$expected"; then \
	    echo "power-estimate-lane-bad $$case: expected a FAIL with '$$expected'"; exit 1; fi; \
	done; echo "power-estimate-lane-bad: both cases failed as expected"

# worst setup slack of each rotation-loop stage of the routed lane at SS,
# base and ECO revision; fails on a stage not found or negative
LOOP_SDC ?= flow/constraints/qrd_lane_func.sdc
LOOP_OUT ?= build/loop
.PHONY: loop-slack loop-slack-eco loop-slack-bad
loop_slack = @mkdir -p $(dir $(3)) && LOOP_DB=$(1)/final.odb LOOP_SPEF=$(1)/final.spef LOOP_SDC=$(2) \
  openroad -no_splash -no_init -exit scripts/loop_slack.tcl > $(3).log 2>&1; \
  status=$$?; grep -E ' ps$$|^(PASS|FAIL) loop' $(3).log | tee $(3).rpt; \
  if [ $$status -ne 0 ]; then grep -v STA-1212 $(3).log | tail -3; exit 1; fi

loop-slack: build/qrd_lane/pnr/final.odb
	$(call loop_slack,build/qrd_lane/pnr,$(LOOP_SDC),$(LOOP_OUT)/base)

loop-slack-eco: build/eco/qrd_lane/pnr/final.odb
	$(call loop_slack,build/eco/qrd_lane/pnr,$(LOOP_SDC),$(LOOP_OUT)/eco)

# a clock 200 ps faster must make a stage negative, and a stage cut from
# timing must be reported as missing
loop-slack-bad: build/qrd_lane/pnr/final.odb
	@for case in fast_clock no_stage_7; do \
	  mkdir -p build/loop/bad; \
	  LOOP_DB=build/qrd_lane/pnr/final.odb LOOP_SPEF=build/qrd_lane/pnr/final.spef LOOP_SDC=tests/cases/loop_$$case.sdc \
	    openroad -no_splash -no_init -exit scripts/loop_slack.tcl > build/loop/bad/$$case.log 2>&1; status=$$?; \
	  line=$$(grep -m1 '^FAIL loop' build/loop/bad/$$case.log); echo "$$case: $$line"; \
	  case $$case in fast_clock) expected='is negative';; *) expected='no path ends in generator stage 7';; esac; \
	  if [ $$status -eq 0 ] || ! echo "$$line" | grep -q "$$expected"; then echo "loop-slack-bad $$case: expected a FAIL with '$$expected'"; exit 1; fi; \
	done; echo "loop-slack-bad: both cases failed as expected"

# every level to GDS, signoff and the own checks; hours, so start it in the background
.PHONY: signoff signoff-background
signoff:
	@mkdir -p build
	scripts/signoff_all.sh 2>&1 | tee build/signoff.log; exit $${PIPESTATUS[0]}

signoff-background:
	@mkdir -p build
	nohup scripts/signoff_all.sh > build/signoff.log 2>&1 &
	@echo "make signoff runs in the background, log in build/signoff.log"

# signoff run --release on every configuration, on what make signoff built;
# it builds nothing, so a missing file fails the run. The partitions run side
# by side, then the two tops side by side: all five at once ran the machine
# out of memory (run r15).
RELEASE_PARTITIONS ?= qrd_lane qrd_staging qrd_lane_eco
RELEASE_TOPS ?= qrd_top qrd_top_eco
RELEASE_CORES ?= 4
RELEASE_TOP_CORES ?= 7
.PHONY: release
release:
	@mkdir -p build/signoff-release
	@status=0; \
	for group in "$(RELEASE_PARTITIONS):$(RELEASE_CORES)" "$(RELEASE_TOPS):$(RELEASE_TOP_CORES)"; do \
	  pids=; cores=$${group##*:}; \
	  for config in $${group%:*}; do \
	    signoff run --release -j $$cores --out build/signoff-release/$$config signoff/$$config.toml \
	      > build/signoff-release/$$config.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	done; \
	for config in $(RELEASE_PARTITIONS) $(RELEASE_TOPS); do tail -n 1 build/signoff-release/$$config.log; done; \
	exit $$status

# continuous integration
FLOORPLAN_CHECK ?= check-floorplan-lane

ci:
	CI=true .ci/run

test:
	scripts/test.sh

ci-place: $(LANE_CI_DB)

ci-floorplan-check: $(FLOORPLAN_CHECK)

ci-check: $(addprefix validate-,$(LEVELS))
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

# scan shift through every routed level, the top with its partitions
scan-sim:
	python3 tests/scan/scan_sim.py qrd_lane qrd_staging qrd_top

# ECO revision, from patched copies of the frozen RTL and model
ECO_BUILD ?= build/eco
ECO_CASES ?= $(ECO_BUILD)/cases

.PHONY: eco-rtl eco-model eco-cases eco-bench eco-bench-bad eco-lint eco-directed eco-unit

eco-rtl: $(ECO_BUILD)/rtl.stamp
eco-model: $(ECO_BUILD)/model.stamp
eco-cases: $(ECO_BUILD)/cases.stamp

$(ECO_BUILD)/rtl.stamp: eco/rtl.patch $(wildcard rtl/*/*.v)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r rtl $(ECO_BUILD)/rtl
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/rtl.patch
	touch $@

# the bench reads its traces from build/eco/cases, so ECO_BUILD keeps its default for it
$(ECO_BUILD)/tb.stamp: eco/tb.patch tb/qrd_tb.sv
	mkdir -p $(ECO_BUILD)/tb
	cp tb/qrd_tb.sv $(ECO_BUILD)/tb/qrd_tb.sv
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/tb.patch
	touch $@

$(ECO_BUILD)/model.stamp: eco/model.patch $(wildcard model/*.py)
	rm -rf $(ECO_BUILD)/model
	mkdir -p $(ECO_BUILD)/model
	cp model/*.py $(ECO_BUILD)/model
	patch -s -p1 --no-backup-if-mismatch -d $(ECO_BUILD) < eco/model.patch
	touch $@

# traces of the patched model for the stimulus of tests/cases, then the floor's directed cases
# checked layer by layer against the reference
ECO_CHECKS := scripts/eco_cases.py $(wildcard tests/unit/eco/*.py) $(wildcard tests/cases/eco_*.exp)

$(ECO_BUILD)/cases.stamp: $(ECO_BUILD)/model.stamp $(wildcard tests/cases/*.stim) $(ECO_CHECKS)
	rm -rf $(ECO_BUILD)/cases
	python3 $(ECO_BUILD)/model/cases.py --stimulus tests/cases --out $(ECO_BUILD)/cases
	python3 tests/unit/eco/check_floor.py --model $(ECO_BUILD)/model
	python3 scripts/eco_cases.py --model $(ECO_BUILD)/model --check $(ECO_BUILD)/cases
	touch $@

# rewrites the directed cases (tests/cases/eco_*)
eco-directed: $(ECO_BUILD)/model.stamp
	python3 scripts/eco_cases.py --model $(ECO_BUILD)/model

eco-unit: $(ECO_BUILD)/model.stamp
	python3 tests/unit/eco/check_floor.py --model $(ECO_BUILD)/model

# ECO_CASES=tests/cases runs the patched RTL against the committed traces instead, which are
# the base traces but for the eco_* cases
eco-bench: $(ECO_BUILD)/rtl.stamp $(if $(filter $(ECO_BUILD)/cases,$(ECO_CASES)),$(ECO_BUILD)/cases.stamp)
	scripts/eco_bench.sh -c $(ECO_CASES) $(ECO_BUILD)

# Each bad input is a joined case of the patched model's traces with one edit,
# and must make the bench fail for that edit's reason.
# $(call eco_bad,case,file to edit,edit script in tests/cases,expected text in the bench's output)
define eco_bad
.PHONY: eco-bench-bad-$(1)
eco-bench-bad-$(1): $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/cases.stamp
	@rm -rf $(ECO_BUILD)/bad/$(1) && mkdir -p $(ECO_BUILD)/bad && cp -r $(ECO_BUILD)/cases $(ECO_BUILD)/bad/$(1)
	@sed -f tests/cases/$(3) $(ECO_BUILD)/cases/$(2) > $(ECO_BUILD)/bad/$(1)/$(2)
	@if cmp -s $(ECO_BUILD)/cases/$(2) $(ECO_BUILD)/bad/$(1)/$(2); then \
	  echo "eco-bench-bad-$(1): tests/cases/$(3) changed nothing"; exit 1; fi
	@scripts/eco_bench.sh -c $(ECO_BUILD)/bad/$(1) $(ECO_BUILD) $(basename $(2)) > $(ECO_BUILD)/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 'BENCH FAIL' $(ECO_BUILD)/bad/$(1).log; \
	  if [ $$$$status -ne 0 ] && grep -q '$(4)' $(ECO_BUILD)/bad/$(1).log; then \
	    echo "eco-bench-bad-$(1): failed as expected"; \
	  else \
	    echo "eco-bench-bad-$(1): expected a FAIL with '$(4)'"; cat $(ECO_BUILD)/bad/$(1).log; exit 1; \
	  fi
eco-bench-bad: eco-bench-bad-$(1)
endef

# The joined cases' own check in scripts/eco_cases.py, on a copy of the
# committed cases with one edit.
# $(call eco_cases_bad,case,file to edit,edit script in tests/cases,expected text)
define eco_cases_bad
.PHONY: eco-cases-bad-$(1)
eco-cases-bad-$(1): $(ECO_BUILD)/model.stamp
	@rm -rf $(ECO_BUILD)/bad/cases_$(1) && mkdir -p $(ECO_BUILD)/bad/cases_$(1)
	@cp tests/cases/eco_*.stim tests/cases/eco_*.exp $(ECO_BUILD)/bad/cases_$(1)/
	@sed -f tests/cases/$(3) tests/cases/$(2) > $(ECO_BUILD)/bad/cases_$(1)/$(2)
	@if cmp -s tests/cases/$(2) $(ECO_BUILD)/bad/cases_$(1)/$(2); then \
	  echo "eco-cases-bad-$(1): tests/cases/$(3) changed nothing"; exit 1; fi
	@python3 scripts/eco_cases.py --model $(ECO_BUILD)/model --out $(ECO_BUILD)/bad/cases_$(1) \
	  --check $(ECO_BUILD)/bad/cases_$(1) $(4) > $(ECO_BUILD)/bad/cases_$(1).log 2>&1; \
	  status=$$$$?; grep -m1 '^FAIL' $(ECO_BUILD)/bad/cases_$(1).log; \
	  if [ $$$$status -ne 0 ] && grep -q '$(5)' $(ECO_BUILD)/bad/cases_$(1).log; then \
	    echo "eco-cases-bad-$(1): failed as expected"; \
	  else \
	    echo "eco-cases-bad-$(1): expected a FAIL with '$(5)'"; cat $(ECO_BUILD)/bad/cases_$(1).log; exit 1; \
	  fi
eco-bench-bad: eco-cases-bad-$(1)
endef

$(eval $(call eco_cases_bad,own_trace,eco_resets.exp,eco_join_own_trace.sed,eco_boundary_resets,eco_resets C cycle 37401 is))
$(eval $(call eco_cases_bad,part_end,eco_boundary_resets.stim,eco_join_part_end.sed,eco_boundary_resets,do not close its parts))

# a result of the second part changed, and the first part closed before its last results
$(eval $(call eco_bad,trace,eco_boundary_resets.exp,eco_join_trace.sed,cycle 79001 dm_data expected 042fef2d))
$(eval $(call eco_bad,part_end,eco_boundary_resets.stim,eco_join_part_end.sed,records in 16 and results out [0-9]* since the last reset))

eco-lint: $(ECO_BUILD)/rtl.stamp
	scripts/eco_lint.sh $(ECO_BUILD)

# ECO revision's layout
-include flow/eco.mk
