# eysturoy-evs build: synthesis and layout of the block evs

include tools/tools.mk
include flow/config.mk

# GRADE=f builds the 900 MHz grade evs_f from the same RTL in build/flow_f,
# with the settings of flow/config_f.mk over the common ones. GRADE=w builds
# the 2:1 derivative evs_w in build/flow_w from the A-step's netlist, with
# those of flow/config_w.mk.
GRADE ?=
GRADE_CONFIG := $(if $(GRADE),flow/config_$(GRADE).mk)
ifneq ($(GRADE),)
include $(GRADE_CONFIG)
endif

FLOW := build/flow$(if $(GRADE),_$(GRADE))
STAMPS := $(FLOW)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

LAYOUT_COMMON := flow/setup.tcl flow/kit.tcl flow/config.mk $(GRADE_CONFIG) tools/tools.mk $(SDC_FUNC) $(wildcard tools/hooks/*.tcl)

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

SYNTH_INPUTS := $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(GRADE_CONFIG) flow/count_cells.py

ifeq ($(GRADE),w)

# The derivative lays out the A-step's synthesized netlist: the A-step's
# synthesis is brought up to date and its folder copied.
$(STAMPS)/synth.sum: FORCE
	@$(MAKE) --no-print-directory GRADE= FLOW=build/flow synth
	$(call stamp,build/flow/synth/evs.v,A-step netlist)

$(FLOW)/synth/evs.v: $(STAMPS)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r build/flow/synth/. $(@D)/
	cat $(@D)/counts.rpt

else

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),$(RTL))

$(FLOW)/synth/evs.v: $(STAMPS)/synth.sum
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(RTL) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	python3 flow/count_cells.py $@ > $(@D)/counts.rpt
	cat $(@D)/counts.rpt

endif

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

$(eval $(call layout_stage,floorplan,synth,flow/pdn.tcl flow/pins.tcl doc/pins.txt flow/scan_swap.tcl,synth/evs.v))
$(eval $(call layout_stage,place,floorplan,flow/regions.tcl flow/spares.tcl flow/scan_stitch.tcl flow/reports.tcl,floorplan/evs.odb))

# Pictures

$(FLOW)/%.png: $(FLOW)/%/evs.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/$*/evs.def IMAGE_OUT=$@ openroad -exit flow/image.tcl > $(FLOW)/$*/image.log 2>&1

# Continuous integration

include tools/equiv.mk
include tools/sim.mk
-include checks/checks.mk

EQUIV := build/equiv
EQUIV_CHECK := $(EQUIV)/check
EQUIV_SELFTEST := $(EQUIV)/selftest
CI_BUILD := build/ci
CI_THREADS := 4
CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage
CI_SIGNOFF_CHECKS_B := lock,design,bench
CI_SIGNOFF_CHECKS_F := lock,design,bench
CI_SIGNOFF_CHECKS_W := lock,design,bench

.PHONY: ci equiv equiv-selftest place-checks place-checks-selftest

# Steps in order; the first failure stops CI. Coverage runs since RTL freeze.
ci:
	@mkdir -p $(CI_BUILD)
	@rm -f $(CI_BUILD)/times.txt
	$(call ci_step,signoff,signoff run signoff/evs.toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_BUILD)/signoff -j $(CI_THREADS))
	$(call ci_step,signoff-b-f,$(MAKE) --no-print-directory -j 2 -O ci-signoff-b ci-signoff-f)
	$(call ci_step,place,$(MAKE) --no-print-directory place)
	$(call ci_step,place-checks,$(MAKE) --no-print-directory place-checks)
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv)
	$(call ci_step,early-a-f,$(MAKE) --no-print-directory -j 2 -O ci-early ci-early-f)
	$(call ci_step,check-floorplan,test -f checks/checks.mk && $(MAKE) --no-print-directory check-floorplan)
	$(call ci_step,floorplan-w,$(MAKE) --no-print-directory GRADE=w floorplan)
	$(call ci_step,check-floorplan-w,test -f checks/checks.mk && $(MAKE) --no-print-directory GRADE=w check-floorplan CHECK_STAGE=floorplan)
	$(call ci_step,derivative-sources,$(MAKE) --no-print-directory derivative-sources-check)
	$(call ci_step,signoff-w,$(MAKE) --no-print-directory -j 2 -O ci-signoff-w ci-early-w)
	@cat $(CI_BUILD)/times.txt
	@echo "ci: $$(wc -l < $(CI_BUILD)/times.txt) passed, 0 failed"

# Independent sign-off runs go side by side, four threads each, so that CI
# stays within 25 minutes: the B-step's and the grade's, the A-step's and the
# grade's early runs, and the derivative's two. The derivative's early run
# reads the A-step's netlist, which GRADE=w synth copies.
.PHONY: ci-signoff-b ci-signoff-f ci-early ci-early-f ci-signoff-w ci-early-w
ci-signoff-b:
	$(MAKE) --no-print-directory bstep-sources
	signoff run signoff/evs_b.toml --only $(CI_SIGNOFF_CHECKS_B) --out $(CI_BUILD)/signoff-b -j $(CI_THREADS)

ci-signoff-f:
	$(MAKE) --no-print-directory grade-sources-check
	signoff run signoff/evs_f.toml --only $(CI_SIGNOFF_CHECKS_F) --out $(CI_BUILD)/signoff-f -j $(CI_THREADS)

ci-early:
	signoff run signoff/evs.toml --early $(FLOW)/place/evs.def --out $(CI_BUILD)/early -j $(CI_THREADS)

ci-early-f:
	$(MAKE) --no-print-directory GRADE=f synth
	signoff run signoff/evs_f.toml --early build/flow_f/synth/evs.v --out $(CI_BUILD)/early-f -j $(CI_THREADS)

ci-signoff-w:
	signoff run signoff/evs_w.toml --only $(CI_SIGNOFF_CHECKS_W) --out $(CI_BUILD)/signoff-w -j $(CI_THREADS)

