# hand-off to chip integration, from the final layouts of both levels

HANDOFF := build/handoff
HANDOFF_LANE := $(HANDOFF)/ccu_lane
HANDOFF_MODES := func shift

.PHONY: handoff handoff-views report-ports check-handoff-sdc test-check-handoff-sdc test-clock-gate-case \
  check-scan-arcs test-check-scan-arcs \
  check-handoff-timing test-check-handoff-timing test-flat-derate

# views of the top, one corner per session, so that each view keeps its own clock-to-output
TOP_VIEW_ENV = PNR_DIR=$(TOP_PNR) VIEWS_CCU_LANE=$(LANE_PNR) PNR_INPUT=$(TOP_FINAL)/ccu_top.odb \
  PNR_SPEF=$(TOP_FINAL)/ccu_top.spef SDC=constraints/ccu_top.func.sdc
TOP_VIEW_INPUTS = $(TOP_FINAL)/ccu_top.odb $(TOP_FINAL)/ccu_top.spef $(TOP_SETUP) flow/ccu_top/views.tcl $(TOP_SDC)

$(TOP_PNR)/ccu_top.lef $(TOP_PNR)/ccu_top_ss.lib &: $(TOP_VIEW_INPUTS)
	$(call pnr_stage,ccu_top_views_ss,flow/ccu_top/views.tcl,$(TOP_PNR)/ccu_top.lef $(TOP_PNR)/ccu_top_ss.lib,\
	  $(TOP_VIEW_ENV) PNR_CORNER=ss)

$(TOP_PNR)/ccu_top_tt.lib $(TOP_PNR)/ccu_top_ff.lib: $(TOP_PNR)/ccu_top_%.lib: $(TOP_VIEW_INPUTS) $(LANE_PNR)/ccu_lane_%.lib
	$(call pnr_stage,ccu_top_views_$*,flow/ccu_top/views.tcl,$@,$(TOP_VIEW_ENV) PNR_CORNER=$*)

# SDC of each level and mode, resolved by the open timer on the level's final netlist, parasitics and
# Liberty alone, one mode a session. The top's also takes the part that holds only flat, the
# partitions' bank derates, for which its session loads the banks' Liberty.
LANE_WRITE_ENV = ALONE_NETLIST=$(LANE_FINAL)/ccu_lane.v ALONE_SPEF=$(LANE_FINAL)/ccu_lane.spef ALONE_TOP=ccu_lane \
  ALONE_MACROS="$(LANE_MACROS)"
TOP_WRITE_ENV = ALONE_NETLIST=$(TOP_FINAL)/ccu_top.v ALONE_SPEF=$(TOP_FINAL)/ccu_top.spef ALONE_TOP=ccu_top \
  ALONE_MACROS="$(TOP_MACROS) $(LANE_MACROS)" ALONE_VIEWS="ss $(LANE_PNR)/ccu_lane_ss.lib ff $(LANE_PNR)/ccu_lane_ff.lib" \
  ALONE_FLAT_SDC=constraints/ccu_top.flat.sdc
ALONE_SCRIPTS := scripts/alone_design.tcl scripts/write_sdc_alone.tcl

define write_sdc_recipe
	env PLATFORM_DIR=$(PLATFORM_DIR) ALONE_SDC=$(1) ALONE_OUT=$@ $(2) $(FLAT_TIMER) scripts/write_sdc_alone.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }
endef

$(LANE_PNR)/ccu_lane.%.sdc: $(LANE_FINAL)/ccu_lane.v $(LANE_FINAL)/ccu_lane.spef constraints/ccu_lane.%.sdc constraints/ccu_lane.sdc \
    $(ALONE_SCRIPTS)
	$(call write_sdc_recipe,constraints/ccu_lane.$*.sdc,$(LANE_WRITE_ENV))

