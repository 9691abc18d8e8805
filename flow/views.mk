# Hand-off views of each step, the pin order, and their read-back

VIEW_THREADS := 4
PINS_DOC := $(if $(filter w,$(GRADE)),doc/pins_w.txt,doc/pins.txt)
VIEW_CORNERS := slow typical fast
HANDOFF_CORNERS := slow fast
FLOW_B ?= build/flow_b
STAMPS_B ?= $(FLOW_B)/stamps

.PHONY: views views-b pins handoff-check handoff-check-b handoff-check-selftest

# Views

# A step hands over its final layout (database, DEF, GDS), the abstract LEF,
# a timing model at each corner, the netlist without and with taps and
# fillers, the parasitics, the SDC of each mode and its pin order. The kit has
# one set of extraction rules, so one SPEF serves every corner. Each corner's
# model comes from a session of its own, on constraints without the driving
# cells, which the model would count into every arc.

# handoff_views TARGET SUFFIX, FLOW DIRECTORY, STAMP DIRECTORY
define handoff_views
$(3)/views.sum: $(3)/gds.sum FORCE
	$$(call stamp,$(3)/gds.sum flow/views.tcl flow/views.mk flow/pin_order.tcl $(SDC_FUNC))

views$(1): $(2)/views/evs_slow.lib

$(2)/views/evs_slow.lib: $(3)/views.sum $(2)/final/evs.gds
	rm -rf $$(@D)
	mkdir -p $$(@D)/logs
	sed '/set_driving_cell/d' $(SDC_FUNC) > $$(@D)/logs/model.sdc
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$$$corner VIEW_SDC=$$(@D)/logs/model.sdc VIEW_SPEF=$(2)/final/evs.spef VIEW_THREADS=$(VIEW_THREADS) \
	    FLOW_IN=$(2)/final/evs.odb FLOW_OUT=$$(@D) $$(LAYOUT_RUN) flow/views.tcl > $$(@D)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -20 $$(@D)/logs/views_$$$$corner.log; exit 1; }; \
	done
	PIN_OUT=$$(@D)/evs_pins.txt PIN_THREADS=$(VIEW_THREADS) FLOW_IN=$(2)/final/evs.odb \
	  $$(LAYOUT_RUN) flow/pin_order.tcl > $$(@D)/logs/pin_order.log 2>&1 || { tail -5 $$(@D)/logs/pin_order.log; exit 1; }
	cp $(2)/final/evs.odb $(2)/final/evs.def $(2)/final/evs.gds $$(@D)/
	cp $(2)/final/evs.v $(2)/final/evs.spef $(2)/final/evs_func.sdc $(2)/final/evs_shift.sdc $$(@D)/
	ls $$(@D)

# Read-back

# A fresh session a corner reads the kit's technology LEF with the block's LEF
# and Liberty, as chip integration would. It fails when a pin disagrees with
# doc/pins.txt or a session cannot run. The port timing of the model is set
# beside that of the flat block on its parasitics, and is reported, not
# judged. HANDOFF_LEF and HANDOFF_DIR replace the LEF and the output folder.
handoff-check$(1): $(2)/views/evs_slow.lib $(PINS_DOC) checks/handoff.tcl
	@out=$$(or $$(HANDOFF_DIR),$(2)/readback); rm -rf $$$$out; mkdir -p $$$$out; status=0; \
	for corner in $(HANDOFF_CORNERS); do \
	  for role in flat model; do \
	    HANDOFF_ROLE=$$$$role HANDOFF_CORNER=$$$$corner HANDOFF_VIEWS=$(2)/views HANDOFF_OUT=$$$$out \
	      HANDOFF_LEF=$$(or $$(HANDOFF_LEF),$(2)/views/evs.lef) HANDOFF_PINS=$(PINS_DOC) HANDOFF_THREADS=$(VIEW_THREADS) \
	      $$(LAYOUT_RUN) checks/handoff.tcl > $$$$out/$$$${role}_$$$$corner.log 2>&1 \
	      || { status=1; tail -3 $$$$out/$$$${role}_$$$$corner.log; echo "handoff-check $$$$corner: the $$$$role session failed  FAIL"; }; \
	  done; \
	  if [ -f $$$$out/$$$$corner.rpt ]; then cat $$$$out/$$$$corner.rpt; fi; \
	done; \
	exit $$$$status
endef

$(eval $(call handoff_views,,$(FLOW),$(STAMPS)))
$(eval $(call handoff_views,-b,$(FLOW_B),$(STAMPS_B)))

