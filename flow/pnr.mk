FLOW_HOME ?= /opt/orfs/flow
PNR_OPENROAD ?= openroad -exit -no_init
PNR_SCRIPTS := flow/pnr

qrd_lane_NETLIST ?= build/qrd_lane/synth/qrd_lane.v
qrd_staging_NETLIST ?= build/qrd_staging/synth/qrd_staging.v
qrd_top_NETLIST ?= build/qrd_top/synth/qrd_top.v
qrd_lane_FLOW_SDC ?= flow/constraints/qrd_lane_flow.sdc
qrd_staging_FLOW_SDC ?= flow/constraints/qrd_staging_flow.sdc
qrd_top_FLOW_SDC ?= flow/constraints/qrd_top_flow.sdc

# targets and margins by level
PNR_COMMON := PNR_HALO=2 PNR_CHANNEL=10 PNR_TOP_CHANNEL=12 PNR_SYNC_PATTERN='*sync*' PNR_SCAN_BAND=5 \
  PNR_LANE_FLOORPLAN=build/qrd_lane/pnr/reports/floorplan.rpt
qrd_lane_PNR := PNR_UTIL=0.55 PNR_MARGIN=1.08 PNR_DENSITY=0.62 PNR_TOP_LAYER=M6 \
  PNR_SCAN_CHAINS='clk 0 ring_clk 1'
qrd_staging_PNR := PNR_UTIL=0.52 PNR_MARGIN=1.08 PNR_DENSITY=0.60 PNR_TOP_LAYER=M6 \
  PNR_SCAN_CHAINS='clk 0 ring_clk 1'
qrd_top_PNR := PNR_UTIL=0 PNR_MARGIN=4.32 PNR_DENSITY=0.50 PNR_TOP_LAYER=M7 \
  PNR_TOP_STRIP=20 PNR_SCAN_CHAINS='clk 10 ring_clk 11'

qrd_top_BLOCKS := build/qrd_lane/pnr/qrd_lane build/qrd_staging/pnr/qrd_staging

# staging takes the lane's height from its floorplan report
build/qrd_lane/pnr/reports/floorplan.rpt: build/qrd_lane/pnr/1_floorplan.odb ;

# $(call pnr_env,level,input checkpoint,sdc)
pnr_env = $(PNR_COMMON) $($(1)_PNR) FLOW_HOME=$(FLOW_HOME) PNR_LEVEL=$(1) PNR_DIR=build/$(1)/pnr \
  PNR_IN=$(2) PNR_NETLIST=$($(1)_NETLIST) PNR_SDC=$(3) \
  PNR_BLOCK_LEFS="$(addsuffix .lef,$($(1)_BLOCKS))" PNR_BLOCK_LIBS="$(addsuffix .lib,$($(1)_BLOCKS))"

.PHONY: pnr-force
pnr-force:

# a stage reruns only when the checksum of its inputs and settings changes,
# so a rewritten but identical checkpoint stops the chain there.
# $(call pnr_stage,level,previous,stage,script,extra inputs)
define pnr_stage
build/$(1)/pnr/$(3).sum: $(PNR_SCRIPTS)/$(4).tcl $(PNR_SCRIPTS)/setup.tcl $(2) $(5) pnr-force
	@mkdir -p $$(@D)/reports $$(@D)/logs
	@{ sha256sum $$(filter-out pnr-force,$$^); echo "$$(PNR_COMMON) $$($(1)_PNR)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/pnr/$(3).odb: build/$(1)/pnr/$(3).sum
	@echo "pnr $(1) $(3)"
	@$$(call pnr_env,$(1),$(2),$$($(1)_FLOW_SDC)) $$(PNR_OPENROAD) $(PNR_SCRIPTS)/$(4).tcl \
	  > build/$(1)/pnr/logs/$(3).log 2>&1 || { rm -f $$@; tail -20 build/$(1)/pnr/logs/$(3).log; exit 1; }
	@test -f $$@
endef

# $(call pnr_level,level,short name)
define pnr_level
$(call pnr_stage,$(1),,1_floorplan,floorplan,$$($(1)_NETLIST) $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc $(addsuffix .lef,$($(1)_BLOCKS)) $(addsuffix .lib,$($(1)_BLOCKS)))
$(call pnr_stage,$(1),build/$(1)/pnr/1_floorplan.odb,2_macros,macros)
$(call pnr_stage,$(1),build/$(1)/pnr/2_macros.odb,3_pins,pins,$(wildcard flow/pins/$(1).pins) $(if $(filter qrd_staging,$(1)),build/qrd_lane/pnr/reports/floorplan.rpt))
$(call pnr_stage,$(1),build/$(1)/pnr/3_pins.odb,4_pdn,pdn)
$(call pnr_stage,$(1),build/$(1)/pnr/4_pdn.odb,5_global_place,global_place,$$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)
$(call pnr_stage,$(1),build/$(1)/pnr/5_global_place.odb,6_scan,scan,$$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)
$(call pnr_stage,$(1),build/$(1)/pnr/6_scan.odb,7_place,detail_place,$$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)

.PHONY: floorplan-$(2) gpl-$(2) place-$(2) check-floorplan-$(2)
floorplan-$(2): build/$(1)/pnr/4_pdn.odb
gpl-$(2): build/$(1)/pnr/5_global_place.odb
place-$(2): build/$(1)/pnr/7_place.odb

check-floorplan-$(2): build/$(1)/pnr/7_place.odb
	@$$(call pnr_env,$(1),,) CHECK_LEVEL=$(1) CHECK_FLOORPLAN=build/$(1)/pnr/1_floorplan.odb \
	  CHECK_PLACED=build/$(1)/pnr/7_place.odb CHECK_SDC=$$($(1)_FLOW_SDC) \
	  $$(PNR_OPENROAD) scripts/check_floorplan.tcl > build/$(1)/pnr/reports/check_floorplan.rpt 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|check_floorplan)' build/$(1)/pnr/reports/check_floorplan.rpt; exit $$$$status

