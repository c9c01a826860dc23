# pre-route parasitics and stage slacks of one run of a level, against
# OpenRCX and sign-off; included after the rules of both levels

# the level: CORRELATION_LEVEL=$(TOP) for the top
CORRELATION_LEVEL ?= $(PARTITION)
C_CONFIG_$(PARTITION) = $(PARTITION_CONFIG)
C_CONFIG_$(TOP) = $(TOP_CONFIG) PARTITION_VIEWS=$(PARTITION_VIEWS)
C_SDC_$(PARTITION) = $(PARTITION_SDC)
C_SDC_$(TOP) = $(TOP_SDC)
C_RESULTS_$(PARTITION) = $(P_RESULTS)
C_RESULTS_$(TOP) = $(T_RESULTS)
C_ECO_RESULTS_$(PARTITION) = $(P_ECO_RESULTS)
C_ECO_RESULTS_$(TOP) = $(T_ECO_RESULTS)
C_LEVEL_BUILD_$(PARTITION) = $(PARTITION_BUILD)
C_LEVEL_BUILD_$(TOP) = $(TOP_BUILD)
C_LEVEL_SDC = $(C_SDC_$(CORRELATION_LEVEL))

CORRELATION_SOURCE ?= $(C_RESULTS_$(CORRELATION_LEVEL))
CORRELATION_FINAL ?= $(C_ECO_RESULTS_$(CORRELATION_LEVEL))
# The routed layout's stem. The few nets that the ECOs add or take out are
# left out of the comparison; CORRELATION_FINAL=$(P_RESULTS) with
# CORRELATION_FINAL_STEM=5_route compares the layout before the ECOs.
CORRELATION_FINAL_STEM ?= 6_final
CORRELATION_BUILD ?= $(C_LEVEL_BUILD_$(CORRELATION_LEVEL))/correlation
CORRELATION_THREADS ?= 4
# the level's per-layer values, which its flow uses
LAYER_RC ?= $(ROOT)/flow/$(CORRELATION_LEVEL)/layer_rc.tcl
CORRELATION_SESSION = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(C_CONFIG_$(CORRELATION_LEVEL)) \
  WORK_HOME=$(CORRELATION_BUILD) $(FLOW_TOOL) NUM_CORES=$(CORRELATION_THREADS)

# OpenRCX and sign-off's timer run in openroad, which reads the final DEF.
SIGNOFF_TIMER_EXE ?= openroad
SIGNOFF_SESSION = $(CORRELATION_SESSION) OPENROAD_EXE=$(SIGNOFF_TIMER_EXE)

C_DIR = $(CORRELATION_BUILD)
C_SCRIPTS = $(ROOT)/flow/scripts
C_PLACE = $(CORRELATION_SOURCE)/3_place.odb
C_CTS = $(CORRELATION_SOURCE)/4_cts.odb
C_GRT = $(CORRELATION_SOURCE)/5_1_grt.odb
C_FINAL = $(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).odb

# $(call correlation_run,session,script,log stem,settings)
define correlation_run
@mkdir -p $(C_DIR)
$(1) run RUN_SCRIPT=$(C_SCRIPTS)/$(2) RUN_LOG_NAME_STEM=$(3) $(4) > $(C_DIR)/$(3).log 2>&1 \
  || { tail -20 $(C_DIR)/$(3).log; exit 1; }
endef

# the level's routing layers, as the flow resolves them
$(C_DIR)/routing_layers.txt: $(firstword $(C_CONFIG_$(CORRELATION_LEVEL))) $(ROOT)/flow/common.mk
	@mkdir -p $(C_DIR)
	$(CORRELATION_SESSION) print-MIN_ROUTING_LAYER print-MAX_ROUTING_LAYER | sed -n 's/^[A-Z_]*: //p' > $@.new
	@test $$(wc -w < $@.new) -eq 2 || { echo "$@.new: no routing layers"; exit 1; }
	mv $@.new $@

