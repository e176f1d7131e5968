.PHONY: check-views check-views-eco check-views-bad

# hand-off views of each level against its routed layout
VIEWS_BUILD ?= build
VIEWS_OUT ?= $(VIEWS_BUILD)/views
VIEWS_LEVELS ?= qrd_lane qrd_staging qrd_top
# the views are written from the flow's constraints, scan_en free
VIEWS_MODES ?= flow
VIEWS_CORNERS ?= slow typical fast
VIEWS_CHECKS ?= pins arcs
# arc classes left out, of setup, hold, output-max and output-min
VIEWS_SKIP ?=
VIEWS_SDC ?= flow/constraints/{level}_{mode}.sdc
VIEWS_TOLERANCE ?= 5
VIEWS_LOAD_INDEX ?= 3
VIEWS_PATHS ?= 20
VIEWS_UNANNOTATED_MAX ?= 10
VIEWS_THREADS ?= 2
VIEWS_JOBS ?= 1

# routed database, netlist and SPEF of each level, and its LEF and Liberty views
VIEWS_PNR_qrd_lane ?= $(VIEWS_BUILD)/qrd_lane/pnr
VIEWS_PNR_qrd_staging ?= $(VIEWS_BUILD)/qrd_staging/pnr
VIEWS_PNR_qrd_top ?= $(VIEWS_BUILD)/qrd_top/pnr
VIEWS_FILES_qrd_lane ?= $(VIEWS_PNR_qrd_lane)
VIEWS_FILES_qrd_staging ?= $(VIEWS_PNR_qrd_staging)
VIEWS_FILES_qrd_top ?= $(VIEWS_PNR_qrd_top)
VIEWS_PINS_qrd_lane ?= flow/pins/qrd_lane.pins
VIEWS_PINS_qrd_staging ?= flow/pins/qrd_staging.pins
VIEWS_PINS_qrd_top ?= flow/pins/qrd_top.pins
# the top is timed flat, with its partitions' routed netlists and SPEFs
VIEWS_BLOCKS_qrd_top ?= $(foreach lane,0 1 2 3,u_lane$(lane)=$(VIEWS_PNR_qrd_lane)) u_staging=$(VIEWS_PNR_qrd_staging)

views_args = --level $(1) --pnr $(VIEWS_PNR_$(1)) --views $(VIEWS_FILES_$(1)) --pins $(VIEWS_PINS_$(1)) \
  --sdc '$(subst {level},$(1),$(VIEWS_SDC))' $(addprefix --block ,$(VIEWS_BLOCKS_$(1))) \
  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS) --checks $(VIEWS_CHECKS) $(if $(VIEWS_SKIP),--skip $(VIEWS_SKIP)) --tolerance $(VIEWS_TOLERANCE) \
  --load-index $(VIEWS_LOAD_INDEX) --paths $(VIEWS_PATHS) --unannotated-max $(VIEWS_UNANNOTATED_MAX) \
  --threads $(VIEWS_THREADS) --jobs $(VIEWS_JOBS) --out $(VIEWS_OUT)

check-views:
	@mkdir -p $(VIEWS_OUT)
	@status=0; \
	$(foreach level,$(VIEWS_LEVELS),FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py $(call views_args,$(level)) || status=1;) \
	cat $(foreach level,$(VIEWS_LEVELS),$(VIEWS_OUT)/$(level)/summary.txt) > $(VIEWS_OUT)/summary.txt || status=1; \
	if [ $$status -ne 0 ]; then echo "FAIL views: see $(VIEWS_OUT)/summary.txt"; exit 1; fi; \
	echo "PASS views"

# the ECO lane and the ECO top, whose flat timing takes the ECO lane and the base staging
VIEWS_ECO_LEVELS ?= qrd_lane qrd_top
VIEWS_ECO_OUT ?= $(VIEWS_OUT)/eco
VIEWS_ECO_PNR_qrd_lane ?= $(VIEWS_BUILD)/eco/qrd_lane/pnr
VIEWS_ECO_PNR_qrd_top ?= $(VIEWS_BUILD)/eco/qrd_top/pnr
VIEWS_ECO_FILES_qrd_lane ?= $(VIEWS_ECO_PNR_qrd_lane)
VIEWS_ECO_FILES_qrd_top ?= $(VIEWS_ECO_PNR_qrd_top)

