# floorplan, power grid, placement and partition views of both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DONT_USE_LIST := build/cells/dont_use.txt
PNR_LIB := $(sort $(wildcard flow/lib/*.tcl))
OPENROAD ?= openroad

LANE_PNR := build/ccu_lane/pnr
TOP_PNR := build/ccu_top/pnr
LANE_VIEWS := $(LANE_PNR)/ccu_lane.lef $(foreach corner,ss tt ff,$(LANE_PNR)/ccu_lane_$(corner).lib)

.PHONY: pnr-lane pnr-top place-lane place-top cts-lane route-lane eco-lane final-lane cts-top route-top eco-top final-top \
  views-lane \
  picture-lane picture-top \
  check-floorplan-lane check-floorplan-top test-check-floorplan floorplan-ci-top check-floorplan-ci-top test-check-floorplan-top

# The ECO stage repairs the routed database on extracted wires, and only where a margin or a limit
# is missed. The kept registers, clock trees and port nets are then compared with the routed layout,
# and a change refuses the stage's database. $(1) the level's folder, $(2) the level
eco_kept_check = python3 scripts/check_eco.py $(1)/5_2_route.def $(1)/5_3_eco.def --report $(1)/reports/5_3_eco_kept.rpt \
  || { rm -f $(1)/5_3_eco.odb build/stamps/$(2)_5_3_eco.sha; exit 1; }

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
	  env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_LIST=$(DONT_USE_LIST) PNR_SETTINGS_HOOK=$(PNR_SETTINGS) $(4) \
	    $(PNR_RUN) $(2) > $(@D)/$(1).log 2>&1 || { tail -30 $(@D)/$(1).log; exit 1; }; \
	  mv build/stamps/$(1).sha.new build/stamps/$(1).sha; \
	fi
endef

# ccu_lane
LANE_SETUP := $(PNR_LIB) flow/ccu_lane/setup.tcl $(DONT_USE_LIST) $(PNR_SETTINGS)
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

# Clock tree, routing and the final database, on the stitched placement (mk/scan.mk), both corners
# loaded. The route stage sources the repair hook that tools/tools.mk names.
LANE_FINAL := build/ccu_lane/final
LANE_LATE_ENV = PNR_DIR=$(LANE_PNR) PNR_CORNERS="ss ff" SDC=constraints/ccu_lane.func.sdc \
  SHIFT_SDC=constraints/ccu_lane.shift.sdc
LANE_MODES := $(LANE_SDC) constraints/ccu_lane.shift.sdc

$(LANE_PNR)/4_cts.odb $(LANE_PNR)/4_cts.def $(LANE_PNR)/4_cts.v $(LANE_PNR)/4_cts.chains &: $(LANE_PNR)/3_place_scan.odb \
    $(LANE_PNR)/3_place_scan.chains $(LANE_SETUP) flow/ccu_lane/cts.tcl $(LANE_MODES)
	$(call pnr_stage,ccu_lane_4_cts,flow/ccu_lane/cts.tcl,$(LANE_PNR)/4_cts.*,$(LANE_LATE_ENV) PNR_INPUT=$<)

$(LANE_PNR)/5_1_grt.odb $(LANE_PNR)/5_1_grt.def $(LANE_PNR)/5_1_grt.v &: $(LANE_PNR)/4_cts.odb $(LANE_SETUP) flow/ccu_lane/grt.tcl $(LANE_MODES)
	$(call pnr_stage,ccu_lane_5_1_grt,flow/ccu_lane/grt.tcl,$(LANE_PNR)/5_1_grt.*,$(LANE_LATE_ENV) PNR_INPUT=$<)

$(LANE_PNR)/5_2_route.odb $(LANE_PNR)/5_2_route.def $(LANE_PNR)/5_2_route.v &: $(LANE_PNR)/5_1_grt.odb $(LANE_SETUP) flow/ccu_lane/route.tcl $(LANE_MODES) \
    $(PNR_ROUTE_REPAIR)
	$(call pnr_stage,ccu_lane_5_2_route,flow/ccu_lane/route.tcl,$(LANE_PNR)/5_2_route.*,\
	  $(LANE_LATE_ENV) PNR_INPUT=$< ROUTE_REPAIR_HOOK=$(PNR_ROUTE_REPAIR))

$(LANE_PNR)/5_3_eco.odb $(LANE_PNR)/5_3_eco.def $(LANE_PNR)/5_3_eco.v &: $(LANE_PNR)/5_2_route.odb $(LANE_PNR)/5_2_route.def \
    $(LANE_SETUP) flow/ccu_lane/eco.tcl $(LANE_MODES) scripts/check_eco.py
	$(call pnr_stage,ccu_lane_5_3_eco,flow/ccu_lane/eco.tcl,$(LANE_PNR)/5_3_eco.*,$(LANE_LATE_ENV) PNR_INPUT=$<)
	$(call eco_kept_check,$(LANE_PNR),ccu_lane)

$(LANE_FINAL)/ccu_lane.odb $(LANE_FINAL)/ccu_lane.def $(LANE_FINAL)/ccu_lane.v $(LANE_FINAL)/ccu_lane.spef &: \
    $(LANE_PNR)/5_3_eco.odb $(LANE_SETUP) flow/ccu_lane/final.tcl $(LANE_MODES)
	$(call pnr_stage,ccu_lane_6_final,flow/ccu_lane/final.tcl,$(LANE_FINAL)/ccu_lane.*,\
	  $(LANE_LATE_ENV) PNR_INPUT=$< PNR_FINAL=$(LANE_FINAL))

# GDS: the routed DEF with the cells' layouts, the banks kept as boxes
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fakeram.*

$(LANE_FINAL)/ccu_lane.gds: $(LANE_FINAL)/ccu_lane.def scripts/stream_gds.py
	python3 scripts/stream_gds.py --tech $(GDS_TECH) $(addprefix --lef ,$(GDS_LEFS) $(PLATFORM_DIR)/lef/fakeram7_256x32.lef) \
	  $(addprefix --gds ,$(GDS_CELLS)) --allow-empty '$(GDS_ALLOW_EMPTY)' --top ccu_lane $< $@ > $@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }
	tail -1 $@.log

# Views of the routed partition for the top, one corner per session, so that each view keeps its
# own clock-to-output.
LANE_VIEW_ENV = PNR_DIR=$(LANE_PNR) PNR_INPUT=$(LANE_FINAL)/ccu_lane.odb PNR_SPEF=$(LANE_FINAL)/ccu_lane.spef \
  SDC=constraints/ccu_lane.func.sdc

$(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib &: $(LANE_FINAL)/ccu_lane.odb $(LANE_FINAL)/ccu_lane.spef \
    $(LANE_SETUP) flow/ccu_lane/views.tcl $(LANE_SDC)
	$(call pnr_stage,ccu_lane_views_ss,flow/ccu_lane/views.tcl,$(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib,\
	  $(LANE_VIEW_ENV) PNR_CORNER=ss)

$(LANE_PNR)/ccu_lane_tt.lib $(LANE_PNR)/ccu_lane_ff.lib: $(LANE_PNR)/ccu_lane_%.lib: $(LANE_FINAL)/ccu_lane.odb \
    $(LANE_FINAL)/ccu_lane.spef $(LANE_SETUP) flow/ccu_lane/views.tcl $(LANE_SDC)
	$(call pnr_stage,ccu_lane_views_$*,flow/ccu_lane/views.tcl,$@,$(LANE_VIEW_ENV) PNR_CORNER=$*)

place-lane: $(LANE_PNR)/3_place.def
cts-lane: $(LANE_PNR)/4_cts.def
route-lane: $(LANE_PNR)/5_2_route.def
eco-lane: $(LANE_PNR)/5_3_eco.def
final-lane: $(LANE_FINAL)/ccu_lane.def $(LANE_FINAL)/ccu_lane.gds
views-lane: $(LANE_VIEWS)
pnr-lane: place-lane final-lane views-lane picture-lane check-floorplan-lane

# ccu_top, on the views of the placed partition
TOP_SETUP := $(PNR_LIB) flow/ccu_top/setup.tcl $(DONT_USE_LIST) $(PNR_SETTINGS) $(LANE_PNR)/ccu_lane.lef $(LANE_PNR)/ccu_lane_ss.lib
TOP_SDC := constraints/ccu_top.func.sdc constraints/ccu_top.sdc
TOP_ENV = PNR_DIR=$(TOP_PNR) VIEWS_CCU_LANE=$(LANE_PNR) SDC=constraints/ccu_top.func.sdc

$(TOP_PNR)/1_floorplan.odb $(TOP_PNR)/1_floorplan.def &: $(TOP_NETLIST) $(TOP_SETUP) $(TOP_SDC) \
    flow/ccu_top/floorplan.tcl flow/ccu_top/scan_exempt.txt flow/ccu_top/pins.txt
	$(call pnr_stage,ccu_top_1_floorplan,flow/ccu_top/floorplan.tcl,$(TOP_PNR)/1_floorplan.*,\
	  $(TOP_ENV) PNR_INPUT=$(TOP_NETLIST))

$(TOP_PNR)/2_pdn.odb $(TOP_PNR)/2_pdn.def &: $(TOP_PNR)/1_floorplan.odb $(TOP_SETUP) flow/ccu_top/pdn.tcl
	$(call pnr_stage,ccu_top_2_pdn,flow/ccu_top/pdn.tcl,$(TOP_PNR)/2_pdn.*,$(TOP_ENV) PNR_INPUT=$<)

$(TOP_PNR)/3_place.odb $(TOP_PNR)/3_place.def $(TOP_PNR)/3_place.v &: $(TOP_PNR)/2_pdn.odb $(TOP_SETUP) flow/ccu_top/place.tcl $(TOP_SDC)
	$(call pnr_stage,ccu_top_3_place,flow/ccu_top/place.tcl,$(TOP_PNR)/3_place.*,$(TOP_ENV) PNR_INPUT=$<)

# clock trees, routing and the final database, on the stitched placement, both corners loaded
TOP_FINAL := build/ccu_top/final
TOP_LATE_ENV = PNR_DIR=$(TOP_PNR) VIEWS_CCU_LANE=$(LANE_PNR) PNR_CORNERS="ss ff" SDC=constraints/ccu_top.func.sdc \
  SHIFT_SDC=constraints/ccu_top.shift.sdc
TOP_MODES := $(TOP_SDC) constraints/ccu_top.shift.sdc $(LANE_PNR)/ccu_lane_ff.lib

$(TOP_PNR)/4_cts.odb $(TOP_PNR)/4_cts.def $(TOP_PNR)/4_cts.v $(TOP_PNR)/4_cts.chains &: $(TOP_PNR)/3_place_scan.odb \
    $(TOP_PNR)/3_place_scan.chains $(TOP_SETUP) flow/ccu_top/cts.tcl $(TOP_MODES)
	$(call pnr_stage,ccu_top_4_cts,flow/ccu_top/cts.tcl,$(TOP_PNR)/4_cts.*,$(TOP_LATE_ENV) PNR_INPUT=$<)

$(TOP_PNR)/5_1_grt.odb $(TOP_PNR)/5_1_grt.def $(TOP_PNR)/5_1_grt.v &: $(TOP_PNR)/4_cts.odb $(TOP_SETUP) flow/ccu_top/grt.tcl $(TOP_MODES)
	$(call pnr_stage,ccu_top_5_1_grt,flow/ccu_top/grt.tcl,$(TOP_PNR)/5_1_grt.*,$(TOP_LATE_ENV) PNR_INPUT=$<)

$(TOP_PNR)/5_2_route.odb $(TOP_PNR)/5_2_route.def $(TOP_PNR)/5_2_route.v &: $(TOP_PNR)/5_1_grt.odb $(TOP_SETUP) flow/ccu_top/route.tcl $(TOP_MODES) \
    $(PNR_ROUTE_REPAIR)
	$(call pnr_stage,ccu_top_5_2_route,flow/ccu_top/route.tcl,$(TOP_PNR)/5_2_route.*,\
	  $(TOP_LATE_ENV) PNR_INPUT=$< ROUTE_REPAIR_HOOK=$(PNR_ROUTE_REPAIR))

$(TOP_PNR)/5_3_eco.odb $(TOP_PNR)/5_3_eco.def $(TOP_PNR)/5_3_eco.v &: $(TOP_PNR)/5_2_route.odb $(TOP_PNR)/5_2_route.def \
    $(TOP_SETUP) flow/ccu_top/eco.tcl $(TOP_MODES) scripts/check_eco.py
	$(call pnr_stage,ccu_top_5_3_eco,flow/ccu_top/eco.tcl,$(TOP_PNR)/5_3_eco.*,$(TOP_LATE_ENV) PNR_INPUT=$<)
	$(call eco_kept_check,$(TOP_PNR),ccu_top)

$(TOP_FINAL)/ccu_top.odb $(TOP_FINAL)/ccu_top.def $(TOP_FINAL)/ccu_top.v $(TOP_FINAL)/ccu_top.spef &: \
    $(TOP_PNR)/5_3_eco.odb $(TOP_SETUP) flow/ccu_top/final.tcl $(TOP_MODES)
	$(call pnr_stage,ccu_top_6_final,flow/ccu_top/final.tcl,$(TOP_FINAL)/ccu_top.*,\
	  $(TOP_LATE_ENV) PNR_INPUT=$< PNR_FINAL=$(TOP_FINAL))

# the partitions' own layout comes from their GDS, the SRAMs stay boxes
$(TOP_FINAL)/ccu_top.gds: $(TOP_FINAL)/ccu_top.def $(LANE_FINAL)/ccu_lane.gds $(LANE_PNR)/ccu_lane.lef scripts/stream_gds.py
	python3 scripts/stream_gds.py --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(foreach m,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_PNR)/ccu_lane.lef) \
	  $(addprefix --gds ,$(GDS_CELLS) $(LANE_FINAL)/ccu_lane.gds) --allow-empty 'fake.*' --top ccu_top $< $@ > $@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }
	tail -1 $@.log

place-top: $(TOP_PNR)/3_place.def
cts-top: $(TOP_PNR)/4_cts.def
route-top: $(TOP_PNR)/5_2_route.def
eco-top: $(TOP_PNR)/5_3_eco.def
final-top: $(TOP_FINAL)/ccu_top.def $(TOP_FINAL)/ccu_top.gds
pnr-top: place-top final-top picture-top check-floorplan-top

# pictures for the documents, drawn by the open placer's viewer from the DEF without its nets, which
# it need not read
define picture_recipe
	@mkdir -p $(@D)
	sed '/^NETS /,/^END NETS/d; /^ *- FILLER_/d; /^ *- TAPCELL_/d' $< > $@.def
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

# The top's floorplan on the committed partition views, for CI, which never lays out the partition.
# The hand-off views equal the built ones but for their stamp lines.
TOP_CI_PNR := build/ci_top/pnr
TOP_CI_VIEWS := views/ccu_lane
TOP_CI_SETUP := $(PNR_LIB) flow/ccu_top/setup.tcl $(DONT_USE_LIST) $(PNR_SETTINGS) $(TOP_CI_VIEWS)/ccu_lane.lef \
  $(TOP_CI_VIEWS)/ccu_lane_ss.lib

$(TOP_CI_PNR)/1_floorplan.odb $(TOP_CI_PNR)/1_floorplan.def &: $(TOP_NETLIST) $(TOP_CI_SETUP) $(TOP_SDC) \
    flow/ccu_top/floorplan.tcl flow/ccu_top/scan_exempt.txt flow/ccu_top/pins.txt
	$(call pnr_stage,ci_top_1_floorplan,flow/ccu_top/floorplan.tcl,$(TOP_CI_PNR)/1_floorplan.*,\
	  PNR_DIR=$(TOP_CI_PNR) VIEWS_CCU_LANE=$(TOP_CI_VIEWS) SDC=constraints/ccu_top.func.sdc PNR_INPUT=$(TOP_NETLIST))

floorplan-ci-top: $(TOP_CI_PNR)/1_floorplan.def

# outline, partitions and pin sides of the top's floorplan alone
check-floorplan-ci-top: $(TOP_CI_PNR)/1_floorplan.def $(TOP_CI_VIEWS)/ccu_lane.lef scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level ccu_top --floorplan $< --lef $(TOP_CI_VIEWS)/ccu_lane.lef \
	  --scan-exempt flow/ccu_top/scan_exempt.txt --report $(TOP_CI_PNR)/reports/check_floorplan.rpt

# the check must refuse the top's floorplan with the east partition moved 3 um east, which widens its
# channel to 13.044 um, and with a fabric pin moved to the south edge
TEST_TOP_FLOORPLAN := build/test_floorplan_top
test-check-floorplan-top: $(TOP_CI_PNR)/1_floorplan.def $(TOP_CI_VIEWS)/ccu_lane.lef scripts/check_floorplan.py \
    scripts/move_floorplan.py
	@mkdir -p $(TEST_TOP_FLOORPLAN)
	python3 scripts/move_floorplan.py $< --macro ccu_lane --east 3.0 > $(TEST_TOP_FLOORPLAN)/channel.def
	python3 scripts/check_floorplan.py --level ccu_top --floorplan $(TEST_TOP_FLOORPLAN)/channel.def \
	  --lef $(TOP_CI_VIEWS)/ccu_lane.lef --scan-exempt flow/ccu_top/scan_exempt.txt \
	  > $(TEST_TOP_FLOORPLAN)/channel.txt; test $$? -eq 1
	grep "^FAIL channel between .* is 13.044 um, over 12.0 um" $(TEST_TOP_FLOORPLAN)/channel.txt
	python3 scripts/move_floorplan.py $< --pin 'fab_*' > $(TEST_TOP_FLOORPLAN)/pin.def
	python3 scripts/check_floorplan.py --level ccu_top --floorplan $(TEST_TOP_FLOORPLAN)/pin.def \
	  --lef $(TOP_CI_VIEWS)/ccu_lane.lef --scan-exempt flow/ccu_top/scan_exempt.txt \
	  > $(TEST_TOP_FLOORPLAN)/pin.txt; test $$? -eq 1
	grep "^FAIL pin fab_.* is on the south edge, not the north" $(TEST_TOP_FLOORPLAN)/pin.txt
	@echo "floorplan check refused the wide channel and the fabric pin on the south edge"

# insertion delay, skew and timing across the levels, on the final netlists and parasitics
FLAT := build/flat
FLAT_INPUTS := $(TOP_FINAL)/ccu_top.v $(TOP_FINAL)/ccu_top.spef $(LANE_FINAL)/ccu_lane.v $(LANE_FINAL)/ccu_lane.spef \
  scripts/flat_design.tcl
FLAT_TIMER := sta -exit
FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=$(TOP_FINAL)/ccu_top.v FLAT_TOP_SPEF=$(TOP_FINAL)/ccu_top.spef \
  FLAT_PARTITION="ccu_lane $(LANE_FINAL)/ccu_lane.v $(LANE_FINAL)/ccu_lane.spef"
# a flat reading of the project's own mode SDC adds the part that holds only flat
FLAT_PROJECT_ENV = $(FLAT_ENV) FLAT_ONLY_SDC=constraints/ccu_top.flat.sdc

.PHONY: check-insertion test-insertion check-flat-timing check-final-cells check-final-floorplan check-bumps test-bumps signoff

check-insertion: $(FLAT_INPUTS) scripts/clock_insertion.tcl constraints/ccu_top.flat.sdc
	@mkdir -p $(FLAT)
	env $(FLAT_PROJECT_ENV) FLAT_SDC=constraints/ccu_top.func.sdc $(FLAT_TIMER) scripts/clock_insertion.tcl > $(FLAT)/insertion.log 2>&1 \
	  || { grep -E "^(FAIL|CLOCK|Error)" $(FLAT)/insertion.log; tail -5 $(FLAT)/insertion.log; exit 1; }
	grep -E "^clk_|^CLOCK" $(FLAT)/insertion.log

# the check must refuse a latency limit set under the measured figure
test-insertion: $(FLAT_INPUTS) scripts/clock_insertion.tcl constraints/ccu_top.flat.sdc
	@mkdir -p $(FLAT)
	env $(FLAT_PROJECT_ENV) FLAT_SDC=constraints/ccu_top.func.sdc INSERTION_MAX_PS=300 $(FLAT_TIMER) scripts/clock_insertion.tcl \
	  > $(FLAT)/insertion_300.log 2>&1; test $$? -eq 1
	grep -q "^CLOCK INSERTION FAIL" $(FLAT)/insertion_300.log
	grep "^FAIL .*over 300.0" $(FLAT)/insertion_300.log | head -2
	@echo "insertion check refused the 300 ps limit"

# The top's SDC as its final session resolved it: port budgets count from the register that the
# top's own session picks as latency reference, as an integrator's timer with the partition's
# abstract must. Read flat, the project's SDC would pick a partition register instead. The file
# carries the partitions' bank derates, and the script checks the derate of every SRAM instance.
check-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TOP_PNR)/ccu_top.func.sdc $(TOP_PNR)/ccu_top.shift.sdc
	@mkdir -p $(FLAT)
	status=0; for mode in func shift; do \
	  env $(FLAT_ENV) FLAT_SDC=$(TOP_PNR)/ccu_top.$$mode.sdc $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT)/timing_$$mode.log 2>&1 \
	    || status=1; \
	  grep -E "^ccu_top|^FLAT|^FAIL|^Error" $(FLAT)/timing_$$mode.log; \
	done; exit $$status

# Hold slack of each level's ECO database on the placement and global-route estimates against its own
# extraction, the spread that sets the hold margins of each stage
SPREAD := build/spread
.PHONY: report-estimate-spread
report-estimate-spread: $(LANE_PNR)/5_3_eco.odb $(TOP_PNR)/5_3_eco.odb scripts/estimate_spread.tcl scripts/estimate_spread.py
	@mkdir -p $(SPREAD)
	env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_LIST=$(DONT_USE_LIST) PNR_SETTINGS_HOOK=$(PNR_SETTINGS) $(LANE_LATE_ENV) \
	  PNR_DIR=$(SPREAD)/ccu_lane PNR_INPUT=$(LANE_PNR)/5_3_eco.odb SPREAD_LEVEL=ccu_lane SPREAD_OUT=$(SPREAD)/ccu_lane \
	  SPREAD_SPEF=$(LANE_PNR)/5_3_eco.spef $(PNR_RUN) scripts/estimate_spread.tcl > $(SPREAD)/ccu_lane.log 2>&1 \
	  || { tail -20 $(SPREAD)/ccu_lane.log; exit 1; }
	python3 scripts/estimate_spread.py $(SPREAD)/ccu_lane
	env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_LIST=$(DONT_USE_LIST) PNR_SETTINGS_HOOK=$(PNR_SETTINGS) $(TOP_LATE_ENV) \
	  PNR_DIR=$(SPREAD)/ccu_top PNR_INPUT=$(TOP_PNR)/5_3_eco.odb SPREAD_LEVEL=ccu_top SPREAD_OUT=$(SPREAD)/ccu_top \
	  SPREAD_SPEF=$(TOP_PNR)/5_3_eco.spef $(PNR_RUN) scripts/estimate_spread.tcl > $(SPREAD)/ccu_top.log 2>&1 \
	  || { tail -20 $(SPREAD)/ccu_top.log; exit 1; }
	python3 scripts/estimate_spread.py $(SPREAD)/ccu_top

# off-list cells and SLVT share of the final netlists
check-final-cells: $(LANE_FINAL)/ccu_lane.v $(TOP_FINAL)/ccu_top.v build/cells/approved.txt
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(LANE_MACROS)) \
	  --report $(LANE_FINAL)/cell_check.rpt $(LANE_FINAL)/ccu_lane.v
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(TOP_MACROS) ccu_lane) \
	  --report $(TOP_FINAL)/cell_check.rpt $(TOP_FINAL)/ccu_top.v

# off-list cells and SLVT share of every netlist of each level, one line each, from synthesis to the
# final database
LANE_STAGE_NETLISTS := synth:$(LANE_NETLIST) 3_place:$(LANE_PNR)/3_place.v 3_place_scan:$(LANE_PNR)/3_place_scan.v \
  4_cts:$(LANE_PNR)/4_cts.v 5_1_grt:$(LANE_PNR)/5_1_grt.v 5_2_route:$(LANE_PNR)/5_2_route.v \
  5_3_eco:$(LANE_PNR)/5_3_eco.v final:$(LANE_FINAL)/ccu_lane.v
TOP_STAGE_NETLISTS := synth:$(TOP_NETLIST) 3_place:$(TOP_PNR)/3_place.v 3_place_scan:$(TOP_PNR)/3_place_scan.v \
  4_cts:$(TOP_PNR)/4_cts.v 5_1_grt:$(TOP_PNR)/5_1_grt.v 5_2_route:$(TOP_PNR)/5_2_route.v \
  5_3_eco:$(TOP_PNR)/5_3_eco.v final:$(TOP_FINAL)/ccu_top.v
stage_netlists = $(foreach entry,$(1),$(word 2,$(subst :, ,$(entry))))

# $(1) level, $(2) its macros, $(3) its stage:netlist entries
define stage_cells
	@for entry in $(3); do \
	  stage=$${entry%%:*}; \
	  python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(2)) \
	    --summary "$$(printf '%-9s %-12s' $(1) $$stage)" --report build/stage_cells/$(1)_$$stage.rpt $${entry#*:} \
	    || echo $(1) $$stage >> build/stage_cells/failed; \
	done
endef

.PHONY: check-stage-cells test-stage-cells test-eco-kept test-eco-rules

check-stage-cells: $(call stage_netlists,$(LANE_STAGE_NETLISTS) $(TOP_STAGE_NETLISTS)) $(CELLS)/approved.txt \
    scripts/check_cells.py
	@mkdir -p build/stage_cells
	@rm -f build/stage_cells/failed
	$(call stage_cells,ccu_lane,$(LANE_MACROS),$(LANE_STAGE_NETLISTS))
	$(call stage_cells,ccu_top,$(TOP_MACROS) ccu_lane,$(TOP_STAGE_NETLISTS))
	@! test -e build/stage_cells/failed || { echo "failed: $$(paste -sd, build/stage_cells/failed)"; exit 1; }

# the target must refuse the lane's ECO netlist with one cell turned to the SRAM flavour
test-stage-cells: $(LANE_PNR)/5_3_eco.v $(CELLS)/approved.txt scripts/check_cells.py
	@mkdir -p build/test_stage_cells
	sed '0,/ INVx2_ASAP7_75t_L /s// INVx2_ASAP7_75t_SRAM /' $< > build/test_stage_cells/off_list.v
	! cmp -s $< build/test_stage_cells/off_list.v
	$(MAKE) --no-print-directory check-stage-cells TOP_STAGE_NETLISTS= \
	  LANE_STAGE_NETLISTS="5_2_route:$(LANE_PNR)/5_2_route.v 5_3_eco:build/test_stage_cells/off_list.v" \
	  > build/test_stage_cells/run.txt 2>&1; test $$? -ne 0
	grep -Eq "^ccu_lane +5_2_route +cells +[0-9]+ +off-list +0 .* PASS$$" build/test_stage_cells/run.txt
	grep -Eq "^ccu_lane +5_3_eco +cells +[0-9]+ +off-list +1 .* FAIL$$" build/test_stage_cells/run.txt
	grep -q "^failed: ccu_lane 5_3_eco$$" build/test_stage_cells/run.txt
	@echo "stage cell check refused the off-list cell"

# The kept check must refuse a routed lane with one register turned to RVT and one piece of a clock
# net's wiring taken away.
test-eco-kept: $(LANE_PNR)/5_2_route.def scripts/check_eco.py
	@mkdir -p build/test_eco_kept
	awk '/^COMPONENTS/ { components = 1 } components && !swapped && / SDFHx[0-9]+_ASAP7_75t_L / { sub(/_ASAP7_75t_L /, "_ASAP7_75t_R "); swapped = 1 } \
	  /^NETS/ { nets = 1 } nets && /USE CLOCK/ { clock = 1 } clock && !cut && /^ *NEW / { cut = 1; next } { print }' \
	  $< > build/test_eco_kept/changed.def
	! cmp -s $< build/test_eco_kept/changed.def
	python3 scripts/check_eco.py $< build/test_eco_kept/changed.def > build/test_eco_kept/run.txt; test $$? -eq 1
	grep -q "changed master SDFHx[0-9]*_ASAP7_75t_L -> SDFHx[0-9]*_ASAP7_75t_R" build/test_eco_kept/run.txt
	grep -q "clock net .* changed wiring" build/test_eco_kept/run.txt
	grep -q "^ECO KEPT FAIL" build/test_eco_kept/run.txt
	@echo "kept check refused the changed register and clock wire"

# The rule check of the ECO stage must refuse a routed lane with one buffer laid on another.
test-eco-rules: $(LANE_PNR)/5_2_route.odb $(LANE_SETUP) tests/eco/rules.tcl
	@mkdir -p build/test_eco_rules
	env PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_LIST=$(DONT_USE_LIST) PNR_SETTINGS_HOOK=$(PNR_SETTINGS) PNR_DIR=build/test_eco_rules PNR_INPUT=$< \
	  $(PNR_RUN) tests/eco/rules.tcl > build/test_eco_rules/run.txt 2>&1 || { tail -20 build/test_eco_rules/run.txt; exit 1; }
	grep "^rule check refused" build/test_eco_rules/run.txt

# floorplan targets and utilization of the routed levels
check-final-floorplan: $(LANE_FINAL)/ccu_lane.def $(TOP_FINAL)/ccu_top.def scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level ccu_lane --floorplan $(LANE_PNR)/1_floorplan.def \
	  --placed $(LANE_FINAL)/ccu_lane.def --scan-exempt flow/ccu_lane/scan_exempt.txt --report $(LANE_FINAL)/check_floorplan.rpt
	python3 scripts/check_floorplan.py --level ccu_top --floorplan $(TOP_PNR)/1_floorplan.def \
	  --placed $(TOP_FINAL)/ccu_top.def --lef $(LANE_PNR)/ccu_lane.lef --scan-exempt flow/ccu_top/scan_exempt.txt \
	  --report $(TOP_FINAL)/check_floorplan.rpt

# the top's bump feed points against its final straps
check-bumps: $(TOP_FINAL)/ccu_top.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --check --source-name $< $< signoff/ccu_top.bumps.toml

# the check must refuse feed points that a strap no longer carries
test-bumps: $(TOP_FINAL)/ccu_top.def scripts/bump_sources.py
	@mkdir -p build/tests
	sed '0,/"M9", [0-9.]*,/s//"M9", 0.500,/' signoff/ccu_top.bumps.toml > build/tests/moved_bumps.toml
	! cmp -s signoff/ccu_top.bumps.toml build/tests/moved_bumps.toml
	! python3 scripts/bump_sources.py --check --source-name $< $< build/tests/moved_bumps.toml
	@echo "bump check refused the moved feed points"

# Every level from a clean checkout to GDS, then the sign-off command on each level, one at a time,
# and the project's own checks. Every step runs, and the target fails if any of them failed.
SIGNOFF_JOBS ?= 8
# a release judges every check with the main testbench alone and allows no open item; runs/signoff.csv
# is renewed by a run of its own with --record, which a release refuses
SIGNOFF_FLAGS ?= --release
OWN_CHECKS := check-insertion test-insertion check-flat-timing check-scan-lane check-scan-top check-reset-x \
  check-final-cells check-stage-cells test-stage-cells test-eco-kept test-eco-rules check-final-floorplan check-bumps test-bumps \
  check-handoff-sdc test-check-handoff-sdc check-handoff-timing test-check-handoff-timing test-flat-derate \
  check-scan-arcs test-check-scan-arcs \
  report-power-classes test-power-classes report-worst-paths test-worst-paths check-mutant-traces test-mutant-traces

signoff:
	$(MAKE) --no-print-directory final-lane views-lane
	$(MAKE) --no-print-directory final-top
	$(MAKE) --no-print-directory handoff
	@mkdir -p build/signoff
	status=0; \
	for level in ccu_lane ccu_top; do \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level -j $(SIGNOFF_JOBS) > build/signoff/$$level.log 2>&1 || status=1; \
	  tail -1 build/signoff/$$level.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check LANE_SCAN_NETLIST=$(LANE_FINAL)/ccu_lane.v TOP_SCAN_NETLIST=$(TOP_FINAL)/ccu_top.v \
	    LANE_SCAN_CHAINS=$(LANE_PNR)/4_cts.chains TOP_SCAN_CHAINS=$(TOP_PNR)/4_cts.chains \
	    || { status=1; echo "$$check FAILED"; }; \
	done; \
	exit $$status
