# SYNTHESIS
# The platform overwrites DONT_USE_CELLS, so the list goes on make's command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN, whose twin is SDFH.
# ABC weighs no leakage and made a third of the pipe SLVT, over the cap, so
# synthesis maps to LVT alone and leaves RVT and SLVT to the swaps after placement.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
ORFS_SYNTH     = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=4 DONT_USE_CELLS="$(SYNTH_DONT_USE)"

PIPE_SYNTH = $(ORFS_SYNTH) DESIGN_CONFIG=flow/synth/iw_pipe.mk WORK_HOME=build/iw_pipe/synth
TOP_SYNTH  = $(ORFS_SYNTH) DESIGN_CONFIG=flow/synth/ironwork_pa.mk WORK_HOME=build/ironwork_pa/synth

PIPE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/pipe/*.sv))
TOP_RTL  = $(PIPE_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: synth-pipe synth-top

synth-pipe: build/iw_pipe/synth.v
synth-top: build/ironwork_pa/synth.v

# A change in the content of any input synthesizes again from the start, since
# the flow does not track its own settings; a fresh checkout alone does not.
build/iw_pipe/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(PIPE_RTL) sdc/iw_pipe_func.sdc flow/synth/iw_pipe.mk flow/synth.mk

build/iw_pipe/synth.v: build/iw_pipe/synth.stamp
	$(PIPE_SYNTH) clean_synth
	$(PIPE_SYNTH) synth
	cp build/iw_pipe/synth/results/asap7/iw_pipe/base/1_2_yosys.v $@
	cp build/iw_pipe/synth/results/asap7/iw_pipe/base/1_synth.odb build/iw_pipe/synth.odb

# The top stops at its netlist, since the pipe has no abstract to link against yet.
build/ironwork_pa/synth.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_RTL) sdc/ironwork_pa_func.sdc flow/synth/ironwork_pa.mk flow/synth/drop_blackbox_parameters.tcl flow/synth.mk

build/ironwork_pa/synth.v: build/ironwork_pa/synth.stamp
	$(TOP_SYNTH) clean_synth
	$(TOP_SYNTH) build/ironwork_pa/synth/results/asap7/ironwork_pa/base/1_2_yosys.v
	cp build/ironwork_pa/synth/results/asap7/ironwork_pa/base/1_2_yosys.v $@
