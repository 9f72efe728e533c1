# Scan enable timing of the ECO top and the 150 MHz grade's top

# Sign-off's shift mode holds scan_en at 1. The ECO's added constraints
# time scan_en from both clocks and cut each clock's arrival at the other
# clock's scan enable pins. This check traces scan_en to every scan enable
# pin at the top, times each from its own clock at both corners on
# sign-off's parasitics, and shows that the two false paths cut the other
# clock's arrivals and nothing else. Every net of scan_en's tree must have
# parasitics, and a net without them must have neither a load nor a wire.
SCAN_ENABLE_SDC ?= $(FLAT_SDC_$(TOP_BLOCK))
SCAN_ENABLE_BAD = $(CHECKS_DIR)/scan_enable_bad
SCAN_ENABLE_STRIPPED = $(SCAN_ENABLE_BAD)/$(SLOW_CORNER).spef

# One session a corner, which fails with a line of its own on a time-out:
# corner, Liberty, parasitics and constraints
scan_enable = ( CORNER=$(1) LIBERTY="$(2) $(CHECKS_TILE_VIEWS)/lmm_tile_$(1).lib" TOP_NETLIST=$(TOP_NETLIST) \
    TOP_SPEF=$(3) TOP_DEF=$(TOP_DEF) SDC="$(4)" timeout $(CHECKS_TIMEOUT) $(PNR) scripts/scan_enable.tcl; \
    status=$$?; test $$status -ne 124 || echo "scan_enable: FAIL, no verdict at $(1) within $(CHECKS_TIMEOUT) s"; exit $$status )

# Only the ECO top and the grade's top are built with the patched sources,
# whose checks read the added constraints
SCAN_ENABLE_TOPS := lmm_top_eco lmm_top_150
need_eco_top = @test -n "$(filter $(TOP_BLOCK),$(SCAN_ENABLE_TOPS))" || { echo "scan-enable: FAIL, this check is for \
    $(SCAN_ENABLE_TOPS), give one of them as TOP_BLOCK"; false; }

.PHONY: scan-enable scan-enable-bad
scan-enable:
	$(need_eco_top)
	$(call check_run,scan_enable_slow,$(call scan_enable,slow,$(SLOW_LIBS),$(TOP_SPEF_DIR)/$(SLOW_CORNER).spef,$(SCAN_ENABLE_SDC)))
	$(call check_run,scan_enable_fast,$(call scan_enable,fast,$(FAST_LIBS),$(TOP_SPEF_DIR)/$(FAST_CORNER).spef,$(SCAN_ENABLE_SDC)))

# ECO constraints without the input delays of scan_en from pclk, which leave
# the pclk scan flops without a timed arrival, and the slow corner's
# parasitics without those of scan_en's own net
scan-enable-bad:
	$(need_eco_top)
	@mkdir -p $(SCAN_ENABLE_BAD)
	python3 tests/cases/scan_enable/make_bad.py constraints/lmm_top_eco.sdc $(SCAN_ENABLE_BAD)/lmm_top_eco.sdc
	$(call check_bad,scan_enable_bad,$(call scan_enable,slow,$(SLOW_LIBS),$(TOP_SPEF_DIR)/$(SLOW_CORNER).spef,$(filter-out \
	    constraints/lmm_top_eco.sdc,$(SCAN_ENABLE_SDC)) $(SCAN_ENABLE_BAD)/lmm_top_eco.sdc),"FAIL  pclk: [0-9]* of [0-9]* scan enable pins without a setup path from scan_en launched by pclk")
	python3 tests/cases/scan_enable/strip_parasitics.py $(TOP_SPEF_DIR)/$(SLOW_CORNER).spef $(SCAN_ENABLE_STRIPPED) scan_en
	$(call check_bad,scan_enable_parasitics_bad,$(call scan_enable,slow,$(SLOW_LIBS),$(SCAN_ENABLE_STRIPPED),$(SCAN_ENABLE_SDC)), \
	    "FAIL  net scan_en driven by input port scan_en .* lies on scan_en's tree and has no parasitics")
