# Reference model and test cases

MODEL_ENV := OPENBLAS_NUM_THREADS=1 OMP_NUM_THREADS=1

.PHONY: cases model-test

# regenerate tests/cases from the model
cases:
	$(MODEL_ENV) python3 model/gen_cases.py

# check the model, the case files and rpr_coef
model-test:
	$(MODEL_ENV) python3 model/test_model.py
	python3 model/check_coef.py
