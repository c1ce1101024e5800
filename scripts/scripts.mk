.PHONY: check-floorplan-link check-floorplan-top four-state rate-switch scan-shift-link check-port-buffers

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
# RATE_SWITCH_NETLIST puts a partition netlist in place of its RTL, and
# RATE_SWITCH_ARGS adds plusargs to the run (+full_high_ps=450 is a bad input).
RATE_SWITCH_NETLIST ?=
RATE_SWITCH_ARGS ?=

rate-switch:
	scripts/rate_switch.sh $(if $(RATE_SWITCH_NETLIST),-n $(RATE_SWITCH_NETLIST)) $(if $(RATE_SWITCH_ARGS),-a "$(RATE_SWITCH_ARGS)")

# SCAN SHIFT THROUGH THE PARTITION CHAINS
scan-shift-link: link-place
	scripts/scan_shift.sh -d build/wce_link/3_3_detail_place.odb -l build/wce_link/logs/3_2_stitch.log

# OWN CHECKS ON THE ROUTED LEVELS
.PHONY: check-floorplan-link-final check-floorplan-top-final rate-switch-netlist \
        scan-shift-link-final scan-shift-top-final

check-floorplan-link-final: link-final
	scripts/check_floorplan.sh build/wce_link/final.odb flow/wce_link/targets.tcl

check-floorplan-top-final: top-final
	scripts/check_floorplan.sh build/wce_top/final.odb flow/wce_top/targets.tcl

rate-switch-netlist: link-final
	scripts/rate_switch.sh -n build/wce_link/final.v

scan-shift-link-final: link-final
	scripts/scan_shift.sh -d build/wce_link/final.odb -l build/wce_link/logs/3_2_stitch.log

scan-shift-top-final: top-final
	scripts/scan_shift.sh -t -d build/wce_top/final.odb -l build/wce_top/logs/3_2_stitch.log \
	  -P build/wce_link/final.odb -L build/wce_link/logs/3_2_stitch.log

# SCOPE OF THE TOP'S PORT-BUFFER ITEM
# Reads the top's sign-off output. PORT_BUFFERS_BAD names a script from
# tests/cases that writes a changed copy of it, which is checked instead.
PORT_BUFFERS_OUT ?= build/signoff/wce_top
PORT_BUFFERS_BAD ?=

check-port-buffers:
	$(if $(PORT_BUFFERS_BAD),$(PYTHON_EXE) $(PORT_BUFFERS_BAD) $(PORT_BUFFERS_OUT) build/port_buffers_bad && \
	  $(PYTHON_EXE) scripts/check_port_buffers.py build/port_buffers_bad,$(PYTHON_EXE) scripts/check_port_buffers.py $(PORT_BUFFERS_OUT))

# SIGN-OFF
# Both levels are rebuilt as their inputs require and signed off, the
# partition first, because the top's levels check reads its run. Every own
# check then runs, and the target fails at the end if any step failed.
OWN_CHECKS := check-floorplan-link-final check-floorplan-top-final four-state rate-switch \
              rate-switch-netlist scan-shift-link-final scan-shift-top-final flat-timing clock-trees \
              check-port-buffers

signoff:
	@failed=""; \
	for step in link-signoff top-signoff $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"
