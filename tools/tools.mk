# Synthesis and layout tools

SYNTH_EXE ?= gatesyn
PNR_EXE ?= $(shell command -v laypnr)
PNR = $(PNR_EXE) -exit -no_init -threads $(THREADS)

# Synthesize at the SS corner with the units kept apart. The grade gives its effort and the derived
# SRAM views.
SYNTH_EFFORT ?=
SYNTH_MACRO_VIEWS ?=
SYNTH_MACRO_DEPS ?=
$(NETLIST): $(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SYNTH_MACRO_DEPS)
	@echo "synth: $(words $(RTL)) files, units $(UNITS)"
	mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_MACRO_VIEWS=$(SYNTH_MACRO_VIEWS) \
	  DESIGN_NAME=$(DESIGN_NAME) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(RTL)" \
	  SYNTH_UNITS="$(UNITS)" $(SYNTH_EXE) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log

# Clock tree options of the router's own. A -max_skew of 0 builds a balanced tree with no skew on
# purpose, and keeps timing repair from reshaping it later.
PNR_CTS_ARGS := -buf_list {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 0
