# flat timing of the top and its eight partitions, from the final netlists and parasitics of each
# level's sign-off run

FLAT_MODES := func shift capture bist
FLAT_CORNERS := slow fast typical
# the core clock's modes alone at the typical corner
FLAT_MODES_slow := $(FLAT_MODES)
FLAT_MODES_fast := $(FLAT_MODES)
FLAT_MODES_typical := func bist
FLAT_PARTITION_RUN ?= build/signoff/prf_cluster
FLAT_TOP_RUN ?= build/signoff/hunza_prf
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_OUT ?= build/flat

# FLAT_TRIAL=1 lets the top's parasitics be missing, for a try on a placed top netlist only
FLAT_TRIAL ?= 0

# one session a mode and corner, then one line each; a session that stops without its line is
# named with its log
flat-timing: flow/flat_timing.tcl tools/layout_hooks.tcl $(foreach mode,$(FLAT_MODES),constraints/hunza_prf/$(mode).sdc)
	mkdir -p $(FLAT_OUT)
	status=0; \
	$(foreach corner,$(FLAT_CORNERS),for mode in $(FLAT_MODES_$(corner)); do corner=$(corner); \
	    name=$(FLAT_OUT)/flat_$${mode}_$${corner}; \
	    rm -f $$name.sum; \
	    PARTITION_RUN=$(FLAT_PARTITION_RUN) TOP_RUN=$(FLAT_TOP_RUN) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) OUT=$(FLAT_OUT) TRIAL=$(FLAT_TRIAL) MODE=$$mode CORNER=$$corner \
	      $(PNR) -log $$name.log flow/flat_timing.tcl > /dev/null 2>&1 || status=1; \
	    test -s $$name.sum || echo "$$mode $$corner: FAIL, stopped, see $$name.log" > $$name.sum; \
	  done;) \
	cat $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES_$(corner)),$(FLAT_OUT)/flat_$(mode)_$(corner).sum)) \
	  | tee $(FLAT_OUT)/summary.txt; \
	exit $$status

# A partition netlist without prf_cluster leaves all eight copies unlinked, and the check must stop on
# that at the slow and at the typical corner. Only the link is judged, so any placed top serves, and
# none is built for it. A top whose partition 0 has res_ready moved onto the net of its iss_valid must
# fail as a net that meets two pins of one copy without a tie cell driving it; that case reads the
# partition's sign-off run.
FLAT_BAD_TOP_NETLIST ?= build/hunza_prf/5_place.v

flat-timing-bad: flow/flat_timing.tcl tests/cases/flat_no_partition.v tests/cases/flat_join_pins.py
	mkdir -p $(FLAT_OUT)/bad
	for corner in slow typical; do \
	  ! PARTITION_RUN=$(FLAT_PARTITION_RUN) TOP_RUN=$(FLAT_TOP_RUN) PARTITION_NETLIST=tests/cases/flat_no_partition.v \
	    TOP_NETLIST=$(FLAT_BAD_TOP_NETLIST) OUT=$(FLAT_OUT)/bad TRIAL=1 MODE=func CORNER=$$corner \
	    $(PNR) -log $(FLAT_OUT)/bad/flat_func_$$corner.log flow/flat_timing.tcl || exit 1; \
	  grep -q 'MISS g_cluster\[0\].u_cluster is not linked' $(FLAT_OUT)/bad/flat_func_$$corner.rpt || exit 1; \
	  cat $(FLAT_OUT)/bad/flat_func_$$corner.sum; \
	done
	python3 tests/cases/flat_join_pins.py $(FLAT_BAD_TOP_NETLIST) $(FLAT_OUT)/bad/joined.v
	mkdir -p $(FLAT_OUT)/bad/joined
	! PARTITION_RUN=$(FLAT_PARTITION_RUN) TOP_RUN=$(FLAT_TOP_RUN) TOP_NETLIST=$(FLAT_OUT)/bad/joined.v \
	  OUT=$(FLAT_OUT)/bad/joined TRIAL=1 MODE=func CORNER=slow \
	  $(PNR) -log $(FLAT_OUT)/bad/joined/flat_func_slow.log flow/flat_timing.tcl
	grep -q 'MISS net .* meets 2 pins of g_cluster\[0\].u_cluster and is not driven by a tie cell alone' \
	  $(FLAT_OUT)/bad/joined/flat_func_slow.rpt
	cat $(FLAT_OUT)/bad/joined/flat_func_slow.sum

# a flat timing session gains little from more threads
flat-timing flat-timing-bad: THREADS = 4

.PHONY: flat-timing flat-timing-bad
