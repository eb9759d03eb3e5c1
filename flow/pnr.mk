# FLOORPLAN TO GDS
# A stage runs again when its database input changes, or when the content of
# its scripts and constraints or its settings do; a fresh checkout alone
# reruns nothing. Each stage reads the database of the one before and writes
# its own under build/LEVEL/.
PNR_THREADS   = 8
PNR_SCRIPTS   = flow/scripts
PNR_OPENROAD  = openroad -no_init -no_splash -exit
PNR_PYTHON    = openroad -python -no_splash
PNR_ENV       = FLOW_DIR=flow THREADS=$(PNR_THREADS)
PNR_PERIODS   = 1111 1064
PNR_COMMON    = $(PNR_SCRIPTS)/common.tcl $(PNR_SCRIPTS)/scan.tcl

PLATFORM      = $(FLOW_HOME)/platforms/asap7
TECH_LEF      = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     = $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS      = $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS     = $(foreach sram,fakeregfile_128x64 fakeram_256x128 fakeram7_64x28 fakeram7_64x256 fakeram_32x46,$(PLATFORM)/lef/$(sram).lef)

# GDS: $(call stream,LEVEL,BUILD,EXTRA_LEFS,EXTRA_GDS)
# The SRAMs have no layout, so their cells stay empty in the stream.
define stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) $(3) --reference-dir $(2)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file="" -rd out_file=$(2)/final.gds \
	  -rd tech_file=$(2)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(2)/logs/gds.log 2>&1
endef

# The ECO's route: a try that stops on a pin without an access point
# (eco_route.tcl's status 3) frees that pin's net and runs again from the
# ECO's database, four tries at most.
#   1: environment, 2: ECO folder, 3: log folder, 4: folder of the final database
#   5: optional, the routed database that the ECO started from: eco_free.py
#      then lists the nets that lose their wires in the first try
define eco_route
	rm -f $(2)/free_nets.txt
	$(if $(5),BEFORE_DB=$(5) IN_DB=$(2)/eco.odb OUT_LIST=$(2)/free_nets.txt \
	  $(PNR_PYTHON) $(PNR_SCRIPTS)/eco_free.py > $(3)/eco_free.log 2>&1 || { cat $(3)/eco_free.log; exit 1; }; \
	  tail -1 $(3)/eco_free.log)
	for try in 1 2 3 4; do \
	  $(1) IN_DB=$(2)/eco.odb FREE_NETS=$(2)/free_nets.txt OUT_DB=$(4)/final.odb \
	    OUT_DEF=$(4)/final.def OUT_VERILOG=$(4)/final.v REPORT_DIR=$(2) \
	    $(PNR_OPENROAD) -log $(3)/eco_route_$$try.log $(PNR_SCRIPTS)/eco_route.tcl; \
	  status=$$?; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "ECO route: still stopping on pins without access points after four tries"; exit 1
endef

# PIPE
PIPE_BUILD    = build/iw_pipe
PIPE_NETLIST ?= $(PIPE_BUILD)/synth.v
PIPE_SDC      = sdc/iw_pipe_func.sdc
PIPE_CHAINS   = clk {0 1 2 3 4 5}
PIPE_ENV      = $(PNR_ENV) LEVEL=iw_pipe SDC=$(PIPE_SDC) SCAN_CHAINS="$(PIPE_CHAINS)"
PIPE_VIEWS    = $(PIPE_BUILD)/views

# Stage settings. Hold is repaired with the scan controls free, so that shift
# paths get it too.
PIPE_PLACE    = TOP_LAYER=M6 PLACE_DENSITY=0.60 SETUP_MARGIN=10 FANOUT_GROUP=24 FANOUT_SPAN=40 GATE_GROUP=24 GATE_SPAN=24 GATE_MASTER=ICGx3_ASAP7_75t_L
PIPE_CTS      = TOP_LAYER=M6 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=10 GATE_GROUP=24 GATE_SPAN=24
PIPE_GRT      = TOP_LAYER=M6 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=10 LAYER_ADJUSTMENT=0.25
PIPE_ROUTE    = TOP_LAYER=M6 SCAN_FREE=1
# The placement stage buffers every port and the clock gates bound their
# leaves, so the ECO has no port to buffer and no clock leaf to split.
PIPE_ECO      = TOP_LAYER=M6 SCAN_FREE=1 SETUP_MARGIN=5 HOLD_MARGIN=8 ECO_PORT_BUFFERS= ECO_CLOCK_SPLITS=

