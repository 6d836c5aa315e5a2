# huningue-toe build and test targets. BUILD may point anywhere; it starts empty in CI.
BUILD ?= build
export BUILD := $(abspath $(BUILD))
SEEDS ?= 5 1 10 3
COMMITTED_SEED ?= 5

.PHONY: test lint synth pack pnr model rates coverage gatesim reset4state full clean

test:
	flow/test.sh

lint:
	flow/lint.sh

synth:
	flow/stage.py synth --in $$(flow/rtl_files.sh .) flow/synth.sh --out $(BUILD)/synth/huningue_toe.json -- flow/synth.sh $(BUILD)/synth

pack: synth
	flow/pack.sh $(BUILD)/synth/huningue_toe.json $(BUILD)/pack

pnr: synth
	flow/pnr_seeds.sh $(BUILD)/synth/huningue_toe.json $(BUILD)/pnr $(SEEDS)

model:
	$(MAKE) -C model model BUILD=$(BUILD)/model

# Full-size rate runs of the top level in Verilator, outside CI
rates:
	flow/rates.sh

coverage:
	flow/coverage.sh

gatesim: synth
	tests/gatesim/run.sh $(BUILD)/synth/huningue_toe.json

reset4state:
	tests/reset4state/run.sh

# Release runs, outside CI and from a clean build folder: place and route on
# four seeds, the models, long simulations, coverage, the gate-level smoke
# test, the four-state reset check and packing.
full:
	flow/full.sh

clean:
	rm -rf $(BUILD)/*
