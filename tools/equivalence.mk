# EQUIVALENCE OF EACH LEVEL
# The last netlist of the flow is proven against the RTL of its level. The
# checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one folder below. scan_out is taken
# off both designs, because the RTL ties the chains of the level low and the
# stitched netlist drives them. The routed netlist also holds fill, decap and
# tap cells without pins, which the libraries do not define, and the copy
# leaves them out.
LEVEL ?= gpifo_part
EQUIVALENCE_FROM ?= eco
EQUIVALENCE_NETLIST ?= $(BUILD)/$(LEVEL)/$(EQUIVALENCE_FROM).v
EQUIVALENCE_STAGES ?= $(BUILD)/$(LEVEL)/stages
EQUIVALENCE_DIR ?= $(BUILD)/$(LEVEL)/equivalence

# The top's partitions are hard macros, so gpifo_part is a black box on both
# sides and its pins are compared. The partition's own netlist has its proof.
EQUIVALENCE_BOXES := $(if $(filter gpifo_top,$(LEVEL)),--blackbox gpifo_part)

ASAP7_LIBS = $(foreach vt,LVT SLVT,$(foreach group,SIMPLE_$(vt)_SS_nldm_211120.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
    $(foreach vt,LVT SLVT,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

comma := ,
space := $(empty) $(empty)

define EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(LEVEL)'
verilog_design2_top: '$(LEVEL)'
liberty_files: [$(subst $(space),$(comma) ,$(strip $(ASAP7_LIBS)))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: 3600
report_json: report.json
log_file: eqcheck.log
endef
export EQUIVALENCE_JOB

.PHONY: equivalence
equivalence: $(EQUIVALENCE_NETLIST)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	gatesyn ref --top $(LEVEL) $(addprefix --lib ,$(ASAP7_LIBS)) --threads $(THREADS) $(EQUIVALENCE_BOXES) \
	    --findings $(EQUIVALENCE_DIR)/inputs/reference.findings --remove-port scan_out \
	    -o $(EQUIVALENCE_DIR)/inputs/reference.v $(SYNTH_PACKAGE) $(RTL_MODULES)
	perl -0pe 's/(module $(LEVEL)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;/wire $$1scan_out;/; \
	    s/^\s*(?:FILLER|DECAP|TAPCELL)\w*\s+\S+\s*\(\s*\);\n//mg' \
	    $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/inputs/netlist.v
	! grep -q 'output.*scan_out' $(EQUIVALENCE_DIR)/inputs/netlist.v
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_DIR)/inputs/stages
	printf '%s\n' "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(cd $(EQUIVALENCE_DIR) && pwd -P) && eqcheck --config job.yaml