check-views-eco:
	@$(MAKE) --no-print-directory check-views VIEWS_LEVELS="$(VIEWS_ECO_LEVELS)" VIEWS_OUT=$(VIEWS_ECO_OUT) \
	  VIEWS_PNR_qrd_lane=$(VIEWS_ECO_PNR_qrd_lane) VIEWS_PNR_qrd_top=$(VIEWS_ECO_PNR_qrd_top) \
	  VIEWS_FILES_qrd_lane=$(VIEWS_ECO_FILES_qrd_lane) VIEWS_FILES_qrd_top=$(VIEWS_ECO_FILES_qrd_top)

# Each bad input is the lane's real view with one edit, and must make the
# check fail for that edit's reason.
# $(call views_bad,case,view file to edit,edit command or omit,expected text in the summary,make settings)
# The check runs at the slow corner unless the settings name another.
define views_bad
.PHONY: views-bad-$(1)
views-bad-$(1):
	@rm -rf $(VIEWS_OUT)/bad/$(1) && mkdir -p $(VIEWS_OUT)/bad/$(1)/views
	@for file in qrd_lane.lef qrd_lane_slow.lib qrd_lane_fast.lib qrd_lane_fast_min.lib; do \
	  if [ $$$$file != $(2) ]; then cp $(VIEWS_FILES_qrd_lane)/$$$$file $(VIEWS_OUT)/bad/$(1)/views/ || exit 1; \
	  elif [ '$(3)' != omit ]; then $(3) < $(VIEWS_FILES_qrd_lane)/$$$$file > $(VIEWS_OUT)/bad/$(1)/views/$$$$file || exit 1; fi; \
	done
	@$$(MAKE) --no-print-directory check-views VIEWS_LEVELS=qrd_lane VIEWS_CORNERS=slow VIEWS_OUT=$(VIEWS_OUT)/bad/$(1) \
	  VIEWS_FILES_qrd_lane=$(VIEWS_OUT)/bad/$(1)/views $(5) > $(VIEWS_OUT)/bad/$(1).log 2>&1; \
	  status=$$$$?; grep -m1 'FAIL' $(VIEWS_OUT)/bad/$(1)/summary.txt; \
	  if [ $$$$status -ne 0 ] && grep -q '$(4)' $(VIEWS_OUT)/bad/$(1)/summary.txt; then \
	    echo "views-bad-$(1): failed as expected"; \
	  else \
	    echo "views-bad-$(1): expected a FAIL with '$(4)'"; cat $(VIEWS_OUT)/bad/$(1)/summary.txt; exit 1; \
	  fi
check-views-bad: views-bad-$(1)
endef

$(eval $(call views_bad,swapped_pins,qrd_lane.lef,sed -f tests/cases/views_swapped_pins.sed,pin ring_in_valid: the view has,VIEWS_CHECKS=pins))
$(eval $(call views_bad,late_arc,qrd_lane_slow.lib,awk -f tests/cases/views_late_arc.awk,worst setup start rise to clk rise,VIEWS_CHECKS=arcs))
$(eval $(call views_bad,no_setup_arc,qrd_lane_slow.lib,awk -f tests/cases/views_no_setup_arc.awk,without an arc in the view. first setup start,VIEWS_CHECKS=arcs))
$(eval $(call views_bad,unparsed,qrd_lane_slow.lib,sed -f tests/cases/views_unparsed.sed,qrd_lane_slow.lib line [0-9]*: cannot parse,VIEWS_CHECKS=arcs))
$(eval $(call views_bad,missing,qrd_lane_slow.lib,omit,missing file .*qrd_lane_slow.lib,VIEWS_CHECKS=arcs))
$(eval $(call views_bad,late_min_arc,qrd_lane_fast_min.lib,awk -f tests/cases/views_late_min_arc.awk,worst output min ring_out_data.2. rise,VIEWS_CHECKS=arcs VIEWS_CORNERS=fast))
$(eval $(call views_bad,no_min_view,qrd_lane_fast_min.lib,omit,missing file .*qrd_lane_fast_min.lib,VIEWS_CHECKS=arcs VIEWS_CORNERS=fast))
