# Project checks beyond the sign-off command, included from the top Makefile

CHECKS_BUILD := build/checks$(if $(GRADE),_$(GRADE))
CLOCK_PERIOD_PS ?= 1250
CLOCK_SKEW_PS ?= 62.5
CHECKS_THREADS := 2
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Inputs

# At CHECK_STAGE=floorplan the floorplan check reads the floorplan stage's
# DEF, whose scan chains are stitched only in placement.
CHECK_STAGE ?= placed
PLACED_DEF ?= $(FLOW)/$(if $(filter floorplan,$(CHECK_STAGE)),floorplan,place)/evs.def
START_DEF ?= $(PLACED_DEF)
ROUTED_DEF ?=
FINAL_DEF ?= $(FLOW)/final/evs.def
FINAL_NETLIST ?= $(FLOW)/final/evs.v
FINAL_SPEF ?= $(FLOW)/final/evs.spef
FINAL_SPEF_SLOW ?= $(FINAL_SPEF)
FINAL_SPEF_FAST ?= $(FINAL_SPEF)
FLOW_SETTINGS ?= flow
SPARES ?= spare_*
UTILIZATION_DEF ?= $(FINAL_DEF)
SCAN_DESIGN ?= $(FINAL_NETLIST)
CHECKS_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECKS_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
CHECKS_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
MACRO_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv
SPARE_PATTERNS = $(foreach s,$(SPARES),'$(s)')
MACRO_NETLIST ?= $(FINAL_NETLIST)
MACRO_SDCS ?= $(SDC_FUNC)

.PHONY: checks check-floorplan check-utilization check-scan check-clock check-scan-shift check-xcheck check-macros checks-selftest

# The whole set runs on the routed design, whose wires the floorplan check
# also holds to the signal layers.
checks: ROUTED_DEF = $(FINAL_DEF)
checks: check-floorplan check-utilization check-scan check-clock check-scan-shift check-xcheck check-macros

# Each check keeps the tools' output in a log and shows its own lines, and
# the log's end when it fails.
# run_check NAME, COMMAND
define run_check
	@mkdir -p $(CHECKS_BUILD)
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	  grep -E '^($(1)|clk|ctl_clk|clock|cells):? ' $(CHECKS_BUILD)/$(1).log; \
	  grep -Eq '^$(1): (PASS|FAIL)' $(CHECKS_BUILD)/$(1).log || tail -5 $(CHECKS_BUILD)/$(1).log; exit $$status
endef

check-floorplan:
	$(call run_check,floorplan,python3 checks/floorplan.py $(PLACED_DEF) --start $(START_DEF) $(if $(ROUTED_DEF),--routed $(ROUTED_DEF)) \
	  --flow $(FLOW_SETTINGS) $(if $(GRADE_CONFIG),--settings $(GRADE_CONFIG)) --stage $(CHECK_STAGE) --lef $(CHECKS_LEF) --spares $(SPARE_PATTERNS))

check-utilization:
	$(call run_check,utilization,python3 checks/utilization.py $(UTILIZATION_DEF) --start $(START_DEF) --lef $(CHECKS_LEF) --spares $(SPARE_PATTERNS))

check-scan:
	$(call run_check,scan,python3 checks/scan.py $(SCAN_DESIGN) --lef $(CHECKS_LEF) --spares $(SPARE_PATTERNS))

check-clock:
	$(call run_check,clock,PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) CLOCK_SKEW_PS=$(CLOCK_SKEW_PS) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF_SLOW=$(FINAL_SPEF_SLOW) \
	  CLOCK_SPEF_FAST=$(FINAL_SPEF_FAST) CLOCK_TABLE=$(CHECKS_BUILD)/clock_tree.txt \
	  openroad -no_splash -threads $(CHECKS_THREADS) -exit checks/clock_tree.tcl)

check-scan-shift:
	$(call run_check,scan_shift,PLATFORM_DIR=$(PLATFORM_DIR) checks/scan_shift.sh $(FINAL_NETLIST) $(CHECKS_BUILD)/scan_shift $(CHECKS_THREADS))

