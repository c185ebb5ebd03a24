# implementation flow: synthesis, floorplan, scan, placement and placed timing of each level
# The tool commands (SYNTH, PNR, VIEW) come from tools/tools.mk.

FLOW_LEVELS := prf_cluster hunza_prf
FLOW_MODES := func shift capture bist
RTL_COMMON := rtl/prf_pkg.sv rtl/regfile_64x64.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_sync.sv rtl/sync_cell.sv
RTL_CLUSTER := $(RTL_COMMON) $(sort $(wildcard rtl/cluster_*.sv)) rtl/prf_cluster.sv
RTL_TOP := $(RTL_COMMON) $(sort $(wildcard rtl/top_*.sv)) rtl/prf_cluster.sv rtl/hunza_prf.sv

# synthesis

build/prf_cluster/synth.v: $(RTL_CLUSTER) constraints/prf_cluster/func.sdc tools/synth.tcl
	mkdir -p build/prf_cluster
	SYNTH_TOP=prf_cluster SYNTH_OUT=build/prf_cluster SYNTH_SDC=constraints/prf_cluster/func.sdc \
	SYNTH_FILES="$(RTL_CLUSTER)" \
	$(SYNTH) > build/prf_cluster/synth.log 2>&1

build/hunza_prf/synth.v: $(RTL_TOP) constraints/hunza_prf/func.sdc tools/synth.tcl \
		build/prf_cluster/prf_cluster_slow.lib
	mkdir -p build/hunza_prf
	SYNTH_TOP=hunza_prf SYNTH_OUT=build/hunza_prf SYNTH_SDC=constraints/hunza_prf/func.sdc \
	SYNTH_FILES="$(RTL_TOP)" \
	SYNTH_BLACKBOXES=prf_cluster SYNTH_BOX_LIBS=build/prf_cluster/prf_cluster_slow.lib \
	$(SYNTH) > build/hunza_prf/synth.log 2>&1

# layout stages, each from the database of the one before

FLOW_COMMON := flow/load.tcl tools/layout_hooks.tcl flow/settings/%.tcl

build/%/2_floorplan.odb build/%/2_floorplan.def build/%/2_floorplan_unpinned.def: build/%/synth.v flow/floorplan.tcl flow/floorplan.py flow/flowdata.py flow/taps.tcl \
		flow/%/grid.tcl flow/%/pins.tcl flow/pins.py flow/pin_order.csv $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* $(PNR) -log build/$*/2_floorplan.log flow/floorplan.tcl

build/%/3_scan.odb build/%/3_scan.def: build/%/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	LEVEL=$* $(PNR) -log build/$*/3_scan.log flow/scan_swap.tcl

build/%/4_stitch.odb build/%/4_stitch.def: build/%/3_scan.odb flow/scan_stitch.tcl $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* $(PNR) -log build/$*/4_stitch.log flow/scan_stitch.tcl

build/%/5_place.odb build/%/5_place.def build/%/5_place.v: build/%/4_stitch.odb flow/place.tcl flow/chain_repeaters.py flow/port_buffers.tcl flow/port_buffers.py \
		flow/ties.tcl flow/ties.py \
		flow/threshold_recovery.tcl flow/threshold_recovery.py flow/flowdata.py $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* $(PNR) -log build/$*/5_place.log flow/place.tcl

# clock tree, routing and fill of the partition; repair at the slow and fast corners
REPAIR_CORNERS := slow fast

build/%/6_cts.odb build/%/6_cts.def: build/%/5_place.odb flow/cts.tcl flow/hold_branches.tcl flow/hold_branches.py flow/flowdata.py $(FLOW_COMMON) constraints/%/func.sdc constraints/%/shift.sdc
	LEVEL=$* CORNERS="$(REPAIR_CORNERS)" $(PNR) -log build/$*/6_cts.log flow/cts.tcl

build/%/7_groute.odb build/%/7_groute.def: build/%/6_cts.odb flow/global_route.tcl $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* CORNERS="$(REPAIR_CORNERS)" $(PNR) -log build/$*/7_groute.log flow/global_route.tcl

