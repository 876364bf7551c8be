# Project checks that sign-off does not make

CHECKS_BUILD  ?= $(CURDIR)/build/checks
RESULTS       ?= $(CURDIR)/build/flow/results
SIGNOFF_DIR   ?= $(CURDIR)/build/signoff/conduit_dps
RTL_DIR       ?= $(CURDIR)/rtl
CHECK_THREADS ?= 4
OPENROAD      ?= openroad
PYTHON        ?= python3

# Kit and platform views, read in place
KIT_REF      = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_NAMES   = RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_MODELS  = $(addprefix $(KIT_REF)/sg13g2_sram/verilog/,$(addsuffix .v,$(SRAM_NAMES)) \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
KIT_MODELS   = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SLOW_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach sram,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
TYP_LIBERTY  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach sram,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

FAST_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach sram,$(SRAM_NAMES),$(KIT_REF)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# Sign-off's own output: its extracted parasitics serve the reports that need routed figures
SIGNOFF_DIR ?= $(CURDIR)/build/signoff/conduit_dps

CHECK_RTL = $(addprefix $(RTL_DIR)/,$(notdir $(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CURDIR)/design.json)))

# Databases: the latest stage that the flow has written, unless ODB names one
STAGE_ODBS     = $(wildcard $(addprefix $(RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb))
CTS_STAGE_ODBS = $(wildcard $(addprefix $(RESULTS)/,4_cts.odb 5_route.odb 6_final.odb))
ODB_PLACED     = $(or $(ODB),$(lastword $(STAGE_ODBS)))
ODB_CTS        = $(or $(ODB),$(lastword $(CTS_STAGE_ODBS)))

# Simulation netlists. NETLIST names a Verilog netlist or a database that OpenROAD writes one from.
# Scan flush and netlist BIST take the latest database by default, reset X and latency the RTL.
SIM_SOURCE = $(or $(NETLIST),$(lastword $(STAGE_ODBS)))
SIM_NAME   = $(notdir $(basename $(SIM_SOURCE)))
ifneq ($(filter %.odb,$(SIM_SOURCE)),)
SIM_NETLIST = $(CHECKS_BUILD)/netlist/$(SIM_NAME).v
$(SIM_NETLIST): $(SIM_SOURCE) tests/scan_flush/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) tests/scan_flush/write_netlist.tcl \
	  > $(@D)/$(SIM_NAME).log 2>&1
else
SIM_NETLIST = $(SIM_SOURCE)
endif

# Cell models for Verilator, from the typical Liberty. The clock gates have no function there.
CELL_MODELS = $(CHECKS_BUILD)/cells/sg13g2_cells.v
$(CELL_MODELS):
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(word 1,$(TYP_LIBERTY)); \
	  read_liberty -ignore_miss_func $(word 2,$(TYP_LIBERTY)); write_verilog -noattr $@"

VERILATOR_FLAGS = --binary --timing -j $(CHECK_THREADS) --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN
VERILATOR_MODELS = $(CELL_MODELS) tests/scan_flush/sg13g2_clock_gates.v $(SRAM_MODELS)

.PHONY: checks simulation-netlist reset-x scan-flush netlist-bist procedure-check scan-chains procedure-figures latency \
  report-clocks report-hold report-shift-ir report-bist-timing report-held-nets check-top-layer pin-list check-pins \
  pinout-doc ir-runs ir-tables ir-report check-spares report-scan-enable

checks: reset-x latency scan-flush netlist-bist procedure-check report-clocks report-hold report-shift-ir \
  report-bist-timing report-held-nets check-top-layer check-pins check-spares report-scan-enable

# Reset X in four-state Icarus. Icarus cannot index the selector's two-dimensional packed arrays
# with a variable, so the RTL is read through yosys-slang and simulated as elaborated.
RTL_NAME    = $(notdir $(abspath $(RTL_DIR)))
RESET_X_DIR = $(CHECKS_BUILD)/reset_x/$(if $(NETLIST),$(SIM_NAME),$(RTL_NAME))

