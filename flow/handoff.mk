# hand-off views of every level, under build/handoff/base
# The kit has one extraction rule deck, so each corner's SPEF is the same
# extraction, written under the corner's name for the integrator's scripts.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast

$(eval $(call flat_views,build/qrd_top/pnr,build/qrd_lane/pnr,build/qrd_staging/pnr))

# $(call handoff_level,revision,level,pnr folder)
define handoff_level
$(HANDOFF)/$(1)/$(2).stamp: $(3)/final.gds $(3)/final.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(3)/$(2)_$(corner).lib $(3)/$(2)_$(corner)_min.lib) \
    flow/constraints/$(2)_func.sdc flow/constraints/$(2)_shift.sdc
	@rm -rf $(HANDOFF)/$(1)/$(2) && mkdir -p $(HANDOFF)/$(1)/$(2)
	cp $(3)/final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	cp $(3)/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef
	for corner in $(HANDOFF_CORNERS); do cp $(3)/$(2)_$$$$corner.lib $(3)/$(2)_$$$${corner}_min.lib $(HANDOFF)/$(1)/$(2)/; done
	cp $(3)/final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	for corner in $(HANDOFF_CORNERS); do cp $(3)/final.spef $(HANDOFF)/$(1)/$(2)/$(2)_$$$$corner.spef; done
	cp flow/constraints/$(2)_func.sdc flow/constraints/$(2)_shift.sdc flow/constraints/$(2).sdc $(HANDOFF)/$(1)/$(2)/
	@touch $$@
endef

$(foreach level,qrd_lane qrd_staging qrd_top,$(eval $(call handoff_level,base,$(level),build/$(level)/pnr)))

.PHONY: handoff handoff-base
handoff-base: $(foreach level,qrd_lane qrd_staging qrd_top,$(HANDOFF)/base/$(level).stamp)
handoff: handoff-base
