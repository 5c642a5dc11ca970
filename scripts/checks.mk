# OWN CHECKS
CHECKS_BUILD := build/checks
CHECKS_THREADS := 2
CHECKS_PYTHON := openroad -python -exit -no_splash -threads $(CHECKS_THREADS)
CHECKS_OPENROAD := openroad -exit -no_splash -threads $(CHECKS_THREADS)

# The database to judge, given on the command line (make hold-share DB=build/ivh/6_final.odb).
DB ?=
SPEF ?=

# The planted faults start from the placed database as it stands. It is not a prerequisite,
# so that a check never starts the flow.
CHECKS_START_DB := $(PLACED_DB)
define need_start_db
	@test -f $(CHECKS_START_DB) || { echo "$@: $(CHECKS_START_DB) not found, run make place first"; exit 1; }
endef

.PHONY: reset-crossings reset-crossings-fails fourstate fourstate-fails hold-share hold-share-fails hold-share-stages slvt-share slvt-share-fails \
  clock-report clock-report-fails sram-clock-report sram-clock-report-fails sram-toggles sram-toggles-fails coverage

# FOUR-STATE RESET RUN
FOURSTATE_CHECK := python3 scripts/fourstate.py --cell-libs "$(SS_LIBS)" --cell-models "$(TB_CELL_MODELS)"

fourstate:
	@$(FOURSTATE_CHECK) --rtl rtl --build $(CHECKS_BUILD)/fourstate

# The copy of the RTL keeps the ingress port register's valid flag without reset, so every
# reqNN_ready is unknown after the reset ends. FOURSTATE_RTL names another RTL folder to copy.
FOURSTATE_RTL ?= rtl

fourstate-fails:
	@mkdir -p $(CHECKS_BUILD)/fourstate_fault
	python3 tests/cases/fourstate_reset_fault.py $(FOURSTATE_RTL) $(CHECKS_BUILD)/fourstate_fault/rtl
	@if $(FOURSTATE_CHECK) --rtl $(CHECKS_BUILD)/fourstate_fault/rtl --build $(CHECKS_BUILD)/fourstate_fault \
	  > $(CHECKS_BUILD)/fourstate_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/fourstate_fault/check.log; echo "fourstate-fails: the check passed the faulty RTL"; exit 1; fi
	@grep -E "^FOURSTATE FAIL .*after release req00_ready is x" $(CHECKS_BUILD)/fourstate_fault/check.log \
	  || { cat $(CHECKS_BUILD)/fourstate_fault/check.log; echo "fourstate-fails: req00_ready not named"; exit 1; }
	@grep "^CHECK fourstate" $(CHECKS_BUILD)/fourstate_fault/check.log
	@echo "fourstate-fails: the check failed on the faulty RTL and named req00_ready"

# HOLD BUFFERS
hold-share:
	@CHECK_DB=$(DB) $(CHECKS_PYTHON) scripts/hold_share.py

hold-share-fails:
	$(need_start_db)
	@mkdir -p $(CHECKS_BUILD)/hold_fault
	INPUT_DB=$(CHECKS_START_DB) OUTPUT_DB=$(CHECKS_BUILD)/hold_fault/planted.odb $(CHECKS_PYTHON) tests/cases/hold_plant.py
	@if CHECK_DB=$(CHECKS_BUILD)/hold_fault/planted.odb $(CHECKS_PYTHON) scripts/hold_share.py \
	  > $(CHECKS_BUILD)/hold_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/hold_fault/check.log; echo "hold-share-fails: the check passed the planted buffers"; exit 1; fi
	@for source in agent_ports link_ports scan_ports sram scan; do \
	  grep -Eq "^$$source +[1-9]" $(CHECKS_BUILD)/hold_fault/check.log || \
	  { cat $(CHECKS_BUILD)/hold_fault/check.log; echo "hold-share-fails: no buffers counted at $$source"; exit 1; }; done
	@grep -E "^(agent_ports|link_ports|scan_ports|sram|scan|total) |^CHECK" $(CHECKS_BUILD)/hold_fault/check.log
	@echo "hold-share-fails: the check failed and counted the planted buffers of every source"

# Hold buffers by source after every stage from the tree on, read from the stages' databases.
HOLD_STAGES := 4_3_repair 4_4_shift 5_1_groute 5_1_shift 5_2_droute 6_1_eco_clock 6_1_eco_clock2 6_1_eco_sinks \
  6_2_eco_shift 6_2_eco_shift2 6_3_eco_vt 6_4_eco_slew

