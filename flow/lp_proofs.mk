# Release 1.2 held to release 1.1 at its ports: the clock gates of the macros, the row-age groups and
# the write ports proved to change no output or macro operation, and one bad gate of each kind, closed a
# cycle early, that the same harness must catch. A time-out or an undecided proof is a failure.
LP_GATE_BUILD := $(BUILD)/lp_gate_proofs
LP_GATE_PROVE = $(PYTHON) tests/gates/prove_gates.py --gold-rtl $(ECO_SRC)/rtl --rtl $(LP_SRC)/rtl

.PHONY: lp-gate-proofs lp-gate-proofs-selftest

lp-gate-proofs: lp-src eco-src
	$(LP_GATE_PROVE) --build $(LP_GATE_BUILD) --timeout 1500

lp-gate-proofs-selftest: lp-src eco-src
	$(LP_GATE_PROVE) --build $(LP_GATE_BUILD)/selftest --timeout 1200 --jobs 4 --selftest

# The proofs of the mutants that the benches leave on the release 1.2 RTL, and their bad inputs. They
# read the copy as it stands, so that a proof run never copies the tree again.
LP_MUTANT_PROOFS = $(MAKE) --no-print-directory $(1) MUTANT_RTL=$(LP_SRC)/rtl MUTANT_BUILD=$(BUILD)/mutant_proofs_1_2 \
  MUTANT_CONFIG=tests/mutants/proofs_lp.toml

.PHONY: lp-mutant-proofs lp-mutant-proofs-selftest
lp-mutant-proofs:
	@test -f $(LP_SRC)/.made || { echo "missing input: $(LP_SRC) (make lp-src)"; exit 1; }
	$(call LP_MUTANT_PROOFS,mutant-proofs)

lp-mutant-proofs-selftest:
	@test -f $(LP_SRC)/.made || { echo "missing input: $(LP_SRC) (make lp-src)"; exit 1; }
	$(call LP_MUTANT_PROOFS,mutant-proofs-selftest)
