.PHONY: flat-timing flat-timing-bad clock-report clock-report-bad

# flat timing of the routed top with the partitions' netlists
FLAT_TOP_V ?= build/qrd_top/pnr/final.v
FLAT_LANE_V ?= build/qrd_lane/pnr/final.v
FLAT_STAGING_V ?= build/qrd_staging/pnr/final.v
FLAT_TOP_SPEF ?= build/qrd_top/pnr/final.spef
FLAT_LANE_SPEF ?= build/qrd_lane/pnr/final.spef
FLAT_STAGING_SPEF ?= build/qrd_staging/pnr/final.spef
FLAT_SDC ?= flow/constraints/qrd_top_{mode}.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss tt ff
FLAT_JOBS ?= 4
FLAT_UNANNOTATED_MAX ?= 10
FLAT_OUT ?= build/flat
# the offsets of staging's mean clk register arrival from each lane's that
# the channel budgets hold, in ps (constraints document, Channels between
# lanes and staging)
FLAT_STAGING_OFFSET ?= -35 60

FLAT_ENV = FLAT_TOP=qrd_top FLAT_NETLISTS="$(FLAT_TOP_V) $(FLAT_LANE_V) $(FLAT_STAGING_V)" \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK_SPEFS="$(foreach lane,0 1 2 3,u_lane$(lane)=$(FLAT_LANE_SPEF)) u_staging=$(FLAT_STAGING_SPEF)" \
  FLAT_SDC=$(FLAT_SDC) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX) FLAT_STAGING_OFFSET="$(FLAT_STAGING_OFFSET)"

flat-timing:
	@$(FLAT_ENV) FLAT_OUT=$(FLAT_OUT) scripts/flat_timing.sh

# Each bad input must make the check fail for its own reason, at one mode and corner.
# $(call flat_bad,case,expected text in the summary,make settings)
define flat_bad
.PHONY: flat-bad-$(1)
flat-bad-$(1):
	@mkdir -p build/flat/bad
	@$$(MAKE) --no-print-directory flat-timing FLAT_MODES=func FLAT_CORNERS=ss FLAT_OUT=build/flat/bad/$(1) $(3) \
	  > build/flat/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 '^FAIL flat' build/flat/bad/$(1).log; \
	  if [ $$$$status -ne 0 ] && grep -q '$(2)' build/flat/bad/$(1)/summary.txt; then \
	    echo "flat-bad-$(1): failed as expected"; \
	  else \
	    echo "flat-bad-$(1): expected a FAIL with '$(2)'"; cat build/flat/bad/$(1)/summary.txt; exit 1; \
	  fi
flat-timing-bad: flat-bad-$(1)
endef

$(eval $(call flat_bad,tight,FAIL setup slack,FLAT_SDC=tests/cases/flat_tight_func.sdc))
$(eval $(call flat_bad,missing,FAIL missing input tests/cases/flat_missing.spef,FLAT_LANE_SPEF=tests/cases/flat_missing.spef))
$(eval $(call flat_bad,unannotated,unannotated nets,FLAT_TOP_SPEF=tests/cases/flat_clock_net_only.spef))
$(eval $(call flat_bad,black_box,FAIL .* black-box instances,FLAT_STAGING_V=))
$(eval $(call flat_bad,broken,FAIL Error,FLAT_LANE_V=tests/cases/flat_broken.v))
$(eval $(call flat_bad,offset,lies outside the channel budgets,FLAT_STAGING_OFFSET="0 10"))

# clock tree of each routed level
CLOCK_LEVELS ?= qrd_lane qrd_staging qrd_top
CLOCK_CORNERS ?= ss tt ff
CLOCK_JOBS ?= 4
CLOCK_OUT ?= build/clock
CLOCK_DB_qrd_lane ?= build/qrd_lane/pnr/final.odb
CLOCK_DB_qrd_staging ?= build/qrd_staging/pnr/final.odb
CLOCK_DB_qrd_top ?= build/qrd_top/pnr/final.odb
CLOCK_SPEF_qrd_lane ?= build/qrd_lane/pnr/final.spef
CLOCK_SPEF_qrd_staging ?= build/qrd_staging/pnr/final.spef
CLOCK_SPEF_qrd_top ?= build/qrd_top/pnr/final.spef
CLOCK_SDC_qrd_lane ?= flow/constraints/qrd_lane_func.sdc
CLOCK_SDC_qrd_staging ?= flow/constraints/qrd_staging_func.sdc
CLOCK_SDC_qrd_top ?= flow/constraints/qrd_top_func.sdc
# the top times its partitions by their views, {view} being slow or fast
CLOCK_BLOCK_LIBS_qrd_top ?= build/qrd_lane/pnr/qrd_lane_{view}.lib build/qrd_staging/pnr/qrd_staging_{view}.lib

