# Checks for continuous integration

.PHONY: ci ci-flow-faults equiv-slice equiv-fault early-slice early-top \
        scan-sim scan-sim-fault xcheck xcheck-fault ci-model ci-function ci-function-slice ci-function-top \
        ci-function-eco2

# The gate runs at the end of placement at both levels.
$(SLICE)/place.sig $(TOP)/place.sig: flow/checks.tcl

# ---------------------------------------------------------------- gate faults
# Each fault breaks a copy of the placed slice in one way; the gate must
# fail, and on the check that the fault is meant for.
FAULTS = $(BUILD)/flow_faults
GATE_FAULTS = sdc_pattern:constraints_match_the_design unconstrained:constraint_gaps \
  supply:supply_pins_on_VDD_and_VSS macro_grid:pins_on_tracks macro_overlap:macros_apart \
  macro_outside:inside_the_core

$(FAULTS)/sdc_pattern.sdc: constraints/agu_slice.sdc
	@mkdir -p $(@D)
	@{ cat $<; echo 'set_load 4 [get_ports {sec_dat[*]}]'; } > $@

$(FAULTS)/unconstrained.sdc: constraints/agu_slice.sdc
	@mkdir -p $(@D)
	@grep -v '^budget output 500 \[get_ports err\]' $< > $@
	@! cmp -s $< $@

