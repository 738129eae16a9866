# scan chains, the scan shift simulation and the four-state reset check

.PHONY: scan-lane scan-top check-scan-lane check-scan-top test-scan check-reset-x test-reset-x

SCAN_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CHECK = $(if $(SIM_TOP_RUN),,$(error SIM_TOP_RUN is not set: tools/tools.mk names the simulator)) \
  python3 scripts/scan_shift_check.py --kit-models $(SCAN_KIT_MODELS) --simulator "$(call SIM_TOP_RUN,scan_shift_tb)"
RESET_X_RUN = $(if $(SIM_TOP_RUN),,$(error SIM_TOP_RUN is not set: tools/tools.mk names the simulator)) \
  $(call SIM_TOP_RUN,ccu_reset_x_tb) $(RESET_X_FILES)

# ccu_lane, stitched on its placement
LANE_SCAN := build/ccu_lane/pnr/3_place_scan

$(LANE_SCAN).odb $(LANE_SCAN).def $(LANE_SCAN).v $(LANE_SCAN).chains &: build/ccu_lane/pnr/3_place.odb \
    $(LANE_SETUP) flow/ccu_lane/scan.tcl flow/ccu_lane/scan_exempt.txt $(LANE_SDC)
	$(call pnr_stage,ccu_lane_3_place_scan,flow/ccu_lane/scan.tcl,$(LANE_SCAN).*,\
	  PNR_DIR=build/ccu_lane/pnr PNR_INPUT=$< SDC=constraints/ccu_lane.func.sdc)

scan-lane: $(LANE_SCAN).def
	cat build/ccu_lane/pnr/reports/3_place_scan.rpt
	grep "^chain" $(LANE_SCAN).chains

# the shift check follows the last netlist of the level
LANE_SCAN_NETLIST ?= $(LANE_SCAN).v
LANE_SCAN_CHAINS ?= $(LANE_SCAN).chains

check-scan-lane: $(LANE_SCAN_NETLIST) $(LANE_SCAN_CHAINS) scripts/scan_shift_check.py
	$(SCAN_CHECK) --netlist $(LANE_SCAN_NETLIST) --top ccu_lane --chains $(LANE_SCAN_CHAINS) \
	  --model sim/fakeram7_256x32.sv --work build/ccu_lane/scan_shift

# ccu_top, stitched on its placement through the partitions' chains
TOP_SCAN := build/ccu_top/pnr/3_place_scan

$(TOP_SCAN).odb $(TOP_SCAN).def $(TOP_SCAN).v $(TOP_SCAN).chains &: build/ccu_top/pnr/3_place.odb \
    $(TOP_SETUP) flow/ccu_top/scan.tcl flow/ccu_top/scan_exempt.txt $(TOP_SDC)
	$(call pnr_stage,ccu_top_3_place_scan,flow/ccu_top/scan.tcl,$(TOP_SCAN).*,$(TOP_ENV) PNR_INPUT=$<)

scan-top: $(TOP_SCAN).def
	cat build/ccu_top/pnr/reports/3_place_scan.rpt
	grep "^chain" $(TOP_SCAN).chains

TOP_SCAN_NETLIST ?= $(TOP_SCAN).v
TOP_SCAN_CHAINS ?= $(TOP_SCAN).chains

check-scan-top: $(TOP_SCAN_NETLIST) $(TOP_SCAN_CHAINS) $(LANE_SCAN_NETLIST) $(LANE_SCAN_CHAINS) scripts/scan_shift_check.py
	$(SCAN_CHECK) --netlist $(TOP_SCAN_NETLIST) --top ccu_top --chains $(TOP_SCAN_CHAINS) \
	  --partition ccu_lane=$(LANE_SCAN_NETLIST),$(LANE_SCAN_CHAINS) \
	  --model sim/fakeram_256x64.sv --model sim/fakeregfile_64x64.sv --model sim/fakeram7_256x32.sv \
	  --work build/ccu_top/scan_shift

# The shift check must refuse a lane netlist with one scan input left open, and one with the scan
# outputs of two chains exchanged.
test-scan: $(LANE_SCAN_NETLIST) $(LANE_SCAN_CHAINS) scripts/scan_shift_check.py
	@mkdir -p build/test_scan
	awk '/\.SI\(/ && ++count == 100 { sub(/\.SI\([^)]*\)/, ".SI()") } { print }' $(LANE_SCAN_NETLIST) > build/test_scan/cut.v
	! cmp -s $(LANE_SCAN_NETLIST) build/test_scan/cut.v
	$(SCAN_CHECK) --netlist build/test_scan/cut.v --top ccu_lane --chains $(LANE_SCAN_CHAINS) \
	  --model sim/fakeram7_256x32.sv --work build/test_scan/cut > build/test_scan/cut.txt 2>&1; test $$? -eq 1
	grep -q "^SCAN SHIFT FAIL" build/test_scan/cut.txt
	sed 's/\.Y(scan_out\[0\])/.Y(scan_swap)/; s/\.Y(scan_out\[1\])/.Y(scan_out[0])/; s/\.Y(scan_swap)/.Y(scan_out[1])/' \
	  $(LANE_SCAN_NETLIST) > build/test_scan/swapped.v
	! cmp -s $(LANE_SCAN_NETLIST) build/test_scan/swapped.v
	$(SCAN_CHECK) --netlist build/test_scan/swapped.v --top ccu_lane --chains $(LANE_SCAN_CHAINS) \
	  --model sim/fakeram7_256x32.sv --work build/test_scan/swapped > build/test_scan/swapped.txt 2>&1; test $$? -eq 1
	grep -q "^SCAN SHIFT FAIL" build/test_scan/swapped.txt
	@echo "shift check refused the cut chain and the exchanged outputs"

# four-state reset check of the RTL top
RESET_X_FILES := $(SIM_MODELS) $(RTL_FILES) tests/reset_x/ccu_reset_x_tb.sv

check-reset-x: $(RESET_X_FILES)
	@mkdir -p build/reset_x
	$(RESET_X_RUN) > build/reset_x/run.log 2>&1 || { tail -20 build/reset_x/run.log; exit 1; }
	grep -A1 "edges checked" build/reset_x/run.log
	grep -q "^RESET X PASS" build/reset_x/run.log

# A 2 ns reset leaves the port-open bits unknown, so the check must fail.
test-reset-x: $(RESET_X_FILES)
	@mkdir -p build/reset_x
	$(RESET_X_RUN) +reset_ns=2 > build/reset_x/short.log 2>&1; test $$? -eq 1
	grep -q "^RESET X FAIL" build/reset_x/short.log
	grep "edges checked" build/reset_x/short.log
	@echo "reset check refused the 2 ns reset"