ci-early-w:
	$(MAKE) --no-print-directory GRADE=w synth
	signoff run signoff/evs_w.toml --early build/flow_w/synth/evs.v --out $(CI_BUILD)/early-w -j $(CI_THREADS)

# ci_step NAME, COMMAND
define ci_step
	@echo "ci: $(1)"; start=$$(date +%s); $(2); status=$$?; seconds=$$(( $$(date +%s) - start )); \
	  echo "$(1): $$seconds s, exit $$status" >> $(CI_BUILD)/times.txt; \
	  echo "ci: $(1) took $$seconds s, exit $$status"; exit $$status
endef

# Placed netlist

# Tap cells have no timing view and no signal pins, so they are left out.
$(EQUIV)/placed.v: $(FLOW)/place/evs.odb
	mkdir -p $(@D)
	echo 'read_db $<; write_verilog -remove_cells TAPCELL_ASAP7_75t_R $@' > $(@D)/write_netlist.tcl
	$(CI_LAYOUT_RUN) $(@D)/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || { tail -5 $(@D)/write_netlist.log; exit 1; }

# Equivalence

$(EQUIV_CHECK)/in/ref.v: $(RTL) design.json tools/equiv.mk
	mkdir -p $(@D)
	@echo "reference: $@"
	@$(EQUIV_REFERENCE) -o $@ --findings $(@D)/ref.findings $(RTL) > $(EQUIV_CHECK)/reference.log 2>&1 || { tail -5 $(EQUIV_CHECK)/reference.log; exit 1; }

$(EQUIV_CHECK)/in/net.v: $(EQUIV)/placed.v tools/equiv/remove_outputs.py
	mkdir -p $(@D)
	python3 tools/equiv/remove_outputs.py $< $@ $(addprefix --port ,$(EQUIV_REMOVED_OUTPUTS))

$(EQUIV_CHECK)/job.yaml: tools/equiv/job.yaml tools/equiv.mk design.json
	mkdir -p $(@D)
	@echo "job: $@"
	@$(call equiv_job,$@)

# The synthesis stages guide the search.
equiv: $(EQUIV_CHECK)/in/ref.v $(EQUIV_CHECK)/in/net.v $(EQUIV_CHECK)/job.yaml $(FLOW)/synth/evs.v
	rm -rf $(EQUIV_CHECK)/in/stages
	cp -r $(FLOW)/synth/stages $(EQUIV_CHECK)/in/stages
	@$(call equiv_run,$(EQUIV_CHECK))

# The same check must find one gate of the placed netlist changed.
equiv-selftest: $(EQUIV_CHECK)/in/ref.v $(EQUIV)/placed.v $(EQUIV_CHECK)/job.yaml $(FLOW)/synth/evs.v
	rm -rf $(EQUIV_SELFTEST)
	mkdir -p $(EQUIV_SELFTEST)/in
	cp $(EQUIV_CHECK)/in/ref.v $(EQUIV_CHECK)/in/ref.v.boxes $(EQUIV_SELFTEST)/in/
	cp $(EQUIV_CHECK)/job.yaml $(EQUIV_SELFTEST)/
	cp -r $(FLOW)/synth/stages $(EQUIV_SELFTEST)/in/stages
	python3 tests/cases/equiv/swap_gate.py $(EQUIV)/placed.v $(EQUIV_SELFTEST)/swapped.v
	python3 tools/equiv/remove_outputs.py $(EQUIV_SELFTEST)/swapped.v $(EQUIV_SELFTEST)/in/net.v $(addprefix --port ,$(EQUIV_REMOVED_OUTPUTS))
	@$(call equiv_run,$(EQUIV_SELFTEST)); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equiv-selftest: PASS, the changed gate is found"; \
	  else echo "equiv-selftest: FAIL, exit $$status where a difference (1) was due"; exit 1; fi

# Place checks

# The placed database is held, in each mode, to what the flow through global
# placement must give: every endpoint timed, no constraint that matches
# nothing, legal macros and cells, and every supply pin on its net. The script
# of the layout session stands here, beside its recipe.
define place_check_script
source flow/setup.tcl
set_thread_count $::env(CHECK_THREADS)
set block [ord::get_db_block]
set out $::env(CHECK_OUT)
set report [open $out/place_checks.rpt w]

# Unconstrained endpoints

# check_setup also lists endpoints that have a maximum delay and no hold
# check, such as the reset synchronizers' first stages. Those are timed.
check_setup -unconstrained_endpoints -verbose > $out/check_setup.rpt
set unconstrained {}
set max_delay_only {}
set file [open $out/check_setup.rpt]
foreach line [split [read $file] \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} {
    set endpoint [get_ports -quiet $name]
  }
  if {$endpoint ne "" && [llength [find_timing_paths -to $endpoint -path_delay max]]} {
    lappend max_delay_only $name
  } else {
    lappend unconstrained $name
  }
}
close $file
puts $report "unconstrained endpoints: [llength $unconstrained] [lrange $unconstrained 0 9]"
puts $report "note: [llength $max_delay_only] endpoints timed by a maximum delay alone [lrange $max_delay_only 0 9]"

# Macros

# Each is placed, inside the die, on the manufacturing grid, and over no
# other instance.
proc overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set die [$block getDieArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  set faults {}
  if {![$macro isPlaced]} {
    lappend faults "not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "outside the die"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid || [$box xMax] % $grid || [$box yMax] % $grid} {
    lappend faults "off the grid"
  }
  foreach other [concat $macros $cells] {
    if {$other ne $macro && [$other isPlaced] && [overlap $box [$other getBBox]]} {
      lappend faults "over [$other getName]"
      break
    }
  }
  if {[llength $faults]} {
    lappend illegal "[$macro getName] ([join $faults {, }])"
  }
}
puts $report "illegal macros: [llength $illegal] [join $illegal {; }]"
puts $report "note: [llength $macros] macros"

