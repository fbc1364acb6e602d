# TOOLS
SYNTHESIS := gatesyn
ROUTER := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

comma := ,
empty :=
space := $(empty) $(empty)
join_quoted = $(subst $(space),$(comma)$(space),$(foreach word,$(1),'$(word)'))

tool_versions = $(shell $(SYNTHESIS) --version; $(ROUTER) --version; $(SIMULATOR) --version; $(EQUIVALENCE) --version) \
  $(ROUTER_STAGE_OPTIONS)

# SYNTHESIS
# $(call synthesize,rtl files,sdc,netlist,stages folder,reports folder)
synthesize = SYNTH_TOP='$(TOP)' SYNTH_RTL='$(1)' SYNTH_SDC='$(2)' SYNTH_NETLIST='$(3)' \
  SYNTH_STAGES='$(4)' SYNTH_REPORTS='$(5)' SYNTH_LIBERTY='$(LIBERTY_SLOW)' \
  SYNTH_TECH_LEF='$(TECH_LEF)' SYNTH_DONT_USE='$(DONT_USE)' THREADS='$(THREADS)' \
  $(SYNTHESIS) tools/synth.tcl

# EQUIVALENCE
# $(call equivalence_reference,rtl files,reference netlist,output ports left out)
equivalence_reference = $(SYNTHESIS) ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SLOW)) --all-boxes \
  $(addprefix --remove-port ,$(3)) --threads $(THREADS) --findings $(2).findings -o $(2) $(1)

# The checker takes the kit's pads for boxes, which no held input passes, so it reads their
# function from a Liberty file of its own.
EQUIVALENCE_FILES := tools/eqcheck_pads.lib
equivalence_liberty = $(filter-out $(PAD_LIBERTY_SLOW),$(LIBERTY_SLOW)) $(abspath $(EQUIVALENCE_FILES))

# $(call equivalence_job,job file,candidate netlist,stages folder,held inputs as name:value)
# The job runs in the job file's folder, and every path in it lies one folder below.
define equivalence_job
{ \
  echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/$(notdir $(2))', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(TOP)'"; \
  echo "verilog_design2_top: '$(TOP)'"; \
  echo "liberty_files: [$(call join_quoted,$(equivalence_liberty))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(call join_quoted,$(CLOCK_PORTS))]"; \
  echo "control_rule: off"; \
  echo "hints: ['in/$(notdir $(3))']"; \
  $(if $(4),echo "constants: {$(subst :,:$(space),$(subst $(space),$(comma)$(space),$(strip $(4))))}";) \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
  echo "report_json: 'report.json'"; \
} > $(1)
endef

EQUIVALENCE_WALL_S := 3600

# $(call equivalence_check,job folder); only a proof exits with 0
# The checker refuses a path through a link, so it runs in the folder's real path.
equivalence_check = (cd -P $(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1)
equivalence_verdict = grep -h 'Verdict: ' $(1)/check.log

# LAYOUT
# $(call route,stage script,log)
# Options of the router's own that the stage scripts take from the environment. The stages' stamps
# count them with the tools' versions. The tree stage bounds the tree's skew, which the router
# balances with a reserve of its own for what legalizing and routing add.
ROUTER_STAGE_OPTIONS := CLOCK_TREE_OPTIONS='-max_skew 0.2'
route = THREADS='$(THREADS)' $(ROUTER_STAGE_OPTIONS) $(ROUTER) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# SIMULATION
# Own tests call the simulator through this command, followed by their file list and options.
simulate := $(SIMULATOR) sim
