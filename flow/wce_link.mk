.PHONY: link-synth link-floorplan link-global-place link-place link-views

LINK_BUILD := build/wce_link
LINK_THREADS ?= 4
LINK_STAGE := flow/common/stage.sh
LINK_STAMPS := $(LINK_BUILD)/stamps
LINK_LOGS := $(LINK_BUILD)/logs

LINK_RTL := $(addprefix rtl/common/,wce_pkg.sv wce_sync.sv wce_reset_sync.sv wce_clock_gate.sv wce_clock_mux.sv wce_clock_switch.sv) \
            $(sort $(wildcard rtl/link/*.sv))
LINK_SDC := $(wildcard constraints/wce_link/*.sdc)
LINK_COMMON := $(wildcard flow/common/*.tcl)

# The platform's list is repeated here because a command-line value replaces
# it. DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them.
LINK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

LINK_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(LINK_BUILD) \
            FLOW_SDC=constraints/wce_link/full_rate.sdc FLOW_VTS="LVT RVT SLVT" \
            FLOW_DONT_USE="$(LINK_DONT_USE)"
LINK_OPENROAD := env $(LINK_ENV) openroad -exit -no_init -no_splash

# Runs one OpenROAD stage: NAME, SCRIPT, INPUT DATABASE, OUTPUT DATABASE.
define link_stage
FLOW_THREADS=$(LINK_THREADS) $(LINK_STAGE) -n $(1) -s $(LINK_STAMPS)/$(1) -l $(LINK_LOGS)/$(1).log \
  -o $(LINK_BUILD)/$(4) -i $(LINK_BUILD)/$(3) -i flow/wce_link/$(2) \
  $(addprefix -i ,$(LINK_COMMON) $(LINK_SDC)) -- $(LINK_OPENROAD) flow/wce_link/$(2)
endef

# SYNTHESIS
link-synth:
	@$(LINK_STAGE) -n 1_synth -s $(LINK_STAMPS)/1_synth -l $(LINK_LOGS)/1_synth.log \
	  -o $(LINK_BUILD)/1_synth.odb \
	  $(addprefix -i ,$(LINK_RTL) flow/wce_link/config.mk flow/common/orfs_synth.sh $(LINK_SDC)) -- \
	  flow/common/orfs_synth.sh flow/wce_link/config.mk $(LINK_BUILD)/orfs $(LINK_BUILD) $(LINK_THREADS) \
	  DONT_USE_CELLS="$(LINK_DONT_USE)"

# FLOORPLAN, TAPS, POWER GRID, SCAN FLOPS
link-floorplan: link-synth
	@$(call link_stage,2_1_floorplan,floorplan.tcl,1_synth.odb,2_1_floorplan.odb)
	@$(call link_stage,2_2_taps,taps.tcl,2_1_floorplan.odb,2_2_taps.odb)
	@$(call link_stage,2_3_pdn,pdn.tcl,2_2_taps.odb,2_3_pdn.odb)
	@$(call link_stage,2_4_scan,scan.tcl,2_3_pdn.odb,2_4_scan.odb)

# GLOBAL PLACEMENT AND CHAINS
link-global-place: link-floorplan
	@$(call link_stage,3_1_global_place,place.tcl,2_4_scan.odb,3_1_global_place.odb)
	@$(call link_stage,3_2_stitch,stitch.tcl,3_1_global_place.odb,3_2_stitch.odb)

# TIMING REPAIR, DETAILED PLACEMENT, REPORTS BY MODE
link-place: link-global-place
	@$(call link_stage,3_3_detail_place,detail_place.tcl,3_2_stitch.odb,3_3_detail_place.odb)
	@for mode in full_rate half_rate scan_shift; do \
	  FLOW_MODE=$$mode $(call link_stage,place_$$mode,report.tcl,3_3_detail_place.odb,reports/place_$$mode.figures); \
	done
	@$(call link_stage,picture,picture.tcl,3_3_detail_place.odb,reports/placement_boxes.txt)
	@$(PYTHON_EXE) flow/common/layout_png.py $(LINK_BUILD)/reports/placement_boxes.txt $(LINK_BUILD)/wce_link_placed.png

# ABSTRACT VIEWS OF THE PLACED PARTITION
link-views: link-place
	@for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner $(call link_stage,views_$$corner,views.tcl,3_3_detail_place.odb,views/wce_link_$$corner.lib); \
	done
