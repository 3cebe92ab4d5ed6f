# LAYOUT PICTURE
# runs/placed.png is drawn from the placed DEF: cell density per square micron, macros in blue.
PICTURE_DEF ?= $(BUILD)/flow/results/asap7/albacore_duc/base/3_place.def
PICTURE_LEFS = $(foreach lef,asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,--lef $(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)

.PHONY: picture routed-picture

picture:
	python3 scripts/placement_map.py --def $(PICTURE_DEF) $(PICTURE_LEFS) --out runs/placed.png

# runs/routed.png is the same map of the final DEF, with the tree, repair and hold cells.
ROUTED_PICTURE_DEF ?= $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.def

routed-picture:
	python3 scripts/placement_map.py --def $(ROUTED_PICTURE_DEF) $(PICTURE_LEFS) --out runs/routed.png

# runs/clock_trunk.png shows the trunks of a final DEF built with the trunk script of commit 0fb9818.
TRUNK_PICTURE_DEF ?= $(BUILD)/flow/results/asap7/albacore_duc/base/6_final.def

.PHONY: trunk-picture
trunk-picture:
	python3 scripts/trunk_map.py --def $(TRUNK_PICTURE_DEF) --out runs/clock_trunk.png
