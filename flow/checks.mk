# targets that sign-off does not judge, on each level's final layout

targets-prf_cluster: build/prf_cluster/final.def
	python3 flow/check_targets.py prf_cluster build/prf_cluster/final.def --floorplan build/prf_cluster/2_floorplan.def

targets-hunza_prf: build/hunza_prf/final.def build/prf_cluster/prf_cluster.lef
	python3 flow/check_targets.py hunza_prf build/hunza_prf/final.def

# The check must fail every fault planted in tests/cases/targets_bad.py on its own line and no other,
# and must stop with an error on a layout that it cannot read.
TARGETS_BAD := build/targets
TARGETS_BAD_PARTITION := utilization channels interfaces slvt "scan chains" "shift edges" "clock slew"
TARGETS_BAD_TOP := channels outline interfaces

# one case: level, layout, further arguments, exit status, lines that must fail
define targets_case
python3 flow/check_targets.py $(1) $(TARGETS_BAD)/$(2).def $(3) > $(TARGETS_BAD)/$(2).txt; status=$$?; \
sed 's/^/$(2): /' $(TARGETS_BAD)/$(2).txt; \
test $$status = $(4) || { echo "$(2): exit $$status, expected $(4)"; exit 1; }; \
expected=0; \
for item in $(5); do \
  expected=$$((expected + 1)); \
  grep -q "^FAIL  $$item:" $(TARGETS_BAD)/$(2).txt || { echo "$(2): $$item not caught"; exit 1; }; \
done; \
test $$(grep -c "^FAIL" $(TARGETS_BAD)/$(2).txt) = $$expected || { echo "$(2): a line failed that should pass"; exit 1; }
endef

targets-bad: tests/cases/targets_bad.py tests/cases/targets_bad/shift.sdc tests/cases/targets_bad/capture.sdc
	mkdir -p $(TARGETS_BAD)
	python3 tests/cases/targets_bad.py $(TARGETS_BAD)
	@$(call targets_case,prf_cluster,prf_cluster_bad,--constraints tests/cases/targets_bad,1,$(TARGETS_BAD_PARTITION))
	@$(call targets_case,hunza_prf,hunza_prf_bad,,1,$(TARGETS_BAD_TOP))
	@$(call targets_case,prf_cluster,unknown_master,,2,)
	@$(call targets_case,prf_cluster,cut_short,,2,)
	@$(call targets_case,prf_cluster,missing,,2,)

# The floorplan and ECO scripts must each stop on a bad input in tests/cases/, with a line that
# names the fault.
SCRIPTS_BAD := build/scripts-bad

# one case: script, arguments, text of the line that must name the fault
define script_case
python3 flow/$(1).py $(2) > $(SCRIPTS_BAD)/$(1).txt 2>&1; status=$$?; \
sed 's/^/$(1): /' $(SCRIPTS_BAD)/$(1).txt; \
test $$status != 0 || { echo "$(1): took a bad input"; exit 1; }; \
grep -q "$(3)" $(SCRIPTS_BAD)/$(1).txt || { echo "$(1): stopped without naming the fault"; exit 1; }
endef

scripts-bad:
	mkdir -p $(SCRIPTS_BAD)
	@$(call script_case,floorplan,prf_cluster tests/cases/floorplan_few_macros.v $(SCRIPTS_BAD)/floorplan.plan,found 15 fakeregfile_64x64)
	@$(call script_case,port_buffers,tests/cases/port_buffers_undriven.def tests/cases/port_buffers_undriven.order $(SCRIPTS_BAD)/ports.list,output res_valid has no driving cell)
	@$(call script_case,threshold_recovery,prf_cluster L 1 tests/cases/threshold_recovery_short_line.cells $(SCRIPTS_BAD)/recovery.list,short_line.cells:2: not understood)
	@$(call script_case,threshold_repair,prf_cluster tests/cases/threshold_repair_cell_first.paths $(SCRIPTS_BAD)/repair.list,cell_first.paths:1: not understood)
	@$(call script_case,chain_repeaters,hunza_prf tests/cases/chain_repeaters_unread.nets tests/cases/chain_repeaters_view.lib $(SCRIPTS_BAD)/repeaters.list,unread.nets:1: not understood)
	@python3 flow/chain_repeaters.py hunza_prf tests/cases/chain_repeaters_long.nets tests/cases/chain_repeaters_view.lib $(SCRIPTS_BAD)/repeaters_long.list
	@grep -q "^net chain_near 90.0 [0-9.]* 0$$" $(SCRIPTS_BAD)/repeaters_long.list \
	  && grep -q "^net chain_far 600.0 [0-9.]* [1-9]" $(SCRIPTS_BAD)/repeaters_long.list \
	  || { echo "chain_repeaters: a 90 um net must take none and a 600 um net some"; exit 1; }
	@$(call script_case,hold_branches,hunza_prf tests/cases/hold_branch_shared.critical tests/cases/hold_branch_unread.paths $(SCRIPTS_BAD)/branches.list,unread.paths:2: not understood)
	@python3 flow/hold_branches.py hunza_prf tests/cases/hold_branch_shared.critical tests/cases/hold_branch_shared.paths $(SCRIPTS_BAD)/branches_shared.list
	@grep -qx "branch net_east u_reset_sync.release_n/RESETN u_reset_sync.stage_n/RESETN" $(SCRIPTS_BAD)/branches_shared.list \
	  && grep -q "^protect net_trunk " $(SCRIPTS_BAD)/branches_shared.list \
	  || { echo "hold_branches: the reset ends that share the bounded trunk were not cut onto a branch"; exit 1; }
	@python3 flow/hold_branches.py hunza_prf tests/cases/hold_branch_free.critical tests/cases/hold_branch_shared.paths $(SCRIPTS_BAD)/branches_free.list
	@! grep -q "^branch\|^protect" $(SCRIPTS_BAD)/branches_free.list \
	  || { echo "hold_branches: cut a branch where no net on the path is critical"; exit 1; }
	@$(call script_case,eco_hold,prf_cluster tests/cases/eco_hold_no_slack.ends $(SCRIPTS_BAD)/hold.list,no_slack.ends:2: not understood)
	@$(call script_case,ties,prf_cluster tests/cases/ties_no_dbu.txt $(SCRIPTS_BAD)/ties.plan,ties_no_dbu.txt: no dbu line)

