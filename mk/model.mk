.PHONY: model-test vectors

MODEL_ENV = PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1

model-test:
	$(MODEL_ENV) python3 model/test_model.py

vectors:
	$(MODEL_ENV) python3 model/make_vectors.py --beats 2048 --out tests/cases