$(TOP_PNR)/ccu_top.%.sdc: $(TOP_FINAL)/ccu_top.v $(TOP_FINAL)/ccu_top.spef constraints/ccu_top.%.sdc constraints/ccu_top.sdc \
    constraints/ccu_top.flat.sdc $(LANE_PNR)/ccu_lane_ss.lib $(LANE_PNR)/ccu_lane_ff.lib $(ALONE_SCRIPTS)
	$(call write_sdc_recipe,constraints/ccu_top.$*.sdc,$(TOP_WRITE_ENV))

# the text views that views/ holds, and the layout, netlist and parasitics of each level
HANDOFF_TEXT_TOP := ccu_top.lef $(foreach corner,ss tt ff,ccu_top_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),ccu_top.$(mode).sdc)
HANDOFF_TEXT_LANE := ccu_lane.lef $(foreach corner,ss tt ff,ccu_lane_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),ccu_lane.$(mode).sdc)
HANDOFF_TEXT := $(HANDOFF_TEXT_TOP) $(addprefix ccu_lane/,$(HANDOFF_TEXT_LANE))
HANDOFF_LAYOUT := $(addprefix $(HANDOFF)/ccu_top.,gds v spef) $(addprefix $(HANDOFF_LANE)/ccu_lane.,gds v spef)
HANDOFF_SCRIPTS := $(HANDOFF)/scripts/yield_cells.py $(HANDOFF)/scripts/check_cells.py
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT)) $(HANDOFF_LAYOUT) $(HANDOFF_SCRIPTS) $(HANDOFF)/README.rst

define copy_view
	@mkdir -p $(@D)
	$(VIEW_STAMP_STRIP) $< > $@
endef

$(addprefix $(HANDOFF)/,$(HANDOFF_TEXT_TOP)): $(HANDOFF)/%: $(TOP_PNR)/%
	$(copy_view)

$(addprefix $(HANDOFF_LANE)/,$(HANDOFF_TEXT_LANE)): $(HANDOFF_LANE)/%: $(LANE_PNR)/%
	$(copy_view)

$(addprefix $(HANDOFF)/ccu_top.,gds v spef): $(HANDOFF)/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF_LANE)/ccu_lane.,gds v spef): $(HANDOFF_LANE)/%: $(LANE_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/scripts/%.py: scripts/%.py
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/README.rst: views/README.rst
	cp $< $@

# files that an earlier hand-off left and this one no longer holds are removed
HANDOFF_NAMES := $(HANDOFF_FILES:$(HANDOFF)/%=%)

handoff: $(HANDOFF_FILES)
	@cd $(HANDOFF) && for file in $$(find . -type f | sed 's|^\./||'); do \
	  case " $(HANDOFF_NAMES) " in *" $$file "*) ;; *) echo "removed $$file"; rm -f $$file ;; esac; \
	done; find . -mindepth 1 -type d -empty -delete
	@cd $(HANDOFF) && ls -l $(HANDOFF_NAMES)

# The committed views are renewed from the hand-off only by this target, so that sign-off's rebuilt
# check sees a commit whose views differ from the ones just built.
handoff-views: $(addprefix $(HANDOFF)/,$(HANDOFF_TEXT))
	@mkdir -p views/ccu_lane
	for view in $(HANDOFF_TEXT); do cp $(HANDOFF)/$$view views/$$view; done

# Each hand-off SDC is read in the open timer with its level's netlist and Liberty alone. The top's
# derates the partitions' banks, so it is read flat, with the partition's hand-off netlist.
HANDOFF_CHECK := build/handoff_check
LANE_ALONE_ENV = ALONE_NETLIST=$(HANDOFF_LANE)/ccu_lane.v ALONE_TOP=ccu_lane ALONE_MACROS="$(LANE_MACROS)"
TOP_ALONE_ENV = ALONE_NETLIST="$(HANDOFF_LANE)/ccu_lane.v $(HANDOFF)/ccu_top.v" ALONE_TOP=ccu_top \
  ALONE_MACROS="$(TOP_MACROS) $(LANE_MACROS)"

