# ECO revision of the lane, laid onto the base's routed database
ECO_LANE_IN ?= build/qrd_lane/pnr/final.odb
ECO_LANE := $(ECO_BUILD)/qrd_lane
ECO_LANE_RTL = $(addprefix $(ECO_BUILD)/,$(LANE_RTL))

ECO_TOP := $(ECO_BUILD)/qrd_top
ECO_TOP_BLOCKS := $(ECO_LANE)/pnr/qrd_lane build/qrd_staging/pnr/qrd_staging

.PHONY: eco-layout-lane eco-synth-lane eco-designs eco-abstract-lane eco-top

eco-layout-lane: $(ECO_LANE)/pnr/final.gds $(ECO_LANE)/qrd_lane.v
eco-synth-lane: $(ECO_LANE)/synth/qrd_lane.v
eco-designs: $(ECO_BUILD)/designs/qrd_lane.json $(ECO_BUILD)/designs/qrd_top.json
eco-abstract-lane: $(foreach corner,slow typical fast,$(ECO_LANE)/pnr/qrd_lane_$(corner).lib $(ECO_LANE)/pnr/qrd_lane_$(corner)_min.lib) \
  $(ECO_LANE)/pnr/qrd_lane.gds
eco-top: $(ECO_TOP)/pnr/final.gds $(ECO_TOP)/pnr/final.odb

# The base database is read, never remade from here: a checksum of it and of
# the scripts decides whether the stage runs again.
$(ECO_LANE)/pnr/11_eco.sum: $(PNR_SCRIPTS)/eco_floor.tcl $(PNR_SCRIPTS)/eco_special.tcl $(PNR_SCRIPTS)/eco_scratch.tcl $(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/clock_leaves.tcl \
  $(qrd_lane_FLOW_SDC) pnr-force
	@test -f $(ECO_LANE_IN) || { echo "no base database $(ECO_LANE_IN)"; exit 1; }
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ sha256sum $(ECO_LANE_IN) $(filter-out pnr-force,$^); echo "$(PNR_COMMON) $(qrd_lane_PNR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LANE)/pnr/11_eco.odb: $(ECO_LANE)/pnr/11_eco.sum
	@echo "pnr qrd_lane eco floor from $(ECO_LANE_IN)"
	@$(call pnr_env,qrd_lane,$(ECO_LANE_IN),$(qrd_lane_FLOW_SDC)) PNR_DIR=$(@D) $(PNR_OPENROAD) $(PNR_SCRIPTS)/eco_floor.tcl \
	  > $(@D)/logs/eco_floor.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/eco_floor.log; exit 1; }
	@grep -E '^(cells|nets|repair|normalize)' $(@D)/reports/eco_floor.rpt

# fill, netlist and routed timing as for the base
$(ECO_LANE)/pnr/final.odb: $(ECO_LANE)/pnr/11_eco.odb $(PNR_SCRIPTS)/finish.tcl $(PNR_SCRIPTS)/corners.tcl $(qrd_lane_FLOW_SDC)
	@echo "pnr qrd_lane eco finish"
	@$(call pnr_env,qrd_lane,$<,$(qrd_lane_FLOW_SDC)) PNR_DIR=$(@D) $(PNR_OPENROAD) $(PNR_SCRIPTS)/finish.tcl \
	  > $(@D)/logs/final.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/final.log; exit 1; }

$(ECO_LANE)/pnr/final.def $(ECO_LANE)/pnr/final.v: $(ECO_LANE)/pnr/final.odb

$(ECO_LANE)/qrd_lane.v: $(ECO_LANE)/pnr/final.v $(ECO_LANE)/pnr/final.odb
	cp $< $@

