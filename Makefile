# SETTINGS
BUILD := build
SIG := $(BUILD)/sig
THREADS := 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FUNC_SDC := constraints/func.sdc
MACROS := fakeram7_2048x39 fakeram_256x128 fakeregfile_128x64
CI_STAGE := 3_3_place_detail

export PLATFORM_DIR THREADS RTL_FILES
export RESULTS_DIR := $(BUILD)/pnr
export MACRO_LEF_DIR := $(BUILD)/lef
export SYNTH_NETLIST := $(BUILD)/synth/bokaro.v

PYTHON_EXE ?= python3

EQUIV_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place route final gds handoff handoff-base handoff-eco signoff base-signoff picture check \
  check-outline check-pin-access check-floorplan check-scan check-slvt check-constraints check-clock-tree scan-sim xcheck \
  trace-record trace-compare ci ci-bench ci-trace ci-flow ci-constraints ci-pin-access ci-equivalence ci-early ci-floorplan FORCE

all: place picture check

include tools/tools.mk

# CONTENT SIGNATURES
# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a signature file that is rewritten only when the hash
# of its inputs, and of the signature of the stage before, changes.
define signature
	@mkdir -p $(@D)
	@{ echo "$(THREADS) $(PLATFORM_DIR)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FUNC_SDC) flow/margin.sdc

$(SIG)/synth.sig: FORCE
	$(call signature,$(RTL_FILES) tools/synth.tcl flow/settings.tcl $(FUNC_SDC) design.json)
$(SIG)/lef.sig: FORCE
	$(call signature,flow/macro_lef.tcl)
$(SIG)/lib.sig: FORCE
	$(call signature,flow/macro_lib.tcl)
$(SIG)/2_1_floorplan.sig: $(SIG)/synth.sig $(SIG)/lef.sig FORCE
	$(call signature,$(SIG)/synth.sig $(SIG)/lef.sig flow/floorplan.tcl $(FLOW_COMMON))
$(SIG)/2_2_scan_swap.sig: $(SIG)/2_1_floorplan.sig FORCE
	$(call signature,$< flow/scan_swap.tcl $(FLOW_COMMON))
$(SIG)/2_3_pdn.sig: $(SIG)/2_2_scan_swap.sig FORCE
	$(call signature,$< flow/pdn.tcl $(FLOW_COMMON))
$(SIG)/3_1_place_global.sig: $(SIG)/2_3_pdn.sig FORCE
	$(call signature,$< flow/place_global.tcl $(FLOW_COMMON))
$(SIG)/3_2_scan_stitch.sig: $(SIG)/3_1_place_global.sig FORCE
	$(call signature,$< flow/scan_stitch.tcl $(FLOW_COMMON))
$(SIG)/3_3_place_detail.sig: $(SIG)/3_2_scan_stitch.sig FORCE
	$(call signature,$< flow/place_detail.tcl $(FLOW_COMMON))
$(SIG)/4_1_cts.sig: $(SIG)/3_3_place_detail.sig FORCE
	$(call signature,$< flow/cts.tcl $(wildcard $(LAYOUT_HOOKS)/cts.tcl) $(FLOW_COMMON))
$(SIG)/5_1_route_global.sig: $(SIG)/4_1_cts.sig FORCE
	$(call signature,$< flow/route_global.tcl $(FLOW_COMMON))
$(SIG)/5_2_route_detail.sig: $(SIG)/5_1_route_global.sig FORCE
	$(call signature,$< flow/route_detail.tcl $(FLOW_COMMON))
$(SIG)/6_final.sig: $(SIG)/5_2_route_detail.sig FORCE
	$(call signature,$< flow/finish.tcl $(FLOW_COMMON))
$(SIG)/gds.sig: $(SIG)/6_final.sig FORCE
	$(call signature,$< flow/gds.tcl flow/gds.py flow/settings.tcl)

# SYNTHESIS
$(SYNTH_NETLIST): $(SIG)/synth.sig
	@mkdir -p $(@D)
	$(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }

synth: $(SYNTH_NETLIST)

# MACRO VIEWS
MACRO_LEFS := $(foreach macro,$(MACROS),$(MACRO_LEF_DIR)/$(macro).lef)

$(MACRO_LEF_DIR)/%.lef: $(SIG)/lef.sig
	@mkdir -p $(@D)
	tclsh flow/macro_lef.tcl $(PLATFORM_DIR)/lef/$*.lef $@

MACRO_LIB_DIR := $(BUILD)/lib
MACRO_LIBS := $(foreach macro,$(MACROS),$(MACRO_LIB_DIR)/$(macro).lib)

$(MACRO_LIB_DIR)/%.lib: $(SIG)/lib.sig
	@mkdir -p $(@D)
	tclsh flow/macro_lib.tcl $(PLATFORM_DIR)/lib/NLDM/$*.lib $@

# LAYOUT STAGES
STAGES := 2_1_floorplan 2_2_scan_swap 2_3_pdn 3_1_place_global 3_2_scan_stitch 3_3_place_detail \
  4_1_cts 5_1_route_global 5_2_route_detail
space := $(subst ,, )
stage_script = flow/$(subst $(space),_,$(wordlist 3,9,$(subst _, ,$(1)))).tcl

$(RESULTS_DIR)/2_1_floorplan.odb: $(SIG)/2_1_floorplan.sig | $(SYNTH_NETLIST) $(MACRO_LEFS)
$(RESULTS_DIR)/2_2_scan_swap.odb: $(SIG)/2_2_scan_swap.sig | $(RESULTS_DIR)/2_1_floorplan.odb
$(RESULTS_DIR)/2_3_pdn.odb: $(SIG)/2_3_pdn.sig | $(RESULTS_DIR)/2_2_scan_swap.odb
$(RESULTS_DIR)/3_1_place_global.odb: $(SIG)/3_1_place_global.sig | $(RESULTS_DIR)/2_3_pdn.odb
$(RESULTS_DIR)/3_2_scan_stitch.odb: $(SIG)/3_2_scan_stitch.sig | $(RESULTS_DIR)/3_1_place_global.odb
$(RESULTS_DIR)/3_3_place_detail.odb: $(SIG)/3_3_place_detail.sig | $(RESULTS_DIR)/3_2_scan_stitch.odb
$(RESULTS_DIR)/4_1_cts.odb: $(SIG)/4_1_cts.sig | $(RESULTS_DIR)/3_3_place_detail.odb
$(RESULTS_DIR)/5_1_route_global.odb: $(SIG)/5_1_route_global.sig | $(RESULTS_DIR)/4_1_cts.odb
$(RESULTS_DIR)/5_2_route_detail.odb: $(SIG)/5_2_route_detail.sig | $(RESULTS_DIR)/5_1_route_global.odb

$(foreach stage,$(STAGES),$(RESULTS_DIR)/$(stage).odb):
	@mkdir -p $(@D)
	$(LAYOUT) $(call stage_script,$(basename $(@F))) > $(basename $@).log 2>&1 \
	  || { tail -30 $(basename $@).log; exit 1; }

$(foreach stage,$(STAGES),$(RESULTS_DIR)/$(stage).v): %.v: %.odb

floorplan: $(RESULTS_DIR)/2_3_pdn.odb
place: $(RESULTS_DIR)/3_3_place_detail.odb
route: $(RESULTS_DIR)/5_2_route_detail.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

# FINISH
# Fillers and supplies on the routed design, then the GDS merge.
$(RESULTS_DIR)/6_final.odb: $(SIG)/6_final.sig | $(RESULTS_DIR)/5_2_route_detail.odb
	$(LAYOUT) flow/finish.tcl > $(RESULTS_DIR)/6_final.log 2>&1 || { tail -30 $(RESULTS_DIR)/6_final.log; exit 1; }

$(RESULTS_DIR)/6_final.def $(RESULTS_DIR)/6_final.v: $(RESULTS_DIR)/6_final.odb

$(RESULTS_DIR)/6_final.gds: $(SIG)/gds.sig | $(RESULTS_DIR)/6_final.odb
	tclsh flow/gds.tcl > $(RESULTS_DIR)/6_final_gds.log 2>&1 || { tail -20 $(RESULTS_DIR)/6_final_gds.log; exit 1; }

# PICTURE
# The full picture is cut to 1200 pixels and 32 colours for doc/layout.png.
picture: $(BUILD)/picture/layout_doc.png

$(SIG)/picture.sig: FORCE
	$(call signature,flow/picture.tcl)

$(BUILD)/picture/layout.png: $(RESULTS_DIR)/6_final.odb $(SIG)/picture.sig
	@mkdir -p $(@D)
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail -20 $(@D)/picture.log; exit 1; }

