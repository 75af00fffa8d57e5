.PHONY: cases

cases:
	python3 tests/generate_cases.py