doc/images/$(1).png: build/$(1)/pnr/final.odb $(PNR_SCRIPTS)/image.tcl
	@mkdir -p $$(@D)
	@QT_QPA_PLATFORM=offscreen PNR_IN=$$< PNR_IMAGE=build/$(1)/pnr/reports/layout.png $$(PNR_OPENROAD) \
	  $(PNR_SCRIPTS)/image.tcl > build/$(1)/pnr/logs/image.log 2>&1
	@convert build/$(1)/pnr/reports/layout.png -resize 560x -colors 32 $$@
endef

# a partition's views for the top, from the routed block, one corner a session
define pnr_abstract
build/$(1)/pnr/$(1)_%.lib: build/$(1)/pnr/final.odb $(PNR_SCRIPTS)/views.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc
	@echo "pnr $(1) $$* view"
	@$$(call pnr_env,$(1),build/$(1)/pnr/final.odb,$$($(1)_FLOW_SDC)) PNR_CORNER=$$* $$(PNR_OPENROAD) \
	  $(PNR_SCRIPTS)/views.tcl > build/$(1)/pnr/logs/views_$$*.log 2>&1 \
	  || { tail -20 build/$(1)/pnr/logs/views_$$*.log; exit 1; }

build/$(1)/pnr/$(1).lef build/$(1)/pnr/$(1).lib build/$(1)/pnr/$(1)_clock.txt: build/$(1)/pnr/$(1)_slow.lib

# the min view is written beside each corner's view, in the same session
$(foreach corner,slow typical fast,build/$(1)/pnr/$(1)_$(corner)_min.lib): build/$(1)/pnr/$(1)_%_min.lib: build/$(1)/pnr/$(1)_%.lib
	@test -f $$@

build/$(1)/pnr/$(1).gds: build/$(1)/pnr/final.gds
	cp $$< $$@

.PHONY: abstract-$(2)
abstract-$(2): $(foreach corner,slow typical fast,build/$(1)/pnr/$(1)_$(corner).lib build/$(1)/pnr/$(1)_$(corner)_min.lib)
endef

# The top's views are timed flat, with its partitions' routed netlists and
# SPEFs, because a partition's view indexes its clock-to-output tables by load
# alone while its ring clock pins see 24 to 29 ps of transition in the top.
# One corner a session.
# $(call flat_views,top pnr folder,lane pnr folder,staging pnr folder)
define flat_views
$(1)/qrd_top_%.lib: $(1)/final.odb $(1)/final.v $(1)/final.spef $(1)/qrd_top.lef $(2)/final.odb $(3)/final.odb $(PNR_SCRIPTS)/views_flat.tcl \
    $(PNR_SCRIPTS)/view_outputs.tcl $(PNR_SCRIPTS)/view_outputs.py $$(qrd_top_FLOW_SDC) flow/constraints/qrd_top.sdc
	@echo "pnr $(1) $$* view, flat"
	@mkdir -p $(1)/logs
	@FLOW_HOME=$(FLOW_HOME) PNR_LEVEL=qrd_top PNR_DIR=$(1) PNR_CORNER=$$* PNR_SDC=$$(qrd_top_FLOW_SDC) \
	  VIEWS_NETLISTS="$(1)/final.v $(2)/final.v $(3)/final.v" VIEWS_SPEF=$(1)/final.spef VIEWS_LEF=$(1)/qrd_top.lef \
	  VIEWS_BLOCK_SPEFS="$(foreach lane,0 1 2 3,u_lane$(lane)=$(2)/final.spef) u_staging=$(3)/final.spef" \
	  sta -no_init -no_splash -exit $(PNR_SCRIPTS)/views_flat.tcl > $(1)/logs/views_$$*.log 2>&1 \
	  || { tail -20 $(1)/logs/views_$$*.log; exit 1; }

