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
include flow/eco940.mk
include flow/handoff.mk

.PHONY: help ci model cases selftest bench-top bench-pipe coverage-top coverage-pipe early-pipe early-top picture picture-route \
        signoff signoff-pipe signoff-top check-power-sources

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make model       Murphi model check of the chunk protocol (needs rumur)"
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make synth-pipe synth-top place-pipe place-top timing-pipe timing-top"
	@echo "make signoff     both revisions from a clean build: sign-off runs, own checks, hand-off"
	@echo "make release     the 940 MHz rounds, their sign-off runs and the hand-off, on a 900 MHz build"
	@echo "make eco940-pipe eco940-top signoff940   the 940 MHz ECO rounds and their sign-off runs"
	@echo "make handoff     the hand-off of both revisions from the final databases (handoff-900, handoff-940)"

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

# Coverage is required from RTL freeze on. Each level takes about two minutes on four cores.
coverage-top:
	signoff run signoff/ironwork_pa.toml --only coverage -j 4 --out build/signoff/ci_coverage_top

coverage-pipe:
	signoff run signoff/iw_pipe.toml --only coverage -j 4 --out build/signoff/ci_coverage_pipe

# CONSTRAINTS ON THE PLACED AND SYNTHESIZED LEVELS
early-pipe: build/iw_pipe/place.odb
	signoff run signoff/iw_pipe.toml --early build/iw_pipe/place.odb -j $(SIGNOFF_CORES) --out build/signoff/ci_early_pipe

early-top: build/ironwork_pa/synth.v
	signoff run signoff/ironwork_pa.toml --early build/ironwork_pa/synth.v -j $(SIGNOFF_CORES) --out build/signoff/ci_early_top

# CI
# Bench, mutants and coverage run beside synthesis and placement.
ci:
	$(MAKE) selftest
	$(MAKE) -j 3 bench-top synth-pipe synth-top
	$(MAKE) -j 3 bench-pipe coverage-top coverage-pipe
	$(MAKE) place-pipe
	$(MAKE) -j 2 early-pipe early-top
	$(MAKE) check-floorplan-pipe
	$(MAKE) scan-shift-pipe SCAN_PIPE_DB=build/iw_pipe/place.odb
	$(MAKE) four-state

# LAYOUT PICTURES
# doc/images/ironwork_pa_place.png and ironwork_pa_route.png are made by these
# targets from the placed and the routed top.
picture: build/ironwork_pa/place.odb
	IN_DB=build/ironwork_pa/place.odb OUT_DEF=build/ironwork_pa/place.def \
	  openroad -no_init -no_splash -exit scripts/write_def.tcl > build/ironwork_pa/logs/write_def.log
	klayout -zz -r scripts/layout_picture.py -rd def=build/ironwork_pa/place.def \
	  -rd lefs=build/iw_pipe/abstract/iw_pipe.lef -rd out=doc/images/ironwork_pa_place.png

picture-route: build/ironwork_pa/final.odb
	klayout -zz -r scripts/layout_picture.py -rd def=build/ironwork_pa/final.def \
	  -rd lefs=build/iw_pipe/abstract/iw_pipe.lef -rd out=doc/images/ironwork_pa_route.png

# OWN CHECKS
# Flat timing across both levels, one run a mode and corner.
FLAT_BUILD      = build/flat
FLAT_RUNS       = func_slow func_fast shift_slow shift_fast

# $(call flat_timing,PREFIX,FOLDER,TOP_FOLDER,PIPE_FOLDER,CLK_PERIOD)
define flat_timing
.PHONY: $(addprefix $(1)-,$(FLAT_RUNS))
$(addprefix $(1)-,$(FLAT_RUNS)): $(1)-%:
	mkdir -p $(2)
	rm -f $(2)/$$*.txt
	MODE=$$(firstword $$(subst _, ,$$*)) CORNER=$$(lastword $$(subst _, ,$$*)) THREADS=2 CLK_PERIOD=$(5) \
	  TOP_NETLIST=$(3)/final.v TOP_SPEF=$(3)/final.spef \
	  PIPE_NETLIST=$(4)/final.v PIPE_SPEF=$(4)/final.spef SUMMARY=$(2)/$$*.txt \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(2)/$$*.rpt 2>&1 \
	  || { grep ^ERROR $(2)/$$*.rpt; exit 1; }
endef

.PHONY: flat-timing check-targets
flat-timing: $(addprefix flat-,$(FLAT_RUNS))
$(eval $(call flat_timing,flat,$(FLAT_BUILD),$(TOP_BUILD),$(PIPE_BUILD),1111))

# The 940 MHz revision's final databases at 1064 ps.
FLAT940_BUILD   = build/flat_940
.PHONY: flat-timing-940
flat-timing-940: $(addprefix flat940-,$(FLAT_RUNS))
$(eval $(call flat_timing,flat940,$(FLAT940_BUILD),$(TOP940_BUILD),$(PIPE940_BUILD),1064))

# Scan shift through every chain, and a four-state simulation of both resets.
SCAN_PIPE_DB ?= $(PIPE_BUILD)/final.odb
SCAN_TOP_DB  ?= $(TOP_BUILD)/final.odb