# Cells

file delete $out/check_placement.rpt
if {[catch {check_placement -verbose -report_file_name $out/check_placement.rpt} message]} {
  puts $report "placement faults: 1 $message"
} else {
  puts $report "placement faults: 0"
}

# Supply

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts $report "unconnected supply pins: [llength $loose] [lrange $loose 0 9]"
set broken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -error_file $out/[$net getName].grid.rpt}]} {
    lappend broken [$net getName]
  }
}
puts $report "unconnected supply nets: [llength $broken] $broken"
close $report
endef

PLACE_CHECKS ?= $(CI_BUILD)/place
PLACE_CHECK_DB ?= $(FLOW)/place/evs.odb
PLACE_CHECK_SDC_FUNC ?= $(SDC_FUNC)
PLACE_CHECK_SDC_SHIFT ?= $(SDC_SHIFT)
PLACE_STAGE_LOGS := $(FLOW)/floorplan/floorplan.log $(FLOW)/place/place.log

# The stages read the functional SDC, so their logs count in that mode. Every
# figure but the notes must be 0, and all six must be there.
place-checks: private export PLACE_CHECK_TCL := $(value place_check_script)
place-checks: $(PLACE_CHECK_DB)
	@mkdir -p $(PLACE_CHECKS)
	@printf '%s\n' "$$PLACE_CHECK_TCL" > $(PLACE_CHECKS)/checks.tcl
	@status=0; \
	for mode in func shift; do \
	  out=$(PLACE_CHECKS)/$$mode; \
	  mkdir -p $$out; \
	  rm -f $$out/place_checks.rpt; \
	  if [ $$mode = func ]; then sdc=$(PLACE_CHECK_SDC_FUNC); logs="$(PLACE_STAGE_LOGS)"; else sdc=$(PLACE_CHECK_SDC_SHIFT); logs=; fi; \
	  CHECK_OUT=$$out CHECK_THREADS=$(CI_THREADS) SDC_FUNC=$$sdc FLOW_IN=$(PLACE_CHECK_DB) \
	    $(CI_LAYOUT_RUN) $(PLACE_CHECKS)/checks.tcl > $$out/checks.log 2>&1 || tail -5 $$out/checks.log; \
	  echo "unmatched constraints: $$(cat $$out/checks.log $$logs | grep -Ec '$(CI_UNMATCHED_CONSTRAINT)')" >> $$out/place_checks.rpt; \
	  awk -v mode=$$mode ' \
	    { sub(/ +$$/, "") } \
	    /^note: / { print "place-checks " mode ": " $$0; next } \
	    /^[a-z ]+: [0-9]+/ { split($$0, part, ": "); count = part[2] + 0; items++; if (count) failed++; \
	      print "place-checks " mode ": " $$0 (count ? "  FAIL" : "  PASS") } \
	    END { if (items != 6) print "place-checks " mode ": " items + 0 " of 6 figures  FAIL"; exit items != 6 || failed }' \
	    $$out/place_checks.rpt || status=1; \
	done; \
	exit $$status

# Each place check must fail on a bad input made from the placed database or
# the functional SDC.
PLACE_SELFTEST := $(CI_BUILD)/selftest

# place_expect_failure NAME, ITEM, MAKE VARIABLES
define place_expect_failure
	@$(MAKE) --no-print-directory place-checks PLACE_CHECKS=$(PLACE_SELFTEST)/$(1) $(3) > $(PLACE_SELFTEST)/$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^place-checks func: $(2): [1-9].*FAIL$$' $(PLACE_SELFTEST)/$(1).log; then \
	    echo "place-checks-selftest: $(1) fails on $(2)"; \
	  else \
	    tail -20 $(PLACE_SELFTEST)/$(1).log; echo "place-checks-selftest: $(1) did not fail on $(2)  FAIL"; exit 1; \
	  fi
endef

place-checks-selftest: $(FLOW)/place/evs.odb
	@rm -rf $(PLACE_SELFTEST)
	@mkdir -p $(PLACE_SELFTEST)
	sed '/set_output_delay.*register_outputs/d' $(SDC_FUNC) > $(PLACE_SELFTEST)/open_outputs.sdc
	! cmp -s $(SDC_FUNC) $(PLACE_SELFTEST)/open_outputs.sdc
	$(call place_expect_failure,open_outputs,unconstrained endpoints,PLACE_CHECK_SDC_FUNC=$(PLACE_SELFTEST)/open_outputs.sdc)
	{ cat $(SDC_FUNC); echo 'set_false_path -to [get_pins u_regs/no_such_pin]'; } > $(PLACE_SELFTEST)/unmatched.sdc
	$(call place_expect_failure,unmatched,unmatched constraints,PLACE_CHECK_SDC_FUNC=$(PLACE_SELFTEST)/unmatched.sdc)
	BREAK=macro_overlap BREAK_IN=$< BREAK_OUT=$(PLACE_SELFTEST)/macro_overlap.odb \
	  $(CI_LAYOUT_RUN) tests/cases/ci/break_placement.tcl > $(PLACE_SELFTEST)/macro_overlap.odb.log 2>&1
	$(call place_expect_failure,macro_overlap,illegal macros,PLACE_CHECK_DB=$(PLACE_SELFTEST)/macro_overlap.odb)
	BREAK=loose_supply BREAK_IN=$< BREAK_OUT=$(PLACE_SELFTEST)/loose_supply.odb \
	  $(CI_LAYOUT_RUN) tests/cases/ci/break_placement.tcl > $(PLACE_SELFTEST)/loose_supply.odb.log 2>&1
	$(call place_expect_failure,loose_supply,unconnected supply pins,PLACE_CHECK_DB=$(PLACE_SELFTEST)/loose_supply.odb)
	@echo "place-checks-selftest: PASS, each of four bad inputs fails on its item"

# Layout after placement

