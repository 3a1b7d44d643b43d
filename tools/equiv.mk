# Equivalence of the placed netlist with the RTL

EQUIV_EXE ?= eqcheck
EQUIV_LAYOUT ?= $(RESULTS)/3_3_place_gp.odb

# The checker refuses symbolic links and inputs in its own folder, so it runs in the real build
# folder with its inputs one level below
EQUIV_DIR = $(shell realpath -m $(BUILD))/equiv
EQUIV_IN = $(EQUIV_DIR)/in
EQUIV_HINTS = $(shell realpath -m $(SYNTH_DIR))/stages
EQUIV_CELL_LIBS = $(CELL_LIBS_slow) $(ADDITIONAL_LIBS)
EQUIV_REF_LIBS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(ADDITIONAL_LIBS)

.PHONY: equiv equiv-inputs equiv-fails

# Write the placed netlist, and a copy without the scan outputs that the RTL ties low
$(EQUIV_IN)/net.v: $(EQUIV_LAYOUT) flow/write_netlist.tcl flow/read_layout.tcl
	mkdir -p $(EQUIV_IN)
	$(LAYOUT_ENV) LAYOUT=$(EQUIV_LAYOUT) NETLIST_OUT=$(EQUIV_DIR)/placed.v NETLIST_NO_SCAN_OUT=$@ \
	  $(PNR) flow/write_netlist.tcl

# Write the RTL as the reference, without the scan outputs
$(EQUIV_IN)/ref.v: $(RTL) tools/equiv.mk
	mkdir -p $(EQUIV_IN)
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_REF_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_IN)/ref.findings -o $@ $(RTL)
	@echo "equiv: reference findings by kind:" $$(cut -d' ' -f1 $(EQUIV_IN)/ref.findings | sort | uniq -c)

$(EQUIV_DIR)/job.yaml: tools/equiv_job.yaml tools/equiv.mk
	mkdir -p $(EQUIV_DIR)
	sed -e "s|@TOP@|$(DESIGN_NAME)|" -e "s|@HINTS@|$(EQUIV_HINTS)|" -e "s|@THREADS@|$(THREADS)|" \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_CELL_LIBS),'$(lib)',)|" -e "s|,\]|]|" $< > $@

equiv-inputs: $(EQUIV_IN)/net.v $(EQUIV_IN)/ref.v $(EQUIV_DIR)/job.yaml

# Prove the netlist equal to the RTL; only exit 0 passes, and 2 (no answer) fails
equiv: equiv-inputs
	@echo "equiv: $(EQUIV_LAYOUT) against the RTL in $(EQUIV_DIR)"
	@start=$$(date +%s); \
	cd $(EQUIV_DIR); \
	rm -f report.json eqcheck.log; \
	status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Verdict" run.log | sed 's/^.*\] /equiv: /' || true; \
	seconds=$$(( $$(date +%s) - start )); \
	case $$status in \
	  0) echo "equiv: PASS netlist equal to the RTL in $$seconds s";; \
	  1) echo "equiv: FAIL not equivalent, after $$seconds s (see $(EQUIV_DIR)/eqcheck.log)"; exit 1;; \
	  2) echo "equiv: FAIL no answer within the budget, after $$seconds s"; exit 1;; \
	  *) echo "equiv: FAIL the check did not run (exit $$status), see $(EQUIV_DIR)/run.log"; exit 1;; \
	esac

# The same proof must fail on the netlist with one gate changed
EQUIV_FAULT_DIR = $(EQUIV_DIR)/fault

equiv-fails: equiv-inputs
	rm -rf $(EQUIV_FAULT_DIR)
	mkdir -p $(EQUIV_FAULT_DIR)/in
	cp $(EQUIV_IN)/ref.v $(EQUIV_IN)/ref.v.boxes $(EQUIV_FAULT_DIR)/in/
	sed -f tests/cases/netlist_fault.sed $(EQUIV_IN)/net.v > $(EQUIV_FAULT_DIR)/in/net.v
	@if cmp -s $(EQUIV_IN)/net.v $(EQUIV_FAULT_DIR)/in/net.v; then \
	  echo "equiv-fails: the fault changed nothing in the netlist"; exit 1; \
	fi
	cp $(EQUIV_DIR)/job.yaml $(EQUIV_FAULT_DIR)/job.yaml
	@cd $(EQUIV_FAULT_DIR); \
	status=0; $(EQUIV_EXE) --config job.yaml > run.log 2>&1 || status=$$?; \
	grep -h "Found difference for\|Verdict" run.log | sed 's/^.*\] /equiv-fails: /' || true; \
	if [ $$status -ne 1 ]; then \
	  echo "equiv-fails: the changed netlist gave exit $$status, not a difference"; exit 1; \
	fi
	@echo "equiv-fails: the changed netlist was found different, as it must be"
