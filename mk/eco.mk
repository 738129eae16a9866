# Functional ECO of release 1.5 on the routed top of release 1.4: the histogram's sample count as a
# patch applied to a copy of rtl/ and tb/. Those hold the change already, so the Makefile does not
# include this file.

ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/hist_samples_rtl.patch eco/hist_samples_tb.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_TB_FILES := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(sort $(wildcard tb/*.sv)))

$(ECO_SRC)/applied: $(call content_stamp,eco_src,$(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the changed RTL with the release's script and settings
$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(call content_stamp,synth_eco_top,$(RTL_FILES) eco/hist_samples_rtl.patch $(SYNTH_SCRIPT) tools/tools.mk \
    mk/synth.mk constraints/ccu_top.sdc constraints/ccu_top.func.sdc $(LANE_VIEW)) $(CELLS)/dont_use.txt | $(ECO_SRC)/applied
	$(call synth_recipe,ccu_top,$(TOP_MACROS),ccu_lane,$(LANE_VIEW),$(TOP_CLOCK_GATE),$(TOP_REGISTER_VT))

synth-eco: $(ECO_NETLIST) $(CELLS)/approved.txt
	python3 scripts/check_cells.py --cells $(CELLS) --max-slvt $(SLVT_LIMIT) $(addprefix --macro ,$(TOP_MACROS) ccu_lane) \
	  --report $(<D)/cell_check.rpt $<

.PHONY: eco-src synth-eco

# the patch: cones of the changed registers from the new netlist, against the start's netlist
ECO_LIBERTY := $(wildcard $(ASAP7_LIB)/asap7sc7p5t_*_SS_*) $(foreach m,$(TOP_MACROS),$(ASAP7_LIB)/$(m).lib) \
  $(LANE_PNR)/ccu_lane_ss.lib

$(ECO_PNR)/patch.tcl: $(ECO_NETLIST) $(TOP_FINAL)/ccu_top.v eco/hist_samples_registers.txt scripts/eco_patch.py
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --synth $(ECO_NETLIST) --layout $(TOP_FINAL)/ccu_top.v \
	  --registers eco/hist_samples_registers.txt $(addprefix --liberty ,$(ECO_LIBERTY)) \
	  --scan-master DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R --output $@

ECO_ENV = $(TOP_LATE_ENV) PNR_DIR=$(ECO_PNR)

# The start must be release 1.4's routed top exactly, so its final DEF is compared with the one that
# release made before anything is patched.
ECO_START_DEF ?= $(TOP_FINAL)/ccu_top.def
check-eco-start: $(ECO_START_DEF) eco/release_1_4.sha256
	@expected=$$(cut -d' ' -f1 eco/release_1_4.sha256); found=$$(sha256sum < $(ECO_START_DEF) | cut -d' ' -f1); \
	if [ "$$found" = "$$expected" ]; then echo "ECO START PASS $(ECO_START_DEF) is release 1.4's final DEF ($$found)"; \
	else echo "ECO START FAIL $(ECO_START_DEF) has sha256 $$found, release 1.4's final DEF has $$expected"; exit 1; fi

# the check must refuse the start with one placement moved by a site
test-eco-start: $(TOP_FINAL)/ccu_top.def
	@mkdir -p build/test_eco_start
	sed '0,/^    - FILLER_\([0-9_]*\) \(.*\) ( \([0-9]*\) /s//    - FILLER_\1 \2 ( 54 /' $< > build/test_eco_start/moved.def
	! cmp -s $< build/test_eco_start/moved.def
	$(MAKE) --no-print-directory check-eco-start ECO_START_DEF=build/test_eco_start/moved.def > build/test_eco_start/run.txt 2>&1; \
	  test $$? -ne 0
	grep -q "^ECO START FAIL" build/test_eco_start/run.txt
	@echo "start check refused the moved filler"

.PHONY: check-eco-start test-eco-start

$(ECO_PNR)/7_1_patch.odb $(ECO_PNR)/7_1_patch.def $(ECO_PNR)/7_1_patch.v $(ECO_PNR)/7_1_patch.chains &: \
    $(TOP_FINAL)/ccu_top.odb $(ECO_PNR)/patch.tcl $(TOP_PNR)/4_cts.chains $(TOP_SETUP) flow/ccu_top/eco_patch.tcl \
    flow/eco/patch.tcl eco/hold_guard.txt $(TOP_MODES)
	$(MAKE) --no-print-directory check-eco-start
	$(call pnr_stage,eco_top_7_1_patch,flow/ccu_top/eco_patch.tcl,$(ECO_PNR)/7_1_patch.*,\
	  $(ECO_ENV) PNR_INPUT=$(TOP_FINAL)/ccu_top.odb ECO_PATCH=$(ECO_PNR)/patch.tcl ECO_CHAINS_IN=$(TOP_PNR)/4_cts.chains \
	  ECO_HOLD_GUARD=eco/hold_guard.txt)

# repair of the missed margins on the patched database, as on the routed start, and its final database
$(ECO_PNR)/5_3_eco.odb $(ECO_PNR)/5_3_eco.def $(ECO_PNR)/5_3_eco.v &: $(ECO_PNR)/7_1_patch.odb $(ECO_PNR)/7_1_patch.def \
    $(TOP_SETUP) flow/ccu_top/eco.tcl $(TOP_MODES) scripts/check_eco.py
	$(call pnr_stage,eco_top_5_3_eco,flow/ccu_top/eco.tcl,$(ECO_PNR)/5_3_eco.*,$(ECO_ENV) PNR_INPUT=$<)
	python3 scripts/check_eco.py $(ECO_PNR)/7_1_patch.def $(ECO_PNR)/5_3_eco.def --report $(ECO_PNR)/reports/5_3_eco_kept.rpt \
	  || { rm -f $(ECO_PNR)/5_3_eco.odb build/stamps/eco_top_5_3_eco.sha; exit 1; }

# power recovery: cells with slack to spare swapped for twins of higher threshold voltage, no cell moved and
# no wire changed
$(ECO_PNR)/7_2_power.odb $(ECO_PNR)/7_2_power.def $(ECO_PNR)/7_2_power.v &: $(ECO_PNR)/5_3_eco.odb $(ECO_PNR)/5_3_eco.def \
    $(TOP_SETUP) flow/ccu_top/eco_power.tcl $(TOP_MODES) eco/power_tt.txt scripts/check_vt_swap.py scripts/check_eco.py
	$(call pnr_stage,eco_top_7_2_power,flow/ccu_top/eco_power.tcl,$(ECO_PNR)/7_2_power.*,\
	  $(ECO_ENV) PNR_CORNERS="ss ff tt" PNR_INPUT=$< ECO_POWER_TABLE=eco/power_tt.txt)
	python3 scripts/check_vt_swap.py $(ECO_PNR)/5_3_eco.def $(ECO_PNR)/7_2_power.def --report $(ECO_PNR)/reports/7_2_power_vt.rpt \
	  || { rm -f $(ECO_PNR)/7_2_power.odb build/stamps/eco_top_7_2_power.sha; exit 1; }

# The swap check must refuse the stage's DEF with one logic cell resized, with one clock tree buffer
# swapped to its RVT twin, and with one net's wiring cut short.
test-vt-swap: $(ECO_PNR)/5_3_eco.def $(ECO_PNR)/7_2_power.def scripts/check_vt_swap.py scripts/check_eco.py
	@mkdir -p build/test_vt_swap
	python3 scripts/check_vt_swap.py $(ECO_PNR)/5_3_eco.def $(ECO_PNR)/7_2_power.def > build/test_vt_swap/good.txt
	awk '!done && / INVx1_ASAP7_75t_R / { sub(/ INVx1_ASAP7_75t_R /, " INVx2_ASAP7_75t_R "); done = 1 } { print }' \
	  $(ECO_PNR)/7_2_power.def > build/test_vt_swap/resized.def
	awk '!done && /^ *- clkbuf_.* BUFx[0-9]+f?_ASAP7_75t_L / { sub(/_ASAP7_75t_L /, "_ASAP7_75t_R "); done = 1 } { print }' \
	  $(ECO_PNR)/7_2_power.def > build/test_vt_swap/clock.def
	awk '/^NETS/ { nets = 1 } nets && !cut && /^ *NEW / { cut = 1; next } { print }' \
	  $(ECO_PNR)/7_2_power.def > build/test_vt_swap/wiring.def
	for bad in resized clock wiring; do \
	  ! cmp -s $(ECO_PNR)/7_2_power.def build/test_vt_swap/$$bad.def || { echo "$$bad: nothing changed"; exit 1; }; \
	  ! python3 scripts/check_vt_swap.py $(ECO_PNR)/5_3_eco.def build/test_vt_swap/$$bad.def > build/test_vt_swap/$$bad.txt \
	    || { echo "$$bad: not refused"; exit 1; }; \
	  grep -q "^VT SWAP FAIL" build/test_vt_swap/$$bad.txt || exit 1; \
	  grep -m1 "^    " build/test_vt_swap/$$bad.txt; \
	done
	@echo "swap check refused the resized cell, the swapped clock buffer and the cut wire"

.PHONY: test-vt-swap

# The power table's generator must write a small table, and refuse one with a column renamed and one
# with a figure that is not a number.
test-power-table: scripts/power_table.py
	@mkdir -p build/test_power_table
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > build/test_power_table/good.tsv
	printf 'u_a\tAND2x2_ASAP7_75t_SL\t1e-7\t2e-8\t3e-8\t1.5e-7\n' >> build/test_power_table/good.tsv
	printf 'u_b\tSDFHx1_ASAP7_75t_L\t4e-7\t1e-8\t3e-9\t4.13e-7\n' >> build/test_power_table/good.tsv
	printf 'u_c\tAND2x2_ASAP7_75t_R\t1e-7\t2e-8\t3e-10\t1.2e-7\n' >> build/test_power_table/good.tsv
	python3 scripts/power_table.py build/test_power_table/good.tsv --run test --out build/test_power_table/good.txt
	test "$$(grep -cv '^#' build/test_power_table/good.txt)" = 2
	sed '1s/leakage_w/leak_w/' build/test_power_table/good.tsv > build/test_power_table/column.tsv
	! python3 scripts/power_table.py build/test_power_table/column.tsv --run test --out build/test_power_table/column.txt
	sed '2s/3e-8/n\/a/' build/test_power_table/good.tsv > build/test_power_table/figure.tsv
	! python3 scripts/power_table.py build/test_power_table/figure.tsv --run test --out build/test_power_table/figure.txt
	@echo "power table refused the renamed column and the unparsed figure"

.PHONY: test-power-table

$(ECO_FINAL)/ccu_top.odb $(ECO_FINAL)/ccu_top.def $(ECO_FINAL)/ccu_top.v $(ECO_FINAL)/ccu_top.spef &: \
    $(ECO_PNR)/7_2_power.odb $(TOP_SETUP) flow/ccu_top/final.tcl $(TOP_MODES)
	$(call pnr_stage,eco_top_6_final,flow/ccu_top/final.tcl,$(ECO_FINAL)/ccu_top.*,\
	  $(ECO_ENV) PNR_INPUT=$< PNR_FINAL=$(ECO_FINAL))

$(ECO_FINAL)/ccu_top.gds: $(ECO_FINAL)/ccu_top.def $(LANE_FINAL)/ccu_lane.gds $(LANE_PNR)/ccu_lane.lef scripts/stream_gds.py
	python3 scripts/stream_gds.py --tech $(GDS_TECH) \
	  $(addprefix --lef ,$(GDS_LEFS) $(foreach m,fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) $(LANE_PNR)/ccu_lane.lef) \
	  $(addprefix --gds ,$(GDS_CELLS) $(LANE_FINAL)/ccu_lane.gds) --allow-empty 'fake.*' --top ccu_top $< $@ > $@.log 2>&1 \
	  || { cat $@.log; rm -f $@; exit 1; }
	tail -1 $@.log

eco-patch: $(ECO_PNR)/7_1_patch.def
final-eco: $(ECO_FINAL)/ccu_top.def $(ECO_FINAL)/ccu_top.gds

.PHONY: eco-patch final-eco

# Sign-off's equivalence check on the database of each ECO stage before the final one, against the
# resynthesized RTL; the final layout is proved by the sign-off run itself.
ECO_STAGE_DEFS := $(ECO_PNR)/7_1_patch.def $(ECO_PNR)/5_3_eco.def $(ECO_PNR)/7_2_power.def

check-eco-equiv: $(ECO_STAGE_DEFS) $(ECO_NETLIST)
	@mkdir -p build/signoff_equiv
	status=0; for def in $(ECO_STAGE_DEFS); do \
	  stage=$$(basename $$def .def); \
	  signoff run signoff/ccu_top_eco.toml --only equiv -D layout_def=$$def --out build/signoff_equiv/$$stage -j 4 \
	    > build/signoff_equiv/$$stage.log 2>&1 || status=1; \
	  grep -Eq '^PASS +equiv' build/signoff_equiv/$$stage.log || status=1; \
	  echo "$$stage: $$(grep -E '^(PASS|FAIL|ERROR) +equiv' build/signoff_equiv/$$stage.log || echo 'equiv not reported')"; \
	done; exit $$status

.PHONY: check-eco-equiv

# signal nets that the ECO routed anew, by the reason that each was touched
report-eco-nets: $(TOP_FINAL)/ccu_top.def $(ECO_FINAL)/ccu_top.def scripts/eco_nets.py
	python3 scripts/eco_nets.py $(TOP_FINAL)/ccu_top.def $(ECO_FINAL)/ccu_top.def --report $(ECO_PNR)/reports/eco_nets.rpt

# the report must refuse a final DEF cut short
test-eco-nets: $(TOP_FINAL)/ccu_top.def $(ECO_FINAL)/ccu_top.def scripts/eco_nets.py
	@mkdir -p build/test_eco_nets
	head -c 200000 $(ECO_FINAL)/ccu_top.def > build/test_eco_nets/cut.def
	! python3 scripts/eco_nets.py $(TOP_FINAL)/ccu_top.def build/test_eco_nets/cut.def > build/test_eco_nets/run.txt 2>&1
	grep -q "no COMPONENTS or NETS section" build/test_eco_nets/run.txt
	@echo "net report refused the cut DEF"

.PHONY: report-eco-nets test-eco-nets
