# 940 MHZ REVISION
# Timing ECO rounds on the frozen 900 MHz databases, each a script in eco/,
# with the clock at 1064 ps. The 900 MHz chain and its outputs stay as they
# are; a round writes its own level's folder under build/LEVEL_940/. After
# each round, scripts/eco_count.py writes its changed instances to eco/ and
# its counts to runs/, and fails above the touch or SLVT budget.
ECO_DIR       = eco
ECO940_ENV    = ECO_DIR=$(ECO_DIR) CLK_PERIOD=1064

.PHONY: eco940-pipe eco940-top signoff940-pipe signoff940-top signoff940

# PIPE
PIPE940_BUILD = build/iw_pipe_940
PIPE940_ROUND = $(ECO_DIR)/iw_pipe_r1.tcl
# The repairs judge new and changed nets without wires, so the setup margin
# is twice the 900 MHz ECO's 5 ps, which ended at +0.10 ps extracted (r10).
PIPE940_ECO   = TOP_LAYER=M6 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=2 BUFFER_PERCENT=1
PIPE940_ENV   = $(PIPE_ENV) $(ECO940_ENV) $(PIPE940_ECO)
PIPE940_VIEWS = $(PIPE940_BUILD)/views

$(PIPE940_BUILD)/round.stamp: FORCE
	@scripts/stamp.sh $@ $(PIPE940_ROUND) $(ECO_DIR)/round.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_COMMON) $(PIPE_SDC) -- $(PIPE940_ENV)

$(PIPE940_BUILD)/eco/eco.odb: $(PIPE_BUILD)/final.odb $(PIPE_BUILD)/final.spef $(PIPE940_BUILD)/round.stamp
	mkdir -p $(PIPE940_BUILD)/eco $(PIPE940_BUILD)/logs $(PIPE940_BUILD)/reports
	$(PIPE940_ENV) IN_DB=$< SPEF=$(PIPE_BUILD)/final.spef OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(PIPE940_BUILD)/logs/round.log $(PIPE940_ROUND)

$(PIPE940_BUILD)/final.odb: $(PIPE940_BUILD)/eco/eco.odb
	$(call eco_route,$(PIPE940_ENV),$(PIPE940_BUILD)/eco,$(PIPE940_BUILD)/logs,$(PIPE940_BUILD))

$(PIPE940_BUILD)/extract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON) $(PIPE_SDC) -- $(PIPE_ENV) $(ECO940_ENV)

$(PIPE940_BUILD)/final.spef: $(PIPE940_BUILD)/final.odb $(PIPE940_BUILD)/extract.stamp
	$(PIPE_ENV) $(ECO940_ENV) IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(PIPE940_BUILD)/reports/final.rpt $(PNR_SCRIPTS)/extract.tcl

$(PIPE940_BUILD)/final.gds: $(PIPE940_BUILD)/final.odb
	$(call stream,iw_pipe,$(PIPE940_BUILD),,)

# Each timing view comes from a session of its own corner.
$(PIPE940_BUILD)/views.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/views.tcl $(PNR_COMMON) -- $(PIPE_ENV)

$(PIPE940_VIEWS)/iw_pipe_%.lib: $(PIPE940_BUILD)/final.spef $(PIPE940_BUILD)/views.stamp
	mkdir -p $(PIPE940_VIEWS)
	$(PIPE_ENV) CORNERS=$* IN_DB=$(PIPE940_BUILD)/final.odb SPEF=$< OUT_LIB=$@ \
	  $(if $(filter slow,$*),OUT_LEF=$(PIPE940_VIEWS)/iw_pipe.lef) \
	  $(PNR_OPENROAD) -log $(PIPE940_BUILD)/logs/views_$*.log $(PNR_SCRIPTS)/views.tcl

$(PIPE940_VIEWS)/iw_pipe.lef: $(PIPE940_VIEWS)/iw_pipe_slow.lib

PIPE940_VIEW_FILES = $(foreach corner,slow fast typical,$(PIPE940_VIEWS)/iw_pipe_$(corner).lib) $(PIPE940_VIEWS)/iw_pipe.lef

# The pipe's count alone is held to the budgets as a share of its own
# instances; the block's share is counted with the top's round.
eco940-pipe: $(PIPE940_BUILD)/final.spef $(PIPE940_BUILD)/final.gds $(PIPE940_VIEW_FILES)
	python3 scripts/eco_count.py --pipe $(PIPE_BUILD)/final.odb $(PIPE940_BUILD)/final.odb \
	  --list iw_pipe=$(ECO_DIR)/iw_pipe_r1.changes --summary runs/eco940_iw_pipe_r1.txt

signoff940-pipe: eco940-pipe
	signoff run signoff/iw_pipe_940.toml -j $(SIGNOFF_CORES) --out build/signoff/iw_pipe_940

