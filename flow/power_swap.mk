# Power at the typical corner under the testbench's swap test, beside the
# workload computed the same way, on a routed layout and its parasitics. This
# is the project's own figure: sign-off computes the workload alone.

POWER_LEVEL ?= evs
POWER_FLOW ?= $(patsubst evs%,build/flow%,$(POWER_LEVEL))
POWER_LIMITS ?= signoff/$(POWER_LEVEL).limits.toml
POWER_OUT ?= build/power-swap/$(POWER_LEVEL)
POWER_NAME ?= layout of $(POWER_FLOW)
POWER_THREADS ?= 4
POWER_LEAST_ANNOTATED ?= 99
POWER_LAYOUT = $(addprefix $(POWER_FLOW)/final/,evs.odb evs.v evs.spef evs_func.sdc)
POWER_BENCH := tb/models/fakeram_256x64.sv tb/models/fakeregfile_64x64.sv tb/evs_tb.sv
POWER_PERIOD = $$(cat $(POWER_OUT)/period_ns)

.PHONY: power-swap power-swap-selftest
.SECONDARY: $(POWER_OUT)/workload/window.saif $(POWER_OUT)/swap/window.saif
power-swap: $(POWER_OUT)/power.rpt
	cat $<

# Inputs

# The layout is only read here, so its files are hashed and never made.
$(POWER_OUT)/inputs.sum: FORCE
	@for file in $(POWER_LAYOUT) $(POWER_LIMITS); do \
	  test -f $$file || { echo "power-swap: no $$file, so no routed layout of $(POWER_LEVEL) to read"; exit 1; }; \
	done
	$(call stamp,$(POWER_LAYOUT) $(POWER_LIMITS) $(RTL) $(POWER_BENCH))

$(POWER_OUT)/period_ns: $(POWER_OUT)/inputs.sum flow/power_swap.py
	python3 flow/power_swap.py period $(POWER_FLOW)/final/evs_func.sdc $(POWER_LIMITS) > $@

# Windows from the RTL

# Swap commits are seen only in the RTL, so the windows come from RTL runs of
# both tests at the layout's clock.
$(POWER_OUT)/rtl/cells.v: $(POWER_OUT)/inputs.sum checks/liberty_cells.py
	mkdir -p $(@D)
	python3 checks/liberty_cells.py $(RTL) --liberty $(CHECKS_LIBERTY) --lef $(CHECKS_LEF) \
	  --skip fakeram_256x64 fakeregfile_64x64 --out $@

$(POWER_OUT)/rtl/%.log: $(POWER_OUT)/rtl/cells.v $(POWER_OUT)/period_ns flow/power_swaps.sv
	$(call sim_bench,$(POWER_THREADS),power_swaps) $< $(RTL) $(POWER_BENCH) flow/power_swaps.sv \
	  +test=$* +period_ns=$(POWER_PERIOD) > $@.new 2>&1 || { tail -5 $@.new; exit 1; }
	mv $@.new $@

$(POWER_OUT)/windows.tsv: $(POWER_OUT)/rtl/workload.log $(POWER_OUT)/rtl/swap.log flow/power_swap.py
	python3 flow/power_swap.py windows --workload $(POWER_OUT)/rtl/workload.log --swap $(POWER_OUT)/rtl/swap.log \
	  --period $(POWER_PERIOD) > $@.new
	mv $@.new $@
	cat $@

# Activity on the netlist

# A window's activity is that of the run counted from the window's start less
# that of the same run counted from its end. Both runs go to the end of the
# test, through all of its checks.
$(POWER_OUT)/netlist/cells.v: $(POWER_OUT)/inputs.sum checks/liberty_cells.py
	mkdir -p $(@D)
	python3 checks/liberty_cells.py $(POWER_FLOW)/final/evs.v --liberty $(CHECKS_LIBERTY) --lef $(CHECKS_LEF) \
	  --skip fakeram_256x64 fakeregfile_64x64 --out $@

$(POWER_OUT)/%/window.saif: $(POWER_OUT)/netlist/cells.v $(POWER_OUT)/windows.tsv flow/power_swap.py
	mkdir -p $(@D)
	start=$$(awk '$$1 == "$*" { print $$2 }' $(POWER_OUT)/windows.tsv); \
	end=$$(awk '$$1 == "$*" { print $$3 }' $(POWER_OUT)/windows.tsv); \
	for from in $$start $$end; do \
	  $(call sim_bench,$(POWER_THREADS)) $< rtl/evs_pkg.sv $(POWER_FLOW)/final/evs.v $(POWER_BENCH) \
	    $(call sim_activity,$(@D)/from_$$from.saif,$$from) +test=$* +period_ns=$(POWER_PERIOD) \
	    > $(@D)/from_$$from.log 2>&1 || { tail -5 $(@D)/from_$$from.log; exit 1; }; \
	done; \
	python3 flow/power_swap.py activity --from-start $(@D)/from_$$start.saif --from-end $(@D)/from_$$end.saif \
	  --start $$start --end $$end --period $(POWER_PERIOD) \
	  --logs $(POWER_OUT)/rtl/$*.log $(@D)/from_$$start.log $(@D)/from_$$end.log --out $@ --summary $(@D)/summary.tsv