$(CHECKS_BUILD)/reset_x/$(RTL_NAME)/conduit_dps.v: $(CHECK_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/elaborate.log -p "read_liberty -lib $(word 1,$(TYP_LIBERTY)); \
	  read_liberty -lib $(word 2,$(TYP_LIBERTY)); $(foreach lib,$(wordlist 3,4,$(TYP_LIBERTY)),read_liberty -lib $(lib);) \
	  read_slang --ignore-assertions --top conduit_dps $(CHECK_RTL); proc; bwmuxmap; demuxmap; hierarchy -check -top conduit_dps; \
	  write_verilog -noattr $@"

reset-x: $(if $(NETLIST),$(SIM_NETLIST),$(CHECKS_BUILD)/reset_x/$(RTL_NAME)/conduit_dps.v)
	mkdir -p $(RESET_X_DIR)
	iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp tests/reset_x/reset_x_tb.sv $< \
	  $(KIT_MODELS) $(SRAM_MODELS) > $(RESET_X_DIR)/iverilog.log 2>&1 \
	  || { tail -5 $(RESET_X_DIR)/iverilog.log; echo "RESET X FAIL: $< does not compile"; exit 1; }
	vvp -n $(RESET_X_DIR)/reset_x.vvp > $(RESET_X_DIR)/reset_x.log 2>&1; cat $(RESET_X_DIR)/reset_x.log
	@grep -q "^RESET X PASS" $(RESET_X_DIR)/reset_x.log || { echo "RESET X FAIL: see $(RESET_X_DIR)/reset_x.log"; exit 1; }

# Scan flush in Verilator, on chains traced from the netlist itself. The random-load shift at the
# end is dumped for the shift IR drop. OpenSTA's VCD reader takes an identifier that starts with #
# in a vector or real change for a time, so only scalar changes are kept, which covers every pin.
SCAN_DIR = $(CHECKS_BUILD)/scan_flush/$(SIM_NAME)

simulation-netlist:
	@test -n "$(SIM_SOURCE)" || { echo "FAIL: no NETLIST given and no database in $(RESULTS)"; exit 1; }

$(SCAN_DIR)/obj/Vscan_flush_tb: $(SIM_NETLIST) $(CELL_MODELS) tests/scan_flush/scan_flush_tb.sv \
  tests/scan_flush/sg13g2_clock_gates.v tests/procedure/pin_trace.svh
	mkdir -p $(SCAN_DIR)
	verilator $(VERILATOR_FLAGS) --trace --trace-underscore --top-module scan_flush_tb -Itests/procedure -Mdir $(SCAN_DIR)/obj \
	  tests/scan_flush/scan_flush_tb.sv $(SIM_NETLIST) $(VERILATOR_MODELS) > $(SCAN_DIR)/verilator.log 2>&1 \
	  || { tail -5 $(SCAN_DIR)/verilator.log; echo "SCAN FLUSH FAIL: $(SIM_NETLIST) does not build"; exit 1; }

scan-flush: simulation-netlist $(SCAN_DIR)/obj/Vscan_flush_tb
	$(PYTHON) tests/scan_flush/scan_chains.py $(SIM_NETLIST) > $(SCAN_DIR)/chains.args \
	  || { echo "SCAN FLUSH FAIL: chains of $(SIM_NETLIST) do not trace"; exit 1; }
	$(SCAN_DIR)/obj/Vscan_flush_tb $$(cat $(SCAN_DIR)/chains.args) +activity=$(SCAN_DIR)/shift_dump.vcd \
	  +trace=$(SCAN_DIR)/pins.trace > $(SCAN_DIR)/scan_flush.log 2>&1; cat $(SCAN_DIR)/scan_flush.log
	grep -v '^[br]' $(SCAN_DIR)/shift_dump.vcd > $(SCAN_DIR)/shift.vcd
	@grep -q "^SCAN FLUSH PASS" $(SCAN_DIR)/scan_flush.log || { echo "SCAN FLUSH FAIL: see $(SCAN_DIR)/scan_flush.log"; exit 1; }

# Netlist BIST of all nine SRAMs, started over SPI while both planes carry traffic
BIST_DIR = $(CHECKS_BUILD)/netlist_bist/$(SIM_NAME)

$(BIST_DIR)/obj/Vnetlist_bist_tb: $(SIM_NETLIST) $(CELL_MODELS) tests/netlist_bist/netlist_bist_tb.sv \
  tests/latency/chip_driver.svh tests/scan_flush/sg13g2_clock_gates.v tests/procedure/pin_trace.svh
	mkdir -p $(BIST_DIR)
	verilator $(VERILATOR_FLAGS) --top-module netlist_bist_tb -Itests/latency -Itests/procedure -Mdir $(BIST_DIR)/obj \
	  tests/netlist_bist/netlist_bist_tb.sv $(SIM_NETLIST) $(VERILATOR_MODELS) > $(BIST_DIR)/verilator.log 2>&1 \
	  || { tail -5 $(BIST_DIR)/verilator.log; echo "NETLIST BIST FAIL: $(SIM_NETLIST) does not build"; exit 1; }

netlist-bist: simulation-netlist $(BIST_DIR)/obj/Vnetlist_bist_tb
	$(BIST_DIR)/obj/Vnetlist_bist_tb +trace=$(BIST_DIR)/pins.trace > $(BIST_DIR)/netlist_bist.log 2>&1; \
	  cat $(BIST_DIR)/netlist_bist.log
	@grep -q "^NETLIST BIST PASS" $(BIST_DIR)/netlist_bist.log || { echo "NETLIST BIST FAIL: see $(BIST_DIR)/netlist_bist.log"; exit 1; }

# The scan flush and netlist BIST benches against the test procedure, from their pin traces
PROCEDURE_DOC ?= $(CURDIR)/doc/test_procedure.rst
SCAN_TRACE    ?= $(SCAN_DIR)/pins.trace
BIST_TRACE    ?= $(BIST_DIR)/pins.trace
PROCEDURE_DIR  = $(CHECKS_BUILD)/procedure/$(SIM_NAME)

# The benches are held to the procedure with the chain lengths and run times of the database under
# test, so a rebuild whose chains came out differently still gets judged. Whether the document's
# figures are those of this database is reported beside the verdict.
procedure-check: scan-flush netlist-bist
	mkdir -p $(PROCEDURE_DIR)
	$(MAKE) --no-print-directory scan-chains CHAIN_LIST=$(PROCEDURE_DIR)/conduit_dps.chains > /dev/null
	$(PYTHON) tests/procedure/procedure_figures.py --chains $(PROCEDURE_DIR)/conduit_dps.chains \
	  --bist-log $(BIST_DIR)/netlist_bist.log --run "database $(SIM_NAME)" \
	  --output $(PROCEDURE_DIR)/test_procedure_figures.inc
	@if diff -q -I '[Gg]enerated\|description and\|figures_run' doc/test_procedure_figures.inc \
	  $(PROCEDURE_DIR)/test_procedure_figures.inc > /dev/null; then \
	  echo "procedure figures: the document's chain table and run times are those of this database"; else \
	  echo "procedure figures: the document's chain table or run times differ from this database (make procedure-figures)"; fi
	$(PYTHON) tests/procedure/check_procedure.py --procedure $(PROCEDURE_DOC) --include-dir $(PROCEDURE_DIR) \
	  --scan-trace $(SCAN_TRACE) --bist-trace $(BIST_TRACE) > $(PROCEDURE_DIR)/check.log 2>&1; \
	  status=$$?; cat $(PROCEDURE_DIR)/check.log; \
	  if [ $$status -ne 0 ] && ! grep -q "^PROCEDURE FAIL" $(PROCEDURE_DIR)/check.log; then \
	    echo "PROCEDURE FAIL: the check stopped, see $(PROCEDURE_DIR)/check.log"; fi; exit $$status

# Scan chain description for the hand-off, traced from the final database or from NETLIST
CHAIN_LIST ?= $(CURDIR)/build/flow/handoff/conduit_dps.chains

scan-chains: simulation-netlist $(SIM_NETLIST)
	@test -n "$(NETLIST)" || test "$(SIM_NAME)" = 6_final || \
	  { echo "SCAN CHAINS FAIL: no final database in $(RESULTS) (NETLIST=...)"; exit 1; }
	rm -f $(CHAIN_LIST)
	mkdir -p $(dir $(CHAIN_LIST))
	$(PYTHON) tests/scan_flush/scan_chains.py $(SIM_NETLIST) --source $(SIM_SOURCE) --description $(CHAIN_LIST) > /dev/null \
	  || { echo "SCAN CHAINS FAIL: chains of $(SIM_NETLIST) do not trace"; exit 1; }
	grep ^CHAIN $(CHAIN_LIST)

# Chain table, shift count and BIST run times of the test procedure, from one named run
FIGURES_RUN ?=

procedure-figures: scan-chains netlist-bist
	@test -n "$(FIGURES_RUN)" || { echo "PROCEDURE FIGURES FAIL: name the run (FIGURES_RUN=...)"; exit 1; }
	$(PYTHON) tests/procedure/procedure_figures.py --chains $(CHAIN_LIST) --bist-log $(BIST_DIR)/netlist_bist.log \
	  --run "$(FIGURES_RUN)" --output doc/test_procedure_figures.inc

# Latency in Verilator, on the RTL or on NETLIST
LATENCY_DIR    = $(CHECKS_BUILD)/latency/$(if $(NETLIST),$(SIM_NAME),$(RTL_NAME))
LATENCY_DESIGN = $(if $(NETLIST),$(SIM_NETLIST),$(CHECK_RTL))

$(LATENCY_DIR)/obj/Vlatency_tb: $(LATENCY_DESIGN) $(CELL_MODELS) tests/latency/latency_tb.sv tests/latency/chip_driver.svh \
  tests/scan_flush/sg13g2_clock_gates.v
	mkdir -p $(LATENCY_DIR)
	verilator $(VERILATOR_FLAGS) --top-module latency_tb -Itests/latency -Mdir $(LATENCY_DIR)/obj \
	  tests/latency/latency_tb.sv $(LATENCY_DESIGN) $(VERILATOR_MODELS) > $(LATENCY_DIR)/verilator.log 2>&1 \
	  || { tail -5 $(LATENCY_DIR)/verilator.log; echo "LATENCY FAIL: the design does not build"; exit 1; }

latency: $(LATENCY_DIR)/obj/Vlatency_tb
	$< > $(LATENCY_DIR)/latency.log 2>&1; cat $(LATENCY_DIR)/latency.log
	@grep -q "^LATENCY PASS" $(LATENCY_DIR)/latency.log || { echo "LATENCY FAIL: see $(LATENCY_DIR)/latency.log"; exit 1; }

# OpenROAD reports, each on one database at the slow corner (IR drop at the typical one)
REPORT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_DIR=$(CURDIR)/flow/sdc RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef
report_dir = $(CHECKS_BUILD)/reports/$(notdir $(basename $(1)))

# A script that stops before its verdict (a crash, an error or a missing file) still fails
stopped = if [ $$status -ne 0 ] && ! grep -q "^$(2).* FAIL" $(1); then tail -3 $(1); \
  echo "$(2) FAIL: the script stopped, see $(1)"; fi; exit $$status

# The clock-generating registers are timed first, on the parasitics that sign-off extracted, in one
# session per corner. The func session then reads their slack beside the skew.
SLACK_CORNERS = slow_1p08V_125C fast_1p32V_m40C
slack_table   = $(call report_dir,$(ODB_CTS))/clock_registers_$(1).tsv

report-clocks:
	@test -f "$(ODB_CTS)" || { echo "CLOCKS FAIL: no database after clock tree synthesis (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_CTS))
	rm -f $(foreach corner,$(SLACK_CORNERS),$(call slack_table,$(corner)))
	status=0; for corner in $(SLACK_CORNERS); do \
	  case $$corner in slow*) liberty="$(SLOW_LIBERTY)";; fast*) liberty="$(FAST_LIBERTY)";; esac; \
	  ODB=$(ODB_CTS) CORNER=$$corner LIBERTY="$$liberty" SDC_DIR=$(CURDIR)/flow/sdc \
	    SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef SLACK_TABLE=$(call report_dir,$(ODB_CTS))/clock_registers_$$corner.tsv \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/clock_register_slack.tcl \
	    > $(call report_dir,$(ODB_CTS))/clock_registers_$$corner.log 2>&1 || status=1; \
	  grep -E "^(u_core|CLOCK REGISTERS)" $(call report_dir,$(ODB_CTS))/clock_registers_$$corner.log; \
	done; \
	for mode in func shift; do \
	  $(REPORT_ENV) ODB=$(ODB_CTS) MODE=$$mode LIBERTY="$(SLOW_LIBERTY)" REPORT_DIR=$(call report_dir,$(ODB_CTS)) \
	    SLACK_TABLES="$(foreach corner,$(SLACK_CORNERS),$(call slack_table,$(corner)))" \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_clocks.tcl \
	    > $(call report_dir,$(ODB_CTS))/clocks_$$mode.log 2>&1 || status=1; \
	  grep -A1000 "^domain" $(call report_dir,$(ODB_CTS))/clocks_$$mode.log; \
	  grep -q "^CLOCKS $$mode PASS" $(call report_dir,$(ODB_CTS))/clocks_$$mode.log || status=1; \
	done; $(call stopped,$(call report_dir,$(ODB_CTS))/clocks_*.log,CLOCKS)