.PHONY: floorplan-pipe pdn-pipe place-pipe cts-pipe grt-pipe route-pipe eco-pipe views-pipe timing-pipe check-floorplan-pipe

floorplan-pipe: $(PIPE_BUILD)/floorplan.odb
pdn-pipe: $(PIPE_BUILD)/pdn.odb
place-pipe: $(PIPE_BUILD)/place.odb
cts-pipe: $(PIPE_BUILD)/cts.odb
grt-pipe: $(PIPE_BUILD)/grt.odb
route-pipe: $(PIPE_BUILD)/final.odb $(PIPE_BUILD)/final.spef $(PIPE_BUILD)/final.gds

$(PIPE_BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(PIPE_SDC) $(PNR_SCRIPTS)/floorplan_pipe.tcl $(PNR_COMMON) -- $(PIPE_ENV)

$(PIPE_BUILD)/floorplan.odb: $(PIPE_NETLIST) $(PIPE_BUILD)/floorplan.stamp
	mkdir -p $(PIPE_BUILD)/logs $(PIPE_BUILD)/reports
	$(PIPE_ENV) NETLIST=$(PIPE_NETLIST) OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/floorplan.log $(PNR_SCRIPTS)/floorplan_pipe.tcl

$(PIPE_BUILD)/pdn.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/pdn_pipe.tcl $(PNR_COMMON) -- $(PIPE_ENV)

$(PIPE_BUILD)/pdn.odb: $(PIPE_BUILD)/floorplan.odb $(PIPE_BUILD)/pdn.stamp
	$(PIPE_ENV) IN_DB=$< OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/pdn.log $(PNR_SCRIPTS)/pdn_pipe.tcl

$(PIPE_BUILD)/place.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON) -- $(PIPE_ENV) $(PIPE_PLACE)

$(PIPE_BUILD)/place.odb: $(PIPE_BUILD)/pdn.odb $(PIPE_BUILD)/place.stamp
	$(PIPE_ENV) $(PIPE_PLACE) IN_DB=$< OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/place.log $(PNR_SCRIPTS)/place.tcl

$(PIPE_BUILD)/cts.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/cts.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/clock_branches.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) -- $(PIPE_ENV) $(PIPE_CTS)

$(PIPE_BUILD)/cts.odb: $(PIPE_BUILD)/place.odb $(PIPE_BUILD)/cts.stamp
	$(PIPE_ENV) $(PIPE_CTS) IN_DB=$< OUT_DB=$@ TREE_REPORT=$(PIPE_BUILD)/reports/tree.txt \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/cts.log $(PNR_SCRIPTS)/cts.tcl

$(PIPE_BUILD)/grt.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/grt.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) -- $(PIPE_ENV) $(PIPE_GRT)

$(PIPE_BUILD)/grt.odb: $(PIPE_BUILD)/cts.odb $(PIPE_BUILD)/grt.stamp
	$(PIPE_ENV) $(PIPE_GRT) IN_DB=$< OUT_DB=$@ REPORT_DIR=$(PIPE_BUILD)/reports \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/grt.log $(PNR_SCRIPTS)/grt.tcl

$(PIPE_BUILD)/route.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/drt.tcl $(PNR_COMMON) -- $(PIPE_ENV) $(PIPE_ROUTE)

$(PIPE_BUILD)/route.odb: $(PIPE_BUILD)/grt.odb $(PIPE_BUILD)/route.stamp
	$(PIPE_ENV) $(PIPE_ROUTE) IN_DB=$< OUT_DB=$@ OUT_DEF=$(PIPE_BUILD)/route.def \
	  OUT_VERILOG=$(PIPE_BUILD)/route.v REPORT_DIR=$(PIPE_BUILD)/reports \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/route.log $(PNR_SCRIPTS)/drt.tcl