# Ports that a mode leaves untimed by design. In func, scan_en at 0 holds every scan_out low. In
# shift, scan_en at 1 deselects the data inputs of the scan flops, which are all that edge_data
# reaches, and the chains' first and last flops and the registers of the fabric output word sit
# behind clock gates whose test enable is held at 1. The open timer passes only the falling edge
# through such a gate (test-clock-gate-case), so their rising-edge paths go untimed, and sign-off
# times them.
ALONE_CONSTANT_func := scan_out*
ALONE_CONSTANT_shift := edge_data* scan_in* scan_out* fab_out_data*

# $(1) SDC, $(2) its level's environment, $(3) log, $(4) mode
check_alone = env PLATFORM_DIR=$(PLATFORM_DIR) ALONE_SDC=$(1) ALONE_CONSTANT="$(ALONE_CONSTANT_$(4))" $(2) $(FLAT_TIMER) scripts/check_sdc_alone.tcl > $(3) 2>&1 \
  || status=1; grep -E "^(ccu_|FAIL|SDC ALONE|Error)" $(3) || { tail -5 $(3); status=1; };

check-handoff-sdc: $(HANDOFF_FILES) scripts/check_sdc_alone.tcl scripts/alone_design.tcl
	@mkdir -p $(HANDOFF_CHECK)
	status=0; $(foreach mode,$(HANDOFF_MODES),\
	  $(call check_alone,$(HANDOFF_LANE)/ccu_lane.$(mode).sdc,$(LANE_ALONE_ENV),$(HANDOFF_CHECK)/alone_lane_$(mode).log,$(mode)) \
	  $(call check_alone,$(HANDOFF)/ccu_top.$(mode).sdc,$(TOP_ALONE_ENV),$(HANDOFF_CHECK)/alone_top_$(mode).log,$(mode))) \
	exit $$status

# the check must refuse the project's own SDC, which sources the helper, and a port that the netlist lacks
test-check-handoff-sdc: $(HANDOFF_FILES) scripts/check_sdc_alone.tcl scripts/alone_design.tcl scripts/alone_design.tcl
	@mkdir -p $(HANDOFF_CHECK)/tests
	env PLATFORM_DIR=$(PLATFORM_DIR) ALONE_SDC=constraints/ccu_lane.func.sdc $(LANE_ALONE_ENV) $(FLAT_TIMER) \
	  scripts/check_sdc_alone.tcl > $(HANDOFF_CHECK)/tests/sourced.log 2>&1; test $$? -eq 1
	grep "^FAIL a source command" $(HANDOFF_CHECK)/tests/sourced.log
	sed 's/get_ports {scan_en}/get_ports {scan_enable}/' $(HANDOFF_LANE)/ccu_lane.func.sdc > $(HANDOFF_CHECK)/tests/ccu_lane.func.sdc
	! cmp -s $(HANDOFF_LANE)/ccu_lane.func.sdc $(HANDOFF_CHECK)/tests/ccu_lane.func.sdc
	env PLATFORM_DIR=$(PLATFORM_DIR) ALONE_SDC=$(HANDOFF_CHECK)/tests/ccu_lane.func.sdc $(LANE_ALONE_ENV) $(FLAT_TIMER) \
	  scripts/check_sdc_alone.tcl > $(HANDOFF_CHECK)/tests/renamed.log 2>&1; test $$? -eq 1
	grep "^FAIL read_sdc: .*scan_enable" $(HANDOFF_CHECK)/tests/renamed.log
	sed -E 's/-reference_pin \[get_pins \{[^}]*\}\]/-reference_pin [get_pins {u_label_out.g_slot[1].stored[100]$$_DFF_P_\/CLK}]/' \
	  $(HANDOFF)/ccu_top.shift.sdc > $(HANDOFF_CHECK)/tests/ccu_top.shift.sdc
	! cmp -s $(HANDOFF)/ccu_top.shift.sdc $(HANDOFF_CHECK)/tests/ccu_top.shift.sdc
	env PLATFORM_DIR=$(PLATFORM_DIR) ALONE_SDC=$(HANDOFF_CHECK)/tests/ccu_top.shift.sdc ALONE_CONSTANT="$(ALONE_CONSTANT_shift)" \
	  $(TOP_ALONE_ENV) $(FLAT_TIMER) scripts/check_sdc_alone.tcl > $(HANDOFF_CHECK)/tests/gated_reference.log 2>&1; test $$? -eq 1
	grep -o "^FAIL [0-9]* ports untimed" $(HANDOFF_CHECK)/tests/gated_reference.log
	@echo "standalone SDC check refused the sourced helper, the unknown port and the gated latency reference"

