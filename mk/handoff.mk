# hand-off views of the block for chip integration, from the final layouts of both levels

HANDOFF := build/handoff
TOP_VIEW_ENV = PNR_DIR=$(HANDOFF) VIEWS_CCU_LANE=$(LANE_PNR) PNR_INPUT=$(TOP_FINAL)/ccu_top.odb \
  PNR_SPEF=$(TOP_FINAL)/ccu_top.spef SDC=constraints/ccu_top.func.sdc
TOP_VIEW_INPUTS = $(TOP_FINAL)/ccu_top.odb $(TOP_FINAL)/ccu_top.spef $(TOP_SETUP) flow/ccu_top/views.tcl $(TOP_SDC)

.PHONY: handoff

# one corner per session, so that each view keeps its own clock-to-output
$(HANDOFF)/ccu_top.lef $(HANDOFF)/ccu_top_ss.lib &: $(TOP_VIEW_INPUTS)
	$(call pnr_stage,ccu_top_views_ss,flow/ccu_top/views.tcl,$(HANDOFF)/ccu_top.lef $(HANDOFF)/ccu_top_ss.lib,\
	  $(TOP_VIEW_ENV) PNR_CORNER=ss)

$(HANDOFF)/ccu_top_tt.lib $(HANDOFF)/ccu_top_ff.lib: $(HANDOFF)/ccu_top_%.lib: $(TOP_VIEW_INPUTS) $(LANE_PNR)/ccu_lane_%.lib
	$(call pnr_stage,ccu_top_views_$*,flow/ccu_top/views.tcl,$@,$(TOP_VIEW_ENV) PNR_CORNER=$*)

HANDOFF_VIEWS := $(HANDOFF)/ccu_top.lef $(foreach corner,ss tt ff,$(HANDOFF)/ccu_top_$(corner).lib)

handoff: $(HANDOFF_VIEWS) $(TOP_FINAL)/ccu_top.gds $(LANE_FINAL)/ccu_lane.gds $(LANE_VIEWS)
	mkdir -p $(HANDOFF)/ccu_lane $(HANDOFF)/constraints
	cp $(TOP_FINAL)/ccu_top.gds $(TOP_FINAL)/ccu_top.v $(TOP_FINAL)/ccu_top.spef $(HANDOFF)/
	cp $(LANE_FINAL)/ccu_lane.gds $(LANE_FINAL)/ccu_lane.v $(LANE_FINAL)/ccu_lane.spef $(LANE_VIEWS) $(HANDOFF)/ccu_lane/
	cp constraints/*.sdc $(HANDOFF)/constraints/
	cp scripts/yield_cells.py scripts/check_cells.py $(HANDOFF)/
	ls -l $(HANDOFF) $(HANDOFF)/ccu_lane
