# Perdita-TXS build

include tools/tools.mk

DESIGN = txs_sampler
LANES ?= 8
BUILD = build/$(DESIGN)
RTL_LIST = rtl/files.f
FUNC_SDC = constraints/txs_sampler_func.sdc
SHIFT_SDC = constraints/txs_sampler_shift.sdc
FLOW_COMMON = flow/config.tcl flow/common.tcl $(FUNC_SDC)
SIGNOFF_CONFIG = signoff/$(DESIGN).toml

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export BUILD_DIR = $(BUILD)
export THREADS

.PHONY: synth floorplan pdn scan place cts route check early test tool-versions clean FORCE

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_1_floorplan.odb
pdn: $(BUILD)/2_2_pdn.odb
scan: $(BUILD)/2_3_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
route: $(BUILD)/5_route.odb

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

# Placement, scan stitching and timing repair
$(BUILD)/3_place.stamp: $(BUILD)/2_3_scan.odb FORCE
	$(call stamp,$@,$(BUILD)/2_3_scan.odb flow/3_place.tcl $(FLOW_COMMON))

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

# Checks
check: $(BUILD)/5_route.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/5_route.def --floorplan $(BUILD)/2_1_floorplan.def

early: $(BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def

test:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) route
	$(MAKE) early
	$(MAKE) check

tool-versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
