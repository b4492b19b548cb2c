# Top-level smoke test on the synthesized netlist of each variant. Every
# variant is run before the target fails on any of them.
NETLIST_TEST ?= basic
NETLIST_TIME_LIMIT ?= 14400
NETLIST_JOBS ?= 2

.PHONY: netlist-smoke

netlist-smoke: model $(foreach v,$(VARIANTS),$(BUILD)/synth/top_$(v).json)
	status=0; for variant in $(VARIANTS); do \
	  L1T_BUILD=$(abspath $(BUILD)) L1T_JOBS=$(NETLIST_JOBS) tb/netlist/run.sh --variant $$variant \
	    --json $(BUILD)/synth/top_$$variant.json --test $(NETLIST_TEST) --time-limit $(NETLIST_TIME_LIMIT) || status=1; \
	done; exit $$status
