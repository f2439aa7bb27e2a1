# Perdita-TXS build

include tools/tools.mk

# LANES selects the block: the planned 8 lanes, or the 12-lane derivative,
# each with its own build folder, sign-off configuration and views
DESIGN = txs_sampler
LANES ?= 8
BLOCK = $(if $(filter 8,$(LANES)),$(DESIGN),$(DESIGN)_l$(LANES))
BUILD = build/$(BLOCK)
# The RTL and the testbench take the lane count from this define
LANE_DEFINE = $(if $(filter 8,$(LANES)),,-DTXS_LANES=$(LANES))
PICTURE = doc/$(if $(filter 8,$(LANES)),layout,layout_l$(LANES)).png
RTL_LIST = rtl/files.f
FUNC_SDC = constraints/txs_sampler_func.sdc
SHIFT_SDC = constraints/txs_sampler_shift.sdc
FLOW_COMMON = flow/config.tcl $(wildcard flow/config_l$(LANES).tcl) flow/common.tcl $(FUNC_SDC)
SIGNOFF_CONFIG = signoff/$(BLOCK).toml
SIGNOFF_LIMITS = signoff/$(BLOCK).limits.toml

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export BUILD_DIR = $(BUILD)
export THREADS
export LANES
PYTHON_EXE ?= python3
.DELETE_ON_ERROR:

.PHONY: synth floorplan pdn scan spares global-place trees place cts route eco recover final gds views picture flowcheck check early test \
    signoff tool-versions clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
spares: $(BUILD)/2_4_spares.odb
global-place: $(BUILD)/3_1_place.odb
trees: $(BUILD)/3_2_trees.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb
eco: $(BUILD)/7_eco.odb
recover: $(BUILD)/7_1_recover.odb
gds: $(BUILD)/6_final.gds
views: $(BUILD)/views/$(BLOCK).lef
picture: $(PICTURE)

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage reruns where an input's content changed, not where
# a file was merely touched.
define stamp
@mkdir -p $(BUILD); \
hash=$$( { cat $(2); echo '$(3)'; } | sha256sum | cut -c1-64); \
if [ "$$(cat $(1) 2>/dev/null)" != "$$hash" ]; then echo "$$hash" > $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

