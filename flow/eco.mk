# ECO revision of the lane, laid onto the base's routed database
ECO_LANE_IN ?= build/qrd_lane/pnr/final.odb
ECO_LANE := $(ECO_BUILD)/qrd_lane
ECO_LANE_RTL = $(addprefix $(ECO_BUILD)/,$(LANE_RTL))

.PHONY: eco-layout-lane eco-synth-lane eco-designs

eco-layout-lane: $(ECO_LANE)/pnr/final.gds $(ECO_LANE)/qrd_lane.v
eco-synth-lane: $(ECO_LANE)/synth/qrd_lane.v
eco-designs: $(ECO_BUILD)/designs/qrd_lane.json

# The base database is read, never remade from here: a checksum of it and of
# the scripts decides whether the stage runs again.
$(ECO_LANE)/pnr/11_eco.sum: $(PNR_SCRIPTS)/eco_floor.tcl $(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/clock_leaves.tcl \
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

$(ECO_LANE)/qrd_lane.v: $(ECO_LANE)/pnr/final.v
	cp $< $@

$(ECO_LANE)/pnr/final.gds: $(ECO_LANE)/pnr/final.def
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

$(ECO_BUILD)/designs/qrd_lane.json: scripts/make_designs.py $(ECO_BUILD)/rtl.stamp $(ECO_BUILD)/model.stamp
	python3 scripts/make_designs.py --eco $(ECO_BUILD)