$(foreach corner,slow typical fast,$(1)/qrd_top_$(corner)_min.lib): $(1)/qrd_top_%_min.lib: $(1)/qrd_top_%.lib
	@test -f $$@

$(1)/qrd_top.lef: $(1)/final.odb $(PNR_SCRIPTS)/abstract_lef.tcl
	@PNR_IN=$$< PNR_OUT=$$@ $(PNR_OPENROAD) $(PNR_SCRIPTS)/abstract_lef.tcl > $(1)/logs/abstract_lef.log 2>&1 \
	  || { tail -20 $(1)/logs/abstract_lef.log; exit 1; }
endef

# the finish stage writes the netlist and SPEF beside the database
build/qrd_top/pnr/final.v build/qrd_top/pnr/final.spef: build/qrd_top/pnr/final.odb ;

$(eval $(call pnr_level,qrd_lane,lane))
$(eval $(call pnr_level,qrd_staging,staging))
$(eval $(call pnr_level,qrd_top,top))
$(eval $(call pnr_abstract,qrd_lane,lane))
$(eval $(call pnr_abstract,qrd_staging,staging))

.PHONY: pnr-images
pnr-images: doc/images/qrd_lane.png doc/images/qrd_staging.png doc/images/qrd_top.png

# clock tree to GDS
PNR_THREADS ?= 4
export PNR_THREADS
PNR_LYT := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
PNR_KIT_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_128x64 fakeram7_256x32 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
PNR_KIT_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The detailed router ends some wires in a 3 nm segment with no extension,
# inside the extension of the segment before it. KLayout joins such a wire
# into one path that stops short of the database's shape (7 M2 wires of the
# lane and 4 of staging in the LVS comparison, as split or as joined paths),
# so the DEF is streamed with those segments dropped.
PNR_DEF_STREAM := python3 scripts/def_short_ends.py

# the top's power grid over the partitions, streamed before placement so that
# the grid is checked by DRC before anything is routed on it
build/qrd_top/pnr/4_grid.gds: build/qrd_top/pnr/4_pdn.odb $(PNR_SCRIPTS)/grid.tcl $(addsuffix .gds,$(qrd_top_BLOCKS))
	@echo "pnr qrd_top grid gds"
	@PNR_IN=$< PNR_OUT=build/qrd_top/pnr/4_grid.odb PNR_DEF=build/qrd_top/pnr/4_grid.def $(PNR_OPENROAD) \
	  $(PNR_SCRIPTS)/grid.tcl > build/qrd_top/pnr/logs/grid_def.log 2>&1 || { tail -20 build/qrd_top/pnr/logs/grid_def.log; exit 1; }
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_LYT) \
	  --output build/qrd_top/pnr/klayout.lyt --reference-dir build/qrd_top/pnr \
	  --lef-files $(PNR_KIT_LEFS) $(addsuffix .lef,$(qrd_top_BLOCKS))
	@$(PNR_DEF_STREAM) build/qrd_top/pnr/4_grid.def build/qrd_top/pnr/4_grid_stream.def
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=qrd_top -rd in_def=build/qrd_top/pnr/4_grid_stream.def \
	  -rd in_files="$(PNR_KIT_GDS) $(addsuffix .gds,$(qrd_top_BLOCKS))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=build/qrd_top/pnr/klayout.lyt -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > build/qrd_top/pnr/logs/grid_gds.log 2>&1 || { rm -f $@; tail -20 build/qrd_top/pnr/logs/grid_gds.log; exit 1; }

.PHONY: grid-drc-top
grid-drc-top: build/qrd_top/pnr/4_grid.gds
	signoff run signoff/qrd_top.toml -D stage=4_grid --only drc --out build/signoff/qrd_top-grid -j $(or $(SIGNOFF_JOBS),4)

# levels whose routed logic cells with slack to spare take RVT before the
# final stage (flow/pnr/vt_recover.tcl), for leakage
PNR_VT_LEVELS ?= qrd_lane

