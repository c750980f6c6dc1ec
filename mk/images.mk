# PICTURES OF THE ROUTED DATABASE

.PHONY: route-images

ROUTE_IMAGES := $(addprefix $(BUILD)/final/images/,layout.png density.png power.png floorplan.png)

route-images: $(BUILD)/final/images/floorplan.png
	@for image in $(ROUTE_IMAGES); do test -s $$image || { echo "$$image: missing or empty"; exit 1; }; done
	@ls -l $(ROUTE_IMAGES)

# The GUI session ends with status 0 even after an error, so its log is searched as well.
$(BUILD)/final/images/floorplan.png: $(BUILD)/final/par.odb flow/scripts/layout_images.tcl
	@start=$$(date +%s); \
	IMAGES_DB=$< IMAGES_DIR=$(@D) $(OPENROAD_GUI) flow/scripts/layout_images.tcl > $(BUILD)/final/images.log 2>&1 \
	  || { tail -20 $(BUILD)/final/images.log; exit 1; }; \
	echo "route-images: $$(( $$(date +%s) - start )) s"
	@! grep -E '^(\[ERROR|Error)' $(BUILD)/final/images.log
	@for image in $(ROUTE_IMAGES); do test -s $$image || { echo "$$image: missing or empty"; exit 1; }; done
