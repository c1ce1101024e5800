# Magnesite-WCE build
# Each area of the flow keeps its rules in its own fragment.

.PHONY: all model bench lint synth place signoff ci clean

all: place

include flow/wce_link.mk
include flow/wce_top.mk
include model/model.mk
include tb/bench.mk
include scripts/scripts.mk
include scripts/flat.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
# Sources, bench, coverage and mutants of both levels, the partition through global
# placement held to its floorplan and scan targets, and the constraints of
# both levels before routing. The three groups run side by side.
CI_BUILD := build/ci

.PHONY: ci ci-link-flow ci-link-function ci-top-function

ci:
	$(MAKE) -j3 ci-link-flow ci-link-function ci-top-function

ci-link-flow:
	$(MAKE) link-global-place
	@# Utilization is left to the routed database (make check-floorplan-link-final),
	@# where the plan's 58% applies: the placed one has no tree, repair or hold cells.
	scripts/check_floorplan.sh build/wce_link/3_2_stitch.odb flow/wce_link/targets.tcl \
	  outline slvt partitions macros channels keepouts pins chains routing_layers
	signoff run signoff/wce_link.toml -j 3 --early build/wce_link/3_2_stitch.odb --out $(CI_BUILD)/wce_link.early
	$(MAKE) link-views
	$(MAKE) top-synth TOP_VIEWS=build/wce_link/views
	signoff run signoff/wce_top.toml -j 3 -D views=build/wce_link/views --early build/wce_top/1_synth.v --out $(CI_BUILD)/wce_top.early

ci-link-function:
	signoff run signoff/wce_link.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/wce_link

ci-top-function:
	signoff run signoff/wce_top.toml -j 4 --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/wce_top
