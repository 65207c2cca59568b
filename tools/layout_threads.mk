# $(call run_layout_script_threads,SCRIPT,LOG,THREADS) runs a Tcl script on the flow's results as
# run_layout_script does, on THREADS threads
run_layout_script_threads = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) CHECK_DIR=$(abspath $(CHECK_DIR)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYPNR) -exit -threads $(3) $(1) > $(2) 2>&1
