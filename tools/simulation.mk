# SIMULATION
# $(call run_simulation,TOP,FILES,OPTIONS,LOG) compiles and runs in four states, and fails on $error.
POPPY ?= poppy
run_simulation = $(POPPY) sim --top $(1) $(3) $(2) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }

# Gate-level runs take the cells' functions only.
GATE_SIMULATION_OPTIONS = -nospecify