# TOP
# The first round starts from the top after its third 900 MHz ECO round and
# times the pipes by their 940 MHz views. The fourth 900 MHz round (Vt swaps
# for flat timing, flow/pnr.mk) came later and is not under it. The second
# round runs the same script on the first round's routed and extracted
# database (r1/): on the layout of run r23 the first round's route left
# setup at -10.4 ps and 18 pins 3.5 ps over the slew limit at FF, which its
# estimate before the route had not shown. The third step is the fourth
# 900 MHz round's script at 1064 ps on the second round's database (r2/):
# Vt swaps on the worst flat path, applied without a route. On r23's layout
# flat timing read setup -11.3 ps at SS after the second round, on the
# draw_valid input path, where the top's own timing passes.
TOP940_BUILD  = build/ironwork_pa_940
TOP940_R1     = $(TOP940_BUILD)/r1
TOP940_R2     = $(TOP940_BUILD)/r2
TOP940_SWAP   = MODE=func CORNER=slow CLK_PERIOD=1064 THREADS=4 SETUP_MARGIN=3 HOLD_GUARD=20 MAX_SWAPS=20
TOP940_SWAPS  = runs/eco940_top_swaps.txt
TOP940_ROUND  = $(ECO_DIR)/ironwork_pa_r1.tcl
TOP940_ECO    = TOP_LAYER=M7 SCAN_FREE=1 SETUP_MARGIN=10 HOLD_MARGIN=2 BUFFER_PERCENT=1 \
                EXTRACTED_SLEW_MARGIN=3 SLEW_LIMIT=320 FANOUT_GROUP=24 FANOUT_SPAN=40 \
                PIPE_EARLY_DERATE=0.89 ECO_STEM=eco940_slew
TOP940_ENV    = $(TOP_ENV) $(ECO940_ENV) $(TOP940_ECO) BLOCK_LIBS=$(PIPE940_VIEWS)/iw_pipe_CORNER.lib
TOP940_ENV2   = $(TOP940_ENV) ECO_STEM=eco940_slew2

$(TOP940_BUILD)/round.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP940_ROUND) $(ECO_DIR)/round.tcl $(PNR_SCRIPTS)/eco_margins.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP940_ENV)

$(TOP940_BUILD)/round2.stamp: FORCE
	@scripts/stamp.sh $@ $(TOP940_ROUND) $(ECO_DIR)/round.tcl $(PNR_SCRIPTS)/eco_margins.tcl $(PNR_SCRIPTS)/hold.tcl $(PNR_SCRIPTS)/eco_route.tcl $(PNR_SCRIPTS)/fence.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP940_ENV2)

$(TOP940_BUILD)/eco/eco.odb: $(TOP_ECO3_BUILD)/final.odb $(TOP_ECO3_BUILD)/final.spef $(TOP940_BUILD)/round.stamp $(PIPE940_VIEW_FILES)
	mkdir -p $(TOP940_BUILD)/eco $(TOP940_BUILD)/logs $(TOP940_BUILD)/reports
	$(TOP940_ENV) IN_DB=$< SPEF=$(TOP_ECO3_BUILD)/final.spef OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/logs/round.log $(TOP940_ROUND)

$(TOP940_R1)/final.odb: $(TOP940_BUILD)/eco/eco.odb $(TOP_BUILD)/eco_route.stamp
	mkdir -p $(TOP940_R1)
	$(call eco_route,$(TOP940_ENV),$(TOP940_BUILD)/eco,$(TOP940_BUILD)/logs,$(TOP940_R1),$(TOP_ECO3_BUILD)/final.odb)

$(TOP940_BUILD)/extract.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/extract.tcl $(PNR_COMMON) $(TOP_SDC) -- $(TOP_ENV) $(ECO940_ENV) BLOCK_LIBS=$(PIPE940_VIEWS)/iw_pipe_CORNER.lib

