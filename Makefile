# Ironwork-PA build and sign-off.
# build/ may be a link to a cache folder; every path below is relative to it.

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CORES ?= 8

# A stage depends on a stamp of its committed inputs, rewritten only when their
# content changes (scripts/stamp.sh).
.PHONY: FORCE
FORCE:

include flow/synth.mk
include flow/pnr.mk

.PHONY: help ci model cases selftest bench-top bench-pipe early-pipe early-top picture

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       Murphi model check of the chunk protocol (needs rumur)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make synth-pipe synth-top place-pipe place-top timing-pipe timing-top"
	@echo "make signoff     every level from a clean build, then the sign-off runs"

# MODELS
selftest:
	python3 model/selftest.py

model:
	model/murphi/run.sh build/model

cases:
	python3 tests/gen_cases.py

# FUNCTION
# The pipe is tested where it stands, inside the top's bench.
bench-top:
	signoff run signoff/ironwork_pa.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_bench_top

bench-pipe:
	signoff run signoff/iw_pipe.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_bench_pipe

# CONSTRAINTS ON THE PLACED AND SYNTHESIZED LEVELS
early-pipe: build/iw_pipe/place.odb
	signoff run signoff/iw_pipe.toml --early build/iw_pipe/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early_pipe

early-top: build/ironwork_pa/synth.v
	signoff run signoff/ironwork_pa.toml --early build/ironwork_pa/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_early_top

# CI
# Bench and mutants run beside synthesis and placement.
ci:
	$(MAKE) selftest
	$(MAKE) -j 3 bench-top synth-pipe synth-top
	$(MAKE) bench-pipe
	$(MAKE) place-pipe
	$(MAKE) -j 2 early-pipe early-top
	$(MAKE) check-floorplan-pipe

# LAYOUT PICTURE
# doc/images/ironwork_pa_place.png is made by this target from the placed top.
picture: build/ironwork_pa/place.odb build/iw_pipe/iw_pipe.lef
	IN_DB=build/ironwork_pa/place.odb OUT_DEF=build/ironwork_pa/place.def \
	  openroad -no_init -no_splash -exit scripts/write_def.tcl > build/ironwork_pa/logs/write_def.log
	klayout -zz -r scripts/layout_picture.py -rd def=build/ironwork_pa/place.def \
	  -rd lefs=build/iw_pipe/iw_pipe.lef -rd out=doc/images/ironwork_pa_place.png