$(BUILD)/picture/layout_doc.png: $(BUILD)/picture/layout.png
	convert $< -resize 1200x -colors 32 $@

# OWN CHECKS
# The recipes take the results folder, the stage and the log folder, so that
# they serve the ECO revision as well.
CHECK_LOG := $(BUILD)/check
PLACED ?= 3_3_place_detail

check: check-outline check-pin-access check-floorplan check-scan check-slvt check-constraints check-clock-tree \
  scan-sim xcheck

# OUTLINE_NETLIST may name another synthesized netlist, for which the report
# derives the outline at the starting utilization. The sign-off figures that
# follow from the frozen outline are held to it as well.
OUTLINE_NETLIST ?= $(SYNTH_NETLIST)

check-outline: $(OUTLINE_NETLIST) $(MACRO_LEFS)
	@mkdir -p $(CHECK_LOG)
	@OUTLINE_REPORT=1 SYNTH_NETLIST=$(OUTLINE_NETLIST) $(LAYOUT) flow/floorplan.tcl > $(CHECK_LOG)/outline.log 2>&1; \
	  status=$$?; sed -n '/^cell area/,$$p' $(CHECK_LOG)/outline.log; exit $$status

check-pin-access: $(RESULTS_DIR)/2_3_pdn.odb
	@mkdir -p $(CHECK_LOG)
	@CHECK_STAGE=2_3_pdn $(LAYOUT) scripts/check_pin_access.tcl > $(CHECK_LOG)/pin_access.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|macro pins' $(CHECK_LOG)/pin_access.log; exit $$status

