# yield-approved cell list, synthesis of both levels, cell checks and equivalence

ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_LEF := $(ASAP7)/lef

# slow corner, LVT first
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
TECH_LEF := $(ASAP7_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

LANE_MACROS := fakeram7_256x32
TOP_MACROS := fakeram_256x64 fakeregfile_64x64

CELLS := build/cells
SLVT_LIMIT := 32

.PHONY: cells synth synth-lane synth-top check-cells test-cells equiv-lane test-equiv designs check-designs

# cell list
$(CELLS)/dont_use.txt $(CELLS)/approved.txt $(CELLS)/physical.txt &: $(call content_stamp,cells,scripts/yield_cells.py)
	python3 scripts/yield_cells.py --out $(CELLS) > $(CELLS).log || { cat $(CELLS).log; exit 1; }
	cat $(CELLS).log
	touch $(CELLS)/dont_use.txt $(CELLS)/approved.txt $(CELLS)/physical.txt

cells: $(CELLS)/dont_use.txt

# synthesis of one level: $(1) level, $(2) macros, $(3) black boxes, $(4) their views, $(5) the cell
# of the clock gates that synthesis adds, or none, $(6) the registers' Vt (L, R or SL; LVT if none)
define synth_recipe
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "synthesis of $(1), log in $(@D)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(foreach m,$(2),$(ASAP7_LIB)/$(m).lib) $(4)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(foreach m,$(2),$(ASAP7_LEF)/$(m).lef)" \
	SYNTH_DONT_USE=$(CELLS)/dont_use.txt SYNTH_BLACKBOXES="$(3)" SYNTH_FILES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/$(1).func.sdc SYNTH_SDC_DIR=/opt/signoff SYNTH_CLOCK_GATE="$(5)" SYNTH_REGISTER_VT="$(6)" \
	$(call SYNTH_RUN,$(@D)) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(@D)/synth.log
endef

LANE_NETLIST := build/ccu_lane/synth/ccu_lane.v
TOP_NETLIST := build/ccu_top/synth/ccu_top.v

$(LANE_NETLIST): $(call content_stamp,synth_ccu_lane,$(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk \
    constraints/ccu_lane.sdc constraints/ccu_lane.func.sdc) $(CELLS)/dont_use.txt
	$(call synth_recipe,ccu_lane,$(LANE_MACROS),)

# The top's registers with an enable of their own get clock gates from synthesis: the staging and
# control words hold most of the time, and without gates their clock pins draw a third of the top's
# register power.
TOP_CLOCK_GATE := ICGx1_ASAP7_75t_L

# The top's registers are RVT: their clock pins draw most of its standard cells' power, RVT takes 6%
# less energy a clock edge than LVT, and the top has over 100 ps of setup in hand at SS. The partition
# keeps LVT registers for the clock-to-output that its port budgets assume.
TOP_REGISTER_VT := R

# the top times the partition by its placed slow view once that exists, else as an untimed box
LANE_VIEW := $(wildcard build/ccu_lane/pnr/ccu_lane_ss.lib)

$(TOP_NETLIST): $(call content_stamp,synth_ccu_top,$(RTL_FILES) $(SYNTH_SCRIPT) tools/tools.mk mk/synth.mk \
    constraints/ccu_top.sdc constraints/ccu_top.func.sdc $(LANE_VIEW)) $(CELLS)/dont_use.txt
	$(call synth_recipe,ccu_top,$(TOP_MACROS),ccu_lane,$(LANE_VIEW),$(TOP_CLOCK_GATE),$(TOP_REGISTER_VT))

# off-list cells and SLVT share of every synthesized netlist
synth-lane: $(LANE_NETLIST) $(CELLS)/approved.txt
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(LANE_MACROS)) \
	  --report $(<D)/cell_check.rpt $<

synth-top: $(TOP_NETLIST) $(CELLS)/approved.txt
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(TOP_MACROS) ccu_lane) \
	  --report $(<D)/cell_check.rpt $<

synth: synth-lane synth-top

# any other netlist: make check-cells NETLISTS="..."
check-cells: $(CELLS)/approved.txt
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) \
	  $(addprefix --macro ,$(LANE_MACROS) $(TOP_MACROS) ccu_lane) $(NETLISTS)

# both scripts must refuse a bad input, each for its own reason
test-cells: $(CELLS)/approved.txt
	mkdir -p build/test_cells
	python3 scripts/check_cells.py --cells $(CELLS) tests/cases/cells/clean.v
	python3 scripts/check_cells.py --cells $(CELLS) tests/cases/cells/off_list.v > build/test_cells/off_list.txt; test $$? -eq 1
	grep -q "^ *1  AO33x2_ASAP7_75t_R" build/test_cells/off_list.txt
	python3 scripts/check_cells.py --cells $(CELLS) tests/cases/cells/slvt_heavy.v > build/test_cells/slvt.txt; test $$? -eq 1
	grep -q "SLVT share 66.7% .*over the limit" build/test_cells/slvt.txt
	python3 scripts/yield_cells.py --lib-dir tests/cases/cells/bad_lib --out build/test_cells/list 2> build/test_cells/list.txt; test $$? -eq 1
	grep -q "NAND2_ASAP7_75t_R: no drive strength" build/test_cells/list.txt
	@echo "cell scripts refused every bad input"

# equivalence of the lane netlist with its RTL, with scan held off
EQ_NETLIST ?= $(LANE_NETLIST)
EQ_STAGES ?= $(dir $(LANE_NETLIST))stages

equiv-lane: $(EQ_NETLIST)
	EQ_TOP=ccu_lane EQ_DIR=build/ccu_lane/equiv EQ_NETLIST=$(EQ_NETLIST) EQ_STAGES=$(EQ_STAGES) \
	EQ_LIBS="$(SS_LIBS) $(foreach m,$(LANE_MACROS),$(ASAP7_LIB)/$(m).lib)" EQ_FILES="$(RTL_FILES)" \
	EQ_CLOCKS=clk_core EQ_REMOVE_PORTS=scan_out EQ_CONSTANTS="scan_en: 0" EQ_THREADS=$(EQUIV_THREADS) \
	bash $(EQUIV_JOB)

# the job must refuse a netlist with one gate changed
test-equiv: $(LANE_NETLIST)
	mkdir -p build/test_equiv
	awk '/NAND2x1_ASAP7_75t_R/ && !done { sub("NAND2x1", "NOR2x1"); done = 1 } { print }' $< > build/test_equiv/ccu_lane.v
	! cmp -s $< build/test_equiv/ccu_lane.v
	$(MAKE) --no-print-directory equiv-lane EQ_NETLIST=build/test_equiv/ccu_lane.v > build/test_equiv/run.txt 2>&1; test $$? -ne 0
	grep -q "FAILED (exit 1)" build/test_equiv/run.txt
	@echo "equivalence job refused the changed netlist"

# file lists of the sign-off designs follow the RTL folder
designs:
	python3 scripts/update_designs.py

check-designs:
	python3 scripts/update_designs.py --check