# The macros' setup and hold checks under the functional SDC, at each corner
# in a session of its own; the two reports of each pin go to macro_checks.rpt.
# In the shift mode scan_en holds the macro clock gates' test enable at 1, and
# such a gate passes no edge in the timer of the layout tools, which then
# times no macro input; the sign-off command times them.
check-macros:
	@mkdir -p $(CHECKS_BUILD); rm -f $(CHECKS_BUILD)/macro_checks.rpt; status=0; \
	for sdc in $(MACRO_SDCS); do for corner in slow fast; do \
	  log=$(CHECKS_BUILD)/macros_$$(basename $$sdc .sdc)_$$corner.log; \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NETLIST=$(MACRO_NETLIST) MACRO_SDC=$$sdc MACRO_CORNER=$$corner \
	    MACRO_REPORT=$(CHECKS_BUILD)/macro_checks.rpt openroad -no_splash -threads $(CHECKS_THREADS) -exit checks/macro_checks.tcl \
	    > $$log 2>&1 || status=1; \
	  grep '^macros ' $$log; \
	  grep -Eq '^macros [^ ]+ [a-z]+: (PASS|FAIL)' $$log || { tail -5 $$log; echo "macros $$(basename $$sdc .sdc) $$corner: no verdict  FAIL"; status=1; }; \
	done; done; exit $$status

# The four-state simulator's command line comes from tools/tools.mk. Kit
# cells, in the RTL's wrappers or in the netlist, are modelled from Liberty.
# xcheck_sim NAME, SOURCES
define xcheck_sim
	@mkdir -p $(CHECKS_BUILD)/xcheck_$(1)
	@( test -n "$(SIM_FOUR_STATE)" || { echo "xcheck: SIM_FOUR_STATE is not set"; exit 1; }; \
	  for source in $(2); do test -f $$source || { echo "xcheck: missing $$source"; exit 1; }; done; \
	  python3 checks/liberty_cells.py $(2) --liberty $(CHECKS_LIBERTY) --lef $(CHECKS_LEF) \
	    --skip fakeram_256x64 fakeregfile_64x64 --out $(CHECKS_BUILD)/xcheck_$(1)/cells.v && \
	  $(SIM_FOUR_STATE) --top xcheck_tb $(CHECKS_BUILD)/xcheck_$(1)/cells.v $(2) $(MACRO_MODELS) tb/xcheck_tb.sv \
	  ) > $(CHECKS_BUILD)/xcheck_$(1).log 2>&1; \
	  status=$$?; grep '^xcheck' $(CHECKS_BUILD)/xcheck_$(1).log | sed 's/^xcheck:/xcheck $(1):/'; \
	  test $$status -eq 0 && grep -q '^xcheck: PASS' $(CHECKS_BUILD)/xcheck_$(1).log || \
	  { grep -q '^xcheck' $(CHECKS_BUILD)/xcheck_$(1).log || tail -5 $(CHECKS_BUILD)/xcheck_$(1).log; \
	    grep -Eq '^xcheck: (PASS|FAIL)' $(CHECKS_BUILD)/xcheck_$(1).log || echo "xcheck $(1): FAIL"; exit 1; }
endef

check-xcheck: check-xcheck-rtl check-xcheck-netlist

.PHONY: check-xcheck-rtl check-xcheck-netlist
check-xcheck-rtl:
	$(call xcheck_sim,rtl,$(CHECKS_RTL))

check-xcheck-netlist:
	$(call xcheck_sim,netlist,$(FINAL_NETLIST))

# Self-test

# Each check must fail on a bad input made from a good one, with the item
# that the bad input breaks shown as FAIL.
SELFTEST := $(CHECKS_BUILD)/selftest
CASES := python3 tests/cases/checks/make_cases.py

# Where the routed design does not exist yet, as in CI, the cases can be
# limited to those of the placed design: floorplan utilization scan.
CHECKS_SELFTEST_CASES ?= floorplan utilization scan clock scan-shift xcheck macros

# expect_failure NAME, ITEM PATTERN, MAKE TARGET AND VARIABLES
define expect_failure
	@mkdir -p $(SELFTEST)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(3) > $(SELFTEST)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -Eq '$(2).*FAIL' $(SELFTEST)/$(1).log; then \
	    echo "selftest: $(1) fails as expected: $$(grep -Em1 '$(2).*FAIL' $(SELFTEST)/$(1).log)"; \
	  else \
	    tail -20 $(SELFTEST)/$(1).log; echo "selftest: $(1) did not fail on '$(2)'  FAIL"; exit 1; \
	  fi
endef

checks-selftest: $(addprefix selftest-,$(CHECKS_SELFTEST_CASES))
	@echo "checks-selftest: PASS ($(words $(CHECKS_SELFTEST_CASES)) checks seen to fail on bad inputs)"

.PHONY: $(addprefix selftest-,floorplan utilization scan clock scan-shift xcheck macros)

# The south row of the 2:1 derivative has its own cases.
ifeq ($(MACRO_ARRANGEMENT),south_row)

