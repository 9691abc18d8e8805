# B-step: the ECO of eco/ on the routed A-step layout, its GDS, the XOR of
# both steps' GDS, and the B-step netlist's equivalence with the patched RTL

FLOW_B := build/flow_b
STAMPS_B := $(FLOW_B)/stamps
BSTEP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# Threads of the B-step's layout session, set after the common set-up
BSTEP_THREADS ?= 8

# Hold slack (ps) that the new paths must reach on extracted parasitics.
# The crossings between clk and ctl_clk carry 75 ps of uncertainty, and a
# few ps of it can differ between this extraction and sign-off's.
BSTEP_HOLD_MARGIN := 10

.PHONY: bstep-synth bstep bstep-gds bstep-equiv bstep-equiv-selftest xor xor-selftest

bstep-synth: $(FLOW_B)/synth/evs.v
bstep: $(FLOW_B)/eco/evs.odb $(FLOW_B)/final/evs.gds
bstep-gds: $(FLOW_B)/final/evs.gds

# Synthesis of the patched RTL

# The same synthesis as the A-step's. Its netlist is not laid out; its stages
# guide the equivalence check of the B-step netlist.
$(STAMPS_B)/synth.sum: $(BSTEP)/sources.stamp FORCE
	$(call stamp,$(BSTEP_RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) flow/count_cells.py,$(BSTEP_RTL))