CLOCK_ENV = CLOCK_LEVELS="$(CLOCK_LEVELS)" CLOCK_CORNERS="$(CLOCK_CORNERS)" CLOCK_JOBS=$(CLOCK_JOBS) \
  $(foreach level,$(CLOCK_LEVELS),CLOCK_DB_$(level)=$(CLOCK_DB_$(level)) CLOCK_SPEF_$(level)=$(CLOCK_SPEF_$(level)) \
  CLOCK_SDC_$(level)=$(CLOCK_SDC_$(level)) CLOCK_BLOCK_LIBS_$(level)="$(CLOCK_BLOCK_LIBS_$(level))")

clock-report:
	@$(CLOCK_ENV) CLOCK_OUT=$(CLOCK_OUT) scripts/clock_tree.sh

# Each bad input must make the report fail for its own reason, at staging and SS.
# $(call clock_bad,case,expected text in the summary,make settings)
define clock_bad
.PHONY: clock-bad-$(1)
clock-bad-$(1):
	@mkdir -p build/clock/bad
	@$$(MAKE) --no-print-directory clock-report CLOCK_LEVELS=qrd_staging CLOCK_CORNERS=ss CLOCK_OUT=build/clock/bad/$(1) $(3) \
	  > build/clock/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 '^FAIL clock' build/clock/bad/$(1).log; \
	  if [ $$$$status -ne 0 ] && grep -q '$(2)' build/clock/bad/$(1)/summary.txt; then \
	    echo "clock-bad-$(1): failed as expected"; \
	  else \
	    echo "clock-bad-$(1): expected a FAIL with '$(2)'"; cat build/clock/bad/$(1)/summary.txt; exit 1; \
	  fi
clock-report-bad: clock-bad-$(1)
endef

$(eval $(call clock_bad,missing,FAIL missing input tests/cases/flat_missing.spef,CLOCK_SPEF_qrd_staging=tests/cases/flat_missing.spef))
$(eval $(call clock_bad,no_sinks,clk has no sinks,CLOCK_DB_qrd_staging=tests/cases/flat_clock_no_sinks.v \
  CLOCK_SPEF_qrd_staging=tests/cases/flat_clock_net_only.spef CLOCK_SDC_qrd_staging=tests/cases/flat_clock_no_sinks.sdc))

# worst setup and hold path of every sign-off run and of flat timing, read from their reports
PATHS_SIGNOFF ?= build/signoff
PATHS_CONFIGS ?= qrd_lane qrd_staging qrd_top qrd_lane_eco qrd_top_eco
PATHS_FLAT ?= build/flat
PATHS_FLAT_ECO ?= build/flat-eco
PATHS_MODES ?= func shift
PATHS_CORNERS ?= SS TT FF
PATHS_OUT ?= build/paths
# one run can be named on its own, such as a run started again with its own --out
$(foreach config,$(PATHS_CONFIGS),$(eval PATHS_RUN_$(config) ?= $$(PATHS_SIGNOFF)/$(config)))

.PHONY: worst-paths worst-paths-bad
worst-paths:
	@python3 scripts/worst_paths.py $(foreach config,$(PATHS_CONFIGS),--run $(config)=$(PATHS_RUN_$(config))) \
	  $(if $(PATHS_FLAT),--flat flat=$(PATHS_FLAT)) $(if $(PATHS_FLAT_ECO),--flat flat-eco=$(PATHS_FLAT_ECO)) \
	  --modes $(PATHS_MODES) --corners $(PATHS_CORNERS) --out $(PATHS_OUT)/worst_paths.txt