hold-share-stages: $(IVH_BUILD)/6_4_eco_slew.odb
	@mkdir -p $(IVH_REPORTS)
	@for stage in $(HOLD_STAGES); do \
	  test -f $(IVH_BUILD)/$$stage.odb || { echo "hold-share-stages: $(IVH_BUILD)/$$stage.odb not found"; exit 1; }; \
	  CHECK_DB=$(IVH_BUILD)/$$stage.odb $(CHECKS_PYTHON) scripts/hold_share.py > $(IVH_REPORTS)/hold_share_$$stage.txt 2>&1; \
	  grep -q "^CHECK hold-share [0-9.]*%" $(IVH_REPORTS)/hold_share_$$stage.txt || \
	    { cat $(IVH_REPORTS)/hold_share_$$stage.txt; echo "hold-share-stages: $$stage unreadable"; exit 1; }; \
	done
	@awk 'FNR == 1 { stage = FILENAME; sub(/.*hold_share_/, "", stage); sub(/\.txt$$/, "", stage); line = sprintf("%-16s", stage) } \
	  /^(agent_ports|link_ports|scan_ports|other_ports|sram|scan|other|total) / { line = line sprintf(" %7s", $$2); if ($$1 == "total") line = line sprintf(" %7s", $$5) } \
	  /^CHECK/ { print line }' \
	  $(foreach stage,$(HOLD_STAGES),$(IVH_REPORTS)/hold_share_$(stage).txt) > $(IVH_REPORTS)/hold_share_stages.txt
	@printf '%-16s %7s %7s %7s %7s %7s %7s %7s %7s %7s\n' stage agent link scan_in other_in sram scan other total share
	@cat $(IVH_REPORTS)/hold_share_stages.txt

# SLVT
slvt-share:
	@CHECK_DB=$(DB) $(CHECKS_PYTHON) scripts/slvt_share.py

slvt-share-fails:
	$(need_start_db)
	@mkdir -p $(CHECKS_BUILD)/slvt_fault
	INPUT_DB=$(CHECKS_START_DB) OUTPUT_DB=$(CHECKS_BUILD)/slvt_fault/planted.odb \
	  SLVT_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(CHECKS_PYTHON) tests/cases/slvt_plant.py
	@if CHECK_DB=$(CHECKS_BUILD)/slvt_fault/planted.odb $(CHECKS_PYTHON) scripts/slvt_share.py \
	  > $(CHECKS_BUILD)/slvt_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/slvt_fault/check.log; echo "slvt-share-fails: the check passed the swapped cells"; exit 1; fi
	@grep -E "^CHECK slvt-share [0-9.]+% 28% FAIL" $(CHECKS_BUILD)/slvt_fault/check.log \
	  || { cat $(CHECKS_BUILD)/slvt_fault/check.log; echo "slvt-share-fails: no SLVT share reported"; exit 1; }
	@echo "slvt-share-fails: the check failed on the swapped cells"

# CLOCK SKEW AND INSERTION
CLOCK_REPORT = INPUT_DB=$(1) SPEF=$(2) LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" $(CHECKS_OPENROAD) scripts/clock_report.tcl

clock-report:
	@$(call CLOCK_REPORT,$(DB),$(SPEF))

clock-report-fails:
	$(need_start_db)
	@mkdir -p $(CHECKS_BUILD)/clock_fault
	INPUT_DB=$(CHECKS_START_DB) OUTPUT_DB=$(CHECKS_BUILD)/clock_fault/planted.odb $(CHECKS_PYTHON) tests/cases/clock_bypass_plant.py
	@if $(call CLOCK_REPORT,$(CHECKS_BUILD)/clock_fault/planted.odb,) > $(CHECKS_BUILD)/clock_fault/check.log 2>&1; then \
	  grep "^CHECK" $(CHECKS_BUILD)/clock_fault/check.log; echo "clock-report-fails: the check passed the bypassed sink"; exit 1; fi
	@sink=$$(cat $(CHECKS_BUILD)/clock_fault/planted.odb.sink); \
	  grep -F "fclk earliest" $(CHECKS_BUILD)/clock_fault/check.log | grep -qF "at $$sink/CLK" || \
	  { grep "^clock-report\|^CHECK" $(CHECKS_BUILD)/clock_fault/check.log; \
	    echo "clock-report-fails: $$sink not named as the earliest fclk sink"; exit 1; }
	@grep -E "^clock-report: fclk|^CHECK clock-skew-fclk" $(CHECKS_BUILD)/clock_fault/check.log
	@echo "clock-report-fails: the check failed and named the bypassed sink"

