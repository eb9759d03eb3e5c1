# HAND-OFF
# What the cluster takes for each revision, in build/handoff/900 and
# build/handoff/940. The hand-off reads each level's final database and builds
# no stage of its own: its inputs are named by absolute path, so that make
# takes them as plain files and never runs the stage rules behind them. make
# route-pipe route-top, views-pipe and eco940-top build those first, as make
# signoff does.
HANDOFF_BUILD   = build/handoff
HANDOFF_SCRIPTS = flow/handoff
HANDOFF_THREADS = 4
HANDOFF_STA     = sta -no_init -no_splash -exit
HANDOFF_CORNERS = slow typical fast
HANDOFF_RUNS    = $(foreach mode,func shift,$(addprefix $(mode)_,$(HANDOFF_CORNERS)))

# ONE REVISION
# $(call handoff_revision,REVISION,PERIOD_PS,TOP_BUILD,PIPE_BUILD,PIPE_VIEWS,EXTRA_FILES)
define handoff_revision
HANDOFF_$(1)       = $(HANDOFF_BUILD)/$(1)
HANDOFF_$(1)_TOP   = $(abspath $(3))
HANDOFF_$(1)_PIPE  = $(abspath $(4))
HANDOFF_$(1)_FILES = $$(addprefix $$(HANDOFF_$(1))/,ironwork_pa.gds ironwork_pa.lef \
                       $$(foreach corner,$(HANDOFF_CORNERS),ironwork_pa_$$(corner).lib) \
                       ironwork_pa.v iw_pipe.v ironwork_pa.spef iw_pipe.spef \
                       ironwork_pa_func.sdc ironwork_pa_shift.sdc \
                       $$(addprefix timing/,$$(addsuffix .rpt,$(HANDOFF_RUNS)) summary.txt) $(6))

$$(HANDOFF_$(1))/ironwork_pa.gds: $$(HANDOFF_$(1)_TOP)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1))/ironwork_pa.spef: $$(HANDOFF_$(1)_TOP)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1))/iw_pipe.spef: $$(HANDOFF_$(1)_PIPE)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(1))/ironwork_pa.v: $$(HANDOFF_$(1)_TOP)/final.odb $(HANDOFF_SCRIPTS)/netlist.tcl
	mkdir -p $$(@D)/logs
	IN_DB=$$< OUT_VERILOG=$$@ $(PNR_OPENROAD) -log $$(@D)/logs/netlist_ironwork_pa.log $(HANDOFF_SCRIPTS)/netlist.tcl

$$(HANDOFF_$(1))/iw_pipe.v: $$(HANDOFF_$(1)_PIPE)/final.odb $(HANDOFF_SCRIPTS)/netlist.tcl
	mkdir -p $$(@D)/logs
	IN_DB=$$< OUT_VERILOG=$$@ $(PNR_OPENROAD) -log $$(@D)/logs/netlist_iw_pipe.log $(HANDOFF_SCRIPTS)/netlist.tcl

# Timing models, one corner a session, against the pipe's views of the same revision
$$(HANDOFF_$(1))/ironwork_pa_%.lib: $$(HANDOFF_$(1)_TOP)/final.odb $$(HANDOFF_$(1)_TOP)/final.spef \
    $$(foreach corner,$(HANDOFF_CORNERS),$(abspath $(5))/iw_pipe_$$(corner).lib) $(HANDOFF_SCRIPTS)/views.tcl
	mkdir -p $$(@D)/logs
	FLOW_DIR=flow THREADS=$(HANDOFF_THREADS) LEVEL=ironwork_pa CORNERS=$$* CLK_PERIOD=$(2) \
	  BLOCK_LIBS=$(abspath $(5))/iw_pipe_CORNER.lib IN_DB=$$< SPEF=$$(HANDOFF_$(1)_TOP)/final.spef OUT_LIB=$$@ \
	  $$(if $$(filter slow,$$*),OUT_LEF=$$(@D)/ironwork_pa.lef) \
	  $(PNR_OPENROAD) -log $$(@D)/logs/views_$$*.log $(HANDOFF_SCRIPTS)/views.tcl

$$(HANDOFF_$(1))/ironwork_pa.lef: $$(HANDOFF_$(1))/ironwork_pa_slow.lib