# Pin order

# doc/pins.txt comes from the A-step. The B-step changes no pin, so its list
# must be the same file.
pins: $(FLOW)/final/evs.odb flow/pin_order.tcl
	PIN_OUT=doc/pins.txt PIN_THREADS=$(VIEW_THREADS) FLOW_IN=$(FLOW)/final/evs.odb \
	  $(LAYOUT_RUN) flow/pin_order.tcl > $(FLOW)/pin_order.log 2>&1 || { tail -5 $(FLOW)/pin_order.log; exit 1; }
	@tail -1 $(FLOW)/pin_order.log
	@if [ ! -f $(FLOW_B)/final/evs.odb ]; then \
	  echo "pins: no B-step layout in $(FLOW_B)/final, not compared"; \
	else \
	  PIN_OUT=$(FLOW_B)/pins.txt PIN_THREADS=$(VIEW_THREADS) FLOW_IN=$(FLOW_B)/final/evs.odb \
	    $(LAYOUT_RUN) flow/pin_order.tcl > $(FLOW_B)/pin_order.log 2>&1 || { tail -5 $(FLOW_B)/pin_order.log; exit 1; }; \
	  if cmp -s doc/pins.txt $(FLOW_B)/pins.txt; then \
	    echo "pins: the B-step gives the same file"; \
	  else \
	    diff doc/pins.txt $(FLOW_B)/pins.txt | head -20; \
	    echo "pins: the B-step's pins differ from doc/pins.txt  FAIL"; exit 1; \
	  fi; \
	fi

# Self-test of the read-back

# The check must fail on the A-step's LEF with clk moved 1 um east along the
# south edge, and on that LEF with an M5 blockage pushed past the north edge
# and an M9 supply strap past the south edge.
HANDOFF_SELFTEST := $(FLOW)/readback-selftest

handoff-check-selftest: $(FLOW)/views/evs_slow.lib tests/cases/handoff/push_outside.py
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	awk '/^  PIN clk$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 1; $$4 += 1 } /^  END clk$$/ { pin = 0 } { print }' \
	  $(FLOW)/views/evs.lef > $(HANDOFF_SELFTEST)/moved_clk.lef
	! cmp -s $(FLOW)/views/evs.lef $(HANDOFF_SELFTEST)/moved_clk.lef
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CORNERS=slow HANDOFF_LEF=$(HANDOFF_SELFTEST)/moved_clk.lef \
	    HANDOFF_DIR=$(HANDOFF_SELFTEST)/check > $(HANDOFF_SELFTEST)/check.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/check.log; echo "handoff-check-selftest: the moved pin passed  FAIL"; exit 1; \
	elif grep -q '^  clk is input on the south edge' $(HANDOFF_SELFTEST)/check.log; then \
	  grep '^  clk is ' $(HANDOFF_SELFTEST)/check.log; echo "handoff-check-selftest: PASS, the moved clk is found"; \
	else \
	  tail -20 $(HANDOFF_SELFTEST)/check.log; echo "handoff-check-selftest: the check failed for another reason  FAIL"; exit 1; \
	fi
	python3 tests/cases/handoff/push_outside.py $(FLOW)/views/evs.lef $(HANDOFF_SELFTEST)/outside.lef
	@if $(MAKE) --no-print-directory handoff-check HANDOFF_CORNERS=slow HANDOFF_LEF=$(HANDOFF_SELFTEST)/outside.lef \
	    HANDOFF_DIR=$(HANDOFF_SELFTEST)/outside > $(HANDOFF_SELFTEST)/outside.log 2>&1; then \
	  cat $(HANDOFF_SELFTEST)/outside.log; echo "handoff-check-selftest: the shapes outside the outline passed  FAIL"; exit 1; \
	elif grep -q '^  blockage on M5 from .* beyond the north edge' $(HANDOFF_SELFTEST)/outside.log \
	    && grep -q '^  pin VDD on M9 from .* beyond the south edge' $(HANDOFF_SELFTEST)/outside.log; then \
	  grep -E '^  (blockage on M5|pin VDD on M9) from .* beyond' $(HANDOFF_SELFTEST)/outside.log; \
	  echo "handoff-check-selftest: PASS, the blockage and the strap outside the outline are found"; \
	else \
	  tail -20 $(HANDOFF_SELFTEST)/outside.log; echo "handoff-check-selftest: the outline check failed for another reason  FAIL"; exit 1; \
	fi
