# views for chip integration, built from each level's final database into build/handoff/LEVEL
# SPEF and SDC come from the sign-off run of the same layout, which make signoff writes to build/signoff.

HANDOFF := build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_EXTRACTION := SS TT FF
HANDOFF_MODES := func shift capture bist
HANDOFF_COMMIT = $(shell git describe --always --dirty --abbrev=12)

# Set to 1 to take SPEF and SDC from a run of an older layout while the rules are tried; the
# level's run record then says so, and the result must not be handed over.
HANDOFF_OTHER_LAYOUT ?=

handoff_timing = $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)
handoff_signed = $(foreach corner,$(HANDOFF_EXTRACTION),$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(1)_signoff_run.txt

# GDS, netlist without fill and taps, and the sign-off run's SPEF and SDC, alike at both levels
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.odb flow/handoff_netlist.tcl
	mkdir -p $$(@D)
	LEVEL=$(1) OUT=$$@ $$(PNR) -log build/$(1)/handoff_netlist.log flow/handoff_netlist.tcl

$(addprefix $(HANDOFF)/$(1)/,$(call handoff_signed,$(1))) &: build/$(1)/final.def $(HANDOFF_SIGNOFF)/$(1)/report.json flow/handoff.py
	python3 flow/handoff.py signoff $(HANDOFF_SIGNOFF) $(1) build/$(1)/final.def $(HANDOFF)/$(1) \
	  $(if $(HANDOFF_OTHER_LAYOUT),--other-layout)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_level,$(level))))

# partition: the abstract and timing views that the top was built and signed off with
$(addprefix $(HANDOFF)/prf_cluster/,$(call handoff_timing,prf_cluster)) &: \
		$(addprefix build/prf_cluster/,$(call handoff_timing,prf_cluster))
	mkdir -p $(HANDOFF)/prf_cluster
	cp $^ $(HANDOFF)/prf_cluster/

# top: abstract and timing views as the partition's are written, one session a corner, with the
# partitions' views of that corner
$(addprefix $(HANDOFF)/hunza_prf/,$(call handoff_timing,hunza_prf)) &: build/hunza_prf/final.odb flow/top_views.tcl \
		constraints/hunza_prf/func.sdc $(foreach corner,$(HANDOFF_CORNERS),build/prf_cluster/prf_cluster_$(corner).lib)
	mkdir -p $(HANDOFF)/hunza_prf
	grep -v set_driving_cell constraints/hunza_prf/func.sdc > build/hunza_prf/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=hunza_prf CORNER=$$corner VIEW_SDC=build/hunza_prf/views.sdc VIEW_DIR=$(HANDOFF)/hunza_prf \
	    $(PNR) -log build/hunza_prf/views_$$corner.log flow/top_views.tcl || exit 1; \
	done

# manifest of every view with its stage; a missing or empty view fails the target
HANDOFF_STAGE_prf_cluster := flow/abstract.tcl on final.odb, one session a corner
HANDOFF_STAGE_hunza_prf := flow/top_views.tcl on final.odb, one session a corner
handoff_entries = \
	"$(1).gds=final.gds, GDS merge by flow/gds_merge.py" \
	$(foreach file,$(call handoff_timing,$(1)),"$(file)=$(HANDOFF_STAGE_$(1))") \
	"$(1).v=flow/handoff_netlist.tcl on final.odb" \
	$(foreach corner,$(HANDOFF_EXTRACTION),"$(1)_$(corner).spef=sign-off parasitics/$(corner).spef") \
	$(foreach mode,$(HANDOFF_MODES),"$(1)_$(mode).sdc=sign-off timing/$(mode)/SS/effective.sdc") \
	"$(1)_signoff_run.txt=flow/handoff.py, the sign-off run taken"
handoff_views = $(1).gds $(call handoff_timing,$(1)) $(1).v $(call handoff_signed,$(1))

define handoff_manifest
# .SECONDARY would let the copies stand without their run, so the run is looked for here
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1)))
	@test -s $(HANDOFF_SIGNOFF)/$(1)/report.json || { echo "handoff: no sign-off run in $(HANDOFF_SIGNOFF)/$(1)"; exit 1; }
	python3 flow/handoff.py manifest $(HANDOFF)/$(1) $(HANDOFF_COMMIT) $(call handoff_entries,$(1))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call handoff_manifest,$(level))))

handoff: $(foreach level,$(FLOW_LEVELS),handoff-$(level))

# The manifest must refuse a folder with a view taken out. The copy is of links, so only a removal
# is safe in it.
handoff-bad: handoff-prf_cluster
	rm -rf $(HANDOFF)-bad
	cp -al $(HANDOFF)/prf_cluster $(HANDOFF)-bad
	rm $(HANDOFF)-bad/prf_cluster_TT.spef
	! python3 flow/handoff.py manifest $(HANDOFF)-bad $(HANDOFF_COMMIT) $(call handoff_entries,prf_cluster)
	rm -rf $(HANDOFF)-bad

# static drop maps of both rails from a sign-off run's IR results, functional, shift and BIST; IR_RUN
# names the run on each map, and IR_RUN_bist the BIST variant's run where that is another
IR_SIGNOFF ?= build/signoff
IR_RUN ?=
IR_MODES := func shift bist
IR_RUN_func = $(IR_RUN)
IR_RUN_shift = $(IR_RUN)
IR_RUN_bist ?= $(IR_RUN)
IR_SHARE_prf_cluster := 0.4
IR_SHARE_hunza_prf := 2.0
IR_SCALE_prf_cluster := 3
IR_SCALE_hunza_prf := 1.5
IR_NOTE_hunza_prf := The top's run takes each partition as one macro, the single point in each blank area. The partition's own drop (prf_cluster map) adds to the top's there.

define ir_map_rule
doc/ir/$(1)_$(2).svg: $(IR_SIGNOFF)/$(1)$(if $(filter-out func,$(2)),_$(2))/ir/VDD.voltage.csv flow/ir_map.py
	@test -n "$$(IR_RUN_$(2))" || { echo "ir-maps: name the sign-off run with IR_RUN=..."; exit 1; }
	mkdir -p doc/ir
	python3 flow/ir_map.py $$(<D) $$@ --level $(1) --mode $(2) --run "$$(IR_RUN_$(2))" \
	  --share $(IR_SHARE_$(1)) --scale $(IR_SCALE_$(1)) --note "$(IR_NOTE_$(1))"
endef
$(foreach level,$(FLOW_LEVELS),$(foreach mode,$(IR_MODES),$(eval $(call ir_map_rule,$(level),$(mode)))))

IR_FOLDERS := $(foreach level,$(FLOW_LEVELS),$(IR_SIGNOFF)/$(level)/ir $(IR_SIGNOFF)/$(level)_shift/ir $(IR_SIGNOFF)/$(level)_bist/ir)

# .SECONDARY lets a map stand when its run is gone, so the run's results are looked for here
ir-maps: $(foreach level,$(FLOW_LEVELS),$(foreach mode,$(IR_MODES),doc/ir/$(level)_$(mode).svg))
	@for folder in $(IR_FOLDERS); do \
	  for rail in VDD VSS; do \
	    test -s $$folder/$$rail.voltage.csv || { echo "ir-maps: no $$folder/$$rail.voltage.csv"; exit 1; }; \
	  done; \
	done

.PHONY: handoff handoff-bad ir-maps $(foreach level,$(FLOW_LEVELS),handoff-$(level))
