SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS := 8
OPENROAD := openroad -no_init -exit -threads $(THREADS)
YOSYS := yosys
RUN := flow/bin/run
STAMP := flow/bin/stamp
CHECK_LOG := flow/bin/check_log

SLOW_CELLS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW := $(KIT)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib

LIB_TCL := flow/lib/kit.tcl flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/checks.tcl

# SRAM TIMING VIEWS
# The kit's SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF,
# which stops the resizer (RSZ-0169). The flow reads a copy under build/ with 0.064 pF, the last
# load of the pin's own tables.
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_CORNERS := slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(foreach corner,$(SRAM_CORNERS),build/kit/$(master)_$(corner).lib))

build/kit/%.lib: $(KIT)/lib/%.lib
	@mkdir -p $(@D)
	@sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@.tmp
	@grep -q 'max_capacitance : 0.064' $@.tmp
	@mv $@.tmp $@

# SOURCES
RTL := $(sort $(wildcard rtl/*.sv))
TOP_ONLY_RTL := rtl/ecf_top.sv rtl/ecf_pll.sv rtl/ecf_clock_mux.sv $(wildcard rtl/ecf_solver*.sv rtl/ecf_top_*.sv)
BAND_RTL ?= $(filter-out $(TOP_ONLY_RTL),$(RTL))
BAND_SDC ?= sdc/ecf_band.sdc

# SETTINGS
# Synthesis and floorplan settings that runs compare; a run with VARIANT set builds under build/flow.
ABC_SCRIPT ?= area
ADDER ?= han-carlson
REMOVE_BUFFERS ?= 1
VARIANT ?=

# ECF_BAND
BAND := $(if $(VARIANT),build/flow/variants/$(VARIANT),build/ecf_band)
BAND_SETUP := flow/ecf_band/setup.tcl
band_env = BLOCK=ecf_band BUILD_DIR=$(1) SDC=$(BAND_SDC) REMOVE_BUFFERS=$(REMOVE_BUFFERS)
BAND_ENV := $(call band_env,$(BAND))
BAND_INPUTS := $(LIB_TCL) $(SRAM_VIEWS) $(BAND_SETUP) $(BAND_SDC)

# Cycles per pixel stays at the RTL's default unless CYCLES_PER_PIXEL is given.
CYCLES_PER_PIXEL ?=
BAND_PARAMS := $(if $(CYCLES_PER_PIXEL),CYCLES_PER_PIXEL=$(CYCLES_PER_PIXEL))
SYNTH_ENV = TOP=ecf_band RTL_FILES="$(BAND_RTL)" BLACKBOXES="" SLOW_LIBS="$(SLOW_CELLS) $(SRAM_SLOW)" \
  PERIOD_PS=8695 ABC_SCRIPT=$(ABC_SCRIPT) ADDER=$(ADDER)

.PHONY: all band band-synth band-floorplan band-place band-cts band-route band-final band-abstract ci ci-band-gpl ci-model ci-early ci-targets synth-trial clean-band FORCE
all: band top

band: $(BAND)/3_place.odb
band-synth: $(BAND)/1_synth.v
band-floorplan: $(BAND)/2_floorplan.odb
band-place: $(BAND)/3_place.odb
band-cts: $(BAND)/4_cts.odb

# Continuous integration: the band from its RTL through global placement. The stage fails on an
# unconstrained endpoint, an illegal macro or an unconnected supply, and check_log on a
# constraint that matches nothing.
ci-band-gpl: $(BAND)/3_1_place_gpl.odb

# The whole CI set. The function runs and the flow go side by side.
CI_OUT := build/ci
CI_JOBS := 6
# The function runs write their own folders under CI_OUT, and signoff refuses a folder that holds other files.
CI_BAND := $(CI_OUT)/flow/ecf_band
CI_TOP := $(CI_OUT)/flow/ecf_top

ci: ci-model antenna-cases ci-function-ecf_band ci-function-ecf_top ci-early ci-targets

ci-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(CI_JOBS) --out $(CI_OUT)/$*

ci-early: ci-band-gpl ci-top-synth
	signoff run signoff/ecf_band.toml --early $(BAND)/3_1_place_gpl.odb --out $(CI_OUT)/ecf_band.early
	signoff run signoff/ecf_top.toml --early $(CI_TOP)/1_synth.v --out $(CI_OUT)/ecf_top.early

# Halos are kept by the detailed placer, so the targets are held on the legal placement.
ci-targets: band-place ci-top-place
	openroad -python -no_init -exit scripts/check_targets.py $(BAND)/3_place.odb --stage placed
	openroad -python -no_init -exit scripts/check_top_targets.py $(CI_TOP)/3_place.odb

$(BAND)/1_synth.sha: FORCE
	@$(STAMP) $@ $(BAND_RTL) flow/yosys/synth.tcl -- "$(SYNTH_ENV) PARAMS=$(BAND_PARAMS)"

$(BAND)/1_synth.v: $(BAND)/1_synth.sha
	@mkdir -p $(BAND)/synth $(BAND)/reports
	@$(RUN) $(BAND)/logs/1_synth.log env $(SYNTH_ENV) PARAMS="$(BAND_PARAMS)" WORK=$(BAND)/synth \
	  OUT=$@.tmp $(YOSYS) -c flow/yosys/synth.tcl
	@flow/bin/cell_count $(BAND)/synth/synth_stat.json ecf_band > $(BAND)/reports/1_synth.cells.txt
	@mv $@.tmp $@

$(BAND)/2_floorplan.sha: $(BAND)/1_synth.v $(SRAM_VIEWS) FORCE
	@$(STAMP) $@ $< $(BAND_INPUTS) flow/lib/floorplan.tcl flow/ecf_band/floorplan.tcl \
	  -- "$(BAND_ENV)"

$(BAND)/2_floorplan.odb: $(BAND)/2_floorplan.sha
	@$(RUN) $(BAND)/logs/2_floorplan.log env $(BAND_ENV) $(OPENROAD) flow/lib/floorplan.tcl
	@$(CHECK_LOG) $(BAND)/logs/2_floorplan.log

$(BAND)/3_1_place_gpl.sha: $(BAND)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(BAND_INPUTS) flow/lib/place_gpl.tcl

$(BAND)/3_1_place_gpl.odb: $(BAND)/3_1_place_gpl.sha
	@$(RUN) $(BAND)/logs/3_1_place_gpl.log env $(BAND_ENV) $(OPENROAD) flow/lib/place_gpl.tcl
	@$(CHECK_LOG) $(BAND)/logs/3_1_place_gpl.log

$(BAND)/3_place.sha: $(BAND)/3_1_place_gpl.odb FORCE
	@$(STAMP) $@ $< $(BAND_INPUTS) flow/lib/place.tcl

$(BAND)/3_place.odb: $(BAND)/3_place.sha
	@$(RUN) $(BAND)/logs/3_place.log env $(BAND_ENV) $(OPENROAD) flow/lib/place.tcl
	@$(CHECK_LOG) $(BAND)/logs/3_place.log

# ROUTING STAGES
# Both levels take the same stages from the clock tree on: level directory, environment, inputs, stage,
# the stage before it, its script and inputs of its own.
define STAGE
$(1)/$(4).sha: $(1)/$(5).odb FORCE
	@$$(STAMP) $$@ $$< $(3) $(6) $(7)

$(1)/$(4).odb: $(1)/$(4).sha
	@$$(RUN) $(1)/logs/$(4).log env $(2) $$(OPENROAD) $(6)
	@$$(CHECK_LOG) $(1)/logs/$(4).log
endef

ROUTE_LIB := flow/lib/global_route.tcl flow/lib/detail_route.tcl flow/lib/final.tcl
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),4_1_cts,3_place,flow/lib/cts_tree.tcl,flow/ecf_band/clock.tcl))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),4_cts,4_1_cts,flow/lib/cts_repair.tcl,flow/lib/clock_fanout.tcl))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),5_1_grt,4_cts,flow/lib/global_route.tcl,flow/lib/mode_hold.tcl))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),5_2_route,5_1_grt,flow/lib/detail_route.tcl,))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),5_3_route,5_2_route,flow/lib/antenna_route.tcl,))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),5_4_eco,5_3_route,flow/lib/eco_corners.tcl,flow/lib/eco_round.tcl flow/lib/eco_slew.tcl flow/lib/extract.tcl flow/lib/scan_names.tcl flow/lib/route_rc.tcl flow/lib/block_eco.tcl flow/ecf_band/eco.tcl))
$(eval $(call STAGE,$(BAND),$(BAND_ENV),$(BAND_INPUTS),6_final,5_4_eco,flow/lib/final.tcl,))

# GDS
# The kit's SRAM layouts hold empty bit-cell frames, which the streamer allows.
KIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),$(KIT)/lef/$(master).lef)
SRAM_GDS := $(foreach master,$(SRAM_MASTERS),$(KIT)/gds/$(master).gds)
SRAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
STREAM := $(PYTHON_EXE) flow/bin/stream_gds.py

$(BAND)/6_final.gds: $(BAND)/6_final.odb flow/bin/stream_gds.py
	@$(RUN) $(BAND)/logs/6_gds.log $(STREAM) --def $(BAND)/6_final.def --top ecf_band --out $@.tmp.gds \
	  --lef $(KIT_LEFS) $(SRAM_LEFS) --gds $(KIT)/gds/sg13g2_stdcell.gds $(SRAM_GDS) --allow-empty '$(SRAM_EMPTY)'
	@mv $@.tmp.gds $@

band-route: $(BAND)/5_2_route.odb
band-final: $(BAND)/6_final.gds

# BAND ABSTRACT
# The top reads the routed band as a LEF and one Liberty view a corner, each written in a session of its own.
BAND_ABSTRACT_SOURCE := 6_final
BAND_VIEWS := $(foreach corner,slow fast typ,$(BAND)/abstract/ecf_band_$(corner).lib)

band-abstract: $(BAND_VIEWS)

# Level directory, environment and source stage.
define BAND_ABSTRACT
$(1)/abstract/views.sha: $(1)/$(3).odb FORCE
	@$$(STAMP) $$@ $$< $$(BAND_INPUTS) flow/lib/abstract.tcl

$(1)/abstract/ecf_band_%.lib: $(1)/abstract/views.sha
	@$$(RUN) $(1)/logs/abstract_$$*.log env $(2) CORNER=$$* SOURCE_STAGE=$(3) $$(OPENROAD) flow/lib/abstract.tcl
	@$$(CHECK_LOG) $(1)/logs/abstract_$$*.log

$(1)/abstract/ecf_band.lef: $(1)/abstract/ecf_band_slow.lib
endef

$(eval $(call BAND_ABSTRACT,$(BAND),$(BAND_ENV),$(BAND_ABSTRACT_SOURCE)))

# ECF_TOP
# The top reads the bands as their abstract and the PLL as its views. CI builds a top of its own in another
# folder, on other band views (TOP_DIR, BAND_VIEW_DIR).
TOP_DIR ?= build/ecf_top
BAND_VIEW_DIR ?= $(BAND)/abstract
TOP := $(TOP_DIR)
TOP_RTL ?= $(RTL)
TOP_SDC ?= sdc/ecf_top.sdc
TOP_SETUP := flow/ecf_top/setup.tcl
TOP_ENV := BLOCK=ecf_top BUILD_DIR=$(TOP) SDC=$(TOP_SDC) REMOVE_BUFFERS=$(REMOVE_BUFFERS)
ifneq ($(BAND_VIEW_DIR),$(BAND)/abstract)
TOP_ENV += BAND_VIEWS=$(BAND_VIEW_DIR)
endif
TOP_VIEWS := $(BAND_VIEW_DIR)/ecf_band.lef $(foreach corner,slow fast typ,$(BAND_VIEW_DIR)/ecf_band_$(corner).lib) \
  $(wildcard views/ecf_pll/*.lef views/ecf_pll/*.lib)
TOP_INPUTS := $(LIB_TCL) $(TOP_VIEWS) $(TOP_SETUP) $(TOP_SDC)
# The solver's four write-back adders are mapped apart: mapped with the rest, their carry tree became a chain
# of about 35 gates, the slow corner's worst path of the second pass.
TOP_MAPPED_APART := 'ecf_solver_adder?ecf_top.u_solver.u_?_'
TOP_SYNTH_ENV = TOP=ecf_top RTL_FILES="$(TOP_RTL)" BLACKBOXES="ecf_band ecf_pll" SLOW_LIBS="$(SLOW_CELLS) $(SRAM_SLOW)" \
  PERIOD_PS=8695 ABC_SCRIPT=$(ABC_SCRIPT) ADDER=$(ADDER) MAPPED_APART=$(TOP_MAPPED_APART)

.PHONY: top top-synth top-floorplan top-place top-cts top-route top-final clean-top
top: $(TOP)/3_place.odb
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb

$(TOP)/1_synth.sha: FORCE
	@$(STAMP) $@ $(TOP_RTL) flow/yosys/synth.tcl -- "$(TOP_SYNTH_ENV)"

$(TOP)/1_synth.v: $(TOP)/1_synth.sha
	@mkdir -p $(TOP)/synth $(TOP)/reports
	@$(RUN) $(TOP)/logs/1_synth.log env $(TOP_SYNTH_ENV) PARAMS="" WORK=$(TOP)/synth OUT=$@.tmp \
	  $(YOSYS) -c flow/yosys/synth.tcl
	@flow/bin/cell_count $(TOP)/synth/synth_stat.json ecf_top > $(TOP)/reports/1_synth.cells.txt
	@mv $@.tmp $@

$(TOP)/2_floorplan.sha: $(TOP)/1_synth.v $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $< $(TOP_INPUTS) flow/lib/floorplan.tcl flow/ecf_top/floorplan.tcl \
	  -- "$(TOP_ENV)"

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.sha
	@$(RUN) $(TOP)/logs/2_floorplan.log env $(TOP_ENV) $(OPENROAD) flow/lib/floorplan.tcl
	@$(CHECK_LOG) $(TOP)/logs/2_floorplan.log

$(TOP)/3_1_place_gpl.sha: $(TOP)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(TOP_INPUTS) flow/lib/place_gpl.tcl

$(TOP)/3_1_place_gpl.odb: $(TOP)/3_1_place_gpl.sha
	@$(RUN) $(TOP)/logs/3_1_place_gpl.log env $(TOP_ENV) $(OPENROAD) flow/lib/place_gpl.tcl
	@$(CHECK_LOG) $(TOP)/logs/3_1_place_gpl.log

$(TOP)/3_place.sha: $(TOP)/3_1_place_gpl.odb FORCE
	@$(STAMP) $@ $< $(TOP_INPUTS) flow/lib/place.tcl

$(TOP)/3_place.odb: $(TOP)/3_place.sha
	@$(RUN) $(TOP)/logs/3_place.log env $(TOP_ENV) $(OPENROAD) flow/lib/place.tcl
	@$(CHECK_LOG) $(TOP)/logs/3_place.log

# The top builds its tree and repairs in separate sessions (flow/lib/cts_repair.tcl says why).
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),4_1_cts,3_place,flow/lib/cts_tree.tcl,flow/ecf_top/clock.tcl))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),4_cts,4_1_cts,flow/lib/cts_repair.tcl,flow/lib/balance.tcl flow/lib/gate_balance.tcl flow/lib/ref_balance.tcl flow/lib/clock_fanout.tcl))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),5_1_grt,4_cts,flow/lib/global_route_top.tcl,flow/lib/mode_hold.tcl flow/lib/route_rc.tcl))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),5_2_route,5_1_grt,flow/lib/detail_route.tcl,))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),5_3_route,5_2_route,flow/lib/antenna_route.tcl,))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),5_4_eco,5_3_route,flow/lib/eco_corners.tcl,flow/lib/eco_round.tcl flow/lib/extract.tcl flow/lib/scan_names.tcl flow/lib/route_rc.tcl flow/lib/block_eco.tcl flow/ecf_top/eco.tcl))
$(eval $(call STAGE,$(TOP),$(TOP_ENV),$(TOP_INPUTS),6_final,5_4_eco,flow/lib/final.tcl,))

# The PLL is a black box with no layout of its own; the bands carry the SRAMs' empty bit-cell frames.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(BAND)/6_final.gds flow/bin/stream_gds.py
	@$(RUN) $(TOP)/logs/6_gds.log $(STREAM) --def $(TOP)/6_final.def --top ecf_top --out $@.tmp.gds \
	  --lef $(KIT_LEFS) $(BAND)/abstract/ecf_band.lef views/ecf_pll/ecf_pll.lef \
	  --gds $(KIT)/gds/sg13g2_stdcell.gds $(SRAM_GDS) $(BAND)/6_final.gds --allow-empty 'ecf_pll$$|$(SRAM_EMPTY)'
	@mv $@.tmp.gds $@

top-route: $(TOP)/5_2_route.odb
top-final: $(TOP)/6_final.gds

# TOP ABSTRACT
# Written like the band's, in the constraints' view mode, where ref_clk runs the core through the clock mux
# (flow/ecf_top/setup.tcl).
TOP_ABSTRACT_VIEWS := $(foreach corner,slow fast typ,$(TOP)/abstract/ecf_top_$(corner).lib)

.PHONY: top-abstract
top-abstract: $(TOP_ABSTRACT_VIEWS)

$(TOP)/abstract/views.sha: $(TOP)/6_final.odb FORCE
	@$(STAMP) $@ $< $(TOP_INPUTS) flow/lib/abstract.tcl flow/bin/clock_output_arc.py

$(TOP)/abstract/ecf_top_%.lib: $(TOP)/abstract/views.sha
	@$(RUN) $(TOP)/logs/abstract_$*.log env $(TOP_ENV) CORNER=$* SOURCE_STAGE=6_final \
	  $(OPENROAD) flow/lib/abstract.tcl
	@$(CHECK_LOG) $(TOP)/logs/abstract_$*.log

$(TOP)/abstract/ecf_top.lef: $(TOP)/abstract/ecf_top_slow.lib

# CI TOP
# CI places the top on views of the placed band, with placement parasitics. Views and top are written under
# build/ci, so that CI leaves the routed band's views and the top built on them as they are.
CI_BAND_VIEWS := $(CI_BAND)/abstract/ecf_band.lef $(foreach corner,slow fast typ,$(CI_BAND)/abstract/ecf_band_$(corner).lib)
CI_TOP_VARS := TOP_DIR=$(CI_TOP) BAND_VIEW_DIR=$(CI_BAND)/abstract

$(CI_BAND)/3_place.odb: $(BAND)/3_place.odb
	@mkdir -p $(@D)
	@ln -sfr $< $@

$(eval $(call BAND_ABSTRACT,$(CI_BAND),$(call band_env,$(CI_BAND)),3_place))

.PHONY: ci-band-views ci-top-synth ci-top-place
ci-band-views: $(CI_BAND_VIEWS)

ci-top-synth:
	@$(MAKE) --no-print-directory $(CI_TOP_VARS) top-synth

# The sub-make takes the views as made, so that it doesn't walk the band's stages a second time.
ci-top-place: ci-top-synth ci-band-views
	@$(MAKE) --no-print-directory $(CI_TOP_VARS) $(addprefix --assume-old=,$(CI_BAND_VIEWS)) top-place

# HAND-OFF
# GDS, LEF, a Liberty view and a SPEF a corner, and the final netlist of each level, the PLL's views and the
# constraints, gathered under build/handoff. Each Liberty view gets the level's recorded workload power.
HANDOFF := build/handoff

.PHONY: handoff
handoff: band-final band-abstract top-final top-abstract
	@rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ecf_band $(HANDOFF)/ecf_top $(HANDOFF)/ecf_pll $(HANDOFF)/sdc
	@for level in $(BAND):ecf_band $(TOP):ecf_top; do \
	  dir=$${level%%:*}; name=$${level##*:}; \
	  cp $$dir/6_final.gds $(HANDOFF)/$$name/$$name.gds; \
	  cp $$dir/6_final.v $(HANDOFF)/$$name/$$name.v; \
	  cp $$dir/abstract/$$name.lef $(HANDOFF)/$$name/; \
	  for corner in slow fast typ; do \
	    flow/bin/view_power.py $$dir/abstract/$${name}_$$corner.lib $(HANDOFF)/$$name/$${name}_$$corner.lib \
	      $$name runs/signoff.csv || exit 1; \
	    cp $$dir/6_final.$$corner.spef $(HANDOFF)/$$name/$${name}_$$corner.spef; \
	  done; \
	done
	@cp views/ecf_pll/* $(HANDOFF)/ecf_pll/
	@cp sdc/*.sdc $(HANDOFF)/sdc/
	@ls -R $(HANDOFF)

# TRIAL SYNTHESIS
TRIAL_CPP := 8 9 10
TRIAL := $(BAND)/trial
synth-trial: $(foreach cpp,$(TRIAL_CPP),$(TRIAL)/cpp$(cpp)/cells.txt)
	@for cpp in $(TRIAL_CPP); do echo "== CYCLES_PER_PIXEL $$cpp"; cat $(TRIAL)/cpp$$cpp/cells.txt; done

$(TRIAL)/cpp%/synth.sha: FORCE
	@$(STAMP) $@ $(BAND_RTL) flow/yosys/synth.tcl -- "$(SYNTH_ENV) PARAMS=CYCLES_PER_PIXEL=$*"

$(TRIAL)/cpp%/cells.txt: $(TRIAL)/cpp%/synth.sha
	@$(RUN) $(@D)/synth.log env $(SYNTH_ENV) PARAMS="CYCLES_PER_PIXEL=$*" WORK=$(@D) OUT=$(@D)/1_synth.v \
	  $(YOSYS) -c flow/yosys/synth.tcl
	@flow/bin/cell_count $(@D)/synth_stat.json ecf_band > $@

clean-band:
	rm -rf $(BAND)

clean-top:
	rm -rf $(TOP)

FORCE:

# README PICTURE
# runs/ecf_band_routed.png is generated here from the band's final DEF.
KIT_LEF := $(KIT)/lef
picture: $(BAND)/6_final.odb
	klayout -zz -rd def=$(BAND)/6_final.def \
	  -rd lefs=$(KIT_LEF)/sg13g2_tech.lef,$(KIT_LEF)/sg13g2_stdcell.lef,$(KIT_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef,$(KIT_LEF)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
	  -rd out=runs/ecf_band_routed.png -rd width=760 -r flow/bin/layout_picture.py

# runs/ecf_top_routed.png is generated here from the top's final database (flow/bin/top_picture.tcl).
picture-top: $(TOP)/6_final.odb
	QT_QPA_PLATFORM=offscreen ODB=$(TOP)/6_final.odb OUT=runs/ecf_top_routed.png \
	  openroad -no_init -no_splash -gui -threads $(THREADS) flow/bin/top_picture.tcl

# OWN CHECKS
# The project's own checks beside sign-off. The keep-out check reads the latest top database.
.PHONY: picture picture-top four-state keepout keepout-final targets-final top-targets-final
four-state:
	python3 scripts/four_state.py

keepout: $(TOP)/3_place.odb
	openroad -python -no_init -exit scripts/pll_keepout.py $(TOP)/3_place.odb --geometry-only

keepout-final: $(TOP)/6_final.odb
	openroad -python -no_init -exit scripts/pll_keepout.py $(TOP)/6_final.odb --work $(TOP)/reports/pll_ir

targets-final: $(BAND)/6_final.odb
	openroad -python -no_init -exit scripts/check_targets.py $(BAND)/6_final.odb --stage final \
	  --signoff-report build/signoff/ecf_band/report.json

top-targets-final: $(TOP)/6_final.odb
	openroad -python -no_init -exit scripts/check_top_targets.py $(TOP)/6_final.odb

# Antennas on the top's GDS, with the bands and SRAMs inside, by the kit's deck with a diode's credit taken
# layer by layer (scripts/antenna_strict.py). antenna-cases holds the check to three drawn gates: it must
# flag the bare one and the one whose diode only Metal4 joins, and pass the one whose diode Metal1 joins.
ANTENNA := build/antenna
.PHONY: antenna-strict antenna-cases
antenna-strict: $(TOP)/6_final.gds
	python3 scripts/antenna_strict.py $(TOP)/6_final.gds --top ecf_top --work $(ANTENNA)/ecf_top --threads $(THREADS)

antenna-cases:
	@mkdir -p $(ANTENNA)/cases
	$(PYTHON_EXE) scripts/antenna_cases.py $(ANTENNA)/cases/cases.gds
	@if python3 scripts/antenna_strict.py $(ANTENNA)/cases/cases.gds --top antenna_cases --work $(ANTENNA)/cases; then \
	  echo "FAIL: the check passed the bare gate"; exit 1; fi
	@python3 -c 'import json, sys; cells = {i["cell"] for i in json.load(open(sys.argv[1]))["items"]}; \
	  print("flagged:", sorted(cells)); sys.exit(0 if cells == {"bare", "diode_high"} else 1)' $(ANTENNA)/cases/summary.json

# Scan shift through every chain of the placed netlists.
.PHONY: scan-shift scan-shift-final
scan-shift: $(BAND)/3_place.odb $(TOP)/3_place.odb
	python3 scripts/scan_shift.py --level ecf_band
	python3 scripts/scan_shift.py --level ecf_top

scan-shift-final: $(BAND)/6_final.odb $(TOP)/6_final.odb
	python3 scripts/scan_shift.py --level ecf_band --netlist $(BAND)/6_final.logic.v --out build/scan/final/ecf_band
	python3 scripts/scan_shift.py --level ecf_top --netlist $(TOP)/6_final.logic.v \
	  --band-netlist $(BAND)/6_final.logic.v --out build/scan/final/ecf_top

# FLAT TIMING AND CLOCK TREES
# Both read the final netlists and parasitics that sign-off writes under build/signoff for each level.
FLAT := build/flat
FLAT_CORNERS := slow fast
FLAT_MODES := func bypass shift
STA := sta -no_init -no_splash -threads 4 -exit

.PHONY: flat-timing clock-tree
flat-timing:
	@mkdir -p $(FLAT)
	@failed=0; for corner in $(FLAT_CORNERS); do for mode in $(FLAT_MODES); do \
	  ECF_CORNER=$$corner ECF_MODE=$$mode $(STA) scripts/flat_timing.tcl | tee $(FLAT)/flat_$${corner}_$$mode.log \
	  || failed=1; done; done; exit $$failed

clock-tree:
	@mkdir -p $(FLAT)
	@failed=0; for corner in $(FLAT_CORNERS); do for level in ecf_band ecf_top flat; do \
	  ECF_CORNER=$$corner ECF_LEVEL=$$level $(STA) scripts/clock_tree.tcl | tee $(FLAT)/tree_$${level}_$$corner.log \
	  || failed=1; done; done; exit $$failed

# SIGN-OFF
# Every level from its RTL to GDS, the sign-off command on each, whole, the project's own checks and the
# hand-off views.
# Each step's verdict goes to build/signoff/summary.txt, and make fails at the end if any step failed.
SIGNOFF_JOBS := 8
SUMMARY := build/signoff/summary.txt
OWN_CHECKS := four-state scan-shift-final keepout-final targets-final top-targets-final flat-timing clock-tree \
  antenna-strict

.PHONY: signoff signoff-levels signoff-band signoff-top $(addprefix own-,$(OWN_CHECKS))
# The band's sign-off runs beside the top's build (-j2); the top's waits for it, since the top's drc and lvs
# take the band as its own passing run (read beside it, they found the band's folder emptied). A level whose
# build fails leaves no verdict, and the summary then says MISSING for it.
signoff:
	@mkdir -p build/signoff
	@: > $(SUMMARY)
	-@$(MAKE) --no-print-directory -j2 signoff-levels
	-@for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own-$$check; done
	-@if $(MAKE) --no-print-directory handoff > build/signoff/handoff.out 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "handoff $$result" >> $(SUMMARY)
	@for step in ecf_band ecf_top $(OWN_CHECKS) handoff; do \
	  grep -q "^$$step " $(SUMMARY) || echo "$$step MISSING" >> $(SUMMARY); done
	@cat $(SUMMARY)
	@! grep -v ' PASS$$' $(SUMMARY)

signoff-levels: signoff-band signoff-top
signoff-band: band-final band-abstract
signoff-top: top-final signoff-band

# A failed or open run writes its verdict too (FAIL, OPEN); make fails at the end on any line but PASS.
signoff-band signoff-top: signoff-%:
	@name=ecf_$*; signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) > build/signoff/$$name.out 2>&1 || true; \
	  echo "$$name $$(tail -n 1 build/signoff/$$name.out | awk '{print $$2}')" >> $(SUMMARY)

$(addprefix own-,$(OWN_CHECKS)): own-%:
	@if $(MAKE) --no-print-directory $* > build/signoff/$*.out 2>&1; then result=PASS; else result=FAIL; fi; \
	  echo "$* $$result" >> $(SUMMARY)
