# Bad inputs that the floorplan check must reject

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
CHECK = python3 ../../../scripts/check_floorplan.py

.PHONY: test swapped_pair no_outline

test: swapped_pair no_outline

# The first pair of the row stands R0 then MY, tx_valid sits on the east
# edge and a VDD strap runs inside the first M7 band. All three must be
# reported as misses.
swapped_pair:
	@out=$$($(CHECK) swapped_pair.def 2>&1); status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$$out"; echo "swapped_pair: exit $$status, 1 expected"; exit 1; fi; \
	  echo "$$out" | grep -q "^mirrored_pairs.*MISS" || { echo "swapped_pair: pair not reported"; exit 1; }; \
	  echo "$$out" | grep -q "tx_valid on the east side" || { echo "swapped_pair: pin not reported"; exit 1; }; \
	  echo "$$out" | grep -q "^m7_shapes_in_bands.*MISS" || { echo "swapped_pair: band not reported"; exit 1; }
	@echo "swapped_pair: rejected as expected"

# Without UNITS and DIEAREA the check cannot run and must say so.
no_outline:
	@out=$$($(CHECK) no_outline.def 2>&1); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "$$out"; echo "no_outline: exit $$status, 2 expected"; exit 1; fi; \
	  echo "$$out" | grep -q "cannot check" || { echo "no_outline: no reason given"; exit 1; }
	@echo "no_outline: rejected as expected"
