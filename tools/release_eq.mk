# Equivalence of the trunk with release 1.2

# The partition's netlist at LOOKAHEAD 5 is synthesized from the present RTL and from release 1.2's
# RTL, and eqcheck proves the two equal register by register. Release 1.2's RTL is rebuilt from that
# release's commit, whose rtl/ is release 1.1's, with the credit-return patch of the commit applied,
# and the commit's own make and synthesis script synthesize it. The tile reads the partition as a
# black box.
RELEASE_12 = 4461336
RELEASE_12_PATCH = eco/crd_due/rtl.patch
RELEASE_EQ = build/release_eq
RELEASE_EQ_REAL = $(abspath $(shell readlink -m $(RELEASE_EQ)))
RELEASE_EQ_LIBS = $(PORT_SS_LIBS) $(PORT_MACRO_LIBS)

# $(1): checkout folder
release_eq_checkout = echo "release-eq: checking out $(RELEASE_12) in $(1)"; \
	rm -rf $(RELEASE_EQ_REAL)/$(1); git worktree prune; \
	git worktree add --detach $(RELEASE_EQ_REAL)/$(1) $(RELEASE_12) > $(RELEASE_EQ_REAL)/$(1).log 2>&1 \
		|| { cat $(RELEASE_EQ_REAL)/$(1).log; echo "release-eq: no checkout of $(RELEASE_12)"; exit 1; }

# Apply the release's patch to the checkout's rtl/
# Fuzz and offsets are refused, so that the patched RTL is exactly the RTL that the release was made from.
# $(1): checkout folder
release_eq_patch = echo "release-eq: applying $(RELEASE_12_PATCH) in $(1)"; \
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --reject-file=- -d $(RELEASE_EQ_REAL)/$(1) \
		-i $(RELEASE_EQ_REAL)/$(1)/$(RELEASE_12_PATCH) > $(RELEASE_EQ_REAL)/$(1).patch.log 2>&1; status=$$?; \
	sed "s/^/release-eq: /" $(RELEASE_EQ_REAL)/$(1).patch.log; \
	if [ $$status -ne 0 ] || grep -qi "offset\|fuzz\|failed\|reversed\|malformed\|can't find" $(RELEASE_EQ_REAL)/$(1).patch.log; then \
		echo "release-eq: $(RELEASE_12_PATCH) does not apply cleanly in $(1)"; exit 1; fi

# $(1): folder, $(2): checkout, $(3): extra make words
release_eq_synth = rm -rf $(RELEASE_EQ_REAL)/$(1); \
	$(MAKE) --no-print-directory -C $(2) PORT_BUILD=$(RELEASE_EQ_REAL)/$(1) PORT_THREADS=$(PORT_THREADS) $(3) \
		$(RELEASE_EQ_REAL)/$(1)/1_synth.v > $(RELEASE_EQ_REAL)/$(1).log 2>&1 \
		|| { tail -n 20 $(RELEASE_EQ_REAL)/$(1).log; echo "release-eq: synthesis of $(1) failed"; exit 1; }; \
	grep -h "^vt:" $(RELEASE_EQ_REAL)/$(1).log | sed "s/^/release-eq: $(1): /"

# $(1): candidate folder
release_eq_prove = rm -rf $(RELEASE_EQ_REAL)/proof_$(1); mkdir -p $(RELEASE_EQ_REAL)/proof_$(1)/in; \
	cp $(RELEASE_EQ_REAL)/release12/1_synth.v $(RELEASE_EQ_REAL)/proof_$(1)/in/golden.v; \
	cp $(RELEASE_EQ_REAL)/$(1)/1_synth.v $(RELEASE_EQ_REAL)/proof_$(1)/in/candidate.v; \
	cd $(RELEASE_EQ_REAL)/proof_$(1) && eqcheck in/golden.v in/candidate.v --top arb_port $(addprefix --lib ,$(RELEASE_EQ_LIBS)) \
		--paired --clock core_clk --threads $(PORT_THREADS) --wall 900 --report report.json --log eqcheck.log > run.log 2>&1

.PHONY: release-eq release-eq-fails
release-eq:
	@mkdir -p $(RELEASE_EQ_REAL)
	@$(call release_eq_checkout,checkout12)
	@$(call release_eq_patch,checkout12)
	@$(call release_eq_synth,release12,$(RELEASE_EQ_REAL)/checkout12,)
	@git worktree remove --force $(RELEASE_EQ_REAL)/checkout12
	@$(call release_eq_synth,present,$(CURDIR),)
	@if cmp -s $(RELEASE_EQ_REAL)/release12/1_synth.v $(RELEASE_EQ_REAL)/present/1_synth.v; then \
		echo "release-eq: the two netlists are identical byte for byte"; \
		else echo "release-eq: the two netlists differ in text"; fi
	@$(call release_eq_prove,present); status=$$?; grep -h "^EQUIVALENT\|^NOT-EQUIVALENT\|^UNCHECK\|^NO-ANSWER\|golden:\|candidate:\|certificate" \
		$(RELEASE_EQ_REAL)/proof_present/run.log | sed "s/^ */release-eq: /"; \
		if [ $$status -ne 0 ]; then echo "release-eq: FAIL, eqcheck exit $$status, log in $(RELEASE_EQ_REAL)/proof_present"; exit 1; fi
	@echo "release-eq: PASS, the partition at LOOKAHEAD 5 equals release 1.2"

# The proof must fail on release 1.1's RTL, which is the release commit's rtl/ without the patch
release-eq-fails:
	@test -f $(RELEASE_EQ_REAL)/release12/1_synth.v || { echo "release-eq: run make release-eq first"; exit 1; }
	@$(call release_eq_checkout,checkout11)
	@$(call release_eq_synth,release11,$(RELEASE_EQ_REAL)/checkout11,)
	@git worktree remove --force $(RELEASE_EQ_REAL)/checkout11
	@if $(call release_eq_prove,release11); then cat $(RELEASE_EQ_REAL)/proof_release11/run.log; \
		echo "release-eq: the proof passed release 1.1's netlist"; exit 1; fi
	@grep -h "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_release11/run.log | sed "s/^/release-eq: /"
	@grep -q "^NOT-EQUIVALENT" $(RELEASE_EQ_REAL)/proof_release11/run.log
	@echo "release-eq: the proof rejects release 1.1's netlist, as it must"
