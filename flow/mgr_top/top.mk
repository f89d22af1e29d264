TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_DIR)/../..)
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
TOP_WORK ?= $(TOP_ROOT)/build/mgr_top
# Thread counts are part of the stage hashes, since a stage repeats exactly only on the same count.
# The defaults are those of the eleventh pass's build, so that a plain make reproduces it; a make
# with other counts builds those stages again.
TOP_THREADS ?= 12

TOP_RTL ?= $(addprefix $(TOP_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ROOT)/design.json))
TOP_SDC ?= $(TOP_ROOT)/constraints/mgr_top_func.sdc
TOP_PIN_ORDER ?= $(TOP_ROOT)/flow/mgr_top/pin_order.tsv
BANK_PIN_ORDER ?= $(TOP_ROOT)/flow/mgr_bank/pin_order.tsv
# The top is built and its own views are written against the routed bank's views. CI's early check of
# the top's synthesis gives BANK_BUILD_VIEWS the bank's early views instead (Makefile).
BANK_VIEWS ?= $(TOP_ROOT)/build/mgr_bank/views
BANK_BUILD_VIEWS ?= $(BANK_VIEWS)
BANK_LEF ?= $(BANK_BUILD_VIEWS)/mgr_bank.lef
BANK_SLOW_LIB ?= $(BANK_BUILD_VIEWS)/mgr_bank_slow.lib
BANK_FAST_LIB ?= $(BANK_BUILD_VIEWS)/mgr_bank_fast.lib

# DFFHQx4 has no scan twin, and the platform resets this list, so it is given on the command line.
TOP_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS = MAKEFLAGS= $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(TOP_ROOT)/flow/mgr_top/config.mk WORK_HOME=$(TOP_WORK)/orfs \
  VERILOG_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) BANK_LEF=$(BANK_LEF) BANK_SLOW_LIB=$(BANK_SLOW_LIB) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" NUM_CORES=$(TOP_THREADS)
top-orfs-variable = $(shell $(TOP_ORFS) print-$(1) | sed -n 's/^$(1): //p')
TOP_SYNTH_RESULTS = $(TOP_WORK)/orfs/results/asap7/mgr_top/base

TOP_OPENROAD_ENV = cd $(TOP_WORK) && QT_QPA_PLATFORM=offscreen \
  TOP_WORK=$(TOP_WORK) TOP_SDC=$(TOP_SDC) TOP_DONT_USE="$(TOP_DONT_USE)" \
  TOP_PIN_ORDER=$(TOP_PIN_ORDER) BANK_PIN_ORDER=$(BANK_PIN_ORDER) \
  TOP_SYNTH_ODB=$(TOP_WORK)/1_synth.odb PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  TOP_SLOW_LIBS="$(call top-orfs-variable,WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)" \
  TOP_FAST_LIBS="$(call top-orfs-variable,BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)"
TOP_OPENROAD = $(TOP_OPENROAD_ENV) openroad -threads $(TOP_THREADS) -no_splash -exit

# content hashes
# A stage reruns when the content of its inputs changes, never for a date alone.
define top-hash
	@mkdir -p $(@D)
	@cat $(filter-out top-always,$^) | sha256sum > $@.new
	@echo '$(1)' | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: top-always
top-always:

$(TOP_WORK)/synth.hash: $(TOP_RTL) $(TOP_DIR)/config.mk $(TOP_DIR)/keep_registers.tcl $(TOP_SDC) \
		$(BANK_LEF) $(BANK_SLOW_LIB) top-always
	$(call top-hash,$(TOP_DONT_USE))

$(TOP_WORK)/floorplan.hash: $(TOP_SCRIPTS)/top_load.tcl $(TOP_SCRIPTS)/wire_rc.tcl $(TOP_SCRIPTS)/top_floorplan.tcl $(TOP_SCRIPTS)/pin_order.tcl \
		$(TOP_PIN_ORDER) $(BANK_PIN_ORDER) $(BANK_FAST_LIB) top-always
	$(call top-hash,)

