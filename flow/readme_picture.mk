# README PICTURE
# The base's final layout, about 800 pixels wide, from its GDS with fill. The picture is committed, so the target
# is run by hand after a release build.
README_PICTURE ?= doc/images/layout_small.png

.PHONY: readme-picture

readme-picture: base-design $(BUILD)/final/$(DESIGN).gds scripts/readme_picture.py
	@$(call run,readme_picture,klayout -zz -r scripts/readme_picture.py -rd gds=$(BUILD)/final/$(DESIGN).gds \
	  -rd output=$(README_PICTURE))
	@test -s $(README_PICTURE) || (echo "no picture written: $(README_PICTURE)"; exit 1)
