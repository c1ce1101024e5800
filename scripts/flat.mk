.PHONY: flat-timing clock-trees

# FLAT TIMING AND ROUTED TREES
# Both read the sign-off outputs of the two levels, which must be built
# first. FLAT_BAD names a bad input from tests/cases, applied to a copy.
FLAT_LINK_OUT ?= build/signoff/wce_link
FLAT_TOP_OUT ?= build/signoff/wce_top
FLAT_BAD ?=

flat-timing:
	scripts/flat_timing.sh -l $(FLAT_LINK_OUT) -t $(FLAT_TOP_OUT) \
	  $(if $(FLAT_BAD),-b $(FLAT_BAD))

clock-trees:
	scripts/clock_trees.sh -l $(FLAT_LINK_OUT) -t $(FLAT_TOP_OUT) $(if $(FLAT_BAD),-b $(FLAT_BAD))