$(TOP_WORK)/pdn.hash: $(TOP_SCRIPTS)/top_pdn.tcl top-always
	$(call top-hash,)

$(TOP_WORK)/place.hash: $(TOP_SCRIPTS)/top_place.tcl $(TOP_SCRIPTS)/top_scan.tcl top-always
	$(call top-hash,$(TOP_THREADS))

$(TOP_WORK)/ir.hash: $(TOP_SCRIPTS)/top_ir.tcl top-always
	$(call top-hash,)

$(TOP_WORK)/grt.hash: $(TOP_SCRIPTS)/top_grt.tcl $(TOP_SCRIPTS)/top_images.tcl top-always
	$(call top-hash,)

$(TOP_WORK)/cts.hash: $(TOP_SCRIPTS)/top_cts.tcl $(TOP_SCRIPTS)/top_balance.tcl $(TOP_SCRIPTS)/top_stitch.tcl $(TOP_SDC) top-always
	$(call top-hash,$(TOP_THREADS))

$(TOP_WORK)/route.hash: $(TOP_SCRIPTS)/top_route.tcl $(TOP_SCRIPTS)/top_images.tcl top-always
	$(call top-hash,$(TOP_THREADS))

# Detailed routing is most of the top's run time, so it gets more threads than the other stages. The
# count is given to its recipe alone: a target-specific variable would pass to the stages before it too,
# and change their hashes.
TOP_ROUTE_THREADS ?= 14
$(TOP_WORK)/droute.hash: $(TOP_SCRIPTS)/top_droute.tcl top-always
	$(call top-hash,$(TOP_ROUTE_THREADS))

$(TOP_WORK)/eco.hash: $(TOP_SCRIPTS)/top_extract.tcl $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_balance.tcl \
		$(TOP_SCRIPTS)/top_eco_lib.tcl top-always
	$(call top-hash,$(TOP_ROUTE_THREADS))

# The second repair round reads the threshold round's database (6_vt3) and its extraction; it adds no
# balance cell.
$(TOP_WORK)/eco2.hash: $(TOP_SCRIPTS)/top_extract.tcl $(TOP_SCRIPTS)/top_eco.tcl $(TOP_SCRIPTS)/top_balance.tcl \
		$(TOP_SCRIPTS)/top_eco_lib.tcl top-always
	$(call top-hash,$(TOP_ROUTE_THREADS) round 2 on 6_vt3)

# The threshold rounds read a repair's database and its extraction; they move no cell.
$(TOP_WORK)/vt3.hash: $(TOP_SCRIPTS)/top_vt3.tcl $(TOP_SCRIPTS)/top_vt.tcl $(TOP_SCRIPTS)/top_skew.tcl $(TOP_SCRIPTS)/top_balance.tcl \
		$(TOP_SCRIPTS)/top_eco_lib.tcl $(TOP_SCRIPTS)/top_trim.tcl top-always
	$(call top-hash,round 3 on 6_eco)

$(TOP_WORK)/vt4.hash: $(TOP_SCRIPTS)/top_vt3.tcl $(TOP_SCRIPTS)/top_vt.tcl $(TOP_SCRIPTS)/top_skew.tcl $(TOP_SCRIPTS)/top_balance.tcl \
		$(TOP_SCRIPTS)/top_eco_lib.tcl $(TOP_SCRIPTS)/top_trim.tcl top-always
	$(call top-hash,round 4 on 6_eco2)

$(TOP_WORK)/finish.hash: $(TOP_SCRIPTS)/top_finish.tcl $(TOP_SCRIPTS)/top_balance.tcl $(TOP_SCRIPTS)/top_eco_lib.tcl $(TOP_SCRIPTS)/top_images.tcl top-always
	$(call top-hash,)

# stages
$(TOP_WORK)/1_synth.odb: $(TOP_WORK)/synth.hash
	@mkdir -p $(TOP_WORK)/logs $(TOP_WORK)/reports
	@echo synthesis of mgr_top
	@$(TOP_ORFS) clean_synth > /dev/null
	@$(TOP_ORFS) synth > $(TOP_WORK)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_WORK)/logs/1_synth.log; exit 1; }
	@cp $(TOP_SYNTH_RESULTS)/1_synth.odb $@
	@cp $(TOP_WORK)/orfs/reports/asap7/mgr_top/base/synth_stat.txt $(TOP_WORK)/reports/1_synth_stat.txt

