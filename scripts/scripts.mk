.PHONY: check-floorplan-link check-floorplan-top four-state rate-switch scan-shift-link

# FLOORPLAN AND SCAN TARGETS
# The placed databases by default. Any later database of the same level can
# be given instead, for example the routed one.
FLOORPLAN_LINK_ODB ?= build/wce_link/3_2_stitch.odb
FLOORPLAN_TOP_ODB ?= build/wce_top/3_3_detail_place.odb

check-floorplan-link: link-global-place
	scripts/check_floorplan.sh $(FLOORPLAN_LINK_ODB) flow/wce_link/targets.tcl

check-floorplan-top: top-place
	scripts/check_floorplan.sh $(FLOORPLAN_TOP_ODB) flow/wce_top/targets.tcl

# CONTROL OUTPUTS AFTER RESET
four-state:
	scripts/four_state.sh

# RATE SWITCH UNDER TRAFFIC
# RATE_SWITCH_NETLIST puts a partition netlist in place of its RTL.
RATE_SWITCH_NETLIST ?=

rate-switch:
	scripts/rate_switch.sh $(if $(RATE_SWITCH_NETLIST),-n $(RATE_SWITCH_NETLIST))

# SCAN SHIFT THROUGH THE PARTITION CHAINS
scan-shift-link: link-place
	scripts/scan_shift.sh -d build/wce_link/3_3_detail_place.odb -l build/wce_link/logs/3_2_stitch.log