# on the database too: final.def has no recipe of its own, so a make that
# writes the database would otherwise keep an older GDS until its next start
$(ECO_LANE)/pnr/final.gds: $(ECO_LANE)/pnr/final.def $(ECO_LANE)/pnr/final.odb
	@echo "pnr qrd_lane eco gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_LYT) \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) --lef-files $(PNR_KIT_LEFS)
	@$(PNR_DEF_STREAM) $< $(@D)/final_stream.def
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=qrd_lane -rd in_def=$(@D)/final_stream.def \
	  -rd in_files="$(PNR_KIT_GDS)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/gds.log; exit 1; }

# the patched RTL synthesized as the base was, for the equivalence of the layout
$(ECO_LANE)/synth/qrd_lane.v: $(ECO_BUILD)/rtl.stamp flow/synth/synth.tcl $(KIT_LIBS) build/qrd_lane/synth/settings.txt
	mkdir -p $(@D)
	SYNTH_TOP=qrd_lane SYNTH_OUT=$(@D) KIT_LIB=$(KIT_LIB) SYNTH_FILES="$(ECO_LANE_RTL)" \
	SYNTH_MACROS="fakeregfile_128x64 fakeram7_256x32" SYNTH_BLACKBOXES= \
	SYNTH_GATE_MIN=$(SYNTH_GATE_MIN) SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) \
	SYNTH_ABC_PS=$(SYNTH_ABC_PS) SYNTH_VTS="$(SYNTH_VTS)" \
	yosys -q -l $(@D)/qrd_lane.log -c flow/synth/synth.tcl

$(ECO_BUILD)/designs/qrd_top.json: $(ECO_BUILD)/designs/qrd_lane.json

$(ECO_BUILD)/designs/qrd_lane.json: scripts/make_designs.py $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/model.stamp \
    $(ECO_BUILD)/tb.stamp $(ECO_BUILD)/cases.stamp $(wildcard tests/cases/eco_*.stim)
	python3 scripts/make_designs.py --eco $(ECO_BUILD)

# ECO runs that leave a directed case out, or pass sign-off's twelve, must be refused
.PHONY: eco-designs-bad
eco-designs-bad:
	@mkdir -p $(ECO_BUILD)/bad
	@for bad in "missing|eco_boundary_resets eco_floor_max_zero eco_rank_zero_column|in no bench run: eco_midwrite" \
	  "many|eco_boundary_resets eco_floor_max_zero eco_midwrite eco_rank_zero_column eco_rank|13 bench runs"; do \
	  IFS='|' read name runs text <<< "$$bad"; \
	  python3 scripts/make_designs.py --eco $(ECO_BUILD)/bad/designs_$$name --eco-runs $$runs \
	    > $(ECO_BUILD)/bad/designs_$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$text" $(ECO_BUILD)/bad/designs_$$name.log; then \
	    echo "eco-designs-bad-$$name: failed as expected ($$(tail -1 $(ECO_BUILD)/bad/designs_$$name.log))"; \
	  else \
	    echo "eco-designs-bad-$$name: expected a failure with '$$text'"; cat $(ECO_BUILD)/bad/designs_$$name.log; exit 1; \
	  fi; \
	done

# the ECO lane's views for the top, one corner a session as the base's; its
# abstract must equal the base's, which the top's database holds
$(ECO_LANE)/pnr/qrd_lane_%.lib: $(ECO_LANE)/pnr/final.odb $(PNR_SCRIPTS)/views.tcl $(qrd_lane_FLOW_SDC) flow/constraints/qrd_lane.sdc
	@echo "pnr qrd_lane eco $* view"
	@$(call pnr_env,qrd_lane,$<,$(qrd_lane_FLOW_SDC)) PNR_DIR=$(@D) PNR_CORNER=$* $(PNR_OPENROAD) \
	  $(PNR_SCRIPTS)/views.tcl > $(@D)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(@D)/logs/views_$*.log; exit 1; }

$(ECO_LANE)/pnr/qrd_lane.lef $(ECO_LANE)/pnr/qrd_lane_clock.txt: $(ECO_LANE)/pnr/qrd_lane_slow.lib

