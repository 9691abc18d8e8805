# eysturoy-evs build: synthesis and layout of the block evs

include tools/tools.mk
include flow/config.mk

FLOW := build/flow
STAMPS := $(FLOW)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LAYOUT_COMMON := flow/setup.tcl flow/config.mk tools/tools.mk $(SDC_FUNC) $(wildcard tools/hooks/*.tcl)

.PHONY: all synth floorplan place images
.DELETE_ON_ERROR:

all: place images

synth: $(FLOW)/synth/evs.v
floorplan: $(FLOW)/floorplan/evs.odb
place: $(FLOW)/place/evs.odb
images: $(FLOW)/place.png

# Content stamps

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes
# and never for a new file time alone. Each stage hashes the stamp before it.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis

SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) flow/count_cells.py

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL))

$(FLOW)/synth/evs.v: $(STAMPS)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ > $(@D)/counts.rpt
	cat $(@D)/counts.rpt

# Layout stages

# stage NAME, input database, extra inputs
define layout_stage
$(STAMPS)/$(1).sum: $(STAMPS)/$(2).sum FORCE
	$$(call stamp,$(STAMPS)/$(2).sum flow/$(1).tcl $(LAYOUT_COMMON) $(3))

$(FLOW)/$(1)/evs.odb: $(STAMPS)/$(1).sum $(FLOW)/$(4)
	rm -rf $$(@D)
	mkdir -p $$(@D)
	FLOW_IN=$(FLOW)/$(4) FLOW_OUT=$$(@D) $(LAYOUT_RUN) flow/$(1).tcl > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
	if [ -f $$(@D)/summary.rpt ]; then cat $$(@D)/summary.rpt; fi
endef

$(eval $(call layout_stage,floorplan,synth,flow/pdn.tcl flow/pins.tcl flow/scan_swap.tcl,synth/evs.v))
$(eval $(call layout_stage,place,floorplan,flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reports.tcl,floorplan/evs.odb))

# Pictures

$(FLOW)/%.png: $(FLOW)/%/evs.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/$*/evs.def IMAGE_OUT=$@ openroad -exit flow/image.tcl > $(FLOW)/$*/image.log 2>&1