# Constraints by mode, resolved on the handed-over netlists and parasitics
$$(HANDOFF_$(1))/ironwork_pa_%.sdc: sdc/ironwork_pa_%.sdc $$(addprefix $$(HANDOFF_$(1))/,ironwork_pa.v iw_pipe.v ironwork_pa.spef iw_pipe.spef) \
    $(HANDOFF_SCRIPTS)/sdc.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
	mkdir -p $$(@D)/logs
	DESIGN=ironwork_pa MODE=$$* CLK_PERIOD=$(2) THREADS=$(HANDOFF_THREADS) \
	  NETLISTS="$$(@D)/ironwork_pa.v $$(@D)/iw_pipe.v" SPEF=$$(@D)/ironwork_pa.spef BLOCK=iw_pipe BLOCK_SPEF=$$(@D)/iw_pipe.spef \
	  IN_SDC=$$< OUT_SDC=$$@ \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/sdc.tcl > $$(@D)/logs/sdc_$$*.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $$(@D)/logs/sdc_$$*.log; exit 1; }

$$(HANDOFF_$(1))/timing/summary.txt: $$(addprefix $$(HANDOFF_$(1))/timing/,$$(addsuffix .rpt,$(HANDOFF_RUNS)))
	{ printf '%-6s %-8s %10s %10s %11s %9s %10s %11s %9s\n' mode corner period_ps setup_ps setup_tns_ps setup_end hold_ps hold_tns_ps hold_end; \
	  for run in $(HANDOFF_RUNS); do \
	    awk '{ value[$$$$1] = $$$$2 } END { printf "%-6s %-8s %10.1f %10.1f %11.1f %9d %10.1f %11.1f %9d\n", \
	      value["mode"], value["corner"], value["period_ps"], value["setup_worst_ps"], value["setup_total_ps"], \
	      value["setup_violations"], value["hold_worst_ps"], value["hold_total_ps"], value["hold_violations"] }' \
	      $$(@D)/$$$$run.txt || exit 1; \
	  done; } > $$@

$$(HANDOFF_$(1))/SHA256SUMS: $$(HANDOFF_$(1)_FILES)
	cd $$(@D) && find . -type f ! -name SHA256SUMS ! -path './logs/*' | sort | xargs sha256sum > SHA256SUMS

handoff-$(1): $$(HANDOFF_$(1))/SHA256SUMS
	python3 scripts/check_handoff.py $$(HANDOFF_$(1)) --period $(2) $$(if $$(filter 940,$(1)),--eco $(ECO_DIR))
endef

# TIMING REPORTS
# One session a mode and corner, on the handed-over SDC as it stands
# $(call handoff_timing,REVISION,MODE)
define handoff_timing
$$(HANDOFF_$(1))/timing/$(2)_%.rpt: $$(HANDOFF_$(1))/ironwork_pa_$(2).sdc $(HANDOFF_SCRIPTS)/timing.tcl $(HANDOFF_SCRIPTS)/libraries.tcl
	mkdir -p $$(@D) $$(HANDOFF_$(1))/logs
	DESIGN=ironwork_pa MODE=$(2) CORNER=$$* THREADS=$(HANDOFF_THREADS) \
	  NETLISTS="$$(HANDOFF_$(1))/ironwork_pa.v $$(HANDOFF_$(1))/iw_pipe.v" \
	  SPEF=$$(HANDOFF_$(1))/ironwork_pa.spef BLOCK=iw_pipe BLOCK_SPEF=$$(HANDOFF_$(1))/iw_pipe.spef \
	  SDC=$$< REPORT=$$@ SUMMARY=$$(@:.rpt=.txt) \
	  $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/timing.tcl > $$(HANDOFF_$(1))/logs/timing_$(2)_$$*.log 2>&1 \
	  || { grep -E '^(ERROR|Error)' $$(HANDOFF_$(1))/logs/timing_$(2)_$$*.log; exit 1; }
endef

# The 940 MHz revision comes with the ECO rounds that made it.
HANDOFF_ECO_FILES = $(wildcard $(ECO_DIR)/*.tcl $(ECO_DIR)/*.changes)

$(eval $(call handoff_revision,900,1111,$(TOP_BUILD),$(PIPE_BUILD),$(PIPE_VIEWS),))
$(eval $(call handoff_revision,940,1064,$(TOP940_BUILD),$(PIPE940_BUILD),$(PIPE940_VIEWS),$(HANDOFF_ECO_FILES)))

$(foreach revision,900 940,$(foreach mode,func shift,$(eval $(call handoff_timing,$(revision),$(mode)))))

$(HANDOFF_940)/$(ECO_DIR)/%: $(ECO_DIR)/%
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-900 handoff-940
handoff:
	status=0; \
	$(MAKE) handoff-900 || status=1; \
	$(MAKE) handoff-940 || status=1; \
	exit $$status
