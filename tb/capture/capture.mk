# scan capture on the routed netlists, against the synthesized netlists with the same state and edges
# The netlist copies, the file list and the simulator's run come from tb/scan/scan.mk.

CAPTURE_DIR := build/capture
CAPTURE_SEED ?= 1
CAPTURE_TB := tb/capture/capture_reference_flop.sv tb/capture/capture_tb.sv
CAPTURE_SOURCES := tb/capture/capture_reference.py $(CAPTURE_TB)

capture_cluster_map = --cluster-routed $(1) --cluster-synth build/prf_cluster/synth.v
capture_top_map = --top $(call capture_cluster_map,$(CLUSTER_NETLIST)) \
  --top-routed $(NETLIST_DIR)/hunza_prf/$(NETLIST_STAGE).v --top-synth build/hunza_prf/synth.v

# one run: name, arguments of the reference script, routed netlists, TOP; sets status
# A reference that cannot be written, such as one with an unmatched flop name, fails the run.
define capture_run
mkdir -p $(CAPTURE_DIR)/$(1); \
if python3 tb/capture/capture_reference.py $(2) --out $(CAPTURE_DIR)/$(1) > $(CAPTURE_DIR)/$(1)/map.log 2>&1; then \
  tail -n 1 $(CAPTURE_DIR)/$(1)/map.log; \
  $(call netlist_run,$(1),$(3) $(CAPTURE_DIR)/$(1)/reference.v $(CAPTURE_DIR)/$(1)/capture_map.sv $(CAPTURE_TB),capture_tb,-G TOP=$(4) +seed=$(CAPTURE_SEED)); \
  grep "^chain\|^capture\|^MISMATCH" $(NETLIST_DIR)/$(1).log; \
  grep "^ERROR" $(NETLIST_DIR)/$(1).log | head -n 3; \
  grep -q "^CAPTURE PASS" $(NETLIST_DIR)/$(1).log || status=1; \
else \
  head -n 20 $(CAPTURE_DIR)/$(1)/map.log; \
  echo "$(1): CAPTURE FAIL no reference, see $(CAPTURE_DIR)/$(1)/map.log"; \
  status=1; \
fi
endef

.PHONY: capture capture-bad

capture: $(TOP_NETLISTS) build/prf_cluster/synth.v build/hunza_prf/synth.v $(CAPTURE_SOURCES)
	@failed=0; \
	$(call capture_run,capture_prf_cluster,$(call capture_cluster_map,$(CLUSTER_NETLIST)),$(CLUSTER_NETLIST),0); \
	test $$status = 0 || failed=1; \
	$(call capture_run,capture_hunza_prf,$(capture_top_map),$(TOP_NETLISTS),1); \
	test $$status = 0 || failed=1; \
	exit $$failed

# broken copies of the partition, each with one flop at a chosen chain and bit
CAPTURE_FAULTS := cut stuck
capture_fault_place_cut := 1 762
capture_fault_place_stuck := 2 415
capture_fault_place_rename := 0 300
CAPTURE_BAD_NETLISTS := $(foreach fault,$(CAPTURE_FAULTS) rename,$(CAPTURE_DIR)/bad/prf_cluster_$(fault).v)

$(CAPTURE_BAD_NETLISTS): $(CAPTURE_DIR)/bad/prf_cluster_%.v: $(CLUSTER_NETLIST) tests/cases/capture_break_flop.py tb/capture/capture.mk
	mkdir -p $(@D)
	python3 tests/cases/capture_break_flop.py $* $(capture_fault_place_$*) $< $@ > $@.txt

# passes only when the check fails on each broken partition with mismatches at that flop alone
define capture_bad_run
cat $(CAPTURE_DIR)/bad/prf_cluster_$(1).v.txt; \
$(call capture_run,capture_bad_$(1),$(call capture_cluster_map,$(CAPTURE_DIR)/bad/prf_cluster_$(1).v),$(CAPTURE_DIR)/bad/prf_cluster_$(1).v,0); \
test $$status != 0 && grep -q "^CAPTURE FAIL" $(NETLIST_DIR)/capture_bad_$(1).log \
  && test "$$(grep -c '^MISMATCH' $(NETLIST_DIR)/capture_bad_$(1).log)" = 1 \
  && grep -q "^MISMATCH chain $(word 1,$(capture_fault_place_$(1))) bit $(word 2,$(capture_fault_place_$(1))) " \
     $(NETLIST_DIR)/capture_bad_$(1).log || failed=1;
endef

# a flop renamed in the routed copy must stop the run before the simulation
capture-bad: $(CAPTURE_BAD_NETLISTS) build/prf_cluster/synth.v $(CAPTURE_SOURCES)
	@failed=0; \
	$(foreach fault,$(CAPTURE_FAULTS),$(call capture_bad_run,$(fault))) \
	cat $(CAPTURE_DIR)/bad/prf_cluster_rename.v.txt; \
	rm -f $(NETLIST_DIR)/capture_bad_rename.log; \
	$(call capture_run,capture_bad_rename,$(call capture_cluster_map,$(CAPTURE_DIR)/bad/prf_cluster_rename.v),$(CAPTURE_DIR)/bad/prf_cluster_rename.v,0); \
	test $$status != 0 && test ! -e $(NETLIST_DIR)/capture_bad_rename.log \
	  && grep -q "^unmatched: prf_cluster .*_moved" $(CAPTURE_DIR)/capture_bad_rename/map.log || failed=1; \
	exit $$failed