define top-stage
$(TOP_WORK)/$(1).odb: $(TOP_WORK)/$(2).hash $(TOP_WORK)/$(3).odb
	@echo openroad $(4)
	@$$(TOP_OPENROAD_ENV) openroad -threads $(5) -no_splash -exit $(TOP_SCRIPTS)/$(4) > $(TOP_WORK)/logs/$(1).log 2>&1 \
	  || { tail -20 $(TOP_WORK)/logs/$(1).log; exit 1; }
endef

$(eval $(call top-stage,2_floorplan,floorplan,1_synth,top_floorplan.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,3_pdn,pdn,2_floorplan,top_pdn.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,4_place,place,3_pdn,top_place.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,5_grt,grt,4_place,top_grt.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,5_cts,cts,4_place,top_cts.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,6_grt,route,5_cts,top_route.tcl,$(TOP_THREADS)))
$(eval $(call top-stage,6_route,droute,6_grt,top_droute.tcl,$(TOP_ROUTE_THREADS)))
# post-route repair
# The routed database is extracted in a session of its own, and the repair reads that SPEF.
$(TOP_WORK)/6_eco.odb: $(TOP_WORK)/eco.hash $(TOP_WORK)/6_route.odb
	@echo openroad top_extract.tcl top_eco.tcl
	@$(TOP_OPENROAD_ENV) TOP_EXTRACT_STAGE=6_route openroad -threads $(TOP_THREADS) -no_splash -exit \
	  $(TOP_SCRIPTS)/top_extract.tcl > $(TOP_WORK)/logs/6_route_extract.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/logs/6_route_extract.log; exit 1; }
	@$(TOP_OPENROAD_ENV) openroad -threads $(TOP_ROUTE_THREADS) -no_splash -exit $(TOP_SCRIPTS)/top_eco.tcl \
	  > $(TOP_WORK)/logs/6_eco.log 2>&1 || { tail -20 $(TOP_WORK)/logs/6_eco.log; exit 1; }
# Two repair rounds, each with its reroute and then a threshold round on its extraction. The first
# (6_eco) balances the clock on the route's wires; its reroute moves the clock (core_clk groups up to
# 49.2 ps from the mean at SS after it in the twelfth pass, against the 34.6 ps aimed at), so the second
# (6_eco2) repairs on those wires again, adds no balance cell, and routes every net once more.
define top-extract
$(TOP_WORK)/$(1).spef: $(TOP_WORK)/$(2).hash $(TOP_WORK)/$(1).odb
	@echo openroad top_extract.tcl, $(1)
	@$$(TOP_OPENROAD_ENV) TOP_EXTRACT_STAGE=$(1) openroad -threads $$(TOP_THREADS) -no_splash -exit \
	  $(TOP_SCRIPTS)/top_extract.tcl > $(TOP_WORK)/logs/$(1)_extract.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/logs/$(1)_extract.log; exit 1; }
endef
# threshold round (flow/scripts/top_vt3.tcl) on a repair's database and its extraction
define top-threshold
$(TOP_WORK)/$(2).odb: $(TOP_WORK)/$(3).hash $(TOP_WORK)/$(1).odb $(TOP_WORK)/$(1).spef
	@echo openroad top_vt3.tcl, $(2)
	@$$(TOP_OPENROAD_ENV) TOP_VT_SOURCE=$(1) TOP_VT_STAGE=$(2) TOP_VT_SKEW=1 \
	  openroad -threads $$(TOP_THREADS) -no_splash -exit $(TOP_SCRIPTS)/top_vt3.tcl \
	  > $(TOP_WORK)/logs/$(2).log 2>&1 || { tail -20 $(TOP_WORK)/logs/$(2).log; exit 1; }
