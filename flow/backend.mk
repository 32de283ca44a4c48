# Back end of a level: clock tree, routing, finish, views, sign-off and ECO

# The Makefile includes this file ahead of its own first target.
.DEFAULT_GOAL := all

.PHONY: cts-slice route-slice finish-slice views-slice views-slice-placed signoff-slice

backend_inputs = flow/common/setup.tcl flow/common/corners.tcl $(wildcard flow/$(1)/backend/*.tcl) \
  constraints/$(1).sdc build/kit.stamp $(wildcard $(LAYOUT_HOOKS)/estimates.tcl $(LAYOUT_HOOKS)/repair.tcl $(LAYOUT_HOOKS)/clock_tree.tcl $(LAYOUT_HOOKS)/$(1)_*.tcl) $(block_views_$(1))

# Clock tree and routing
build/%/8_cts.inputs: build/%/7_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/cts.tcl $(call backend_inputs,$*)
build/%/9_global_route.inputs: build/%/8_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/global_route.tcl $(call backend_inputs,$*)
build/%/10_route.inputs: build/%/9_global_route.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/route.tcl $(call backend_inputs,$*)

build/%/11_vt.inputs: build/%/10_route.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/vt_recovery.tcl $(call backend_inputs,$*)
build/%/12_eco.inputs: build/%/11_vt.odb FORCE
	@scripts/stamp.sh $@ $< flow/common/eco.tcl $(call backend_inputs,$*)

build/%/8_cts.odb: build/%/8_cts.inputs
	$(call layout_env,$*) $(call layout,flow/common/cts.tcl,build/$*/8_cts.log)
build/%/9_global_route.odb: build/%/9_global_route.inputs
	$(call layout_env,$*) $(call layout,flow/common/global_route.tcl,build/$*/9_global_route.log)
build/%/10_route.odb: build/%/10_route.inputs
	$(call layout_env,$*) $(call layout,flow/common/route.tcl,build/$*/10_route.log)
build/%/11_vt.odb: build/%/11_vt.inputs
	$(call layout_env,$*) VT_FROM=10_route VT_STAGE=11_vt $(call layout,flow/common/vt_recovery.tcl,build/$*/11_vt.log)
	$(call layout_env,$*) VT_FROM=10_route VT_STAGE=11_vt SIGNOFF_MODE=shift \
	  $(call layout,flow/common/vt_recovery.tcl,build/$*/11_vt_shift.log)
build/%/12_eco.odb: build/%/12_eco.inputs
	$(call layout_env,$*) $(call layout,flow/common/eco.tcl,build/$*/12_eco.log)

# Finish
# The final database comes from the ECO after threshold recovery, or from
# another stage that FINAL_FROM names. Later rules name the database and not the DEF
# that the same recipe writes: make remade a second target of the group that
# another rule reached, whenever the stamp before it had been checked.
FINAL_FROM ?= 12_eco

build/%/final.inputs: build/%/$(FINAL_FROM).odb FORCE
	@scripts/stamp.sh $@ $< flow/common/finish.tcl $(call backend_inputs,$*)

build/%/final.odb build/%/final.def &: build/%/final.inputs
	$(call layout_env,$*) FINAL_FROM=$(FINAL_FROM) $(call layout,flow/common/finish.tcl,build/$*/final.log)

# The platform's layer map is used in place, and the macros, which have no
# layout, stay empty cells.
build/%/final.gds: build/%/final.odb flow/common/stream.py build/kit.stamp
	klayout -zz -r flow/common/stream.py -rd def_file=build/$*/final.def -rd gds_file=$@ \
	  -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="build/kit/lef/tech.lef build/kit/lef/cells_R.lef build/kit/lef/cells_L.lef build/kit/lef/fakeram_256x64.lef" \
	  -rd gds_files="build/kit/gds/cells_R.gds build/kit/gds/cells_L.gds" \
	  -rd allow_empty="fakeram_.*" > build/$*/stream.log 2>&1 || { tail -n 20 build/$*/stream.log; exit 1; }
	tail -n 3 build/$*/stream.log

