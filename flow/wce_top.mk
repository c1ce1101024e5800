.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-final top-gds top-signoff top-outline-53

TOP_BUILD := build/wce_top
TOP_THREADS ?= 7
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs

# The routed partition's abstract and Liberty views, from make
# link-final-views. The placed views of make link-views serve the early
# checks (TOP_VIEWS=build/wce_link/views TOP_LINK_ODB=build/wce_link/3_3_detail_place.odb).
TOP_VIEWS ?= build/wce_link/final_views
TOP_VIEW_FILES = $(TOP_VIEWS)/wce_link.lef $(TOP_VIEWS)/wce_link_SS.lib $(TOP_VIEWS)/wce_link_FF.lib
TOP_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
TOP_LINK_ODB ?= build/wce_link/final.odb

TOP_RTL = $(wildcard rtl/common/*.sv rtl/model/*.sv) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := $(wildcard constraints/wce_top/*.sdc constraints/wce_top/*.tcl) flow/wce_top/flow.sdc
TOP_COMMON := $(wildcard flow/common/*.tcl) flow/wce_top/session.tcl

# The platform's list is repeated because a command-line value replaces it.
# DFFHQx4 and DFFLQx4 have no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Each session reads the partition's view of every corner that it loads:
# flow/wce_top/session.tcl puts the corner in place of %CORNER%.
TOP_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(TOP_BUILD) \
           FLOW_SDC=flow/wce_top/flow.sdc FLOW_VTS="LVT RVT SLVT" \
           FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_EXTRA_LIBS="$(TOP_MACRO_LIB) $(TOP_VIEWS)/wce_link_%CORNER%.lib" \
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
	  $(addprefix -i ,$(TOP_RTL) $(TOP_BUILD)/wce_link_blackbox.v $(TOP_VIEW_FILES) flow/wce_top/config.mk flow/wce_top/synth.sdc flow/wce_top/synth.sh flow/common/orfs_synth.sh) -- \
	  flow/wce_top/synth.sh $(TOP_BUILD) $(TOP_VIEWS) $(TOP_BUILD)/wce_link_blackbox.v $(TOP_THREADS) "$(TOP_DONT_USE)"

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

# CLOCK TREE, SCAN CLOCK OF THE PARTITIONS, REPAIR IN FUNCTION AND SHIFT
# The scan clock stage is matched at the fast corner and reads its view.
top-cts: top-place
	$(call top_stage,4_1_cts,cts.tcl,3_3_detail_place.odb,4_1_cts.odb)
	$(call top_stage,4_1_scan_clock,scan_clock.tcl,4_1_cts.odb,4_1_scan_clock.odb,$(TOP_VIEWS)/wce_link_FF.lib)
	$(call top_stage,4_2_cts_repair,cts_repair.tcl,4_1_scan_clock.odb,4_2_cts_repair.odb,flow/wce_top/phy_hold.tcl)
	$(call top_stage,4_3_scan_repair,scan_repair.tcl,4_2_cts_repair.odb,4_3_scan_repair.odb,flow/wce_top/phy_hold.tcl)

# GLOBAL ROUTE AND CONGESTION MAP
top-groute: top-cts
	$(call top_stage,5_1_global_route,global_route.tcl,4_3_scan_repair.odb,5_1_global_route.odb,flow/eco/eco_round.tcl flow/wce_top/phy_hold.tcl)
	$(PYTHON_EXE) flow/wce_top/picture.py $(TOP_BUILD)/reports/congestion_boxes.txt $(TOP_BUILD)/wce_top_congestion.png 1800
	@grep -qx 'overflow=0' $(TOP_BUILD)/reports/global_route.figures || \
	  { echo "top-groute: global route overflows, see $(TOP_BUILD)/wce_top_congestion.png"; exit 1; }

# DETAILED ROUTE, SHIFT HOLD ECO, FUNCTIONAL ECO, CLOSING HOLD, TIE, SETUP AND SLEW ECOS ON THE ROUTED WIRES
top-route: top-groute
	$(call top_stage,5_2_detail_route,detail_route.tcl,5_1_global_route.odb,5_2_detail_route.odb)
	$(call top_stage,5_3_shift_eco,shift_eco.tcl,5_2_detail_route.odb,5_3_shift_eco.odb,flow/eco/eco_round.tcl flow/eco/extract.tcl flow/wce_top/phy_hold.tcl)
	$(call top_stage,5_3_eco,eco.tcl,5_3_shift_eco.odb,5_3_eco.odb,flow/eco/eco_round.tcl flow/eco/extract.tcl flow/wce_top/phy_hold.tcl)
	$(call top_stage,5_4_hold_eco,hold_eco.tcl,5_3_eco.odb,5_4_hold_eco.odb,flow/wce_top/hold_round.tcl flow/eco/eco_round.tcl flow/eco/extract.tcl flow/wce_top/phy_hold.tcl flow/wce_top/far_ties.tcl flow/wce_top/slow_inputs.tcl)
	$(call top_stage,5_5_tie_eco,tie_eco.tcl,5_4_hold_eco.odb,5_5_tie_eco.odb,flow/eco/eco_round.tcl flow/wce_top/far_ties.tcl)
	$(call top_stage,5_6_setup_eco,setup_eco.tcl,5_5_tie_eco.odb,5_6_setup_eco.odb,flow/eco/eco_round.tcl flow/eco/extract.tcl flow/wce_top/phy_hold.tcl)
	$(call top_stage,5_7_slew_eco,slew_eco.tcl,5_6_setup_eco.odb,5_7_slew_eco.odb,flow/eco/eco_round.tcl flow/eco/extract.tcl flow/wce_top/phy_hold.tcl flow/wce_top/slow_inputs.tcl)

# FILL, FINAL DATABASE, EXTRACTION, REPORTS BY MODE AND CORNER
top-final: top-route
	FLOW_THREADS=$(TOP_THREADS) flow/common/stage.sh -n top-6_1_finish -s $(TOP_STAMPS)/6_1_finish -l $(TOP_LOGS)/6_1_finish.log \
	  -o $(TOP_BUILD)/final.odb -o $(TOP_BUILD)/final.def -o $(TOP_BUILD)/final.v -o $(TOP_BUILD)/final.spef \
	  -i $(TOP_BUILD)/5_7_slew_eco.odb -i flow/wce_top/finish.tcl $(addprefix -i ,$(TOP_COMMON) $(TOP_VIEW_FILES)) -- \
	  $(TOP_OPENROAD) flow/wce_top/finish.tcl
	for mode in full_rate half_rate scan_shift; do for corner in SS FF; do \
	  FLOW_MODE=$$mode FLOW_CORNER=$$corner FLOW_STAGE=final \
	  $(call top_stage,final_$${mode}_$$corner,report.tcl,final.spef,reports/final_$${mode}_$$corner.figures,$(TOP_LINK_ODB) $(TOP_VIEWS)/wce_link_$$corner.lib); \
	done; done

# GDS
# The partition's own GDS is merged in. The register file has a LEF and no
# layout in the kit, so its cells are allowed to stay empty.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(TOP_PLATFORM)/lef/fakeregfile_128x64.lef $(TOP_VIEWS)/wce_link.lef
TOP_GDS_CELLS := $(foreach vt,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) build/wce_link/final.gds

top-gds: top-final
	flow/common/stage.sh -n top-6_2_technology -s $(TOP_STAMPS)/6_2_technology -l $(TOP_LOGS)/6_2_technology.log \
	  -o $(TOP_BUILD)/wce_top.lyt $(addprefix -i ,$(TOP_PLATFORM)/KLayout/asap7.lyt $(TOP_LEFS)) -- \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/wce_top.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	flow/common/stage.sh -n top-6_3_gds -s $(TOP_STAMPS)/6_3_gds -l $(TOP_LOGS)/6_3_gds.log -o $(TOP_BUILD)/final.gds \
	  $(addprefix -i ,$(TOP_BUILD)/final.def $(TOP_BUILD)/wce_top.lyt $(TOP_GDS_CELLS)) -- \
	  env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=wce_top -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$(TOP_BUILD)/final.gds \
	  -rd tech_file=$(TOP_BUILD)/wce_top.lyt -r $(FLOW_HOME)/util/def2stream.py
	flow/common/stage.sh -n top-routed_picture -s $(TOP_STAMPS)/routed_picture -l $(TOP_LOGS)/routed_picture.log \
	  -o $(TOP_BUILD)/wce_top_routed.png $(addprefix -i ,$(TOP_BUILD)/final.gds flow/wce_link/routed_png.py) -- \
	  $(PYTHON_EXE) flow/wce_link/routed_png.py $(TOP_BUILD)/final.gds $(TOP_BUILD)/wce_top_routed.png 1800

# SIGN-OFF
top-signoff: top-gds
	signoff run signoff/wce_top.toml -j $(TOP_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/wce_top

# OUTLINE AT 53%, TRIAL
# Placement and global route of the outline that 53% gives (plan, Outline at
# 53%), in a build folder of its own. OUTLINE_M6=open gives the partition's
# abstract its real M6 shapes in place of the whole-block obstruction.
OUTLINE_BUILD := build/wce_top_outline_53
OUTLINE_M6 ?= closed
OUTLINE_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(OUTLINE_BUILD) FLOW_SDC=flow/wce_top/flow.sdc \
               FLOW_VTS="LVT RVT SLVT" FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_THREADS=$(TOP_THREADS) \
               FLOW_EXTRA_LIBS="$(TOP_MACRO_LIB) $(OUTLINE_BUILD)/views/wce_link_%CORNER%.lib" \
               FLOW_LINK_ODB=$(TOP_LINK_ODB)

top-outline-53:
	mkdir -p $(OUTLINE_BUILD)/views $(OUTLINE_BUILD)/logs
	cp build/wce_link/final_views/wce_link_*.lib $(OUTLINE_BUILD)/views/
	if [ "$(OUTLINE_M6)" = open ]; then \
	  TRIAL_LINK_ODB=$(TOP_LINK_ODB) TRIAL_EXACT_LEF=$(OUTLINE_BUILD)/wce_link_exact.lef \
	    openroad -exit -no_init -no_splash flow/wce_top/outline_53/exact_abstract.tcl > $(OUTLINE_BUILD)/logs/abstract.log && \
	  $(PYTHON_EXE) flow/wce_top/outline_53/open_m6.py build/wce_link/final_views/wce_link.lef \
	    $(OUTLINE_BUILD)/wce_link_exact.lef $(OUTLINE_BUILD)/views/wce_link.lef; \
	else cp build/wce_link/final_views/wce_link.lef $(OUTLINE_BUILD)/views/; fi
	$(MAKE) top-synth TOP_BUILD=$(OUTLINE_BUILD) TOP_VIEWS=$(OUTLINE_BUILD)/views
	for stage in outline_53/floorplan taps pdn outline_53/pins scan outline_53/place stitch detail_place picture outline_53/global_route; do \
	  echo "top-outline-53: $$stage"; \
	  env $(OUTLINE_ENV) openroad -exit -no_init -no_splash flow/wce_top/$$stage.tcl > $(OUTLINE_BUILD)/logs/$$(basename $$stage).log 2>&1 || \
	    { tail -20 $(OUTLINE_BUILD)/logs/$$(basename $$stage).log; exit 1; }; \
	done
	$(PYTHON_EXE) flow/wce_top/picture.py $(OUTLINE_BUILD)/reports/placement_boxes.txt $(OUTLINE_BUILD)/placed.png 1800
	$(PYTHON_EXE) flow/wce_top/picture.py $(OUTLINE_BUILD)/reports/congestion_boxes.txt $(OUTLINE_BUILD)/congestion.png 1800
	cat $(OUTLINE_BUILD)/reports/outline_trial.figures