.PHONY: scan-shift-pipe scan-shift-top four-state
scan-shift-pipe: $(SCAN_PIPE_DB)
	python3 scripts/scan_shift.py iw_pipe $(SCAN_PIPE_DB) --work build/scan_shift/iw_pipe

scan-shift-top: $(SCAN_TOP_DB) $(SCAN_PIPE_DB)
	python3 scripts/scan_shift.py ironwork_pa $(SCAN_TOP_DB) --pipe $(SCAN_PIPE_DB) --work build/scan_shift/ironwork_pa

four-state: $(TOP_BUILD)/synth.v $(PIPE_BUILD)/synth.v
	python3 scripts/four_state.py $(TOP_BUILD)/synth.v --pipe $(PIPE_BUILD)/synth.v --work build/four_state

# The top's static drop with each pipe's current spread along its M6 supply
# stripes, at the instance powers of a sign-off run's IR scripts. The nets run
# one after the other to bound memory, and both run even if the first fails.
# Each takes about two minutes and 1.4 GB.
IR_SPREAD_DB    ?= $(TOP_BUILD)/final.odb
IR_SPREAD_POWER ?= build/signoff/ironwork_pa/ir
IR_SPREAD_OUT   ?= build/ir_spread

.PHONY: ir-spread-top
ir-spread-top:
	mkdir -p $(IR_SPREAD_OUT)
	status=0; \
	for net in VDD VSS; do \
	  rm -f $(IR_SPREAD_OUT)/$$net.txt; \
	  NET=$$net IN_DB=$(IR_SPREAD_DB) POWER_RUN=$(IR_SPREAD_POWER) OUT_DIR=$(IR_SPREAD_OUT) THREADS=4 \
	    timeout 30m openroad -no_init -no_splash -threads 4 -exit scripts/ir_spread.tcl > $(IR_SPREAD_OUT)/$$net.log 2>&1 \
	    || { grep -E '^(ERROR|Error)' $(IR_SPREAD_OUT)/$$net.log || tail -5 $(IR_SPREAD_OUT)/$$net.log; status=1; }; \
	  grep -E '^(worst_drop|pipe_stripes_worst|result)' $(IR_SPREAD_OUT)/$$net.txt 2>/dev/null | sed "s/^/$$net /"; \
	done; \
	exit $$status

# Targets that the sign-off command does not measure.
check-targets:
	python3 scripts/check_targets.py --pipe $(PIPE_BUILD) --top $(TOP_BUILD) \
	  $(addprefix --flat $(FLAT_BUILD)/,$(addsuffix .txt,$(FLAT_RUNS)))

# SIGN-OFF
# Every level from its committed sources to GDS, then the sign-off runs and
# the own checks. Each keeps going past a failure, so that every figure is
# made, and the target fails if any of them does.
signoff-pipe: route-pipe views-pipe
	signoff run signoff/iw_pipe.toml -j $(SIGNOFF_CORES) --out build/signoff/iw_pipe

# The top's supply feed points are committed in signoff/ironwork_pa.power.toml
# and must equal what the power grid stage wrote.
POWER_SOURCES_FILE ?= signoff/ironwork_pa.power.toml
check-power-sources: $(TOP_BUILD)/pdn.odb
	@grep -v '^#' $(POWER_SOURCES_FILE) | cmp -s - $(TOP_BUILD)/power_sources.toml \
	  || { echo "$(POWER_SOURCES_FILE) differs from $(TOP_BUILD)/power_sources.toml: copy it in under its header"; exit 1; }
	@echo "power sources: $(POWER_SOURCES_FILE) matches the power grid stage"

signoff-top: route-top views-pipe check-power-sources
	signoff run signoff/ironwork_pa.toml -j $(SIGNOFF_CORES) --out build/signoff/ironwork_pa

# Both revisions. The pipe's chain, its sign-off run, its scan shift, the
# four-state simulation and the pipe's 940 MHz round with its sign-off run go
# beside the top's chain, which needs only the pipe's tree until its
# extraction. The top's 940 MHz round and its sign-off run go beside the
# 900 MHz top's sign-off run and the own checks. Each top run reads its
# pipe's report (the levels check), so the pipe's runs go first. Two jobs at
# a time keep the top's route (about 26 GB) beside one smaller job within the
# memory. This is the order of run r17.
.PHONY: signoff-checks-900
signoff:
	status=0; \
	$(MAKE) -k -j 2 signoff-pipe route-top scan-shift-pipe four-state signoff940-pipe || status=1; \
	$(MAKE) -k -j 2 signoff-checks-900 signoff940-checks || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# The 900 MHz top's sign-off run and the own checks on the final databases.
signoff-checks-900:
	status=0; \
	$(MAKE) signoff-top || status=1; \
	$(MAKE) ir-spread-top || status=1; \
	$(MAKE) -k -j 4 flat-timing || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) scan-shift-top || status=1; \
	exit $$status

# The 940 MHz revision by timing ECO on the signed-off 900 MHz databases, and
# the hand-off of both revisions, on their own.
.PHONY: release
release:
	status=0; \
	$(MAKE) signoff940 || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