endef
$(eval $(call top-extract,6_eco,eco))
$(eval $(call top-threshold,6_eco,6_vt3,vt3))
$(eval $(call top-extract,6_vt3,vt3))
$(TOP_WORK)/6_eco2.odb: $(TOP_WORK)/eco2.hash $(TOP_WORK)/6_vt3.odb $(TOP_WORK)/6_vt3.spef
	@echo openroad top_eco.tcl, second round
	@$(TOP_OPENROAD_ENV) TOP_ECO_SOURCE=6_vt3 TOP_ECO_STAGE=6_eco2 TOP_ECO_BALANCE=0 \
	  openroad -threads $(TOP_ROUTE_THREADS) -no_splash -exit $(TOP_SCRIPTS)/top_eco.tcl \
	  > $(TOP_WORK)/logs/6_eco2.log 2>&1 || { tail -20 $(TOP_WORK)/logs/6_eco2.log; exit 1; }
$(eval $(call top-extract,6_eco2,eco2))
$(eval $(call top-threshold,6_eco2,6_vt4,vt4))
$(eval $(call top-stage,6_final,finish,6_vt4,top_finish.tcl,$(TOP_THREADS)))
$(TOP_WORK)/6_final.def $(TOP_WORK)/6_final.v $(TOP_WORK)/6_final.spef: $(TOP_WORK)/6_final.odb

# top layout stream
# The banks' own stream is merged in, and the memories inside them stay empty cells.
TOP_LEFS = $(BANK_LEFS) $(BANK_VIEWS)/mgr_bank.lef
TOP_CELL_GDS = $(BANK_CELL_GDS) $(TOP_ROOT)/build/mgr_bank/6_final.gds
$(TOP_WORK)/6_final.gds: $(TOP_WORK)/6_final.odb $(TOP_ROOT)/build/mgr_bank/6_final.gds $(BANK_VIEWS)/mgr_bank.lef
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ASAP7)/KLayout/asap7.lyt \
		--output $(TOP_WORK)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_WORK)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=mgr_top -rd in_def=$(TOP_WORK)/6_final.def -rd in_files="$(TOP_CELL_GDS)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(TOP_WORK)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_WORK)/logs/6_gds.log

# placed picture
top-picture: $(TOP_WORK)/4_place.odb $(TOP_SCRIPTS)/top_picture.tcl $(TOP_SCRIPTS)/top_images.tcl
	@echo openroad top_picture.tcl
	@$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_picture.tcl > $(TOP_WORK)/logs/picture.log 2>&1

# routed picture, without the supply straps
top-layout-picture: $(TOP_WORK)/6_final.odb $(TOP_SCRIPTS)/top_layout_picture.tcl
	@echo openroad top_layout_picture.tcl
	@$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_layout_picture.tcl > $(TOP_WORK)/logs/layout_picture.log 2>&1

# static drop estimate on the placed database
$(TOP_WORK)/reports/4_place_ir.rpt: $(TOP_WORK)/ir.hash $(TOP_WORK)/4_place.odb
	@echo openroad top_ir.tcl
	@$(TOP_OPENROAD) $(TOP_SCRIPTS)/top_ir.tcl > $(TOP_WORK)/logs/4_place_ir.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/logs/4_place_ir.log; exit 1; }
	@grep -h -A9 "IR report" $(TOP_WORK)/logs/4_place_ir.log > $@

.PHONY: top-synth top-floorplan top-pdn top-place top-grt top-ir top-picture top-layout-picture top-cts top-global-route top-route top-eco top-vt3 top-eco2 top-vt4 top-final
top-synth: $(TOP_WORK)/1_synth.odb
top-floorplan: $(TOP_WORK)/2_floorplan.odb
top-pdn: $(TOP_WORK)/3_pdn.odb
top-place: $(TOP_WORK)/4_place.odb
top-grt: $(TOP_WORK)/5_grt.odb
top-ir: $(TOP_WORK)/reports/4_place_ir.rpt
top-cts: $(TOP_WORK)/5_cts.odb
top-global-route: $(TOP_WORK)/6_grt.odb
top-route: $(TOP_WORK)/6_route.odb
top-eco: $(TOP_WORK)/6_eco.odb
top-vt3: $(TOP_WORK)/6_vt3.odb
top-eco2: $(TOP_WORK)/6_eco2.odb
top-vt4: $(TOP_WORK)/6_vt4.odb
top-final: $(TOP_WORK)/6_final.gds $(TOP_WORK)/6_final.v

