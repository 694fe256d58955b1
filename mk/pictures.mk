# Layout pictures of the routed levels for the documents. The routed DEFs
# are read as they are, not rebuilt: make signoff builds them.

PICTURE_TOOL ?= openroad

.PHONY: pictures

pictures: doc/images/bpi_tile_routed.png doc/images/garfish_bpi_routed.png

# $(call layout_picture,DEF,LEFS,PNG,UM_PER_PIXEL,LOG)
define layout_picture
	test -f $(1) || { echo "$(1) is not built"; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_LEFS="$(2)" PICTURE_PNG=$(3) \
	  PICTURE_RESOLUTION=$(4) $(PICTURE_TOOL) -exit scripts/layout_picture.tcl > $(5) 2>&1 \
	  || { tail -20 $(5); exit 1; }
endef

doc/images/bpi_tile_routed.png: FORCE
	$(call layout_picture,$(TILE_BUILD)/6_final.def,$(TECH_LEF) $(SC_LEF),$@,0.15,$(TILE_BUILD)/logs/picture.log)

doc/images/garfish_bpi_routed.png: FORCE
	$(call layout_picture,$(TOP_BUILD)/6_final.def,$(TECH_LEF) $(SC_LEF) $(RAM_LEF) $(TILE_LEF),$@,1.0,$(TOP_BUILD)/logs/picture.log)