# one clock gate and one register under the shift case value, read as the hand-off SDC check reads
# a level, and the same case with scan_en held at 0, which the script must refuse
CLOCK_GATE_CASE := tests/clock_gate_case
CLOCK_GATE_CHECK := $(HANDOFF_CHECK)/clock_gate_case
CLOCK_GATE_ENV = PLATFORM_DIR=$(PLATFORM_DIR) ALONE_NETLIST=$(CLOCK_GATE_CASE)/clock_gate_case.v ALONE_TOP=clock_gate_case

test-clock-gate-case: $(addprefix $(CLOCK_GATE_CASE)/,clock_gate_case.v clock_gate_case.shift.sdc check.tcl) \
    scripts/alone_design.tcl
	@mkdir -p $(CLOCK_GATE_CHECK)
	env $(CLOCK_GATE_ENV) CASE_SDC=$(CLOCK_GATE_CASE)/clock_gate_case.shift.sdc $(FLAT_TIMER) $(CLOCK_GATE_CASE)/check.tcl \
	  > $(CLOCK_GATE_CHECK)/shift.log 2>&1; status=$$?; grep -E "^(ok|FAIL|edge|Error|CLOCK GATE)" $(CLOCK_GATE_CHECK)/shift.log; \
	  test $$status -eq 0
	grep -q "^CLOCK GATE CASE PASS" $(CLOCK_GATE_CHECK)/shift.log
	sed 's/^set_case_analysis 1 \[get_ports {scan_en}\]/set_case_analysis 0 [get_ports {scan_en}]/' \
	  $(CLOCK_GATE_CASE)/clock_gate_case.shift.sdc > $(CLOCK_GATE_CHECK)/scan_en_low.sdc
	! cmp -s $(CLOCK_GATE_CASE)/clock_gate_case.shift.sdc $(CLOCK_GATE_CHECK)/scan_en_low.sdc
	env $(CLOCK_GATE_ENV) CASE_SDC=$(CLOCK_GATE_CHECK)/scan_en_low.sdc $(FLAT_TIMER) $(CLOCK_GATE_CASE)/check.tcl \
	  > $(CLOCK_GATE_CHECK)/scan_en_low.log 2>&1; test $$? -eq 1
	grep "^FAIL gate/GCLK has no rising arrival" $(CLOCK_GATE_CHECK)/scan_en_low.log
	@echo "clock gate case: the open timer passes only the falling edge with scan_en at 1, and the check refused scan_en at 0"

# Flat timing of the hand-off folder alone, run inside it, against that of the build tree. The logs
# keep the timer's exit status, and the comparison fails on any figure that differs or is missing.
HANDOFF_FLAT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_TOP_NETLIST=ccu_top.v FLAT_TOP_SPEF=ccu_top.spef \
  FLAT_PARTITION="ccu_lane ccu_lane/ccu_lane.v ccu_lane/ccu_lane.spef"
HANDOFF_FLAT_INPUTS := $(HANDOFF_LAYOUT) scripts/flat_timing.tcl scripts/flat_design.tcl
HANDOFF_FLAT_BUILD := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/build_$(mode).log)
HANDOFF_FLAT_HANDOFF := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK)/handoff_$(mode).log)

$(HANDOFF_FLAT_BUILD): $(HANDOFF_CHECK)/build_%.log: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TOP_PNR)/ccu_top.%.sdc
	@mkdir -p $(@D)
	env $(FLAT_ENV) FLAT_SDC=$(TOP_PNR)/ccu_top.$*.sdc $(FLAT_TIMER) scripts/flat_timing.tcl > $@ 2>&1; echo "exit $$?" >> $@