# $(1) results, $(2) stages, $(3) log folder
define floorplan_check
@mkdir -p $(3)
@for stage in $(2); do \
  RESULTS_DIR=$(1) CHECK_STAGE=$$stage $(LAYOUT) scripts/check_floorplan.tcl > $(3)/floorplan_$$stage.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)|^utilization' $(3)/floorplan_$$stage.log; \
  [ $$status -eq 0 ] || exit 1; \
done
endef

check-floorplan: $(RESULTS_DIR)/2_3_pdn.odb $(RESULTS_DIR)/$(PLACED).odb
	$(call floorplan_check,$(RESULTS_DIR),2_3_pdn $(PLACED),$(CHECK_LOG))

# $(1) results, $(2) stage, $(3) log folder
define scan_check
@mkdir -p $(3)
@RESULTS_DIR=$(1) CHECK_STAGE=$(2) $(LAYOUT) scripts/check_scan.tcl > $(3)/scan.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)' $(3)/scan.log; exit $$status
endef

check-scan: $(RESULTS_DIR)/$(PLACED).odb
	$(call scan_check,$(RESULTS_DIR),$(PLACED),$(CHECK_LOG))

check-slvt: $(RESULTS_DIR)/$(PLACED).odb
	tclsh scripts/check_slvt.tcl $(RESULTS_DIR)/$(PLACED).def 28

# Skew and insertion delay of both clocks over every sink, macros included,
# on the extracted routed layout. The bars are derived in doc/plan.rst.
MAX_SKEW := 50
MAX_INSERTION := 400

# $(1) results, $(2) stage, $(3) log folder
define clock_tree_check
@mkdir -p $(3)
@for corner in slow fast; do \
  RESULTS_DIR=$(1) CHECK_STAGE=$(2) CHECK_CORNER=$$corner MAX_SKEW=$(MAX_SKEW) MAX_INSERTION=$(MAX_INSERTION) \
    $(LAYOUT) scripts/check_clock_tree.tcl > $(3)/clock_tree_$$corner.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL)|^(core|fabric)_clk' $(3)/clock_tree_$$corner.log; \
  [ $$status -eq 0 ] || exit 1; \
done
endef

check-clock-tree: $(RESULTS_DIR)/6_final.odb
	$(call clock_tree_check,$(RESULTS_DIR),6_final,$(CHECK_LOG))

# $(1) results, $(2) stage, $(3) constraints folder, $(4) log folder
define constraints_check
@mkdir -p $(4)
@for mode in func shift; do \
  CHECK_SDC=$(3)/$$mode.sdc RESULTS_DIR=$(1) CHECK_STAGE=$(2) $(LAYOUT) scripts/check_constraints.tcl \
    > $(4)/constraints_$$mode.log 2>&1; \
  status=$$?; echo "$(3)/$$mode.sdc:"; grep -E '^(PASS|FAIL)' $(4)/constraints_$$mode.log; \
  [ $$status -eq 0 ] || exit 1; \
done
endef

check-constraints: $(RESULTS_DIR)/$(PLACED).odb
	$(call constraints_check,$(RESULTS_DIR),$(PLACED),constraints,$(CHECK_LOG))

# LOOP PATHS
# Worst setup path of each decode stage and pick at the SS corner, on the
# placed database and on the routed one with sign-off's extracted parasitics.
# The rule reads the databases as they stand and rebuilds nothing.
LOOP_SPEF ?= $(BUILD)/signoff/bokaro/parasitics/SS.spef

loop-paths:
	@mkdir -p $(CHECK_LOG)
	@echo "placement:"; LOOP_STAGE=3_3_place_detail LOOP_PATHS=$(CHECK_LOG)/loops_place.rpt \
	  $(LAYOUT) scripts/loop_paths.tcl > $(CHECK_LOG)/loops_place.log 2>&1; \
	  status=$$?; grep -E '^(LOOP|FAIL)|^Error' $(CHECK_LOG)/loops_place.log; [ $$status -eq 0 ] || exit 1
	@echo "routed, sign-off parasitics:"; LOOP_STAGE=6_final LOOP_SPEF=$(LOOP_SPEF) LOOP_PATHS=$(CHECK_LOG)/loops_routed.rpt \
	  $(LAYOUT) scripts/loop_paths.tcl > $(CHECK_LOG)/loops_routed.log 2>&1; \
	  status=$$?; grep -E '^(LOOP|FAIL)|^Error' $(CHECK_LOG)/loops_routed.log; [ $$status -eq 0 ] || exit 1