.PHONY: cts grt route eco final gds views pictures

all: views layout-images

cts: $(FLOW)/cts/evs.odb
grt: $(FLOW)/grt/evs.odb
route: $(FLOW)/route/evs.odb
eco: $(FLOW)/eco/evs.odb
final: $(FLOW)/final/evs.odb
gds: $(FLOW)/final/evs.gds

POST_PLACE_COMMON := flow/modes.tcl $(SDC_SHIFT)

$(eval $(call layout_stage,cts,place,flow/clock_tree.tcl flow/scan_order.tcl flow/clock_reports.tcl $(POST_PLACE_COMMON),place/evs.odb))
$(eval $(call layout_stage,grt,cts,$(POST_PLACE_COMMON),cts/evs.odb))
$(eval $(call layout_stage,route,grt,$(POST_PLACE_COMMON),grt/evs.odb))
$(eval $(call layout_stage,eco,route,$(POST_PLACE_COMMON),route/evs.odb))
$(eval $(call layout_stage,final,eco,flow/final_reports.tcl flow/clock_reports.tcl $(POST_PLACE_COMMON),eco/evs.odb))

# GDS

# KLayout streams the routed DEF through the platform's layer map and merges
# the kit's drawn cells. The SRAM macros have no drawing and stay empty.
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.sum: $(STAMPS)/final.sum FORCE
	$(call stamp,$(STAMPS)/final.sum flow/gds.py)

$(FLOW)/final/evs.gds: $(STAMPS)/gds.sum $(FLOW)/final/evs.odb
	klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW)/final/evs.def -rd out_file=$@ -rd lefs="$(KIT_LEFS)" -rd cells="$(KIT_GDS)" \
	  -rd black_boxes='fake(ram|regfile)_.*' > $(FLOW)/final/gds.log 2>&1 || { tail -5 $(FLOW)/final/gds.log; exit 1; }
	tail -1 $(FLOW)/final/gds.log

# Hand-off views

include flow/views.mk

# Pictures

# The layout from the final DEF and the congestion map from a fresh global
# route of the globally routed stage's DEF. The pictures in doc/ are copies.
LAYOUT_IMAGES := $(FLOW)/images/layout.png $(FLOW)/images/congestion.png
LAYOUT_IMAGE_WIDTH := $(if $(filter w,$(GRADE)),600,150)
CONGESTION_IMAGE_WIDTH := $(if $(filter w,$(GRADE)),640,160)

.PHONY: layout-images
layout-images: $(LAYOUT_IMAGES)

$(FLOW)/images/layout.png: $(STAMPS)/final.sum $(FLOW)/final/evs.odb flow/image.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/final/evs.def IMAGE_OUT=$@ IMAGE_WIDTH=$(LAYOUT_IMAGE_WIDTH) \
	  openroad -exit flow/image.tcl > $(@D)/layout.log 2>&1 || { tail -5 $(@D)/layout.log; exit 1; }

$(FLOW)/images/congestion.png: $(STAMPS)/grt.sum $(FLOW)/grt/evs.odb flow/congestion.tcl
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/grt/evs.def IMAGE_OUT=$@ IMAGE_WIDTH=$(CONGESTION_IMAGE_WIDTH) \
	  openroad -exit flow/congestion.tcl > $(@D)/congestion.log 2>&1 || { tail -5 $(@D)/congestion.log; exit 1; }

pictures: $(LAYOUT_IMAGES)
	cp $(FLOW)/images/layout.png doc/layout.png
	cp $(FLOW)/images/congestion.png doc/congestion.png

# Self-test of the layout stages' own checks

# Each check must stop its stage on a bad input: DRC markers in the final
# stage, timing short of the start of detailed routing, a cell without a
# drawing in the GDS merge.
LAYOUT_SELFTEST := build/flow/selftest

# layout_expect_failure NAME, MESSAGE, COMMAND
define layout_expect_failure
	@if $(3) > $(LAYOUT_SELFTEST)/$(1).log 2>&1; then \
	  echo "layout-checks-selftest: $(1) passed a bad input  FAIL"; exit 1; \
	elif grep -q '$(2)' $(LAYOUT_SELFTEST)/$(1).log; then \
	  echo "layout-checks-selftest: $(1) stopped on $(2)"; \
	else \
	  tail -5 $(LAYOUT_SELFTEST)/$(1).log; echo "layout-checks-selftest: $(1) failed for another reason  FAIL"; exit 1; \
	fi
endef

.PHONY: layout-checks-selftest
layout-checks-selftest: $(FLOW)/eco/evs.odb $(FLOW)/cts/evs.odb $(FLOW)/final/evs.gds
	rm -rf $(LAYOUT_SELFTEST)
	mkdir -p $(LAYOUT_SELFTEST)/final $(LAYOUT_SELFTEST)/grt
	BREAK_IN=$(FLOW)/eco/evs.odb BREAK_OUT=$(LAYOUT_SELFTEST)/moved_cell.odb \
	  $(LAYOUT_RUN) tests/cases/layout/break_route.tcl > $(LAYOUT_SELFTEST)/moved_cell.odb.log 2>&1
	$(call layout_expect_failure,final,DRC markers,FLOW_IN=$(LAYOUT_SELFTEST)/moved_cell.odb FLOW_OUT=$(LAYOUT_SELFTEST)/final $(LAYOUT_RUN) flow/final.tcl)
	$(call layout_expect_failure,grt,short of,GRT_LEAST_SETUP=1000 FLOW_IN=$(FLOW)/cts/evs.odb FLOW_OUT=$(LAYOUT_SELFTEST)/grt $(LAYOUT_RUN) flow/grt.tcl)
	$(call layout_expect_failure,gds,no layout for,klayout -zz -r flow/gds.py -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd def_file=$(FLOW)/final/evs.def -rd out_file=$(LAYOUT_SELFTEST)/evs.gds -rd lefs="$(KIT_LEFS)" \
	  -rd cells="$(filter-out %_SL_220121a.gds,$(KIT_GDS))" -rd black_boxes='fake(ram|regfile)_.*')
	@echo "layout-checks-selftest: PASS, each of three bad inputs stops its check"