report-hold:
	@test -f "$(ODB_CTS)" || { echo "HOLD BUFFERS FAIL: no database after clock tree synthesis (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_CTS))
	ODB=$(ODB_CTS) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_hold_buffers.tcl \
	  > $(call report_dir,$(ODB_CTS))/hold_buffers.log 2>&1; status=$$?; \
	  grep -A100 "^standard cells" $(call report_dir,$(ODB_CTS))/hold_buffers.log; \
	  $(call stopped,$(call report_dir,$(ODB_CTS))/hold_buffers.log,HOLD BUFFERS)

# Scan enable in capture mode at the slow and fast corners, one session each: its tree, insertion
# delay and spread, the slack of its paths and the scan-out pads' settling time, on sign-off's
# parasitics once routed and on the placement estimate before
report-scan-enable:
	@test -f "$(ODB_CTS)" || { echo "SCAN ENABLE FAIL: no database after clock tree synthesis (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_CTS))
	status=0; for corner in $(SLACK_CORNERS); do \
	  case $$corner in slow*) liberty="$(SLOW_LIBERTY)";; fast*) liberty="$(FAST_LIBERTY)";; esac; \
	  ODB=$(ODB_CTS) CORNER=$$corner LIBERTY="$$liberty" SDC_DIR=$(CURDIR)/flow/sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_scan_enable.tcl \
	    > $(call report_dir,$(ODB_CTS))/scan_enable_$$corner.log 2>&1 || status=1; \
	  grep -h "^SCAN ENABLE" $(call report_dir,$(ODB_CTS))/scan_enable_$$corner.log; \
	  grep -q "^SCAN ENABLE $$corner PASS" $(call report_dir,$(ODB_CTS))/scan_enable_$$corner.log || status=1; \
	done; $(call stopped,$(call report_dir,$(ODB_CTS))/scan_enable_*.log,SCAN ENABLE)

