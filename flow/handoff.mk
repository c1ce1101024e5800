.PHONY: handoff handoff-views handoff-sdc handoff-copies handoff-phy handoff-check

# HAND-OFF VIEWS
# Everything is written from the final databases of both levels, by default
# those of this checkout's build. Another run is named on the command line,
# for example make handoff TOP_BUILD=... LINK_BUILD=... HANDOFF_TOP_RUN=route_15
# HANDOFF_LINK_RUN=route_7. The run names go into every generated file. The
# top is read with the partition views that it was built and signed off with.
HANDOFF := build/handoff
HANDOFF_TOP_RUN ?= unnamed
HANDOFF_LINK_RUN ?= unnamed
HANDOFF_THREADS ?= 4
HANDOFF_LINK_VIEWS ?= $(LINK_BUILD)/final_views
HANDOFF_STAMPS := $(HANDOFF)/stamps
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := full_rate half_rate scan_shift

HANDOFF_LINK_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(LINK_BUILD) FLOW_VTS="LVT RVT SLVT" \
                    FLOW_DONT_USE="$(LINK_DONT_USE)" FLOW_THREADS=$(HANDOFF_THREADS) \
                    HANDOFF_LEVEL=wce_link HANDOFF_DIR=$(HANDOFF) HANDOFF_RUN=$(HANDOFF_LINK_RUN)
HANDOFF_TOP_ENV := FLOW_COMMON=flow/common FLOW_BUILD=$(TOP_BUILD) FLOW_VTS="LVT RVT SLVT" \
                   FLOW_DONT_USE="$(TOP_DONT_USE)" FLOW_THREADS=$(HANDOFF_THREADS) \
                   FLOW_EXTRA_LIBS="$(TOP_MACRO_LIB) $(HANDOFF_LINK_VIEWS)/wce_link_%CORNER%.lib" \
                   HANDOFF_LEVEL=wce_top HANDOFF_DIR=$(HANDOFF) HANDOFF_RUN=$(HANDOFF_TOP_RUN)
