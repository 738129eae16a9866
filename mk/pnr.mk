# floorplan, power grid, placement and partition views of both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DONT_USE_LIST := build/cells/dont_use.txt
PNR_LIB := $(sort $(wildcard flow/lib/*.tcl))
OPENROAD ?= openroad

LANE_PNR := build/ccu_lane/pnr
TOP_PNR := build/ccu_top/pnr
LANE_VIEWS := $(LANE_PNR)/ccu_lane.lef $(foreach corner,ss tt ff,$(LANE_PNR)/ccu_lane_$(corner).lib)

.PHONY: pnr-lane pnr-top place-lane place-top views-lane picture-lane picture-top \
  check-floorplan-lane check-floorplan-top test-check-floorplan

LANE_NETLIST ?= build/ccu_lane/synth/ccu_lane.v
TOP_NETLIST ?= build/ccu_top/synth/ccu_top.v

# A stage reruns only when the content of its inputs differs from that of its last good run. The
# prerequisites' dates only prompt the comparison, and an unchanged stage keeps its outputs.
# $(1) stage name, $(2) script, $(3) outputs, $(4) environment of the run
define pnr_stage
	$(if $(PNR_RUN),,$(error PNR_RUN is not set: tools/tools.mk names the placer))
	@mkdir -p $(@D) build/stamps
	@sha256sum $(sort $^) | sha256sum > build/stamps/$(1).sha.new
	@if [ -f $@ ] && cmp -s build/stamps/$(1).sha.new build/stamps/$(1).sha; then \
	  touch $(3); echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(3); echo "$(1): log in $(@D)/$(1).log"; \
	  env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_LIST=$(DONT_USE_LIST) $(4) \
	    $(PNR_RUN) $(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	  mv build/stamps/$(1).sha.new build/stamps/$(1).sha; \
	fi
endef

# ccu_lane
LANE_SETUP := $(PNR_LIB) flow/ccu_lane/setup.tcl $(DONT_USE_LIST)
LANE_SDC := constraints/ccu_lane.func.sdc constraints/ccu_lane.sdc

$(LANE_PNR)/1_floorplan.odb $(LANE_PNR)/1_floorplan.def &: $(LANE_NETLIST) $(LANE_SETUP) \
    flow/ccu_lane/floorplan.tcl flow/ccu_lane/scan_exempt.txt
	$(call pnr_stage,ccu_lane_1_floorplan,flow/ccu_lane/floorplan.tcl,$(LANE_PNR)/1_floorplan.*,\
	  PNR_DIR=$(LANE_PNR) PNR_INPUT=$(LANE_NETLIST))

$(LANE_PNR)/2_pdn.odb $(LANE_PNR)/2_pdn.def &: $(LANE_PNR)/1_floorplan.odb $(LANE_SETUP) flow/ccu_lane/pdn.tcl
	$(call pnr_stage,ccu_lane_2_pdn,flow/ccu_lane/pdn.tcl,$(LANE_PNR)/2_pdn.*,\
	  PNR_DIR=$(LANE_PNR) PNR_INPUT=$<)

$(LANE_PNR)/3_place.odb $(LANE_PNR)/3_place.def $(LANE_PNR)/3_place.v &: $(LANE_PNR)/2_pdn.odb $(LANE_SETUP) flow/ccu_lane/place.tcl $(LANE_SDC)
	$(call pnr_stage,ccu_lane_3_place,flow/ccu_lane/place.tcl,$(LANE_PNR)/3_place.*,\
	  PNR_DIR=$(LANE_PNR) PNR_INPUT=$< SDC=constraints/ccu_lane.func.sdc)

# one corner per session, so that each view keeps its own clock-to-output
$(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib &: $(LANE_PNR)/3_place.odb $(LANE_SETUP) flow/ccu_lane/views.tcl $(LANE_SDC)
	$(call pnr_stage,ccu_lane_views_ss,flow/ccu_lane/views.tcl,$(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib,\
	  PNR_DIR=$(LANE_PNR) PNR_INPUT=$< PNR_CORNER=ss SDC=constraints/ccu_lane.func.sdc)

$(LANE_PNR)/ccu_lane_tt.lib $(LANE_PNR)/ccu_lane_ff.lib: $(LANE_PNR)/ccu_lane_%.lib: $(LANE_PNR)/3_place.odb $(LANE_SETUP) \
    flow/ccu_lane/views.tcl $(LANE_SDC)
	$(call pnr_stage,ccu_lane_views_$*,flow/ccu_lane/views.tcl,$@,\
	  PNR_DIR=$(LANE_PNR) PNR_INPUT=$< PNR_CORNER=$* SDC=constraints/ccu_lane.func.sdc)

place-lane: $(LANE_PNR)/3_place.def
views-lane: $(LANE_VIEWS)
pnr-lane: place-lane views-lane picture-lane check-floorplan-lane

# ccu_top, on the views of the placed partition
TOP_SETUP := $(PNR_LIB) flow/ccu_top/setup.tcl $(DONT_USE_LIST) $(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib
TOP_SDC := constraints/ccu_top.func.sdc constraints/ccu_top.sdc
TOP_ENV = PNR_DIR=$(TOP_PNR) VIEWS_CCU_LANE=$(LANE_PNR) SDC=constraints/ccu_top.func.sdc

$(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.def &: $(TOP_NETLIST) $(TOP_SETUP) $(TOP_SDC) \
    flow/ccu_top/floorplan.tcl flow/ccu_top/scan_exempt.txt
	$(call pnr_stage,ccu_top_1_floorplan,flow/ccu_top/floorplan.tcl,$(TOP_PNR)/1_floorplan.*,\
	  $(TOP_ENV) PNR_INPUT=$(TOP_NETLIST))

$(TOP_PNR)/2_pdn.odb $(TOP_PNR)/2_pdn.def &: $(TOP_PNR)/1_floorplan.odb $(TOP_SETUP) flow/ccu_top/pdn.tcl
	$(call pnr_stage,ccu_top_2_pdn,flow/ccu_top/pdn.tcl,$(TOP_PNR)/2_pdn.*,$(TOP_ENV) PNR_INPUT=$<)

$(TOP_PNR)/3_place.odb $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place.v &: $(TOP_PNR)/2_pdn.odb $(TOP_SETUP) flow/ccu_top/place.tcl $(TOP_SDC)
	$(call pnr_stage,ccu_top_3_place,flow/ccu_top/place.tcl,$(TOP_PNR)/3_place.*,$(TOP_ENV) PNR_INPUT=$<)

place-top: $(TOP_PNR)/3_place.def
pnr-top: place-top picture-top check-floorplan-top

# pictures for the documents, drawn by the open placer's viewer from the DEF without its nets, which
# it need not read
define picture_recipe
	@mkdir -p $(@D)
	sed '/^NETS /,/^END NETS/d' $< > $@.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$@.def PICTURE_PNG=$(abspath $@).full.png \
	  PICTURE_LEFS="$(1)" $(OPENROAD) -no_init -exit scripts/picture.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	magick $@.full.png -resize 600x $@
	rm -f $@.def $@.full.png
endef

$(LANE_PNR)/ccu_lane.png: $(LANE_PNR)/3_place.def scripts/picture.tcl
	$(call picture_recipe,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef)

$(TOP_PNR)/ccu_top.png: $(TOP_PNR)/3_place.def $(LANE_PNR)/ccu_lane.lef scripts/picture.tcl
	$(call picture_recipe,$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(LANE_PNR)/ccu_lane.lef)

picture-lane: $(LANE_PNR)/ccu_lane.png
picture-top: $(TOP_PNR)/ccu_top.png

# floorplan and scan targets of the placed level
check-floorplan-lane: $(LANE_PNR)/1_floorplan.def $(LANE_PNR)/3_place.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level ccu_lane --floorplan $(LANE_PNR)/1_floorplan.def \
	  --placed $(LANE_PNR)/3_place.def --scan-exempt flow/ccu_lane/scan_exempt.txt \
	  --report $(LANE_PNR)/reports/check_floorplan.rpt

check-floorplan-top: $(TOP_PNR)/1_floorplan.def $(TOP_PNR)/3_place.def $(LANE_PNR)/ccu_lane.lef scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level ccu_top --floorplan $(TOP_PNR)/1_floorplan.def \
	  --placed $(TOP_PNR)/3_place.def --lef $(LANE_PNR)/ccu_lane.lef --scan-exempt flow/ccu_top/scan_exempt.txt \
	  --report $(TOP_PNR)/reports/check_floorplan.rpt

# the check must refuse a placed lane with one bank turned to face the core edge
test-check-floorplan: $(LANE_PNR)/1_floorplan.def $(LANE_PNR)/3_place.def scripts/check_floorplan.py
	@mkdir -p build/test_floorplan
	python3 scripts/turn_macro.py $(LANE_PNR)/3_place.def fakeram7_256x32 > build/test_floorplan/turned.def
	python3 scripts/check_floorplan.py --level ccu_lane --floorplan $(LANE_PNR)/1_floorplan.def \
	  --placed build/test_floorplan/turned.def --scan-exempt flow/ccu_lane/scan_exempt.txt \
	  > build/test_floorplan/turned.txt; test $$? -eq 1
	grep -q "has its pins on the .*, not facing the logic" build/test_floorplan/turned.txt
	@echo "floorplan check refused the turned bank"
