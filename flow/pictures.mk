# Pictures of the routed slice and top (make pictures), redrawn from the final DEFs on every
# call. The PNGs in runs/ are copies of these.

PICTURES        := build/pictures
PICTURE_WIDTH   := 900
PICTURE_OPACITY := 0.6

# Each level is drawn three times as wide as kept and then scaled down, because the GUI
# leaves out cells under about a pixel high. The wires are laid over the cells at
# PICTURE_OPACITY, so the cells stay visible under dense routing.
#
# $(call routed-picture,NAME,DEF,LEFS)
routed-picture = test -f $(2) || { echo "pictures: no routed layout $(2)"; exit 1; }; \
	DEF_FILE=$(2) MACRO_LEFS="$(3)" IMAGE_WIDTH=$$(( 3 * $(PICTURE_WIDTH) )) \
	  CELLS_IMAGE=$(PICTURES)/$(1).cells.png WIRES_IMAGE=$(PICTURES)/$(1).wires.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit -threads 2 flow/routed_image.tcl \
	  > $(PICTURES)/$(1).log 2>&1 || { tail -n 5 $(PICTURES)/$(1).log; exit 1; }; \
	magick $(PICTURES)/$(1).cells.png \
	  \( $(PICTURES)/$(1).wires.png -transparent black -channel A -evaluate multiply $(PICTURE_OPACITY) +channel \) \
	  -compose over -composite -resize $(PICTURE_WIDTH)x -alpha off -colors 256 -strip PNG8:$(PICTURES)/$(1).png; \
	echo "$(PICTURES)/$(1).png from $(2)"

.PHONY: pictures pictures-eco

pictures:
	mkdir -p $(PICTURES)
	@$(call routed-picture,atu_top_routed,$(TOP_BUILD)/6_final.def,$(TOP_VIEWS)/atu_slice.lef)
	@$(call routed-picture,atu_slice_routed,$(SLICE_BUILD)/6_final.def,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef)

# The ECO top's spine, with the credit patch's cells highlighted
ECO_PICTURE_AREA := 150 84 290 150

pictures-eco:
	mkdir -p $(PICTURES)
	test -f $(TOP_ECO)/6_final.def || { echo "pictures: no routed ECO top"; exit 1; }
	DEF_FILE=$(TOP_ECO)/6_final.def SLICE_LEF=$(TOP_ECO_VIEWS)/atu_slice.lef IMAGE_AREA="$(ECO_PICTURE_AREA)" \
	  IMAGE_WIDTH=2000 IMAGE_FILE=$(PICTURES)/atu_top_eco_spine.full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit -threads 2 flow/eco/picture.tcl > $(PICTURES)/atu_top_eco_spine.log 2>&1 \
	  || { tail -n 5 $(PICTURES)/atu_top_eco_spine.log; exit 1; }
	magick $(PICTURES)/atu_top_eco_spine.full.png -resize 1000x -colors 256 -strip PNG8:$(PICTURES)/atu_top_eco_spine.png
	@echo "$(PICTURES)/atu_top_eco_spine.png from $(TOP_ECO)/6_final.def"
