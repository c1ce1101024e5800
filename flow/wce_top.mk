.PHONY: top-synth top-floorplan top-place top-groute

TOP_BUILD := build/wce_top
TOP_THREADS ?= 4
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs

# The partition's abstract and Liberty views, from make link-views.
TOP_VIEWS ?= build/wce_link/views
TOP_VIEW_FILES := $(TOP_VIEWS)/wce_link.lef $(TOP_VIEWS)/wce_link_SS.lib
TOP_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TOP_LINK_ODB ?= build/wce_link/3_3_detail_place.odb

TOP_RTL = $(wildcard rtl/common/*.sv rtl/model/*.sv) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/wce_top/*.sdc constraints/wce_top/*.tcl) flow/wce_top/flow.sdc
TOP_COMMON := $(wildcard flow/common/*.tcl)

# The platform's list is repeated because a command-line value replaces it.
# DFFHQx4 and DFFLQx4 have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TOP_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(TOP_BUILD) \
           FLOW_SDC=flow/wce_top/flow.sdc FLOW_VTS="LVT RVT SLVT" \
           FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_EXTRA_LIBS="$(TOP_MACRO_LIB) $(TOP_VIEWS)/wce_link_SS.lib" \
           FLOW_LINK_ODB=$(TOP_LINK_ODB)
TOP_OPENROAD := env $(TOP_ENV) openroad -exit -no_init -no_splash

# Runs one OpenROAD stage: NAME, SCRIPT, INPUT DATABASE, OUTPUT, and any
# further inputs.
define top_stage
FLOW_THREADS=$(TOP_THREADS) flow/common/stage.sh -n top-$(1) -s $(TOP_STAMPS)/$(1) -l $(TOP_LOGS)/$(1).log \
  -o $(TOP_BUILD)/$(4) -i $(TOP_BUILD)/$(3) -i flow/wce_top/$(2) \
  $(addprefix -i ,$(TOP_COMMON) $(TOP_SDC) $(TOP_VIEW_FILES) $(5)) -- $(TOP_OPENROAD) flow/wce_top/$(2)
endef

# SYNTHESIS
top-synth:
	flow/common/stage.sh -n top-blackbox -s $(TOP_STAMPS)/blackbox -l $(TOP_LOGS)/blackbox.log \
	  -o $(TOP_BUILD)/wce_link_blackbox.v -i $(TOP_VIEWS)/wce_link.lef -i flow/wce_top/blackbox.py -- \
	  $(PYTHON_EXE) flow/wce_top/blackbox.py $(TOP_VIEWS)/wce_link.lef $(TOP_BUILD)/wce_link_blackbox.v
	flow/common/stage.sh -n top-1_synth -s $(TOP_STAMPS)/1_synth -l $(TOP_LOGS)/1_synth.log \
	  -o $(TOP_BUILD)/1_synth.odb \
	  $(addprefix -i ,$(TOP_RTL) $(TOP_BUILD)/wce_link_blackbox.v $(TOP_VIEW_FILES) flow/wce_top/config.mk flow/wce_top/synth.sdc flow/common/orfs_synth.sh) -- \
	  flow/common/orfs_synth.sh flow/wce_top/config.mk $(TOP_BUILD)/orfs $(TOP_BUILD) $(TOP_THREADS) \
	  LINK_VIEWS=$(CURDIR)/$(TOP_VIEWS) LINK_BLACKBOX=$(CURDIR)/$(TOP_BUILD)/wce_link_blackbox.v DONT_USE_CELLS="$(TOP_DONT_USE)"

# FLOORPLAN, TAPS, POWER GRID, PINS, SCAN FLOPS
top-floorplan: top-synth
	$(call top_stage,2_1_floorplan,floorplan.tcl,1_synth.odb,2_1_floorplan.odb)
	$(call top_stage,2_2_taps,taps.tcl,2_1_floorplan.odb,2_2_taps.odb)
	$(call top_stage,2_3_pdn,pdn.tcl,2_2_taps.odb,2_3_pdn.odb)
	$(call top_stage,2_4_pins,pins.tcl,2_3_pdn.odb,2_4_pins.odb)
	$(call top_stage,2_5_scan,scan.tcl,2_4_pins.odb,2_5_scan.odb)

# PLACEMENT, CHAINS, REPAIR, REPORTS PER MODE
top-place: top-floorplan
	$(call top_stage,3_1_global_place,place.tcl,2_5_scan.odb,3_1_global_place.odb)
	$(call top_stage,3_2_stitch,stitch.tcl,3_1_global_place.odb,3_2_stitch.odb)
	$(call top_stage,3_3_detail_place,detail_place.tcl,3_2_stitch.odb,3_3_detail_place.odb)
	for mode in full_rate half_rate scan_shift; do \
	  FLOW_MODE=$$mode $(call top_stage,place_$$mode,report.tcl,3_3_detail_place.odb,reports/place_$$mode.figures,$(TOP_LINK_ODB)); \
	done
	$(call top_stage,picture,picture.tcl,3_3_detail_place.odb,reports/placement_boxes.txt)
	$(PYTHON_EXE) flow/wce_top/picture.py $(TOP_BUILD)/reports/placement_boxes.txt $(TOP_BUILD)/wce_top_placed.png 1800

# GLOBAL ROUTE AND CONGESTION MAP
top-groute: top-place
	$(call top_stage,5_1_global_route,global_route.tcl,3_3_detail_place.odb,5_1_global_route.odb)
	$(PYTHON_EXE) flow/wce_top/picture.py $(TOP_BUILD)/reports/congestion_boxes.txt $(TOP_BUILD)/wce_top_congestion.png 1800
	@grep -qx 'overflow=0' $(TOP_BUILD)/reports/global_route.figures || \
	  { echo "top-groute: global route overflows, see $(TOP_BUILD)/wce_top_congestion.png"; exit 1; }
