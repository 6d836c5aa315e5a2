# huningue-toe build and test targets. BUILD may point anywhere; it starts empty in CI.
BUILD ?= build
export BUILD := $(abspath $(BUILD))
SEEDS ?= 1 2 3 4
COMMITTED_SEED ?= 1

.PHONY: test lint synth pack pnr model rates full clean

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

# Release runs, outside CI: place and route on four seeds, long simulations,
# coverage, the gate-level smoke test and the four-state reset check.
full: pnr model
	flow/full.sh

clean:
	rm -rf $(BUILD)/*