# detailed route, with repair on extracted wires
build/%/8_route.odb build/%/8_route.def: build/%/7_groute.odb flow/route.tcl $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* CORNERS="$(REPAIR_CORNERS)" $(PNR) -log build/$*/8_route.log flow/route.tcl

# ECO on the routed database: hold in the test mode
build/%/9_eco.odb build/%/9_eco.def: build/%/8_route.odb flow/eco.tcl flow/eco_hold.py flow/hold_branches.tcl flow/hold_branches.py flow/flowdata.py $(FLOW_COMMON) constraints/%/shift.sdc
	LEVEL=$* CORNERS="$(REPAIR_CORNERS)" $(PNR) -log build/$*/9_eco.log flow/eco.tcl

# the functional mode again, fill, and the final database, DEF and netlist
build/%/final.odb build/%/final.def build/%/final.v: build/%/9_eco.odb flow/finish.tcl flow/threshold_repair.tcl flow/threshold_repair.py \
		flow/threshold_recovery.tcl flow/threshold_recovery.py flow/flowdata.py $(FLOW_COMMON) constraints/%/func.sdc
	LEVEL=$* CORNERS="$(REPAIR_CORNERS)" $(PNR) -log build/$*/10_finish.log flow/finish.tcl

# GDS: the cells' layouts merged with the routed DEF; the macro has no layout and stays a black box
PLATFORM := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM)/lef/fakeregfile_64x64.lef
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

build/prf_cluster/final.gds: build/prf_cluster/final.def flow/gds_merge.py
	$(PIN_CPUS) klayout -zz -r flow/gds_merge.py -rd design=build/prf_cluster/final.def \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd allow_empty='fakeregfile_64x64' -rd out=$@ > build/prf_cluster/gds.log 2>&1

# the top takes the routed partition's layout for each copy
build/hunza_prf/final.gds: build/hunza_prf/final.def build/prf_cluster/final.gds build/prf_cluster/prf_cluster.lef flow/gds_merge.py
	$(PIN_CPUS) klayout -zz -r flow/gds_merge.py -rd design=build/hunza_prf/final.def \
	  -rd tech=$(PLATFORM)/KLayout/asap7.lyt -rd lefs="$(CELL_LEFS) build/prf_cluster/prf_cluster.lef" \
	  -rd gds="$(CELL_GDS) build/prf_cluster/final.gds" \
	  -rd allow_empty='fakeregfile_64x64' -rd out=$@ > build/hunza_prf/gds.log 2>&1

build/%/timing_func.rpt build/%/timing_shift.rpt build/%/timing_capture.rpt build/%/timing_bist.rpt &: \
		build/%/5_place.odb flow/report_timing.tcl $(FLOW_COMMON) $(foreach mode,$(FLOW_MODES),constraints/%/$(mode).sdc)
	for mode in $(FLOW_MODES); do \
	  LEVEL=$* MODE=$$mode $(PNR) -log build/$*/timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done

build/%/5_place.png: build/%/5_place.odb flow/picture.tcl
	LEVEL=$* STAGE=5_place $(VIEW) flow/picture.tcl

# the macro's Liberty with its clock-pin energy set so that it draws the modelled 1.0 mW at the core
# clock, for sign-off's power and drop
build/prf_cluster/fakeregfile_64x64_power.lib: flow/macro_power.py
	mkdir -p build/prf_cluster
	python3 flow/macro_power.py $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $@ 1.0 1.111

# the routed partition for doc/ and the README, drawn by flow/picture.tcl from the final DEF, 465 pixels
# wide; M5 and M6 are left out, so that the macros and the chain wires on M4 show
doc/prf_cluster.png: build/prf_cluster/final.def flow/picture.tcl
	LEVEL=prf_cluster STAGE=final RESOLUTION=0.15 HIDE="Layers/M5 Layers/M6" IMAGE=$@ $(VIEW) flow/picture.tcl

# the routed top, 623.7 um wide, drawn 900 pixels wide
doc/hunza_prf.png: build/hunza_prf/final.def build/prf_cluster/prf_cluster.lef flow/picture.tcl
	LEVEL=hunza_prf STAGE=final RESOLUTION=0.7 IMAGE=$@ $(VIEW) flow/picture.tcl