# Synthesis
$(BUILD)/1_synth.stamp: FORCE
	$(call stamp,$@,$(sort $(RTL_LIST) $(wildcard rtl/*)) tools/synth.tcl tools/tools.mk $(FUNC_SDC),lanes=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/1_synth.stamp
	$(SYNTHESIS) top=$(DESIGN) lanes=$(LANES) file_list=$(RTL_LIST) sdc=$(FUNC_SDC) out_dir=$(BUILD) \
	    2>&1 | tee $(BUILD)/1_synth.log

# Floorplan, power grid and scan swap
$(BUILD)/2_1_floorplan.stamp: $(BUILD)/1_synth.v FORCE
	$(call stamp,$@,$(BUILD)/1_synth.v flow/2_1_floorplan.tcl $(FLOW_COMMON))

$(BUILD)/2_1_floorplan.odb: $(BUILD)/2_1_floorplan.stamp
	NETLIST=$(BUILD)/1_synth.v $(LAYOUT) flow/2_1_floorplan.tcl 2>&1 | tee $(BUILD)/2_1_floorplan.log

$(BUILD)/2_2_pdn.stamp: $(BUILD)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_1_floorplan.odb flow/2_2_pdn.tcl $(FLOW_COMMON))

$(BUILD)/2_2_pdn.odb: $(BUILD)/2_2_pdn.stamp
	$(LAYOUT) flow/2_2_pdn.tcl 2>&1 | tee $(BUILD)/2_2_pdn.log

$(BUILD)/2_3_scan.stamp: $(BUILD)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(BUILD)/2_2_pdn.odb $(BUILD)/synchronizers.txt flow/2_3_scan.tcl $(FLOW_COMMON))

$(BUILD)/2_3_scan.odb: $(BUILD)/2_3_scan.stamp
	SYNCHRONIZERS=$(BUILD)/synchronizers.txt $(LAYOUT) flow/2_3_scan.tcl 2>&1 | tee $(BUILD)/2_3_scan.log

# Spare cells, fixed in place ahead of global placement. SPARES matches their
# names (spare_prefix in flow/config.tcl) for the checks that leave them out.
SPARES = spare_*
$(BUILD)/2_4_spares.stamp: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_3_scan.odb flow/2_4_spares.tcl $(FLOW_COMMON))

$(BUILD)/2_4_spares.odb: $(BUILD)/2_4_spares.stamp
	$(LAYOUT) flow/2_4_spares.tcl 2>&1 | tee $(BUILD)/2_4_spares.log

# Global placement, scan stitching and port buffers
$(BUILD)/3_1_place.stamp: $(BUILD)/2_4_spares.odb FORCE
	$(call stamp,$@,$(BUILD)/2_4_spares.odb flow/3_1_place.tcl $(FLOW_COMMON))

$(BUILD)/3_1_place.odb: $(BUILD)/3_1_place.stamp
	$(LAYOUT) flow/3_1_place.tcl 2>&1 | tee $(BUILD)/3_1_place.log

# Scan enable and reset trees
$(BUILD)/3_2_trees.stamp: $(BUILD)/3_1_place.odb FORCE
	$(call stamp,$@,$(BUILD)/3_1_place.odb $(BUILD)/synchronizers.txt flow/3_2_trees.tcl $(FLOW_COMMON))

$(BUILD)/3_2_trees.odb: $(BUILD)/3_2_trees.stamp
	SYNCHRONIZERS=$(BUILD)/synchronizers.txt $(LAYOUT) flow/3_2_trees.tcl 2>&1 | tee $(BUILD)/3_2_trees.log

# Timing repair after placement
$(BUILD)/3_place.stamp: $(BUILD)/3_2_trees.odb FORCE
	$(call stamp,$@,$(BUILD)/3_2_trees.odb flow/3_place.tcl $(FLOW_COMMON))

$(BUILD)/3_place.odb: $(BUILD)/3_place.stamp
	$(LAYOUT) flow/3_place.tcl 2>&1 | tee $(BUILD)/3_place.log

# Clock tree and repair at both corners
$(BUILD)/4_cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$@,$(BUILD)/3_place.odb flow/4_cts.tcl $(FLOW_COMMON))

$(BUILD)/4_cts.odb: $(BUILD)/4_cts.stamp
	$(LAYOUT) flow/4_cts.tcl 2>&1 | tee $(BUILD)/4_cts.log

# Global and detailed routing
$(BUILD)/5_route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$@,$(BUILD)/4_cts.odb flow/5_route.tcl $(FLOW_COMMON))

$(BUILD)/5_route.odb: $(BUILD)/5_route.stamp
	$(LAYOUT) flow/5_route.tcl 2>&1 | tee $(BUILD)/5_route.log

# Engineering change on the routed database. It runs between routing and the
# final stage, and only copies the database where the slack needs nothing.
$(BUILD)/7_eco.stamp: $(BUILD)/5_route.odb FORCE
	$(call stamp,$@,$(BUILD)/5_route.odb flow/7_eco.tcl $(FLOW_COMMON))

$(BUILD)/7_eco.odb: $(BUILD)/7_eco.stamp
	$(LAYOUT) flow/7_eco.tcl 2>&1 | tee $(BUILD)/7_eco.log

# Power and area recovery on the changed database: threshold swaps,
# downsizing and the removal of repair buffers that the slack no longer needs
$(BUILD)/7_1_recover.stamp: $(BUILD)/7_eco.odb FORCE
	$(call stamp,$@,$(BUILD)/7_eco.odb flow/7_1_recover.tcl $(FLOW_COMMON))

$(BUILD)/7_1_recover.odb: $(BUILD)/7_1_recover.stamp
	$(LAYOUT) flow/7_1_recover.tcl 2>&1 | tee $(BUILD)/7_1_recover.log

# Stage reports: one layout session for each mode and corner, from the
# extracted wires. The final stage keeps the SPEF of each corner.
REPORT_SESSIONS = func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF
define stage_reports
@mkdir -p $(BUILD)/reports/$(1)
@for session in $(REPORT_SESSIONS); do \
    IFS=: read mode corner tag <<< "$$session"; \
    log=$(BUILD)/reports/$(1)/$${mode}_$$tag.log; \
    spef=$$([ "$(2)" = spef ] && [ $$mode = func ] && echo SPEF=$(BUILD)/$(1)_$$tag.spef || true); \
    echo "report $(1): $$mode mode, $$corner corner"; \
    env STAGE=$(1) MODE=$$mode CORNER=$$corner $$spef $(LAYOUT) flow/report.tcl > $$log 2>&1 \
        || { tail -20 $$log; echo "report $(1): the $$mode $$corner session failed, see $$log"; exit 1; }; \
    grep -E "^report: (setup|hold)_wns" $$log | sed "s/^report:/  /"; \
done
endef

# Final stage: fill, checks, netlists, constraints and the final timing,
# from the recovery stage. ECO=0 builds it straight from the routed database,
# and RECOVER=0 from the change stage.
ECO ?= 1
RECOVER ?= 1
FINAL_INPUT = $(if $(filter 1,$(ECO)),$(if $(filter 1,$(RECOVER)),7_1_recover,7_eco),5_route)
$(BUILD)/6_final.stamp: $(BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$@,$(BUILD)/$(FINAL_INPUT).odb flow/6_final.tcl flow/report.tcl $(FLOW_COMMON) $(SHIFT_SDC),input=$(FINAL_INPUT))

$(BUILD)/6_final.odb: $(BUILD)/6_final.stamp
	FINAL_INPUT=$(FINAL_INPUT) $(LAYOUT) flow/6_final.tcl 2>&1 | tee $(BUILD)/6_final.log
	$(call stage_reports,6_final,spef)

final: $(BUILD)/6_final.odb
	python3 scripts/check_flow.py --design $(BLOCK) --reports $(BUILD)/reports/6_final --router-drc $(BUILD)/$(FINAL_INPUT)_drc.rpt \
	    --spares '$(SPARES)'

# GDS: the final DEF with the kit's cell layouts. The SRAM ships no layout and
# stays an empty black box, as sign-off takes it.
PLATFORM = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(PLATFORM)/lef/fakeram_256x64.lef
GDS_CELLS = $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD)/6_final_gds.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$@,$(BUILD)/6_final.def flow/merge_gds.py $(GDS_LEFS) $(GDS_CELLS))

$(BUILD)/6_final.gds: $(BUILD)/6_final_gds.stamp
	$(PIN) $(PYTHON_EXE) flow/merge_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty 'fakeram_256x64' --out $@ 2>&1 | tee $(BUILD)/6_final_gds.log

# Workload activity of the final netlist, for the power in the views
ACTIVITY = $(BUILD)/activity/workload.saif
CORE_PERIOD_PS = $(shell sed -n 's/^set core_period \([0-9.]*\).*/\1/p' $(FUNC_SDC))
$(BUILD)/activity.stamp: $(BUILD)/6_final.odb FORCE
	$(call stamp,$@,$(BUILD)/6_final.v flow/workload_activity.py $(FUNC_SDC) tb/files.f $(sort $(wildcard tb/*.sv tb/models/*.sv)))

$(ACTIVITY): $(BUILD)/activity.stamp
	$(PIN) python3 flow/workload_activity.py --netlist $(BUILD)/6_final.v --period-ps $(CORE_PERIOD_PS) \
	    --simulate "$(SIMULATE) $(LANE_DEFINE)" \
	    --cell-models $(SIMULATE_CELL_MODELS) --netlist-options="$(SIMULATE_NETLIST_OPTIONS)" \
	    --work $(BUILD)/activity --out $@ 2>&1 | tee $(BUILD)/activity.log

# Hand-off views: abstract, timing views of each mode at each corner with
# their power, pin order, and the final netlist, parasitics, constraints and
# GDS beside them
VIEWS = $(BUILD)/views
# The SRAMs' read power that the sign-off adds to their typical Liberty
SRAM_CHARGE_MW = $(shell sed -n 's/^macro_mw\.fakeram_256x64 = \([0-9.]*\).*/\1/p' $(SIGNOFF_LIMITS))
$(BUILD)/views.stamp: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(ACTIVITY) FORCE
	$(call stamp,$@,$(BUILD)/6_final.odb $(BUILD)/6_final.gds $(ACTIVITY) $(FUNC_SDC) $(SHIFT_SDC) $(SIGNOFF_LIMITS) \
	    flow/views.tcl flow/view_power.py flow/abstract_obstructions.py)

$(VIEWS)/$(BLOCK).lef: $(BUILD)/views.stamp
	CORNER=slow ACTIVITY=$(ACTIVITY) $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/views_slow.log
	$(PIN) $(PYTHON_EXE) flow/abstract_obstructions.py --lef $(VIEWS)/$(BLOCK).lef --def $(BUILD)/6_final.def
	CORNER=fast ACTIVITY=$(ACTIVITY) $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/views_fast.log
	CORNER=slow MODE=shift $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/views_shift_slow.log
	CORNER=fast MODE=shift $(LAYOUT) flow/views.tcl 2>&1 | tee $(BUILD)/views_shift_fast.log
	@for tag in SS FF; do \
	    $(PIN) python3 flow/view_power.py --lib $(VIEWS)/$(BLOCK)_$$tag.lib --leakage $(VIEWS)/$(BLOCK)_$$tag.leakage.json \
	        --workload $(VIEWS)/$(BLOCK)_$$tag.workload.json --period-ps $(CORE_PERIOD_PS) \
	        --macro fakeram_256x64 --macro-mw $(SRAM_CHARGE_MW) --netlist $(BUILD)/6_final.v || exit 1; \
	    $(PIN) python3 flow/view_power.py --lib $(VIEWS)/$(BLOCK)_shift_$$tag.lib \
	        --leakage $(VIEWS)/$(BLOCK)_shift_$$tag.leakage.json || exit 1; \
	done
	ln -f $(BUILD)/6_final.v $(VIEWS)/$(BLOCK).v
	rm -f $(VIEWS)/$(BLOCK).sdc && cp $(BUILD)/6_final.sdc $(VIEWS)/$(BLOCK).sdc
	ln -f $(BUILD)/6_final.gds $(VIEWS)/$(BLOCK).gds
	ln -f $(BUILD)/6_final_SS.spef $(VIEWS)/$(BLOCK)_SS.spef
	ln -f $(BUILD)/6_final_FF.spef $(VIEWS)/$(BLOCK)_FF.spef
	@for view in $(COMMITTED_VIEWS); do \
	    case $$view in *.lib) header='/* $(LIB_HEADER) */';; *) header='# $(VIEW_HEADER)';; esac; \
	    sed -i -e '1{/generated-by/d}' -e '/^# libraries: /d' $(VIEWS)/$$view; \
	    sed -i "1i $$header" $(VIEWS)/$$view; \
	done
	@ls -l $(VIEWS)

# The views that the repository keeps, checked against a fresh build by the
# sign-off. make update-views copies a new build of them into views/.
COMMITTED_VIEWS = $(BLOCK).lef $(BLOCK)_SS.lib $(BLOCK)_FF.lib $(BLOCK)_shift_SS.lib $(BLOCK)_shift_FF.lib \
    $(BLOCK).sdc $(BLOCK).pins
VIEW_HEADER = Generated by make views from the final layout (flow/views.tcl); do not edit
LIB_HEADER = Generated by make views from the final layout (flow/views.tcl, flow/view_power.py); do not edit
.PHONY: update-views
update-views: $(VIEWS)/$(BLOCK).lef
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	@ls -l views

# Picture of the final layout for the documents: units in their own colours,
# SRAMs, the window file region, pins and the M7 bands, without wires
$(PICTURE): $(BUILD)/6_final.odb flow/picture.py
	$(PIN) $(PYTHON_EXE) flow/picture.py --def $(BUILD)/6_final.def $(addprefix --lef ,$(GDS_LEFS)) --out $@ \
	    2>&1 | tee $(BUILD)/picture.log
	@test -s $@
	@if command -v convert >/dev/null; then \
	    convert $@ -colors 32 -set comment "Generated by make picture (flow/picture.py) from $(BUILD)/6_final.def" PNG8:$@; \
	else echo "picture: no ImageMagick, $@ keeps its full palette"; fi
	@ls -l $@

# Checks
# The flow gate reads the layout tool's reports of a stage, the routed one
# unless CHECK_STAGE names another
CHECK_STAGE ?= 5_route
flowcheck: $(BUILD)/$(CHECK_STAGE).odb
	$(call stage_reports,$(CHECK_STAGE))
	python3 scripts/check_flow.py --design $(BLOCK) --reports $(BUILD)/reports/$(CHECK_STAGE) --router-drc $(BUILD)/$(CHECK_STAGE)_drc.rpt \
	    --spares '$(SPARES)'

check: $(BUILD)/5_route.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_route.def --floorplan $(BUILD)/2_1_floorplan.def \
	    --spares '$(SPARES)'

# SIGNOFF_FLAGS passes options such as --out to the partial runs. The RTL
# check's reader takes about 16 GB and the mutant check's proof of its
# survivors about 11 GB, and on eight cores both were killed for memory
# with other jobs beside them, so every run takes SIGNOFF_JOBS cores.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(if $(filter 8,$(LANES)),6,3)
early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --early $(BUILD)/3_place.def

# The test: the 8-lane block through the recovery stage with its checks and
# the equivalence proof, then the 12-lane block's function checks and its
# layout through placement with the early sign-off
.PHONY: test-l12
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --only lock,design,bench,coverage,mutants
	$(MAKE) bench-lanes
	$(MAKE) recover
	$(MAKE) flowcheck CHECK_STAGE=7_1_recover
	$(MAKE) early
	$(MAKE) check
	$(MAKE) equiv
	$(MAKE) test-l12 LANES=12

test-l12:
	signoff run $(SIGNOFF_CONFIG) -j 6 $(SIGNOFF_FLAGS) --only design,bench,coverage,mutants
	$(MAKE) place
	$(MAKE) early

# Everything from a clean checkout to the GDS and the views, then the whole
# sign-off and the project's own checks: the 8-lane block with the rehearsed
# metal-only change and its own sign-off, then the 12-lane block. The
# sign-offs run one after the other, since each takes most of the memory.
.PHONY: block-signoff
signoff:
	$(MAKE) block-signoff LANES=8
	$(MAKE) spare-eco-signoff LANES=8
	$(MAKE) block-signoff LANES=12

# RELEASE=1 applies the release bars to both blocks' sign-offs, so that each
# is also the block's release run; the change stage's sign-off keeps the
# normal bars, since runs/signoff.csv records the blocks, not the change.
# RECORD=1 writes each block's figures from its sign-off to runs/signoff.csv.
# A whole run takes three cores at 8 lanes and two at 12. At six, the 8-lane
# run lost its RTL check's reader (17 GB) for memory in two of four runs,
# once with no other job on the machine, and at three the 12-lane run lost
# a 23 GB process of its own while the RTL check's reader held 18 GB.
RELEASE ?=
RECORD ?=
WHOLE_SIGNOFF_JOBS ?= $(if $(filter 12,$(LANES)),2,3)
block-signoff:
	$(MAKE) final gds views
	signoff run $(SIGNOFF_CONFIG) -j $(WHOLE_SIGNOFF_JOBS) $(if $(filter 1,$(RELEASE)),--release) \
	    $(if $(filter 1,$(RECORD)),--record)
	$(MAKE) own-checks

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)

# --- Own checks: scan shift, reset X and layout figures ---
include tools/own_checks.mk
OWN_BUILD = build/own/$(BLOCK)

.PHONY: scan-sim reset-xcheck layout-figures own-checks

SCAN_CHAIN_LIMIT = $(if $(filter 8,$(LANES)),600,800)
scan-sim:
	$(PIN) python3 scripts/scan_shift_sim.py --build $(BUILD) --out $(OWN_BUILD) --layout "$(LAYOUT)" \
	    --chain-limit $(SCAN_CHAIN_LIMIT) --simulate "$(SIMULATE) $(LANE_DEFINE)" --cell-models $(SIMULATE_CELL_MODELS) \
	    --netlist-options="$(SIMULATE_NETLIST_OPTIONS)" --spares '$(SPARES)'

reset-xcheck:
	$(PIN) python3 scripts/reset_xcheck.py --build $(BUILD) --out $(OWN_BUILD) --layout "$(LAYOUT)" \
	    --simulate "$(SIMULATE) $(LANE_DEFINE)" --cell-models $(SIMULATE_CELL_MODELS) \
	    --netlist-options="$(SIMULATE_NETLIST_OPTIONS)"

layout-figures:
	$(PIN) python3 scripts/layout_figures.py --build $(BUILD) --out $(OWN_BUILD) --layout "$(LAYOUT)" --lanes $(LANES)

# Short testbench runs at 4 and 12 lanes in the four-state simulator. The
# sign-off's bench runs the planned 8 lanes; its mutant check builds every
# bench at the design's default parameters, so these runs stand here.
# reset_ring runs at 4 lanes alone, since the 12-lane sign-off's bench runs
# it at 12.
BENCH_LANES_TESTS = workload uncontended conflict fills misses border
BENCH_LANES4_TESTS = $(BENCH_LANES_TESTS) reset_ring
.PHONY: bench-lanes
bench-lanes:
	@mkdir -p $(OWN_BUILD)/bench_lanes
	@for run in $(addprefix 4:,$(BENCH_LANES4_TESTS)) $(addprefix 12:,$(BENCH_LANES_TESTS)); do \
	    lanes=$${run%%:*}; test=$${run#*:}; \
	    log=$(OWN_BUILD)/bench_lanes/lanes$${lanes}_$$test.log; \
	    $(SIMULATE) -f tb/files.f --top txs_sampler_tb -DTXS_LANES=$$lanes +test=$$test > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "bench $$lanes lanes $$test: PASS"; \
	    else tail -5 $$log; echo "bench $$lanes lanes $$test: FAIL (exit $$status, see $$log)"; exit 1; fi; \
	done

# Run all three, so that one failure does not hide the others
own-checks:
	$(MAKE) -k scan-sim reset-xcheck layout-figures
# --- end of own checks ---

# ---- Equivalence: begin ----

# Prove the last netlist of the flow equal to the RTL
.PHONY: equiv
equiv: $(BUILD)/5_route.odb
	$(PIN) python3 tools/equiv.py --top $(DESIGN) --lanes $(LANES) --file-list $(RTL_LIST) --build $(BUILD) \
	    --work $(BUILD)/equiv --threads $(THREADS)

# ---- Equivalence: end ----

# ---- Spare-cell change: begin ----

# A late change made as a metal-only fix on the spares of the final layout.
# The patch in eco/ is applied to a copy of the sources in the change's own
# build folder, whose RTL is synthesized by the same script and options. The
# patch onto the spares is derived from that netlist and the released final
# netlist, and laid into a copy of the released database, which make builds
# as before.
ECO_CHANGE = miss_all
ECO_BUILD = build/$(DESIGN)_eco
ECO_SRC = $(ECO_BUILD)/src
ECO_BOUND = --max-gates 16 --max-flops 4
ECO_LIBERTY = $(foreach vt,LVT SLVT RVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz \
    OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib, \
    $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))) $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
ECO_BENCH_TESTS = $(subst +test=,,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')) \
    $(ECO_CHANGE)

.PHONY: spare-eco spare-eco-src spare-eco-bench spare-eco-synth spare-eco-patch spare-eco-layout

spare-eco: $(ECO_BUILD)/6_final.gds
spare-eco-src: $(ECO_SRC)/tests/cases/$(ECO_CHANGE)/exp.hex
spare-eco-synth: $(ECO_BUILD)/1_synth.v
spare-eco-patch: $(ECO_BUILD)/patch.tcl
spare-eco-layout: $(ECO_BUILD)/6_final.odb

# Copy the sources, apply the patch, and generate the cases with the changed
# model, since the change gives bit 7 of configuration byte 82 a meaning
$(ECO_BUILD)/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)
	$(call stamp,$@,$(sort $(wildcard rtl/* model/*.py tb/*.sv tb/*.f tb/models/* constraints/*)) tools/synth.tcl \
	    design.json eco/$(ECO_CHANGE).patch Makefile)

$(ECO_SRC)/rtl/files.f: $(ECO_BUILD)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb constraints tools design.json $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) < eco/$(ECO_CHANGE).patch
	python3 -c 'import json, sys; source = sys.argv[2]; design = json.load(open(sys.argv[1])); \
	    design["files"] = [source + path for path in design["files"]]; \
	    design["bench"]["files"] = [source + path for path in design["bench"]["files"]]; \
	    design["bench"]["data"] = [source + path for path in design["bench"]["data"]]; \
	    runs = [entry.replace("+test=commit", "+test=$(ECO_CHANGE)") for entry in design["bench"]["plusargs"]]; \
	    design["bench"]["plusargs"] = [entry + " +cases=" + source + "tests/cases" for entry in runs]; \
	    design["model"] = source + design["model"]; \
	    json.dump(design, open(sys.argv[1], "w"), indent=2)' $(ECO_SRC)/design.json $(ECO_SRC)/
	touch $@

$(ECO_SRC)/tests/cases/$(ECO_CHANGE)/exp.hex: $(ECO_SRC)/rtl/files.f
	cd $(ECO_SRC) && python3 model/gen_cases.py 2>&1 | tee ../gen_cases.log
	cd $(ECO_SRC) && python3 model/test_model.py > ../test_model.log 2>&1 || { tail -20 ../test_model.log; exit 1; }
	@tail -1 $(ECO_BUILD)/test_model.log

# The change's case fails on the released RTL and passes on the changed one;
# the changed RTL passes every other run of the bench as well
spare-eco-bench: $(ECO_SRC)/tests/cases/$(ECO_CHANGE)/exp.hex
	@mkdir -p $(ECO_BUILD)/bench
	@{ sed 's|^|$(CURDIR)/|' rtl/files.f; grep -v '^-f' $(ECO_SRC)/tb/files.f; } > $(ECO_BUILD)/bench/released.f
	@log=$(CURDIR)/$(ECO_BUILD)/bench/released_$(ECO_CHANGE).log; \
	(cd $(ECO_SRC) && $(SIMULATE) -f $(CURDIR)/$(ECO_BUILD)/bench/released.f --top txs_sampler_tb \
	    +test=$(ECO_CHANGE) > $$log 2>&1); status=$$?; \
	if [ $$status -ne 0 ] && [ "$$(tail -1 $$log)" != "BENCH PASS" ]; then \
	    grep -m 3 ERROR $$log; echo "bench released RTL $(ECO_CHANGE): FAIL, as it must (exit $$status, see $$log)"; \
	else echo "bench released RTL $(ECO_CHANGE): the case does not tell the designs apart (exit $$status)"; exit 1; fi
	@for test in $(ECO_BENCH_TESTS); do \
	    log=$(CURDIR)/$(ECO_BUILD)/bench/changed_$$test.log; \
	    (cd $(ECO_SRC) && $(SIMULATE) -f tb/files.f --top txs_sampler_tb +test=$$test > $$log 2>&1); status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then echo "bench changed RTL $$test: PASS"; \
	    else tail -5 $$log; echo "bench changed RTL $$test: FAIL (exit $$status, see $$log)"; exit 1; fi; \
	done

# Synthesize the changed RTL
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/rtl/files.f
	cd $(ECO_SRC) && $(SYNTHESIS) top=$(DESIGN) lanes=$(LANES) file_list=rtl/files.f sdc=$(FUNC_SDC) \
	    out_dir=$(CURDIR)/$(ECO_BUILD) 2>&1 | tee $(CURDIR)/$(ECO_BUILD)/1_synth.log

# Derive the patch onto the spares from the released final netlist
$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb scripts/eco_patch.py
	$(PIN) python3 scripts/eco_patch.py --released $(BUILD)/6_final.v --changed $(ECO_BUILD)/1_synth.v \
	    $(addprefix --liberty ,$(ECO_LIBERTY)) --hold scan_en=0 --hold test_mode=0 --ignore-port 'scan_out*' \
	    --spare-prefix '$(SPARES:*=)' $(ECO_BOUND) --work $(ECO_BUILD)/patch --out $@ 2>&1 | tee $(ECO_BUILD)/patch.log

# Lay the patch into the released database and route the touched nets. The
# stage reports run on the changed layout and keep its SPEF of each corner.
$(ECO_BUILD)/6_final.odb: private BUILD = $(ECO_BUILD)
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/patch.tcl $(BUILD)/6_final.odb flow/8_spare_eco.tcl flow/report.tcl $(FLOW_COMMON)
	RELEASED_DIR=build/$(DESIGN) ECO_PATCH=$(ECO_BUILD)/patch.tcl $(LAYOUT) flow/8_spare_eco.tcl 2>&1 \
	    | tee $(ECO_BUILD)/8_spare_eco.log
	$(call stage_reports,6_final,spef)
	python3 scripts/check_flow.py --design $(BLOCK) --reports $(ECO_BUILD)/reports/6_final --router-drc $(ECO_BUILD)/6_final_drc.rpt \
	    --spares '$(SPARES)'

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/merge_gds.py
	$(PIN) $(PYTHON_EXE) flow/merge_gds.py --def $(ECO_BUILD)/6_final.def --top $(DESIGN) \
	    --tech $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty 'fakeram_256x64' --out $@ 2>&1 | tee $(ECO_BUILD)/6_final_gds.log

# Sign-off of the changed layout: the whole run, or the groups that
# SIGNOFF_FLAGS names (--only ... --out ...). It runs on three cores, since
# at six its RTL check's reader (about 18 GB) was killed for memory in two
# of three runs, once with no other job beside it.
ECO_SIGNOFF_JOBS ?= 3
.PHONY: spare-eco-signoff
spare-eco-signoff: $(ECO_BUILD)/6_final.gds $(ECO_SRC)/tests/cases/$(ECO_CHANGE)/exp.hex
	signoff run signoff/$(DESIGN)_eco.toml -j $(ECO_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---- Spare-cell change: end ----

# ---- Repair trace: begin ----

# Where the repair's cells come from: hold buffers by cause, the clock tree of
# core_clk and the workload power by group. The scripts read a layout's build
# folder and its sign-off folder, which TRACE_LAYOUT and TRACE_SIGNOFF can
# point at another layout; TRACE_SKEW_PS is the clock skew that counts as a
# cause of hold buffers. Each layout session loads one corner; the last two
# time the clock tree stage's database as its own repair saw it.
TRACE_LAYOUT ?= $(BUILD)
TRACE_SIGNOFF ?= build/signoff/$(BLOCK)
TRACE_OUT ?= build/trace
TRACE_SKEW_PS ?= 10
TRACE_SESSIONS = trace_hold:slow trace_clock:slow trace_hold:fast trace_clock:fast trace_hold:slow:4_cts \
    trace_hold:fast:4_cts
.PHONY: trace
trace:
	@mkdir -p $(TRACE_OUT)
	@for session in $(TRACE_SESSIONS); do \
	    IFS=: read script corner stage <<< "$$session"; \
	    log=$(TRACE_OUT)/$${script}_$${stage:+$${stage}_}$$corner.log; \
	    echo "trace: scripts/$$script.tcl at the $$corner corner$${stage:+ on $$stage}, log in $$log"; \
	    env $${stage:+TRACE_STAGE=$$stage} TRACE_CORNER=$$corner TRACE_LAYOUT=$(TRACE_LAYOUT) TRACE_OUT=$(TRACE_OUT) \
	        $(LAYOUT) scripts/$$script.tcl 2>&1 | tee $$log | grep --line-buffered "^trace:" \
	        || { tail -5 $$log; echo "trace: scripts/$$script.tcl failed at the $$corner corner"; exit 1; }; \
	done
	$(PIN) python3 scripts/trace_hold.py --trace $(TRACE_OUT) --layout $(TRACE_LAYOUT) --signoff $(TRACE_SIGNOFF) \
	    --skew $(TRACE_SKEW_PS) 2>&1 | tee $(TRACE_OUT)/trace_hold.log | grep --line-buffered "^trace hold:"
	$(PIN) $(PYTHON_EXE) scripts/trace_power.py --signoff $(TRACE_SIGNOFF) --def $(TRACE_LAYOUT)/6_final.def \
	    $(addprefix --lef ,$(GDS_LEFS)) --lib-dir $(PLATFORM)/lib/NLDM --period-ps $(CORE_PERIOD_PS) \
	    --sram-mw $(SRAM_CHARGE_MW) --clock-pins $(TRACE_OUT)/clock_pins_SS.tsv --out $(TRACE_OUT)/power.txt \
	    2>&1 | tee $(TRACE_OUT)/trace_power.log | grep --line-buffered "^trace power:"
	@ls -l $(TRACE_OUT)/*.txt

# ---- Repair trace: end ----

# The window file read ports' reach on a placed database: the farthest tap
# register of each port from the region, and the worst path's slack and
# wire delay at SS (run r19). REACH_STAGE names the stage.
REACH_STAGE ?= 3_1_place
.PHONY: read-port-reach
read-port-reach: $(BUILD)/$(REACH_STAGE).odb
	STAGE=$(REACH_STAGE) $(LAYOUT) scripts/read_port_reach.tcl 2>&1 | tee $(BUILD)/read_port_reach.log | grep "^reach:"

# ---- Hold correlation: begin ----

# The flow's hold slack at FF against the sign-off's, end by end. Two layout
# sessions time the final layout, one on the flow's extraction and one on the
# sign-off's, so that the difference splits into extraction and the rest.
# HOLD_LAYOUT and HOLD_SIGNOFF can point at another build and its sign-off
# folder; HOLD_COUNT is the number of worst sign-off ends compared.
HOLD_LAYOUT ?= $(BUILD)
HOLD_SIGNOFF ?= build/signoff/$(BLOCK)
HOLD_OUT ?= build/hold_correlation/$(BLOCK)
HOLD_COUNT ?= 300
.PHONY: hold-correlation
hold-correlation:
	@mkdir -p $(HOLD_OUT)
	@for session in flow:$(HOLD_LAYOUT)/6_final_FF.spef signoff:$(HOLD_SIGNOFF)/parasitics/FF.spef; do \
	    IFS=: read name spef <<< "$$session"; \
	    log=$(HOLD_OUT)/hold_$${name}_spef_FF.log; \
	    echo "hold correlation: $$name extraction at the fast corner, log in $$log"; \
	    env BUILD_DIR=$(HOLD_LAYOUT) CORNER=fast MODE=func HOLD_SPEF=$$spef HOLD_TABLE=$(HOLD_OUT)/hold_$${name}_spef_FF.tsv \
	        $(LAYOUT) scripts/hold_correlation.tcl 2>&1 | tee $$log | grep --line-buffered "^hold correlation:" \
	        || { tail -5 $$log; echo "hold correlation: the $$name session failed"; exit 1; }; \
	done
	$(PIN) python3 scripts/hold_correlation.py --signoff $(HOLD_SIGNOFF)/timing/func/FF/sta.tsv \
	    --flow $(HOLD_OUT)/hold_flow_spef_FF.tsv --swapped $(HOLD_OUT)/hold_signoff_spef_FF.tsv --count $(HOLD_COUNT) \
	    2>&1 | tee $(HOLD_OUT)/hold_correlation.txt

# ---- Hold correlation: end ----
