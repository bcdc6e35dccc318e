# Correlator build and test targets

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
GRADE ?= 8
SEED ?= 2
PROC_RATIO_NUM ?= 5
PROC_RATIO_DEN ?= 2
NF ?= 8
$(if $(filter 8 9,$(NF)),,$(error NF is 8 or 9, not $(NF)))

# Build folders of the 5/2 eight-feature netlist, and of any other ratio or
# feature count beside it
BUILD_SUFFIX = $(if $(filter 5-2,$(PROC_RATIO_NUM)-$(PROC_RATIO_DEN)),,-$(PROC_RATIO_NUM)-$(PROC_RATIO_DEN))$(if $(filter 8,$(NF)),,-nf$(NF))
SYNTH_DIR = build/synth$(BUILD_SUFFIX)
PNR_DIR = build/pnr/grade$(GRADE)-seed$(SEED)$(BUILD_SUFFIX)

# Testbench folders, flags and cases of the feature count. The eight-feature
# ones carry no tag, and a nine-feature case is its eight-feature file with
# a features line and the quality forest.
TB_NF = $(if $(filter 8,$(NF)),,_nf$(NF))
TB_NF_FLAGS = $(if $(filter 8,$(NF)),,-GNF=$(NF))
nf_cases = $(addsuffix $(TB_NF),$(1))
TB_TOP = TB_BUILD=build/tb_top$(TB_NF) TB_FLAGS="$(TB_NF_FLAGS)"
TB_TOP_73 = TB_BUILD=build/tb_top$(TB_NF)_73 TB_FLAGS="$(strip $(TB_NF_FLAGS) -GPROC_RATIO_NUM=7 -GPROC_RATIO_DEN=3)"

