# Kinabalu-RSSE build

TOP := rsse
BUILD ?= build/$(TOP)
THREADS ?= 4
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEW := $(BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF := $(BUILD)/views/$(SRAM).lef
NETLIST := $(BUILD)/synth/$(TOP).v
SDC := constraints/func.sdc constraints/shift.sdc constraints/func_f85.sdc constraints/shift_f85.sdc constraints/rsse.sdc
# The base is synthesized for the 85 MHz grade, the tighter of its two
SYNTH_SDC := constraints/func_f85.sdc
FLOW_COMMON := flow/settings.tcl flow/lib.tcl $(SDC) $(wildcard tools/hooks/*.tcl)
EARLY_DEF ?= $(BUILD)/5_scan_stitch.def
EQ_NETLIST ?= $(BUILD)/5_scan_stitch.v

include tools/tools.mk

.PHONY: all synth floorplan place route gds eco equivalence early check-floorplan clock-entry port-slack image layout-image eco-image ci-flow ci cases model-test validate bench lockstep probes xcheck scan-check scan-reach targets targets-tree targets-final signoff signoff-quick handoff handoff-views handoff-base handoff-eco handoff-r2 handoff-eco_r2 r2-source bench-r2 r2-synth r2 eco-r2 clean FORCE \
	check-reset check-scan check-floorplan-built check-targets-outline check-targets-clocks check-targets-hold_buffers \
	check-targets-eco_forecast check-handoff-base
.DELETE_ON_ERROR:

all: place equivalence early check-floorplan image

synth: $(NETLIST)
floorplan: $(BUILD)/2_pdn.odb
place: $(BUILD)/7_place_detail.odb $(BUILD)/reports/timing.rpt
route: $(BUILD)/final.odb
gds: $(BUILD)/final.gds
eco: $(BUILD)/eco/final.gds
equivalence: $(BUILD)/equivalence.pass
early: $(BUILD)/early.pass
check-floorplan: $(BUILD)/check_floorplan.pass
image: doc/images/placed.png
layout-image: doc/images/layout.png
eco-image: doc/images/eco.png

# Run synthesis through global placement and scan stitching, then prove, judge and check that layout
ci-flow: $(BUILD)/5_scan_stitch.odb
	$(MAKE) equivalence early check-floorplan

comma := ,

# Redo a step only when the content of its inputs or its command changes: each step depends on a
# stamp that holds the sums of its inputs and is rewritten only when these differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# Memory view without the address and mask transition limit that no cell meets
$(BUILD)/stamps/views.sum: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib FORCE
	$(call stamp,views)
$(SRAM_VIEW): $(BUILD)/stamps/views.sum
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0\.04 *;/d' $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib > $@

# Memory LEF whose inputs have an antenna gate area, so that antenna repair protects the nets into them
$(BUILD)/stamps/sram_lef.sum: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef FORCE
	$(call stamp,sram_lef)
$(SRAM_LEF): $(BUILD)/stamps/sram_lef.sum
	@mkdir -p $(@D)
	sed -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM).lef > $@

# Synthesis
$(BUILD)/stamps/synth.sum: design.json $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC) $(SRAM_VIEW) FORCE
	$(call stamp,$(synth_run))
$(NETLIST): $(BUILD)/stamps/synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D))
	$(call synth_summary,$(@D))

# Layout steps, each from the database of the one before: $(1) step, $(2) script, $(3) step before
define layout_step
$(BUILD)/stamps/$(1).sum: flow/$(2).tcl $(FLOW_COMMON) $(if $(3),$(BUILD)/$(3).odb) FORCE
	$$(call stamp,$$(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1).log))
$(BUILD)/$(1).odb: $(BUILD)/stamps/$(1).sum
	$$(call pnr_run,flow/$(2).tcl,$(BUILD)/$(1).log) || { tail -20 $(BUILD)/$(1).log; exit 1; }
	@cat $(BUILD)/reports/$(1).rpt
endef
$(eval $(call layout_step,1_floorplan,floorplan,))
$(eval $(call layout_step,2_pdn,pdn,1_floorplan))
$(eval $(call layout_step,3_scan_swap,scan_swap,2_pdn))
$(eval $(call layout_step,4_place_global,place_global,3_scan_swap))
$(eval $(call layout_step,4_spares,spares,4_place_global))
$(eval $(call layout_step,5_scan_stitch,scan_stitch,4_spares))
$(eval $(call layout_step,6_repair,repair,5_scan_stitch))
$(eval $(call layout_step,7_place_detail,place_detail,6_repair))
$(eval $(call layout_step,8_clock_tree,clock_tree,7_place_detail))
$(eval $(call layout_step,9_global_route,global_route,8_clock_tree))
$(eval $(call layout_step,10_detail_route,detail_route,9_global_route))
$(eval $(call layout_step,11_fill,fill,10_detail_route))
$(eval $(call layout_step,12_clock_balance,clock_balance,11_fill))
$(BUILD)/stamps/1_floorplan.sum: $(NETLIST) $(SRAM_VIEW) $(SRAM_LEF)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/12_clock_balance.odb

# GDS: the routed DEF streamed with the cells' and memories' layouts
$(BUILD)/stamps/gds.sum: flow/gds.py flow/settings.tcl $(BUILD)/final.def $(SRAM_LEF) FORCE
	$(call stamp,$(call gds_run,$(BUILD)/final.def,$(BUILD)/final.gds))
$(BUILD)/final.gds: $(BUILD)/stamps/gds.sum
	$(call gds_run,$(BUILD)/final.def,$(BUILD)/final.gds) || { tail -20 $(BUILD)/final.gds.log; exit 1; }
	@tail -4 $(BUILD)/final.gds.log

# Flight ECO on the routed base: the tighter hold uncertainty and transition limit of the flight parts,
# repaired with new and resized cells and an incremental route, then streamed like the base
ECO_SDC := constraints/eco_func.sdc constraints/eco_shift.sdc
$(BUILD)/stamps/eco.sum: flow/eco.tcl $(FLOW_COMMON) $(ECO_SDC) $(SRAM_VIEW) $(BUILD)/final.odb FORCE
	$(call stamp,$(call pnr_run,flow/eco.tcl,$(BUILD)/eco/eco.log))
$(BUILD)/eco/final.odb: $(BUILD)/stamps/eco.sum
	@mkdir -p $(@D)
	$(call pnr_run,flow/eco.tcl,$(BUILD)/eco/eco.log) || { tail -20 $(BUILD)/eco/eco.log; exit 1; }
	@cat $(BUILD)/eco/reports/eco.rpt
$(BUILD)/eco/final.def $(BUILD)/eco/final.v $(BUILD)/eco/reports/changed_cells.txt: $(BUILD)/eco/final.odb
$(BUILD)/stamps/eco_gds.sum: flow/gds.py flow/settings.tcl $(BUILD)/eco/final.def $(SRAM_LEF) FORCE
	$(call stamp,$(call gds_run,$(BUILD)/eco/final.def,$(BUILD)/eco/final.gds))
$(BUILD)/eco/final.gds: $(BUILD)/stamps/eco_gds.sum
	$(call gds_run,$(BUILD)/eco/final.def,$(BUILD)/eco/final.gds) || { tail -20 $(BUILD)/eco/final.gds.log; exit 1; }
	@tail -4 $(BUILD)/eco/final.gds.log

# Hand-off views of the routed databases, the base one and the ECO's, each in a folder of its own. Each
# corner's parasitics and timing model come from sessions of their own, and every make of a target reads the
# views back and compares their port slack with the database's sign-off run.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_SCRIPTS := flow/handoff_settings.tcl flow/abstract.tcl flow/handoff_spef.tcl flow/handoff_sdc.tcl flow/handoff.tcl
ECO_BUILD ?= $(BUILD)/eco
ECO_FUNC_SDC ?= constraints/eco_func.sdc
ECO_SHIFT_SDC ?= constraints/eco_shift.sdc
SIGNOFF_OUT ?= $(BUILD)/signoff
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff_eco
R2_SIGNOFF_OUT ?= $(BUILD)/signoff_r2
ECO_R2_SIGNOFF_OUT ?= $(BUILD)/signoff_eco_r2

# Hand-off session: $(1) views, $(2) database folder, $(3) script, $(4) log, $(5) more settings
handoff_session = $(call handoff_run,flow/$(3).tcl,HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) $(5),$(HANDOFF)/$(1)/work/$(4).log) \
	|| { tail -20 $(HANDOFF)/$(1)/work/$(4).log; exit 1; }

# Extraction session of one corner: $(1) views, $(2) database folder, $(3) corner
handoff_extraction = $(call handoff_extract_run,HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_CORNER=$(3),$(HANDOFF)/$(1)/work/parasitics_$(3).log) \
	|| { tail -20 $(HANDOFF)/$(1)/work/parasitics_$(3).log; exit 1; }

# Views of one database and their read-back: $(1) name, $(2) folder of final.odb, final.def and final.gds, $(3)
# functional SDC, $(4) shift SDC, $(5) the database's sign-off run, $(6) its configuration, $(7) suffixes of
# the further speed grades that the database is sold at. The scan chain description has a session and a stamp
# of its own, so that a change to its script leaves the timing models as they are. Every grade is read back
# against its own sign-off run, and each read-back runs even when one before it failed.
define handoff_views
HANDOFF_VIEWS_$(1) := $(addprefix $(HANDOFF)/$(1)/$(TOP),.gds .lef .v _func.sdc _shift.sdc \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
	$(foreach grade,$(7),_func$(grade).sdc _shift$(grade).sdc))
$(BUILD)/stamps/handoff_$(1).sum: $(HANDOFF_SCRIPTS) $(FLOW_COMMON) $(3) $(4) \
	$(SRAM_VIEW) $(SRAM_LEF) $(2)/final.odb $(2)/final.def $(2)/final.gds FORCE
	$$(call stamp,$(call handoff_run,SCRIPT,HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF)/$(1),LOG) $(call handoff_extract_run,HANDOFF_DB=$(2),LOG))
$$(filter-out $(foreach grade,$(7),%_func$(grade).sdc %_shift$(grade).sdc),$$(HANDOFF_VIEWS_$(1))) &: $(BUILD)/stamps/handoff_$(1).sum
	@mkdir -p $(HANDOFF)/$(1)/work
	cp $(2)/final.gds $(HANDOFF)/$(1)/$(TOP).gds
	$(call handoff_session,$(1),$(2),abstract,abstract)
	@tail -1 $(HANDOFF)/$(1)/work/abstract.log
	$(call handoff_extraction,$(1),$(2),ss)
	$(call handoff_extraction,$(1),$(2),tt)
	$(call handoff_extraction,$(1),$(2),ff)
	@grep -h "^Wrote" $(HANDOFF)/$(1)/work/parasitics_*.log
	$(call handoff_session,$(1),$(2),handoff_sdc,sdc_func,HANDOFF_MODE=func HANDOFF_SDC=$(3) HANDOFF_GRADE=)
	$(call handoff_session,$(1),$(2),handoff_sdc,sdc_shift,HANDOFF_MODE=shift HANDOFF_SDC=$(4) HANDOFF_GRADE=)
	$(call handoff_session,$(1),$(2),handoff,ss,HANDOFF_CORNER=ss)
	$(call handoff_session,$(1),$(2),handoff,tt,HANDOFF_CORNER=tt)
	$(call handoff_session,$(1),$(2),handoff,ff,HANDOFF_CORNER=ff)
$(BUILD)/stamps/handoff_scan_$(1).sum: flow/handoff_scan.tcl flow/settings.tcl $(2)/final.odb FORCE
	$$(call stamp,$(call handoff_run,flow/handoff_scan.tcl,HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF)/$(1),LOG))
$(HANDOFF)/$(1)/$(TOP)_scan.stil: $(BUILD)/stamps/handoff_scan_$(1).sum
	@mkdir -p $(HANDOFF)/$(1)/work
	$(call handoff_session,$(1),$(2),handoff_scan,scan)
	@tail -1 $(HANDOFF)/$(1)/work/scan.log
$(foreach grade,$(7),$(call handoff_grade,$(1),$(2),$(grade)))
handoff-$(1): $$(HANDOFF_VIEWS_$(1)) $(HANDOFF)/$(1)/$(TOP)_scan.stil
	@failed=0; \
	$(call handoff_check_run,$(HANDOFF)/$(1),$(2)/final.gds.log,$(3),$(4),$(5),$(2)/final.def,$(6)) || failed=1; \
	$(foreach grade,$(7),$(call handoff_check_run,$(HANDOFF)/$(1),$(2)/final.gds.log,constraints/func$(grade).sdc,constraints/shift$(grade).sdc,$(5)$(grade),$(2)/final.def,$(6)$(grade),$(grade)) || failed=1;) \
	test $$$$failed -eq 0
endef

# The SDC of both modes at a further grade, written from the database and its parasitics in the views' folder
# after the views: $(1) name, $(2) database folder, $(3) suffix of the grade. The timing models serve every
# grade, since the port budgets are the same in ns.
define handoff_grade
$(BUILD)/stamps/handoff_$(1)$(3).sum: flow/handoff_settings.tcl flow/handoff_sdc.tcl $(FLOW_COMMON) $(SRAM_VIEW) $(2)/final.odb \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(corner).spef) FORCE
	$$(call stamp,$(call handoff_run,flow/handoff_sdc.tcl,HANDOFF_DB=$(2) HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_GRADE=$(3),LOG))
$(HANDOFF)/$(1)/$(TOP)_func$(3).sdc $(HANDOFF)/$(1)/$(TOP)_shift$(3).sdc &: $(BUILD)/stamps/handoff_$(1)$(3).sum
	$(call handoff_session,$(1),$(2),handoff_sdc,sdc_func$(3),HANDOFF_MODE=func HANDOFF_SDC=constraints/func$(3).sdc HANDOFF_GRADE=$(3))
	$(call handoff_session,$(1),$(2),handoff_sdc,sdc_shift$(3),HANDOFF_MODE=shift HANDOFF_SDC=constraints/shift$(3).sdc HANDOFF_GRADE=$(3))
endef
GRADES := _f85
$(eval $(call handoff_views,base,$(BUILD),constraints/func.sdc,constraints/shift.sdc,$(SIGNOFF_OUT),$(TOP),$(GRADES)))
$(eval $(call handoff_views,eco,$(ECO_BUILD),$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_SIGNOFF_OUT),$(TOP)_eco))
$(eval $(call handoff_views,r2,$(BUILD)/r2,constraints/func.sdc,constraints/shift.sdc,$(R2_SIGNOFF_OUT),$(TOP)_r2,$(GRADES)))
$(eval $(call handoff_views,eco_r2,$(BUILD)/eco_r2,$(ECO_FUNC_SDC),$(ECO_SHIFT_SDC),$(ECO_R2_SIGNOFF_OUT),$(TOP)_eco_r2))
handoff: handoff-base handoff-eco handoff-r2 handoff-eco_r2
handoff-views: $(foreach views,base eco r2 eco_r2,$(HANDOFF_VIEWS_$(views)) $(HANDOFF)/$(views)/$(TOP)_scan.stil)

# Timing at the slow and fast corners of the functional mode
$(BUILD)/stamps/timing.sum: flow/timing.tcl $(FLOW_COMMON) $(BUILD)/7_place_detail.odb FORCE
	$(call stamp,timing)
$(BUILD)/reports/timing.rpt: $(BUILD)/stamps/timing.sum
	$(call pnr_run,flow/timing.tcl,$(BUILD)/timing.log) || { tail -20 $(BUILD)/timing.log; exit 1; }
	@head -40 $@

# Equivalence of the stitched netlist with the RTL
$(BUILD)/stamps/equivalence.sum: $(EQ_NETLIST) $(RTL_FILES) tools/equivalence.sh FORCE
	$(call stamp,equivalence)
$(BUILD)/equivalence.pass: $(BUILD)/stamps/equivalence.sum
	$(call equivalence_run,$(EQ_NETLIST),$(BUILD)/equivalence)
	touch $@

# Sign-off's early checks of constraints and taps
$(BUILD)/stamps/early.sum: $(EARLY_DEF) $(SDC) signoff/$(TOP).toml signoff/$(TOP).limits.toml design.json FORCE
	$(call stamp,early)
$(BUILD)/early.pass: $(BUILD)/stamps/early.sum
	$(call early_run,$(EARLY_DEF),$(BUILD)/early) || { tail -30 $(BUILD)/early.log; exit 1; }
	tail -3 $(BUILD)/early.log
	touch $@

# Floorplan and scan targets
$(BUILD)/stamps/check_floorplan.sum: scripts/check_floorplan.tcl flow/settings.tcl $(BUILD)/1_floorplan.def $(EARLY_DEF) FORCE
	$(call stamp,check)
$(BUILD)/check_floorplan.pass: $(BUILD)/stamps/check_floorplan.sum
	$(call check_floorplan_run,$(BUILD)/1_floorplan.def,$(EARLY_DEF))
	touch $@
$(BUILD)/1_floorplan.def: $(BUILD)/1_floorplan.odb
$(BUILD)/5_scan_stitch.def $(BUILD)/5_scan_stitch.v: $(BUILD)/5_scan_stitch.odb
$(BUILD)/7_place_detail.def: $(BUILD)/7_place_detail.odb
$(BUILD)/8_clock_tree.def: $(BUILD)/8_clock_tree.odb
$(BUILD)/10_detail_route.def: $(BUILD)/10_detail_route.odb

# Longest way from each candidate clk entry on the north edge to the clk sinks of the placed layout
clock-entry: $(BUILD)/7_place_detail.def
	ENTRY_DEF=$< $(OPENROAD) -exit scripts/clock_entry.tcl

# Worst setup and hold of each port interface at ss on a routed layout, with a sign-off run's parasitics
PORTS_DEF ?= $(BUILD)/final.def
PORTS_SDC ?= constraints/func.sdc
PORTS_SPEF ?= $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
port-slack:
	PORTS_DEF=$(PORTS_DEF) PORTS_SDC=$(PORTS_SDC) PORTS_SPEF=$(PORTS_SPEF) PORTS_SRAM_LIB=$(SRAM_VIEW) \
		$(OPENROAD) -exit scripts/port_slack.tcl

# Picture of the placed layout
doc/images/placed.png: $(BUILD)/7_place_detail.def flow/image.tcl
	@mkdir -p $(@D)
	$(call image_run,$<,$(BUILD)/placed.png)
	cp $(BUILD)/placed.png $@

# Picture of the routed layout, drawn before fill, which would cover the wires
doc/images/layout.png: $(BUILD)/10_detail_route.def flow/image.tcl
	@mkdir -p $(@D)
	$(call image_run,$<,$(BUILD)/layout.png,routed)
	cp $(BUILD)/layout.png $@

# Picture of the ECO's added and resized cells over the routed ECO layout
doc/images/eco.png: $(BUILD)/eco/final.def $(BUILD)/eco/reports/changed_cells.txt flow/image.tcl
	@mkdir -p $(@D)
	IMAGE_CELLS=$(BUILD)/eco/reports/changed_cells.txt $(call image_run,$<,$(BUILD)/eco/eco.png,routed)
	cp $(BUILD)/eco/eco.png $@

# Test cases from the reference model
cases:
	python3 model/gen_cases.py --out tests/cases

# Self-checks of the reference model
model-test:
	python3 -m pytest -q model

# Revision 2 sources: a copy of the RTL and the bench with every patch in eco/ applied. Patches must
# apply exactly, without fuzz, so that a change to the frozen sources shows up here.
R2_SOURCE := $(BUILD)/r2/source
R2_PATCHES := $(sort $(wildcard eco/*.patch))
R2_INPUTS := $(R2_PATCHES) $(shell find rtl tb -type f | sort)
r2-source: $(R2_SOURCE)/patched
$(BUILD)/stamps/r2_source.sum: $(R2_INPUTS) FORCE
	$(call stamp,r2_source)
$(R2_SOURCE)/patched: $(BUILD)/stamps/r2_source.sum
	rm -rf $(R2_SOURCE)
	mkdir -p $(R2_SOURCE)
	cp -R rtl tb $(R2_SOURCE)/
	@for patch in $(R2_PATCHES); do \
		echo "Applying $$patch"; \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(R2_SOURCE) < $$patch || exit 1; \
	done
	@printf '%s\n' $(R2_PATCHES) > $@

# Revision 2 synthesis: the patched copy with the base's settings, the netlist that sign-off compares the
# revision-2 layouts with
R2_NETLIST := $(BUILD)/r2/synth/$(TOP).v
R2_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/rsse_r2.json"))["files"]))')
r2-synth: $(R2_NETLIST)
$(R2_RTL_FILES): $(R2_SOURCE)/patched
$(BUILD)/stamps/r2_synth.sum: $(R2_RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC) $(SRAM_VIEW) FORCE
	$(call stamp,$(call synth_run,,$(R2_RTL_FILES)))
$(R2_NETLIST): $(BUILD)/stamps/r2_synth.sum
	@mkdir -p $(@D)
	$(call synth_run,$(@D),$(R2_RTL_FILES))
	$(call synth_summary,$(@D))

# Revision 2 of one stepping, made in metal from the spare cells of its revision-1 database: the patch, the
# trim of the changed nets' old wires, their route in a scratch session, the splice into the DEF, fill and
# checks, the comparison with the start, the GDS, and timing before and after in both modes at every
# corner. A gate pin that the checks find over the antenna ratio gets a spare diode in the next round, for
# at most three rounds. $(1) folder and target, $(2) folder of the revision-1 database, $(3) prefix of the
# mode SDC files
R2_FLOW := flow/settings.tcl flow/revision2_settings.tcl flow/revision2.tcl flow/trim_def.py flow/scratch_route.tcl \
	flow/splice_def.py flow/revision2_finish.tcl
r2_round = R2_START=$(2) R2_OUT=$(1) R2_DIODES=$(1)/diodes.txt R2_UNREACHABLE=$(1)/unreachable.txt \
		$(call pnr_run,flow/revision2.tcl,$(1)/patch.log) \
		|| { tail -20 $(1)/patch.log; exit 1; }; \
	grep -E "^(Nets|Spares|Patch|Diode|Rename):" $(1)/patch.log; \
	python3 flow/trim_def.py $(1)/patched.def $(1)/pins.txt $(1)/trimmed.def > $(1)/trim.log || exit 1; \
	tail -1 $(1)/trim.log; \
	ROUTE_DEF=$(1)/trimmed.def ROUTE_PINS=$(1)/pins.txt ROUTE_CUTS=$(1)/trimmed_cuts.txt ROUTE_OUT=$(1) \
		$(call pnr_run,flow/scratch_route.tcl,$(1)/scratch.log) || { \
		unreachable=$$$$(sed -n 's/.*No access point for \(spare_[^/ ]*\)\/.*/\1/p' $(1)/scratch.log); \
		test -n "$$$$unreachable" || { tail -20 $(1)/scratch.log; exit 1; }; \
		echo "$$$$unreachable" >> $(1)/unreachable.txt; echo "Spares: the router reaches no pin of $$$$unreachable"; continue; }; \
	grep "^Scratch route:" $(1)/scratch.log; \
	python3 flow/splice_def.py $(1)/trimmed.def $(1)/scratch.def $(1)/scratch_nets.txt $(1)/spliced.def || exit 1; \
	R2_OUT=$(1) $(call pnr_run,flow/revision2_finish.tcl,$(1)/finish.log) || { tail -20 $(1)/finish.log; exit 1; }; \
	cat $(1)/reports/finish.rpt
define revision2
$(BUILD)/stamps/$(1).sum: $(2)/final.def $(2)/final.odb $(R2_FLOW) $(SRAM_LEF) FORCE
	$$(call stamp,revision2 $(1) $(2) $(THREADS))
$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/pins.txt &: $(BUILD)/stamps/$(1).sum
	@mkdir -p $(BUILD)/$(1)
	@rm -f $(BUILD)/$(1)/diodes.txt $(BUILD)/$(1)/unreachable.txt
	@for round in 1 2 3 4 5; do \
		echo "== round $$$$round"; \
		$(call r2_round,$(BUILD)/$(1),$(2)); \
		test -s $(BUILD)/$(1)/reports/antenna_pins.txt || exit 0; \
		cat $(BUILD)/$(1)/reports/antenna_pins.txt >> $(BUILD)/$(1)/diodes.txt; \
	done; \
	echo "antenna violations or unreachable spares are left after five rounds"; exit 1
$(BUILD)/stamps/$(1)_metal.sum: $(2)/final.def $(BUILD)/$(1)/final.def scripts/check_metal_patch.py FORCE
	$$(call stamp,metal_patch)
$(BUILD)/$(1)/metal_patch.pass: $(BUILD)/stamps/$(1)_metal.sum
	python3 scripts/check_metal_patch.py $(2)/final.def $(BUILD)/$(1)/final.def --nets $(BUILD)/$(1)/pins.txt \
		--renamed $(BUILD)/$(1)/renamed.txt > $(BUILD)/$(1)/metal_patch.log; status=$$$$?; cat $(BUILD)/$(1)/metal_patch.log; exit $$$$status
	touch $$@
$(BUILD)/stamps/$(1)_gds.sum: $(BUILD)/$(1)/final.def flow/gds.py flow/settings.tcl $(SRAM_LEF) FORCE
	$$(call stamp,$(call gds_run,$(BUILD)/$(1)/final.def,$(BUILD)/$(1)/final.gds))
$(BUILD)/$(1)/final.gds: $(BUILD)/stamps/$(1)_gds.sum
	$(call gds_run,$(BUILD)/$(1)/final.def,$$@) || { tail -20 $$@.log; exit 1; }
	@tail -4 $$@.log
$(BUILD)/stamps/$(1)_timing.sum: $(BUILD)/$(1)/final.odb flow/revision2_timing.tcl $(R2_FLOW) constraints/rsse.sdc \
		constraints/$(3)func.sdc constraints/$(3)shift.sdc $(SRAM_VIEW) FORCE
	$$(call stamp,revision2 timing $(THREADS))
$(BUILD)/$(1)/timing/timing.rpt: $(BUILD)/stamps/$(1)_timing.sum
	TIMING_DB=$(BUILD)/$(1)/final.odb TIMING_SDC_PREFIX=$(3) TIMING_OUT=$(BUILD)/$(1)/timing \
		TIMING_NETS=$(BUILD)/$(1)/pins.txt $(call pnr_run,flow/revision2_timing.tcl,$(BUILD)/$(1)/timing.log) \
		|| { tail -20 $(BUILD)/$(1)/timing.log; exit 1; }
	@cat $$@
$(BUILD)/stamps/$(1)_timing_before.sum: $(2)/final.odb flow/revision2_timing.tcl $(R2_FLOW) constraints/rsse.sdc \
		constraints/$(3)func.sdc constraints/$(3)shift.sdc $(SRAM_VIEW) FORCE
	$$(call stamp,revision2 timing $(THREADS))
$(BUILD)/$(1)/timing_before/timing.rpt: $(BUILD)/stamps/$(1)_timing_before.sum
	@mkdir -p $(BUILD)/$(1)
	TIMING_DB=$(2)/final.odb TIMING_SDC_PREFIX=$(3) TIMING_OUT=$(BUILD)/$(1)/timing_before \
		$(call pnr_run,flow/revision2_timing.tcl,$(BUILD)/$(1)/timing_before.log) \
		|| { tail -20 $(BUILD)/$(1)/timing_before.log; exit 1; }
	@cat $$@
$(subst _,-,$(1)): $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/metal_patch.pass $(BUILD)/$(1)/timing/timing.rpt \
	$(BUILD)/$(1)/timing_before/timing.rpt
endef
$(eval $(call revision2,r2,$(BUILD),))
$(eval $(call revision2,eco_r2,$(BUILD)/eco,eco_))

# Every sign-off configuration, both grades included, read and checked without running a check
validate:
	$(call signoff_validate,$(TOP))
	$(call signoff_validate,$(TOP)_eco)
	$(call signoff_validate,$(TOP)_r2)
	$(call signoff_validate,$(TOP)_eco_r2)
	$(call signoff_validate,$(TOP)_f85)
	$(call signoff_validate,$(TOP)_r2_f85)

# Sign-off's function checks on the RTL: design.json, the bench and its mutants
SIGNOFF_CI_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	$(call signoff_run,$(SIGNOFF_CI_CHECKS),$(BUILD)/ci_signoff)

# The same on revision 2's patched copy
bench-r2: r2-source
	$(call signoff_run,$(SIGNOFF_CI_CHECKS),$(BUILD)/ci_signoff_r2,$(TOP)_r2)

# Every bench run on the RTL beside a copy with one change, comparing the outputs in every cycle. The
# changes are the surviving mutants that no port shows. A change that the bench catches must show a
# difference first, or the comparison proves nothing.
LOCKSTEP_CHANGES := d_valid_no_reset access_step_no_reset output_bank0_always_read decision_bank0_always_read \
	tag_kept_after_stop
lockstep_run = SIMULATE="$(SIMULATE)" python3 scripts/lockstep.py --change $(1) --config $(2) --out $(3)
lockstep: r2-source
	@if $(call lockstep_run,start_with_take,design.json,$(BUILD)/lockstep/start_with_take) \
		--run "+test=apply_start +seed=4" > $(BUILD)/lockstep_start_with_take.log 2>&1 || \
		! grep -q "lockstep: DIFF" $(BUILD)/lockstep_start_with_take.log; then \
		echo "lockstep: FAIL, the comparison did not see the change start_with_take"; exit 1; fi
	@echo "lockstep: the comparison sees the change start_with_take"
	@failed=0; for change in $(LOCKSTEP_CHANGES); do \
		$(call lockstep_run,$$change,design.json,$(BUILD)/lockstep/$$change) \
			> $(BUILD)/lockstep_$$change.log 2>&1 || failed=1; \
		tail -1 $(BUILD)/lockstep_$$change.log; \
		$(call lockstep_run,$$change,eco/rsse_r2.json,$(BUILD)/lockstep/r2_$$change) \
			> $(BUILD)/lockstep_r2_$$change.log 2>&1 || failed=1; \
		tail -1 $(BUILD)/lockstep_r2_$$change.log; \
	done; exit $$failed

# Bench runs under a top that watches the status copy and the apply request inside the design. Each
# crossing mend is first taken back in a copy of the RTL, where its run must fail.
probes:
	SIMULATE="$(SIMULATE)" python3 scripts/probes.py --out $(BUILD)/probes

# Four-state reset check on the RTL, the synthesized and the placed netlist
xcheck: $(NETLIST) $(BUILD)/7_place_detail.odb
	$(call xcheck_run,--rtl,$(BUILD)/checks/xcheck_rtl)
	$(call xcheck_run,--netlist $(NETLIST),$(BUILD)/checks/xcheck_synth)
	$(call xcheck_run,--netlist $(BUILD)/7_place_detail.v,$(BUILD)/checks/xcheck_placed)

# Scan shift through every chain of the stitched netlist
scan-check: $(BUILD)/5_scan_stitch.odb
	$(call scan_check_run,$(BUILD)/5_scan_stitch.v,$(BUILD)/checks/scan)

# Each scan input of the routed netlist reaches one scan flop's SCD pin and nothing else, which is half of the
# reason why the functional mode times no setup from the scan inputs (constraints/rsse.sdc)
scan-reach: $(BUILD)/final.odb
	python3 scripts/scan_reach.py $(BUILD)/final.v

# Targets that sign-off does not measure, on the placed layout
targets: $(BUILD)/7_place_detail.odb
	$(call targets_run,$(BUILD)/7_place_detail.def,outline eco_forecast,$(BUILD)/1_floorplan.def,$(BUILD)/5_scan_stitch.def)

# Clock tree and ECO forecast once the tree is built, and all targets on the routed layout
targets-tree: $(BUILD)/8_clock_tree.odb
	$(call targets_run,$(BUILD)/8_clock_tree.def,clocks eco_forecast,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def)
targets-final: $(BUILD)/final.odb
	$(call targets_run,$(BUILD)/final.def,outline clocks hold_buffers eco_forecast,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(TARGETS_PARASITICS))

# The project's own checks on the files already built, with nothing remade first, so that a copy of the
# build can be checked as it is. The timed targets estimate parasitics from placement unless CHECK_PARASITICS
# names a sign-off run's parasitics folder, and the hand-off check compares port slack with sign-off only when
# CHECK_SIGNOFF names the base's sign-off run. TARGETS_SDC_SUFFIX=_f85 and CHECK_GRADE=_f85 judge the targets
# and the hand-off views at the 85 MHz grade, against that grade's sign-off run.
CHECK_PARASITICS ?=
CHECK_SIGNOFF ?=
TARGETS_SDC_SUFFIX ?=
CHECK_GRADE ?=
TARGET_PARTS := outline clocks hold_buffers eco_forecast
check-reset:
	$(call xcheck_run,--rtl,$(BUILD)/checks/xcheck_rtl)
check-scan:
	$(call scan_check_run,$(BUILD)/final.v,$(BUILD)/checks/scan_final,$(HANDOFF)/base/$(TOP)_scan.stil)
	python3 scripts/scan_reach.py $(BUILD)/final.v
check-floorplan-built:
	$(call check_floorplan_run,$(BUILD)/1_floorplan.def,$(EARLY_DEF))
$(addprefix check-targets-,$(TARGET_PARTS)):
	$(call targets_run,$(BUILD)/final.def,$(@:check-targets-%=%),$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(CHECK_PARASITICS),$(BUILD)/checks/targets_$(@:check-targets-%=%)$(TARGETS_SDC_SUFFIX),,$(TARGETS_SDC_SUFFIX))
check-handoff-base:
	$(call handoff_check_run,$(HANDOFF)/base,$(BUILD)/final.gds.log,constraints/func$(CHECK_GRADE).sdc,constraints/shift$(CHECK_GRADE).sdc,$(or $(CHECK_SIGNOFF),none),$(BUILD)/final.def,$(TOP)$(CHECK_GRADE),$(CHECK_GRADE))

# Sign-off from a clean build: six sign-offs of four jobs each. Revision 1 and revision 2 of both steppings
# are signed off at 75 MHz with Magic's full rules, and the two commercial databases again at the 85 MHz grade
# without them, since the GDS is the same. Magic sets the length of the run: with four side by side it read the
# layout flattened into one cell for about 190 minutes and checked it for about 50, on one core each (run
# release-3.3), so its four runs start first and run side by side. No more than two sign-offs may be in their
# checks before drc at once, because four started together ran out of the machine's 47 GB in the routing check
# (run signoff-four-2). Revision 2's pair therefore
# starts once revision 1's pair has ended its mutation check, the last check before drc, and only drc is left
# in it. The grade runs take about 20 minutes each. They start once revision 2's pair has only drc left, one
# after the other, so that only one grade run stands beside the four Magic runs, and each waits while less than
# 12 GB is free. Then the project's own checks run on each routed database. The clock targets, the only ones
# that follow the period, run on both commercial databases at the grade too, with the grade run's parasitics.
# The hand-off views of all four are read back, the commercial ones at both grades. Every part runs, and the
# make fails if any part failed. The hand-off views are built before the sign-offs, since the release fault
# handoff_missing_view reads the base's views.
# Magic's GDS reader walks a list of every label so far for each pin shape that it reads, so most of its time
# goes to misses in the address translation. Allocating the tools' heaps on huge pages cut the read of a
# 200 um clip by 12 to 19%, so the sign-offs run with that allocator setting; it changes no result.
SIGNOFF_FLAGS ?=
signoff_grade = $(SIGNOFF) run signoff/$(2).toml --out $(1) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(1).log 2>&1
signoff_until_drc = for run in $(1); do \
		while kill -0 $${run%%:*} 2>/dev/null && ! grep -Eq '^[A-Z/]+ +mutants ' $${run\#*:}; do sleep 20; done; \
	done
# Call the hand-off make through a variable. A recipe that names $(MAKE) runs even under make -n, which would
# start all six sign-offs.
signoff_handoff = $(MAKE) --no-print-directory handoff
signoff_memory_free = until awk '/^MemAvailable:/ { exit !($$2 > 12 * 1024 * 1024) }' /proc/meminfo; do sleep 30; done
signoff: SIGNOFF_JOBS = 4
signoff: export GLIBC_TUNABLES = glibc.malloc.hugetlb=1
signoff: $(BUILD)/final.gds doc/images/layout.png $(BUILD)/eco/final.gds doc/images/eco.png r2 eco-r2 $(R2_NETLIST) \
	$(foreach views,base eco r2 eco_r2,$(HANDOFF_VIEWS_$(views)) $(HANDOFF)/$(views)/$(TOP)_scan.stil)
	@failed=0; \
	echo "== sign-off of revision 1 at 75 MHz, both steppings side by side"; \
	{ $(call signoff_full,$(SIGNOFF_OUT)); } & base=$$!; \
	{ $(call signoff_full,$(ECO_SIGNOFF_OUT),$(TOP)_eco); } & eco=$$!; \
	$(call signoff_until_drc,$$base:$(SIGNOFF_OUT).log $$eco:$(ECO_SIGNOFF_OUT).log); \
	echo "== sign-off of revision 2 at 75 MHz, both steppings side by side, beside revision 1's drc"; \
	{ $(call signoff_full,$(R2_SIGNOFF_OUT),$(TOP)_r2); } & r2=$$!; \
	{ $(call signoff_full,$(ECO_R2_SIGNOFF_OUT),$(TOP)_eco_r2); } & eco_r2=$$!; \
	$(call signoff_until_drc,$$r2:$(R2_SIGNOFF_OUT).log $$eco_r2:$(ECO_R2_SIGNOFF_OUT).log); \
	echo "== sign-off of revision 1, commercial, at the 85 MHz grade, beside the four drc runs"; \
	$(signoff_memory_free); \
	$(call signoff_grade,$(SIGNOFF_OUT)_f85,$(TOP)_f85) || failed=1; \
	echo "== sign-off of revision 2, commercial, at the 85 MHz grade, beside the four drc runs"; \
	$(signoff_memory_free); \
	$(call signoff_grade,$(R2_SIGNOFF_OUT)_f85,$(TOP)_r2_f85) || failed=1; \
	wait $$base || failed=1; wait $$eco || failed=1; wait $$r2 || failed=1; wait $$eco_r2 || failed=1; \
	for out in $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(R2_SIGNOFF_OUT) $(ECO_R2_SIGNOFF_OUT) $(SIGNOFF_OUT)_f85 $(R2_SIGNOFF_OUT)_f85; do \
		echo "== $$out"; grep -v "^PASS\|^N/A" $$out.log | tail -30; done; \
	echo "== checks of the base"; \
	$(call xcheck_run,--netlist $(BUILD)/final.v,$(BUILD)/checks/xcheck_final) || failed=1; \
	$(call scan_check_run,$(BUILD)/final.v,$(BUILD)/checks/scan_final,$(HANDOFF)/base/$(TOP)_scan.stil) || failed=1; \
	python3 scripts/scan_reach.py $(BUILD)/final.v || failed=1; \
	$(call targets_run,$(BUILD)/final.def,outline clocks hold_buffers eco_forecast,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(SIGNOFF_OUT)/parasitics) || failed=1; \
	echo "== clock targets of the base at the 85 MHz grade"; \
	$(call targets_run,$(BUILD)/final.def,clocks,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(SIGNOFF_OUT)_f85/parasitics,$(BUILD)/checks/targets_f85,,_f85) || failed=1; \
	echo "== checks of the flight ECO"; \
	$(call xcheck_run,--netlist $(BUILD)/eco/final.v,$(BUILD)/checks/xcheck_eco) || failed=1; \
	$(call scan_check_run,$(BUILD)/eco/final.v,$(BUILD)/checks/scan_eco,$(HANDOFF)/eco/$(TOP)_scan.stil) || failed=1; \
	python3 scripts/scan_reach.py $(BUILD)/eco/final.v || failed=1; \
	$(call targets_run,$(BUILD)/eco/final.def,outline clocks hold_buffers,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(ECO_SIGNOFF_OUT)/parasitics,$(BUILD)/checks/targets_eco,eco_) || failed=1; \
	echo "== checks of revision 2, commercial"; \
	$(call xcheck_run,--netlist $(BUILD)/r2/final.v,$(BUILD)/checks/xcheck_r2) || failed=1; \
	$(call scan_check_run,$(BUILD)/r2/final.v,$(BUILD)/checks/scan_r2,$(HANDOFF)/r2/$(TOP)_scan.stil) || failed=1; \
	python3 scripts/scan_reach.py $(BUILD)/r2/final.v || failed=1; \
	$(call targets_run,$(BUILD)/r2/final.def,outline clocks hold_buffers,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(R2_SIGNOFF_OUT)/parasitics,$(BUILD)/checks/targets_r2) || failed=1; \
	echo "== clock targets of revision 2, commercial, at the 85 MHz grade"; \
	$(call targets_run,$(BUILD)/r2/final.def,clocks,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(R2_SIGNOFF_OUT)_f85/parasitics,$(BUILD)/checks/targets_r2_f85,,_f85) || failed=1; \
	echo "== checks of revision 2, flight"; \
	$(call xcheck_run,--netlist $(BUILD)/eco_r2/final.v,$(BUILD)/checks/xcheck_eco_r2) || failed=1; \
	$(call scan_check_run,$(BUILD)/eco_r2/final.v,$(BUILD)/checks/scan_eco_r2,$(HANDOFF)/eco_r2/$(TOP)_scan.stil) || failed=1; \
	python3 scripts/scan_reach.py $(BUILD)/eco_r2/final.v || failed=1; \
	$(call targets_run,$(BUILD)/eco_r2/final.def,outline clocks hold_buffers,$(BUILD)/1_floorplan.def,$(BUILD)/7_place_detail.def,$(ECO_R2_SIGNOFF_OUT)/parasitics,$(BUILD)/checks/targets_eco_r2,eco_) || failed=1; \
	echo "== hand-off views"; \
	$(signoff_handoff) || failed=1; \
	test $$failed -eq 0

# Sign-off's timing and electrical checks alone, between layouts
signoff-quick: $(BUILD)/final.gds
	@$(call signoff_run,slack$(comma)electrical,$(SIGNOFF_OUT)-quick) > $(SIGNOFF_OUT)-quick.log 2>&1; \
	status=$$?; tail -30 $(SIGNOFF_OUT)-quick.log; exit $$status

# Continuous integration: every step runs, and the last line counts them
CI_STEPS := model-test validate bench bench-r2 probes ci-flow scan-check
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
		else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)

FORCE:
