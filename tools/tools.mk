THREADS = 6

# synthesis maps against the faster speed grade's constraints
SYNTH_GRADE = 140

SYNTH = gatesyn tools/synth.tcl
PNR = laypnr -no_init -exit
EQUIV = tools/equiv.sh

# the constraints' port budgets read a procedure that lies beside the sign-off
# command
SIGNOFF_HELPERS = $(patsubst %/bin,%,$(patsubst %/,%,$(dir $(realpath $(shell command -v signoff)))))

# $(call synthesize,LEVEL,TOP,FILE_LIST,OUT,MORE)
synthesize = $(SYNTH) level $(1) top $(2) files $(3) out $(4) \
	sdc constraints/$(1)/func.sdc grade $(SYNTH_GRADE) threads $(THREADS) $(5) \
	sdc_dir $(or $(SIGNOFF_HELPERS),$(error the sign-off command is not installed))

# the layout tool's tree builder spends skew on timing unless bounded; the
# bound is its own option, which the clock tree stages take from here
export CTS_ARGS = -max_skew 0.15

# the layout tool's hold repair also pads ends that already meet its margin
# unless told to mend only the ends that miss it
export HOLD_REPAIR_ARGS = -hold_missed_only

# The top's cells cover an eighth of its free core, so its repairs may spend
# area on period. At the default price the layout tool's setup repair stopped
# 0.01 to 0.05 ns short on the input port paths into the bridge's core half
# at 140 MHz and named this setting as the way on.
export TOP_OPT_CONFIG = -area_per_period 20

# inferred clock gates get their test enable after synthesis
CONNECT_TEST_ENABLE = python3 tools/test_enable.py

# the team's tools come with the machine, not from a package
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck poppy; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
