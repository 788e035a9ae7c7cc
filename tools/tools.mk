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
# The reference is the RTL as read, without scan_out, and the candidate a
# placed or routed netlist with scan_out made internal. scan_en is held low,
# because the RTL has no scan chain. The scan path is covered by the scan
# shift simulation instead. The prover wants its inputs one folder below its
# real working folder.
EQUIV_DIR = $(BUILD)/equiv

# $(1) work folder, $(2) RTL files, $(3) what the reference is read after,
# $(4) netlist, $(5) synthesis stages, $(6) strict
# A strict step also reads the prover's report, prints its counts and fails
# on any point that is not proved, even when the prover exits 0.
define equiv_rules
$(1)/in/reference.v: $(3)
	@mkdir -p $$(@D)
	gatesyn ref --top bokaro $$(foreach lib,$$(EQUIV_LIBS),--lib $$(lib)) --remove-port scan_out \
	  -o $(1)/in/reference.v --findings $(1)/in/findings.txt $(2) \
	  > $(1)/reference.log 2>&1 || { tail -20 $(1)/reference.log; exit 1; }

$(1)/equiv.pass: $(1)/in/reference.v $(4) tools/equiv_job.tcl $(if $(6),tools/equiv_report.tcl)
	tclsh tools/equiv_job.tcl $(4) $(5) $(1) $$(EQUIV_LIBS)
ifeq ($(6),)
	cd $$$$(realpath $(1)) && eqcheck --config job.yaml > equiv.log 2>&1 || { tail -30 equiv.log; exit 1; }
else
	@rm -f $(1)/report.json
	(cd $$$$(realpath $(1)) && eqcheck --config job.yaml > equiv.log 2>&1); status=$$$$?; \
	  [ $$$$status -eq 0 ] || tail -30 $(1)/equiv.log; \
	  tclsh tools/equiv_report.tcl $(1)/report.json $$$$status > $(1)/points.txt; status=$$$$?; \
	  cat $(1)/points.txt; exit $$$$status
endif
	touch $$@
endef

$(eval $(call equiv_rules,$(EQUIV_DIR),$(RTL_FILES),$(SIG)/synth.sig,$(RESULTS_DIR)/$(CI_STAGE).v,$(dir $(SYNTH_NETLIST))stages))