selftest-floorplan:
	@mkdir -p $(SELFTEST)
	@$(CASES) flip-macro $(PLACED_DEF) $(SELFTEST)/flipped_macro.def
	$(call expect_failure,flipped_macro,backlog orientations N or FN,check-floorplan PLACED_DEF=$(SELFTEST)/flipped_macro.def)
	@$(CASES) move-south-pin $(PLACED_DEF) $(SELFTEST)/pin_west_channel.def --lef $(CHECKS_LEF)
	$(call expect_failure,pin_west_channel,pins south,check-floorplan PLACED_DEF=$(SELFTEST)/pin_west_channel.def)
	@$(CASES) east-pin $(PLACED_DEF) $(SELFTEST)/pin_east.def
	$(call expect_failure,pin_east,pins east,check-floorplan PLACED_DEF=$(SELFTEST)/pin_east.def)
	@$(CASES) top-layer $(FLOW_SETTINGS) $(SELFTEST)/flow_m8
	$(call expect_failure,flow_m8,signal layers in the flow,check-floorplan FLOW_SETTINGS=$(SELFTEST)/flow_m8)

else

selftest-floorplan:
	@mkdir -p $(SELFTEST)
	@$(CASES) turn-macro $(PLACED_DEF) $(SELFTEST)/turned_macro.def
	$(call expect_failure,turned_macro,backlog pins face east,check-floorplan PLACED_DEF=$(SELFTEST)/turned_macro.def)
	@$(CASES) move-pin $(PLACED_DEF) $(SELFTEST)/pin_south.def
	$(call expect_failure,pin_south,pins west,check-floorplan PLACED_DEF=$(SELFTEST)/pin_south.def)
	@$(CASES) top-layer $(FLOW_SETTINGS) $(SELFTEST)/flow_m8
	$(call expect_failure,flow_m8,signal layers in the flow,check-floorplan FLOW_SETTINGS=$(SELFTEST)/flow_m8)

endif

selftest-utilization:
	@mkdir -p $(SELFTEST)
	@$(CASES) drop-cluster $(UTILIZATION_DEF) $(SELFTEST)/no_cluster.def --lef $(CHECKS_LEF) --spares $(SPARE_PATTERNS)
	$(call expect_failure,no_cluster,spare gates reach,check-utilization UTILIZATION_DEF=$(SELFTEST)/no_cluster.def)

selftest-scan:
	@mkdir -p $(SELFTEST)
	@$(CASES) bypass-flop $(SCAN_DESIGN) $(SELFTEST)/short_chain$(suffix $(SCAN_DESIGN)) --lef $(CHECKS_LEF)
	$(call expect_failure,short_chain,chain lengths within one flop,check-scan SCAN_DESIGN=$(SELFTEST)/short_chain$(suffix $(SCAN_DESIGN)))
	@$(CASES) drop-lockup $(SCAN_DESIGN) $(SELFTEST)/no_lockup$(suffix $(SCAN_DESIGN)) --lef $(CHECKS_LEF)
	$(call expect_failure,no_lockup,lockup latch at each domain move,check-scan SCAN_DESIGN=$(SELFTEST)/no_lockup$(suffix $(SCAN_DESIGN)))

selftest-clock:
	@mkdir -p $(SELFTEST)
	@$(CASES) load-clock $(FINAL_DEF) $(SELFTEST)/loaded_leaf.spef --spef $(FINAL_SPEF_SLOW) --lef $(CHECKS_LEF)
	$(call expect_failure,loaded_leaf,slow skew,check-clock FINAL_SPEF_SLOW=$(SELFTEST)/loaded_leaf.spef CHECKS_BUILD=$(SELFTEST)/clock)

selftest-scan-shift:
	@mkdir -p $(SELFTEST)
	@$(CASES) tie-enable $(FINAL_NETLIST) $(SELFTEST)/stuck_enable.v --lef $(CHECKS_LEF)
	$(call expect_failure,stuck_enable,chain +[0-9]+ ,check-scan-shift FINAL_NETLIST=$(SELFTEST)/stuck_enable.v CHECKS_BUILD=$(SELFTEST)/shift)

selftest-xcheck:
	@mkdir -p $(SELFTEST)
	@$(CASES) open-output $(FINAL_NETLIST) $(SELFTEST)/open_bvalid.v --lef $(CHECKS_LEF)
	$(call expect_failure,open_bvalid,s_axil_bvalid unknown,check-xcheck-netlist FINAL_NETLIST=$(SELFTEST)/open_bvalid.v CHECKS_BUILD=$(SELFTEST)/xcheck)

selftest-macros:
	@mkdir -p $(SELFTEST)
	@$(CASES) drop-check-derate $(firstword $(MACRO_SDCS)) $(SELFTEST)/no_check_derate.sdc
	$(call expect_failure,no_check_derate,ce_in setup,check-macros MACRO_SDCS=$(SELFTEST)/no_check_derate.sdc CHECKS_BUILD=$(SELFTEST)/macros)