$(PIPE_BUILD)/extract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON) $(PIPE_SDC) -- $(PIPE_ENV)

$(PIPE_BUILD)/route.spef: $(PIPE_BUILD)/route.odb $(PIPE_BUILD)/extract.stamp
	$(PIPE_ENV) IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/reports/route.rpt $(PNR_SCRIPTS)/extract.tcl

# TIMING ECO
# Two rounds on the routed, extracted pipe: port buffers, slew, setup and hold
# repair on the extracted wires, with only new and resized cells moving
# (eco.tcl), then the route of what it left unrouted, in sessions of their own
# (eco_route.tcl, see eco_route above). The second round repairs what the
# first one's route took back: in run r13 the first round's hold estimate of
# +8.19 ps read -1.56 ps extracted, at one index queue SRAM input.
PIPE_ECO_BUILD  = $(PIPE_BUILD)/eco
PIPE_ECO2_BUILD = $(PIPE_BUILD)/eco2
$(PIPE_BUILD)/eco.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_COMMON) $(PIPE_SDC) -- $(PIPE_ENV) $(PIPE_ECO)

$(PIPE_ECO_BUILD)/eco.odb: $(PIPE_BUILD)/route.odb $(PIPE_BUILD)/route.spef $(PIPE_BUILD)/eco.stamp
	mkdir -p $(PIPE_ECO_BUILD)
	$(PIPE_ENV) $(PIPE_ECO) IN_DB=$< SPEF=$(PIPE_BUILD)/route.spef OUT_DB=$@ REPORT_DIR=$(PIPE_ECO_BUILD) \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/eco.log $(PNR_SCRIPTS)/eco.tcl

$(PIPE_ECO_BUILD)/final.odb: $(PIPE_ECO_BUILD)/eco.odb
	$(call eco_route,$(PIPE_ENV) $(PIPE_ECO),$(PIPE_ECO_BUILD),$(PIPE_BUILD)/logs,$(PIPE_ECO_BUILD))

$(PIPE_ECO_BUILD)/final.spef: $(PIPE_ECO_BUILD)/final.odb $(PIPE_BUILD)/extract.stamp
	$(PIPE_ENV) IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_ECO_BUILD)/final.rpt $(PNR_SCRIPTS)/extract.tcl

$(PIPE_ECO2_BUILD)/eco.odb: $(PIPE_ECO_BUILD)/final.odb $(PIPE_ECO_BUILD)/final.spef $(PIPE_BUILD)/eco.stamp
	mkdir -p $(PIPE_ECO2_BUILD)
	$(PIPE_ENV) $(PIPE_ECO) IN_DB=$< SPEF=$(PIPE_ECO_BUILD)/final.spef OUT_DB=$@ REPORT_DIR=$(PIPE_ECO2_BUILD) \
	  $(PNR_OPENROAD) -log $(PIPE_ECO2_BUILD)/eco.log $(PNR_SCRIPTS)/eco.tcl

$(PIPE_BUILD)/final.odb: $(PIPE_ECO2_BUILD)/eco.odb
	$(call eco_route,$(PIPE_ENV) $(PIPE_ECO),$(PIPE_ECO2_BUILD),$(PIPE_ECO2_BUILD),$(PIPE_BUILD))

eco-pipe: $(PIPE_BUILD)/final.spef

$(PIPE_BUILD)/final.spef: $(PIPE_BUILD)/final.odb $(PIPE_BUILD)/extract.stamp
	$(PIPE_ENV) IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/reports/final.rpt $(PNR_SCRIPTS)/extract.tcl

$(PIPE_BUILD)/final.gds: $(PIPE_BUILD)/final.odb
	$(call stream,iw_pipe,$(PIPE_BUILD),,)

# Each timing view comes from a session of its own corner.
$(PIPE_BUILD)/views.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/views.tcl $(PNR_COMMON) -- $(PIPE_ENV)

