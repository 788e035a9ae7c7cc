# SYNTHESIS
SYNTHESIS = gatesyn tools/synth.tcl

# LAYOUT
LAYOUT = laypnr -exit
export LAYOUT_HOOKS := tools/hooks

# SIMULATION
# Four-state runs of the scan shift, the unknown-output check and the port
# traces. Specify blocks are off, and the seed fixes the testbench's random
# choices, which the port traces depend on.
SIMULATE = poppy sim --threads 2 --build-threads 2 --seed 1 -nospecify

# EQUIVALENCE
# The reference is the RTL as read, and the candidate the placed and stitched
# netlist of the CI flow, compared in functional mode with scan_en low. The prover wants
# its inputs one folder below its real working folder.
EQUIV_DIR = $(BUILD)/equiv

$(EQUIV_DIR)/in/reference.v: $(SIG)/synth.sig
	@mkdir -p $(@D)
	gatesyn ref --top bokaro $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	  > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/in/reference.v $(RESULTS_DIR)/$(CI_STAGE).v tools/equiv_job.tcl
	tclsh tools/equiv_job.tcl $(RESULTS_DIR)/$(CI_STAGE).v $(dir $(SYNTH_NETLIST))stages $(EQUIV_DIR) $(EQUIV_LIBS)
	cd $$(realpath $(EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
	touch $@