# extraction of the routed layout, once as sign-off and the routed stages
# extract and once by wire and via
$(C_DIR)/rcx_segments.tsv $(C_DIR)/rcx.spef &: $(C_FINAL) $(C_SCRIPTS)/rcx_segments.tcl $(C_SCRIPTS)/rcx.tcl
	$(call correlation_run,$(SIGNOFF_SESSION),rcx_segments.tcl,rcx_segments,\
	  RCX_DEF=$(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).def RCX_SPEF=$(C_DIR)/rcx.spef RCX_SEGMENTS=$(C_DIR)/rcx_segments.tsv)

# global-route length of every net by layer, as the estimate counts it, with
# the estimate at the flow's values and at the fitted ones
$(C_DIR)/grt_layers.tsv: $(C_GRT) $(C_SCRIPTS)/route_layers.tcl
	$(call correlation_run,$(CORRELATION_SESSION),route_layers.tcl,grt_layers,\
	  ROUTE_LAYERS_DB=$(C_GRT) ROUTE_LAYERS_FILE=$@)

$(C_DIR)/grt_layers_fitted.tsv: $(C_GRT) $(C_SCRIPTS)/route_layers.tcl $(LAYER_RC)
	$(call correlation_run,$(CORRELATION_SESSION),route_layers.tcl,grt_layers_fitted,\
	  ROUTE_LAYERS_DB=$(C_GRT) ROUTE_LAYERS_FILE=$@ ROUTE_LAYERS_RC=$(LAYER_RC))

# The fit, written into the repository with the runs that it came from. It
# pools the correlation folders in FIT_FROM, each measured as above.
FIT_FROM ?= $(C_DIR)
CORRELATION_RUN ?= the routed $(CORRELATION_LEVEL) of commit $(shell git -C $(ROOT) rev-parse --short HEAD)
.PHONY: fit-layer-rc
fit-layer-rc: $(foreach folder,$(FIT_FROM),$(folder)/grt_layers.tsv $(folder)/rcx_segments.tsv)
	python3 $(ROOT)/scripts/fit_layer_rc.py \
	  $(foreach folder,$(FIT_FROM),--lengths $(folder)/grt_layers.tsv --segments $(folder)/rcx_segments.tsv) \
	  --platform $(FLOW_HOME)/platforms/asap7/setRC.tcl --source "$(CORRELATION_RUN)" \
	  --out $(LAYER_RC) --report $(C_DIR)/fit.rpt

# endpoint slack at each stage, as the flow saw it there
$(C_DIR)/slack_place.tsv: $(C_PLACE) $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_place,SLACK_FILE=$@ \
	  SLACK_DB=$(C_PLACE) SLACK_SDC=$(CORRELATION_SOURCE)/3_place.sdc SLACK_CLOCKS=ideal SLACK_PARASITICS=placement)

$(C_DIR)/slack_cts.tsv: $(C_CTS) $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_cts,SLACK_FILE=$@ \
	  SLACK_DB=$(C_CTS) SLACK_SDC=$(CORRELATION_SOURCE)/4_cts.sdc SLACK_CLOCKS=propagated SLACK_PARASITICS=placement)

$(C_DIR)/slack_grt.tsv: $(C_GRT) $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_grt,SLACK_FILE=$@ \
	  SLACK_DB=$(C_GRT) SLACK_SDC=$(CORRELATION_SOURCE)/5_1_grt.sdc SLACK_CLOCKS=propagated \
	  SLACK_PARASITICS=global_routing)

$(C_DIR)/slack_grt_fitted.tsv: $(C_GRT) $(C_SCRIPTS)/endpoint_slack.tcl $(LAYER_RC)
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_grt_fitted,SLACK_FILE=$@ \
	  SLACK_DB=$(C_GRT) SLACK_SDC=$(CORRELATION_SOURCE)/5_1_grt.sdc SLACK_CLOCKS=propagated \
	  SLACK_PARASITICS=global_routing SLACK_LAYER_RC=$(LAYER_RC))