.PHONY: targets-prf_cluster targets-hunza_prf targets-bad scripts-bad

# origin of each level's placed cells, from the finished layouts and their sign-off runs
placed-cells:
	python3 scripts/placed_cells.py build

# must read a whole build, and stop on a DEF cut short and on counts that miss sign-off's
PLACED_CELLS_BAD := build/placed_cells_bad
placed-cells-bad: scripts/placed_cells.py tests/cases/placed_cells_bad.py
	mkdir -p $(PLACED_CELLS_BAD)
	python3 tests/cases/placed_cells_bad.py $(PLACED_CELLS_BAD)
	python3 scripts/placed_cells.py $(PLACED_CELLS_BAD)/whole --level prf_cluster > $(PLACED_CELLS_BAD)/whole.txt
	@for case in cut miscount; do \
	  if python3 scripts/placed_cells.py $(PLACED_CELLS_BAD)/$$case --level prf_cluster > $(PLACED_CELLS_BAD)/$$case.txt 2>&1; then \
	    echo "$$case: passed, expected a failure"; exit 1; fi; \
	  echo "$$case: $$(grep -m1 FAIL $(PLACED_CELLS_BAD)/$$case.txt)"; \
	done

.PHONY: placed-cells placed-cells-bad

# south-edge pins of both levels against the pin table: order, edge, layer and the partitions' spans
check-pins: build/prf_cluster/final.def build/hunza_prf/final.def flow/check_pins.py flow/pin_order.csv
	python3 flow/check_pins.py build/prf_cluster/final.def build/hunza_prf/final.def

# the same on the floorplans, which CI builds
check-pins-floorplan: build/prf_cluster/2_floorplan.def build/hunza_prf/2_floorplan.def flow/check_pins.py flow/pin_order.csv
	python3 flow/check_pins.py build/prf_cluster/2_floorplan.def build/hunza_prf/2_floorplan.def

# Both pin scripts must fail, naming the fault, on copies of the table with a missing pin or two pins
# swapped.
PINS_BAD := build/pins_bad
PINS_BAD_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef build/prf_cluster/prf_cluster.lef

$(PINS_BAD)/missing.csv $(PINS_BAD)/swapped.csv $(PINS_BAD)/swapped_cluster.csv &: tests/cases/pin_order_bad.py flow/pin_order.csv
	mkdir -p $(PINS_BAD)
	python3 tests/cases/pin_order_bad.py flow/pin_order.csv $(PINS_BAD)

pins-bad: $(PINS_BAD)/missing.csv $(PINS_BAD)/swapped_cluster.csv build/hunza_prf/2_floorplan_unpinned.def flow/pins.py
	! python3 flow/pins.py hunza_prf build/hunza_prf/2_floorplan_unpinned.def $(PINS_BAD)/missing.txt \
	  --table $(PINS_BAD)/missing.csv --lef $(PINS_BAD_LEFS) 2> $(PINS_BAD)/missing.err
	grep 'in no row of the table, first ren_ready' $(PINS_BAD)/missing.err
	! python3 flow/pins.py hunza_prf build/hunza_prf/2_floorplan_unpinned.def $(PINS_BAD)/swapped_cluster.txt \
	  --table $(PINS_BAD)/swapped_cluster.csv --lef $(PINS_BAD_LEFS) 2> $(PINS_BAD)/swapped_cluster.err
	grep 'iss_valid\[0\] follows iss_ready\[0\] in the table but stands west of it' $(PINS_BAD)/swapped_cluster.err

