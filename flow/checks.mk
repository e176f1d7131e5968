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

FLAT_ENV = FLAT_TOP=qrd_top FLAT_NETLISTS="$(FLAT_TOP_V) $(FLAT_LANE_V) $(FLAT_STAGING_V)" \
  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_BLOCK_SPEFS="$(foreach lane,0 1 2 3,u_lane$(lane)=$(FLAT_LANE_SPEF)) u_staging=$(FLAT_STAGING_SPEF)" \
  FLAT_SDC=$(FLAT_SDC) FLAT_MODES="$(FLAT_MODES)" FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_JOBS=$(FLAT_JOBS) \
  FLAT_UNANNOTATED_MAX=$(FLAT_UNANNOTATED_MAX)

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

# clock tree of each routed level
CLOCK_LEVELS ?= qrd_lane qrd_staging qrd_top
CLOCK_CORNERS ?= ss ff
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