ACTIVITY ?= $(CHECKS_BUILD)/scan_flush/$(notdir $(basename $(ODB_PLACED)))/shift.vcd
ACTIVITY_SCOPE ?= scan_flush_tb/dut

# Shift IR drop in two sessions: instance power from the dump, then the grid without the Liberty
shift_power = $(REPORT_ENV) ODB=$(1) LIBERTY="$(TYP_LIBERTY)" ACTIVITY=$(2) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
  POWER_TABLE=$(3) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_shift_power.tcl

report-shift-ir:
	@test -f "$(ODB_PLACED)" || { echo "SHIFT IR FAIL: no placed database (ODB=...)"; exit 1; }
	@test -f "$(ACTIVITY)" || { echo "SHIFT IR FAIL: no shift activity $(ACTIVITY); run make scan-flush first"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_PLACED))
	$(call shift_power,$(ODB_PLACED),$(ACTIVITY),$(call report_dir,$(ODB_PLACED))/shift_power.tsv) \
	  > $(call report_dir,$(ODB_PLACED))/shift_power.log 2>&1; status=$$?; \
	  grep -E "^(activity from|registers toggling|Total  |SHIFT IR)" $(call report_dir,$(ODB_PLACED))/shift_power.log; \
	  $(call stopped,$(call report_dir,$(ODB_PLACED))/shift_power.log,SHIFT IR)
	$(REPORT_ENV) ODB=$(ODB_PLACED) POWER_TABLE=$(call report_dir,$(ODB_PLACED))/shift_power.tsv \
	  REPORT_DIR=$(call report_dir,$(ODB_PLACED)) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) \
	  flow/scripts/report_shift_ir.tcl > $(call report_dir,$(ODB_PLACED))/shift_ir.log 2>&1; status=$$?; \
	  grep -E "^(core power|VDD|VSS|SHIFT IR)" $(call report_dir,$(ODB_PLACED))/shift_ir.log; \
	  $(call stopped,$(call report_dir,$(ODB_PLACED))/shift_ir.log,SHIFT IR)

