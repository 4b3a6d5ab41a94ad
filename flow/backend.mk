# clock tree, routing, fill, GDS and hand-off views
# LAYOUT_DIR holds place.odb and every later stage; each stage starts from the database of the one before.
LAYOUT_DIR ?= $(PNR_DIR)
KLAYOUT    ?= klayout
VIEWS      := $(LAYOUT_DIR)/views
CORNERS    := slow typ fast
MODES      := func shift mbist

.PHONY: cts route eco final gds views views-update clock-report spare-leaves spare-leaves-fails spare-leaves-root-fails \
  gds-xor gds-xor-fails image units-image

$(BUILD)/stamps/cts: FORCE
	@$(STAMP) $@ flow/cts.tcl flow/clock_spares.tcl flow/clock_trunk.tcl flow/clock_sinks.tcl flow/read_corners.tcl flow/modes.tcl
$(BUILD)/stamps/route: FORCE
	@$(STAMP) $@ flow/route.tcl flow/clock_branches.tcl flow/clock_sinks.tcl flow/read_corners.tcl flow/modes.tcl
$(BUILD)/stamps/eco: FORCE
	@$(STAMP) $@ flow/eco.tcl flow/clock_branches.tcl flow/clock_sinks.tcl flow/read_corners.tcl flow/modes.tcl
$(BUILD)/stamps/finish: FORCE
	@$(STAMP) $@ flow/finish.tcl flow/read_corners.tcl
