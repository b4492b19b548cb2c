# Four-state run on a copy of the RTL whose decision output register has no
# reset. It passes only when the run fails on the unknown decision pin.
.PHONY: fourstate-negative

fourstate-negative:
	L1T_BUILD=$(abspath $(BUILD)) tb/fourstate/negative.sh