$(FLOW_B)/synth/evs.v: $(STAMPS_B)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(BSTEP_RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ > $(@D)/counts.rpt
	cat $(@D)/counts.rpt

# ECO

# It starts from the A-step's final layout and finds the hooks' loads in the
# A-step's synthesized netlist.
BSTEP_INPUTS := flow/bstep.tcl flow/final_reports.tcl flow/clock_reports.tcl $(LAYOUT_COMMON) $(POST_PLACE_COMMON)

$(STAMPS_B)/eco.sum: $(STAMPS)/final.sum FORCE
	$(call stamp,$(STAMPS)/final.sum $(FLOW)/synth/evs.v $(BSTEP_INPUTS),$(BSTEP_HOLD_MARGIN))

$(FLOW_B)/eco/evs.odb: $(STAMPS_B)/eco.sum $(FLOW)/final/evs.odb $(FLOW)/synth/evs.v
	rm -rf $(@D)
	mkdir -p $(@D)
	FLOW_IN=$(FLOW)/final/evs.odb FLOW_OUT=$(@D) HOOK_NETLIST=$(FLOW)/synth/evs.v HOLD_MARGIN=$(BSTEP_HOLD_MARGIN) \
	  FLOW_THREADS=$(BSTEP_THREADS) $(LAYOUT_RUN) flow/bstep.tcl > $(@D)/bstep.log 2>&1 || { tail -30 $(@D)/bstep.log; exit 1; }
	cat $(@D)/summary.rpt

# Final views and GDS

# The final folder holds the views that sign-off and the hand-off read, as
# the A-step's does.
BSTEP_VIEWS := evs.odb evs.def evs.v evs.spef evs_func.sdc evs_shift.sdc

$(STAMPS_B)/gds.sum: $(STAMPS_B)/eco.sum FORCE
	$(call stamp,$(STAMPS_B)/eco.sum flow/gds.py)

$(FLOW_B)/final/evs.gds: $(STAMPS_B)/gds.sum $(FLOW_B)/eco/evs.odb
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(addprefix $(FLOW_B)/eco/,$(BSTEP_VIEWS)) $(@D)/
	klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(@D)/evs.def -rd out_file=$@ -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd black_boxes='fake(ram|regfile)_.*' > $(@D)/gds.log 2>&1 || { tail -5 $(@D)/gds.log; exit 1; }
	tail -1 $(@D)/gds.log

# XOR of the two steps

# Every layer below M1 must be equal, fill included. The metal layers'
# differences are listed.
PYTHON_EXE ?= python3
XOR_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
XOR_THREADS := 4

xor: $(FLOW)/final/evs.gds $(FLOW_B)/final/evs.gds checks/xor.py
	mkdir -p $(FLOW_B)/xor
	@$(PYTHON_EXE) checks/xor.py --layers $(XOR_LAYERS) --threads $(XOR_THREADS) \
	  $(FLOW)/final/evs.gds $(FLOW_B)/final/evs.gds > $(FLOW_B)/xor/xor.rpt 2>&1; status=$$?; \
	  cat $(FLOW_B)/xor/xor.rpt; exit $$status

# The XOR must fail on the A-step's GDS with one cell moved by one site.
xor-selftest: $(FLOW)/final/evs.gds checks/xor.py tests/cases/xor/move_cell.py
	rm -rf $(FLOW_B)/xor-selftest
	mkdir -p $(FLOW_B)/xor-selftest
	$(PYTHON_EXE) tests/cases/xor/move_cell.py $(FLOW)/final/evs.gds $(FLOW_B)/xor-selftest/moved.gds
	@$(PYTHON_EXE) checks/xor.py --layers $(XOR_LAYERS) --threads $(XOR_THREADS) \
	  $(FLOW)/final/evs.gds $(FLOW_B)/xor-selftest/moved.gds > $(FLOW_B)/xor-selftest/xor.rpt 2>&1; status=$$?; \
	  cat $(FLOW_B)/xor-selftest/xor.rpt; \
	  if [ $$status -eq 1 ]; then echo "xor-selftest: PASS, the moved cell is found"; \
	  else echo "xor-selftest: FAIL, exit $$status where a difference (1) was due"; exit 1; fi

# Equivalence

# The B-step netlist against the patched RTL, with the same reference, job
# and checker as the A-step's check. The B-step synthesis guides the search,
# with its new registers pointed at the spare flops that the ECO took for
# them (registers.txt), which the checker cannot pair by name.
EQUIV_B := $(FLOW_B)/equiv
EQUIV_B_SELFTEST := $(FLOW_B)/equiv-selftest
BSTEP_SPARE_REGISTERS ?= tools/equiv/spare_registers.py

$(EQUIV_B)/in/ref.v: $(BSTEP)/sources.stamp eco/design.json tools/equiv.mk
	mkdir -p $(@D)
	@echo "reference: $@"
	@$(EQUIV_REFERENCE) -o $@ --findings $(@D)/ref.findings $(BSTEP_RTL) > $(EQUIV_B)/reference.log 2>&1 || { tail -5 $(EQUIV_B)/reference.log; exit 1; }

$(EQUIV_B)/in/net.v: $(FLOW_B)/eco/evs.odb tools/equiv/remove_outputs.py
	mkdir -p $(@D)
	python3 tools/equiv/remove_outputs.py $(FLOW_B)/eco/evs.v $@ $(addprefix --port ,$(EQUIV_REMOVED_OUTPUTS))

$(EQUIV_B)/job.yaml: tools/equiv/job.yaml tools/equiv.mk eco/design.json
	mkdir -p $(@D)
	@echo "job: $@"
	@$(call equiv_job,$@)

$(EQUIV_B)/stages.stamp: $(FLOW_B)/synth/evs.v $(FLOW_B)/eco/evs.odb $(BSTEP_SPARE_REGISTERS)
	rm -rf $(EQUIV_B)/in/stages
	mkdir -p $(EQUIV_B)/in
	cp -r $(FLOW_B)/synth/stages $(EQUIV_B)/in/stages
	python3 $(BSTEP_SPARE_REGISTERS) $(EQUIV_B)/in/stages $(FLOW_B)/eco/registers.txt
	touch $@

bstep-equiv: $(EQUIV_B)/in/ref.v $(EQUIV_B)/in/net.v $(EQUIV_B)/job.yaml $(EQUIV_B)/stages.stamp
	@$(call equiv_run,$(EQUIV_B))

# The same check must find the ECO's stall pair, an AND2, turned into an OR2.
bstep-equiv-selftest: $(EQUIV_B)/in/ref.v $(EQUIV_B)/job.yaml $(EQUIV_B)/stages.stamp
	rm -rf $(EQUIV_B_SELFTEST)
	mkdir -p $(EQUIV_B_SELFTEST)/in
	cp $(EQUIV_B)/in/ref.v $(EQUIV_B)/in/ref.v.boxes $(EQUIV_B_SELFTEST)/in/
	cp $(EQUIV_B)/job.yaml $(EQUIV_B_SELFTEST)/
	cp -r $(EQUIV_B)/in/stages $(EQUIV_B_SELFTEST)/in/stages
	python3 tests/cases/equiv/swap_gate.py $(FLOW_B)/eco/evs.v $(EQUIV_B_SELFTEST)/swapped.v \
	  --cell AND2x2_ASAP7_75t_R --into OR2x2_ASAP7_75t_R \
	  --instance $$(awk '$$2 ~ /^AND2/ { print $$1; exit }' $(FLOW_B)/eco/spares.rpt)
	python3 tools/equiv/remove_outputs.py $(EQUIV_B_SELFTEST)/swapped.v $(EQUIV_B_SELFTEST)/in/net.v $(addprefix --port ,$(EQUIV_REMOVED_OUTPUTS))
	@$(call equiv_run,$(EQUIV_B_SELFTEST)); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "bstep-equiv-selftest: PASS, the changed gate is found"; \
	  else echo "bstep-equiv-selftest: FAIL, exit $$status where a difference (1) was due"; exit 1; fi

# The project's own checks on the B-step layout: floorplan, utilization and
# the spares that remain, scan chains and shift, clock tree, four-state reset
.PHONY: checks-b
checks-b: $(FLOW_B)/final/evs.gds
	$(MAKE) --no-print-directory checks FINAL_DEF=$(FLOW_B)/final/evs.def FINAL_NETLIST=$(FLOW_B)/final/evs.v \
	  FINAL_SPEF=$(FLOW_B)/final/evs.spef CHECKS_BUILD=build/checks_b RTL="$(BSTEP_RTL)"

# Spare-cell usage of the B-step, a generated file kept in doc/
.PHONY: spares-b
spares-b: $(FLOW_B)/eco/evs.odb
	{ echo "Spare cells of the B-step, generated by make spares-b from the ECO stage (flow/bstep.tcl)"; \
	  echo; cat $(FLOW_B)/eco/spares.rpt; } > doc/spares_b.txt