report-bist-timing:
	@test -f "$(ODB_PLACED)" || { echo "BIST TIMING FAIL: no placed database (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_PLACED))
	$(REPORT_ENV) ODB=$(ODB_PLACED) LIBERTY="$(SLOW_LIBERTY)" REPORT_DIR=$(call report_dir,$(ODB_PLACED)) \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_bist_timing.tcl \
	  > $(call report_dir,$(ODB_PLACED))/bist_timing.log 2>&1; status=$$?; \
	  grep -E "^(clocks|no clock|collar|u_core\.[^ ]+ +[AB]_CLK|BIST TIMING)" $(call report_dir,$(ODB_PLACED))/bist_timing.log; \
	  $(call stopped,$(call report_dir,$(ODB_PLACED))/bist_timing.log,BIST TIMING)

# Slew, capacitance and fanout of the nets held by case analysis, at each corner on sign-off's
# parasitics. A held pin gets no capacitance or fanout check in timing sign-off.

report-held-nets:
	@test -f "$(ODB_CTS)" || { echo "HELD NETS FAIL: no routed database (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_CTS))
	status=0; for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  case $$corner in slow*) libs="$(SLOW_LIBERTY)";; fast*) libs="$(FAST_LIBERTY)";; *) libs="$(TYP_LIBERTY)";; esac; \
	  CORNER=$$corner LIBERTY="$$libs" ODB=$(ODB_CTS) SPEF=$(SIGNOFF_DIR)/parasitics/$$corner.spef SDC_DIR=$(CURDIR)/flow/sdc \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_held_nets.tcl \
	    > $(call report_dir,$(ODB_CTS))/held_nets_$$corner.log 2>&1 || status=1; \
	  grep -h "^HELD NETS" $(call report_dir,$(ODB_CTS))/held_nets_$$corner.log \
	    || { echo "HELD NETS FAIL: the $$corner session stopped, see $(call report_dir,$(ODB_CTS))/held_nets_$$corner.log"; status=1; }; \
	done; exit $$status

