# SYNTHESIS
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
PNR = laypnr -no_splash -no_init -threads $(THREADS) -exit
export PNR_REPAIRS = tools/pnr_repair.tcl

# SIMULATION
SIM = poppy

# EQUIVALENCE
EQUIV = eqcheck

# The reference is the RTL as word-level cells. The RTL ties the scan
# outputs low and the stitched netlist drives them, so both lose them.
define equivalence_reference
$(SYNTH) ref --top $(1) --threads $(THREADS) $(foreach lib,$(2),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) -o $(4) $(5)
endef

# Every clock is listed, so the rule on pulses at clocks and resets is off,
# and crossings are left to the crossing checks.
define equivalence_job
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $(1)
verilog_design2_top: $(1)
liberty_files: [$(call quoted_list,$(2))]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(call quoted_list,$(3))]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $(THREADS)
budget_wall_s: 1800
endef

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder, with its inputs one folder below.
define equivalence_check
job="$$(realpath $(2))" && cd "$$(realpath $(1))" && $(EQUIV) --config "$$job"
endef
