# Equivalence of the trunk with release 2.4's RTL

# The partition's netlist is synthesized from the present RTL and from release 2.4's RTL at LOOKAHEAD
# 5 and at 2, and eqcheck proves each pair equal register by register. Release 2.4's RTL is rebuilt
# from the commit that made it, whose own make and synthesis script synthesize it. Both values are
# proved, because the window's count, pointer and read pick are shared between the plain window at 5
# and the rotation at 2. The tile reads the partition as a black box.
RELEASE_24 = b3e5621
RELEASE_EQ_VALUES = 5 2
RELEASE_EQ = build/release_eq
RELEASE_EQ_REAL = $(abspath $(shell readlink -m $(RELEASE_EQ)))
RELEASE_EQ_LIBS = $(PORT_SS_LIBS) $(PORT_MACRO_LIBS)
release_eq_design = $$(if [ $(1) = 2 ]; then echo designs/arb_port_la2.json; else echo designs/arb_port.json; fi)

# $(1): checkout folder, $(2): commit
release_eq_checkout = echo "release-eq: checking out $(2) in $(1)"; \
	rm -rf $(RELEASE_EQ_REAL)/$(1); git worktree prune; \
	git worktree add --detach $(RELEASE_EQ_REAL)/$(1) $(2) > $(RELEASE_EQ_REAL)/$(1).log 2>&1 \
		|| { cat $(RELEASE_EQ_REAL)/$(1).log; echo "release-eq: no checkout of $(2)"; exit 1; }

# $(1): folder, $(2): checkout, $(3): LOOKAHEAD
release_eq_synth = rm -rf $(RELEASE_EQ_REAL)/$(1); \
	$(MAKE) --no-print-directory -C $(2) PORT_BUILD=$(RELEASE_EQ_REAL)/$(1) PORT_THREADS=$(PORT_THREADS) \
		PORT_DESIGN=$(call release_eq_design,$(3)) $(RELEASE_EQ_REAL)/$(1)/1_synth.v > $(RELEASE_EQ_REAL)/$(1).log 2>&1 \
		|| { tail -n 20 $(RELEASE_EQ_REAL)/$(1).log; echo "release-eq: synthesis of $(1) failed"; exit 1; }; \
	grep -h "^vt:" $(RELEASE_EQ_REAL)/$(1).log | sed "s/^/release-eq: $(1): /"

# $(1): golden folder, $(2): candidate folder
release_eq_prove = rm -rf $(RELEASE_EQ_REAL)/proof_$(2); mkdir -p $(RELEASE_EQ_REAL)/proof_$(2)/in; \
	cp $(RELEASE_EQ_REAL)/$(1)/1_synth.v $(RELEASE_EQ_REAL)/proof_$(2)/in/golden.v; \
	cp $(RELEASE_EQ_REAL)/$(2)/1_synth.v $(RELEASE_EQ_REAL)/proof_$(2)/in/candidate.v; \
	cd $(RELEASE_EQ_REAL)/proof_$(2) && eqcheck in/golden.v in/candidate.v --top arb_port $(addprefix --lib ,$(RELEASE_EQ_LIBS)) \
		--paired --clock core_clk --threads $(PORT_THREADS) --wall 900 --report report.json --log eqcheck.log > run.log 2>&1

.PHONY: release-eq release-eq-fails
release-eq:
	@mkdir -p $(RELEASE_EQ_REAL)
	@$(call release_eq_checkout,checkout24,$(RELEASE_24))
	@for value in $(RELEASE_EQ_VALUES); do \
		$(call release_eq_synth,release24_$$value,$(RELEASE_EQ_REAL)/checkout24,$$value) || exit 1; done
	@git worktree remove --force $(RELEASE_EQ_REAL)/checkout24
	@for value in $(RELEASE_EQ_VALUES); do \
		$(call release_eq_synth,present_$$value,$(CURDIR),$$value) || exit 1; \
		if cmp -s $(RELEASE_EQ_REAL)/release24_$$value/1_synth.v $(RELEASE_EQ_REAL)/present_$$value/1_synth.v; then \
			echo "release-eq: at $$value the two netlists are identical byte for byte"; \
		else echo "release-eq: at $$value the two netlists differ in text"; fi; \
		( $(call release_eq_prove,release24_$$value,present_$$value) ); status=$$?; \
		grep -h "^EQUIVALENT\|^NOT-EQUIVALENT\|^UNCHECK\|^NO-ANSWER\|golden:\|candidate:\|certificate" \
			$(RELEASE_EQ_REAL)/proof_present_$$value/run.log | sed "s/^ */release-eq: at $$value: /"; \
		if [ $$status -ne 0 ]; then echo "release-eq: FAIL at $$value, eqcheck exit $$status, log in $(RELEASE_EQ_REAL)/proof_present_$$value"; exit 1; fi; \
		echo "release-eq: the partition at LOOKAHEAD $$value equals release 2.4"; done
	@echo "release-eq: PASS at LOOKAHEAD $(RELEASE_EQ_VALUES)"

# The proof must fail at each value on release 2.4's RTL with release 1.1's credit-return rule, the
# patch of rule-released-fails. Release 2.0's RTL itself cannot serve: it lacks the chain register, so
# eqcheck leaves the registers unpaired and ends INCONCLUSIVE rather than NOT-EQUIVALENT.
RELEASE_EQ_FAULT = tests/crd_return_released.patch
release-eq-fails:
	@for value in $(RELEASE_EQ_VALUES); do test -f $(RELEASE_EQ_REAL)/release24_$$value/1_synth.v \
		|| { echo "release-eq: run make release-eq first"; exit 1; }; done
	@$(call release_eq_checkout,checkout_fault,$(RELEASE_24))
	@echo "release-eq: applying $(RELEASE_EQ_FAULT) in checkout_fault"
	@patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(RELEASE_EQ_REAL)/checkout_fault \
		-i $(abspath $(RELEASE_EQ_FAULT)) > $(RELEASE_EQ_REAL)/checkout_fault_patch.log 2>&1; status=$$?; \
	sed "s/^/release-eq: /" $(RELEASE_EQ_REAL)/checkout_fault_patch.log; \
	if [ $$status -ne 0 ] || grep -qi "offset\|fuzz\|failed\|reversed\|malformed\|can't find" $(RELEASE_EQ_REAL)/checkout_fault_patch.log; then \
		echo "release-eq: $(RELEASE_EQ_FAULT) does not apply cleanly to release 2.4's RTL"; exit 1; fi
	@for value in $(RELEASE_EQ_VALUES); do \
		$(call release_eq_synth,fault_$$value,$(RELEASE_EQ_REAL)/checkout_fault,$$value) || exit 1; done
	@git worktree remove --force $(RELEASE_EQ_REAL)/checkout_fault
	@for value in $(RELEASE_EQ_VALUES); do \
		if ( $(call release_eq_prove,release24_$$value,fault_$$value) ); then cat $(RELEASE_EQ_REAL)/proof_fault_$$value/run.log; \
			echo "release-eq: the proof passed the netlist with release 1.1's rule at $$value"; exit 1; fi; \
		grep -h "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_fault_$$value/run.log | sed "s/^/release-eq: at $$value: /"; \
		grep -q "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_fault_$$value/run.log \
			|| { echo "release-eq: the proof at $$value failed without a NOT-EQUIVALENT verdict"; exit 1; }; done
	@echo "release-eq: the proof rejects release 2.4's RTL with release 1.1's rule at LOOKAHEAD $(RELEASE_EQ_VALUES), as it must"
