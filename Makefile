# Chard-CCU implementation flow
SHELL := /bin/bash
.DEFAULT_GOAL := help

include mk/common.mk
include tools/tools.mk
include mk/synth.mk mk/pnr.mk mk/scan.mk mk/model.mk mk/handoff.mk
include mk/mutants.mk

LEVELS := ccu_lane ccu_top

.PHONY: help ci check-lock check-function check-early signoff

help:
	@echo "make ci        checks run on every landing (about 20 minutes)"
	@echo "make model     protocol models, outside CI"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# checks run on every landing, one make target a step, in this order
CI_STEPS := check-designs test-cells function-lane function-top synth-lane place-ci-lane \
  check-floorplan-lane test-check-floorplan equiv-place-lane early-lane synth-top floorplan-ci-top \
  check-floorplan-ci-top test-check-floorplan-top early-top test-clock-gate-case check-reset-x test-reset-x \
  model-reference

.PHONY: ci ci-steps function-lane function-top place-ci-lane equiv-place-lane early-lane early-top

ci-steps:
	@echo $(CI_STEPS)

ci: $(CI_STEPS)

SIGNOFF_FUNCTION := lock,design,bench,coverage,mutants

function-lane:
	signoff run signoff/ccu_lane.toml --only $(SIGNOFF_FUNCTION) -j 8 --out build/signoff_ci/ccu_lane

function-top:
	signoff run signoff/ccu_top.toml --only $(SIGNOFF_FUNCTION) -j 8 --out build/signoff_ci/ccu_top

# the partition through global placement and scan stitching
place-ci-lane: scan-lane

equiv-place-lane: place-ci-lane
	$(MAKE) --no-print-directory equiv-lane EQ_NETLIST=build/ccu_lane/pnr/3_place_scan.v

early-lane: place-ci-lane
	signoff run signoff/ccu_lane.toml --early build/ccu_lane/pnr/3_place_scan.def --out build/signoff_ci/ccu_lane.early

early-top: synth-top
	signoff run signoff/ccu_top.toml --early build/ccu_top/synth/ccu_top.v --out build/signoff_ci/ccu_top.early

# the README's picture, drawn from the merged GDS of the top: placed cells, memories and partitions
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
doc/images/ccu_top.png: build/ccu_top/final/ccu_top.gds scripts/gds_picture.py
	$(KLAYOUT_PYTHON) scripts/gds_picture.py $< $@ --partitions ccu_lane \
	  --macro-lefs $(addprefix $(PLATFORM_DIR)/lef/,fakeram7_256x32.lef fakeram_256x64.lef fakeregfile_64x64.lef)

# sign-off's workload power of the final layouts by cell class, from the instance table of each level's
# power check
LANE_POWER_TABLE := build/signoff/ccu_lane/power/instances.tsv
TOP_POWER_TABLE := build/signoff/ccu_top/power/instances.tsv
.PHONY: report-power-classes test-power-classes
report-power-classes: build/ccu_lane/final/ccu_lane.def build/ccu_top/final/ccu_top.def $(LANE_POWER_TABLE) $(TOP_POWER_TABLE)
	python3 scripts/cell_classes.py build/ccu_lane/final/ccu_lane.def $(addprefix --macro ,$(LANE_MACROS)) --power $(LANE_POWER_TABLE)
	python3 scripts/cell_classes.py build/ccu_top/final/ccu_top.def $(addprefix --macro ,$(TOP_MACROS) ccu_lane) --power $(TOP_POWER_TABLE)

# the power report must refuse a table with a row cut short and one with an instance the layout lacks
test-power-classes: build/ccu_lane/final/ccu_lane.def $(LANE_POWER_TABLE)
	@mkdir -p build/test_power
	sed '2s/\t[^\t]*$$//' $(LANE_POWER_TABLE) > build/test_power/cut.tsv
	! python3 scripts/cell_classes.py build/ccu_lane/final/ccu_lane.def $(addprefix --macro ,$(LANE_MACROS)) \
	  --power build/test_power/cut.tsv > build/test_power/cut.txt 2>&1
	grep -q "cannot read" build/test_power/cut.txt
	sed '2s/^[^\t]*/no_such_instance/' $(LANE_POWER_TABLE) > build/test_power/stranger.tsv
	! python3 scripts/cell_classes.py build/ccu_lane/final/ccu_lane.def $(addprefix --macro ,$(LANE_MACROS)) \
	  --power build/test_power/stranger.tsv > build/test_power/stranger.txt 2>&1
	grep -q "not in build/ccu_lane/final/ccu_lane.def" build/test_power/stranger.txt
	@echo "power report refused the cut row and the unknown instance"

