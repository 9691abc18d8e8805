# Setup slack of a final layout in the flow's timing against its sign-off
# run, and excerpts of a sign-off run's worst paths

COMPARE_LEVEL ?= evs
COMPARE_FLOW ?= build/flow
COMPARE_SIGNOFF ?= build/signoff/$(COMPARE_LEVEL)
COMPARE_OUT ?= build/compare/$(COMPARE_LEVEL)
COMPARE_COUNT ?= 10
COMPARE_THREADS ?= 4

# The kit's via resistances (setRC.tcl) in ohms per cut, which sign-off's
# extraction puts on the cut layers of the LEF, where they are zero.
COMPARE_VIAS := V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3

.PHONY: flow-signoff-timing flow-signoff-timing-selftest signoff-paths signoff-paths-selftest

flow-signoff-timing: $(COMPARE_OUT)/timing.rpt
	cat $<

# compare_session FOLDER, SPEF, ENDPOINTS, VIAS
define compare_session
	mkdir -p $(1)
	FLOW_IN=$(COMPARE_FLOW)/final/evs.odb COMPARE_SPEF=$(2) COMPARE_ENDPOINTS=$(3) COMPARE_VIAS='$(4)' \
	  COMPARE_OUT=$(1) COMPARE_COUNT=$(COMPARE_COUNT) COMPARE_THREADS=$(COMPARE_THREADS) \
	  $(LAYOUT_REPORT_RUN) flow/compare_timing.tcl > $(1)/session.log 2>&1 || { tail -5 $(1)/session.log; exit 1; }
endef

# The flow's session names its own worst endpoints, and the sessions on
# sign-off's SPEF and on the extraction with via resistance time those too.
$(COMPARE_OUT)/signoff_endpoints.txt: $(COMPARE_SIGNOFF)/timing/func/SS/sta.tsv flow/compare_timing.py
	mkdir -p $(@D)
	python3 flow/compare_timing.py endpoints $(COMPARE_SIGNOFF) --count $(COMPARE_COUNT) \
	  --reference-sdc $(COMPARE_FLOW)/final/evs_func.sdc > $@

$(COMPARE_OUT)/flow/worst.tsv: $(COMPARE_OUT)/signoff_endpoints.txt flow/compare_timing.tcl $(COMPARE_FLOW)/final/evs.spef
	$(call compare_session,$(@D),$(COMPARE_FLOW)/final/evs.spef,$<,)

$(COMPARE_OUT)/endpoints.txt: $(COMPARE_OUT)/flow/worst.tsv
	python3 flow/compare_timing.py endpoints $(COMPARE_SIGNOFF) --count $(COMPARE_COUNT) \
	  --reference-sdc $(COMPARE_FLOW)/final/evs_func.sdc --worst $(<D) > $@

$(COMPARE_OUT)/same/worst.tsv: $(COMPARE_OUT)/endpoints.txt flow/compare_timing.tcl $(COMPARE_SIGNOFF)/parasitics/SS.spef
	$(call compare_session,$(@D),$(COMPARE_SIGNOFF)/parasitics/SS.spef,$<,)

$(COMPARE_OUT)/vias/worst.tsv: $(COMPARE_OUT)/endpoints.txt flow/compare_timing.tcl
	$(call compare_session,$(@D),,$<,$(COMPARE_VIAS))

$(COMPARE_OUT)/timing.rpt: $(COMPARE_OUT)/flow/worst.tsv $(COMPARE_OUT)/same/worst.tsv $(COMPARE_OUT)/vias/worst.tsv flow/path_report.py
	python3 flow/compare_timing.py table $(COMPARE_SIGNOFF) --level $(COMPARE_LEVEL) --count $(COMPARE_COUNT) \
	  --flow $(COMPARE_OUT)/flow --same $(COMPARE_OUT)/same --vias $(COMPARE_OUT)/vias > $@.new
	echo >> $@.new
	python3 flow/compare_timing.py spef $(COMPARE_FLOW)/final/evs.spef $(COMPARE_SIGNOFF)/parasitics/SS.spef >> $@.new
	mv $@.new $@

# Worst setup and hold paths of a sign-off run

SIGNOFF_PATHS_RUN ?= $(COMPARE_SIGNOFF)

signoff-paths:
	python3 flow/signoff_paths.py $(SIGNOFF_PATHS_RUN)

# A run folder whose setup report stops inside its worst path must fail.
signoff-paths-selftest:
	@if python3 flow/signoff_paths.py tests/cases/signoff-paths/truncated; then \
	  echo "signoff-paths-selftest: FAIL, the truncated report passed"; exit 1; \
	else echo "signoff-paths-selftest: PASS, the truncated report is refused"; fi

# The flow's session on a SPEF that lacks every tenth net must stop.
flow-signoff-timing-selftest: $(COMPARE_OUT)/signoff_endpoints.txt
	mkdir -p $(COMPARE_OUT)/selftest
	python3 tests/cases/compare/drop_nets.py $(COMPARE_FLOW)/final/evs.spef $(COMPARE_OUT)/selftest/dropped.spef
	@if FLOW_IN=$(COMPARE_FLOW)/final/evs.odb COMPARE_SPEF=$(COMPARE_OUT)/selftest/dropped.spef COMPARE_ENDPOINTS=$< \
	  COMPARE_OUT=$(COMPARE_OUT)/selftest COMPARE_COUNT=$(COMPARE_COUNT) COMPARE_THREADS=$(COMPARE_THREADS) \
	  $(LAYOUT_REPORT_RUN) flow/compare_timing.tcl > $(COMPARE_OUT)/selftest/session.log 2>&1; then \
	  echo "flow-signoff-timing-selftest: FAIL, the session took the SPEF"; exit 1; \
	else grep -m1 "compare_timing:" $(COMPARE_OUT)/selftest/session.log; \
	  echo "flow-signoff-timing-selftest: PASS, the SPEF is refused"; fi
