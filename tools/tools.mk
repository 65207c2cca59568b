# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck
POPPY ?= poppy
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# SYNTHESIS
# $(call run_synthesis,OUT_DIR,SDC,RTL_FILES)
# SYNTH_MACROS, where set, names the memories whose views synthesis reads.
run_synthesis = $(if $(SYNTH_MACROS),SYNTH_MACROS='$(SYNTH_MACROS)') $(GATESYN) --run-record $(1)/run_record.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { grep -v SV-265 $(1)/synth.log | tail -n 20; exit 1; }

# LAYOUT
# The flow's own synthesis step is skipped: its two inputs are marked up to date with -o, and the netlist comes
# from SYNTH_NETLIST_FILES. DONT_USE_CELLS goes on the command line because the platform sets it with '='.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(BUILD)) \
	SAWFISH_NETLIST=$(abspath $(NETLIST)) \
	OPENROAD_EXE=$(LAYPNR) \
	DONT_USE_CELLS='$(FLOW_DONT_USE_CELLS)' \
	-o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# The router's tree builder spends skew on timing unless bounded; a bound of 0 asks for no skew on purpose,
# so that every offset is one that the flow adds and lists.
FLOW_MAKE += CLOCK_TREE_EXTRA_ARGS='-max_skew 0'

# $(call global_route_clean,LOG) prints the final congestion table's total and fails unless it counts no
# gcell edge over the router's reserve. The total goes to the open stderr, since reopening /dev/stderr where
# it is a log file would truncate that log.
global_route_clean = sed -n '/GRT-0096/,/^Total/p' $(1) | tail -n 1 | { read -r total; echo "$$total" >&2; echo "$$total"; } \
	| grep -Eq '^Total .* 0 / +0 / +0$$'

# $(call run_layout_script,SCRIPT,LOG) runs a Tcl script on the flow's results
run_layout_script = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) CHECK_DIR=$(abspath $(CHECK_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -threads 8 $(1) > $(2) 2>&1

# EQUIVALENCE
# $(call run_reference,OUT_DIR,RTL_FILES)
run_reference = $(GATESYN) ref --top sawfish_tr \
	$(foreach lib,$(EQ_LIBS),--lib $(lib)) \
	--remove-port scan_out -o $(1)/reference.v $(2) > $(1)/reference.log 2>&1
# $(call run_equivalence,JOB_DIR) runs in the job's real folder, since eqcheck refuses symbolic links in its
# paths. Only exit 0 passes: 2 means no answer.
run_equivalence = cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > job.log 2>&1 || { tail -n 20 job.log; exit 1; }; } && tail -n 1 job.log
# $(call run_equivalence_refused,JOB_DIR) passes only where the proof finds the two designs unequal (exit 1):
# a pass, no answer (2) or a refused input fails it.
run_equivalence_refused = cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml > job.log 2>&1; status=$$?; tail -n 1 job.log; \
	test $$status = 1 || { echo "equivalence bad case: FAIL, exit $$status where 1 (not equivalent) was expected"; tail -n 20 job.log; exit 1; }; }

EQ_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(EQ_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
EQ_MACROS ?= fakeram7_256x32 fakeram_256x64 fakeram7_128x64

# $(call prepare_equivalence,NETLIST,STAGES,JOB_DIR): the netlist without its scan outputs, the stages of its
# synthesis and the job file. EQ_RENAME names a sed script that gives registers of the netlist copy the names
# that the stages give them, where a layout change put other cells in their place. Scan shift is held off, since the RTL has no scan path. The layout's netlist
# drives scan_out by assign statements, which go too, and may put the port on a header line of its own.
define prepare_equivalence
	perl -0pe 's/,\s*scan_out\s*\)/)/' $(1) | sed -e '/^ *output *\[7:0\] *scan_out *;/d' -e 's/(scan_out\[[0-9]\])/()/' -e '/^ *assign scan_out\[[0-9]\] *=/d' \
	  $(if $(EQ_RENAME),| sed -f $(abspath $(EQ_RENAME))) > $(3)/in/netlist.v
	cp -r $(2) $(3)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'sawfish_tr'" \
	  "verilog_design2_top: 'sawfish_tr'" \
	  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_apb', 'scan_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: 8" \
	  "budget_wall_s: 1800" \
	  "report_json: 'report.json'" > $(3)/job.yaml
endef
comma := ,

# TOOL CHECK
# The four tools must be on PATH, at the versions that tools/README.rst records.
.PHONY: tool-check
tool-check:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(GATESYN) --version | head -n 1
	@$(LAYPNR) -version | head -n 1
	@$(POPPY) --version | head -n 1
	@$(EQCHECK) --version | head -n 1
