# Equivalence of the ECO's layout with the patched RTL, by eqcheck

# Sign-off's equivalence leaves the CRC registers undecided against the resynthesized netlist,
# whose parity trees synthesis rebuilt, so eqcheck proves the ECO's netlist against the patched
# RTL, with the resynthesis stages as hints, in the job of the partition's CI proof.
ECO_CRD_EQ = $(ECO_CRD_BUILD)/eqcheck
ECO_CRD_EQ_REAL = $(abspath $(shell readlink -m $(ECO_CRD_BUILD)))/eqcheck
ECO_CRD_EQ_LIBS = $(addprefix --lib ,$(PORT_SS_LIBS) $(PORT_MACRO_LIBS))

# $(1): folder, $(2): netlist
eco_crd_eq = rm -rf $(1); mkdir -p $(1)/in; \
	gatesyn ref --top arb_port $(ECO_CRD_EQ_LIBS) --remove-port scan_out -o $(1)/in/ref.v \
		$(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_CRD_DESIGN)'))['files']))" 2>/dev/null) \
		> $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; echo "eco: the reference of the patched RTL failed"; exit 1; }; \
	cp -r $(ECO_CRD_REAL)/synth_stages $(1)/in/stages; \
	python3 tools/eqcheck_arb_port.py --netlist $(2) --folder $(1) --job tools/eqcheck_arb_port.yaml \
		--threads $(PORT_THREADS) $(ECO_CRD_EQ_LIBS) > $(1)/run.log 2>&1

.PHONY: eco-crd-due-eqcheck eco-crd-due-eqcheck-fails
# Like the own checks, it takes what the flow has built and fails on what is missing.
ECO_CRD_EQ_NETLIST ?= $(ECO_CRD_PORT)/7_eco.v
eco_crd_eq_inputs = for file in $(ECO_CRD_DESIGN) $(ECO_CRD_EQ_NETLIST) $(ECO_CRD_PORT)/1_synth.v; do \
	test -f $$file || { echo "eco: $$file is missing; run make eco-crd-due"; exit 1; }; done
eco-crd-due-eqcheck:
	@$(eco_crd_eq_inputs)
	@echo "eco: proving $(ECO_CRD_EQ_NETLIST) against the patched RTL"
	@$(call eco_crd_eq,$(ECO_CRD_EQ_REAL)/ok,$(ECO_CRD_EQ_NETLIST)); status=$$?; \
		grep -h "Verdict:" $(ECO_CRD_EQ_REAL)/ok/run.log | sed 's/^.*Verdict: /eco: /' | cut -c1-160; \
		if [ $$status -ne 0 ]; then echo "eco: FAIL, eqcheck exit $$status, log in $(ECO_CRD_EQ_REAL)/ok"; exit 1; fi
	@echo "eco: PASS, the ECO's netlist equals the patched RTL"

# The proof must refuse the netlist with the next-state terms of classes 3 and 4 swapped at their registers
eco-crd-due-eqcheck-fails:
	@$(eco_crd_eq_inputs)
	@mkdir -p $(ECO_CRD_EQ_REAL)
	@sed -e 's/\.D(eco_crd_due_net_d_3)/.D(eco_crd_due_net_swap_a)/; s/\.D(eco_crd_due_net_d_4)/.D(eco_crd_due_net_d_3)/; s/\.D(eco_crd_due_net_swap_a)/.D(eco_crd_due_net_d_4)/' \
		$(ECO_CRD_EQ_NETLIST) > $(ECO_CRD_EQ_REAL)/swapped.v
	@if cmp -s $(ECO_CRD_EQ_NETLIST) $(ECO_CRD_EQ_REAL)/swapped.v; then echo "eco: the terms to swap were not found"; exit 1; fi
	@if $(call eco_crd_eq,$(ECO_CRD_EQ_REAL)/bad,$(ECO_CRD_EQ_REAL)/swapped.v); then cat $(ECO_CRD_EQ_REAL)/bad/run.log; \
		echo "eco: the proof passed a netlist with two terms swapped"; exit 1; fi
	@grep -h "Verdict:" $(ECO_CRD_EQ_REAL)/bad/run.log | sed 's/^.*Verdict: /eco: /' | cut -c1-160
	@grep -q "Verdict: NOT-EQUIVALENT" $(ECO_CRD_EQ_REAL)/bad/run.log
	@echo "eco: the proof refuses the netlist with two terms swapped, as it must"
