# The stage 2 gate survivor m108 on the release 1.3 RTL, proved with the registers that it leaves equal
# shared by both copies, and its bad input, which must fail. A time-out or an undecided proof is a failure.
LPECO_MUTANT_BUILD := $(BUILD)/mutant_proofs_1_3
LPECO_MUTANT_PROVE = $(PYTHON) tests/mutants/prove_shared.py --config tests/mutants/proofs_lp_eco.toml \
  --rtl-dir $(LPECO_SRC)/rtl

.PHONY: lpeco-m108-proof lpeco-m108-proof-selftest
lpeco-m108-proof:
	@test -f $(LPECO_SRC)/.made || { echo "missing input: $(LPECO_SRC) (make lpeco-src)"; exit 1; }
	$(LPECO_MUTANT_PROVE) --build $(LPECO_MUTANT_BUILD) --timeout 3600 m108

lpeco-m108-proof-selftest:
	@test -f $(LPECO_SRC)/.made || { echo "missing input: $(LPECO_SRC) (make lpeco-src)"; exit 1; }
	$(LPECO_MUTANT_PROVE) --build $(LPECO_MUTANT_BUILD)/selftest --timeout 1800 --selftest
