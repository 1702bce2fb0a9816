# Placement picture

# Draw the stitched placement
.PHONY: place-picture
place-picture: $(RESULTS)/5_stitch.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1000 PICTURE_DB=$(RESULTS)/5_stitch.odb \
	  PICTURE_PNG=$(RESULTS)/5_stitch.png openroad -no_init -exit -threads 2 scripts/place_picture.tcl
	convert $(RESULTS)/5_stitch.png -resize 640x -colors 16 runs/pictures/placed.png

# Draw the stitched placement with the spare groups highlighted
.PHONY: spare-picture
spare-picture: $(RESULTS)/5_stitch.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1000 PICTURE_DB=$(RESULTS)/5_stitch.odb PICTURE_HIGHLIGHT='spare_*' \
	  PICTURE_PNG=$(RESULTS)/5_stitch_spares.png openroad -no_init -exit -threads 2 scripts/place_picture.tcl
	convert $(RESULTS)/5_stitch_spares.png -resize 800x -colors 32 runs/pictures/spares.png

# Draw the routed layout
.PHONY: routed-picture
routed-picture: $(RESULTS)/8_final.odb
	QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_DB=$(RESULTS)/8_final.odb \
	  PICTURE_PNG=$(RESULTS)/8_final_routed.png openroad -no_init -exit -threads 2 scripts/routed_picture.tcl
	convert $(RESULTS)/8_final_routed.png -resize 800x -colors 32 runs/pictures/routed.png