# Each bad input is a copy of staging's run at func and SS with one file
# broken, and must make the reader fail for that reason.
# $(call paths_bad,case,file to break,edit command or omit,expected text in the log)
define paths_bad
.PHONY: worst-paths-bad-$(1)
worst-paths-bad-$(1):
	@rm -rf $(PATHS_OUT)/bad/$(1) && mkdir -p $(PATHS_OUT)/bad/$(1)/timing/func/SS
	@for file in report.json timing/func/SS/setup.rpt timing/func/SS/hold.rpt; do \
	  if [ $$$$file != $(2) ]; then cp $(PATHS_RUN_qrd_staging)/$$$$file $(PATHS_OUT)/bad/$(1)/$$$$file || exit 1; \
	  elif [ '$(3)' != omit ]; then $(3) < $(PATHS_RUN_qrd_staging)/$$$$file > $(PATHS_OUT)/bad/$(1)/$$$$file || exit 1; fi; \
	done
	@python3 scripts/worst_paths.py --run qrd_staging=$(PATHS_OUT)/bad/$(1) --modes func --corners SS \
	  --out $(PATHS_OUT)/bad/$(1)/worst_paths.txt > $(PATHS_OUT)/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 '^FAIL' $(PATHS_OUT)/bad/$(1).log; \
	  if [ $$$$status -ne 0 ] && grep -q '$(4)' $(PATHS_OUT)/bad/$(1).log; then \
	    echo "worst-paths-bad-$(1): failed as expected"; \
	  else \
	    echo "worst-paths-bad-$(1): expected a FAIL with '$(4)'"; cat $(PATHS_OUT)/bad/$(1).log; exit 1; \
	  fi
worst-paths-bad: worst-paths-bad-$(1)
endef

$(eval $(call paths_bad,truncated,timing/func/SS/setup.rpt,awk -f tests/cases/paths_truncated.awk,ends inside the path))
$(eval $(call paths_bad,missing,timing/func/SS/hold.rpt,omit,missing report))
$(eval $(call paths_bad,empty,timing/func/SS/hold.rpt,true,no hold path))
$(eval $(call paths_bad,unparsed,timing/func/SS/setup.rpt,awk -f tests/cases/paths_recovery.awk,library recovery time))
$(eval $(call paths_bad,unfinished,report.json,omit,the run did not finish))

# utilization of the partitions and the channels between the top's partitions
FLOOR_LEVELS ?= qrd_lane qrd_staging
FLOOR_STAGES ?= floorplan routed
FLOOR_CHANNEL_MAX ?= 12
FLOOR_OUT ?= build/floor
FLOOR_DB_qrd_lane_floorplan ?= build/qrd_lane/pnr/1_floorplan.odb
FLOOR_DB_qrd_lane_routed ?= build/qrd_lane/pnr/final.odb
FLOOR_DB_qrd_staging_floorplan ?= build/qrd_staging/pnr/1_floorplan.odb
FLOOR_DB_qrd_staging_routed ?= build/qrd_staging/pnr/final.odb
FLOOR_TOP_DB ?= build/qrd_top/pnr/final.odb
FLOOR_PARTITIONS ?= qrd_lane qrd_staging

FLOOR_ENV = FLOOR_LEVELS="$(FLOOR_LEVELS)" FLOOR_PARTITIONS="$(FLOOR_PARTITIONS)" FLOOR_STAGES="$(FLOOR_STAGES)" FLOOR_CHANNEL_MAX=$(FLOOR_CHANNEL_MAX) \
  FLOOR_TOP_DB=$(FLOOR_TOP_DB) $(foreach level,$(FLOOR_LEVELS),$(foreach stage,$(FLOOR_STAGES),\
  FLOOR_DB_$(level)_$(stage)=$(FLOOR_DB_$(level)_$(stage))))

.PHONY: report-floor report-floor-bad
report-floor:
	@mkdir -p $(FLOOR_OUT)
	@$(FLOOR_ENV) FLOOR_OUT=$(FLOOR_OUT) openroad -no_splash -no_init -exit scripts/floor.tcl \
	  > $(FLOOR_OUT)/floor.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(FLOOR_OUT)/floor.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS floor report' $(FLOOR_OUT)/floor.log; then \
	    echo "FAIL floor report, see $(FLOOR_OUT)/floor.log"; exit 1; fi; cat $(FLOOR_OUT)/floor.rpt

