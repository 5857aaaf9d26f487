# ============================================================================
# pictures.mk : layout pictures of the routed block for doc/
# ============================================================================
PICTURES      ?= $(OUT)/pictures
PICTURE_RUN   ?= commit $(shell git describe --always --dirty 2>/dev/null)
PICTURE_NAMES := layout density clock_tree
PICTURE_LIB   := flow/pictures/layout_data.py flow/pictures/canvas.py

.PHONY: pictures

$(PICTURES)/%.png: flow/pictures/%.py $(PICTURE_LIB) $(OUT)/$(LAYOUT).def $(SETUP)/setup.tcl
	@mkdir -p $(@D)
	$(PYTHON) flow/pictures/$*.py --def $(OUT)/$(LAYOUT).def --setup $(SETUP)/setup.json --run "$(PICTURE_RUN)" --out $@

pictures: $(foreach name,$(PICTURE_NAMES),$(PICTURES)/$(name).png)
	cp $^ doc/