# Storage protocol models, outside CI

.PHONY: model
model:
	$(MAKE) -C model

# Mutant 29, outside CI

# The sign-off's mutant 29 sets pending_q[5][15] at any swap commit of slot 5
# while the merge stage names flow 485, valid or not. Two checks must tell it
# from the RTL: a sequential equivalence check of evs_swap from reset, and a
# stimulus at the block's pins run on both. With MUTANT29_PATCH empty the RTL
# meets itself and both checks must fail, as mutant29-selftest shows.
MUTANT29 ?= build/mutant29/proof
MUTANT29_PATCH ?= tests/cases/mutant29/mutant29.patch
MUTANT29_SWAP = $(MUTANT29)/rtl/evs_swap.sv
MUTANT29_RTL = $(subst rtl/evs_swap.sv,$(MUTANT29_SWAP),$(RTL))
SWAP_RTL := rtl/evs_pkg.sv rtl/evs_clock_gate.sv rtl/evs_rr_arbiter.sv rtl/evs_sram_tp.sv

.PHONY: mutant29-proof mutant29-selftest mutant29-reach

mutant29-proof:
	rm -rf $(MUTANT29)
	mkdir -p $(MUTANT29)/rtl $(MUTANT29)/equiv/in $(MUTANT29)/sim
	$(if $(MUTANT29_PATCH),patch --quiet --no-backup-if-mismatch -r - -o - rtl/evs_swap.sv $(MUTANT29_PATCH) > $(MUTANT29_SWAP),cp rtl/evs_swap.sv $(MUTANT29_SWAP))

# swap unit, both from reset
	$(EQUIV_MODULE_REFERENCE) --top evs_swap -o $(MUTANT29)/equiv/in/ref.v --findings $(MUTANT29)/equiv/ref.findings \
	  $(SWAP_RTL) rtl/evs_swap.sv > $(MUTANT29)/equiv/reference.log 2>&1 || { tail -5 $(MUTANT29)/equiv/reference.log; exit 1; }
	$(EQUIV_MODULE_REFERENCE) --top evs_swap -o $(MUTANT29)/equiv/mutant_ref.v --findings $(MUTANT29)/equiv/mutant.findings \
	  $(SWAP_RTL) $(MUTANT29_SWAP) > $(MUTANT29)/equiv/mutant_reference.log 2>&1 || { tail -5 $(MUTANT29)/equiv/mutant_reference.log; exit 1; }
	$(call equiv_lower,$(MUTANT29)/equiv/mutant_ref.v,$(MUTANT29)/equiv/in/mutant.v,evs_swap) > $(MUTANT29)/equiv/lower.log 2>&1 \
	  || { tail -5 $(MUTANT29)/equiv/lower.log; exit 1; }
	@$(call equiv_sequential_job,$(MUTANT29)/equiv/job.yaml,evs_swap)
	@$(call equiv_run,$(MUTANT29)/equiv); echo $$? > $(MUTANT29)/equiv/status

# whole block at its pins
	python3 checks/liberty_cells.py $(RTL) --liberty $(CHECKS_LIBERTY) --lef $(CHECKS_LEF) \
	  --skip fakeram_256x64 fakeregfile_64x64 --out $(MUTANT29)/sim/cells.v > $(MUTANT29)/sim/cells.log 2>&1 \
	  || { tail -5 $(MUTANT29)/sim/cells.log; exit 1; }
	@for design in rtl mutant; do \
	  if [ $$design = rtl ]; then files="$(RTL)"; else files="$(MUTANT29_RTL)"; fi; \
	  $(SIM_FOUR_STATE) --top mutant29_tb $(MUTANT29)/sim/cells.v $$files $(MACRO_MODELS) tests/cases/mutant29/mutant29_tb.sv \
	    > $(MUTANT29)/sim/$$design.log 2>&1; echo $$? > $(MUTANT29)/sim/$$design.status; \
	  grep -E '^(cycle|send|STATUS|SWAPS|MISSES|END) ' $(MUTANT29)/sim/$$design.log > $(MUTANT29)/sim/$$design.txt; \
	  echo "$$design: $$(grep -E '^(STATUS|SWAPS)' $(MUTANT29)/sim/$$design.txt | tr '\n' ' ')"; \
	done

# verdicts
	@status=0; equiv=$$(cat $(MUTANT29)/equiv/status); \
	if [ "$$equiv" = 1 ]; then \
	  echo "mutant29-proof: swap unit from reset: a difference  PASS"; \
	else \
	  echo "mutant29-proof: swap unit from reset: exit $$equiv where a difference (1) was due  FAIL"; status=1; \
	fi; \
	ended=1; \
	for design in rtl mutant; do \
	  if [ "$$(cat $(MUTANT29)/sim/$$design.status)" != 0 ] || ! grep -q '^END ' $(MUTANT29)/sim/$$design.txt; then \
	    tail -5 $(MUTANT29)/sim/$$design.log; echo "mutant29-proof: pins: the $$design run did not end  FAIL"; ended=0; status=1; \
	  fi; \
	done; \
	if [ $$ended = 1 ]; then \
	  first=$$(cmp $(MUTANT29)/sim/rtl.txt $(MUTANT29)/sim/mutant.txt | sed -n 's/.* line \([0-9]*\).*/\1/p'); \
	  if [ -n "$$first" ]; then \
	    echo "mutant29-proof: pins: rtl    $$(sed -n "$${first}p" $(MUTANT29)/sim/rtl.txt)"; \
	    echo "mutant29-proof: pins: mutant $$(sed -n "$${first}p" $(MUTANT29)/sim/mutant.txt)"; \
	    echo "mutant29-proof: pins: the runs part at line $$first  PASS"; \
	  else \
	    echo "mutant29-proof: pins: the two runs are equal  FAIL"; status=1; \
	  fi; \
	fi; \
	exit $$status

