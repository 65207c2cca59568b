# RELEASE 1.1 ECO
# The patch applies to a copy of the frozen RTL, model and bench, which is synthesized by the same script
# as release 1.0.
ECO_PATCH := eco/capture_training.patch
ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_SYNTH_BUILD := $(ECO_BUILD)/flow
ECO_NETLIST := $(ECO_SYNTH_BUILD)/synth/$(DESIGN).v

.PHONY: eco-source eco-synth

eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(ECO_PATCH) $(RTL_FILES) $(wildcard model/*.sv tb/*.sv tb/*.svh)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -s -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-synth: $(ECO_SOURCE)/.applied
	$(MAKE) --no-print-directory synth BUILD=$(ECO_SYNTH_BUILD) RTL_FILES="$(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))"
