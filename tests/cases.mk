# Test cases written by the reference model

CASES_PYTHON ?= python3

.PHONY: cases check-cases

cases:
	$(CASES_PYTHON) tests/generate_cases.py --out tests/cases

# Regenerate into a scratch folder and compare, so a hand edit or a stale folder fails.
check-cases:
	@scratch=$$(mktemp -d) && \
	$(CASES_PYTHON) tests/generate_cases.py --out $$scratch && \
	diff -r -x README.rst tests/cases $$scratch; \
	status=$$?; rm -rf $$scratch; exit $$status