# Each bad input must make the report fail for its own reason.
# $(call floor_bad,case,expected text in the report,make settings)
define floor_bad
.PHONY: floor-bad-$(1)
floor-bad-$(1):
	@mkdir -p build/floor/bad
	@$$(MAKE) --no-print-directory report-floor FLOOR_OUT=build/floor/bad/$(1) $(3) \
	  > build/floor/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 'FAIL' build/floor/bad/$(1)/floor.rpt; \
	  if [ $$$$status -ne 0 ] && grep -q '$(2)' build/floor/bad/$(1)/floor.rpt; then \
	    echo "floor-bad-$(1): failed as expected"; \
	  else \
	    echo "floor-bad-$(1): expected a FAIL with '$(2)'"; cat build/floor/bad/$(1).log; exit 1; \
	  fi
report-floor-bad: floor-bad-$(1)
endef

# a scratch copy of the routed top with u_lane0 moved north, written on every run
# and without a prerequisite, so that this case never starts the flow on the top
FLOOR_BAD_TOP := build/floor/bad/wide_channel.odb

.PHONY: floor-bad-wide-channel-db
floor-bad-wide-channel-db:
	@mkdir -p build/floor/bad
	@FLOOR_IN=$(FLOOR_TOP_DB) FLOOR_BAD_OUT=$(FLOOR_BAD_TOP) openroad -no_splash -no_init -exit \
	  tests/cases/floor_wide_channel.tcl > build/floor/bad/wide_channel_db.log 2>&1 \
	  || { tail -5 build/floor/bad/wide_channel_db.log; exit 1; }

floor-bad-wide_channel: floor-bad-wide-channel-db

$(eval $(call floor_bad,tight,FAIL over 11.5 um,FLOOR_CHANNEL_MAX=11.5))
$(eval $(call floor_bad,wide_channel,between u_lane0 and u_lane1 .*FAIL over 12 um,FLOOR_TOP_DB=$(FLOOR_BAD_TOP)))
$(eval $(call floor_bad,missing,FAIL missing database tests/cases/floor_missing.odb,FLOOR_DB_qrd_lane_routed=tests/cases/floor_missing.odb FLOOR_LEVELS=qrd_lane FLOOR_STAGES=routed))
$(eval $(call floor_bad,no_partitions,FAIL .* 0 partition instances,FLOOR_TOP_DB=$(FLOOR_DB_qrd_lane_floorplan)))

# the clock tree report as a table for the integration notes
.PHONY: clock-table clock-table-bad
clock-table:
	@python3 scripts/clock_table.py $(CLOCK_OUT)/summary.txt

clock-table-bad:
	@if python3 scripts/clock_table.py tests/cases/clock_summary_unparsed.txt > /dev/null 2> build/clock_table_bad.log \
	  || ! grep -q 'FAIL clock table: unparsed line' build/clock_table_bad.log; then \
	  echo "clock-table-bad: expected a FAIL on the unparsed line"; cat build/clock_table_bad.log; exit 1; fi; \
	  cat build/clock_table_bad.log; echo "clock-table-bad: failed as expected"

# worst setup (SS) and hold (FF) slack of each partition's channel ports under
# its own func constraints; a report for the run records, not a check
CHANNEL_OUT ?= build/channel
CHANNEL_LEVELS ?= qrd_lane qrd_staging
CHANNEL_BUILD ?= build
.PHONY: channel-slack
channel-slack:
	@mkdir -p $(CHANNEL_OUT)
	@status=0; for level in $(CHANNEL_LEVELS); do \
	  FLOW_HOME=$(FLOW_HOME) CHANNEL_LEVEL=$$level CHANNEL_DB=$(CHANNEL_BUILD)/$$level/pnr/final.odb \
	    CHANNEL_SPEF=$(CHANNEL_BUILD)/$$level/pnr/final.spef CHANNEL_SDC=flow/constraints/$${level}_func.sdc \
	    openroad -no_splash -no_init -exit scripts/channel_slack.tcl > $(CHANNEL_OUT)/$$level.log 2>&1 || status=1; \
	  grep '^qrd_.* channel ' $(CHANNEL_OUT)/$$level.log || { tail -3 $(CHANNEL_OUT)/$$level.log; status=1; }; \
	done; exit $$status