$(PIPE_VIEWS)/iw_pipe_%.lib: $(PIPE_BUILD)/final.spef $(PIPE_BUILD)/views.stamp
	mkdir -p $(PIPE_VIEWS)
	$(PIPE_ENV) CORNERS=$* IN_DB=$(PIPE_BUILD)/final.odb SPEF=$< OUT_LIB=$@ \
	  $(if $(filter slow,$*),OUT_LEF=$(PIPE_VIEWS)/iw_pipe.lef) \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/views_$*.log $(PNR_SCRIPTS)/views.tcl

$(PIPE_VIEWS)/iw_pipe.lef: $(PIPE_VIEWS)/iw_pipe_slow.lib

PIPE_VIEW_FILES = $(foreach corner,slow fast typical,$(PIPE_VIEWS)/iw_pipe_$(corner).lib) $(PIPE_VIEWS)/iw_pipe.lef
views-pipe: $(PIPE_VIEW_FILES)

# Early views of the pipe after its clock tree, on estimated wires, let the
# top build its tree and route while the pipe routes. Sign-off reads the
# routed views.
PIPE_EARLY = $(PIPE_BUILD)/early
$(PIPE_EARLY)/iw_pipe_%.lib: $(PIPE_BUILD)/cts.odb $(PIPE_BUILD)/views.stamp
	mkdir -p $(PIPE_EARLY)
	$(PIPE_ENV) CORNERS=$* IN_DB=$(PIPE_BUILD)/cts.odb OUT_LIB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/early_$*.log $(PNR_SCRIPTS)/views.tcl
PIPE_EARLY_FILES = $(foreach corner,slow fast,$(PIPE_EARLY)/iw_pipe_$(corner).lib)

# An abstract of the placed pipe lets the top start before the pipe is routed.
# Its LEF blocks every layer that the pipe uses and its model has the clock
# alone, so the top takes it through placement only. From the clock tree on,
# the top reads the routed pipe's views.
$(PIPE_BUILD)/abstract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/abstract.tcl $(PNR_COMMON) -- $(PIPE_ENV)

$(PIPE_BUILD)/abstract/iw_pipe.lef: $(PIPE_BUILD)/place.odb $(PIPE_BUILD)/abstract.stamp
	mkdir -p $(PIPE_BUILD)/abstract
	$(PIPE_ENV) CORNERS=slow IN_DB=$< OUT_LEF=$@ OUT_LIB=$(PIPE_BUILD)/abstract/iw_pipe.lib \
	  $(PNR_OPENROAD) -log $(PIPE_BUILD)/logs/abstract.log $(PNR_SCRIPTS)/abstract.tcl

# Placed timing at the 900 MHz and 940 MHz periods, with failing paths by class.
timing-pipe: $(PIPE_BUILD)/place.odb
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
TOP_EARLY    = $(PNR_ENV) LEVEL=ironwork_pa SDC=$(TOP_SDC) SCAN_CHAINS="$(TOP_CHAINS)" \
               BLOCK_LEFS=$(PIPE_BUILD)/abstract/iw_pipe.lef BLOCK_LIBS=$(PIPE_BUILD)/abstract/iw_pipe.lib
TOP_ENV      = $(PNR_ENV) LEVEL=ironwork_pa SDC=$(TOP_SDC) SCAN_CHAINS="$(TOP_CHAINS)" \
               BLOCK_LIBS=$(PIPE_EARLY)/iw_pipe_CORNER.lib

TOP_PLACE    = TOP_LAYER=M7 PLACE_DENSITY=0.60 SETUP_MARGIN=10 FANOUT_GROUP=24 FANOUT_SPAN=40 GATE_GROUP=24 GATE_SPAN=24 GATE_MASTER=ICGx3_ASAP7_75t_L
# The tree's leaf clusters hold at most 12 sinks: with 24, leaf buffers that
# drove 20 to 24 ICGx3 clock gate copies left 827 clock pins over 58.2 ps at
# TT on the placement estimate (r22, up to 94.5 ps), and with 12 none (56.9
# ps), with the registers 43 ps earlier and 1,446 hold cells against 2,606.
TOP_CTS      = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=10 GATE_GROUP=12 GATE_SPAN=24 \
               CTS_SRAM_SCRIPT=$(PNR_SCRIPTS)/cts_sram_top.tcl CTS_TREE_SCRIPT=$(PNR_SCRIPTS)/cts_tree_top.tcl