.PHONY: loop-paths

# SIMULATION CHECKS
# The scan shift and the four-state check run on the routed netlist, which
# holds the clock tree and every buffer of the layout. The four-state check
# also runs on the RTL and the synthesized netlist, all three even when one
# fails.
SIM_NETLIST ?= $(RESULTS_DIR)/6_final.v

scan-sim: $(SIM_NETLIST)
	python3 scripts/scan_sim.py --simulate "$(SIMULATE)" --netlist $(SIM_NETLIST) --work $(BUILD)/scan_sim

xcheck: $(SYNTH_NETLIST) $(SIM_NETLIST)
	@status=0; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --work $(BUILD)/xcheck || status=1; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --netlist $(SYNTH_NETLIST) --work $(BUILD)/xcheck || status=1; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --netlist $(SIM_NETLIST) --work $(BUILD)/xcheck || status=1; \
	exit $$status

# PORT TRACES
# Recorded at RTL freeze into tests/freeze, and compared after every later
# change of the RTL.
trace-record:
	python3 scripts/port_trace.py record --simulate "$(SIMULATE)"

trace-compare:
	python3 scripts/port_trace.py compare --simulate "$(SIMULATE)"


# CI
# The flow goes through detailed placement, so that the checks, the proof and
# the early sign-off see the legal, stitched netlist. Each step below counts
# once in the summary. The bench step, mutants included, runs beside the
# others, because it needs none of their results and takes as long as all of
# them together.
CI_STEPS := ci-trace ci-flow ci-constraints ci-pin-access ci-equivalence ci-early ci-floorplan
CI_BENCH_LOG := $(BUILD)/ci_bench.log

ci:
	@mkdir -p $(BUILD); rm -f $(CI_BENCH_LOG).status; \
	( $(MAKE) --no-print-directory ci-bench > $(CI_BENCH_LOG) 2>&1; echo $$? > $(CI_BENCH_LOG).status ) & \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	wait; \
	echo "== ci-bench"; cat $(CI_BENCH_LOG); \
	if [ "$$(cat $(CI_BENCH_LOG).status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); echo "== ci-bench passed"; \
	else failed=$$((failed + 1)); echo "== ci-bench FAILED"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-bench:
	signoff run signoff/bokaro.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_bench

ci-trace: trace-compare

ci-flow: $(RESULTS_DIR)/$(CI_STAGE).odb

ci-constraints:
	$(MAKE) --no-print-directory check-constraints PLACED=$(CI_STAGE)

ci-pin-access: check-pin-access

ci-equivalence: $(EQUIV_DIR)/equiv.pass

ci-early: $(RESULTS_DIR)/$(CI_STAGE).odb $(MACRO_LIBS)
	signoff run signoff/bokaro.toml --early $(RESULTS_DIR)/$(CI_STAGE).def

ci-floorplan:
	$(MAKE) --no-print-directory check-outline check-floorplan check-scan check-slvt PLACED=$(CI_STAGE)


# ECO
# The distance-check revision is built in a copy of the repository with the
# patch of eco/ applied, so that the base sources stay as they are. The
# copy's synthesis is compared with the routed base netlist, the ECO stage
# copies the difference into the base database, and the revision is signed
# off in the copy, which holds its RTL, cases and configuration.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/distance_check.patch
ECO_NETLIST := $(ECO_SRC)/build/synth/bokaro.v
ECO_RESULTS := $(ECO_SRC)/build/pnr
ECO_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_2*.lib*)

.PHONY: eco eco-src eco-synth eco-gds eco-bench eco-signoff

eco: eco-gds

$(SIG)/eco_src.sig: FORCE
	@mkdir -p $(@D)
	@{ git rev-parse HEAD^{tree}; sha256sum $(ECO_PATCH); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy keeps its build folder, whose stages follow content signatures, so
# that a commit that leaves the revision alone rebuilds nothing there.
$(ECO_SRC)/.patched: $(SIG)/eco_src.sig
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	git archive HEAD | tar -x -C $(ECO_SRC)
	patch -d $(ECO_SRC) -p1 -s < $(ECO_PATCH)
	touch $@

eco-src: $(ECO_SRC)/.patched

# Synthesis and the macro views of the copy, by the copy's own rules.
$(ECO_NETLIST): $(ECO_SRC)/.patched
	$(MAKE) --no-print-directory -C $(ECO_SRC) synth $(foreach macro,$(MACROS),build/lef/$(macro).lef build/lib/$(macro).lib) \
	  THREADS=$(THREADS)

eco-synth: $(ECO_NETLIST)

# The patch: the distance check written as gates on base nets, which are
# found by their signatures, and every sink that it reaches proved equal to
# the copy's synthesis before it is written.
$(SIG)/eco_patch.sig: FORCE
	$(call signature,eco/distance_gates.py eco/patch_netlist.py)
$(SIG)/eco_stage.sig: FORCE
	$(call signature,eco/eco.tcl eco/common.tcl $(FLOW_COMMON))
$(SIG)/eco_gds.sig: FORCE
	$(call signature,eco/gds.tcl flow/gds.py)

$(SIG)/net_slack.sig: FORCE
	$(call signature,eco/net_slack.tcl $(FLOW_COMMON))

# Setup slack of each base net, by which the gate script chooses among nets
# that carry one term.
ECO_SLACK := $(ECO_DIR)/base_slack.txt
$(ECO_SLACK): $(RESULTS_DIR)/6_final.odb $(SIG)/net_slack.sig
	@mkdir -p $(@D)
	ECO_BASE=$(RESULTS_DIR)/6_final.odb ECO_SLACK=$@ \
	  $(LAYOUT) eco/net_slack.tcl > $(ECO_DIR)/net_slack.log 2>&1 || { tail -20 $(ECO_DIR)/net_slack.log; exit 1; }

$(ECO_DIR)/edits.txt: $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def $(ECO_NETLIST) $(ECO_SLACK) $(SIG)/eco_patch.sig
	python3 eco/distance_gates.py $(RESULTS_DIR)/6_final.v $(ECO_NETLIST) --liberty $(ECO_LIBS) \
	  --def $(RESULTS_DIR)/6_final.def --slack $(ECO_SLACK) --edits $@ > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch.log; exit 1; }