$(BUILD)/stamps/views: FORCE
	@$(STAMP) $@ flow/views.tcl

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/place.odb $(BUILD)/stamps/cts $(BUILD)/stamps/constraints
	OUT=$(LAYOUT_DIR) $(PNR_RUN) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1 || (tail -20 $(LAYOUT_DIR)/cts.log; false)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/cts.odb $(BUILD)/stamps/route
	OUT=$(LAYOUT_DIR) $(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1 || (tail -20 $(LAYOUT_DIR)/route.log; false)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/route.odb $(BUILD)/stamps/eco
	OUT=$(LAYOUT_DIR) $(PNR_RUN) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1 || (tail -20 $(LAYOUT_DIR)/eco.log; false)

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def &: $(LAYOUT_DIR)/eco.odb $(BUILD)/stamps/finish
	OUT=$(LAYOUT_DIR) $(PNR_RUN) flow/finish.tcl > $(LAYOUT_DIR)/finish.log 2>&1 || (tail -20 $(LAYOUT_DIR)/finish.log; false)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	$(KLAYOUT) -zz -r flow/gds.py -rd source=$< -rd target=$@ > $(LAYOUT_DIR)/gds.log 2>&1 || (tail -20 $(LAYOUT_DIR)/gds.log; false)

# one session a corner; the LEF and the netlist come with the slow one
$(VIEWS)/xse_top_%.lib $(VIEWS)/xse_top_%.spef $(VIEWS)/xse_top_%_clock.txt &: $(LAYOUT_DIR)/final.odb $(BUILD)/stamps/views
	@mkdir -p $(VIEWS)
	OUT=$(LAYOUT_DIR) CORNER=$* $(PNR_RUN) flow/views.tcl > $(VIEWS)/$*.log 2>&1 || (tail -20 $(VIEWS)/$*.log; false)
$(VIEWS)/xse_top.lef $(VIEWS)/xse_top.v: $(VIEWS)/xse_top_slow.lib ;

$(VIEWS)/xse_top_%.sdc: $(VIEWS)/xse_top_slow.spef $(BUILD)/stamps/constraints $(BUILD)/stamps/views
	OUT=$(LAYOUT_DIR) CORNER=slow MODE=$* $(PNR_RUN) flow/views.tcl > $(VIEWS)/$*_sdc.log 2>&1 || (tail -20 $(VIEWS)/$*_sdc.log; false)

$(LAYOUT_DIR)/clock_report_final.txt: $(VIEWS)/xse_top_slow.spef $(VIEWS)/xse_top_fast.spef flow/clock_report.tcl
	OUT=$(LAYOUT_DIR) STAGE=final SPEF_DIR=$(VIEWS) $(PNR_RUN) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_report.log 2>&1 || (tail -20 $(LAYOUT_DIR)/clock_report.log; false)

$(LAYOUT_DIR)/placement.png: $(LAYOUT_DIR)/final.def flow/image_units.py
	$(KLAYOUT) -zz -r flow/image_units.py -rd source=$< -rd target=$@ > $(LAYOUT_DIR)/image_units.log 2>&1 || (tail -20 $(LAYOUT_DIR)/image_units.log; false)

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.gds flow/image.py
	$(KLAYOUT) -zz -r flow/image.py -rd source=$< -rd target=$@ > $(LAYOUT_DIR)/image.log 2>&1 || (tail -20 $(LAYOUT_DIR)/image.log; false)

cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
final: $(LAYOUT_DIR)/final.odb
gds: $(LAYOUT_DIR)/final.gds
VIEW_FILES := $(VIEWS)/xse_top.lef $(VIEWS)/xse_top.v \
              $(foreach corner,$(CORNERS),$(VIEWS)/xse_top_$(corner).lib $(VIEWS)/xse_top_$(corner).spef) \
              $(foreach mode,$(MODES),$(VIEWS)/xse_top_$(mode).sdc)
views: $(LAYOUT_DIR)/final.gds $(VIEW_FILES)
	@! grep -l -e '$(CURDIR)' -e '$(realpath $(LAYOUT_DIR))' $(filter %.lef %.lib %.sdc,$(VIEW_FILES)) || \
	  (echo "views: the files above name a build path"; false)

clock-report: $(LAYOUT_DIR)/clock_report_final.txt

# the nearest clock leaf with room for each spare group and root gate around it; a pair
# without one fails
$(LAYOUT_DIR)/spare_leaves.txt: $(LAYOUT_DIR)/final.odb flow/spare_leaves.tcl
	OUT=$(LAYOUT_DIR) $(PNR_RUN) flow/spare_leaves.tcl > $(LAYOUT_DIR)/spare_leaves.log 2>&1 || \
	  (rm -f $@; tail -20 $(LAYOUT_DIR)/spare_leaves.log; false)
spare-leaves: $(LAYOUT_DIR)/spare_leaves.txt
	@grep "^spare leaves" $<

# the same report must fail when the leaves have to stand within 10 um
spare-leaves-fails: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(BUILD)/spare_leaves_fails
	@ln -sf $(abspath $(LAYOUT_DIR)/final.odb) $(BUILD)/spare_leaves_fails/final.odb
	@OUT=$(BUILD)/spare_leaves_fails NEAR=10 $(PNR_RUN) flow/spare_leaves.tcl > $(BUILD)/spare_leaves_fails/spare_leaves.log 2>&1; \
	  status=$$?; grep "^spare leaves" $(BUILD)/spare_leaves_fails/spare_leaves.log; \
	  test $$status -ne 0 || { echo "spare-leaves-fails: the report passed with leaves required within 10 um"; exit 1; }; \
	  grep -q "pairs have no leaf with room within 10 um" $(BUILD)/spare_leaves_fails/spare_leaves.log || \
	    { echo "spare-leaves-fails: the report failed for another reason"; exit 1; }; \
	  echo "spare-leaves-fails: the report fails as it should"

# the same report must fail when a spare flip-flop takes its clock from a root gate
ROOT_GATE ?= u_front_gate.u_icg
spare-leaves-root-fails: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(LAYOUT_DIR)/spare_leaves_root
	START=$(LAYOUT_DIR)/final.odb OUT=$(LAYOUT_DIR)/spare_leaves_root GATE=$(ROOT_GATE) $(PNR_RUN) tests/spares/clock_from_root.tcl \
	  > $(LAYOUT_DIR)/spare_leaves_root/clock_from_root.log 2>&1 || (tail -20 $(LAYOUT_DIR)/spare_leaves_root/clock_from_root.log; false)
	@grep "^clock_from_root" $(LAYOUT_DIR)/spare_leaves_root/clock_from_root.log
	@OUT=$(LAYOUT_DIR)/spare_leaves_root $(PNR_RUN) flow/spare_leaves.tcl > $(LAYOUT_DIR)/spare_leaves_root/spare_leaves.log 2>&1; \
	  status=$$?; grep -e "^spare leaves" -e "are on no leaf" $(LAYOUT_DIR)/spare_leaves_root/spare_leaves.log; \
	  test $$status -ne 0 || { echo "spare-leaves-root-fails: the report passed with a spare flip-flop on a root gate"; exit 1; }; \
	  grep -q "spare flip-flops in use are on no leaf" $(LAYOUT_DIR)/spare_leaves_root/spare_leaves.log || \
	    { echo "spare-leaves-root-fails: the report failed for another reason"; exit 1; }; \
	  echo "spare-leaves-root-fails: the report fails as it should"

# A metal-only fix leaves every layer below Metal1 as release 2.0 drew it. The layers are
# the kit's, and the XOR runs on the flattened layouts in tiles.
LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CELL_LEF         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
PYTHON_EXE       ?= python3
GDS_XOR           = $(PYTHON_EXE) flow/gds_xor.py --base $(PNR_DIR)/final.gds --properties $(LAYER_PROPERTIES) --threads 4

gds-xor: $(LAYOUT_DIR)/final.gds
	$(GDS_XOR) --eco $(LAYOUT_DIR)/final.gds --report $(LAYOUT_DIR)/gds_xor.txt

# the XOR must fail on a copy of the GDS with one standard cell moved by a site
gds-xor-fails: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(LAYOUT_DIR)/gds_xor_fails
	$(PYTHON_EXE) tests/gds/move_cell.py $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/gds_xor_fails/moved.gds $(CELL_LEF)
	@$(GDS_XOR) --eco $(LAYOUT_DIR)/gds_xor_fails/moved.gds > $(LAYOUT_DIR)/gds_xor_fails/gds_xor.log 2>&1; \
	  status=$$?; cat $(LAYOUT_DIR)/gds_xor_fails/gds_xor.log; \
	  test $$status -eq 1 || { echo "gds-xor-fails: the XOR exited $$status with a cell moved"; exit 1; }; \
	  for layer in Activ.drawing GatPoly.drawing Cont.drawing; do \
	    grep -q "^gds xor: $$layer .* differs" $(LAYOUT_DIR)/gds_xor_fails/gds_xor.log || \
	      { echo "gds-xor-fails: $$layer did not differ"; exit 1; }; \
	  done; \
	  echo "gds-xor-fails: the XOR fails as it should"

image: $(LAYOUT_DIR)/final.png
units-image: $(LAYOUT_DIR)/placement.png

# The committed abstract and timing models are renewed from a release run's views, and the
# sign-off command holds them to the views that it finds built.
views-update: views
	cp $(VIEWS)/xse_top.lef $(foreach corner,$(CORNERS),$(VIEWS)/xse_top_$(corner).lib) views/
