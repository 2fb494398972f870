BUILD := build/flow
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAMS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist

export BUILD_DIR := $(BUILD)
RTL_FILES := rtl/gander_pkg.sv $(filter-out rtl/gander_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES
export CELL_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_LIBS := $(foreach sram,$(SRAMS),$(SRAM_LIBS)/$(sram)_slow_1p08V_125C.lib)
export CLOCK_PS := 8695
export TMPDIR := /tmp

STAGE := python3 flow/stage.py
OPENROAD := openroad -no_init -no_splash -exit
SDC := $(sort $(wildcard constraints/*.sdc))
MODES := func shift capture mbist jtag

.PHONY: synth floorplan global place flow-ci flow-checks flow-checks-fault check-floorplan check-floorplan-fault layout-image spares-image \
  clean-flow

# STAGES
# A stage reruns only when the content of its inputs has changed.
synth:
	@mkdir -p $(BUILD)/reports
	@$(STAGE) synth $(BUILD) --inputs flow/synth.tcl $(RTL_FILES) \
	  --outputs $(BUILD)/1_synth.v -- yosys -c flow/synth.tcl

floorplan: synth
	@$(STAGE) floorplan $(BUILD) --inputs $(BUILD)/1_synth.v flow/setup.tcl flow/floorplan.tcl flow/scan.tcl flow/power_grid.tcl \
	  flow/spares.tcl flow/spare_sites.py $(SDC) \
	  --outputs $(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.spares -- $(OPENROAD) flow/floorplan.tcl

global: floorplan
	@$(STAGE) global $(BUILD) --inputs $(BUILD)/2_floorplan.odb flow/setup.tcl flow/global_place.tcl flow/scan.tcl flow/scan_order.py flow/report.tcl $(SDC) \
	  --outputs $(BUILD)/3_1_global.odb $(BUILD)/3_1_global.scan -- $(OPENROAD) flow/global_place.tcl

place: global
	@$(STAGE) place $(BUILD) --inputs $(BUILD)/3_1_global.odb flow/setup.tcl flow/place.tcl flow/scan.tcl flow/report.tcl $(SDC) \
	  --outputs $(BUILD)/3_place.odb $(BUILD)/3_place.scan -- $(OPENROAD) flow/place.tcl

# CHECKS
# flow-ci holds the globally placed, stitched database to the constraints and the floorplan.
CHECK_DB ?= $(BUILD)/3_1_global.odb
export CHECK_DB

flow-checks: global
	@rm -f $(BUILD)/reports/untimed_*.txt
	@for mode in $(MODES); do CHECK_MODE=$$mode $(OPENROAD) flow/checks.tcl > $(BUILD)/logs/checks_$$mode.log 2>&1 \
	  || { grep FAIL $(BUILD)/logs/checks_$$mode.log; echo "checks $$mode: see $(BUILD)/logs/checks_$$mode.log"; exit 1; }; \
	  tail -1 $(BUILD)/logs/checks_$$mode.log; test -f $(BUILD)/reports/untimed_$$mode.txt || exit 1; done
	@sort $(foreach mode,$(MODES),$(BUILD)/reports/untimed_$(mode).txt) | uniq -c | awk '$$1 == $(words $(MODES))' \
	  > $(BUILD)/reports/untimed.txt
	@if [ -s $(BUILD)/reports/untimed.txt ]; then echo "untimed in every mode:"; head -20 $(BUILD)/reports/untimed.txt; exit 1; fi
	@echo "every endpoint and register is timed in some mode"

# Each fault must make the checks fail.
flow-checks-fault: global
	@for fault in name exception budget input macro supply; do \
	  if CHECK_MODE=func FLOW_FAULT=$$fault $(OPENROAD) flow/checks.tcl > $(BUILD)/logs/checks_fault_$$fault.log 2>&1; \
	  then echo "checks passed the fault $$fault"; exit 1; \
	  else echo "fault $$fault: $$(grep -m1 FAIL $(BUILD)/logs/checks_fault_$$fault.log)"; fi; done

check-floorplan: global
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must reject a floorplan with a port moved off its edge segment.
check-floorplan-fault: global
	@if FLOORPLAN_FAULT=moved_pin $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD)/reports/check_floorplan_fault.txt 2>&1; \
	  then echo "check_floorplan passed a moved pin"; exit 1; \
	  else grep "FAIL" $(BUILD)/reports/check_floorplan_fault.txt; fi

flow-ci: flow-checks check-floorplan

layout-image: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# The committed picture of the spare islands over the placed block.
spares-image: place
	QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/spares_image.tcl
	python3 flow/shrink_png.py $(BUILD)/reports/3_place_spares.png runs/spares.png

clean-flow:
	rm -rf $(BUILD)

# LAYOUT
# The layout stages work on a copy of the placed database in build/route.
ROUTE := build/route

.PHONY: cts route detail-route eco finish routed-image

cts: place
	@mkdir -p $(ROUTE)
	@cp $(BUILD)/3_place.odb $(BUILD)/3_place.scan $(ROUTE)/
	@BUILD_DIR=$(ROUTE) $(STAGE) cts $(ROUTE) --inputs $(ROUTE)/3_place.odb flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/cts.tcl flow/shift_hold.tcl $(SDC) \
	  --outputs $(ROUTE)/4_cts.odb -- $(OPENROAD) flow/cts.tcl

route: cts
	@BUILD_DIR=$(ROUTE) $(STAGE) route $(ROUTE) --inputs $(ROUTE)/4_cts.odb flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/clock_branch.tcl flow/route.tcl \
	  flow/route_shift_hold.tcl flow/global_route.tcl $(SDC) \
	  --outputs $(ROUTE)/5_1_grt.odb -- sh -c '$(OPENROAD) flow/route.tcl && $(OPENROAD) flow/route_shift_hold.tcl && $(OPENROAD) flow/global_route.tcl'

detail-route: route
	@BUILD_DIR=$(ROUTE) $(STAGE) detail_route $(ROUTE) --inputs $(ROUTE)/5_1_grt.odb flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/clock_branch.tcl flow/antennas.tcl \
	  flow/extract.tcl flow/extract_spef.tcl flow/detail_route.tcl $(SDC) \
	  --outputs $(ROUTE)/5_route.odb -- $(OPENROAD) flow/detail_route.tcl

# The last timing misses are repaired on the routed database, with only the touched nets routed again, in two
# rounds (5_route to 5_2_eco_1 to 5_2_eco), so that the second reads the first one's wires.
eco: detail-route
	@BUILD_DIR=$(ROUTE) $(STAGE) eco $(ROUTE) --inputs $(ROUTE)/5_route.odb flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/antennas.tcl flow/extract.tcl flow/extract_spef.tcl flow/clock_branch.tcl flow/tap_feed.tcl flow/eco.tcl $(SDC) \
	  --outputs $(ROUTE)/5_2_eco.odb -- sh -c "ECO_IN=5_route ECO_OUT=5_2_eco_1 ECO_PREFIX=eco $(OPENROAD) flow/eco.tcl && \
	  ECO_IN=5_2_eco_1 ECO_OUT=5_2_eco ECO_PREFIX=eco2 $(OPENROAD) flow/eco.tcl"

# Third to fifth rounds, each a stage of its own on the wires of the round before, for paths that the
# edits and hold repair of the round before left failing.
ECO_STAGE_INPUTS := flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/antennas.tcl flow/extract.tcl flow/extract_spef.tcl \
  flow/clock_branch.tcl flow/tap_feed.tcl flow/eco.tcl $(SDC)
.PHONY: eco-last eco-final eco-fifth
eco-last: eco
	@BUILD_DIR=$(ROUTE) $(STAGE) eco_last $(ROUTE) --inputs $(ROUTE)/5_2_eco.odb $(ECO_STAGE_INPUTS) \
	  --outputs $(ROUTE)/5_2_eco_3.odb -- sh -c "ECO_IN=5_2_eco ECO_OUT=5_2_eco_3 ECO_PREFIX=eco3 $(OPENROAD) flow/eco.tcl"

eco-final: eco-last
	@BUILD_DIR=$(ROUTE) $(STAGE) eco_final $(ROUTE) --inputs $(ROUTE)/5_2_eco_3.odb $(ECO_STAGE_INPUTS) \
	  --outputs $(ROUTE)/5_2_eco_4.odb -- sh -c "ECO_IN=5_2_eco_3 ECO_OUT=5_2_eco_4 ECO_PREFIX=eco4 $(OPENROAD) flow/eco.tcl"

eco-fifth: eco-final
	@BUILD_DIR=$(ROUTE) $(STAGE) eco_fifth $(ROUTE) --inputs $(ROUTE)/5_2_eco_4.odb $(ECO_STAGE_INPUTS) \
	  --outputs $(ROUTE)/5_2_eco_5.odb -- sh -c "ECO_IN=5_2_eco_4 ECO_OUT=5_2_eco_5 ECO_PREFIX=eco5 $(OPENROAD) flow/eco.tcl"

finish: eco-fifth
	@BUILD_DIR=$(ROUTE) QT_QPA_PLATFORM=offscreen $(STAGE) finish $(ROUTE) --inputs $(ROUTE)/5_2_eco_5.odb flow/setup.tcl flow/scan.tcl flow/figures.tcl flow/extract.tcl flow/extract_spef.tcl flow/finish.tcl $(SDC) \
	  --outputs $(ROUTE)/6_final.odb $(ROUTE)/6_final.gds -- $(OPENROAD) flow/finish.tcl

# The committed picture of the routed block, shrunk from the one that finish writes.
routed-image: finish
	python3 flow/shrink_png.py $(ROUTE)/layout.png runs/layout.png

# MODEL, BENCH AND SIGN-OFF
SIGNOFF := signoff run signoff/gander_t1d.toml

.PHONY: model model-check unit formal unit-checks bench signoff-rtl signoff-early ci

model:
	python3 model/run.py

model-check:
	python3 model/run.py --check

# The engines' script takes its folder from BUILD_DIR, which the layout stages export, so it is set here.
unit:
	BUILD_DIR=build/engines tests/unit/engines/run.sh
	tests/unit/lane/run.sh
	tests/unit/top/run
	tests/unit/sram/run

# Each proof must pass and each broken variant (open_gate, any_end, given_lane) must find its
# counterexample. sby ends with rc=0 for both, so the status file decides, and an undecided or missing
# result fails.
FORMAL := build/formal
formal:
	@command -v sby >/dev/null || { echo "FAIL missing tool sby"; exit 1; }
	@rm -rf $(FORMAL)/prove $(FORMAL)/open_gate; mkdir -p $(FORMAL)
	@(cd tb/formal && sby -f -d ../../$(FORMAL)/prove bist_gate_idle.sby prove) > $(FORMAL)/prove.log 2>&1; \
	  read status rest < $(FORMAL)/prove/status && test "$$status" = PASS \
	  || { tail -5 $(FORMAL)/prove.log; echo "FAIL bist_gate_idle prove, see $(FORMAL)/prove.log"; exit 1; }
	@(cd tb/formal && sby -f -d ../../$(FORMAL)/open_gate bist_gate_idle.sby open_gate) > $(FORMAL)/open_gate.log 2>&1; \
	  read status rest < $(FORMAL)/open_gate/status && test "$$status" = FAIL \
	  || { tail -5 $(FORMAL)/open_gate.log; echo "FAIL bist_gate_idle open_gate found no counterexample, see $(FORMAL)/open_gate.log"; exit 1; }
	@for pair in start_first:PASS unread:PASS any_end:FAIL given_lane:FAIL; do task=$${pair%%:*}; expected=$${pair##*:}; \
	  rm -rf $(FORMAL)/order_lane_$$task; \
	  (cd tb/formal && sby -f -d ../../$(FORMAL)/order_lane_$$task order_lane.sby $$task) > $(FORMAL)/order_lane_$$task.log 2>&1; \
	  read status rest < $(FORMAL)/order_lane_$$task/status && test "$$status" = $$expected \
	  || { tail -5 $(FORMAL)/order_lane_$$task.log; echo "FAIL order_lane $$task did not end in $$expected, see $(FORMAL)/order_lane_$$task.log"; exit 1; }; \
	  done
	@grep -h "DONE\|failed assertion" $(FORMAL)/prove.log $(FORMAL)/open_gate.log $(FORMAL)/order_lane_*.log | sed 's/^SBY *[0-9:]* //'

unit-checks: unit formal

bench:
	$(SIGNOFF) --only lock,design,bench

signoff-rtl:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

signoff-early: global
	$(SIGNOFF) --early $(BUILD)/3_1_global.odb

ci: model-check signoff-rtl unit-checks flow-ci signoff-early

# OWN CHECKS
# The placed database until the routed one exists; OWN_SPEF adds sign-off's extracted parasitics.
OWN_DB ?= $(BUILD)/3_place.odb
OWN_SPEF ?=
OWN_CHECKS := check-chains check-scan-shift check-four-state check-clock check-hold-buffers check-ir check-outline \
  check-bist check-seam check-spares
OWN_FAULTS := check_chains:open check_chains:lockup sim_scan_shift:open sim_four_state:noreset \
  check_clock:skew check_hold_buffers:many check_ir:one_tap check_ir:cut_deck check_outline:outline \
  sim_bist:stuck sim_bist:stuck_b check_seam:abut check_spares:island check_spares:floating check_spares:rewired

.PHONY: own-checks own-checks-fault $(OWN_CHECKS)

check-chains:
	scripts/check_chains $(OWN_DB)

check-scan-shift: check-chains
	scripts/sim_scan_shift $(OWN_DB)

check-four-state:
	scripts/sim_four_state $(OWN_DB)

check-clock:
	scripts/check_clock $(OWN_DB) $(OWN_SPEF)

check-hold-buffers:
	scripts/check_hold_buffers $(OWN_DB)

check-ir:
	scripts/check_ir $(OWN_DB) $(OWN_SPEF)

check-outline:
	scripts/check_outline $(OWN_DB)

check-bist:
	scripts/sim_bist $(OWN_DB)

check-seam:
	scripts/check_seam $(OWN_DB)

# The spares are held to the floorplan's record of them, all unused.
SPARES_RECORD ?= $(BUILD)/2_floorplan.spares
SPARES_CHANGE ?=
check-spares:
	scripts/check_spares $(OWN_DB) $(SPARES_RECORD) $(SPARES_CHANGE)

# The own checks run beside the sign-off command, which reads none of their files, and print once it has
# ended; check_ir reads sign-off's power report, so it runs last. The target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_LAST ?= check-ir
own-checks:
	@mkdir -p build/checks; rm -f build/checks/own_checks.status
	@( $(MAKE) --no-print-directory -k $(filter-out $(OWN_LAST),$(OWN_CHECKS)) > build/checks/own_checks.log 2>&1; \
	   echo $$? > build/checks/own_checks.status ) & \
	  signoff run signoff/gander_t1d.toml $(SIGNOFF_FLAGS); status=$$?; wait; \
	  cat build/checks/own_checks.log; \
	  $(MAKE) --no-print-directory -k $(OWN_LAST); last=$$?; \
	  test "$$(cat build/checks/own_checks.status 2>/dev/null)" = 0 && test $$last = 0 && exit $$status

# Each own check must fail on its damaged input.
own-checks-fault: check-chains
	@for pair in $(OWN_FAULTS); do script=$${pair%%:*}; fault=$${pair##*:}; \
	  out=build/checks/fault_$${script}_$${fault}.txt; \
	  case $$script in check_spares) inputs="$(SPARES_RECORD) $(SPARES_CHANGE)";; *) inputs=;; esac; \
	  if CHECK_TREE=estimate CHECK_FAULT=$$fault scripts/$$script $(OWN_DB) $$inputs > $$out 2>&1; \
	  then echo "$$script passed the fault $$fault"; exit 1; \
	  else echo "$$script $$fault: $$(tail -1 $$out)"; fi; done

# DIGESTS
# The md5 of each stage's database, printed and kept in build/checks/digests.txt, so that a release record
# can name the databases it signed off and a later build can be compared with them.
DIGEST_FILES := $(BUILD)/1_synth.v $(BUILD)/3_place.odb $(ROUTE)/4_cts.odb $(ROUTE)/5_route.odb \
  $(ROUTE)/6_final.odb $(ROUTE)/6_final.gds

.PHONY: digests
digests:
	@for file in $(DIGEST_FILES); do test -s $$file || { echo "digests: $$file is missing"; exit 1; }; done
	@mkdir -p build/checks
	@md5sum $(DIGEST_FILES) > build/checks/digests.txt && cat build/checks/digests.txt

# FULL SIGN-OFF
# Runs the unit testbenches and the proof, rebuilds every stage whose inputs changed, prints the databases'
# digests, then runs the sign-off command and the own checks on the finished database.
.PHONY: signoff
signoff: unit-checks finish
	@$(MAKE) --no-print-directory digests
	$(MAKE) --no-print-directory own-checks OWN_DB=$(ROUTE)/6_final.odb

# VIEWS
# Hand-off views of the finished block. With VIEWS_DB set to another database the layout stages are not run,
# and VIEWS_PARASITICS=placement lets a placed database through, without SPEF.
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(ROUTE)/6_final.odb
VIEWS_GDS ?= $(ROUTE)/6_final.gds
VIEWS_SPARES_CHANGE ?=
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS := typ slow fast

.PHONY: views views-fault

# The corners come first, because the modes read their SPEFs, and typ first of them, because slow and fast
# scale its SPEF.
views: $(if $(filter $(ROUTE)/6_final.odb,$(VIEWS_DB)),finish)
	@for input in $(VIEWS_DB) $(VIEWS_GDS); do test -s $$input || { echo "views: $$input is missing"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/gander_t1d* $(VIEWS_DIR)/logs/*.log
	@cp $(VIEWS_GDS) $(VIEWS_DIR)/gander_t1d.gds
	@for step in $(VIEWS_CORNERS) abstract spares $(MODES); do \
	  log=$(VIEWS_DIR)/logs/$$step.log; \
	  VIEWS_STEP=$$step VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	    VIEWS_SPARES_CHANGE=$(VIEWS_SPARES_CHANGE) $(OPENROAD) flow/views.tcl > $$log 2>&1 \
	  || { grep -m1 "^Error\|ERROR\|FAIL" $$log; echo "views: $$step failed, see $$log"; exit 1; }; done
	@scripts/check_chains $(VIEWS_DB) > $(VIEWS_DIR)/logs/chains.log 2>&1 || tail -1 $(VIEWS_DIR)/logs/chains.log
	@head -1 build/checks/chains.txt 2>/dev/null | grep -qx "design gander_t1d from $(VIEWS_DB)" \
	  || { echo "views: build/checks/chains.txt does not describe $(VIEWS_DB)"; exit 1; }
	@cp build/checks/chains.txt $(VIEWS_DIR)/gander_t1d_chains.txt
	@scripts/write_bist_description $(VIEWS_DIR)/gander_t1d_bist.txt > $(VIEWS_DIR)/logs/bist.log 2>&1 \
	  || { cat $(VIEWS_DIR)/logs/bist.log; echo "views: no BIST description"; exit 1; }
	@find $(VIEWS_DIR) -maxdepth 1 -type f -name "gander_t1d*" -printf "%p %s bytes\n" | sort

# The abstract check must reject a LEF whose TopMetal1 obstruction was moved to TopMetal2, the BIST
# description must refuse an RTL tree whose March it cannot read, the spare list must refuse a change list
# that names one more spare than the database uses.
VIEWS_FAULT_DIR := $(VIEWS_DIR)/fault
views-fault:
	@test -s $(VIEWS_DIR)/gander_t1d.lef || { echo "views-fault: $(VIEWS_DIR)/gander_t1d.lef is missing, run make views"; exit 1; }
	@rm -rf $(VIEWS_FAULT_DIR) && mkdir -p $(VIEWS_FAULT_DIR)/rtl
	@awk '/^ *OBS/ { obstruction = 1 } obstruction && /LAYER TopMetal1 ;/ { sub("TopMetal1", "TopMetal2") } { print }' \
	  $(VIEWS_DIR)/gander_t1d.lef > $(VIEWS_FAULT_DIR)/open_topmetal1.lef
	@if VIEWS_STEP=abstract_check VIEWS_LEF=$(VIEWS_FAULT_DIR)/open_topmetal1.lef VIEWS_DIR=$(VIEWS_FAULT_DIR) VIEWS_DB=$(VIEWS_DB) \
	  VIEWS_PARASITICS=$(VIEWS_PARASITICS) $(OPENROAD) flow/views.tcl > $(VIEWS_FAULT_DIR)/abstract_check.log 2>&1; \
	  then echo "views-fault: the abstract check passed an open TopMetal1"; exit 1; fi
	@grep "FAIL TopMetal1 is not obstructed" $(VIEWS_FAULT_DIR)/abstract_check.log \
	  || { echo "views-fault: the abstract check stopped for another reason, see $(VIEWS_FAULT_DIR)/abstract_check.log"; exit 1; }
	@cp rtl/*.sv $(VIEWS_FAULT_DIR)/rtl/
	@sed -i '/element_last *= (element == 3.d2);/d' $(VIEWS_FAULT_DIR)/rtl/mbist.sv
	@if scripts/write_bist_description --rtl $(VIEWS_FAULT_DIR)/rtl $(VIEWS_FAULT_DIR)/bist.txt > $(VIEWS_FAULT_DIR)/bist.log 2>&1; \
	  then echo "views-fault: the BIST description read a March with no last element"; exit 1; fi
	@grep "did not end with DONE" $(VIEWS_FAULT_DIR)/bist.log \
	  || { echo "views-fault: the BIST description stopped for another reason, see $(VIEWS_FAULT_DIR)/bist.log"; exit 1; }
	@{ if [ -n "$(VIEWS_SPARES_CHANGE)" ]; then cat $(VIEWS_SPARES_CHANGE); fi; \
	  grep -v "^#" $(VIEWS_DIR)/gander_t1d_spares.txt | grep -v " used$$" | head -1 | cut -d" " -f1,2 | sed "s/$$/ A=unlisted/"; } \
	  > $(VIEWS_FAULT_DIR)/one_more.spares
	@if VIEWS_STEP=spares VIEWS_DIR=$(VIEWS_FAULT_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	  VIEWS_SPARES_CHANGE=$(VIEWS_FAULT_DIR)/one_more.spares $(OPENROAD) flow/views.tcl > $(VIEWS_FAULT_DIR)/spares.log 2>&1; \
	  then echo "views-fault: the spare list passed a change list with an unused spare in it"; exit 1; fi
	@grep "FAIL .* is listed in the change, not marked used" $(VIEWS_FAULT_DIR)/spares.log \
	  || { echo "views-fault: the spare list stopped for another reason, see $(VIEWS_FAULT_DIR)/spares.log"; exit 1; }
