# layout picture for the README, from the repaired database once it exists
PICTURE_DB = $(firstword $(wildcard $(BUILD_DIR)/repair.odb $(BUILD_DIR)/final.odb $(BUILD_DIR)/route.odb) $(BUILD_DIR)/place.odb)

.PHONY: readme-picture
readme-picture: $(BUILD_DIR)/readme.png

INPUTS_readme_picture = $(PICTURE_DB) flow/readme_picture.tcl flow/readme_picture.py $(SETTINGS)

$(BUILD_DIR)/readme_picture.txt: $(BUILD_DIR)/readme_picture.sums
	$(call run,PICTURE_DB=$(PICTURE_DB) PICTURE_DUMP=$@ $(LAYOUT) flow/readme_picture.tcl,readme_picture)

$(BUILD_DIR)/readme.png: $(BUILD_DIR)/readme_picture.txt
	$(call run,python3 flow/readme_picture.py $< $@,readme_png)
	@tail -1 $(BUILD_DIR)/readme_png.log