check-pins-bad: $(PINS_BAD)/swapped.csv build/prf_cluster/2_floorplan.def build/hunza_prf/2_floorplan.def flow/check_pins.py
	! python3 flow/check_pins.py build/prf_cluster/2_floorplan.def build/hunza_prf/2_floorplan.def \
	  --table $(PINS_BAD)/swapped.csv > $(PINS_BAD)/swapped.txt
	grep '^FAIL' $(PINS_BAD)/swapped.txt
	test "$$(grep -c '^FAIL' $(PINS_BAD)/swapped.txt)" = 1
	grep -q '^FAIL  hunza_prf region order: ret_ready stands at' $(PINS_BAD)/swapped.txt

.PHONY: check-pins check-pins-floorplan pins-bad check-pins-bad

# tie cells of each level against the settings' bounds: loads and distance on every tie net, and the
# count of tie cells
check-ties-%: build/%/final.def flow/check_ties.py flow/settings/%.tcl
	python3 flow/check_ties.py $* build/$*/final.def

check-ties: check-ties-prf_cluster check-ties-hunza_prf

# the placed partition, which CI builds
check-ties-placed-prf_cluster: build/prf_cluster/5_place.def flow/check_ties.py flow/settings/prf_cluster.tcl
	python3 flow/check_ties.py prf_cluster build/prf_cluster/5_place.def

# The check must fail each bound of tests/cases/ties_bad.tcl on its own line, and must stop with an
# error on a layout cut short.
TIES_BAD := build/ties_bad

check-ties-bad: flow/check_ties.py tests/cases/ties_bad.def tests/cases/ties_bad.tcl
	mkdir -p $(TIES_BAD)
	python3 flow/check_ties.py prf_cluster tests/cases/ties_bad.def tests/cases/ties_bad.tcl > $(TIES_BAD)/bad.txt; \
	status=$$?; cat $(TIES_BAD)/bad.txt; test $$status = 1 || { echo "ties_bad: exit $$status, expected 1"; exit 1; }
	grep -q '^FAIL  tie cells: 3 (at most 2)' $(TIES_BAD)/bad.txt
	grep -q '^FAIL  tie fanout: 1 nets over; worst tie_many_net of tie_many, 5 loads' $(TIES_BAD)/bad.txt
	grep -q '^FAIL  tie distance: 1 nets over; worst load_far/A on tie_far_net, 40.00 um' $(TIES_BAD)/bad.txt
	test $$(grep -c '^FAIL' $(TIES_BAD)/bad.txt) = 3
	head -n 12 tests/cases/ties_bad.def > $(TIES_BAD)/cut_short.def
	python3 flow/check_ties.py prf_cluster $(TIES_BAD)/cut_short.def tests/cases/ties_bad.tcl > $(TIES_BAD)/cut_short.txt; \
	status=$$?; cat $(TIES_BAD)/cut_short.txt; test $$status = 2 || { echo "cut_short: exit $$status, expected 2"; exit 1; }

.PHONY: check-ties check-ties-placed-prf_cluster check-ties-bad
# hold cells that serve a margin rather than a violation, timed on a finished build's sign-off parasitics
HOLD_RELEASE ?= build
hold-buffers: scripts/hold_buffers.py scripts/hold_buffers.tcl
	python3 scripts/hold_buffers.py $(HOLD_RELEASE) build/hold_buffers --cpus $(CPUS)

# must read a whole case, and stop on a timer line cut short and on a missing sign-off table
HOLD_BUFFERS_BAD := build/hold_buffers_bad
hold-buffers-bad: scripts/hold_buffers.py tests/cases/hold_buffers_bad.py
	mkdir -p $(HOLD_BUFFERS_BAD)
	python3 tests/cases/hold_buffers_bad.py $(HOLD_BUFFERS_BAD)
	python3 scripts/hold_buffers.py $(HOLD_BUFFERS_BAD)/whole/release $(HOLD_BUFFERS_BAD)/whole/out --level prf_cluster > $(HOLD_BUFFERS_BAD)/whole.txt
	grep 'prf_cluster summary: 3 hold cells on 2 ends, 2 ends past their target.* 2 cells removable' $(HOLD_BUFFERS_BAD)/whole.txt
	@for case in "cut:func_FF.tsv:4: not understood" "missing:missing file: .*shift/FF/sta.tsv"; do \
	  name=$${case%%:*}; \
	  if python3 scripts/hold_buffers.py $(HOLD_BUFFERS_BAD)/$$name/release $(HOLD_BUFFERS_BAD)/$$name/out \
	    --level prf_cluster > $(HOLD_BUFFERS_BAD)/$$name.txt 2>&1; then echo "$$name: passed, expected a failure"; exit 1; fi; \
	  grep -q "FAIL: .*$${case#*:}" $(HOLD_BUFFERS_BAD)/$$name.txt || { echo "$$name: stopped without naming the fault"; exit 1; }; \
	  echo "$$name: $$(grep -m1 FAIL $(HOLD_BUFFERS_BAD)/$$name.txt)"; \
	done

.PHONY: hold-buffers hold-buffers-bad
