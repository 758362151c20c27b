# Pictures of merged layouts

GDS_PICTURE_WIDTH ?= 2400
GDS_PICTURE_README_WIDTH ?= 1600

# Picture of the routed engine with its slices, for the README
.PHONY: engine-gds-picture
engine-gds-picture: build/engine/final.gds
	@mkdir -p build/engine/reports build/engine/logs
	$(GDS_RUN) flow/gds_picture.py build/engine/final.gds build/engine/reports/final_gds.png $(GDS_PICTURE_WIDTH) tse_engine \
	  > build/engine/logs/gds_picture.log 2>&1 || { tail -20 build/engine/logs/gds_picture.log; exit 1; }
	@tail -1 build/engine/logs/gds_picture.log
	$(IMAGE_RESIZE) build/engine/reports/final_gds.png -resize $(GDS_PICTURE_README_WIDTH)x runs/engine_route.png