$(ECO_RESULTS)/6_eco.odb: $(ECO_DIR)/edits.txt $(RESULTS_DIR)/6_final.odb $(SIG)/eco_stage.sig
	@mkdir -p $(@D)
	ECO_BASE=$(RESULTS_DIR)/6_final.odb ECO_EDITS=$(ECO_DIR)/edits.txt ECO_RESULTS=$(ECO_RESULTS) \
	  $(LAYOUT) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -30 $(ECO_DIR)/eco.log; exit 1; }

$(ECO_RESULTS)/6_eco.def $(ECO_RESULTS)/6_eco.v: $(ECO_RESULTS)/6_eco.odb

$(ECO_RESULTS)/6_eco.gds: $(ECO_RESULTS)/6_eco.odb $(SIG)/eco_gds.sig
	ECO_RESULTS=$(ECO_RESULTS) tclsh eco/gds.tcl > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

# The frozen check compares the ECO layout with the base's final DEF.
$(ECO_SRC)/build/base/6_final.def: $(RESULTS_DIR)/6_final.def $(ECO_SRC)/.patched
	@mkdir -p $(@D)
	ln -sf $(abspath $<) $@

eco-gds: $(ECO_RESULTS)/6_eco.gds $(ECO_SRC)/build/base/6_final.def

eco-bench: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && signoff run signoff/bokaro_eco.toml --only design,bench --out build/signoff/bench

eco-signoff: eco-gds
	cd $(ECO_SRC) && signoff run signoff/bokaro_eco.toml --out build/signoff/bokaro_eco $(SIGNOFF_ARGS)

# METAL-ONLY REVISION
# The same change made from the base's spare cells alone: the gate script
# builds it from the spare kinds, and the layout script takes a spare for
# every gate, rewires and routes, and adds, removes, moves or resizes no
# instance. The revision shares the patched copy with the ECO revision and
# is signed off there with its own configuration.
METAL_EDITS := $(ECO_DIR)/edits_metal.txt

.PHONY: metal metal-gds metal-signoff metal-layers

metal: metal-gds

$(SIG)/metal_patch.sig: FORCE
	$(call signature,eco/distance_gates.py eco/patch_netlist.py flow/settings.tcl)
$(SIG)/metal_stage.sig: FORCE
	$(call signature,eco/metal.tcl eco/common.tcl $(FLOW_COMMON))

$(METAL_EDITS): $(RESULTS_DIR)/6_final.v $(RESULTS_DIR)/6_final.def $(ECO_NETLIST) $(ECO_SLACK) $(SIG)/metal_patch.sig
	python3 eco/distance_gates.py $(RESULTS_DIR)/6_final.v $(ECO_NETLIST) --liberty $(ECO_LIBS) \
	  --def $(RESULTS_DIR)/6_final.def --slack $(ECO_SLACK) --spares flow/settings.tcl --edits $@ \
	  > $(ECO_DIR)/patch_metal.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/patch_metal.log; exit 1; }

$(ECO_RESULTS)/6_metal.odb: $(METAL_EDITS) $(RESULTS_DIR)/6_final.odb $(ECO_SLACK) $(SIG)/metal_stage.sig
	@mkdir -p $(@D)
	ECO_BASE=$(RESULTS_DIR)/6_final.odb ECO_EDITS=$(METAL_EDITS) ECO_RESULTS=$(ECO_RESULTS) ECO_SLACK=$(ECO_SLACK) \
	  $(LAYOUT) eco/metal.tcl > $(ECO_DIR)/metal.log 2>&1 || { tail -30 $(ECO_DIR)/metal.log; exit 1; }

