# Power, clock gating, repair and hold buffer breakdown of a routed layout and
# its sign-off run

BREAKDOWN_FLOW ?= build/flow
BREAKDOWN_SIGNOFF ?= build/signoff/evs
BREAKDOWN_OUT ?= build/breakdown
BREAKDOWN_THREADS ?= 4
BREAKDOWN_NAME ?= layout of $(BREAKDOWN_FLOW)
BREAKDOWN_LIMITS ?= signoff/evs.limits.toml
BREAKDOWN_STAGES := floorplan place cts grt route eco final

include tools/reports.mk
REPORT_THREADS = $(BREAKDOWN_THREADS)
export BREAKDOWN_THREADS

.PHONY: breakdown
breakdown: $(BREAKDOWN_OUT)/breakdown.rpt
	cat $<

# Cells of each stage and their classes

$(BREAKDOWN_OUT)/cells/%.tsv: $(BREAKDOWN_FLOW)/%/evs.odb flow/cell_dump.tcl
	mkdir -p $(@D)
	CELL_OUT=$@ FLOW_IN=$< $(LAYOUT_REPORT_RUN) flow/cell_dump.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(BREAKDOWN_OUT)/classes_place.tsv: $(BREAKDOWN_OUT)/cells/floorplan.tsv $(BREAKDOWN_OUT)/cells/place.tsv flow/breakdown.py flow/cell_classes.py
	python3 flow/breakdown.py classes $(BREAKDOWN_FLOW)/synth/evs.v $@ \
	  floorplan=$(BREAKDOWN_OUT)/cells/floorplan.tsv place=$(BREAKDOWN_OUT)/cells/place.tsv

$(BREAKDOWN_OUT)/classes_final.tsv: $(foreach stage,$(BREAKDOWN_STAGES),$(BREAKDOWN_OUT)/cells/$(stage).tsv) flow/breakdown.py flow/cell_classes.py
	python3 flow/breakdown.py classes $(BREAKDOWN_FLOW)/synth/evs.v $@ \
	  $(foreach stage,$(BREAKDOWN_STAGES),$(stage)=$(BREAKDOWN_OUT)/cells/$(stage).tsv)

# Layout sessions

$(BREAKDOWN_OUT)/repair_nets.tsv: $(BREAKDOWN_FLOW)/place/evs.odb $(BREAKDOWN_OUT)/classes_place.tsv flow/breakdown_repair.tcl
	BREAKDOWN_OUT=$(@D) BREAKDOWN_CLASSES=$(BREAKDOWN_OUT)/classes_place.tsv FLOW_IN=$< \
	  $(LAYOUT_REPORT_RUN) flow/breakdown_repair.tcl > $(@D)/repair.log 2>&1 || { tail -5 $(@D)/repair.log; exit 1; }

$(BREAKDOWN_OUT)/registers.tsv: $(BREAKDOWN_FLOW)/final/evs.odb $(BREAKDOWN_FLOW)/final/evs.spef flow/breakdown_clock.tcl flow/modes.tcl
	mkdir -p $(@D)
	BREAKDOWN_OUT=$(@D) BREAKDOWN_SPEF=$(BREAKDOWN_FLOW)/final/evs.spef FLOW_IN=$< \
	  $(LAYOUT_REPORT_RUN) flow/breakdown_clock.tcl > $(@D)/clock.log 2>&1 || { tail -5 $(@D)/clock.log; exit 1; }

$(BREAKDOWN_OUT)/register_power.tsv: $(BREAKDOWN_FLOW)/final/evs.odb $(BREAKDOWN_SIGNOFF)/activity/activity.tcl flow/breakdown_power.tcl flow/kit.tcl
	mkdir -p $(@D)
	BREAKDOWN_OUT=$(@D) BREAKDOWN_SIGNOFF=$(BREAKDOWN_SIGNOFF) FLOW_IN=$< \
	  $(LAYOUT_REPORT_RUN) flow/breakdown_power.tcl > $(@D)/power.log 2>&1 || { tail -5 $(@D)/power.log; exit 1; }

# Tables and the picture of the repair buffers

$(BREAKDOWN_OUT)/breakdown.rpt: $(BREAKDOWN_OUT)/classes_final.tsv $(BREAKDOWN_OUT)/repair_nets.tsv \
    $(BREAKDOWN_OUT)/registers.tsv $(BREAKDOWN_OUT)/register_power.tsv $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
    flow/breakdown.py $(BREAKDOWN_LIMITS)
	python3 flow/breakdown.py report --name '$(BREAKDOWN_NAME)' --flow $(BREAKDOWN_FLOW) --signoff $(BREAKDOWN_SIGNOFF) \
	  --classes $(BREAKDOWN_OUT)/classes_final.tsv \
	  --instances $(BREAKDOWN_SIGNOFF)/power/instances.tsv \
	  --register-power $(BREAKDOWN_OUT)/register_power.tsv \
	  --limits $(BREAKDOWN_LIMITS) \
	  --activity $(BREAKDOWN_SIGNOFF)/activity/activity.tcl \
	  --registers $(BREAKDOWN_OUT)/registers.tsv \
	  --repair-nets $(BREAKDOWN_OUT)/repair_nets.tsv \
	  --repair-buffers $(BREAKDOWN_OUT)/repair_buffers.tsv \
	  --repair-loads $(BREAKDOWN_OUT)/repair_loads.tsv \
	  --scan-hops $(BREAKDOWN_OUT)/scan_hops.tsv \
	  --def-file $(BREAKDOWN_FLOW)/place/evs.def \
	  --lef-dir $(PLATFORM_DIR)/lef \
	  --out $@.new \
	  --gates-out $(BREAKDOWN_OUT)/clock_gates.rpt \
	  --ungated-out $(BREAKDOWN_OUT)/ungated.rpt \
	  --picture $(BREAKDOWN_OUT)/repair-buffers.png
	mv $@.new $@

# Clock gate groups of one stage: each gate's registers, their spread, and
# the tree buffers below the gate

CLOCK_GROUPS_DB ?= $(BREAKDOWN_FLOW)/cts/evs.odb
CLOCK_GROUPS_OUT ?= $(BREAKDOWN_OUT)/clock_groups

.PHONY: clock-groups
clock-groups: $(CLOCK_GROUPS_DB) flow/clock_groups.tcl
	mkdir -p $(CLOCK_GROUPS_OUT)
	CLOCK_GROUPS_OUT=$(CLOCK_GROUPS_OUT) FLOW_IN=$(CLOCK_GROUPS_DB) \
	  $(LAYOUT_REPORT_RUN) flow/clock_groups.tcl > $(CLOCK_GROUPS_OUT)/session.log 2>&1 || { tail -5 $(CLOCK_GROUPS_OUT)/session.log; exit 1; }
	cat $(CLOCK_GROUPS_OUT)/clock_groups.rpt
