SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
SIGNOFF = signoff run

BANK_BUILD = build/mgr_bank
BANK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/mgr_bank.json"))["files"]))')
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
BANK_ORFS = $(BANK_BUILD)/orfs
BANK_ORFS_RESULTS = $(BANK_ORFS)/results/asap7/mgr_bank/base
BANK_TCL = flow/mgr_bank/settings.tcl flow/scripts/bank_load.tcl
export BANK_BUILD

.PHONY: all test signoff bank-picture bank-synth bank-floorplan bank-pdn bank-place-global bank-place bank-cts bank-route \
	bank-final bank-views bank-early-views bank-gds-picture \
	clean-bank FORCE
all: bank-place

# content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes, so a stage
# reruns when the content of its inputs changes and never for a date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# bank synthesis
# ORFS names two targets in one Yosys rule, which a parallel make runs twice at once, so every ORFS run
# starts without the jobserver and without this make's flags: a flag word such as 'k' would be read
# there as a target.
ORFS_MAKE = MAKEFLAGS= $(MAKE) -j1
$(BANK_BUILD)/stamps/synth: $(BANK_RTL) constraints/mgr_bank_func.sdc flow/mgr_bank/config.mk FORCE
	$(call stamp,$(BANK_DONT_USE))

$(BANK_BUILD)/1_synth.v: $(BANK_BUILD)/stamps/synth
	@mkdir -p $(BANK_BUILD)/logs
	$(ORFS_MAKE) --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mgr_bank/config.mk WORK_HOME=$(BANK_ORFS) \
		clean_synth > /dev/null
	$(ORFS_MAKE) --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/mgr_bank/config.mk WORK_HOME=$(BANK_ORFS) \
		BANK_RTL="$(BANK_RTL)" NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(BANK_DONT_USE)" synth \
		> $(BANK_BUILD)/logs/1_synth.log
	cp $(BANK_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(BANK_ORFS)/reports/asap7/mgr_bank/base/synth_stat.txt $(BANK_BUILD)/synth_stat.txt

bank-synth: $(BANK_BUILD)/1_synth.v


# bank floorplan, scan swap, power grid and placement
define bank_stage
$(BANK_BUILD)/stamps/$(1): $(2) $(BANK_TCL) flow/scripts/bank_$(1).tcl $(3) FORCE
	$$(call stamp)

$(BANK_BUILD)/$(4).odb: $(BANK_BUILD)/stamps/$(1)
	@mkdir -p $(BANK_BUILD)/logs
	BANK_NETLIST=$(BANK_BUILD)/1_synth.v $(OPENROAD) flow/scripts/bank_$(1).tcl > $(BANK_BUILD)/logs/$(4).log
endef

$(eval $(call bank_stage,floorplan,$(BANK_BUILD)/1_synth.v constraints/mgr_bank_func.sdc,flow/scripts/bank_pins.tcl,2_1_floorplan))
$(eval $(call bank_stage,scan,$(BANK_BUILD)/2_1_floorplan.odb,,2_2_scan))
$(eval $(call bank_stage,pdn,$(BANK_BUILD)/2_2_scan.odb,,2_3_pdn))
$(eval $(call bank_stage,place_global,$(BANK_BUILD)/2_3_pdn.odb,,3_1_place_gp))
$(eval $(call bank_stage,place_detail,$(BANK_BUILD)/3_1_place_gp.odb,,3_2_place))

$(eval $(call bank_stage,cts,$(BANK_BUILD)/3_2_place.odb constraints/mgr_bank_func.sdc,flow/scripts/bank_stitch.tcl,4_1_cts))
$(eval $(call bank_stage,route,$(BANK_BUILD)/4_1_cts.odb,flow/scripts/bank_images.tcl,5_2_route))
$(eval $(call bank_stage,finish,$(BANK_BUILD)/5_2_route.odb,flow/scripts/bank_images.tcl,6_final))
$(BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.v $(BANK_BUILD)/6_final.spef: $(BANK_BUILD)/6_final.odb
# the route and finish stages draw their pictures without a display
$(BANK_BUILD)/5_2_route.odb $(BANK_BUILD)/6_final.odb: export QT_QPA_PLATFORM = offscreen

bank-floorplan: $(BANK_BUILD)/2_2_scan.odb
bank-pdn: $(BANK_BUILD)/2_3_pdn.odb
bank-place-global: $(BANK_BUILD)/3_1_place_gp.odb
bank-place: $(BANK_BUILD)/3_2_place.odb

# placed picture
bank-picture: $(BANK_BUILD)/3_2_place.odb flow/scripts/bank_picture.tcl flow/scripts/bank_images.tcl
	@mkdir -p $(BANK_BUILD)/reports
	QT_QPA_PLATFORM=offscreen openroad -no_init -threads $(NUM_CORES) -exit flow/scripts/bank_picture.tcl \
		> $(BANK_BUILD)/logs/picture.log
bank-cts: $(BANK_BUILD)/4_1_cts.odb
bank-route: $(BANK_BUILD)/5_2_route.odb

# bank layout stream
# The kit ships no layout for the memories, so their cells stay empty in the stream.
ASAP7 = $(FLOW_HOME)/platforms/asap7
BANK_MACROS = fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64
BANK_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(BANK_MACROS),$(ASAP7)/lef/$(macro).lef)
BANK_CELL_GDS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# The stream follows the finish stage's database, which is written with its DEF: the DEF itself is a
# by-product without a recipe, whose date did not always show a rerun of the finish stage.
$(BANK_BUILD)/6_final.gds: $(BANK_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(BANK_BUILD)/klayout.lyt --lef-files $(BANK_LEFS) --reference-dir $(BANK_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mgr_bank -rd in_def=$(BANK_BUILD)/6_final.def -rd in_files="$(BANK_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(BANK_BUILD)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(BANK_BUILD)/logs/6_gds.log

bank-final: $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/6_final.v

# bank views for the top
# Each corner is written in a session of its own, since a session with several corners gives every view
# the slow clock-to-output. The top is built against the routed bank's views. Early views, written from
# the bank's clock tree stage with placement estimates, serve CI's early check of the top's synthesis
# alone: their clock insertion (267 ps at SS for core_clk) and clock pin loads (15 and 21 fF) were far
# from the routed bank's (188 ps, 2.3 and 1.2 fF): a top tree balanced to them put the top's registers at
# 781 ps at SS, against 627 ps when balanced to the routed views.
define bank_views
$(BANK_BUILD)/stamps/$(1): $(2) $(BANK_TCL) flow/scripts/bank_views.tcl constraints/mgr_bank_func.sdc FORCE
	$$(call stamp)

$(addprefix $(abspath $(BANK_BUILD)/$(1))/,mgr_bank.lef mgr_bank_slow.lib mgr_bank_typical.lib mgr_bank_fast.lib) &: \
		$(BANK_BUILD)/stamps/$(1)
	@mkdir -p $(BANK_BUILD)/$(1) $(BANK_BUILD)/logs
	for corner in slow typical fast; do \
		VIEW_CORNER=$$$$corner VIEW_SOURCE=$(2) VIEW_DIR=$(BANK_BUILD)/$(1) $(OPENROAD) flow/scripts/bank_views.tcl \
			> $(BANK_BUILD)/logs/$(1)_$$$$corner.log || exit 1; \
	done
endef
$(eval $(call bank_views,views,$(BANK_BUILD)/6_final.odb))
$(eval $(call bank_views,early_views,$(BANK_BUILD)/4_1_cts.odb))
BANK_VIEWS = $(abspath $(BANK_BUILD)/views)
BANK_VIEW_FILES = $(addprefix $(BANK_VIEWS)/,mgr_bank.lef mgr_bank_slow.lib mgr_bank_typical.lib mgr_bank_fast.lib)

bank-views: $(BANK_VIEW_FILES)
bank-early-views: $(addprefix $(abspath $(BANK_BUILD)/early_views)/,mgr_bank.lef mgr_bank_slow.lib mgr_bank_fast.lib)

# routed picture, drawn from the layout stream with the wiring layers only
bank-gds-picture: $(BANK_BUILD)/6_final.gds flow/scripts/gds_picture.py
	$(PYTHON_EXE) flow/scripts/gds_picture.py $< $(BANK_BUILD)/reports/mgr_bank_gds.png 900 1.0

clean-bank:
	rm -rf $(BANK_BUILD)

# top level
include flow/mgr_top/top.mk
TOP_NETLIST = $(TOP_WORK)/1_synth.v
$(TOP_NETLIST): $(TOP_WORK)/1_synth.odb
	cp $(TOP_SYNTH_RESULTS)/1_2_yosys.v $@

# continuous integration
# The four groups are independent, so CI runs them side by side with make -j.
.PHONY: test-function test-bank-early test-top-early test-floorplan
test: test-function test-bank-early test-top-early test-floorplan

# Each run has a folder of its own, since a run empties its folder first.
test-function:
	$(SIGNOFF) signoff/mgr_bank.toml --only lock,design,bench,coverage,mutants --out build/signoff/test_bank
	$(SIGNOFF) signoff/mgr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/test_top

test-bank-early: $(BANK_BUILD)/3_1_place_gp.odb
	$(SIGNOFF) signoff/mgr_bank.toml --early $< --out build/signoff/early_bank

test-top-early: $(BANK_BUILD)/4_1_cts.odb
	BANK_BUILD_VIEWS=$(abspath $(BANK_BUILD)/early_views) $(MAKE) $(TOP_NETLIST)
	$(SIGNOFF) signoff/mgr_top.toml --early $(TOP_NETLIST) --out build/signoff/early_top

test-floorplan: $(BANK_BUILD)/3_1_place_gp.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$< $(OPENROAD) scripts/check_slvt.tcl

# full sign-off
# Every level is rebuilt to GDS, the command judges each level, and the project's own checks cover
# what it does not measure. The checks all run, so one miss does not hide the others.
BANK_FINAL = $(BANK_BUILD)/6_final
TOP_FINAL = $(TOP_WORK)/6_final
CHECKS = build/checks
.PHONY: signoff signoff-bank signoff-top checks check-floorplan check-slvt check-scan check-reset check-flat \
	check-clock-levels check-latency
signoff:
	$(MAKE) -k signoff-bank signoff-top checks

signoff-bank: bank-final bank-views
	$(SIGNOFF) signoff/mgr_bank.toml --out build/signoff/mgr_bank

signoff-top: top-final top-views $(TOP_NETLIST) $(TOP_ROOT)/signoff/mgr_top.power.toml
	$(SIGNOFF) signoff/mgr_top.toml --out build/signoff/mgr_top

checks: check-floorplan check-slvt check-scan check-reset check-flat check-clock-levels check-latency

check-floorplan: $(BANK_FINAL).odb $(TOP_FINAL).odb
	CHECK_DB=$(BANK_FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl
	CHECK_DB=$(TOP_FINAL).odb $(OPENROAD) scripts/check_floorplan.tcl

check-slvt: $(BANK_FINAL).odb $(TOP_FINAL).odb
	CHECK_DB=$(BANK_FINAL).odb $(OPENROAD) scripts/check_slvt.tcl
	CHECK_DB=$(TOP_FINAL).odb $(OPENROAD) scripts/check_slvt.tcl

check-scan: $(BANK_FINAL).v $(TOP_FINAL).v
	python3 scripts/scan_shift_sim.py --top mgr_bank --netlist $(BANK_FINAL).v --out $(CHECKS)/scan_shift/mgr_bank
	python3 scripts/scan_shift_sim.py --top mgr_top --netlist $(TOP_FINAL).v --netlist $(BANK_FINAL).v \
		--out $(CHECKS)/scan_shift/mgr_top

check-reset: $(BANK_FINAL).v $(TOP_FINAL).v
	python3 scripts/reset_sim.py --top mgr_bank --netlist $(BANK_FINAL).v --out $(CHECKS)/reset_sim/mgr_bank
	python3 scripts/reset_sim.py --top mgr_top --netlist $(TOP_FINAL).v --netlist $(BANK_FINAL).v \
		--out $(CHECKS)/reset_sim/mgr_top

check-flat: $(BANK_FINAL).v $(BANK_FINAL).spef $(TOP_FINAL).v $(TOP_FINAL).spef
	python3 scripts/flat_timing.py --out $(CHECKS)/flat_timing

check-clock-levels: $(BANK_FINAL).v $(BANK_FINAL).spef $(TOP_FINAL).v $(TOP_FINAL).spef
	python3 scripts/flat_timing.py --clock-levels --out $(CHECKS)/clock_levels

# The per-bank latency figures come from the bench run of the top's sign-off.
check-latency:
	python3 scripts/check_latency.py build/signoff/mgr_top

# hand-off to chip integration
# Every view is copied from its level's build, so what integration takes over is what was built and timed. The
# kit has one set of extraction rules, so each level hands off its one SPEF for every timing corner. While the
# top is not built, HANDOFF_LEVELS=mgr_bank writes and reads back the bank's part alone.
HANDOFF = build/handoff
HANDOFF_LEVELS ?= mgr_bank mgr_top
HANDOFF_THREADS = 2
handoff-modes = $(patsubst constraints/$(1)_%.sdc,%,$(wildcard constraints/$(1)_*.sdc))
.PHONY: handoff handoff-readback

# A copy is compared with its source on every call, since a damaged copy is newer than its source and a
# date alone would keep it.
define handoff-copy
$(HANDOFF)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@cmp -s $$< $$@ || { echo cp $$< $$@; cp $$< $$@; }
handoff-files.$(firstword $(subst /, ,$(1))) += $(HANDOFF)/$(1)
endef

# bank
$(eval $(call handoff-copy,mgr_bank/mgr_bank.gds,$(BANK_FINAL).gds))
$(eval $(call handoff-copy,mgr_bank/mgr_bank.lef,$(BANK_VIEWS)/mgr_bank.lef))
$(foreach corner,slow typical fast,\
	$(eval $(call handoff-copy,mgr_bank/mgr_bank_$(corner).lib,$(BANK_VIEWS)/mgr_bank_$(corner).lib)))
$(eval $(call handoff-copy,mgr_bank/mgr_bank.v,$(BANK_FINAL).v))
$(eval $(call handoff-copy,mgr_bank/mgr_bank.spef,$(BANK_FINAL).spef))
$(foreach mode,$(call handoff-modes,mgr_bank),\
	$(eval $(call handoff-copy,mgr_bank/mgr_bank_$(mode).sdc,constraints/mgr_bank_$(mode).sdc)))
handoff-run.mgr_bank = $(BANK_FINAL).odb $(BANK_BUILD)/stamps/finish

# top, with its eight banks inside
$(eval $(call handoff-copy,mgr_top/mgr_top.gds,$(TOP_FINAL).gds))
$(eval $(call handoff-copy,mgr_top/mgr_top.lef,$(TOP_WORK)/views/mgr_top.lef))
$(foreach corner,slow typical fast,\
	$(eval $(call handoff-copy,mgr_top/mgr_top_$(corner).lib,$(TOP_WORK)/views/mgr_top_$(corner).lib)))
$(eval $(call handoff-copy,mgr_top/mgr_top.v,$(TOP_FINAL).v))
$(eval $(call handoff-copy,mgr_top/mgr_top.spef,$(TOP_FINAL).spef))
$(foreach mode,$(call handoff-modes,mgr_top),\
	$(eval $(call handoff-copy,mgr_top/mgr_top_$(mode).sdc,constraints/mgr_top_$(mode).sdc)))
handoff-run.mgr_top = $(TOP_FINAL).odb $(TOP_WORK)/finish.hash

# manifest
# It is written on every call, since the commit and the state of the tree can change without any view.
handoff: $(foreach level,$(HANDOFF_LEVELS),$(handoff-files.$(level)))
	python3 scripts/handoff_manifest.py --out $(HANDOFF) \
		$(foreach level,$(HANDOFF_LEVELS),--level $(level) $(handoff-run.$(level)))

# read-back
# It reads what the hand-off folder holds against its manifest, and rebuilds nothing.
handoff-readback:
	python3 scripts/handoff_readback.py --handoff $(HANDOFF) --out build/handoff_readback \
		--levels $(HANDOFF_LEVELS) --threads $(HANDOFF_THREADS)