# SRAM CLOCK PINS
# Each corner is read in a session of its own, and all three run before the verdict.
SRAM_CLOCK_REPORT = INPUT_DB=$(1) SPEF=$(2) CORNER=$(3) LIB_FILES="$(4) $(MACRO_LIBS)" \
  $(CHECKS_OPENROAD) scripts/sram_clock_report.tcl
sram_clock_corners = status=0; \
  $(call SRAM_CLOCK_REPORT,$(1),$(2),ss,$(SS_LIBS)) || status=1; \
  $(call SRAM_CLOCK_REPORT,$(1),$(2),tt,$(TT_LIBS)) || status=1; \
  $(call SRAM_CLOCK_REPORT,$(1),$(2),ff,$(FF_LIBS)) || status=1; \
  exit $$status

sram-clock-report:
	@$(call sram_clock_corners,$(DB),$(SPEF))

# The fault needs the clock tree, so it starts from the repaired tree rather than from placement.
SRAM_CLOCK_START_DB := $(IVH_BUILD)/4_3_repair.odb

sram-clock-report-fails:
	@test -f $(SRAM_CLOCK_START_DB) || { echo "$@: $(SRAM_CLOCK_START_DB) not found, run make cts first"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/sram_clock_fault
	INPUT_DB=$(SRAM_CLOCK_START_DB) OUTPUT_DB=$(CHECKS_BUILD)/sram_clock_fault/planted.odb $(CHECKS_PYTHON) tests/cases/sram_clock_plant.py
	@if ( $(call sram_clock_corners,$(CHECKS_BUILD)/sram_clock_fault/planted.odb,) ) \
	  > $(CHECKS_BUILD)/sram_clock_fault/check.log 2>&1; then \
	  grep "^CHECK" $(CHECKS_BUILD)/sram_clock_fault/check.log; \
	  echo "sram-clock-report-fails: the check passed the early SRAM clock"; exit 1; fi
	@pin=$$(cat $(CHECKS_BUILD)/sram_clock_fault/planted.odb.pin); \
	  for corner in ss ff; do \
	  grep -qF "sram-clock: $$corner worst offset -" $(CHECKS_BUILD)/sram_clock_fault/check.log && \
	  grep -F "sram-clock: $$corner worst offset" $(CHECKS_BUILD)/sram_clock_fault/check.log | grep -qF "at $$pin" && \
	  grep -qE "^CHECK sram-clock-offset-$$corner [0-9.]+ 40 FAIL" $(CHECKS_BUILD)/sram_clock_fault/check.log || \
	  { grep "^sram-clock: .* worst\|^CHECK" $(CHECKS_BUILD)/sram_clock_fault/check.log; \
	    echo "sram-clock-report-fails: $$pin not named as the worst offset at $$corner"; exit 1; }; done
	@grep -E "^sram-clock: (ss|ff) worst offset|^CHECK sram-clock" $(CHECKS_BUILD)/sram_clock_fault/check.log
	@echo "sram-clock-report-fails: the check failed and named the early SRAM clock pin"

# SRAM CLOCK TOGGLES
# Read from the sign-off's power run: its activity file and the workload's log of clock cycles.
SIGNOFF_OUT ?= build/signoff/ivh
SRAM_TOGGLES = python3 scripts/sram_toggles.py --activity $(1) --run-log $(SIGNOFF_OUT)/activity/run.log

sram-toggles:
	@$(call SRAM_TOGGLES,$(SIGNOFF_OUT)/activity/activity.tcl)

# The copy gives one write clock the free-running clock's activity, as a gate held open would.
sram-toggles-fails:
	@mkdir -p $(CHECKS_BUILD)/toggle_fault
	python3 tests/cases/sram_toggle_plant.py $(SIGNOFF_OUT)/activity/activity.tcl \
	  $(CHECKS_BUILD)/toggle_fault/activity.tcl > $(CHECKS_BUILD)/toggle_fault/pin
	@if $(call SRAM_TOGGLES,$(CHECKS_BUILD)/toggle_fault/activity.tcl) > $(CHECKS_BUILD)/toggle_fault/check.log 2>&1; then \
	  cat $(CHECKS_BUILD)/toggle_fault/check.log; echo "sram-toggles-fails: the check passed the open gate"; exit 1; fi
	@pin=$$(cat $(CHECKS_BUILD)/toggle_fault/pin); \
	  grep -E "^$$pin .* MISS$$" $(CHECKS_BUILD)/toggle_fault/check.log && \
	  grep -E "^CHECK sram-toggles [0-9]+ 1 FAIL" $(CHECKS_BUILD)/toggle_fault/check.log || \
	  { cat $(CHECKS_BUILD)/toggle_fault/check.log; echo "sram-toggles-fails: $$pin not named"; exit 1; }
	@echo "sram-toggles-fails: the check failed and named the open gate's pin"

# COVERAGE
coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# RESET CROSSINGS
# A register cleared asynchronously from another clock may reach only its own chain and the first
# stage of a synchronizer (scripts/reset_crossings.tcl, on the synthesized netlist under the func SDC).
RESET_CROSSINGS = NETLIST=$(1) SDC_FILE=constraints/ivh_func.sdc LIB_FILES="$(SS_LIBS) $(MACRO_LIBS)" \
  sta -no_splash -exit scripts/reset_crossings.tcl

reset-crossings: $(IVH_BUILD)/1_synth.v
	@mkdir -p $(CHECKS_BUILD)
	@$(call RESET_CROSSINGS,$<) > $(CHECKS_BUILD)/reset_crossings.log 2>&1; status=$$?; \
	  grep -E "^(reset-crossings|cleared|  first|RESET CROSSING|CHECK)" $(CHECKS_BUILD)/reset_crossings.log | head -40; \
	  grep -q "^CHECK reset-crossings PASS" $(CHECKS_BUILD)/reset_crossings.log && exit $$status; exit 1

# The planted fault feeds in_reset from the link reset synchronizer's own output, as before the
# two fclk flops were added, and synthesizes that copy of the RTL.
RESET_FAULT_BUILD := $(CHECKS_BUILD)/reset_fault

reset-crossings-fails:
	@mkdir -p $(RESET_FAULT_BUILD)/rtl
	cp rtl/*.sv $(RESET_FAULT_BUILD)/rtl/
	sed -i 's/assign fclk_lrst_seen_n = test_mode ? fclk_lrst_n : fclk_lrst_sync_n;/assign fclk_lrst_seen_n = fclk_lrst_n;/' \
	  $(RESET_FAULT_BUILD)/rtl/ivh_link.sv
	@grep -q "assign fclk_lrst_seen_n = fclk_lrst_n;" $(RESET_FAULT_BUILD)/rtl/ivh_link.sv \
	  || { echo "reset-crossings-fails: the line to plant was not found"; exit 1; }
	SYNTH_NETLIST=$(RESET_FAULT_BUILD)/1_synth.v SYNTH_REPORTS=$(RESET_FAULT_BUILD) SYNTH_LIBS="$(SYNTH_LIBS)" \
	  MACRO_LIBS="$(MACRO_LIBS)" DFF_LIB=$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  DONT_USE_CELLS="$(DONT_USE_CELLS) SDF* ICG*" RTL_FILES="$$(ls $(RESET_FAULT_BUILD)/rtl/*.sv | sort | tr '\n' ' ')" \
	  SYNTH_PERIOD=$(SYNTH_PERIOD) yosys -q -l $(RESET_FAULT_BUILD)/synth.log -c flow/synth.tcl
	@if $(call RESET_CROSSINGS,$(RESET_FAULT_BUILD)/1_synth.v) > $(RESET_FAULT_BUILD)/check.log 2>&1; then \
	  grep "^CHECK" $(RESET_FAULT_BUILD)/check.log; echo "reset-crossings-fails: the check passed the planted fault"; exit 1; fi
	@grep -q "^RESET CROSSING .*reaches u_link.entry_state" $(RESET_FAULT_BUILD)/check.log \
	  || { grep "^CHECK" $(RESET_FAULT_BUILD)/check.log; echo "reset-crossings-fails: entry_state not named"; exit 1; }
	@grep "^CHECK" $(RESET_FAULT_BUILD)/check.log
	@echo "reset-crossings-fails: the check failed on the planted fault and named the table's entry_state"