TOP_CTS_SCRIPTS = $(PNR_SCRIPTS)/cts_sram_top.tcl $(PNR_SCRIPTS)/cts_tree_top.tcl $(PNR_SCRIPTS)/clock_branches.tcl
TOP_GRT      = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=-100 PRE_HOLD_MARGIN=10 LAYER_ADJUSTMENT=0.25 \
               GRT_PRE_SCRIPT=$(PNR_SCRIPTS)/grt_pre_top.tcl
TOP_ROUTE    = TOP_LAYER=M7 SCAN_FREE=1 DRT_END_ITER=20

.PHONY: floorplan-top pdn-top place-top cts-top grt-top route-top eco-top timing-top check-floorplan-top

floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
place-top: $(TOP_BUILD)/place.odb
cts-top: $(TOP_BUILD)/cts.odb
grt-top: $(TOP_BUILD)/grt.odb
route-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_BUILD)/final.gds

$(TOP_BUILD)/floorplan.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP_SDC) $(PNR_SCRIPTS)/floorplan_top.tcl $(PNR_COMMON) -- $(TOP_EARLY)

$(TOP_BUILD)/floorplan.odb: $(TOP_NETLIST) $(PIPE_BUILD)/abstract/iw_pipe.lef $(TOP_BUILD)/floorplan.stamp
	mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(TOP_EARLY) NETLIST=$(TOP_NETLIST) OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/floorplan.log $(PNR_SCRIPTS)/floorplan_top.tcl

# The pad positions go to sign-off as the top's power sources.
$(TOP_BUILD)/pdn.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/pdn_top.tcl $(PNR_COMMON) -- $(TOP_EARLY)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.stamp
	$(TOP_EARLY) IN_DB=$< OUT_DB=$@ POWER_SOURCES=$(TOP_BUILD)/power_sources.toml \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/pdn.log $(PNR_SCRIPTS)/pdn_top.tcl

$(TOP_BUILD)/place.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/place.tcl $(PNR_COMMON) -- $(TOP_EARLY) $(TOP_PLACE)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.stamp
	$(TOP_EARLY) $(TOP_PLACE) IN_DB=$< OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/place.log $(PNR_SCRIPTS)/place.tcl

$(TOP_BUILD)/cts.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/cts.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/fence.tcl $(TOP_CTS_SCRIPTS) $(PNR_COMMON) -- $(TOP_ENV) $(TOP_CTS)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(PIPE_EARLY_FILES) $(TOP_BUILD)/cts.stamp
	$(TOP_ENV) $(TOP_CTS) IN_DB=$< OUT_DB=$@ TREE_REPORT=$(TOP_BUILD)/reports/tree.txt \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/cts.log $(PNR_SCRIPTS)/cts.tcl

$(TOP_BUILD)/grt.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/grt.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/grt_pre_top.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) -- $(TOP_ENV) $(TOP_GRT)

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/grt.stamp
	$(TOP_ENV) $(TOP_GRT) IN_DB=$< OUT_DB=$@ REPORT_DIR=$(TOP_BUILD)/reports \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/grt.log $(PNR_SCRIPTS)/grt.tcl

$(TOP_BUILD)/route.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/drt.tcl $(PNR_SCRIPTS)/drt_top.tcl $(PNR_COMMON) -- $(TOP_ENV) $(TOP_ROUTE)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/grt.odb $(TOP_BUILD)/route.stamp
	$(TOP_ENV) $(TOP_ROUTE) IN_DB=$< OUT_DB=$@ OUT_DEF=$(TOP_BUILD)/route.def \
	  OUT_VERILOG=$(TOP_BUILD)/route.v REPORT_DIR=$(TOP_BUILD)/reports \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/route.log $(PNR_SCRIPTS)/drt_top.tcl

