# Release checks, run outside CI

PHONY_RELEASE = routes-packed routes-grade8 routes-grade7 pack-routed
.PHONY: $(PHONY_RELEASE) release release-checks tb-sustained clockloss-full link-unit bitstream multiplier-model block-ram-model sim-netlist netlist-smoke fourstate fourstate-planted coverage
.PHONY: netlist-switches netlist-clockloss

# Every release figure, from a clean checkout, of the build that NF names
# The parts run side by side; the eight routes take most of the time
RELEASE_JOBS ?= 8
RELEASE_PARTS = release-checks tb-sustained tb-long clockloss-full link-unit routes-grade8 routes-grade7
RELEASE_PARTS += netlist-switches netlist-clockloss

release:
	$(MAKE) --no-print-directory -k -j $(RELEASE_JOBS) $(RELEASE_PARTS)
	echo "release: every release target passed"

release-checks: multiplier-model block-ram-model netlist-smoke fourstate fourstate-planted coverage
	echo "release-checks: every check passed"

# Models of the hard cells that the netlist runs use
multiplier-model:
	sh tb/netlist/multiplier.sh

block-ram-model: synth
	BOARD_NETLIST=$(SYNTH_DIR)/slt_top.json NF=$(NF) sh tb/netlist/block_ram.sh

# Netlist with the testbench's time scaling, shared by the netlist runs
NETLIST_DIR = build/netlist$(if $(filter 8,$(NF)),,-nf$(NF))

sim-netlist:
	NF=$(NF) sh tb/netlist/netlist.sh

netlist-smoke: sim-netlist vectors
	NF=$(NF) sh tb/netlist/run.sh $(call nf_cases,smoke)

# Launch fault switches on the netlist. With the lane timing drawn by seed 7
# and the left lane PLL a UI late, the smoke case passes, and each switch
# must make it fail, which shows that the forced netlist cells act.
NETLIST_LAUNCH = +draw_lanes +left_pll_delay_ps=2083

netlist-switches: sim-netlist vectors
	SEED=7 TB_PLUSARGS="$(NETLIST_LAUNCH)" NETLIST_LABEL=launch NF=$(NF) sh tb/netlist/run.sh $(call nf_cases,smoke)
	for switch in ignore_side_delay no_probe; do \
	  SEED=7 TB_PLUSARGS="$(NETLIST_LAUNCH) +$$switch" NETLIST_LABEL=$$switch NETLIST_EXPECT=fail \
	    NF=$(NF) sh tb/netlist/run.sh $(call nf_cases,smoke) || exit 1; \
	done
	echo "netlist-switches: the launch passed and each switch made it fail"

# The scaled clock-loss case once on the netlist, about 10 minutes of
# simulation after the testbench build, then on the RTL for the check count
netlist-clockloss: sim-netlist
	$(MAKE) vectors CASES=$(call nf_cases,clockloss)
	NETLIST_LABEL=clockloss NF=$(NF) sh tb/netlist/run.sh $(call nf_cases,clockloss)

# Four-state run after power-up, then the same run with a register that has
# lost its initial value, which must be caught on phy_mdc and nowhere else
fourstate: sim-netlist
	NF=$(NF) sh tb/netlist/fourstate.sh

fourstate-planted: fourstate
	NF=$(NF) sh tb/netlist/fourstate.sh no-mdc-init | tee $(NETLIST_DIR)/fourstate/planted.txt || true
	grep -q -E "^phy_mdc +.*FAIL" $(NETLIST_DIR)/fourstate/planted.txt
	grep -q -E "^15 passed, 1 failed$$" $(NETLIST_DIR)/fourstate/planted.txt
	echo "fourstate-planted: the register without an initial value was caught"

# Line coverage of rtl/ by the top-level testbench over the CI cases
coverage: vectors
	NF=$(NF) sh tb/netlist/coverage.sh $(CI_CASES)

# Full events back to back at both ratios, the rate and latency figures. At
# NF 9 they are the runs of the quality forest.
ifneq ($(NF),8)
tb-sustained: tb-sustained-nf9
else
tb-sustained:
	$(STAGE) --stamp build/stamps/vectors-sustained --inputs tests/cases/sustained.txt $$(find model -name '*.py') \
	  --outputs build/vectors/sustained/expect.txt -- \
	  $(PYTHON) -m model.vectors --case tests/cases/sustained.txt --out build/vectors/sustained
	sh tb/top/run.sh sustained
	TB_BUILD=build/tb_top_73 TB_FLAGS="-GPROC_RATIO_NUM=7 -GPROC_RATIO_DEN=3" sh tb/top/run.sh sustained
endif