# partition views for the top: abstract and one timing view a corner, each in a session of its own
VIEW_CORNERS := slow typical fast
build/prf_cluster/prf_cluster.lef $(foreach corner,$(VIEW_CORNERS),build/prf_cluster/prf_cluster_$(corner).lib build/prf_cluster/clock_mean_$(corner).tcl) &: \
		build/prf_cluster/final.odb flow/abstract.tcl constraints/prf_cluster/func.sdc
	grep -v set_driving_cell constraints/prf_cluster/func.sdc > build/prf_cluster/abstract.sdc
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=prf_cluster CORNER=$$corner $(PNR) -log build/prf_cluster/abstract_$$corner.log flow/abstract.tcl || exit 1; \
	done

# The top's clock trees are balanced to the views' insertion delays and mean register latencies, and
# its hold is repaired against their arcs, so new views rebuild the top from its tree on.
build/hunza_prf/6_cts.odb: $(foreach corner,$(VIEW_CORNERS),build/prf_cluster/prf_cluster_$(corner).lib build/prf_cluster/clock_mean_$(corner).tcl) \
	flow/clock_align.tcl
build/hunza_prf/8_route.odb: flow/clock_align.tcl

# targets by name

$(foreach level,$(FLOW_LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(FLOW_LEVELS),$(eval floorplan-$(level): build/$(level)/2_floorplan.odb))
$(foreach level,$(FLOW_LEVELS),$(eval scan-$(level): build/$(level)/4_stitch.odb))
$(foreach level,$(FLOW_LEVELS),$(eval place-$(level): build/$(level)/5_place.odb))
$(foreach level,$(FLOW_LEVELS),$(eval cts-$(level): build/$(level)/6_cts.odb))
$(foreach level,$(FLOW_LEVELS),$(eval groute-$(level): build/$(level)/7_groute.odb))
$(foreach level,$(FLOW_LEVELS),$(eval route-$(level): build/$(level)/8_route.def))
$(foreach level,$(FLOW_LEVELS),$(eval eco-$(level): build/$(level)/9_eco.def))
$(foreach level,$(FLOW_LEVELS),$(eval finish-$(level): build/$(level)/final.def))
gds-prf_cluster: build/prf_cluster/final.gds build/prf_cluster/fakeregfile_64x64_power.lib
gds-hunza_prf: build/hunza_prf/final.gds
picture-doc: doc/prf_cluster.png doc/hunza_prf.png
$(foreach level,$(FLOW_LEVELS),$(eval timing-$(level): build/$(level)/timing_func.rpt))
$(foreach level,$(FLOW_LEVELS),$(eval picture-$(level): build/$(level)/5_place.png))

abstract-prf_cluster: build/prf_cluster/prf_cluster.lef

check-floorplan-%: build/%/5_place.def
	python3 flow/check_floorplan.py $* build/$*/5_place.def

# the placed partition, scan stitched and repaired, against its RTL in functional mode
equiv-prf_cluster: build/prf_cluster/5_place.v
	$(EQUIV) prf_cluster build/prf_cluster/5_place.v "clk test_clk" $(RTL_CLUSTER)

ci-equiv: equiv-prf_cluster

# the check must fail on a floorplan that breaks every rule it holds
check-floorplan-bad:
	! python3 flow/check_floorplan.py prf_cluster tests/cases/floorplan_bad.def

ci-flow: place-prf_cluster timing-prf_cluster check-floorplan-prf_cluster check-floorplan-bad check-ties-placed-prf_cluster check-ties-bad

.PHONY: $(foreach stage,synth floorplan scan place timing picture,$(foreach level,$(FLOW_LEVELS),$(stage)-$(level))) \
	$(foreach stage,cts groute route eco finish gds,$(foreach level,$(FLOW_LEVELS),$(stage)-$(level))) picture-doc abstract-prf_cluster check-floorplan-bad ci-flow equiv-prf_cluster ci-equiv

.SECONDARY:
