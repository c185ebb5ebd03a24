LEVELS := prf_cluster hunza_prf

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/flat.mk
include flow/handoff.mk
include tb/bench.mk
include tb/scan/scan.mk
include tb/bist/bist.mk
include tb/capture/capture.mk

.DEFAULT_GOAL := all

all: bench $(foreach level,$(LEVELS),timing-$(level) picture-$(level))

# continuous integration, one step a target; scripts/ci.py runs them in two lanes side by side
ci:
	python3 scripts/ci.py

# the top's configuration includes the bumps' feed points, which its floorplan writes
CI_BENCH_INPUTS_hunza_prf := build/hunza_prf/2_floorplan.odb

define ci_bench_rule
ci-bench-$(1): $(CI_BENCH_INPUTS_$(1))
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_bench_rule,$(level))))

# The top's synthesis, floorplan and configuration read the partition's views at the paths of the
# routed ones, so CI routes the partition to write them.
ci-top-inputs: build/prf_cluster/prf_cluster.lef build/hunza_prf/synth.v build/hunza_prf/2_floorplan.odb

ci-early-prf_cluster: build/prf_cluster/5_place.def build/prf_cluster/fakeregfile_64x64_power.lib
	signoff run signoff/prf_cluster.toml --early build/prf_cluster/5_place.def --out build/signoff-ci/prf_cluster.early

ci-early-hunza_prf: build/hunza_prf/synth.v build/hunza_prf/2_floorplan.odb build/prf_cluster/prf_cluster.lef
	signoff run signoff/hunza_prf.toml --early build/hunza_prf/synth.v --out build/signoff-ci/hunza_prf.early

ci-floorplan: check-floorplan-prf_cluster targets-bad scripts-bad check-pins-floorplan pins-bad check-pins-bad

# sign-off of every level, the shift and BIST variants' power and drop, and the project's own checks
# The layouts are built first, one at a time. The steps then run side by side, each recording its
# exit status, the top's run after the partition's (it reads the partition's power and verdict) and
# flat timing after both. The target fails if any step failed.
SIGNOFF_STEPS := $(foreach level,$(LEVELS),signoff-$(level) signoff-shift-$(level) signoff-bist-$(level)) signoff-bist-bad \
	flat-timing flat-timing-bad scan-shift xcheck bist-netlist-all capture capture-bad \
	$(foreach level,$(LEVELS),check-floorplan-$(level) targets-$(level) check-ties-$(level)) check-pins
SIGNOFF_STATUS := build/signoff-status
SIGNOFF_PARALLEL ?= 3

signoff:
	$(MAKE) --no-print-directory gds-prf_cluster gds-hunza_prf
	rm -rf $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) $(addprefix $(SIGNOFF_STATUS)/,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(SIGNOFF_STATUS)/$$step)" = 0 || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

$(SIGNOFF_STATUS)/%:
	@mkdir -p $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory $* > $(SIGNOFF_STATUS)/$*.log 2>&1; echo $$? > $@; \
	echo "signoff: $* exit $$(cat $@), log in $(SIGNOFF_STATUS)/$*.log"

$(SIGNOFF_STATUS)/signoff-hunza_prf: | $(SIGNOFF_STATUS)/signoff-prf_cluster
$(SIGNOFF_STATUS)/signoff-shift-hunza_prf: | $(SIGNOFF_STATUS)/signoff-prf_cluster $(SIGNOFF_STATUS)/signoff-shift-prf_cluster
$(SIGNOFF_STATUS)/signoff-bist-hunza_prf: | $(SIGNOFF_STATUS)/signoff-prf_cluster $(SIGNOFF_STATUS)/signoff-bist-prf_cluster
$(SIGNOFF_STATUS)/flat-timing: | $(SIGNOFF_STATUS)/signoff-prf_cluster $(SIGNOFF_STATUS)/signoff-hunza_prf
$(SIGNOFF_STATUS)/flat-timing-bad: | $(SIGNOFF_STATUS)/signoff-prf_cluster

# what each level's whole run reads
SIGNOFF_INPUTS_prf_cluster := gds-prf_cluster
SIGNOFF_INPUTS_hunza_prf := gds-hunza_prf

SIGNOFF_JOBS ?= 6

# a release run takes the sign-off command's release bars: make signoff SIGNOFF_FLAGS=--release
SIGNOFF_FLAGS ?=

define signoff_rule
signoff-$(1): $(SIGNOFF_INPUTS_$(1))
	signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-shift-$(1): $(SIGNOFF_INPUTS_$(1))
	signoff run signoff/$(1).toml -D variant=shift --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/$(1)_shift

signoff-bist-$(1): $(SIGNOFF_INPUTS_$(1)) flow/check_bist_power.py
	signoff run signoff/$(1).toml -D variant=bist --only power,ir -j $(SIGNOFF_JOBS) --out build/signoff/$(1)_bist
	python3 flow/check_bist_power.py $(1) build/signoff/$(1)_bist $$(BIST_CHECK_FLAGS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rule,$(level))))

# the top's BIST power counts each partition at the power of the partition's own BIST run
BIST_CHECK_FLAGS_hunza_prf := --partition build/signoff/prf_cluster_bist

# A BIST run on a window without BIST passes the sign-off command with too low a power, and the
# activity check must fail it. The idle variant stands in tests/cases, and the command reads
# variants from signoff/ alone, so this run starts from a copy of the project's root made of links.
BIST_BAD := build/signoff-bist-bad
BIST_BAD_ROOT := $(BIST_BAD)/root

signoff-bist-bad: $(SIGNOFF_INPUTS_prf_cluster) flow/check_bist_power.py tests/cases/prf_cluster_bist_idle.toml
	rm -rf $(BIST_BAD)
	mkdir -p $(BIST_BAD_ROOT)/signoff
	for entry in $$(ls -A | grep -v '^\(build\|signoff\|\.git\)$$'); do ln -s $(CURDIR)/$$entry $(BIST_BAD_ROOT)/; done
	ln -s $(realpath build) $(BIST_BAD_ROOT)/build
	ln -s $(CURDIR)/signoff/* $(BIST_BAD_ROOT)/signoff/
	ln -s $(CURDIR)/tests/cases/prf_cluster_bist_idle.toml $(BIST_BAD_ROOT)/signoff/prf_cluster_bist_idle.toml
	cd $(BIST_BAD_ROOT) && signoff run signoff/prf_cluster.toml -D variant=bist_idle --only power -j $(SIGNOFF_JOBS) \
	  --out $(CURDIR)/$(BIST_BAD)/run
	! python3 flow/check_bist_power.py prf_cluster $(BIST_BAD)/run > $(BIST_BAD)/check.txt
	cat $(BIST_BAD)/check.txt
	grep -q '^FAIL  mbist_en high through the window' $(BIST_BAD)/check.txt
	test $$(grep -c '^FAIL  u_bank.gen_port\[[0-9]*\].u_regfile.u_macro: read enable' $(BIST_BAD)/check.txt) = 16

.PHONY: all ci signoff $(foreach level,$(LEVELS),ci-bench-$(level) ci-early-$(level) signoff-$(level) signoff-shift-$(level) signoff-bist-$(level)) \
	signoff-bist-bad ci-floorplan ci-top-inputs