# Signal and clock wiring above Metal5 on the routed database. This stands in for sign-off's
# routing top-layer check, which counts the ports, and the ports of a padded die are its bond pads.
ROUTED_ODBS = $(wildcard $(addprefix $(RESULTS)/,5_route.odb 6_final.odb))
ODB_ROUTED  = $(or $(ODB),$(lastword $(ROUTED_ODBS)))

check-top-layer:
	@test -f "$(ODB_ROUTED)" || { echo "TOP LAYER FAIL: no routed database (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(ODB_ROUTED))
	ODB=$(ODB_ROUTED) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/check_top_layer.tcl \
	  > $(call report_dir,$(ODB_ROUTED))/top_layer.log 2>&1; status=$$?; \
	  grep -A100 "^signal and clock nets" $(call report_dir,$(ODB_ROUTED))/top_layer.log; \
	  grep -q "^TOP LAYER PASS" $(call report_dir,$(ODB_ROUTED))/top_layer.log || status=1; \
	  $(call stopped,$(call report_dir,$(ODB_ROUTED))/top_layer.log,TOP LAYER)

# Pin list of the pad ring from the final database, and its check against the pad ring table that
# the pad script places from. The table also holds each pad's function and test function.
PAD_RING_TABLE = $(CURDIR)/flow/pad_ring.csv
PIN_LIST      ?= $(CURDIR)/build/flow/handoff/conduit_dps.pins.csv
PIN_ODB        = $(or $(ODB),$(RESULTS)/6_final.odb)

pin-list:
	@test -f "$(PIN_ODB)" || { echo "PIN LIST FAIL: no final database $(PIN_ODB) (ODB=...)"; exit 1; }
	rm -f $(PIN_LIST)
	$(OPENROAD) -python -exit flow/scripts/pin_list.py $(PIN_ODB) $(PAD_RING_TABLE) $(PIN_LIST)

check-pins: pin-list
	$(PYTHON) flow/scripts/check_pins.py $(PIN_LIST) $(PAD_RING_TABLE)

# The pinout document names the run and commit that its positions come from. PINOUT_RUN reaches
# the script through the environment, because it may hold reStructuredText backquotes.
export PINOUT_RUN

pinout-doc: pin-list
	@test -n "$$PINOUT_RUN" || { echo "PINOUT FAIL: name the run and commit of the database (PINOUT_RUN=...)"; exit 1; }
	$(PYTHON) flow/scripts/pinout_doc.py $(PIN_LIST) "$$PINOUT_RUN" doc/pinout.rst

# Spare cells of the final database against the spare plan, and their list. A database from before
# the clock tree needs REQUIRE_DONT_TOUCH=0, since its spare flip-flops are not yet dont_touch.
SPARE_ODB           = $(or $(ODB),$(RESULTS)/6_final.odb)
SPARE_LIST         ?= $(CHECKS_BUILD)/spares/conduit_dps.spares
REQUIRE_DONT_TOUCH ?= 1

check-spares:
	@test -f "$(SPARE_ODB)" || { echo "SPARE CHECK FAIL: no final database $(SPARE_ODB) (ODB=...)"; exit 1; }
	mkdir -p $(call report_dir,$(SPARE_ODB))
	rm -f $(SPARE_LIST)
	DATABASE=$(SPARE_ODB) SPARE_LIST=$(SPARE_LIST) REQUIRE_DONT_TOUCH=$(REQUIRE_DONT_TOUCH) \
	  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/check_spares.tcl \
	  > $(call report_dir,$(SPARE_ODB))/spares.log 2>&1; status=$$?; \
	  sed -n '/^island /,/^dont_touch /p' $(call report_dir,$(SPARE_ODB))/spares.log; \
	  grep "^SPARE CHECK" $(call report_dir,$(SPARE_ODB))/spares.log; \
	  grep -q "^SPARE CHECK PASS" $(call report_dir,$(SPARE_ODB))/spares.log || status=1; \
	  $(call stopped,$(call report_dir,$(SPARE_ODB))/spares.log,SPARE CHECK)

# IR drop reports of the hand-off, from one build folder: its sign-off output for the functional
# workload, and runs of report_shift_ir.tcl on its final database for the shift workload and the
# what-ifs (1.25 times the power, the worst side's core supply pad left unbonded, and a feed probe
# at each worst terminal). The tables and drop maps go to doc/ir and doc/img, which are committed.
IR_BUILD   ?= $(CURDIR)/build
IR_RUN     ?= release
IR_COMMIT  ?=
IR_SIGNOFF  = $(IR_BUILD)/signoff/conduit_dps
IR_ODB      = $(IR_BUILD)/flow/results/6_final.odb
IR_SCAN     = $(IR_BUILD)/checks/scan_flush/6_final
IR_RUNS     = $(CHECKS_BUILD)/ir_report
IR_INPUTS   = $(IR_ODB) $(IR_SCAN)/shift.vcd $(IR_SCAN)/scan_flush.log $(IR_SIGNOFF)/report.json \
  $(IR_SIGNOFF)/power/instances.tsv $(IR_SIGNOFF)/ir/VDD.voltage.csv $(IR_SIGNOFF)/ir/VSS.voltage.csv

ir_run = mkdir -p $(IR_RUNS)/$(1) && echo $(RUN_COMMIT) > $(IR_RUNS)/$(1)/commit && \
  $(REPORT_ENV) ODB=$(IR_ODB) REPORT_DIR=$(IR_RUNS)/$(1) RUN_NAME=$(1) REPORT_ONLY=1 $(2) \
  $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) flow/scripts/report_shift_ir.tcl > $(IR_RUNS)/$(1)/ir.log 2>&1 \
  || { tail -3 $(IR_RUNS)/$(1)/ir.log; echo "IR REPORT FAIL: run $(1) stopped"; exit 1; }