$(HANDOFF_FLAT_HANDOFF): $(HANDOFF_CHECK)/handoff_%.log: $(HANDOFF)/ccu_top.%.sdc $(HANDOFF_FLAT_INPUTS)
	@mkdir -p $(@D)
	cd $(HANDOFF) && env $(HANDOFF_FLAT_ENV) FLAT_SDC=ccu_top.$*.sdc $(FLAT_TIMER) $(abspath scripts/flat_timing.tcl) \
	  > $(abspath $@) 2>&1; echo "exit $$?" >> $(abspath $@)

check-handoff-timing: $(HANDOFF_FLAT_BUILD) $(HANDOFF_FLAT_HANDOFF) scripts/compare_flat_timing.py
	set -o pipefail; python3 scripts/compare_flat_timing.py --names "build tree" "hand-off" \
	  --reference $(HANDOFF_FLAT_BUILD) --candidate $(HANDOFF_FLAT_HANDOFF) | tee $(HANDOFF_CHECK)/comparison.txt

# the comparison must refuse the hand-off's func SDC with clk_core at 1.2 ns
HANDOFF_PERIOD_SDC := $(HANDOFF_CHECK)/tests/period/ccu_top.func.sdc

test-check-handoff-timing: $(HANDOFF_CHECK)/handoff_func.log $(HANDOFF_FLAT_INPUTS) scripts/compare_flat_timing.py
	@mkdir -p $(dir $(HANDOFF_PERIOD_SDC))
	sed 's/^create_clock -name clk_core -period 1250.0000 /create_clock -name clk_core -period 1200.0000 /' \
	  $(HANDOFF)/ccu_top.func.sdc > $(HANDOFF_PERIOD_SDC)
	! cmp -s $(HANDOFF)/ccu_top.func.sdc $(HANDOFF_PERIOD_SDC)
	cd $(HANDOFF) && env $(HANDOFF_FLAT_ENV) FLAT_SDC=$(abspath $(HANDOFF_PERIOD_SDC)) $(FLAT_TIMER) \
	  $(abspath scripts/flat_timing.tcl) > $(abspath $(HANDOFF_CHECK)/tests/period.log) 2>&1; true
	python3 scripts/compare_flat_timing.py --names "hand-off" "period 1.2 ns" --reference $(HANDOFF_CHECK)/handoff_func.log \
	  --candidate $(HANDOFF_CHECK)/tests/period.log > $(HANDOFF_CHECK)/tests/period.txt; test $$? -eq 1
	grep "^FAIL func ss setup" $(HANDOFF_CHECK)/tests/period.txt
	@echo "flat timing comparison refused the 1.2 ns period"

# the flat timing check must refuse the hand-off's func SDC without the banks' derate lines, which
# leaves the banks at the general 5%
HANDOFF_DERATE_SDC := $(HANDOFF_CHECK)/tests/derate/ccu_top.func.sdc

test-flat-derate: $(HANDOFF)/ccu_top.func.sdc $(HANDOFF_FLAT_INPUTS)
	@mkdir -p $(dir $(HANDOFF_DERATE_SDC))
	grep -v 'get_lib_cells {fakeram7_256x32/' $(HANDOFF)/ccu_top.func.sdc > $(HANDOFF_DERATE_SDC)
	! cmp -s $(HANDOFF)/ccu_top.func.sdc $(HANDOFF_DERATE_SDC)
	cd $(HANDOFF) && env $(HANDOFF_FLAT_ENV) FLAT_SDC=$(abspath $(HANDOFF_DERATE_SDC)) $(FLAT_TIMER) \
	  $(abspath scripts/flat_timing.tcl) > $(abspath $(HANDOFF_CHECK)/tests/derate.log) 2>&1; test $$? -eq 1
	grep "^FAIL late derate of fakeram7_256x32 at ss is 1.050 on 16 of 16 instances" $(HANDOFF_CHECK)/tests/derate.log
	@echo "flat timing check refused the banks at the general 5%"

