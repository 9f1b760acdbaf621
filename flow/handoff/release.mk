# digests of the final layouts, to compare one release's build with another's
RELEASE_LAYOUTS = build/efpga_tile/final/efpga_tile.odb build/efpga_tile/final/efpga_tile.gds \
	build/efpga_top/final/efpga_top.odb build/efpga_top/final/efpga_top.gds build/efpga_top/final/efpga_top.v

# every stage's output of both levels in flow order, with the tile's views that the top reads
STAGE_LAYOUTS = build/efpga_tile/synth/efpga_tile.v \
	$(foreach stage,1_floorplan 2_pins 3_pdn 4_scan 5_global 6_stitch 7_repair 8_placed 9_cts 10_groute 11_route 12_eco,build/efpga_tile/$(stage).odb) \
	build/efpga_tile/final/efpga_tile.odb build/efpga_tile/final/efpga_tile.gds \
	build/efpga_tile/views/efpga_tile.lef $(foreach corner,SS TT FF,build/efpga_tile/views/efpga_tile_$(corner).lib) \
	build/efpga_top/synth/efpga_top.v \
	$(foreach stage,2_floorplan 3_pdn 4_place 5_cts 6_groute 7_route 7_trim 8_eco,build/efpga_top/$(stage).odb) \
	build/efpga_top/final/efpga_top.odb build/efpga_top/final/efpga_top.v build/efpga_top/final/efpga_top.gds
STAGE_LIST = build/stage_digests.txt
DIGESTS ?= runs/digests/release_1.5.txt

.PHONY: release-digests stage-digests stage-compare

release-digests:
	python3 flow/common/provenance.py
	python3 flow/handoff/digest.py $(RELEASE_LAYOUTS)

# The list opens with the build's tools and processor as comment lines, which the comparison skips.
stage-digests:
	python3 flow/common/provenance.py --comment > $(STAGE_LIST).new
	python3 flow/handoff/digest.py $(STAGE_LAYOUTS) >> $(STAGE_LIST).new || { cat $(STAGE_LIST).new; rm $(STAGE_LIST).new; exit 1; }
	mv $(STAGE_LIST).new $(STAGE_LIST)
	cat $(STAGE_LIST)

stage-compare:
	python3 flow/handoff/digest.py --compare $(DIGESTS) $(STAGE_LAYOUTS)
