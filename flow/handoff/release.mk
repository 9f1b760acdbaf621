# digests of the final layouts, to compare one release's build with another's
RELEASE_LAYOUTS = build/efpga_tile/final/efpga_tile.odb build/efpga_tile/final/efpga_tile.gds \
	build/efpga_top/final/efpga_top.odb build/efpga_top/final/efpga_top.gds build/efpga_top/final/efpga_top.v

.PHONY: release-digests

release-digests:
	python3 flow/handoff/digest.py $(RELEASE_LAYOUTS)