# Power

# The layout's constraints name the slow library for the port drivers, so the
# same cells are taken from the typical one.
$(POWER_OUT)/%/groups.tsv: REPORT_THREADS = $(POWER_THREADS)
$(POWER_OUT)/%/groups.tsv: $(POWER_OUT)/%/window.saif flow/power_swap.tcl flow/kit.tcl
	sed 's/-library [^ ]* //' $(POWER_FLOW)/final/evs_func.sdc > $(@D)/func.sdc
	POWER_OUT=$(@D) POWER_SAIF=$< POWER_SDC=$(@D)/func.sdc POWER_SPEF=$(POWER_FLOW)/final/evs.spef \
	  POWER_THREADS=$(POWER_THREADS) POWER_LEAST_ANNOTATED=$(POWER_LEAST_ANNOTATED) FLOW_IN=$(POWER_FLOW)/final/evs.odb \
	  $(LAYOUT_REPORT_RUN) flow/power_swap.tcl > $(@D)/power.log 2>&1 || { grep '^power:' $(@D)/power.log || tail -5 $(@D)/power.log; exit 1; }
	grep '^power:' $(@D)/power.log

$(POWER_OUT)/power.rpt: $(POWER_OUT)/workload/groups.tsv $(POWER_OUT)/swap/groups.tsv $(POWER_LIMITS) flow/power_swap.py flow/breakdown.py
	python3 flow/power_swap.py report --name '$(POWER_NAME)' --limits $(POWER_LIMITS) --windows $(POWER_OUT)/windows.tsv \
	  --workload $(POWER_OUT)/workload --swap $(POWER_OUT)/swap --out $@

# Self-test

# The figure must stop on a swap run in which no swap commits (its commit
# lines taken out), on activity whose cells are not the layout's (their names
# changed), and on the limits of a level whose clock is not the layout's.
POWER_SELFTEST := $(POWER_OUT)/selftest
POWER_OTHER_LIMITS ?= $(firstword $(filter-out $(POWER_LIMITS),signoff/evs_f.limits.toml signoff/evs.limits.toml))

# power_expect_failure NAME, MESSAGE, COMMAND
define power_expect_failure
	@if $(3) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
	  echo "power-swap-selftest: $(1) passed a bad input  FAIL"; exit 1; \
	elif grep -q '$(2)' $(POWER_SELFTEST)/$(1).log; then \
	  echo "power-swap-selftest: $(1) stopped on $$(grep -m1 '$(2)' $(POWER_SELFTEST)/$(1).log)"; \
	else \
	  tail -5 $(POWER_SELFTEST)/$(1).log; echo "power-swap-selftest: $(1) failed for another reason  FAIL"; exit 1; \
	fi
endef

power-swap-selftest: $(POWER_OUT)/swap/groups.tsv
	rm -rf $(POWER_SELFTEST)
	mkdir -p $(POWER_SELFTEST)
	sed '/^SWAP /d' $(POWER_OUT)/rtl/swap.log > $(POWER_SELFTEST)/swap_run.log
	$(call power_expect_failure,no_swap,no swap window,python3 flow/power_swap.py windows \
	  --workload $(POWER_OUT)/rtl/workload.log --swap $(POWER_SELFTEST)/swap_run.log --period $(POWER_PERIOD))
	sed '/^(INSTANCE \(evs_tb\|dut\)$$/!s/^(INSTANCE .*/&_other/' $(POWER_OUT)/swap/window.saif > $(POWER_SELFTEST)/other_cells.saif
	$(call power_expect_failure,other_cells,too few pins annotated,POWER_OUT=$(POWER_SELFTEST) \
	  POWER_SAIF=$(POWER_SELFTEST)/other_cells.saif POWER_SDC=$(POWER_OUT)/swap/func.sdc POWER_SPEF=$(POWER_FLOW)/final/evs.spef \
	  POWER_THREADS=$(POWER_THREADS) POWER_LEAST_ANNOTATED=$(POWER_LEAST_ANNOTATED) FLOW_IN=$(POWER_FLOW)/final/evs.odb \
	  $(LAYOUT_REPORT_RUN) flow/power_swap.tcl)
	$(call power_expect_failure,other_clock,times clk at,python3 flow/power_swap.py period \
	  $(POWER_FLOW)/final/evs_func.sdc $(POWER_OTHER_LIMITS))
	@echo "power-swap-selftest: PASS, each of three bad inputs stops the figure"
