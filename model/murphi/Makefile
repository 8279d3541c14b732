# Murphi models, checked with rumur outside CI

BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 2
TIME_LIMIT ?= 300

.PHONY: model clean

model:
	python3 run_models.py --build $(BUILD) --threads $(THREADS) --time-limit $(TIME_LIMIT)

clean:
	rm -rf $(BUILD)