$(ECO_RESULTS)/6_metal.def $(ECO_RESULTS)/6_metal.v: $(ECO_RESULTS)/6_metal.odb

$(ECO_RESULTS)/6_metal.gds: $(ECO_RESULTS)/6_metal.odb $(SIG)/eco_gds.sig
	ECO_RESULTS=$(ECO_RESULTS) ECO_STAGE=6_metal tclsh eco/gds.tcl > $(ECO_DIR)/gds_metal.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/gds_metal.log; exit 1; }

metal-gds: $(ECO_RESULTS)/6_metal.gds $(ECO_SRC)/build/base/6_final.def

# The mask layers in which the revision differs from the base, from the two
# GDS files, and a failure when a cell moved or a layer differs that is
# held: every layer below the first metal, M1, whose mask the new VIA12s
# leave as it was although sign-off counts them as M1 changes, and the
# routing layers that the revision's configuration holds frozen.
BASE_LAYERS := well,fin,Gate,GCut,Active,Nselect,Pselect,LIG,LISD,V0,SDT,SLVT,LVT,BOUNDARY
METAL_FROZEN = $(BASE_LAYERS),M1,$(shell sed -n 's/^layers = \[\(.*\)\]/\1/p' signoff/bokaro_eco_metal.toml | tr -d '" ')

metal-layers: $(RESULTS_DIR)/6_final.gds $(ECO_RESULTS)/6_metal.gds scripts/gds_layers.py
	$(PYTHON_EXE) scripts/gds_layers.py $(RESULTS_DIR)/6_final.gds $(ECO_RESULTS)/6_metal.gds \
	  --report $(ECO_DIR)/metal_layers.txt --frozen $(METAL_FROZEN)

# A release run leaves METAL_SIGNOFF_ARGS empty while the revision has
# pending rows, since a release allows no open item.
METAL_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

metal-signoff: metal-gds
	cd $(ECO_SRC) && signoff run signoff/bokaro_eco_metal.toml --out build/signoff/bokaro_eco_metal $(METAL_SIGNOFF_ARGS)

# The revision's RTL gives the base's port traces on every run whose cases
# hold no match before its block start. Each run left out is printed with
# its first such match, and one left out without it fails. Both revisions
# share this RTL.
ECO_TRACE_RUNS := workload,whole_packets,block_types,errors,framing,backpressure,config,pointer_sweep

.PHONY: eco-trace-compare

eco-trace-compare: $(ECO_SRC)/.patched
	cd $(ECO_SRC) && python3 scripts/port_trace.py compare --simulate "$(SIMULATE)" --runs $(ECO_TRACE_RUNS)


# ECO CHECKS
# The project's checks on the ECO layout. The layout checks read the ECO
# database with the base scripts, and the simulations of the RTL and the
# netlists run in the copy, with its RTL and bench. The pin-access check is
# not run, because it belongs to the floorplan, which the ECO keeps.
ECO_CHECK_LOG := $(ECO_DIR)/check
ECO_CHECKS := eco-check-floorplan eco-check-scan eco-check-slvt eco-check-constraints eco-check-clock-tree \
  eco-check-frozen-names eco-scan-sim eco-xcheck

.PHONY: eco-check $(ECO_CHECKS)

eco-check: $(ECO_CHECKS)

# $(1) prefix of the targets, $(2) stage, $(3) log folder, $(4) scan
# simulation folder, $(5) sign-off configuration
define revision_checks
$(1)-check-floorplan: $(ECO_RESULTS)/$(2).odb
	$$(call floorplan_check,$(ECO_RESULTS),$(2),$(3))

$(1)-check-scan: $(ECO_RESULTS)/$(2).odb
	$$(call scan_check,$(ECO_RESULTS),$(2),$(3))

$(1)-check-slvt: $(ECO_RESULTS)/$(2).def
	tclsh scripts/check_slvt.tcl $(ECO_RESULTS)/$(2).def 28

$(1)-check-constraints: $(ECO_RESULTS)/$(2).odb
	$$(call constraints_check,$(ECO_RESULTS),$(2),$(ECO_SRC)/constraints,$(3))

$(1)-check-clock-tree: $(ECO_RESULTS)/$(2).odb
	$$(call clock_tree_check,$(ECO_RESULTS),$(2),$(3))

$(1)-check-frozen-names: $(ECO_RESULTS)/$(2).odb $(ECO_SRC)/build/base/6_final.def
	python3 scripts/frozen_names.py $(ECO_SRC)/signoff/$(5).toml $(ECO_RESULTS)/$(2)_flops.txt \
	  $(ECO_SRC)/build/base/6_final.def

$(1)-scan-sim: $(ECO_RESULTS)/$(2).v
	python3 scripts/scan_sim.py --simulate "$$(SIMULATE)" --netlist $(ECO_RESULTS)/$(2).v --work $(4)
endef

