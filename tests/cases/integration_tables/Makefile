# Bad input that the integration table generator must refuse

GENERATE = python3 ../../../scripts/integration_tables.py --run bad --commit 0000000 -o $(CURDIR)/no_pins.rst

.PHONY: test no_pins

test: no_pins

# A final DEF whose PINS section is empty. The generator must stop with
# exit 2 before it reads anything else, and write no tables.
no_pins:
	@rm -f no_pins.rst
	@out=$$($(GENERATE) --def no_pins.def 2>&1); status=$$?; \
	  if [ $$status -ne 2 ]; then echo "$$out"; echo "no_pins: exit $$status, 2 expected"; exit 1; fi; \
	  echo "$$out" | grep -q "no signal pins in no_pins.def" || { echo "$$out"; echo "no_pins: no reason given"; exit 1; }; \
	  test ! -e no_pins.rst || { echo "no_pins: tables written"; exit 1; }
	@echo "no_pins: refused as expected"
