# 2:1 derivative evs_w: the A-step's netlist in its own floorplan, built with
# GRADE=w in build/flow_w

# Its sign-off configuration and design description are written from evs's
# and the floorplan's supply straps by flow/derivative.py and committed. The
# check writes them again and compares.
DERIVATIVE_SOURCES := signoff/evs_w.toml design_w.json
DERIVATIVE_CHECK := build/derivative-sources
DERIVATIVE_DEF ?= build/flow_w/floorplan/evs.def

.PHONY: derivative derivative-sources derivative-sources-check derivative-sources-selftest
.PHONY: checks-w pins-w pins-w-selftest pictures-w handoff-check-w

derivative:
	$(MAKE) --no-print-directory GRADE=w all

derivative-sources:
	$(MAKE) --no-print-directory GRADE=w floorplan
	python3 flow/derivative.py --def $(DERIVATIVE_DEF) --config signoff/evs.toml signoff/evs_w.toml --design design.json design_w.json

derivative-sources-check:
	@$(MAKE) --no-print-directory GRADE=w floorplan > /dev/null
	@rm -rf $(DERIVATIVE_CHECK)/check
	@mkdir -p $(DERIVATIVE_CHECK)/check
	@python3 flow/derivative.py --def $(DERIVATIVE_DEF) --config signoff/evs.toml $(DERIVATIVE_CHECK)/check/evs_w.toml \
	  --design design.json $(DERIVATIVE_CHECK)/check/design_w.json || { echo "derivative-sources-check: the generator failed  FAIL"; exit 1; }
	@status=0; for file in $(DERIVATIVE_SOURCES); do \
	  if cmp -s $(or $(DERIVATIVE_COMMITTED),.)/$$file $(DERIVATIVE_CHECK)/check/$$(basename $$file); then echo "derivative-sources-check: $$file  PASS"; \
	  else diff $(or $(DERIVATIVE_COMMITTED),.)/$$file $(DERIVATIVE_CHECK)/check/$$(basename $$file) | head -10; echo "derivative-sources-check: $$file differs  FAIL"; status=1; fi; \
	done; exit $$status

# The check must fail on a floorplan whose VDD straps moved by one pitch, and
# on a committed configuration with one source edited by hand.
derivative-sources-selftest:
	@$(MAKE) --no-print-directory GRADE=w floorplan > /dev/null
	@rm -rf $(DERIVATIVE_CHECK)/selftest
	@mkdir -p $(DERIVATIVE_CHECK)/selftest/signoff
	python3 tests/cases/derivative/move_straps.py $(DERIVATIVE_DEF) $(DERIVATIVE_CHECK)/selftest/moved.def VDD 6000
	@if $(MAKE) --no-print-directory derivative-sources-check DERIVATIVE_DEF=$(DERIVATIVE_CHECK)/selftest/moved.def > $(DERIVATIVE_CHECK)/selftest/moved.log 2>&1; \
	  then echo "derivative-sources-selftest: the moved straps passed  FAIL"; exit 1; fi
	@grep -q 'evs_w.toml differs  FAIL' $(DERIVATIVE_CHECK)/selftest/moved.log && echo "derivative-sources-selftest: the moved straps are found"
	sed '0,/\["M9", /s/\["M9", \([0-9.]*\), 25.0\]/["M9", \1, 26.0]/' signoff/evs_w.toml > $(DERIVATIVE_CHECK)/selftest/signoff/evs_w.toml
	! cmp -s signoff/evs_w.toml $(DERIVATIVE_CHECK)/selftest/signoff/evs_w.toml
	cp design_w.json $(DERIVATIVE_CHECK)/selftest/
	@if $(MAKE) --no-print-directory derivative-sources-check DERIVATIVE_COMMITTED=$(DERIVATIVE_CHECK)/selftest > $(DERIVATIVE_CHECK)/selftest/edited.log 2>&1; \
	  then echo "derivative-sources-selftest: the edited source passed  FAIL"; exit 1; fi
	@grep -q 'evs_w.toml differs  FAIL' $(DERIVATIVE_CHECK)/selftest/edited.log && echo "derivative-sources-selftest: the edited source is found"
	@echo "derivative-sources-selftest: PASS"

# The derivative's pin list, doc/pins_w.txt, is written from its final layout
# by make pins-w-list and committed; the check writes it again and compares.
DERIVATIVE_PINS := build/flow_w/pins.txt
PINS_W_REFERENCE ?= doc/pins_w.txt

pins-w-list:
	@$(MAKE) --no-print-directory GRADE=w final
	PIN_OUT=doc/pins_w.txt PIN_LEVEL=evs_w PIN_TARGET="make pins-w-list" PIN_THREADS=$(VIEW_THREADS) FLOW_IN=build/flow_w/final/evs.odb \
	  $(LAYOUT_RUN) flow/pin_order.tcl > build/flow_w/pin_order.log 2>&1 || { tail -5 build/flow_w/pin_order.log; exit 1; }
	@tail -1 build/flow_w/pin_order.log

pins-w:
	$(call pin_list_compare,pins-w,w,$(DERIVATIVE_PINS),$(PINS_W_REFERENCE),PIN_LEVEL=evs_w PIN_TARGET="make pins-w-list",the derivative's)

# The comparison must fail against a list with one pin moved by one track.
pins-w-selftest:
	@mkdir -p $(DERIVATIVE_CHECK)/pins
	awk '$$3 == "clk" { $$7 = sprintf("%.3f", $$7 + 0.096) } { print }' doc/pins_w.txt > $(DERIVATIVE_CHECK)/pins/moved_clk.txt
	! cmp -s doc/pins_w.txt $(DERIVATIVE_CHECK)/pins/moved_clk.txt
	@if $(MAKE) --no-print-directory pins-w PINS_W_REFERENCE=$(DERIVATIVE_CHECK)/pins/moved_clk.txt > $(DERIVATIVE_CHECK)/pins/check.log 2>&1; then \
	  echo "pins-w-selftest: the moved clk passed  FAIL"; exit 1; \
	elif grep -q "differ from" $(DERIVATIVE_CHECK)/pins/check.log && grep -q " clk " $(DERIVATIVE_CHECK)/pins/check.log; then \
	  echo "pins-w-selftest: PASS, the moved clk is found"; \
	else \
	  tail -10 $(DERIVATIVE_CHECK)/pins/check.log; echo "pins-w-selftest: the check failed for another reason  FAIL"; exit 1; \
	fi

# The derivative's layout picture and congestion map in doc/
pictures-w:
	$(MAKE) --no-print-directory GRADE=w layout-images
	cp build/flow_w/images/layout.png doc/layout_w.png
	cp build/flow_w/images/congestion.png doc/congestion_w.png

checks-w:
	$(MAKE) --no-print-directory GRADE=w checks
	$(MAKE) --no-print-directory pins-w derivative-sources-check

handoff-check-w:
	$(MAKE) --no-print-directory GRADE=w handoff-check
