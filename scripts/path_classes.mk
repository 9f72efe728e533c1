# Worst paths by class

# One level and stage a run, for example
#   make path-classes LEVEL=lmm_top_150 STAGE=place
# The figures and the worst path of each class go to PATH_CLASSES_DIR.
LEVEL ?= lmm_top_150
STAGE ?= place
PATH_CLASSES_DIR ?= $(BUILD)/path_classes
PATH_CLASSES_BAD = $(PATH_CLASSES_DIR)/bad

path_classes = BLOCK=$(1) BUILD_DIR=$(BUILD)/$(1) TILE_VIEWS=$(call tile_views_of,$(1)) STAGE=$(2) \
    TABLE=$(3).txt PATHS=$(3).rpt $(4) $(PNR) scripts/path_classes.tcl

.PHONY: path-classes path-classes-bad
path-classes:
	@mkdir -p $(PATH_CLASSES_DIR)
	@echo "path-classes: $(LEVEL) at $(STAGE)"
	@set -o pipefail; if $(call path_classes,$(LEVEL),$(STAGE),$(PATH_CLASSES_DIR)/$(LEVEL)_$(STAGE)) 2>&1 \
	    | tee $(PATH_CLASSES_DIR)/$(LEVEL)_$(STAGE).log; then \
	    echo "path-classes: $(LEVEL) at $(STAGE) done, see $(PATH_CLASSES_DIR)/$(LEVEL)_$(STAGE).txt"; else \
	    echo "path-classes: $(LEVEL) at $(STAGE) FAILED, see $(PATH_CLASSES_DIR)/$(LEVEL)_$(STAGE).log"; false; fi

# Bad inputs, each of which must stop the run: a class whose pins match
# nothing, and the tile's classes without the scan outputs, whose budget the
# input tightens until they fail, so that failing endpoints lie in no class
path_classes_bad = \
	@if $(call path_classes,$(2),place,$(PATH_CLASSES_BAD)/$(1),EXTRA_CLASSES=tests/cases/path_classes/$(1).tcl) \
	    > $(PATH_CLASSES_BAD)/$(1).log 2>&1; then \
	    echo "path-classes: $(1) FAILED, the run passed a bad input"; false; \
	elif grep -q $(3) $(PATH_CLASSES_BAD)/$(1).log; then \
	    grep $(3) $(PATH_CLASSES_BAD)/$(1).log | head -3; \
	    echo "path-classes: $(1) passed, the run refused the bad input"; \
	else \
	    tail -8 $(PATH_CLASSES_BAD)/$(1).log; \
	    echo "path-classes: $(1) FAILED, the run failed for another reason"; false; \
	fi

path-classes-bad:
	@mkdir -p $(PATH_CLASSES_BAD)
	@echo "path-classes: bad inputs, each of which must fail"
	$(call path_classes_bad,no_match,lmm_top_150,"pins u_tile4/stall match nothing")
	$(call path_classes_bad,drop_scan_out,lmm_tile_150,"failing endpoints lie in no class")