# The same on the nine-feature build with the quality forest, at both ratios,
# each log reporting the eight-feature launch
.PHONY: tb-sustained-nf9
RELEASE_PARTS += tb-sustained-nf9
tb-sustained-nf9:
	$(MAKE) --no-print-directory vectors CASES=quality_sustained
	TB_BUILD=build/tb_top_nf9 TB_FLAGS=-GNF=9 sh tb/top/run.sh quality_sustained
	grep -F "$(NF9_LATENCY)" build/tb_top_nf9/quality_sustained.seed$${SEED:-1}.log \
	  || { echo "tb-sustained-nf9: 5/2 did not launch at 287.00 UI"; echo "0 passed, 1 failed"; exit 1; }
	TB_BUILD=build/tb_top_nf9_73 TB_FLAGS="-GNF=9 -GPROC_RATIO_NUM=7 -GPROC_RATIO_DEN=3" sh tb/top/run.sh quality_sustained
	grep -F "$(NF9_LATENCY)" build/tb_top_nf9_73/quality_sustained.seed$${SEED:-1}.log \
	  || { echo "tb-sustained-nf9: 7/3 did not launch at 287.00 UI"; echo "0 passed, 1 failed"; exit 1; }

# Bitstream of the committed seed, not committed. The release packs the
# seed's routed configuration even when a clock misses, so that the packing
# is shown, and fails if any seed missed.
bitstream: routes
	$(MAKE) pack-routed

routes-packed: synth
	status=0; $(MAKE) routes || status=1; $(MAKE) pack-routed || status=1; exit $$status

# Each grade at its own processing ratio (Specification, Clocks). The 5/2
# netlist is made here first, because the netlist checks read it as well.
routes-grade8: synth
	$(MAKE) routes-packed GRADE=8 PROC_RATIO_NUM=5 PROC_RATIO_DEN=2

routes-grade7:
	$(MAKE) routes-packed GRADE=7 PROC_RATIO_NUM=7 PROC_RATIO_DEN=3

pack-routed:
	test -f $(PNR_DIR)/slt_top.config \
	  || { echo "bitstream: grade$(GRADE)-seed$(SEED) has no routed configuration"; exit 1; }
	ecppack --compress $(PNR_DIR)/slt_top.config $(PNR_DIR)/slt_top.bit
	ls -l $(PNR_DIR)/slt_top.bit

# One restart with the management timers, the 128-tap scan of four frames
# and the senders' restart time unscaled, about 35 minutes
FULL_FLAGS = -GPOWER_UP_CYCLES=250 -GPHY_RESET_CYCLES=250000 -GPHY_SETTLE_CYCLES=25000 -GPRESENT_CYCLES=2500 \
  -GSCAN_TAPS=128 -GSCAN_FRAMES=4 -GSENDER_RESTART_NS=15000000
FULL_PLUSARGS = +preroll=30000 +preroll_limit=40000 +timeout_us=60000

FULL_CASE = $(call nf_cases,clockloss_full)

vectors-full:
	$(MAKE) --no-print-directory vectors CASES=$(FULL_CASE)

clockloss-full: vectors-full
	TB_BUILD=build/tb_full$(TB_NF) TB_TIMEOUT=14400 \
	  TB_FLAGS="$(strip $(TB_NF_FLAGS) $(FULL_FLAGS))" \
	  TB_PLUSARGS="$(FULL_PLUSARGS)" sh tb/top/run.sh $(FULL_CASE)

# The same restart with a left lane PLL that ignores every phase step, so
# that each search ends at its bound, against the unscaled 20 ms budget
.PHONY: clockloss-full-unsteered vectors-full
RELEASE_PARTS += clockloss-full-unsteered
clockloss-full-unsteered: vectors-full
	TB_BUILD=build/tb_full_unsteered$(TB_NF) TB_TIMEOUT=14400 TB_FLAGS="$(strip $(TB_NF_FLAGS) $(FULL_FLAGS))" \
	  TB_PLUSARGS="$(FULL_PLUSARGS) +ignore_phase_steps +left_pll_delay_ps=625 +udp +steer_check" \
	  sh tb/top/run.sh $(FULL_CASE)

# Lanes at both edges of the accepted skew through restarts, at 5/2 and 7/3
.PHONY: tb-skew-window
RELEASE_PARTS += tb-skew-window
tb-skew-window:
	$(MAKE) --no-print-directory vectors CASES=$(call nf_cases,skew_window)
	$(TB_TOP) TB_PLUSARGS=+lock_phases sh tb/top/run.sh $(call nf_cases,skew_window)
	$(TB_TOP_73) TB_PLUSARGS=+lock_phases \
	  sh tb/top/run.sh $(call nf_cases,skew_window)

# The same restart with the right CLKDIVF starting one edge-clock cycle late,
# counting the alignments of every right receiver after the restart
.PHONY: clockloss-late-divider
clockloss-late-divider: vectors-full
	TB_BUILD=build/tb_full_late$(TB_NF) TB_TIMEOUT=14400 \
	  TB_FLAGS="$(strip $(TB_NF_FLAGS) $(FULL_FLAGS))" \
	  TB_PLUSARGS="$(FULL_PLUSARGS) +clkdivf_late_start=right_divider +count_right_alignments" \
	  sh tb/top/run.sh $(FULL_CASE)

# The link receiver's unit testbench with every frame position of the sweep
link-unit:
	LINK_SWEEP=216 UNIT_TIMEOUT=900 sh tb/unit/run.sh link
