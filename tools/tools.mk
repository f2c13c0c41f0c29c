# Tool commands of the build

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck
OPENROAD := openroad
STA := sta
SIGNOFF := signoff
SYNTH_EFFORT ?= high

# Synthesis: $(1) output folder, $(2) sources (the design's RTL if empty)
synth_run = SYNTH_OUT=$(1) SYNTH_TOP=$(TOP) SYNTH_FILES="$(or $(2),$(RTL_FILES))" SYNTH_SDC=$(SYNTH_SDC) \
	SRAM_LIB=$(SRAM_VIEW) SYNTH_EFFORT=$(SYNTH_EFFORT) THREADS=$(THREADS) \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# Timing estimate that synthesis prints at its end: $(1) output folder
synth_summary = grep "FLOW-040" $(1)/synth.log

# Place and route step: $(1) script, $(2) log
pnr_run = FLOW_BUILD=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_SRAM_LIB=$(SRAM_VIEW) FLOW_SRAM_LEF=$(SRAM_LEF) \
	FLOW_HOOKS=tools/hooks THREADS=$(THREADS) $(PNR) -exit $(1) > $(2) 2>&1

# Layout picture: $(1) DEF, $(2) image, $(3) placed or routed
image_run = QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_OUT=$(2) IMAGE_VIEW=$(or $(3),placed) FLOW_SRAM_LEF=$(SRAM_LEF) \
	$(OPENROAD) -exit flow/image.tcl > $(2).log 2>&1

# GDS merge of a routed DEF: $(1) DEF, $(2) GDS
KLAYOUT := klayout
gds_run = GDS_DEF=$(1) GDS_OUT=$(2) FLOW_SRAM_LEF=$(SRAM_LEF) $(KLAYOUT) -zz -r flow/gds.py > $(2).log 2>&1

# Equivalence of a netlist with the RTL: $(1) netlist, $(2) folder
equivalence_run = SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SRAM_LIB=$(SRAM_VIEW) \
	STAGES=$(BUILD)/synth/stages THREADS=$(THREADS) tools/equivalence.sh $(1) $(2)

# Sign-off's early run on a placed DEF: $(1) DEF, $(2) folder
early_run = $(SIGNOFF) run signoff/$(TOP).toml --early $(1) --out $(2) -j $(THREADS) > $(2).log 2>&1

# Floorplan and scan targets: $(1) floorplan DEF, $(2) placed DEF
check_floorplan_run = CHECK_FLOORPLAN_DEF=$(1) CHECK_PLACED_DEF=$(2) $(OPENROAD) -exit scripts/check_floorplan.tcl

# Simulator for the project's own netlist checks; {files} and {top} are filled in by the scripts
SIMULATE := poppy sim -nospecify --seed 1 -f {files} --top {top}

# Four-state reset check: $(1) --rtl or --netlist FILE, $(2) folder
xcheck_run = SIMULATE="$(SIMULATE)" python3 scripts/xcheck.py $(1) --out $(2)

# Scan shift check: $(1) stitched netlist, $(2) folder, $(3) chain description that the netlist must match
# (none if empty)
scan_check_run = SIMULATE="$(SIMULATE)" python3 scripts/scan_check.py --netlist $(1) --out $(2) $(if $(3),--chains $(3))

# Targets outside sign-off: $(1) layout DEF, $(2) parts, $(3) floorplan DEF, $(4) start DEF, $(5) folder of
# extracted parasitics by corner (placement estimates if empty), $(6) report folder (checks/targets if
# empty), $(7) prefix of the mode SDC files in constraints/ (none for the base, eco_ for the flight ECO), $(8)
# their suffix (none at 75 MHz, _f85 for the 85 MHz grade)
targets_run = TARGETS_DEF=$(1) TARGETS_CHECKS="$(2)" TARGETS_FLOORPLAN_DEF=$(3) TARGETS_START_DEF=$(4) TARGETS_PARASITICS=$(5) \
	TARGETS_SDC_PREFIX=$(7) TARGETS_SDC_SUFFIX=$(8) TARGETS_SRAM_LIB=$(SRAM_VIEW) TARGETS_OUT=$(or $(6),$(BUILD)/checks/targets) \
	$(OPENROAD) -exit scripts/check_targets.tcl

# Sign-off groups: $(1) checks, $(2) folder, $(3) configuration (the base's if empty)
signoff_run = $(SIGNOFF) run signoff/$(or $(3),$(TOP)).toml --only $(1) --out $(2) -j $(THREADS)

# Whole sign-off: $(1) folder, with the log beside it, $(2) configuration (the base's if empty). Runs that
# go side by side share the cores through SIGNOFF_JOBS.
SIGNOFF_JOBS ?= $(THREADS)
signoff_full = $(SIGNOFF) run signoff/$(or $(2),$(TOP)).toml --out $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(1).log 2>&1

# Check of a sign-off configuration's keys and files without running it: $(1) configuration
signoff_validate = $(SIGNOFF) validate signoff/$(1).toml

# Hand-off session on a routed database: $(1) script, $(2) settings, $(3) log
handoff_run = $(2) FLOW_BUILD=$(BUILD) FLOW_SRAM_LIB=$(SRAM_VIEW) FLOW_SRAM_LEF=$(SRAM_LEF) THREADS=$(THREADS) \
	$(PNR) -exit $(1) > $(3) 2>&1

# Hand-off parasitics of one corner, extracted from the routed DEF by the extractor that sign-off runs. The
# router's own extraction gave 7.7% more wire capacitance at ss than sign-off's. $(1) settings, $(2) log
handoff_extract_run = $(1) FLOW_SRAM_LEF=$(SRAM_LEF) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff_spef.tcl \
	> $(2) 2>&1

# Read-back of hand-off views in the chip-level timers: $(1) views, $(2) GDS log, $(3) functional SDC, $(4) shift SDC,
# $(5) sign-off run of the database, $(6) its DEF, $(7) its sign-off configuration, $(8) suffix of the speed
# grade's hand-off SDC files (none at 75 MHz)
handoff_check_run = HANDOFF_MACRO_TIMER="$(OPENROAD) -no_splash -exit" HANDOFF_TIMER="$(STA) -no_splash -exit" \
	HANDOFF_SRAM_LIB=$(SRAM_VIEW) THREADS=$(THREADS) tclsh flow/handoff_check.tcl $(1) $(2) $(3) $(4) $(5) $(6) $(7) $(8)