# $(call pnr_route,level,short name)
define pnr_route
$(call pnr_stage,$(1),$(or $($(1)_CTS_IN),build/$(1)/pnr/7_place.odb),8_cts,cts,$(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/clock_leaves.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc $($(1)_CTS_EXTRA))
$(call pnr_stage,$(1),build/$(1)/pnr/8_cts.odb,9_groute,route_global,$(PNR_SCRIPTS)/corners.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)
$(call pnr_stage,$(1),build/$(1)/pnr/9_groute.odb,10_route,route_detail,$(PNR_SCRIPTS)/corners.tcl)
$(call pnr_stage,$(1),build/$(1)/pnr/10_route.odb,11_eco,eco,$(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/clock_leaves.tcl $(PNR_SCRIPTS)/eco_nets.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)
$(call pnr_stage,$(1),build/$(1)/pnr/11_eco.odb,12_eco,eco_round2,$(PNR_SCRIPTS)/corners.tcl $(PNR_SCRIPTS)/eco_nets.tcl $(PNR_SCRIPTS)/clock_leaves.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)
$(if $(filter $(1),$(PNR_VT_LEVELS)),$(call pnr_stage,$(1),build/$(1)/pnr/12_eco.odb,13_vt,vt_recover,$(PNR_SCRIPTS)/corners.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc))
$(call pnr_stage,$(1),build/$(1)/pnr/$(if $(filter $(1),$(PNR_VT_LEVELS)),13_vt,12_eco).odb,final,finish,$(PNR_SCRIPTS)/corners.tcl $$($(1)_FLOW_SDC) flow/constraints/$(1).sdc)

# the fake SRAMs have no layout and stay empty cells in the GDS
build/$(1)/pnr/final.gds: build/$(1)/pnr/final.odb scripts/def_short_ends.py $(addsuffix .gds,$($(1)_BLOCKS))
	@echo "pnr $(1) gds"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PNR_LYT) \
	  --output build/$(1)/pnr/klayout.lyt --reference-dir build/$(1)/pnr \
	  --lef-files $(PNR_KIT_LEFS) $(addsuffix .lef,$($(1)_BLOCKS))
	@$(PNR_DEF_STREAM) build/$(1)/pnr/final.def build/$(1)/pnr/final_stream.def
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/pnr/final_stream.def \
	  -rd in_files="$(PNR_KIT_GDS) $(addsuffix .gds,$($(1)_BLOCKS))" -rd seal_file= -rd layer_map= \
	  -rd tech_file=build/$(1)/pnr/klayout.lyt -rd out_file=$$@ -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$(1)/pnr/logs/gds.log 2>&1 || { rm -f $$@; tail -20 build/$(1)/pnr/logs/gds.log; exit 1; }

.PHONY: cts-$(2) groute-$(2) route-$(2) eco-$(2) final-$(2)
cts-$(2): build/$(1)/pnr/8_cts.odb
groute-$(2): build/$(1)/pnr/9_groute.odb
route-$(2): build/$(1)/pnr/10_route.odb
eco-$(2): build/$(1)/pnr/12_eco.odb
final-$(2): build/$(1)/pnr/final.gds
endef

# the top buffers its ports and chains the lanes' scan ports after placement,
# in a stage of its own, and feeds the partitions' clock pins through the
# channels with their own mean register latency
qrd_top_CTS_IN := build/qrd_top/pnr/7_ports.odb
qrd_top_CTS_EXTRA := $(PNR_SCRIPTS)/block_clocks.tcl $(PNR_SCRIPTS)/channels.tcl \
  $(foreach block,$(qrd_top_BLOCKS),$(block)_clock.txt $(foreach corner,slow fast,$(block)_$(corner).lib $(block)_$(corner)_min.lib))
$(eval $(call pnr_stage,qrd_top,build/qrd_top/pnr/7_place.odb,7_ports,ports,$$(qrd_top_FLOW_SDC) $(PNR_SCRIPTS)/channels.tcl))

$(eval $(call pnr_route,qrd_lane,lane))
$(eval $(call pnr_route,qrd_staging,staging))
$(eval $(call pnr_route,qrd_top,top))

# pin order files, which the pin stage reads once they exist, written from
# each level's pin stage
.PHONY: pin-order
pin-order: $(foreach level,qrd_lane qrd_staging qrd_top,build/$(level)/pnr/3_pins.odb)
	@mkdir -p flow/pins
	for level in qrd_lane qrd_staging qrd_top; do \
	  PIN_DB=build/$$level/pnr/3_pins.odb PIN_FILE=flow/pins/$$level.pins $(PNR_OPENROAD) scripts/pin_order.tcl || exit 1; \
	done