$(C_DIR)/slack_final.tsv: $(C_FINAL) $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_final,SLACK_FILE=$@ \
	  SLACK_DB=$(C_FINAL) SLACK_SDC=$(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).sdc SLACK_CLOCKS=propagated \
	  SLACK_PARASITICS=$(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).spef)

# the same constraints on the OpenRCX extraction, by the flow's timer and by
# sign-off's, and each sign-off mode by sign-off's
$(C_DIR)/slack_rcx.tsv: $(C_FINAL) $(C_DIR)/rcx.spef $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(CORRELATION_SESSION),endpoint_slack.tcl,slack_rcx,SLACK_FILE=$@ \
	  SLACK_DB=$(C_FINAL) SLACK_SDC=$(CORRELATION_SOURCE)/5_1_grt.sdc SLACK_CLOCKS=propagated \
	  SLACK_PARASITICS=$(C_DIR)/rcx.spef)

$(C_DIR)/slack_rcx_signoff_timer.tsv: $(C_FINAL) $(C_DIR)/rcx.spef $(C_SCRIPTS)/endpoint_slack.tcl
	$(call correlation_run,$(SIGNOFF_SESSION),endpoint_slack.tcl,slack_rcx_signoff_timer,SLACK_FILE=$@ \
	  SLACK_DEF=$(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).def SLACK_SDC=$(CORRELATION_SOURCE)/5_1_grt.sdc \
	  SLACK_CLOCKS=propagated SLACK_PARASITICS=$(C_DIR)/rcx.spef)

SIGNOFF_MODES = func shift
$(C_DIR)/slack_signoff_%.tsv: $(C_FINAL) $(C_DIR)/rcx.spef $(C_SCRIPTS)/endpoint_slack.tcl $(C_LEVEL_SDC)
	$(call correlation_run,$(SIGNOFF_SESSION),endpoint_slack.tcl,slack_signoff_$*,SLACK_FILE=$@ \
	  SLACK_DEF=$(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).def SLACK_SDC=$(C_LEVEL_SDC) SIGNOFF_MODE=$* \
	  SLACK_CLOCKS=propagated SLACK_PARASITICS=$(C_DIR)/rcx.spef)

# Capacitance by layer and the worst setup endpoints, global route at the
# fitted values against OpenRCX, both timed by the flow's timer; fails out of
# bound or when a figure can't be made. The same endpoints against sign-off's
# timer are reported first, and fail only when they can't be compared.
.PHONY: correlation correlation-selftest stage-margins
correlation: $(C_DIR)/grt_layers_fitted.tsv $(C_DIR)/rcx_segments.tsv $(C_DIR)/routing_layers.txt \
  $(C_DIR)/slack_grt_fitted.tsv $(C_DIR)/slack_rcx.tsv $(C_DIR)/slack_rcx_signoff_timer.tsv
	python3 $(ROOT)/scripts/correlate_rc.py --lengths $(C_DIR)/grt_layers_fitted.tsv \
	  --segments $(C_DIR)/rcx_segments.tsv --layer-rc $(LAYER_RC) --routing-layers "$$(cat $(C_DIR)/routing_layers.txt)" \
	  --grt-slack $(C_DIR)/slack_grt_fitted.tsv --rcx-slack $(C_DIR)/slack_rcx_signoff_timer.tsv \
	  --report $(C_DIR)/correlation_signoff_timer.rpt > /dev/null; test $$? -le 1
	@sed -n '/^setup slack/,/^endpoints outside/p' $(C_DIR)/correlation_signoff_timer.rpt
	python3 $(ROOT)/scripts/correlate_rc.py --lengths $(C_DIR)/grt_layers_fitted.tsv \
	  --segments $(C_DIR)/rcx_segments.tsv --layer-rc $(LAYER_RC) --routing-layers "$$(cat $(C_DIR)/routing_layers.txt)" \
	  --grt-slack $(C_DIR)/slack_grt_fitted.tsv --rcx-slack $(C_DIR)/slack_rcx.tsv --report $(C_DIR)/correlation.rpt

