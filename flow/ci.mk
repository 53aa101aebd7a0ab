# the checks that CI runs on every landing
.PHONY: ci
ci:
	$(MAKE) --no-print-directory bench
	$(MAKE) --no-print-directory coverage
	$(MAKE) --no-print-directory mutants
	$(MAKE) --no-print-directory eco-bench
	$(MAKE) --no-print-directory eco-mutants
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory layout-check
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory equiv
	$(MAKE) --no-print-directory grade-bench
	$(MAKE) --no-print-directory grade-bench-extra
	$(MAKE) --no-print-directory grade-counter-proof
	$(MAKE) --no-print-directory grade-mutants
	$(MAKE) --no-print-directory grade-place
	$(MAKE) --no-print-directory grade-layout-check
	$(MAKE) --no-print-directory grade-early
	$(MAKE) --no-print-directory grade-equiv
	$(MAKE) --no-print-directory metal-bench
	$(MAKE) --no-print-directory metal-mutants
	$(MAKE) --no-print-directory lp-bench
	$(MAKE) --no-print-directory lp-bench-extra
	$(MAKE) --no-print-directory lp-mutants
	$(MAKE) --no-print-directory lp-place
	$(MAKE) --no-print-directory lp-layout-check
	$(MAKE) --no-print-directory lp-early
	$(MAKE) --no-print-directory lp-equiv
