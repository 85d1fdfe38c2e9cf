MODEL_PYTHON ?= python3
MODEL_SELFTEST := model/test_model.py

model:
	$(MODEL_PYTHON) $(MODEL_SELFTEST)
