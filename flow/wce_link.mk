.PHONY: link-synth link-floorplan link-global-place link-place link-views \
        link-cts link-route link-final link-gds link-final-views link-signoff

LINK_BUILD := build/wce_link
LINK_THREADS ?= 4
LINK_STAGE := flow/common/stage.sh
LINK_STAMPS := $(LINK_BUILD)/stamps
LINK_LOGS := $(LINK_BUILD)/logs

LINK_RTL := $(addprefix rtl/common/,wce_pkg.sv wce_sync.sv wce_reset_sync.sv wce_clock_gate.sv wce_clock_mux.sv wce_clock_switch.sv) \
            $(sort $(wildcard rtl/link/*.sv))
LINK_SDC := $(filter-out %/views.sdc %/switch.sdc,$(wildcard constraints/wce_link/*.sdc))
# The timing views are written from constraints of their own, and the rate
# switch's leg gates are timed with constraints of their own.
LINK_VIEWS_SDC := constraints/wce_link/views.sdc
LINK_SWITCH_SDC := constraints/wce_link/switch.sdc
LINK_COMMON := $(wildcard flow/common/*.tcl)

# The platform's list is repeated here because a command-line value replaces
# it. DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them.
LINK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

LINK_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(LINK_BUILD) \
            FLOW_SDC=constraints/wce_link/full_rate.sdc FLOW_VTS="LVT RVT SLVT" \
            FLOW_DONT_USE="$(LINK_DONT_USE)"
LINK_OPENROAD := env $(LINK_ENV) openroad -exit -no_init -no_splash

# Runs one OpenROAD stage: NAME, SCRIPT, INPUT DATABASE, OUTPUT DATABASE,
# and any further inputs.
define link_stage
FLOW_THREADS=$(LINK_THREADS) $(LINK_STAGE) -n $(1) -s $(LINK_STAMPS)/$(1) -l $(LINK_LOGS)/$(1).log \
  -o $(LINK_BUILD)/$(4) -i $(LINK_BUILD)/$(3) -i flow/wce_link/$(2) \
  $(addprefix -i ,$(LINK_COMMON) $(LINK_SDC) $(5)) -- $(LINK_OPENROAD) flow/wce_link/$(2)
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
	  FLOW_CORNER=$$corner $(call link_stage,views_$$corner,views.tcl,3_3_detail_place.odb,views/wce_link_$$corner.lib,$(LINK_VIEWS_SDC)); \
	done

# CLOCK TREES AND REPAIR WITH PROPAGATED CLOCKS
link-cts: link-place
	@$(call link_stage,4_1_cts,cts.tcl,3_3_detail_place.odb,4_1_cts.odb)
	@$(call link_stage,4_2_cts_repair,cts_repair.tcl,4_1_cts.odb,4_2_cts_repair.odb)
	@$(call link_stage,4_3_scan_repair,scan_repair.tcl,4_2_cts_repair.odb,4_3_scan_repair.odb)
	@for mode in full_rate half_rate; do for corner in SS FF; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_STAGE=4_3_scan_repair \
	  $(call link_stage,cts_$${mode}_$$corner,clocks.tcl,4_3_scan_repair.odb,reports/4_3_scan_repair_clocks_$${mode}_$$corner.figures); \
	done; done

# GLOBAL AND DETAILED ROUTE, HOLD ECO ON THE EXTRACTED WIRES
link-route: link-cts
	@$(call link_stage,5_1_global_route,global_route.tcl,4_3_scan_repair.odb,5_1_global_route.odb)
	@$(call link_stage,5_2_detail_route,detail_route.tcl,5_1_global_route.odb,5_2_detail_route.odb)
	@$(call link_stage,5_3_eco,eco.tcl,5_2_detail_route.odb,5_3_eco.odb,flow/eco/eco_round.tcl flow/eco/extract.tcl)

# FILL, FINAL DATABASE, EXTRACTION, REPORTS BY MODE AND CORNER
link-final: link-route
	@FLOW_THREADS=$(LINK_THREADS) $(LINK_STAGE) -n 6_1_finish -s $(LINK_STAMPS)/6_1_finish -l $(LINK_LOGS)/6_1_finish.log \
	  -o $(LINK_BUILD)/final.odb -o $(LINK_BUILD)/final.def -o $(LINK_BUILD)/final.v -o $(LINK_BUILD)/final.spef \
	  -i $(LINK_BUILD)/5_3_eco.odb -i flow/wce_link/finish.tcl $(addprefix -i ,$(LINK_COMMON)) -- \
	  $(LINK_OPENROAD) flow/wce_link/finish.tcl
	@for mode in full_rate half_rate scan_shift; do for corner in SS TT FF; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_STAGE=final \
	  $(call link_stage,final_$${mode}_$$corner,clocks.tcl,final.spef,reports/final_clocks_$${mode}_$$corner.figures); \
	done; done
	@# The leg gates of the rate switch, with both legs live: clock-gating setup
	@# and hold at each corner, which stop the flow where negative.
	@for corner in SS FF; do \
	  FLOW_CORNER=$$corner $(call link_stage,switch_gates_$$corner,switch_gates.tcl,final.spef,reports/switch_gates_$$corner.figures,$(LINK_SWITCH_SDC)); \
	done

# The leg-gate check on a bad input from tests/cases (SWITCH_BAD), outside
# the stamps: it must fail.
SWITCH_BAD ?= tests/cases/switch_gates_late_enable.sdc
.PHONY: link-switch-gates-bad
link-switch-gates-bad:
	SWITCH_BAD=$(SWITCH_BAD) FLOW_CORNER=SS FLOW_THREADS=$(LINK_THREADS) $(LINK_OPENROAD) flow/wce_link/switch_gates.tcl

# GDS
# The platform's KLayout technology gives the layer map. Its LEF paths are
# written relative to the DEF's folder, because the reader resolves them
# from there and drops the vias of any LEF it cannot find.
LINK_PLATFORM := $(FLOW_HOME)/platforms/asap7
LINK_LEFS := $(LINK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(LINK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
LINK_GDS_CELLS := $(foreach vt,L R SL,$(LINK_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

link-gds: link-final
	@$(LINK_STAGE) -n 6_2_technology -s $(LINK_STAMPS)/6_2_technology -l $(LINK_LOGS)/6_2_technology.log \
	  -o $(LINK_BUILD)/wce_link.lyt $(addprefix -i ,$(LINK_PLATFORM)/KLayout/asap7.lyt $(LINK_LEFS)) -- \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(LINK_PLATFORM)/KLayout/asap7.lyt \
	  --output $(LINK_BUILD)/wce_link.lyt --lef-files $(LINK_LEFS) --reference-dir $(LINK_BUILD)
	@$(LINK_STAGE) -n 6_3_gds -s $(LINK_STAMPS)/6_3_gds -l $(LINK_LOGS)/6_3_gds.log -o $(LINK_BUILD)/final.gds \
	  $(addprefix -i ,$(LINK_BUILD)/final.def $(LINK_BUILD)/wce_link.lyt $(LINK_GDS_CELLS)) -- \
	  klayout -zz -rd design_name=wce_link -rd in_def=$(LINK_BUILD)/final.def -rd in_files="$(LINK_GDS_CELLS)" \
	  -rd seal_file= -rd layer_map= -rd out_file=$(LINK_BUILD)/final.gds -rd tech_file=$(LINK_BUILD)/wce_link.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py
	@$(LINK_STAGE) -n routed_picture -s $(LINK_STAMPS)/routed_picture -l $(LINK_LOGS)/routed_picture.log \
	  -o $(LINK_BUILD)/wce_link_routed.png $(addprefix -i ,$(LINK_BUILD)/final.gds flow/wce_link/routed_png.py) -- \
	  $(PYTHON_EXE) flow/wce_link/routed_png.py $(LINK_BUILD)/final.gds $(LINK_BUILD)/wce_link_routed.png 1200

# VIEWS OF THE ROUTED PARTITION
# Placed views stay in views/ for the top's early runs, and the routed ones
# go to final_views/.
link-final-views: link-final
	@for corner in SS TT FF; do \
	  FLOW_CORNER=$$corner $(call link_stage,final_views_$$corner,final_views.tcl,final.spef,final_views/wce_link_$$corner.lib,$(LINK_VIEWS_SDC)); \
	done

# SIGN-OFF
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

link-signoff: link-gds link-final-views
	signoff run signoff/wce_link.toml -j $(LINK_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/wce_link