build/%/final.png: build/%/final.odb flow/common/route_picture.tcl
	QT_QPA_PLATFORM=offscreen KIT_DIR=build/kit DEF_FILE=build/$*/final.def IMAGE_FILE=$(abspath $@) \
	  openroad -no_splash -gui -exit flow/common/route_picture.tcl > build/$*/final_picture.log 2>&1

cts-slice: build/atu_slice/8_cts.odb
route-slice: build/atu_slice/10_route.odb
finish-slice: build/atu_slice/final.odb build/atu_slice/final.gds build/atu_slice/final.png

# Views for the top
# Abstract and one timing model a corner, each corner in a session of its
# own, from the constraints less set_driving_cell, which the model would
# otherwise count into every arc.
slice_views_env = LEVEL=atu_slice KIT_DIR=build/kit VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_SDC=$(2)/atu_slice.sdc \
  VIEW_SPEF=$(3) CORNER=$(4)

build/atu_slice/views/atu_slice.sdc build/atu_slice/views_placed/atu_slice.sdc: constraints/atu_slice.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

build/atu_slice/views/atu_slice.lef build/atu_slice/views/atu_slice_SS.lib build/atu_slice/views/atu_slice_SS.insertion &: build/atu_slice/final.odb \
  build/atu_slice/views/atu_slice.sdc flow/common/views.tcl
	$(call slice_views_env,build/atu_slice/final.odb,build/atu_slice/views,build/atu_slice/final.spef,SS) \
	  $(call layout,flow/common/views.tcl,build/atu_slice/views/SS.log)
build/atu_slice/views/atu_slice_%.lib build/atu_slice/views/atu_slice_%.insertion: build/atu_slice/final.odb build/atu_slice/views/atu_slice.sdc flow/common/views.tcl
	$(call slice_views_env,build/atu_slice/final.odb,build/atu_slice/views,build/atu_slice/final.spef,$*) \
	  $(call layout,flow/common/views.tcl,build/atu_slice/views/$*.log)

build/atu_slice/views_placed/atu_slice.lef build/atu_slice/views_placed/atu_slice_SS.lib build/atu_slice/views_placed/atu_slice_SS.insertion &: build/atu_slice/7_place.odb \
  build/atu_slice/views_placed/atu_slice.sdc flow/common/views.tcl
	$(call slice_views_env,build/atu_slice/7_place.odb,build/atu_slice/views_placed,,SS) \
	  $(call layout,flow/common/views.tcl,build/atu_slice/views_placed/SS.log)
build/atu_slice/views_placed/atu_slice_%.lib build/atu_slice/views_placed/atu_slice_%.insertion: build/atu_slice/7_place.odb build/atu_slice/views_placed/atu_slice.sdc \
  flow/common/views.tcl
	$(call slice_views_env,build/atu_slice/7_place.odb,build/atu_slice/views_placed,,$*) \
	  $(call layout,flow/common/views.tcl,build/atu_slice/views_placed/$*.log)

views-slice: $(addprefix build/atu_slice/views/,atu_slice.lef $(foreach corner,SS TT FF,atu_slice_$(corner).lib atu_slice_$(corner).insertion))
views-slice-placed: $(addprefix build/atu_slice/views_placed/,atu_slice.lef $(foreach corner,SS TT FF,atu_slice_$(corner).lib atu_slice_$(corner).insertion))

# Sign-off
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-slice: build/atu_slice/final.odb build/atu_slice/final.gds
	signoff run signoff/atu_slice.toml -j 8 $(SIGNOFF_FLAGS) --out build/so_slice \
	  > build/atu_slice/signoff.log 2>&1 || true
	tail -n 40 build/atu_slice/signoff.log
	grep -q '^SIGNOFF PASS' build/atu_slice/signoff.log