$(TOP_BUILD)/extract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP_ENV)

# The routed top is timed against the routed pipe's views.
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(TOP_BUILD)/extract.stamp $(PIPE_VIEW_FILES)
	$(TOP_ENV) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/reports/route.rpt $(PNR_SCRIPTS)/extract.tcl

# TIMING ECO OF THE ROUTED TOP
# The pipe's round on the routed, extracted top, timed against the routed
# pipe's views: hold, which the global-route stage leaves to it (run r09),
# setup and slew. The fence groups take the new cells before legalization.
TOP_ECO       = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=5 HOLD_MARGIN=5 ECO_PORT_BUFFERS=
TOP_ECO_BUILD = $(TOP_BUILD)/eco
$(TOP_BUILD)/eco.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP_ENV) $(TOP_ECO)

$(TOP_ECO_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/eco.stamp $(PIPE_VIEW_FILES)
	mkdir -p $(TOP_ECO_BUILD)
	$(TOP_ENV) $(TOP_ECO) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< SPEF=$(TOP_BUILD)/route.spef \
	  OUT_DB=$@ REPORT_DIR=$(TOP_ECO_BUILD) \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/logs/eco.log $(PNR_SCRIPTS)/eco.tcl

# The route's first try routes afresh the nets that eco_free.py lists (run
# r13: two tries stopped on DRT-1231 at scan-enable pins of kept nets).
$(TOP_BUILD)/eco_route.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_free.py

$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/eco.odb $(TOP_BUILD)/eco_route.stamp
	$(call eco_route,$(TOP_ENV) $(TOP_ECO),$(TOP_ECO_BUILD),$(TOP_BUILD)/logs,$(TOP_ECO_BUILD),$(TOP_BUILD)/route.odb)

$(TOP_ECO_BUILD)/final.spef: $(TOP_ECO_BUILD)/final.odb $(TOP_BUILD)/extract.stamp $(PIPE_VIEW_FILES)
	$(TOP_ENV) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP_ECO_BUILD)/final.rpt $(PNR_SCRIPTS)/extract.tcl

# A second round on the first one's extracted database, as in the pipe. In
# run r14 the first round's setup estimate of +5.06 ps read -25.58 ps
# extracted, unchanged from the routed top, on the paths from rdrsp_valid to
# the clock gate copies of u_fetch/u_steer/u_input_gate: it had read the SDC,
# whose port budgets follow the registers' mean clock arrival, before the
# SPEF. The second round reads it again after (eco_top.tcl).
# Both rounds' edits judge the clock pins' slew at TT (eco_clock.tcl); their
# routes, which read the pipes' early views, load the stage corners alone.
TOP_CLOCK_EDIT = CORNERS='slow fast typical' CLOCK_SLEW_LIMIT=60
TOP_ECO2       = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=5 ECO_PORT_BUFFERS= \
                 CLOCK_SLEW_MARGIN=8 CLOCK_SPLIT_LOADS=8
TOP_ECO2_BUILD = $(TOP_BUILD)/eco2
$(TOP_BUILD)/eco2.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_top.tcl $(PNR_SCRIPTS)/eco_clock.tcl $(PNR_SCRIPTS)/eco_margins.tcl $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP_ENV) $(TOP_ECO2) $(TOP_CLOCK_EDIT)

$(TOP_ECO2_BUILD)/eco.odb: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_BUILD)/final.spef $(TOP_BUILD)/eco2.stamp $(PIPE_VIEW_FILES)
	mkdir -p $(TOP_ECO2_BUILD)
	$(TOP_ENV) $(TOP_ECO2) $(TOP_CLOCK_EDIT) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< SPEF=$(TOP_ECO_BUILD)/final.spef \
	  OUT_DB=$@ REPORT_DIR=$(TOP_ECO2_BUILD) \
	  $(PNR_OPENROAD) -log $(TOP_ECO2_BUILD)/eco.log $(PNR_SCRIPTS)/eco_top.tcl

