MODEL_BUILD := build/model
MODEL_THREADS := 2

.PHONY: model model-reference

model:
	python3 model/murphi/run_models.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS)

model-reference:
	python3 model/ccu_model.py --check $(dir $(wildcard tests/cases/*/config.hex))
	python3 model/ccu_model.py --cycles tests/cases/workload