# the three worst setup and hold paths of each mode at SS and FF, from each level's sign-off reports
.PHONY: report-worst-paths test-worst-paths
report-worst-paths: scripts/worst_paths.py
	python3 scripts/worst_paths.py build/signoff/ccu_lane build/signoff/ccu_top --output build/signoff/worst_paths.txt

# the listing must refuse a report cut inside a path, a missing report and an unknown line in the time
# borrowing that follows a latch path, with exit 1 and its message
WORST_PATHS_TEST := build/test_worst_paths
test-worst-paths: scripts/worst_paths.py
	rm -rf $(WORST_PATHS_TEST)
	for copy in cut missing; do \
	  mkdir -p $(WORST_PATHS_TEST)/$$copy && rsync -a --include='*/' --include='setup.rpt' --include='hold.rpt' --exclude='*' \
	    build/signoff/ccu_lane/timing/ $(WORST_PATHS_TEST)/$$copy/timing/ || exit 1; \
	done
	awk '/^Startpoint:/ { paths++ } paths == 2 && ++lines > 20 { exit } { print }' \
	  build/signoff/ccu_lane/timing/func/SS/setup.rpt > $(WORST_PATHS_TEST)/cut/timing/func/SS/setup.rpt
	rm $(WORST_PATHS_TEST)/missing/timing/shift/FF/hold.rpt
	status=0; python3 scripts/worst_paths.py $(WORST_PATHS_TEST)/cut > $(WORST_PATHS_TEST)/cut.txt 2>&1 || status=$$?; \
	  cat $(WORST_PATHS_TEST)/cut.txt; test $$status -eq 1
	grep -q "cut/timing/func/SS/setup.rpt:[0-9]*: the path ends before its slack line" $(WORST_PATHS_TEST)/cut.txt
	status=0; python3 scripts/worst_paths.py $(WORST_PATHS_TEST)/missing > $(WORST_PATHS_TEST)/missing.txt 2>&1 || status=$$?; \
	  cat $(WORST_PATHS_TEST)/missing.txt; test $$status -eq 1
	grep -q "missing/timing/shift/FF/hold.rpt: missing" $(WORST_PATHS_TEST)/missing.txt
	mkdir -p $(WORST_PATHS_TEST)/borrow && rsync -a --include='*/' --include='setup.rpt' --include='hold.rpt' --exclude='*' \
	  build/signoff/ccu_top/timing/ $(WORST_PATHS_TEST)/borrow/timing/
	grep -q "^max time borrow " $(WORST_PATHS_TEST)/borrow/timing/shift/FF/setup.rpt
	sed -i '0,/^max time borrow /s//max time lent /' $(WORST_PATHS_TEST)/borrow/timing/shift/FF/setup.rpt
	status=0; python3 scripts/worst_paths.py $(WORST_PATHS_TEST)/borrow > $(WORST_PATHS_TEST)/borrow.txt 2>&1 || status=$$?; \
	  cat $(WORST_PATHS_TEST)/borrow.txt; test $$status -eq 1
	grep -q "borrow/timing/shift/FF/setup.rpt:[0-9]*: cannot read the line 'max time lent" $(WORST_PATHS_TEST)/borrow.txt
	@echo "worst path listing refused the cut report, the missing one and an unknown line of a latch's time borrowing"

# placed cells of the final layouts by class, against the synthesized counts
.PHONY: report-cell-classes
report-cell-classes: build/ccu_lane/final/ccu_lane.def build/ccu_top/final/ccu_top.def
	python3 scripts/cell_classes.py build/ccu_lane/final/ccu_lane.def $(addprefix --macro ,$(LANE_MACROS)) \
	  --synthesized $$(python3 scripts/cell_classes.py --count-netlist build/ccu_lane/synth/ccu_lane.v)
	python3 scripts/cell_classes.py build/ccu_top/final/ccu_top.def $(addprefix --macro ,$(TOP_MACROS) ccu_lane) \
	  --synthesized $$(python3 scripts/cell_classes.py --count-netlist build/ccu_top/synth/ccu_top.v)