SHIFT_TABLE      = $(IR_RUNS)/shift_power/instances.tsv
FUNCTIONAL_TABLE = $(IR_SIGNOFF)/power/instances.tsv

# The what-if runs go side by side in two rounds: the runs at the workloads' own power and at 1.25
# times it, then the runs that need the worst side and terminals of the first.
IR_JOBS ?= 4
IR_FIRST  = ir-run-shift ir-run-shift_125 ir-run-functional ir-run-functional_125
IR_SECOND = ir-run-shift_pad ir-run-shift_feed ir-run-functional_pad ir-run-functional_feed
.PHONY: $(IR_FIRST) $(IR_SECOND)

ir-runs:
	@for file in $(IR_INPUTS); do test -f $$file || { echo "IR REPORT FAIL: $$file is missing"; exit 1; }; done
	rm -rf $(IR_RUNS)
	mkdir -p $(IR_RUNS)/shift_power
	echo $(RUN_COMMIT) > $(IR_RUNS)/shift_power/commit
	$(call shift_power,$(IR_ODB),$(IR_SCAN)/shift.vcd,$(SHIFT_TABLE)) > $(IR_RUNS)/shift_power/power.log 2>&1 \
	  || { tail -3 $(IR_RUNS)/shift_power/power.log; echo "IR REPORT FAIL: the shift power stopped"; exit 1; }
	$(MAKE) --no-print-directory -j $(IR_JOBS) $(IR_FIRST)
	$(MAKE) --no-print-directory -j $(IR_JOBS) $(IR_SECOND)