# The RTL in place of the mutant must fail both checks, each for its own
# reason: the equivalence proved, and the two runs equal.
mutant29-selftest:
	@mkdir -p build/mutant29
	@$(MAKE) --no-print-directory mutant29-proof MUTANT29=build/mutant29/selftest MUTANT29_PATCH= \
	  > build/mutant29/selftest.log 2>&1; status=$$?; \
	grep '^mutant29-proof' build/mutant29/selftest.log; \
	if [ $$status -ne 0 ] && grep -q 'from reset: exit 0 where' build/mutant29/selftest.log \
	    && grep -q 'pins: the two runs are equal  FAIL' build/mutant29/selftest.log; then \
	  echo "mutant29-selftest: PASS, the RTL against itself fails both checks"; \
	else \
	  tail -20 build/mutant29/selftest.log; echo "mutant29-selftest: FAIL"; exit 1; \
	fi

# Each run of the locked bench on the RTL, with a watch of the swap commits at
# which the mutant's change, in any pending bit or in pending_q[5][15], would
# load another value. A run that fails or prints no watch fails.
MUTANT29_REACH := build/mutant29/reach

mutant29-reach:
	rm -rf $(MUTANT29_REACH)
	mkdir -p $(MUTANT29_REACH)
	touch $(MUTANT29_REACH)/flows.txt
	python3 checks/liberty_cells.py $(RTL) --liberty $(CHECKS_LIBERTY) --lef $(CHECKS_LEF) \
	  --skip fakeram_256x64 fakeregfile_64x64 --out $(MUTANT29_REACH)/cells.v > $(MUTANT29_REACH)/cells.log 2>&1 \
	  || { tail -5 $(MUTANT29_REACH)/cells.log; exit 1; }
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(MUTANT29_REACH)/runs.txt
	@status=0; run=0; \
	while read -r arguments; do \
	  run=$$((run + 1)); log=$(MUTANT29_REACH)/run$$run.log; \
	  $(SIM_FOUR_STATE) --top evs_tb --top mutant29_watch $(MUTANT29_REACH)/cells.v $(RTL) $(MACRO_MODELS) tb/evs_tb.sv \
	    tests/cases/mutant29/mutant29_watch.sv $$arguments > $$log 2>&1 < /dev/null; \
	  if [ $$? -ne 0 ] || ! grep -q '^BENCH PASS' $$log || [ $$(grep -c '^WATCH ' $$log) -ne 5 ]; then \
	    tail -5 $$log; echo "mutant29-reach: $$arguments did not run to its end  FAIL"; status=1; continue; \
	  fi; \
	  echo "mutant29-reach: $$arguments: $$(grep '^WATCH ' $$log | sed 's/^WATCH //' | paste -sd ',' | sed 's/,/, /g')"; \
	  grep '^FLOWS' $$log | tr ' ' '\n' | grep -v FLOWS >> $(MUTANT29_REACH)/flows.txt; \
	done < $(MUTANT29_REACH)/runs.txt; \
	flows=$$(sort -nu $(MUTANT29_REACH)/flows.txt | grep -c .); \
	echo "mutant29-reach: pending bits reached in all runs together: $$flows of 512, flow 485 $$(grep -qx 485 $(MUTANT29_REACH)/flows.txt && echo among them || echo not among them)"; \
	exit $$status

# Full sign-off

# Every result from the committed files, the sign-off command on the routed
# layouts of the four levels, and the project's own checks with their
# self-tests.
SIGNOFF_THREADS := 6
SIGNOFF_MEMORY := build/signoff-memory.log
SIGNOFF_CONFIGS := signoff/evs.toml signoff/evs_b.toml signoff/evs_f.toml signoff/evs_w.toml

# One sign-off run at a time. The four levels' runs peak at 19.5 to 24.0 GiB
# (runs/signoff-memory.rst, release run of 1.3), so two side by side could meet
# at the whole of the machine's 47 GiB, and three side by side were killed in
# release 1.2. Each level's layout is built, and the
# project's checks run, beside the sign-off run before them, two jobs at a
# time. The memory monitor samples every run and ends its log with each run's
# wall time and peak.
.PHONY: signoff signoff-all signoff-checks signoff-a signoff-b signoff-f signoff-w build-b build-f build-w
signoff: all
	@rm -f $(SIGNOFF_MEMORY) $(SIGNOFF_MEMORY).stop
	@python3 flow/memory_monitor.py $(SIGNOFF_MEMORY) $(addprefix --config ,$(SIGNOFF_CONFIGS)) > /dev/null & monitor=$$!; \
	  $(MAKE) --no-print-directory -j 2 -O signoff-all; status=$$?; \
	  touch $(SIGNOFF_MEMORY).stop; wait $$monitor || status=1; \
	  sed -n '/^summary$$/,$$p' $(SIGNOFF_MEMORY); exit $$status

signoff-all: signoff-a signoff-b signoff-f signoff-w signoff-checks

# sign-off runs in turn, each level's build beside the run before
signoff-a:
	signoff run signoff/evs.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

build-b:
	$(MAKE) --no-print-directory bstep bstep-synth bstep-sources views-b

signoff-b: build-b | signoff-a
	signoff run signoff/evs_b.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

build-f:
	$(MAKE) --no-print-directory GRADE=f all

signoff-f: build-f | signoff-b
	signoff run signoff/evs_f.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

build-w:
	$(MAKE) --no-print-directory GRADE=w all

signoff-w: build-w | signoff-f
	signoff run signoff/evs_w.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# the project's checks, once every level is built