correlation-selftest:
	bash $(ROOT)/tests/correlation_selftest.sh

# Slack lost by each endpoint from every stage to sign-off, against the
# sign-off run in SIGNOFF_RUN where it timed the same final DEF, else against
# the sign-off modes timed above. The run is held to the level's margins: no
# endpoint that meets the margin of its class at a stage may fail sign-off.
SIGNOFF_RUN ?=
MARGIN_STAGES = place cts grt final
MARGIN_WINDOW ?= 50
MARGINS ?= $(ROOT)/flow/$(CORRELATION_LEVEL)/margins.tsv
FLOW_MARGINS ?= $(ROOT)/flow/$(CORRELATION_LEVEL)/margins.mk
MARGIN_REFERENCE = $(if $(SIGNOFF_RUN),$(SIGNOFF_RUN)/report.json,$(foreach mode,$(SIGNOFF_MODES),$(C_DIR)/slack_signoff_$(mode).tsv))
stage-margins: $(foreach stage,$(MARGIN_STAGES),$(C_DIR)/slack_$(stage).tsv) $(MARGIN_REFERENCE) $(MARGINS)
	python3 $(ROOT)/scripts/stage_margins.py --run $(notdir $(C_DIR)) \
	  $(foreach stage,$(MARGIN_STAGES),--stage $(stage)=$(C_DIR)/slack_$(stage).tsv) \
	  $(if $(SIGNOFF_RUN),--signoff-run $(SIGNOFF_RUN) --layout $(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).def,\
	  $(foreach mode,$(SIGNOFF_MODES),--signoff $(C_DIR)/slack_signoff_$(mode).tsv)) \
	  --window $(MARGIN_WINDOW) --margins $(MARGINS) --report $(C_DIR)/margins.rpt

# The level's margins from the runs in MARGIN_FROM, each given as its
# correlation folder, sign-off run and final DEF, joined by commas. Written
# into the repository: the table by class, and the flow's margins by stage.
comma := ,
margin_run = --run $(notdir $(word 1,$(1))) $(foreach stage,$(MARGIN_STAGES),--stage $(stage)=$(word 1,$(1))/slack_$(stage).tsv) \
  --signoff-run $(word 2,$(1)) --layout $(word 3,$(1))
.PHONY: set-stage-margins
set-stage-margins:
	@test -n "$(MARGIN_FROM)" || { echo "set-stage-margins needs MARGIN_FROM"; exit 1; }
	@mkdir -p $(C_DIR)
	python3 $(ROOT)/scripts/stage_margins.py $(foreach entry,$(MARGIN_FROM),$(call margin_run,$(subst $(comma), ,$(entry)))) \
	  --window $(MARGIN_WINDOW) --write $(MARGINS) --flow-margins $(FLOW_MARGINS) --report $(C_DIR)/margins_set.rpt

# the final stage's slack against sign-off's timer on the same layout, at the
# slow and fast corners of the functional mode, from the sign-off run in
# SIGNOFF_RUN; fails on an endpoint beyond FINAL_SLACK_BOUND ps
FINAL_SLACK_BOUND ?= 5
.PHONY: final-slack
final-slack: $(C_DIR)/slack_final.tsv
	@test -n "$(SIGNOFF_RUN)" || { echo "final-slack needs SIGNOFF_RUN"; exit 1; }
	python3 $(ROOT)/scripts/slack_against_signoff.py --flow $(C_DIR)/slack_final.tsv --signoff-run $(SIGNOFF_RUN) \
	  --layout $(CORRELATION_FINAL)/$(CORRELATION_FINAL_STEM).def --pair slow=func/SS --pair fast=func/FF \
	  --bound $(FINAL_SLACK_BOUND) --report $(C_DIR)/final_slack.rpt
