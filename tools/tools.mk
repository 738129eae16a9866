# tool commands and options; the rest of the flow uses only these variables

# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 4
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = timeout 3600 $(SYNTH) --run-record $(1)/run_record.json $(SYNTH_SCRIPT)

# place and route
PNR := laypnr
PNR_THREADS ?= 6
PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)

# hooks of the placer's own commands, each sourced by a stage that names it in its environment
PNR_ROUTE_REPAIR := tools/hooks/route_repair.tcl
PNR_SETTINGS := tools/hooks/repair_settings.tcl

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_TOP_RUN = $(SIM) sim --threads 2 -nospecify --top $(1)
# a bench run in at most four threads that keeps its build in the folder $(2) for the next run of the
# same sources
SIM_BENCH_RUN = $(SIM) sim --threads 2 --build-threads 2 -nospecify --cache $(2) --top $(1)

# equivalence, with the reference written by synthesis
EQUIV_TOOL := eqcheck
EQUIV_THREADS := 4
EQUIV_JOB := tools/eqcheck.sh

# hand-off views: the layout tool writes its name and libraries into the first lines of every LEF,
# Liberty and SDC, and the hand-off copies leave them out
VIEW_STAMP_STRIP := sed '1,2{/^\(\# \|\/\* \)\(generated-by\|libraries\):/d}'