$(TOP940_R1)/final.spef: $(TOP940_R1)/final.odb $(TOP940_BUILD)/extract.stamp $(PIPE940_VIEW_FILES)
	$(TOP_ENV) $(ECO940_ENV) BLOCK_LIBS=$(PIPE940_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/reports/r1.rpt $(PNR_SCRIPTS)/extract.tcl

$(TOP940_BUILD)/eco2/eco.odb: $(TOP940_R1)/final.odb $(TOP940_R1)/final.spef $(TOP940_BUILD)/round2.stamp $(PIPE940_VIEW_FILES)
	mkdir -p $(TOP940_BUILD)/eco2 $(TOP940_BUILD)/logs2
	$(TOP940_ENV2) IN_DB=$< SPEF=$(TOP940_R1)/final.spef OUT_DB=$@ \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/logs2/round.log $(TOP940_ROUND)

$(TOP940_R2)/final.odb: $(TOP940_BUILD)/eco2/eco.odb $(TOP_BUILD)/eco_route.stamp
	mkdir -p $(TOP940_R2)
	$(call eco_route,$(TOP940_ENV2),$(TOP940_BUILD)/eco2,$(TOP940_BUILD)/logs2,$(TOP940_R2),$(TOP940_R1)/final.odb)

$(TOP940_R2)/final.spef: $(TOP940_R2)/final.odb $(TOP940_BUILD)/extract.stamp $(PIPE940_VIEW_FILES)
	$(TOP_ENV) $(ECO940_ENV) BLOCK_LIBS=$(PIPE940_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/reports/r2.rpt $(PNR_SCRIPTS)/extract.tcl

$(TOP940_BUILD)/swap.stamp: FORCE
	@scripts/stamp.sh $@ $(PNR_SCRIPTS)/eco_top4.tcl $(PNR_SCRIPTS)/eco_swap.tcl scripts/flat_load.tcl $(TOP_SDC) -- $(TOP940_SWAP)

$(TOP940_BUILD)/swap/swaps.txt: $(TOP940_R2)/final.odb $(TOP940_R2)/final.spef $(PIPE940_BUILD)/final.odb $(PIPE940_BUILD)/final.spef $(TOP940_BUILD)/swap.stamp
	mkdir -p $(TOP940_BUILD)/swap
	rm -f $@
	$(TOP940_SWAP) TOP_NETLIST=$(TOP940_R2)/final.v TOP_SPEF=$(TOP940_R2)/final.spef \
	  PIPE_NETLIST=$(PIPE940_BUILD)/final.v PIPE_SPEF=$(PIPE940_BUILD)/final.spef SWAPS=$(TOP940_BUILD)/swap/swaps.tmp \
	  sta -no_init -no_splash -exit $(PNR_SCRIPTS)/eco_top4.tcl > $(TOP940_BUILD)/swap/eco.log 2>&1 \
	  || { grep -E '^(ERROR|fourth round)' $(TOP940_BUILD)/swap/eco.log; exit 1; }
	grep '^fourth round' $(TOP940_BUILD)/swap/eco.log
	mv $(TOP940_BUILD)/swap/swaps.tmp $@
	cp $@ $(TOP940_SWAPS)

$(TOP940_BUILD)/final.odb: $(TOP940_BUILD)/swap/swaps.txt $(TOP940_R2)/final.odb
	$(TOP940_ENV) IN_DB=$(TOP940_R2)/final.odb SWAPS=$< OUT_DB=$@ \
	  OUT_DEF=$(TOP940_BUILD)/final.def OUT_VERILOG=$(TOP940_BUILD)/final.v \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/swap/swap.log $(PNR_SCRIPTS)/eco_swap.tcl

$(TOP940_BUILD)/final.spef: $(TOP940_BUILD)/final.odb $(TOP940_BUILD)/extract.stamp $(PIPE940_VIEW_FILES)
	$(TOP_ENV) $(ECO940_ENV) BLOCK_LIBS=$(PIPE940_VIEWS)/iw_pipe_CORNER.lib IN_DB=$< OUT_SPEF=$@ \
	  $(PNR_OPENROAD) -log $(TOP940_BUILD)/reports/final.rpt $(PNR_SCRIPTS)/extract.tcl

$(TOP940_BUILD)/final.gds: $(TOP940_BUILD)/final.odb $(PIPE940_BUILD)/final.gds $(TOP_BUILD)/gds.stamp
	klayout -zz -rd in_file=$(PIPE940_BUILD)/final.gds -rd out_file=$(TOP940_BUILD)/iw_pipe_merge.gds \
	  -rd prefix=iw_pipe_ -r scripts/prefix_vias.py
	$(call stream,ironwork_pa,$(TOP940_BUILD),$(abspath $(PIPE_BUILD)/abstract/iw_pipe.lef),$(abspath $(TOP940_BUILD)/iw_pipe_merge.gds))

# The block's count: every change in the pipe counts for both copies. The
# round must also hold the fourth 900 MHz round's Vt swaps, which came after
# its start.
eco940-top: $(TOP940_BUILD)/final.spef $(TOP940_BUILD)/final.gds $(TOP_ECO4_BUILD)/swaps.txt
	python3 scripts/eco_count.py --pipe $(PIPE_BUILD)/final.odb $(PIPE940_BUILD)/final.odb \
	  --top $(TOP_ECO3_BUILD)/final.odb $(TOP940_BUILD)/final.odb \
	  --list ironwork_pa=$(ECO_DIR)/ironwork_pa_r1.changes --summary runs/eco940_ironwork_pa_r1.txt \
	  --holds $(TOP_ECO4_BUILD)/swaps.txt

signoff940-top: eco940-top check-power-sources
	signoff run signoff/ironwork_pa_940.toml -j $(SIGNOFF_CORES) --out build/signoff/ironwork_pa_940

# The top's sign-off run, then the flat timing on its databases (make
# flat-timing-940, in the Makefile's own checks).
.PHONY: signoff940-checks
signoff940-checks:
	status=0; \
	$(MAKE) signoff940-top || status=1; \
	$(MAKE) -k -j 4 flat-timing-940 || status=1; \
	exit $$status

# The top's run reads the pipe's report (the levels check), so the pipe goes first.
signoff940:
	status=0; \
	$(MAKE) signoff940-pipe || status=1; \
	$(MAKE) signoff940-checks || status=1; \
	exit $$status