SOURCES = $(shell sh flow/sources.sh)
SIM_MODELS = $(sort $(wildcard sim/ecp5/*.sv sim/ecp5/*.v))
STAGE = $(PYTHON) tools/stage.py
export CCACHE_DIR ?= $(CURDIR)/build/ccache
export CCACHE_BASEDIR ?= $(CURDIR)

.PHONY: all ci unit mutants lint test-model test-host test-tools test-constraints check-constraints vectors tb tb-nf9 tb-long tb-random-start synth crossings pack pnr pnr-grades routes ooc clean

all: ci

# CI runs its stages side by side, each with its output in build/ci/STAGE.log,
# and prints the log of every stage that fails
UNITS = matcher scorer ranker assembler spy monitors registers link
CI_STAGES = lint test-model test-host test-tools test-constraints check-constraints \
  $(addprefix unit-,$(UNITS)) tb tb-nf9 tb-random-start synth crossings pack mutants

ci:
	rm -rf build/ci
	mkdir -p build/ci
	status=0; $(MAKE) --no-print-directory -k -j $(words $(CI_STAGES)) $(addprefix ci-,$(CI_STAGES)) || status=1; \
	echo "ci: summary"; \
	for stage in $(CI_STAGES); do cat build/ci/$$stage.result 2> /dev/null || echo "ci: $$stage not run"; done; \
	exit $$status

# Synthesis runs once for the stages that read its netlist. The planted-fault
# copies and the random-start build start after the testbench has filled the
# compiler cache.
ci-crossings ci-pack: ci-synth
ci-mutants: ci-tb ci-tb-nf9
ci-tb-random-start: ci-tb

# The short stages run at a lower priority, so that synthesis and the
# testbench chain keep their cores while the unit testbenches compile
CI_LOW_PRIORITY = lint test-% check-constraints unit-%

ci-%:
	@start=$$(date +%s); echo "ci: $* started"; \
	if $(if $(filter $(CI_LOW_PRIORITY),$*),nice -n 10) $(MAKE) --no-print-directory $* > build/ci/$*.log 2>&1; then \
	  echo "ci: $* passed in $$(($$(date +%s) - start)) s" | tee build/ci/$*.result; \
	else \
	  echo "ci: $* FAILED in $$(($$(date +%s) - start)) s, log follows"; \
	  sed "s/^/$*: /" build/ci/$*.log; \
	  echo "ci: $* FAILED, see build/ci/$*.log" > build/ci/$*.result; \
	  exit 1; \
	fi

# Lint with Verilator and slang
lint:
	mkdir -p build
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps --top-module slt_top $(SOURCES) $(SIM_MODELS) > build/lint_verilator.log 2>&1
	echo "lint: verilator warnings: $$(grep -c "^%Warning" build/lint_verilator.log || true)"
	! grep "^%Error" build/lint_verilator.log
	sh flow/dp16kd_declaration.sh build/lint/dp16kd_bb.v
	TMPDIR=/tmp yosys -q -l build/lint_slang.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v build/lint/dp16kd_bb.v --top slt_top $(SOURCES); hierarchy -top slt_top"
	echo "lint: slang elaboration passed"

# Python model, host tool and constraint checker tests
test-model:
	$(PYTHON) -m pytest -q tests/model

test-host:
	$(PYTHON) -m pytest -q tests/host

test-tools:
	$(PYTHON) -m pytest -q tests/tools

test-constraints:
	$(PYTHON) -m pytest -q tests/constraints

check-constraints:
	$(PYTHON) tools/check_constraints.py --grade $(GRADE) constraints/slt_top.lpf

# Testbench vectors and the short top-level run
TB_CASES = smoke errors resets domain_resets control_udp reset_probes mgmt_reset dense tag_errors bx_gap1 bx_gap8
LONG_CASES = clockloss clockloss_skew steer_timeout spy_stuck spy_late
CI_CASES = $(if $(filter 8,$(NF)),$(TB_CASES),$(NF9_CASES))
CASES ?= $(CI_CASES)

vectors:
	for case in $(CASES); do \
	  $(STAGE) --stamp build/stamps/vectors-$$case --inputs tests/cases/$$case.txt $$(find model -name '*.py') $$(find tests/cases -name '*.events' -o -name 'forest_*.json') \
	    --outputs build/vectors/$$case/expect.txt -- \
	    $(PYTHON) -m model.vectors --case tests/cases/$$case.txt --out build/vectors/$$case || exit 1; \
	done

# The cases run side by side on one testbench build
tb:
	$(MAKE) vectors CASES="$(TB_CASES)"
	TB_JOBS=$(words $(TB_CASES)) sh tb/top/run.sh $(TB_CASES)

# The nine-feature build at both ratios: the bank switch to the quality
# forest and back, the quality forest through the spy comparison, and the
# CI cases scored with it. The 7/3 build runs beside the 5/2 one and
# prints its output at the end. Every log must show the launch of the
# eight-feature build.
NF9_CASES = quality quality_spy $(addsuffix _nf9,$(TB_CASES))
NF9_JOBS = 5
NF9_LATENCY = latency 287.00 UI (71.75 words)

tb-nf9:
	$(MAKE) vectors CASES="$(NF9_CASES)"
	mkdir -p build/tb_top_nf9_73
	status=0; \
	echo "tb-nf9: 7/3 build started, its output follows the 5/2 cases"; \
	TB_BUILD=build/tb_top_nf9_73 TB_FLAGS="-GNF=9 -GPROC_RATIO_NUM=7 -GPROC_RATIO_DEN=3" \
	  TB_SPY_CASES="quality_spy smoke_nf9" TB_JOBS=$(NF9_JOBS) \
	  sh tb/top/run.sh $(NF9_CASES) > build/tb_top_nf9_73/run.txt 2>&1 & slow=$$!; \
	TB_BUILD=build/tb_top_nf9 TB_FLAGS=-GNF=9 TB_SPY_CASES="quality_spy smoke_nf9" TB_JOBS=$(NF9_JOBS) \
	  sh tb/top/run.sh $(NF9_CASES) || status=1; \
	wait $$slow || status=1; \
	echo "tb-nf9: 7/3 build"; cat build/tb_top_nf9_73/run.txt; \
	for build in tb_top_nf9 tb_top_nf9_73; do \
	  for case in $(NF9_CASES); do \
	    grep -q -F "$(NF9_LATENCY)" build/$$build/$$case.seed$${SEED:-1}.log \
	      || { echo "tb-nf9: $$case on $$build did not launch at 287.00 UI"; status=1; }; \
	  done; \
	done; \
	echo "tb-nf9: exit status $$status"; exit $$status

# The PLL model test, clock losses and PLL lock losses, restarts whose phase
# search never aligns, the skew case with the lane timing and the left lane
# PLL drawn afresh at every restart, and the spy cases with a planted output
# fault, outside CI for their run time
# Every case runs even when an earlier one fails, and the target fails at the end.
tb-long:
	$(MAKE) vectors CASES="$(call nf_cases,$(LONG_CASES))"
	status=0; \
	sh tb/netlist/pll.sh || status=1; \
	$(TB_TOP) sh tb/top/run.sh $(call nf_cases,clockloss spy_stuck spy_late) || status=1; \
	$(TB_TOP) TB_PLUSARGS="+ignore_phase_steps +left_pll_delay_ps=625 +udp +steer_check" \
	  sh tb/top/run.sh $(call nf_cases,steer_timeout) || status=1; \
	TB_BUILD=build/tb_skew$(TB_NF) TB_FLAGS="$(strip $(TB_NF_FLAGS) -GSCAN_TAPS=16)" \
	  TB_PLUSARGS="+draw_lanes +draw_left_pll +iddr_window_ps=250 +udp +steer_check" \
	  sh tb/top/run.sh $(call nf_cases,clockloss_skew) || status=1; \
	echo "tb-long: exit status $$status"; exit $$status

# Power-up with every unset variable started at random, on several seeds
RANDOM_START_SEEDS = 1 2 3 4 5 6 7 8 9 10 11 12

tb-random-start:
	SEEDS="$(RANDOM_START_SEEDS)" sh tb/top/random_start.sh

# Unit testbenches against the model
unit: $(addprefix unit-,$(UNITS))

unit-%:
	sh tb/unit/run.sh $*

# Planted faults, each of which a check must catch
mutants:
	$(PYTHON) tools/mutants.py run

# Synthesis, packing and place and route
synth:
	$(STAGE) --stamp build/stamps/synth-$(PROC_RATIO_NUM)-$(PROC_RATIO_DEN)-$(NF) --inputs $(SOURCES) $$(find rtl -name '*.hex') flow/synth.sh flow/synth_commands.sh \
	  --outputs $(SYNTH_DIR)/slt_top.json -- \
	  env PROC_RATIO_NUM=$(PROC_RATIO_NUM) PROC_RATIO_DEN=$(PROC_RATIO_DEN) NF=$(NF) OUT=$(SYNTH_DIR) sh flow/synth.sh

# Every path between clocks in the synthesized netlist against the crossing list
crossings: synth
	$(PYTHON) tools/crossing_check.py --netlist $(SYNTH_DIR)/slt_top.json --list constraints/crossings.tsv

pack: synth
	mkdir -p build/pack
	nextpnr-ecp5 --85k --package CABGA554 --speed $(GRADE) --json $(SYNTH_DIR)/slt_top.json \
	  --lpf constraints/slt_top.lpf --pack-only --log build/pack/nextpnr.log > build/pack/stdout.txt 2>&1 \
	  || { tail -20 build/pack/stdout.txt; exit 1; }
	grep -A40 "Device utilisation" build/pack/nextpnr.log | head -45

pnr: synth
	$(STAGE) --stamp build/stamps/pnr-grade$(GRADE)-seed$(SEED)$(BUILD_SUFFIX) --inputs $(SYNTH_DIR)/slt_top.json constraints/slt_top.lpf flow/pnr.sh flow/floorplan.py \
	  --outputs $(PNR_DIR)/summary.txt -- \
	  env GRADE=$(GRADE) SEED=$(SEED) NETLIST=$(SYNTH_DIR)/slt_top.json OUT=$(PNR_DIR) sh flow/pnr.sh

# Both grades on the committed seed, run side by side
pnr-grades: synth
	$(MAKE) pnr GRADE=8 SEED=$(SEED) & eight=$$!; $(MAKE) pnr GRADE=7 SEED=$(SEED) & seven=$$!; \
	status=0; wait $$eight || status=1; wait $$seven || status=1; exit $$status

# Four seeds at the grade, side by side
routes: synth
	pids=""; for seed in 1 2 3 4; do $(MAKE) pnr GRADE=$(GRADE) SEED=$$seed & pids="$$pids $$!"; done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status

ooc:
	for unit in link assembly match score control monitor; do \
	  test -f rtl/$$unit/ooc.sh || { echo "ooc: no script for $$unit"; exit 1; }; \
	  sh rtl/$$unit/ooc.sh || exit 1; \
	done

clean:
	rm -rf build/*

# Release checks outside CI
include flow/release.mk