# the min views, written beside each corner's view in the same session
$(foreach corner,slow typical fast,$(ECO_LANE)/pnr/qrd_lane_$(corner)_min.lib): $(ECO_LANE)/pnr/qrd_lane_%_min.lib: $(ECO_LANE)/pnr/qrd_lane_%.lib
	@test -f $@

$(ECO_LANE)/pnr/qrd_lane.gds: $(ECO_LANE)/pnr/final.gds
	cp $< $@

# The ECO top is the base top's routed database with the ECO lanes in it: its
# own cells, wires, tree and pins stay as they are, and its GDS is the base's
# DEF streamed again with the ECO lane's layout.
$(ECO_TOP)/pnr/final.gds: build/qrd_top/pnr/final.gds $(ECO_LANE)/pnr/qrd_lane.lef $(addsuffix .gds,$(ECO_TOP_BLOCKS))
	@echo "pnr qrd_top eco gds"
	@mkdir -p $(@D)/logs
	@cmp -s $(ECO_LANE)/pnr/qrd_lane.lef build/qrd_lane/pnr/qrd_lane.lef \
	  || { echo "the ECO lane's abstract differs from the base's, which the top's database holds"; \
	       diff $(ECO_LANE)/pnr/qrd_lane.lef build/qrd_lane/pnr/qrd_lane.lef | head -20; exit 1; }
	@cp build/qrd_top/pnr/final_stream.def $(@D)/final_stream.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_LYT) \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(PNR_KIT_LEFS) $(addsuffix .lef,$(ECO_TOP_BLOCKS))
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=qrd_top -rd in_def=$(@D)/final_stream.def \
	  -rd in_files="$(PNR_KIT_GDS) $(addsuffix .gds,$(ECO_TOP_BLOCKS))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > $(@D)/logs/gds.log 2>&1 || { rm -f $@; tail -20 $(@D)/logs/gds.log; exit 1; }

# the ECO top's own views, timed flat with the ECO lane and the base staging
$(ECO_TOP)/pnr/final.odb $(ECO_TOP)/pnr/final.spef $(ECO_TOP)/pnr/final.v: $(ECO_TOP)/pnr/final.%: build/qrd_top/pnr/final.%
	@mkdir -p $(@D)/logs
	cp $< $@

$(eval $(call flat_views,$(ECO_TOP)/pnr,$(ECO_LANE)/pnr,build/qrd_staging/pnr))

# hand-off views of the ECO revision, under build/handoff/eco; staging is the base's
$(eval $(call handoff_level,eco,qrd_lane,$(ECO_LANE)/pnr))
$(eval $(call handoff_level,eco,qrd_top,$(ECO_TOP)/pnr))
$(HANDOFF)/eco/qrd_top.stamp: $(ECO_TOP)/pnr/final.v $(ECO_TOP)/pnr/final.spef

.PHONY: handoff-eco
handoff-eco: $(HANDOFF)/eco/qrd_lane.stamp $(HANDOFF)/eco/qrd_top.stamp
handoff: handoff-eco

# the project's own checks on the ECO revision
.PHONY: scan-sim-eco flat-timing-eco fourstate-eco
# the ECO stitches its flops into the base's chains, so the chains' report of
# the ECO lane is written from its routed database
$(ECO_LANE)/pnr/reports/chains.rpt: $(ECO_LANE)/pnr/final.odb scripts/scan_chains.tcl
	CHAINS_DB=$< CHAINS_OUT=$@ CHAINS="clk 0 ring_clk 1" $(PNR_OPENROAD) scripts/scan_chains.tcl > $(@D)/../logs/chains.log 2>&1 \
	  || { rm -f $@; tail -5 $(@D)/../logs/chains.log; exit 1; }

scan-sim-eco: $(ECO_LANE)/pnr/final.odb $(ECO_LANE)/pnr/reports/chains.rpt
	python3 tests/scan/scan_sim.py qrd_lane qrd_top --database qrd_lane=$(ECO_LANE)/pnr/final.odb \
	  --report qrd_lane=$(ECO_LANE)/pnr/reports/chains.rpt --work build/scan/eco