signoff-checks: build-b build-f build-w
	$(MAKE) --no-print-directory checks checks-selftest checks-b xor xor-selftest bstep-equiv handoff-check handoff-check-b
	$(MAKE) --no-print-directory grade-sources-check grade-sources-selftest checks-f pins-f-selftest handoff-check-f
	$(MAKE) --no-print-directory derivative-sources-check derivative-sources-selftest checks-w pins-w-selftest handoff-check-w
	$(MAKE) --no-print-directory GRADE=w selftest-floorplan
	$(MAKE) --no-print-directory path-classes-selftest memory-monitor-selftest

# Supply feed sensitivity: the static drop with the chip feeding every other
# bump row, 100 um apart for each rail

.PHONY: ir-feed
ir-feed: gds
	mkdir -p build/ir-feed
	python3 signoff/feed_rows.py signoff/evs.toml build/ir-feed/evs.toml --pitch 100
	signoff run build/ir-feed/evs.toml --only ir --out build/ir-feed/signoff -j 4

# Placed cells by class: each stage's cells, then the final layout's classes
# against the synthesized netlist

CELL_STAGES := floorplan place cts grt route eco final

.PHONY: cell-classes
cell-classes: $(FLOW)/cells/classes.rpt
	cat $<

$(FLOW)/cells/%.tsv: $(FLOW)/%/evs.odb flow/cell_dump.tcl
	mkdir -p $(@D)
	CELL_OUT=$@ FLOW_IN=$< $(LAYOUT_RUN) flow/cell_dump.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(FLOW)/cells/classes.rpt: $(foreach stage,$(CELL_STAGES),$(FLOW)/cells/$(stage).tsv) flow/cell_classes.py $(FLOW)/synth/evs.v
	python3 flow/cell_classes.py $(FLOW)/synth/evs.v $(foreach stage,$(CELL_STAGES),$(stage)=$(FLOW)/cells/$(stage).tsv) > $@

# 900 MHz grade

# Its functional SDC and design description are written from evs's by
# flow/grade.py and committed. The check writes them again and compares.
GRADE_SOURCES := constraints/evs_f_func.sdc design_f.json
GRADE_CHECK := build/grade-sources

.PHONY: grade grade-sources grade-sources-check grade-sources-selftest checks-f handoff-check-f

grade:
	$(MAKE) --no-print-directory GRADE=f all

grade-sources:
	python3 flow/grade.py --sdc constraints/evs_func.sdc constraints/evs_f_func.sdc --design design.json design_f.json

grade-sources-check:
	@rm -rf $(GRADE_CHECK)/check
	@mkdir -p $(GRADE_CHECK)/check
	@python3 flow/grade.py --sdc $(or $(GRADE_SDC_SOURCE),constraints/evs_func.sdc) $(GRADE_CHECK)/check/evs_f_func.sdc \
	  --design design.json $(GRADE_CHECK)/check/design_f.json || { echo "grade-sources-check: the generator failed  FAIL"; exit 1; }
	@status=0; for file in $(GRADE_SOURCES); do \
	  if cmp -s $(or $(GRADE_COMMITTED),.)/$$file $(GRADE_CHECK)/check/$$(basename $$file); then echo "grade-sources-check: $$file  PASS"; \
	  else diff $(or $(GRADE_COMMITTED),.)/$$file $(GRADE_CHECK)/check/$$(basename $$file) | head -10; echo "grade-sources-check: $$file differs  FAIL"; status=1; fi; \
	done; exit $$status

# The check must fail on an 800 MHz SDC whose clk period moved, and on a
# committed grade SDC with one budget edited by hand.
grade-sources-selftest:
	@rm -rf $(GRADE_CHECK)/selftest
	@mkdir -p $(GRADE_CHECK)/selftest/constraints
	sed 's/-period 1250 /-period 1200 /' constraints/evs_func.sdc > $(GRADE_CHECK)/selftest/moved_period.sdc
	@if $(MAKE) --no-print-directory grade-sources-check GRADE_SDC_SOURCE=$(GRADE_CHECK)/selftest/moved_period.sdc > $(GRADE_CHECK)/selftest/moved_period.log 2>&1; \
	  then echo "grade-sources-selftest: the moved period passed  FAIL"; exit 1; fi
	@grep -q 'holds 1200, where 1250 is due' $(GRADE_CHECK)/selftest/moved_period.log && echo "grade-sources-selftest: the moved period stops the generator"
	sed 's/-max 444 $$ingress_inputs/-max 450 $$ingress_inputs/' constraints/evs_f_func.sdc > $(GRADE_CHECK)/selftest/constraints/evs_f_func.sdc
	cp design_f.json $(GRADE_CHECK)/selftest/
	@if $(MAKE) --no-print-directory grade-sources-check GRADE_COMMITTED=$(GRADE_CHECK)/selftest > $(GRADE_CHECK)/selftest/edited.log 2>&1; \
	  then echo "grade-sources-selftest: the edited budget passed  FAIL"; exit 1; fi
	@grep -q 'evs_f_func.sdc differs  FAIL' $(GRADE_CHECK)/selftest/edited.log && echo "grade-sources-selftest: the edited budget is found"
	@echo "grade-sources-selftest: PASS"

# The grade's pin list, written from its final layout, must equal the
# A-step's doc/pins.txt line for line, supply straps included.
GRADE_PINS := build/flow_f/pins.txt
PINS_REFERENCE ?= doc/pins.txt

.PHONY: pins-f pins-f-selftest
# pin_list_compare NAME, GRADE, LIST, REFERENCE, PIN_ORDER VARIABLES, LEVEL'S NAME
define pin_list_compare
	@$(MAKE) --no-print-directory GRADE=$(2) final
	@PIN_OUT=$(3) $(5) PIN_THREADS=$(VIEW_THREADS) FLOW_IN=build/flow_$(2)/final/evs.odb \
	  $(LAYOUT_RUN) flow/pin_order.tcl > build/flow_$(2)/pin_order.log 2>&1 || { tail -5 build/flow_$(2)/pin_order.log; exit 1; }
	@if cmp -s $(4) $(3); then \
	  echo "$(1): $$(grep -c '^[a-z]' $(3)) lines equal to $(4)  PASS"; \
	else \
	  diff $(4) $(3) | head -10; echo "$(1): $(6) pins differ from $(4)  FAIL"; exit 1; \
	fi