ir-run-shift:
	$(call ir_run,shift,POWER_TABLE=$(SHIFT_TABLE))
	$(PYTHON) flow/scripts/ir_report.py side $(IR_RUNS)/shift > $(IR_RUNS)/shift/worst_side
	$(PYTHON) flow/scripts/ir_report.py probe $(IR_RUNS)/shift > $(IR_RUNS)/shift/worst_terminals
ir-run-shift_125:
	$(call ir_run,shift_125,POWER_TABLE=$(SHIFT_TABLE) POWER_SCALE=1.25)
ir-run-shift_pad:
	$(call ir_run,shift_pad,POWER_TABLE=$(SHIFT_TABLE) OMIT_PADS="$$(cat $(IR_RUNS)/shift/worst_side)")
ir-run-shift_feed:
	$(call ir_run,shift_feed,POWER_TABLE=$(SHIFT_TABLE) FEED_PROBE="$$(cat $(IR_RUNS)/shift/worst_terminals)")
ir-run-functional:
	$(call ir_run,functional,POWER_TABLE=$(FUNCTIONAL_TABLE))
	$(PYTHON) flow/scripts/ir_report.py side $(IR_RUNS)/functional > $(IR_RUNS)/functional/worst_side
	$(PYTHON) flow/scripts/ir_report.py probe $(IR_SIGNOFF) > $(IR_RUNS)/functional/worst_terminals
ir-run-functional_125:
	$(call ir_run,functional_125,POWER_TABLE=$(FUNCTIONAL_TABLE) POWER_SCALE=1.25)
ir-run-functional_pad:
	$(call ir_run,functional_pad,POWER_TABLE=$(FUNCTIONAL_TABLE) OMIT_PADS="$$(cat $(IR_RUNS)/functional/worst_side)")
ir-run-functional_feed:
	$(call ir_run,functional_feed,POWER_TABLE=$(FUNCTIONAL_TABLE) FEED_PROBE="$$(cat $(IR_RUNS)/functional/worst_terminals)")

# The tables and maps alone, from the runs already made
ir-tables:
	$(PYTHON) flow/scripts/ir_report.py report --signoff $(IR_SIGNOFF) --runs $(IR_RUNS) \
	  --scan-log $(IR_SCAN)/scan_flush.log --run "$(IR_RUN)" --commit "$(IR_COMMIT)" --doc doc/ir --images doc/img

ir-report: ir-runs
	$(MAKE) --no-print-directory ir-tables

# The project's own deck of sign-off's drc on its test layouts: the layout that breaks TM2.bR must
# give one marker and the three that keep it none
DECK_CASES_DIR = $(CHECKS_BUILD)/deck_cases
DECK_CASES     = wide_4um:1 wide_5um:0 narrow_2um:0 short_4um:0
DECK          ?= signoff/rules/topmetal2_wide_space.drc

.PHONY: deck-cases

deck-cases:
	rm -rf $(DECK_CASES_DIR)
	mkdir -p $(DECK_CASES_DIR)
	klayout -b -r tests/cases/topmetal2_wide_space/lines.py -rd output=$(DECK_CASES_DIR) > $(DECK_CASES_DIR)/lines.log 2>&1 \
	  || { tail -3 $(DECK_CASES_DIR)/lines.log; echo "DECK CASES FAIL: the layouts were not written"; exit 1; }
	status=0; \
	for case in $(DECK_CASES); do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  klayout -b -r $(DECK) -rd input=$(DECK_CASES_DIR)/$$name.gds -rd top_cell=$$name \
	    -rd report=$(DECK_CASES_DIR)/$$name.lyrdb > $(DECK_CASES_DIR)/$$name.log 2>&1 \
	    && grep -q "<name>TM2.bR</name>" $(DECK_CASES_DIR)/$$name.lyrdb \
	    || { echo "DECK CASE $$name: the deck did not run, see $(DECK_CASES_DIR)/$$name.log"; status=1; continue; }; \
	  found=$$(grep -c "<item>" $(DECK_CASES_DIR)/$$name.lyrdb); \
	  echo "DECK CASE $$name: $$found markers, $$expected expected"; \
	  test "$$found" = "$$expected" || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "DECK CASES PASS"; else echo "DECK CASES FAIL"; fi; exit $$status
