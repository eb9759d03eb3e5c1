# FLOORPLAN, POWER GRID AND PLACEMENT
# A stage runs again when its database input changes, or when the content of
# its scripts and constraints does; a fresh checkout alone reruns nothing.
# Each stage reads the database of the one before and writes its own under build/LEVEL/.
PNR_THREADS   = 4
PNR_SCRIPTS   = flow/scripts
PNR_OPENROAD  = openroad -no_init -no_splash -exit
PNR_ENV       = FLOW_DIR=flow THREADS=$(PNR_THREADS)
PNR_PERIODS   = 1111 1064
PNR_COMMON    = $(PNR_SCRIPTS)/common.tcl $(PNR_SCRIPTS)/scan.tcl

PIPE_BUILD    = build/iw_pipe
PIPE_NETLIST ?= $(PIPE_BUILD)/synth.v
PIPE_SDC      = sdc/iw_pipe_func.sdc
PIPE_CHAINS   = clk {0 1 2 3 4 5}
PIPE_ENV      = $(PNR_ENV) LEVEL=iw_pipe SDC=$(PIPE_SDC) SCAN_CHAINS="$(PIPE_CHAINS)"

.PHONY: floorplan-pipe pdn-pipe place-pipe abstract-pipe timing-pipe check-floorplan-pipe

floorplan-pipe: $(PIPE_BUILD)/floorplan.odb
pdn-pipe: $(PIPE_BUILD)/pdn.odb
place-pipe: $(PIPE_BUILD)/place.odb
abstract-pipe: $(PIPE_BUILD)/iw_pipe.lef

$(PIPE_BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(PIPE_SDC) $(PNR_SCRIPTS)/floorplan_pipe.tcl $(PNR_COMMON) flow/pnr.mk

$(PIPE_BUILD)/floorplan.odb: $(PIPE_NETLIST) $(PIPE_BUILD)/floorplan.stamp
	mkdir -p $(PIPE_BUILD)/logs
	$(PIPE_ENV) NETLIST=$(PIPE_NETLIST) OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/floorplan.log $(PNR_SCRIPTS)/floorplan_pipe.tcl

$(PIPE_BUILD)/pdn.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/pdn_pipe.tcl $(PNR_COMMON) flow/pnr.mk

$(PIPE_BUILD)/pdn.odb: $(PIPE_BUILD)/floorplan.odb $(PIPE_BUILD)/pdn.stamp
	$(PIPE_ENV) IN_DB=$< OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/pdn.log $(PNR_SCRIPTS)/pdn_pipe.tcl

$(PIPE_BUILD)/place.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON) flow/pnr.mk

$(PIPE_BUILD)/place.odb: $(PIPE_BUILD)/pdn.odb $(PIPE_BUILD)/place.stamp
	$(PIPE_ENV) IN_DB=$< OUT_DB=$@ TOP_LAYER=M5 PLACE_DENSITY=0.60 \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/place.log $(PNR_SCRIPTS)/place.tcl

# The placed pipe stands in for the routed one at the top until routing exists.
$(PIPE_BUILD)/abstract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/abstract.tcl flow/pnr.mk

$(PIPE_BUILD)/iw_pipe.lef: $(PIPE_BUILD)/place.odb $(PIPE_BUILD)/abstract.stamp
	$(PIPE_ENV) IN_DB=$< OUT_LEF=$@ OUT_LIB=$(PIPE_BUILD)/iw_pipe.lib \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/abstract.log $(PNR_SCRIPTS)/abstract.tcl

# Placed timing at the 900 MHz and 940 MHz periods, with failing paths by class.
timing-pipe: $(PIPE_BUILD)/place.odb
	mkdir -p $(PIPE_BUILD)/reports
	for period in $(PNR_PERIODS); do \
	  $(PIPE_ENV) IN_DB=$< CLK_PERIOD=$$period \
	    $(PNR_OPENROAD) -log $(PIPE_BUILD)/reports/place_$$period.rpt $(PNR_SCRIPTS)/report_timing.tcl || exit 1; \
	done

check-floorplan-pipe: $(PIPE_BUILD)/place.odb
	python3 scripts/check_floorplan.py iw_pipe $(PIPE_BUILD)

# TOP
TOP_BUILD    = build/ironwork_pa
TOP_NETLIST ?= $(TOP_BUILD)/synth.v
TOP_SDC      = sdc/ironwork_pa_func.sdc
TOP_CHAINS   = clk {12 13 14} reg_clk {15}
TOP_ENV      = $(PNR_ENV) LEVEL=ironwork_pa SDC=$(TOP_SDC) SCAN_CHAINS="$(TOP_CHAINS)" \
               BLOCK_LEFS=$(PIPE_BUILD)/iw_pipe.lef BLOCK_LIBS=$(PIPE_BUILD)/iw_pipe.lib

.PHONY: floorplan-top pdn-top place-top timing-top check-floorplan-top

floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb

$(TOP_BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(PNR_SCRIPTS)/floorplan_top.tcl $(PNR_COMMON) flow/pnr.mk

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(PIPE_BUILD)/iw_pipe.lef $(TOP_BUILD)/floorplan.stamp
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) NETLIST=$(TOP_NETLIST) OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log $(PNR_SCRIPTS)/floorplan_top.tcl

# The pad positions go to sign-off as the top's power sources.
$(TOP_BUILD)/pdn.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/pdn_top.tcl $(PNR_COMMON) flow/pnr.mk

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.stamp
	$(TOP_ENV) IN_DB=$< OUT_DB=$@ POWER_SOURCES=$(TOP_BUILD)/power_sources.toml \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log $(PNR_SCRIPTS)/pdn_top.tcl

$(TOP_BUILD)/place.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON) flow/pnr.mk

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.stamp
	$(TOP_ENV) IN_DB=$< OUT_DB=$@ TOP_LAYER=M7 PLACE_DENSITY=0.60 \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/place.log $(PNR_SCRIPTS)/place.tcl

timing-top: $(TOP_BUILD)/place.odb
	mkdir -p $(TOP_BUILD)/reports
	for period in $(PNR_PERIODS); do \
	  $(TOP_ENV) IN_DB=$< CLK_PERIOD=$$period \
	    $(PNR_OPENROAD) -log $(TOP_BUILD)/reports/place_$$period.rpt $(PNR_SCRIPTS)/report_timing.tcl || exit 1; \
	done

check-floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py ironwork_pa $(TOP_BUILD) --block $(PIPE_BUILD)