# latency of the port registers and slack left beyond each port budget, for the integration manual,
# with the project's constraints read flat
report-ports: $(FLAT_INPUTS) scripts/port_latency.tcl scripts/port_slack.tcl $(TOP_SDC) constraints/ccu_top.shift.sdc \
    constraints/ccu_top.flat.sdc
	@mkdir -p $(FLAT)
	env $(FLAT_PROJECT_ENV) FLAT_SDC=constraints/ccu_top.func.sdc $(FLAT_TIMER) scripts/port_latency.tcl > $(FLAT)/port_latency.log 2>&1 \
	  || { tail -5 $(FLAT)/port_latency.log; exit 1; }
	for mode in func shift; do \
	  env $(FLAT_PROJECT_ENV) FLAT_SDC=constraints/ccu_top.$$mode.sdc FLAT_MODE=$$mode $(FLAT_TIMER) scripts/port_slack.tcl \
	    > $(FLAT)/port_slack_$$mode.log 2>&1 || { tail -5 $(FLAT)/port_slack_$$mode.log; exit 1; }; \
	done
	grep -h -E "^(PORT|SLACK)" $(FLAT)/port_latency.log $(FLAT)/port_slack_func.log $(FLAT)/port_slack_shift.log

# scan arcs of every hand-off view of both levels
HANDOFF_VIEWS_LIB := $(addprefix $(HANDOFF)/,$(filter %.lib,$(HANDOFF_TEXT)))

check-scan-arcs: $(HANDOFF_VIEWS_LIB) scripts/check_scan_arcs.py
	python3 scripts/check_scan_arcs.py $(HANDOFF_VIEWS_LIB)

# the check must refuse a view cut short, a scan output whose clock arcs name scan_en instead and
# scan_en without its hold checks
SCAN_ARCS_TEST := $(HANDOFF_CHECK)/scan_arcs

test-check-scan-arcs: $(HANDOFF)/ccu_top_ss.lib $(HANDOFF)/ccu_top_ff.lib scripts/check_scan_arcs.py
	@mkdir -p $(SCAN_ARCS_TEST)
	head -n -20 $(HANDOFF)/ccu_top_ss.lib > $(SCAN_ARCS_TEST)/cut.lib
	sed '/pin("scan_out\[3\]")/,/^    }$$/s/related_pin : "clk_core"/related_pin : "scan_en"/' \
	  $(HANDOFF)/ccu_top_ss.lib > $(SCAN_ARCS_TEST)/relinked.lib
	! cmp -s $(HANDOFF)/ccu_top_ss.lib $(SCAN_ARCS_TEST)/relinked.lib
	sed '/pin("scan_en")/,/^    }$$/s/timing_type : hold_rising/timing_type : non_seq_hold_rising/' \
	  $(HANDOFF)/ccu_top_ff.lib > $(SCAN_ARCS_TEST)/no_hold.lib
	! cmp -s $(HANDOFF)/ccu_top_ff.lib $(SCAN_ARCS_TEST)/no_hold.lib
	for view in cut relinked no_hold; do \
	  python3 scripts/check_scan_arcs.py $(SCAN_ARCS_TEST)/$$view.lib > $(SCAN_ARCS_TEST)/$$view.txt; \
	  test $$? -eq 1 || exit 1; \
	done
	grep "^FAIL .*cut.lib: cannot read: the file ends inside a group" $(SCAN_ARCS_TEST)/cut.txt
	grep "^FAIL .*relinked.lib: scan_out\[3\] has no arc from a clock" $(SCAN_ARCS_TEST)/relinked.txt
	grep "^FAIL .*no_hold.lib: scan_en has no hold check against a clock" $(SCAN_ARCS_TEST)/no_hold.txt
	@echo "scan arc check refused the cut view, the scan output without a clock arc and scan_en without hold"