$(TOP_ECO2_BUILD)/final.odb: $(TOP_ECO2_BUILD)/eco.odb $(TOP_BUILD)/eco_route.stamp
	$(call eco_route,$(TOP_ENV) $(TOP_ECO2),$(TOP_ECO2_BUILD),$(TOP_ECO2_BUILD),$(TOP_ECO2_BUILD),$(TOP_ECO_BUILD)/final.odb)

$(TOP_ECO2_BUILD)/final.spef: $(TOP_ECO2_BUILD)/final.odb $(TOP_BUILD)/extract.stamp $(PIPE_VIEW_FILES)
	$(TOP_ENV) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP_ECO2_BUILD)/final.rpt $(PNR_SCRIPTS)/extract.tcl

# A third round on the second one's extracted database (eco_top3.tcl): slew
# repaired to a margin below the limit, since the second round's estimate of
# a net that it buffered read 3.7 ps over the limit routed, and more hold
# margin on the paths that the pipes launch, where flat timing reads hold
# about 11 ps worse than the pipes' views (run r14). See eco_margins.tcl.
TOP_ECO3       = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=5 ECO_PORT_BUFFERS= \
                 EXTRACTED_SLEW_MARGIN=3 SLEW_LIMIT=320 FANOUT_GROUP=24 FANOUT_SPAN=40 \
                 PIPE_EARLY_DERATE=0.89 ECO_STEM=eco3_slew CLOCK_SLEW_MARGIN=3
TOP_ECO3_BUILD = $(TOP_BUILD)/eco3
$(TOP_BUILD)/eco3.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_top3.tcl $(PNR_SCRIPTS)/eco_clock.tcl $(PNR_SCRIPTS)/eco_margins.tcl $(PNR_SCRIPTS)/eco.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP_ENV) $(TOP_ECO3) $(TOP_CLOCK_EDIT)

$(TOP_ECO3_BUILD)/eco.odb: $(TOP_ECO2_BUILD)/final.odb $(TOP_ECO2_BUILD)/final.spef $(TOP_BUILD)/eco3.stamp $(PIPE_VIEW_FILES)
	mkdir -p $(TOP_ECO3_BUILD)
	$(TOP_ENV) $(TOP_ECO3) $(TOP_CLOCK_EDIT) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< SPEF=$(TOP_ECO2_BUILD)/final.spef \
	  OUT_DB=$@ REPORT_DIR=$(TOP_ECO3_BUILD) \
	  $(PNR_OPENROAD) -log $(TOP_ECO3_BUILD)/eco.log $(PNR_SCRIPTS)/eco_top3.tcl

$(TOP_ECO3_BUILD)/final.odb: $(TOP_ECO3_BUILD)/eco.odb $(TOP_BUILD)/eco_route.stamp
	$(call eco_route,$(TOP_ENV) $(TOP_ECO3),$(TOP_ECO3_BUILD),$(TOP_ECO3_BUILD),$(TOP_ECO3_BUILD),$(TOP_ECO2_BUILD)/final.odb)

$(TOP_ECO3_BUILD)/final.spef: $(TOP_ECO3_BUILD)/final.odb $(TOP_BUILD)/extract.stamp $(PIPE_VIEW_FILES)
	$(TOP_ENV) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP_ECO3_BUILD)/final.rpt $(PNR_SCRIPTS)/extract.tcl

# A fourth round on the third one's extracted database, with the pipes'
# final netlists and SPEFs: Vt swaps on the top's own cells of the paths that
# flat timing reads below a setup margin at SS (eco_top4.tcl, in OpenSTA, on
# the flat session of scripts/flat_load.tcl), applied to the routed database
# without a new route (eco_swap.tcl). After the third round, flat timing
# missed setup by 10.4 ps on the rdrsp_valid paths (runs r15, r17), where the
# top's own timing, which reads the pipes by their views, passes. The list is
# copied to runs/ as a record. The 940 MHz round starts from the third
# round's database, as before this round.
TOP_ECO4       = MODE=func CORNER=slow CLK_PERIOD=1111 THREADS=4 SETUP_MARGIN=3 HOLD_GUARD=20 MAX_SWAPS=20
TOP_ECO4_BUILD = $(TOP_BUILD)/eco4
TOP_ECO4_LIST  = runs/eco_top4_swaps.txt
$(TOP_BUILD)/eco4.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_top4.tcl $(PNR_SCRIPTS)/eco_swap.tcl scripts/flat_load.tcl $(TOP_SDC) -- $(TOP_ECO4)