HANDOFF_LINK_INPUTS := $(LINK_BUILD)/final.odb $(LINK_BUILD)/final.spef $(wildcard flow/common/*.tcl)
HANDOFF_TOP_INPUTS := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(wildcard flow/common/*.tcl) \
                      flow/wce_top/session.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LINK_VIEWS)/wce_link_$(corner).lib)

# Runs one stage: NAME, OUTPUTS, INPUTS, COMMAND. Further options for
# stage.sh may stand in the shell variable extra.
define handoff_stage
flow/common/stage.sh -n handoff-$(1) -s $(HANDOFF_STAMPS)/$(1) -l $(HANDOFF_LOGS)/$(1).log \
  $(addprefix -o ,$(2)) $(addprefix -i ,$(3)) $$extra -- $(4)
endef

handoff: handoff-views handoff-sdc handoff-copies handoff-phy

# LIBERTY AND ABSTRACT
# One corner a session. The abstract is written in the slow session.
handoff-views:
	@for corner in $(HANDOFF_CORNERS); do \
	  extra=""; \
	  [ $$corner = SS ] && extra="-o $(HANDOFF)/wce_link/wce_link.lef"; \
	  $(call handoff_stage,views_wce_link_$$corner,$(HANDOFF)/wce_link/wce_link_$$corner.lib,$(HANDOFF_LINK_INPUTS) flow/handoff/views.tcl constraints/wce_link/views.sdc,\
	    env $(HANDOFF_LINK_ENV) FLOW_CORNER=$$corner openroad -exit -no_init -no_splash flow/handoff/views.tcl) || exit 1; \
	  [ $$corner = SS ] && extra="-o $(HANDOFF)/wce_top/wce_top.lef"; \
	  $(call handoff_stage,views_wce_top_$$corner,$(HANDOFF)/wce_top/wce_top_$$corner.lib,$(HANDOFF_TOP_INPUTS) flow/handoff/views.tcl constraints/wce_top/views.sdc,\
	    env $(HANDOFF_TOP_ENV) FLOW_CORNER=$$corner openroad -exit -no_init -no_splash flow/handoff/views.tcl) || exit 1; \
	done

# STANDALONE CONSTRAINTS BY MODE AND CORNER
# The partition's first, because the top's name its measured module clock.
handoff-sdc:
	@extra=""; for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_stage,sdc_wce_link_$${mode}_$$corner,$(HANDOFF)/wce_link/sdc/$${mode}_$$corner.sdc,\
	    $(HANDOFF_LINK_INPUTS) flow/handoff/write_sdc.tcl constraints/wce_link/$$mode.sdc,\
	    env $(HANDOFF_LINK_ENV) FLOW_MODE=$$mode FLOW_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/wce_link/sdc/$${mode}_$$corner.sdc \
	    openroad -exit -no_init -no_splash flow/handoff/write_sdc.tcl) || exit 1; \
	  $(call handoff_stage,sdc_wce_top_$${mode}_$$corner,$(HANDOFF)/wce_top/sdc/$${mode}_$$corner.sdc,\
	    $(HANDOFF_TOP_INPUTS) flow/handoff/write_sdc.tcl $(TOP_SDC) $(HANDOFF)/wce_link/sdc/$${mode}_$$corner.figures,\
	    env $(HANDOFF_TOP_ENV) FLOW_MODE=$$mode FLOW_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/wce_top/sdc/$${mode}_$$corner.sdc \
	    HANDOFF_LINK_FIGURES=$(HANDOFF)/wce_link/sdc/$${mode}_$$corner.figures \
	    openroad -exit -no_init -no_splash flow/handoff/write_sdc.tcl) || exit 1; \
	done; done

# GDS, NETLIST AND PARASITICS
# The kit has one extraction rule set, so the SPEF of every corner is the
# same extraction, copied under each corner's name.
handoff-copies:
	@extra=""; $(call handoff_stage,copies_wce_link,$(addprefix $(HANDOFF)/wce_link/wce_link,.gds .v _SS.spef _TT.spef _FF.spef _copies.txt),\
	  $(LINK_BUILD)/final.gds $(LINK_BUILD)/final.v $(LINK_BUILD)/final.spef flow/handoff/copy.sh,\
	  flow/handoff/copy.sh $(LINK_BUILD) $(HANDOFF)/wce_link wce_link $(HANDOFF_LINK_RUN))
	@extra=""; $(call handoff_stage,copies_wce_top,$(addprefix $(HANDOFF)/wce_top/wce_top,.gds .v _SS.spef _TT.spef _FF.spef _copies.txt),\
	  $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef flow/handoff/copy.sh,\
	  flow/handoff/copy.sh $(TOP_BUILD) $(HANDOFF)/wce_top wce_top $(HANDOFF_TOP_RUN))

# PHY BLACK BOX AND SOUTH PIN ORDER
# The pin table and the constraints are small and go to handoff/ in the
# checkout as well, where they are kept under version control.
handoff-phy: handoff-sdc
	@extra=""; $(call handoff_stage,pins,$(HANDOFF)/wce_top/pins.txt,$(TOP_BUILD)/final.odb flow/handoff/pins.tcl,\
	  env HANDOFF_ODB=$(TOP_BUILD)/final.odb HANDOFF_PINS=$(HANDOFF)/wce_top/pins.txt \
	  openroad -exit -no_init -no_splash flow/handoff/pins.tcl)
	@extra=""; $(call handoff_stage,phy,$(HANDOFF)/phy/wce_top_phy.v $(HANDOFF)/phy/south_pins.txt,\
	  $(HANDOFF)/wce_top/pins.txt $(TOP_BUILD)/final.v signoff/wce_top.limits.toml signoff/wce_top.toml doc/interface.rst flow/handoff/phy_view.py \
	  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/wce_top/sdc/$(mode)_$(corner).sdc $(HANDOFF)/wce_link/sdc/$(mode)_$(corner).figures)),\
	  $(PYTHON_EXE) flow/handoff/phy_view.py --handoff $(HANDOFF) --netlist $(TOP_BUILD)/final.v \
	  --limits signoff/wce_top.limits.toml --limits signoff/wce_top.toml --run $(HANDOFF_TOP_RUN) --link-run $(HANDOFF_LINK_RUN))
	@mkdir -p handoff/wce_link handoff/wce_top handoff/phy
	@cp $(HANDOFF)/wce_link/sdc/*.sdc handoff/wce_link/
	@cp $(HANDOFF)/wce_top/sdc/*.sdc handoff/wce_top/
	@cp $(HANDOFF)/phy/wce_top_phy.v $(HANDOFF)/phy/south_pins.txt handoff/phy/
	@echo "handoff: views in $(HANDOFF), constraints and PHY view copied to handoff/"

# CHECK OF THE VIEWS
# Reads the top's views back as a user would and times its ports against
# the sign-off run's. HANDOFF_BAD names a bad input from tests/cases.
HANDOFF_SIGNOFF_TOP ?= build/signoff/wce_top
HANDOFF_BAD ?=

handoff-check:
	scripts/handoff_check.sh -d $(HANDOFF) -s $(HANDOFF_SIGNOFF_TOP) -n $(TOP_BUILD)/final.v \
	  $(if $(HANDOFF_BAD),-b $(HANDOFF_BAD))