flat-timing-eco: $(ECO_LANE)/pnr/final.v $(ECO_LANE)/pnr/final.odb
	@$(MAKE) --no-print-directory flat-timing FLAT_LANE_V=$(ECO_LANE)/pnr/final.v \
	  FLAT_LANE_SPEF=$(ECO_LANE)/pnr/final.spef FLAT_OUT=build/flat-eco

fourstate-eco: $(ECO_BUILD)/rtl.stamp
	FOURSTATE_RTL=$(ECO_BUILD)/rtl FOURSTATE_OUT=build/fourstate-eco tests/fourstate/run.sh

# picture of the ECO lane
.PHONY: eco-images
eco-images: doc/images/qrd_lane_eco.png

doc/images/qrd_lane_eco.png: $(ECO_LANE)/pnr/final.odb $(PNR_SCRIPTS)/image.tcl
	@mkdir -p $(@D) $(ECO_LANE)/pnr/reports
	@QT_QPA_PLATFORM=offscreen PNR_IN=$< PNR_IMAGE=$(ECO_LANE)/pnr/reports/layout.png $(PNR_OPENROAD) \
	  $(PNR_SCRIPTS)/image.tcl > $(ECO_LANE)/pnr/logs/image.log 2>&1
	@convert $(ECO_LANE)/pnr/reports/layout.png -resize 560x -colors 32 $@

# The ECO top's own database stays the base top's, since the ECO lanes keep
# the base lane's abstract. signoff's frozen check reads the base top's DEF as
# its start; this byte comparison of the lane abstracts, the top's DEF and its
# database adds that the ECO top's files are the base's unchanged.
ECO_FROZEN_LEF ?= $(ECO_LANE)/pnr/qrd_lane.lef

.PHONY: eco-top-frozen eco-top-frozen-bad
# compares what is built and builds nothing, so a missing file fails
eco-top-frozen:
	@status=0; \
	for pair in "$(ECO_FROZEN_LEF) build/qrd_lane/pnr/qrd_lane.lef" \
	    "$(ECO_TOP)/pnr/final_stream.def build/qrd_top/pnr/final_stream.def" \
	    "$(ECO_TOP)/pnr/final.odb build/qrd_top/pnr/final.odb"; do \
	  set -- $$pair; \
	  if cmp -s $$1 $$2; then echo "same: $$1 and $$2"; else echo "FAIL differ or missing: $$1 and $$2"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "FAIL eco-top-frozen"; exit 1; fi; echo "PASS eco-top-frozen"

# a lane abstract with one pin moved must fail it
eco-top-frozen-bad:
	@mkdir -p $(ECO_BUILD)/frozen-bad
	@awk '/^  PIN /{pin++} pin==1 && /^ *RECT / && !done {$$2 = $$2 + 0.096; $$4 = $$4 + 0.096; done=1} {print}' \
	  $(ECO_LANE)/pnr/qrd_lane.lef > $(ECO_BUILD)/frozen-bad/qrd_lane.lef
	@if $(MAKE) --no-print-directory eco-top-frozen ECO_FROZEN_LEF=$(ECO_BUILD)/frozen-bad/qrd_lane.lef \
	    > $(ECO_BUILD)/frozen-bad/run.log 2>&1; then \
	  echo "eco-top-frozen-bad: expected a FAIL"; exit 1; \
	elif grep -q 'FAIL differ or missing: $(ECO_BUILD)/frozen-bad/qrd_lane.lef' $(ECO_BUILD)/frozen-bad/run.log; then \
	  echo "eco-top-frozen-bad: failed as expected"; \
	else \
	  echo "eco-top-frozen-bad: failed for another reason"; cat $(ECO_BUILD)/frozen-bad/run.log; exit 1; \
	fi