# The pipe's final.v has no rule of its own: the rule of its final.odb writes it.
$(TOP_ECO4_BUILD)/swaps.txt: $(TOP_ECO3_BUILD)/final.odb $(TOP_ECO3_BUILD)/final.spef $(PIPE_BUILD)/final.odb $(PIPE_BUILD)/final.spef $(TOP_BUILD)/eco4.stamp
	mkdir -p $(TOP_ECO4_BUILD)
	rm -f $@
	$(TOP_ECO4) TOP_NETLIST=$(TOP_ECO3_BUILD)/final.v TOP_SPEF=$(TOP_ECO3_BUILD)/final.spef \
	  PIPE_NETLIST=$(PIPE_BUILD)/final.v PIPE_SPEF=$(PIPE_BUILD)/final.spef SWAPS=$(TOP_ECO4_BUILD)/swaps.tmp \
	  sta -no_init -no_splash -exit $(PNR_SCRIPTS)/eco_top4.tcl > $(TOP_ECO4_BUILD)/eco.log 2>&1 \
	  || { grep -E '^(ERROR|fourth round)' $(TOP_ECO4_BUILD)/eco.log; exit 1; }
	grep '^fourth round' $(TOP_ECO4_BUILD)/eco.log
	mv $(TOP_ECO4_BUILD)/swaps.tmp $@
	cp $@ $(TOP_ECO4_LIST)

$(TOP_BUILD)/final.odb: $(TOP_ECO4_BUILD)/swaps.txt $(TOP_ECO3_BUILD)/final.odb
	$(TOP_ENV) IN_DB=$(TOP_ECO3_BUILD)/final.odb SWAPS=$< OUT_DB=$@ \
	  OUT_DEF=$(TOP_BUILD)/final.def OUT_VERILOG=$(TOP_BUILD)/final.v \
	  $(PNR_OPENROAD) -log $(TOP_ECO4_BUILD)/swap.log $(PNR_SCRIPTS)/eco_swap.tcl

eco-top: $(TOP_BUILD)/final.spef

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb $(TOP_BUILD)/extract.stamp $(PIPE_VIEW_FILES)
	$(TOP_ENV) BLOCK_LIBS=$(PIPE_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP_BUILD)/reports/final.rpt $(PNR_SCRIPTS)/extract.tcl

# The pipe's via cells are renamed before the merge (scripts/prefix_vias.py).
$(TOP_BUILD)/gds.stamp: FORCE
	@scripts/stamp.sh $@ scripts/prefix_vias.py

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb $(PIPE_BUILD)/final.gds $(TOP_BUILD)/gds.stamp
	klayout -zz -rd in_file=$(PIPE_BUILD)/final.gds -rd out_file=$(TOP_BUILD)/iw_pipe_merge.gds \
	  -rd prefix=iw_pipe_ -r scripts/prefix_vias.py
	$(call stream,ironwork_pa,$(TOP_BUILD),$(abspath $(PIPE_BUILD)/abstract/iw_pipe.lef),$(abspath $(TOP_BUILD)/iw_pipe_merge.gds))

timing-top: $(TOP_BUILD)/place.odb
	for period in $(PNR_PERIODS); do \
	  $(TOP_EARLY) IN_DB=$< CLK_PERIOD=$$period \
	    $(PNR_OPENROAD) -log $(TOP_BUILD)/reports/place_$$period.rpt $(PNR_SCRIPTS)/report_timing.tcl || exit 1; \
	done

check-floorplan-top: $(TOP_BUILD)/place.odb
	python3 scripts/check_floorplan.py ironwork_pa $(TOP_BUILD) --block $(PIPE_BUILD)