$(eval $(call revision_checks,eco,6_eco,$(ECO_CHECK_LOG),$(ECO_DIR)/scan_sim,bokaro_eco))

eco-xcheck: $(ECO_NETLIST) $(ECO_RESULTS)/6_eco.v
	@cd $(ECO_SRC) || exit 1; status=0; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --work build/xcheck || status=1; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --netlist build/synth/bokaro.v --work build/xcheck || status=1; \
	python3 scripts/xcheck.py --simulate "$(SIMULATE)" --netlist build/pnr/6_eco.v --work build/xcheck || status=1; \
	exit $$status

# The same checks on the metal-only layout. The RTL and the synthesized
# netlist of the copy are those of the ECO revision, so the four-state check
# runs here on the routed netlist alone.
METAL_CHECK_LOG := $(ECO_DIR)/check_metal
METAL_CHECKS := metal-check-floorplan metal-check-scan metal-check-slvt metal-check-constraints \
  metal-check-clock-tree metal-check-frozen-names metal-scan-sim metal-xcheck

.PHONY: metal-check $(METAL_CHECKS)

metal-check: $(METAL_CHECKS)

$(eval $(call revision_checks,metal,6_metal,$(METAL_CHECK_LOG),$(ECO_DIR)/scan_sim_metal,bokaro_eco_metal))

metal-xcheck: $(ECO_RESULTS)/6_metal.v
	cd $(ECO_SRC) && python3 scripts/xcheck.py --simulate "$(SIMULATE)" --netlist build/pnr/6_metal.v --work build/xcheck_metal


# HAND-OFF VIEWS
# Each revision's routed database and views, in a folder of its own: GDS,
# abstract LEF, netlist, Liberty and SPEF per corner, SDC per mode and the
# scan chains. Liberty and SPEF are written in one session per corner, SDC
# in one session per mode.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_SCRIPTS := flow/views_timing.tcl flow/views_mode.tcl scripts/scan_chains.tcl flow/settings.tcl flow/common.tcl

$(SIG)/handoff_base.sig: FORCE
	$(call signature,$(VIEW_SCRIPTS) constraints/func.sdc constraints/shift.sdc)
$(SIG)/handoff_eco.sig: $(ECO_SRC)/.patched FORCE
	$(call signature,$(VIEW_SCRIPTS) $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc)
$(SIG)/handoff_metal.sig: $(ECO_SRC)/.patched FORCE
	$(call signature,$(VIEW_SCRIPTS) $(ECO_SRC)/constraints/func.sdc $(ECO_SRC)/constraints/shift.sdc)

# $(1) revision, $(2) view name, $(3) routed database, $(4) GDS, $(5) constraints folder
define handoff_rules
$(HANDOFF)/$(1)/$(2).odb: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)_%.lib $(HANDOFF)/$(1)/$(2)_%.spef: $(HANDOFF)/$(1)/$(2).odb $(SIG)/handoff_$(1).sig | $(MACRO_LEFS)
	@mkdir -p $(HANDOFF)/$(1)/log
	VIEW_CORNER=$$* VIEW_NAME=$(2) VIEW_DB=$$< VIEW_SDC=$(5)/func.sdc VIEW_DIR=$(HANDOFF)/$(1) VIEW_WORK=$(HANDOFF)/$(1)/log \
	  $(LAYOUT) flow/views_timing.tcl > $(HANDOFF)/$(1)/log/timing_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/log/timing_$$*.log; exit 1; }

$(HANDOFF)/$(1)/$(2)_shift.sdc: $(HANDOFF)/$(1)/$(2).odb $(SIG)/handoff_$(1).sig | $(MACRO_LEFS)
	@mkdir -p $(HANDOFF)/$(1)/log
	VIEW_MODE=shift VIEW_NAME=$(2) VIEW_DB=$$< VIEW_SDC=$(5)/shift.sdc VIEW_DIR=$(HANDOFF)/$(1) \
	  $(LAYOUT) flow/views_mode.tcl > $(HANDOFF)/$(1)/log/mode_shift.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/log/mode_shift.log; exit 1; }

$(HANDOFF)/$(1)/$(2)_func.sdc $(HANDOFF)/$(1)/$(2).lef $(HANDOFF)/$(1)/$(2).v &: $(HANDOFF)/$(1)/$(2).odb $(SIG)/handoff_$(1).sig | $(MACRO_LEFS)
	@mkdir -p $(HANDOFF)/$(1)/log
	VIEW_MODE=func VIEW_NAME=$(2) VIEW_DB=$$< VIEW_SDC=$(5)/func.sdc VIEW_DIR=$(HANDOFF)/$(1) \
	  $(LAYOUT) flow/views_mode.tcl > $(HANDOFF)/$(1)/log/mode_func.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/log/mode_func.log; exit 1; }