endef

pins-f:
	$(call pin_list_compare,pins-f,f,$(GRADE_PINS),$(PINS_REFERENCE),,the grade's)

# The comparison must fail against a list with one pin moved by one track.
pins-f-selftest:
	@mkdir -p $(GRADE_CHECK)/pins
	awk '$$3 == "clk" { $$6 = sprintf("%.3f", $$6 + 0.144) } { print }' doc/pins.txt > $(GRADE_CHECK)/pins/moved_clk.txt
	! cmp -s doc/pins.txt $(GRADE_CHECK)/pins/moved_clk.txt
	@if $(MAKE) --no-print-directory pins-f PINS_REFERENCE=$(GRADE_CHECK)/pins/moved_clk.txt > $(GRADE_CHECK)/pins/check.log 2>&1; then \
	  echo "pins-f-selftest: the moved clk passed  FAIL"; exit 1; \
	elif grep -q "differ from" $(GRADE_CHECK)/pins/check.log && grep -q " clk " $(GRADE_CHECK)/pins/check.log; then \
	  echo "pins-f-selftest: PASS, the moved clk is found"; \
	else \
	  tail -10 $(GRADE_CHECK)/pins/check.log; echo "pins-f-selftest: the check failed for another reason  FAIL"; exit 1; \
	fi

# The grade's layout picture in doc/
.PHONY: pictures-f
pictures-f:
	$(MAKE) --no-print-directory GRADE=f layout-images
	cp build/flow_f/images/layout.png doc/layout_f.png

checks-f:
	$(MAKE) --no-print-directory GRADE=f checks
	$(MAKE) --no-print-directory pins-f

handoff-check-f:
	$(MAKE) --no-print-directory GRADE=f handoff-check

# Worst path of each class at a stage, with depth, wire length and
# threshold mix: make path-classes CLASS_STAGE=place (cts, grt or final)

CLASS_STAGE ?= place
CLASS_PARASITICS = $(if $(filter final,$(CLASS_STAGE)),spef,$(if $(filter grt,$(CLASS_STAGE)),global_routing,placement))

.PHONY: path-classes
path-classes: $(FLOW)/$(CLASS_STAGE)/evs.odb flow/path_classes.tcl
	CLASS_OUT=$(FLOW)/$(CLASS_STAGE)/path_classes.rpt CLASS_THREADS=4 CLASS_PARASITICS=$(CLASS_PARASITICS) \
	  CLASS_SPEF=$(FLOW)/final/evs.spef CLASS_TREE_BUILT=$(if $(filter place,$(CLASS_STAGE)),0,1) FLOW_IN=$< \
	  $(LAYOUT_RUN) flow/path_classes.tcl > $(FLOW)/$(CLASS_STAGE)/path_classes.log 2>&1 || { tail -20 $(FLOW)/$(CLASS_STAGE)/path_classes.log; exit 1; }
	cat $(FLOW)/$(CLASS_STAGE)/path_classes.rpt

# The report must stop where a class pattern matches nothing, here on a
# placed database whose draining flags have been renamed.
CLASS_SELFTEST := $(FLOW)/path_classes_selftest
CLASS_SELFTEST_DB ?= $(FLOW)/place/evs.odb

.PHONY: path-classes-selftest
path-classes-selftest: $(CLASS_SELFTEST_DB) flow/path_classes.tcl tests/cases/path-classes/rename_draining.tcl
	rm -rf $(CLASS_SELFTEST)
	mkdir -p $(CLASS_SELFTEST)
	BREAK_IN=$< BREAK_OUT=$(CLASS_SELFTEST)/renamed.odb \
	  $(LAYOUT_RUN) tests/cases/path-classes/rename_draining.tcl > $(CLASS_SELFTEST)/renamed.odb.log 2>&1
	@if CLASS_OUT=$(CLASS_SELFTEST)/path_classes.rpt CLASS_THREADS=4 CLASS_PARASITICS=placement CLASS_TREE_BUILT=0 \
	    FLOW_IN=$(CLASS_SELFTEST)/renamed.odb $(LAYOUT_RUN) flow/path_classes.tcl > $(CLASS_SELFTEST)/path_classes.log 2>&1; then \
	  echo "path-classes-selftest: the renamed flags passed  FAIL"; exit 1; \
	elif grep -q 'u_slot_ctrl.draining_q\* matches nothing' $(CLASS_SELFTEST)/path_classes.log; then \
	  echo "path-classes-selftest: PASS, the renamed flags stop the report"; \
	else \
	  tail -5 $(CLASS_SELFTEST)/path_classes.log; echo "path-classes-selftest: the report failed for another reason  FAIL"; exit 1; \
	fi

# B-step sources: the A-step RTL and bench with the ECO's patches, in a copy

BSTEP := build/bstep

.PHONY: bstep-sources
bstep-sources: $(BSTEP)/sources.stamp

$(BSTEP)/sources.stamp: $(RTL) $(wildcard tb/*.sv) $(wildcard eco/*.patch)
	rm -rf $(BSTEP)/rtl $(BSTEP)/tb
	mkdir -p $(BSTEP)
	cp -r rtl tb $(BSTEP)/
	patch -d $(BSTEP) -p1 --no-backup-if-mismatch < eco/rtl.patch
	if [ -f eco/tb.patch ]; then patch -d $(BSTEP) -p1 --no-backup-if-mismatch < eco/tb.patch; fi
	touch $@

include flow/bstep.mk
include flow/breakdown.mk
include flow/compare.mk
include flow/power_swap.mk
include flow/derivative.mk
include flow/memory.mk
