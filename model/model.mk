# Model and test cases

.PHONY: cases model-test

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py