$(HANDOFF)/$(1)/$(2).scan: $(HANDOFF)/$(1)/$(2).odb $(SIG)/handoff_$(1).sig
	@mkdir -p $(HANDOFF)/$(1)/log
	SCAN_DB=$$< SCAN_DESCRIPTION=$$@ $(LAYOUT) scripts/scan_chains.tcl > $(HANDOFF)/$(1)/log/scan.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$(1)/log/scan.log; exit 1; }

handoff-$(1): $(foreach view,odb gds lef v scan,$(HANDOFF)/$(1)/$(2).$(view)) \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib $(HANDOFF)/$(1)/$(2)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(1)/$(2)_$(mode).sdc)

# The netlist, abstract and Liberty agree on the ports, and the netlist
# meets setup at the slow corner with the hand-off SDC and SPEF.
check-views-$(1): handoff-$(1)
	@VIEW_NAME=$(2) VIEW_DIR=$(HANDOFF)/$(1) $(LAYOUT) scripts/check_views.tcl > $(HANDOFF)/$(1)/log/check_views.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL)|slack' $(HANDOFF)/$(1)/log/check_views.log; exit $$$$status
endef

$(eval $(call handoff_rules,base,bokaro,$(RESULTS_DIR)/6_final.odb,$(RESULTS_DIR)/6_final.gds,constraints))
$(eval $(call handoff_rules,eco,bokaro_eco,$(ECO_RESULTS)/6_eco.odb,$(ECO_RESULTS)/6_eco.gds,$(ECO_SRC)/constraints))
$(eval $(call handoff_rules,metal,bokaro_eco_metal,$(ECO_RESULTS)/6_metal.odb,$(ECO_RESULTS)/6_metal.gds,$(ECO_SRC)/constraints))

handoff: handoff-base handoff-eco handoff-metal

# NETLIST PROOF
# Each revision's routed netlist is proved equal to its own RTL, with every
# compare point proved. The ECO's reference is read from the patched copy.
$(eval $(call equiv_rules,$(BUILD)/equiv_base,$(RTL_FILES),$(SIG)/synth.sig,$(RESULTS_DIR)/6_final.v,$(dir $(SYNTH_NETLIST))stages,strict))
$(eval $(call equiv_rules,$(BUILD)/equiv_eco,$$(addprefix $(ECO_SRC)/,$$(shell jq -r '.files[]' $(ECO_SRC)/design.json)),$(ECO_SRC)/.patched,$(ECO_RESULTS)/6_eco.v,$(dir $(ECO_NETLIST))stages,strict))
$(eval $(call equiv_rules,$(BUILD)/equiv_metal,$$(addprefix $(ECO_SRC)/,$$(shell jq -r '.files[]' $(ECO_SRC)/design.json)),$(ECO_SRC)/.patched,$(ECO_RESULTS)/6_metal.v,$(dir $(ECO_NETLIST))stages,strict))

.PHONY: equiv-base equiv-eco equiv-metal

equiv-base: $(BUILD)/equiv_base/equiv.pass

equiv-eco: $(BUILD)/equiv_eco/equiv.pass

equiv-metal: $(BUILD)/equiv_metal/equiv.pass

.PHONY: check-views-base check-views-eco check-views-metal


# SIGN-OFF
# The base and both revisions from their sources to GDS and hand-off views,
# sign-off's whole run on each, one at a time, and the project's own checks.
# Every step runs even when one before it fails, but the steps of a revision
# whose build failed are only listed, and both revisions need the base.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=
SIGNOFF_BASE := handoff-base equiv-base check-views-base base-signoff check-outline check-pin-access check-floorplan check-scan check-slvt \
  check-constraints check-clock-tree scan-sim xcheck
SIGNOFF_ECO := handoff-eco equiv-eco check-views-eco eco-signoff $(ECO_CHECKS) eco-trace-compare
SIGNOFF_METAL := handoff-metal equiv-metal check-views-metal metal-layers metal-signoff $(METAL_CHECKS)
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt

base-signoff: gds $(MACRO_LIBS)
	signoff run signoff/bokaro.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/bokaro

signoff:
	@mkdir -p $(dir $(SIGNOFF_SUMMARY)); : > $(SIGNOFF_SUMMARY); broken=""; \
	run_steps() { \
	  for step in "$$@"; do \
	    if [ -n "$$broken" ]; then echo "FAIL $$step (not run, $$broken failed)" >> $(SIGNOFF_SUMMARY); continue; fi; \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step PLACED=6_final; then echo "PASS $$step" >> $(SIGNOFF_SUMMARY); \
	    else echo "FAIL $$step" >> $(SIGNOFF_SUMMARY); case $$step in handoff-*) broken=$$step;; esac; fi; \
	  done; \
	}; \
	run_steps $(SIGNOFF_BASE); \
	run_steps $(SIGNOFF_ECO); \
	run_steps $(SIGNOFF_METAL); \
	echo "== summary"; cat $(SIGNOFF_SUMMARY); \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)); \
	echo "$$(grep -c '^PASS' $(SIGNOFF_SUMMARY)) steps passed, $$failed failed"; \
	[ $$failed -eq 0 ]