# top views
# Each corner is written in a session of its own, since a session with several corners gives every view
# the slow clock-to-output.
TOP_VIEW_FILES = $(addprefix $(TOP_WORK)/views/,mgr_top.lef mgr_top_slow.lib mgr_top_typical.lib mgr_top_fast.lib)
$(TOP_VIEW_FILES) &: $(TOP_WORK)/6_final.odb $(TOP_SCRIPTS)/top_views.tcl \
		$(addprefix $(BANK_VIEWS)/,mgr_bank_slow.lib mgr_bank_typical.lib mgr_bank_fast.lib)
	@mkdir -p $(TOP_WORK)/views
	@cd $(TOP_WORK) && for corner in slow typical fast; do \
	  case $$corner in \
	    slow) libs="$(call top-orfs-variable,WC_NLDM_LIB_FILES) $(BANK_VIEWS)/mgr_bank_slow.lib";; \
	    typical) libs="$(call top-orfs-variable,TC_NLDM_LIB_FILES) $(BANK_VIEWS)/mgr_bank_typical.lib";; \
	    fast) libs="$(call top-orfs-variable,BC_NLDM_LIB_FILES) $(BANK_VIEWS)/mgr_bank_fast.lib";; \
	  esac; \
	  VIEW_CORNER=$$corner TOP_VIEW_LIBS="$$libs" TOP_WORK=$(TOP_WORK) TOP_SDC=$(TOP_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads $(TOP_THREADS) -no_splash -exit \
	    $(TOP_SCRIPTS)/top_views.tcl > $(TOP_WORK)/logs/views_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: top-views
top-views: $(TOP_VIEW_FILES)

# bump sources for the drop analysis of sign-off
$(TOP_ROOT)/signoff/mgr_top.power.toml: $(TOP_WORK)/3_pdn.odb
	@{ echo "# generated by make (flow/mgr_top/top.mk) from the bump array that flow/scripts/top_pdn.tcl writes"; \
	  echo "[power]"; cat $(TOP_WORK)/VDD.sources.toml $(TOP_WORK)/VSS.sources.toml; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: top-power-sources
top-power-sources: $(TOP_ROOT)/signoff/mgr_top.power.toml

# unit breakdown
# The top is synthesized flat, so its cells are counted by unit in a second mapping that keeps each
# unit whole. A flat mapping in the same script gives the total to compare with.
TOP_UNITS ?= $(TOP_WORK)/units
TOP_PERIOD_PS := $(shell sed -n 's/^export ABC_CLOCK_PERIOD_IN_PS = //p' $(TOP_DIR)/config.mk)

.PHONY: top-units
top-units: $(TOP_ROOT)/scripts/top_units.tcl $(TOP_ROOT)/scripts/top_units.py $(TOP_RTL) $(TOP_DIR)/keep_registers.tcl
	@mkdir -p $(TOP_UNITS)
	@for flat in 0 1; do \
	  echo "yosys top_units.tcl, flat $$flat"; \
	  UNITS_OUT=$(TOP_UNITS) UNITS_FLAT=$$flat UNITS_RTL="$(TOP_RTL)" UNITS_DONT_USE="$(TOP_DONT_USE)" \
	    UNITS_PERIOD_PS=$(TOP_PERIOD_PS) YOSYS_MAX_THREADS=1 \
	    yosys -c $(TOP_ROOT)/scripts/top_units.tcl > $(TOP_UNITS)/yosys_flat$$flat.log 2>&1 \
	    || { tail -20 $(TOP_UNITS)/yosys_flat$$flat.log; exit 1; }; \
	done
	@python3 $(TOP_ROOT)/scripts/top_units.py $(TOP_UNITS)
