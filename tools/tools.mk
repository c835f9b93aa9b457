# TOOL VERSIONS
# They join every stage's content stamp, so a new tool release rebuilds.
TOOL_VERSIONS := $(shell gatesyn --version 2>&1 | head -1; laypnr --version 2>&1 | head -1)

# SYNTHESIS
# $(1) log file; design, sources, libraries and constraints come from the
# environment of the recipe.
synthesize = gatesyn --run-record $(basename $(1)).run.json tools/synth.tcl > $(1) 2>&1 \
  || { tail -n 30 $(1); exit 1; }

# LAYOUT
# $(1) stage script, $(2) log file. layout_run leaves the exit status to the
# caller, for cases that must fail.
layout_run = laypnr -no_splash -exit -threads $(THREADS) $(1) > $(2) 2>&1
layout = $(call layout_run,$(1),$(2)) || { tail -n 30 $(2); exit 1; }

# Router settings of the global route stage of the top and of the derivative
# top, sourced by flow/global_route.tcl. The lane keeps its layout of release
# 1.2.
PRE_GLOBAL_ROUTE_TCL_mdb_lane :=
PRE_GLOBAL_ROUTE_TCL_mdb_core := tools/global_route.tcl
PRE_GLOBAL_ROUTE_TCL_mdb_core_c16 := tools/global_route.tcl

# SIMULATION
# The testbench defines BENCH_LIST (a file list), BENCH_TOP, BENCH_SEED and
# BENCH_ARGS for its regression, and SIM_LIST, SIM_TOP, SIM_SEED and SIM_ARGS
# for a single run.
run_bench = poppy sim -f $(BENCH_LIST) --top $(BENCH_TOP) --seed $(BENCH_SEED) $$BENCH_ARGS
run_sim = poppy sim -f $(SIM_LIST) --top $(SIM_TOP) --seed $(SIM_SEED) $(SIM_ARGS)

# EQUIVALENCE
# Design, sources, netlist and settings come from the environment of the
# recipe.
equivalence = sh tools/equiv.sh

# One small module built from flags for a proof, with every register of its
# text kept. $(1) top, $(2) libraries, $(3) sources, $(4) netlist, $(5) stages
# folder, $(6) log.
synthesize_module = gatesyn --top $(1) $(addprefix --lib ,$(2)) --same-polarity --registers keep \
  --stages $(5) -o $(4) $(3) > $(6) 2>&1 || { tail -n 30 $(6); exit 1; }

# OWN CHECKS
# $(1) sources, $(2) top, $(3) defines, $(4) plusargs, $(5) log. The
# simulator runs in four states from an unknown start, with the timing
# blocks of the cell models off.
check_sim = poppy sim -nospecify $(addprefix +define+,$(3)) $(1) $(4) --top $(2) --seed 1 > $(5) 2>&1
