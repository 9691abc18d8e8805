# Equivalence and CI command lines of the tools, included by the Makefile

EQUIV_THREADS = 4
EQUIV_WALL_S = 1800

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)

# Libraries

# The netlist's cells at the corner of synthesis, and the macros, which the
# checker compares at their pins.
EQUIV_LIBERTY := $(foreach vt,RVT LVT SLVT, \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Reference

# The RTL as one flat module of word-level cells. scan_out is tied low in the
# RTL and driven by the chains in the netlist, so it is left out here and in
# the netlist's copy.
# arguments: -o FILE --findings FILE, then the RTL files
EQUIV_REMOVED_OUTPUTS = scan_out
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
  $(addprefix --remove-port ,$(EQUIV_REMOVED_OUTPUTS)) --threads $(EQUIV_THREADS)

# Layout sessions of the netlist write and the place checks
CI_LAYOUT_RUN = $(LAYOUT_TOOL) -threads $(EQUIV_THREADS) -no_splash -exit

# Job

# Every clock of design.json is listed. With two clocks the pulse guard
# (control_rule) is off, so glitches on clocks and resets and the crossings
# are left to sign-off's crossings check and the testbench. scan_en is held
# at 0, which compares the functional mode.
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

# equiv_job FILE
define equiv_job
sed -e 's|@TOP@|$(DESIGN_NAME)|' \
  -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|' \
  -e 's|@CLOCKS@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_CLOCKS)))|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  tools/equiv/job.yaml > $(1)
endef

# Check

# equiv_run FOLDER runs FOLDER/job.yaml on FOLDER/in. The checker refuses a
# path through a symbolic link (build/ may be one) and inputs in its working
# folder, so it runs where the folder really lies. The shell's status is the
# checker's exit code: 0 equivalent, 1 a difference, 2 no answer, 3 and up a
# refused input or a failed run.
define equiv_run
( cd "$$(cd $(1) && pwd -P)" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1 ); status=$$?; \
  grep -h 'Verdict:' $(1)/eqcheck.out || tail -5 $(1)/eqcheck.out; \
  ( exit $$status )
endef

# Constraints that match nothing, as the timing engine reports them when it
# reads an SDC
CI_UNMATCHED_CONSTRAINT = \] .* not found\.$$| does nothing:

# Sequential check of one RTL module against a changed copy

# Both designs start from two clk cycles of reset, with every register free
# to pair or not, so the check answers whether any input sequence after reset
# tells them apart. The module's clock, reset and test enable are named in the
# job, which fits evs_swap and the modules made like it.
# arguments: --top MODULE -o FILE --findings FILE, then the RTL files
EQUIV_MODULE_REFERENCE = $(SYNTH_TOOL) ref $(addprefix --lib ,$(EQUIV_LIBERTY)) --threads $(EQUIV_THREADS)

# The checker takes word-level cells in the golden alone, so the changed
# copy's reference is lowered to gate cells. The lowered shifts leave
# undefined bits past their ends, which become 0 there and stay free in the
# golden, so the check fails wherever such a bit could reach an output.
# equiv_lower IN, OUT, TOP
equiv_lower = yosys -q -p 'read_verilog -icells $(1); hierarchy -top $(3); techmap; setundef -zero; write_verilog -noexpr -noattr $(2)'

# equiv_sequential_job FILE, TOP
define equiv_sequential_job
sed -e 's|@TOP@|$(2)|' \
  -e 's|@LIBERTY@|$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBERTY)))|' \
  -e 's|@THREADS@|$(EQUIV_THREADS)|' \
  -e 's|@WALL@|$(EQUIV_WALL_S)|' \
  tools/equiv/sequential.yaml > $(1)
endef