ci-flow-faults: $(SLICE)/place.odb $(FAULTS)/sdc_pattern.sdc $(FAULTS)/unconstrained.sdc
	@failed=0; \
	for entry in $(GATE_FAULTS); do \
	  fault=$${entry%%:*}; check=$$(echo $${entry#*:} | tr _ ' '); \
	  sdc=constraints/agu_slice.sdc; \
	  if [ -f $(FAULTS)/$$fault.sdc ]; then sdc=$(FAULTS)/$$fault.sdc; fi; \
	  mkdir -p $(FAULTS)/$$fault; \
	  DESIGN=agu_slice LEVEL_DIR=$(FAULTS)/$$fault STAGE=place STAGE_INPUT=$(SLICE)/place.odb \
	  SDC_FILE=$$sdc GATE_FAULT=$$fault \
	  $(PNR) -log $(FAULTS)/$$fault/gate.log scripts/gate_fault.tcl > /dev/null 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "^FAIL .*$$check" $(FAULTS)/$$fault/place_checks.txt; then \
	    echo "pass  $$fault: the gate failed (exit $$status) on: $$(grep -m1 "^FAIL .*$$check" $(FAULTS)/$$fault/place_checks.txt | cut -c7-)"; \
	  else \
	    echo "FAIL  $$fault: exit $$status, no failed check '$$check'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------- equivalence
# The placed, stitched slice against the RTL, in functional mode
EQUIV_SLICE = EQUIV_RTL="$(SLICE_RTL)" EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_CLOCKS=clk \
  EQUIV_SCAN_OUTPUTS=scan_out EQUIV_BUDGET_S=900

$(SLICE)/place.v: $(SLICE)/place.odb scripts/stage_netlist.tcl
	@STAGE_INPUT=$< NETLIST=$@ $(PNR) scripts/stage_netlist.tcl > $(SLICE)/place_netlist.log 2>&1 \
	  || { tail -5 $(SLICE)/place_netlist.log; exit 1; }

equiv-slice: $(SLICE)/place.v
	@$(EQUIV_SLICE) $(EQUIV) $(SLICE) agu_slice $< equiv

# The gate in front of an output port's buffer changes function: the proof must
# find the difference.
$(SLICE)/place_fault.v: $(SLICE)/place.v scripts/change_gate.py
	@python3 scripts/change_gate.py $< $@ err rd_valid ring_out_valid ring_in_ready sec_valid strip_ready

equiv-fault: $(SLICE)/place_fault.v
	@$(EQUIV_SLICE) $(EQUIV) $(SLICE) agu_slice $< equiv_fault; status=$$?; \
	if [ $$status -eq 1 ]; then echo "pass  the changed netlist was found not equivalent"; \
	else echo "FAIL  the changed netlist ended with exit $$status, not 1"; exit 1; fi

# ---------------------------------------------------------------- scan shift
# Every chain of both levels' final netlists (those that flat timing reads),
# with lengths and inversions traced from the netlists.  The top's chains
# are stitched again by clock leaf after its tree, so its placed netlist no
# longer holds them.
SCAN = $(CHECKED_TOP)/scan
SCAN_SIM = SIM_MODELS=$(BUILD)/sim_models $(SCAN_SHIFT)

$(SCAN)/agu_slice.chains: $(FLAT)/agu_slice.v scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py trace $< agu_slice --out $@

$(SCAN)/agu_top.chains: $(FLAT)/agu_top.v $(FLAT)/agu_slice.v scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py trace $< agu_top --block $(FLAT)/agu_slice.v agu_slice --out $@

scan-sim: $(SCAN)/agu_slice.chains $(SCAN)/agu_top.chains tests/scan/scan_tb.sv
	@$(SCAN_SIM) scan_slice_tb $(SCAN)/agu_slice.chains $(SCAN)/agu_slice.log $(FLAT)/agu_slice.v
	@$(SCAN_SIM) scan_top_tb $(SCAN)/agu_top.chains $(SCAN)/agu_top.log $(FLAT)/agu_top.v $(FLAT)/agu_slice.v

# One stitch of the slice cut halfway along: the trace must refuse the copy,
# and the shift, which takes the chain's figures from the whole netlist,
# must fail on it.
$(SCAN)/final_cut.v: $(FLAT)/agu_slice.v scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py cut $< agu_slice --out $@

scan-sim-fault: $(SCAN)/final_cut.v $(SCAN)/agu_slice.chains tests/scan/scan_tb.sv
	@if python3 scripts/scan_chains.py trace $(SCAN)/final_cut.v agu_slice --out $(SCAN)/cut.chains; then \
	  echo "FAIL  the trace took the cut chain"; exit 1; fi
	@if $(SCAN_SIM) scan_slice_tb $(SCAN)/agu_slice.chains $(SCAN)/cut.log $(SCAN)/final_cut.v; then \
	  echo "FAIL  the shift passed the cut chain"; exit 1; fi
	@echo "pass  the trace and the shift both failed on the cut chain"

# ---------------------------------------------------------------- unknowns
# Four-state simulation of the RTL through reset with idle inputs
XCHECK = $(CHECKED_TOP)/xcheck
XCHECK_RTL ?= $(RTL)
XCHECK_SOURCES = $(XCHECK_RTL) sim/fakeram7_64x256.sv tests/xcheck/xcheck_tb.sv $(XCHECK_RUN)

xcheck: $(XCHECK_SOURCES) tests/xcheck/xcheck_resets.sv
	@XCHECK_RTL="$(XCHECK_RTL)" $(XCHECK_RUN) tests/xcheck/xcheck_resets.sv $(XCHECK)/xcheck.log

# Without cfg_rst_n the register port's handshake stays unknown and the
# STATUS read goes unanswered; without rst_n the core's outputs are unknown.
xcheck-fault: $(XCHECK_SOURCES) tests/cases/xcheck_no_cfg_reset.sv tests/cases/xcheck_no_core_reset.sv
	@failed=0; \
	for entry in no_cfg_reset:"STATUS read not acknowledged\|reg_ack unknown" no_core_reset:"_valid unknown"; do \
	  case=$${entry%%:*}; sign=$${entry#*:}; \
	  if $(XCHECK_RUN) tests/cases/xcheck_$$case.sv $(XCHECK)/$$case.log > $(XCHECK)/$$case.txt; then \
	    echo "FAIL  $$case: the check passed"; failed=$$((failed + 1)); \
	  elif grep -q "$$sign" $(XCHECK)/$$case.log; then \
	    echo "pass  $$case: the check failed: $$(grep -m1 "$$sign" $(XCHECK)/$$case.log)"; \
	  else \
	    echo "FAIL  $$case: the check failed, but not on '$$sign'"; cat $(XCHECK)/$$case.txt; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# ---------------------------------------------------------------- early sign-off
# Constraints and taps of each level before routing: the slice on its placed
# layout, the top on its netlist, with the slice's views of this build
EARLY = $(BUILD)/signoff

early-slice: $(SLICE)/place.odb
	signoff run signoff/agu_slice.toml --early $(SLICE)/place.def --out $(EARLY)/early_slice -j 4

early-top: $(TOP)/synth.v $(SLICE_VIEWS)
	signoff run signoff/agu_top.toml --early $(TOP)/synth.v -D build=$(BUILD) --out $(EARLY)/early_top -j 4

# ---------------------------------------------------------------- ci
# Steps in order; the first failure ends the run.  Each step's output goes
# to its log, and its last lines to the terminal.
CI = $(BUILD)/ci
CI_STEPS = ci-model ci-function place-slice equiv-slice early-slice early-top \
  check-slice check-floorplan-bad
# Mutants run on the last ECO's patched RTL alone, which holds release
# 1.2's RTL with both changes: the top's mutants reach into the slices too,
# and one such run takes 10 to 27 minutes, more than CI can spend twice.
# The RTL of release 1.2 and of ECO 1 is frozen, and their mutants were
# judged in their release runs; ECO 2's bench holds ECO 1's runs, so CI
# runs the function checks of release 1.2's top and of ECO 2's.
# Coverage runs from RTL freeze on.
CI_SLICE_CHECKS ?= lock,design,bench,coverage
CI_TOP_CHECKS ?= lock,design,bench,coverage
CI_ECO2_CHECKS ?= lock,design,bench,coverage,mutants

ci-model: $(ECO2_DESIGN)
	python3 model/test_agu_model.py
	python3 $(ECO2_SRC)/model/test_agu_model.py

# The three configurations' function checks side by side, each with its
# own log; the step fails if any of them fails.
ci-function: $(ECO2_DESIGN)
	@mkdir -p $(CI); status=0; pids=""; \
	for config in slice top eco2; do \
	  $(MAKE) --no-print-directory ci-function-$$config > $(CI)/ci-function-$$config.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do \
	  wait $$pid || status=1; \
	done; \
	for config in slice top eco2; do \
	  echo "ci-function-$$config: $$(tail -n 1 $(CI)/ci-function-$$config.log)"; \
	done; \
	exit $$status

ci-function-slice:
	signoff run signoff/agu_slice.toml --only $(CI_SLICE_CHECKS) --out $(EARLY)/ci_slice_function -j 4

ci-function-top:
	signoff run signoff/agu_top.toml --only $(CI_TOP_CHECKS) --out $(EARLY)/ci_top_function -j 4

ci-function-eco2: $(ECO2_DESIGN)
	signoff run signoff/agu_top_eco2.toml --only $(CI_ECO2_CHECKS) --out $(EARLY)/ci_eco2_function -j 4

ci:
	@mkdir -p $(CI)
	@passed=0; failed=0; left=$(words $(CI_STEPS)); start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  left=$$((left - 1)); begun=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step > $(CI)/$$step.log 2>&1; status=$$?; \
	  seconds=$$(( $$(date +%s) - begun )); \
	  tail -n 4 $(CI)/$$step.log | sed 's/^/    /'; \
	  if [ $$status -eq 0 ]; then \
	    passed=$$((passed + 1)); echo "pass  $$step ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$step ($$seconds s, exit $$status); log in $(CI)/$$step.log"; break; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$left -gt 0 ] && [ $$failed -gt 0 ]; then echo "$$passed passed, $$failed failed, $$left skipped"; \
	else echo "$$passed passed, $$failed failed"; fi; \
	test $$failed -eq 0
