# Four-state reset run of the RTL

FOURSTATE_DIR = $(BUILD)/fourstate
FOURSTATE_SIM = poppy sim --top fourstate_tb --seed 1 --threads $(THREADS)
FOURSTATE_FILES = $(RTL) $(wildcard tb/sram/*.v) tb/cells/ICGx2_ASAP7_75t_L.v tests/fourstate_tb.sv

# Group row state kept only in an SRAM, which reads as unknown after reset
FOURSTATE_BAD_FILES = tests/cases/fourstate_bad.v rtl/prq_reset_sync.v rtl/prq_sram_256x34.v \
  tb/sram/fakeram7_256x34.v tests/fourstate_tb.sv

.PHONY: fourstate fourstate-fails

# No control output may be unknown once the reset of its domain has acted
fourstate:
	mkdir -p $(FOURSTATE_DIR)
	$(FOURSTATE_SIM) $(FOURSTATE_FILES) 2>&1 | tee $(FOURSTATE_DIR)/run.log
	@grep -q "^fourstate: PASS" $(FOURSTATE_DIR)/run.log || { echo "fourstate: FAIL no verdict"; exit 1; }

fourstate-fails:
	mkdir -p $(FOURSTATE_DIR)
	@if $(FOURSTATE_SIM) $(FOURSTATE_BAD_FILES) > $(FOURSTATE_DIR)/bad.log 2>&1; then \
	  tail -3 $(FOURSTATE_DIR)/bad.log; \
	  echo "fourstate-fails: the bad case passed"; exit 1; \
	fi
	@grep -m 3 "is x\|is z" $(FOURSTATE_DIR)/bad.log || true
	@grep -q "fourstate: FAIL .* unknown control outputs" $(FOURSTATE_DIR)/bad.log || { \
	  tail -5 $(FOURSTATE_DIR)/bad.log; echo "fourstate-fails: the bad case stopped without a verdict"; exit 1; }
	@echo "fourstate-fails: the bad case showed unknown control outputs, as it must"
