# Celle-ALF build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

# Speed grade: 1125 is release 1.0 at 889 ps, 1250 the grade at 800 ps. Both build the same RTL
# into the same outline, each with its own constraints, sign-off configuration and build folder.
GRADE ?= 1125
ifeq ($(GRADE),1125)
LEVEL = celle_alf
BUILD ?= build
DESIGN = design.json
else ifeq ($(GRADE),1250)
LEVEL = celle_alf_1250
BUILD ?= build/1250
DESIGN = designs/celle_alf_1250.json
else
$(error GRADE must be 1125 or 1250)
endif
CONFIG = signoff/$(LEVEL).toml
SDC_FUNC = constraints/$(LEVEL)_func.sdc
SDC_SHIFT = constraints/celle_alf_shift.sdc

# Set, not defaulted, so that a sub-make for another folder never takes the exported netlist of the
# make that called it. A command line still overrides it.
NETLIST = $(BUILD)/synth/celle_alf.v
PYTHON_EXE ?= python3
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
FROZEN_RTL := $(RTL)

tree_parts = Makefile design.json designs constraints rtl tb tests model checks tools

# REV=B selects revision B: ECO 1's function synthesized whole from a patched copy of the sources and
# laid out anew, with spare cells in its base layers, in the grade's revb folder. Sign-off takes the
# grade's folder, because the frozen table compares revision B with the grade's 1.1 final layout.
# With ECO=2, the ECO runs on revision B's final layout.
# REV=C selects revision C: release 1.4's function, ECO 2 included, synthesized whole and laid out in
# the compact outline with the floorplan stages of flow/revc, at 1,125 MHz alone, in build/revc.
# REV=D selects revision D: revision C with the macros' clocks gated (eco/revd_*.patch), in revision
# C's outline and floorplan, in build/revd.
# REV=E selects revision E: revision D's sources, netlist and placement, with the SRAMs clocked on
# branches of their own from the clock tree stage on (flow/reve), in build/reve.
# REV=F selects revision F: revision E with each row store built from two 256x128 macros
# (eco/revf_*.patch), laid out with the floorplan stages of flow/revf, in build/revf.
# REV=G selects revision G: revision F with SAO and ALF as the AVS3 standard defines them
# (eco/revg_*.patch), laid out with revision F's floorplan and its own pins (flow/revg), in build/revg.
REV ?=
SIGNOFF_BUILD = $(BUILD)
ROW_STORE_MACRO = fakeram7_256x256
FLOORPLAN_FLOW = flow
FLOORPLAN_EXTRA =
MACROS_EXTRA =
GLOBAL_EXTRA =
PIN_ORDER = $(FLOORPLAN_FLOW)/pin_order.txt
HOT_SPOTS = flow/hot_spots.txt
TIMING_SETTINGS = flow/timing_settings.tcl
ifneq ($(REV),)
ifneq ($(filter C D E F G,$(REV)),)
ifneq ($(GRADE),1125)
ifneq ($(REV)$(GRADE),E1250)
$(error revisions C, D, F and G are built at 1,125 MHz alone, revision E at 1,125 and 1,250 MHz)
endif
endif
ifneq ($(ECO),)
$(error revisions C, D, E, F and G take no ECO)
endif
REV_NAME = rev$(if $(filter C,$(REV)),c,$(if $(filter D,$(REV)),d,$(if $(filter E,$(REV)),e,$(if $(filter F,$(REV)),f,g))))
ifeq ($(REV),E)
TIMING_SETTINGS = flow/reve/timing_settings$(if $(filter 1250,$(GRADE)),_1250).tcl
endif
FLOORPLAN_FLOW = flow/revc
HOT_SPOTS = flow/revc/hot_spots.txt
# Revision F's row stores are pairs of 256x128 macros, which its own constraints, floorplan stages
# and timing settings name.
ifeq ($(REV),F)
TIMING_SETTINGS = flow/revf/timing_settings.tcl
FLOORPLAN_FLOW = flow/revf
HOT_SPOTS = flow/revf/hot_spots.txt
SDC_FUNC = constraints/celle_alf_revf_func.sdc
SDC_SHIFT = constraints/celle_alf_revf_shift.sdc
ROW_STORE_MACRO = fakeram_256x128
# Its floorplan and pin stages run revision C's with its own sizes, in revision C's pin order.
FLOORPLAN_EXTRA = flow/revc/floorplan.tcl
PIN_ORDER = flow/revc/pins.tcl flow/revc/pin_order.txt
endif
# Revision G keeps revision F's macros, floorplan, placement and timing settings, with its own pins
# and constraints, since its west inputs and the path from rst_n to the ready pins are new.
ifeq ($(REV),G)
TIMING_SETTINGS = flow/revf/timing_settings.tcl
FLOORPLAN_FLOW = flow/revg
HOT_SPOTS = flow/revf/hot_spots.txt
SDC_FUNC = constraints/celle_alf_revg_func.sdc
SDC_SHIFT = constraints/celle_alf_revg_shift.sdc
ROW_STORE_MACRO = fakeram_256x128
FLOORPLAN_EXTRA = flow/revf/floorplan.tcl flow/revc/floorplan.tcl
MACROS_EXTRA = flow/revf/macros.tcl
GLOBAL_EXTRA = flow/revf/global_place.tcl
PIN_ORDER = flow/revc/pins.tcl flow/revg/pin_order.txt
endif
# Each row store channel takes two pin edges, so spare groups stand 2 um clear of them, not 5 um.
# Revision F's channels have rows only 2.9 um wide between the halos, where the groups stand at the halo,
# and its groups also reach the south edge, where repair buffers the long scan input nets (run 046).
export SPARE_PIN_EDGE_CLEARANCE = $(if $(filter F G,$(REV)),0.0,2.0)
export SPARE_EDGES = $(if $(filter F G,$(REV)),south)
# ECO 2's gate logic used up its groups' flops, AND2 and AND4, so the gate gets two groups of its own.
export SPARE_GATE_GROUPS = 2
# Revision G keeps two SAO records and two ALF enables a picture, so its record groups stand at those.
export SPARE_RECORDS = $(if $(filter G,$(REV)),$(foreach picture,0 1,$(foreach entry,0 1,^u_picture$(picture)\.u_loader\.(records\[$(entry)\]\.u_sao\.groups\[0\]\.stored\[[012]\]|alf_on_sets\[$(entry)\]))))
else ifeq ($(REV),B)
ifneq ($(filter-out 2,$(ECO)),)
$(error revision B takes ECO=2 alone)
endif
REV_NAME = revb
else
$(error REV must be B, C, D, E, F or G)
endif
# A sub-make inherits the revision's folder as BUILD, so take the grade's folder back from it.
GRADE_BUILD := $(patsubst %/$(REV_NAME),%,$(BUILD))
SIGNOFF_BUILD = $(GRADE_BUILD)
override BUILD := $(GRADE_BUILD)/$(REV_NAME)
override NETLIST := $(BUILD)/synth/celle_alf.v
REV_TREE = $(BUILD)/tree
REV_PATCHES = eco/eco1_rtl.patch eco/eco1_tests.patch $(if $(filter C D E F G,$(REV)),eco/eco2_rtl.patch eco/eco2_tests.patch) \
	$(if $(filter D E F G,$(REV)),$(sort $(wildcard eco/revd_*.patch))) \
	$(if $(filter E,$(REV)),$(if $(filter 1250,$(GRADE)),eco/reve_1250_tests.patch)) \
	$(if $(filter F G,$(REV)),$(sort $(wildcard eco/revf_*.patch))) \
	$(if $(filter G,$(REV)),$(sort $(wildcard eco/revg_*.patch)))
# Revision G's stored cases are written again by its own model, so its copy takes them whole.
REV_CASES = $(if $(filter G,$(REV)),$(sort $(wildcard eco/revg_cases/*.hex)))
override RTL := $(addprefix $(REV_TREE)/,$(RTL))
CONFIG = signoff/$(LEVEL)_$(REV_NAME).toml
SPARES = 1
endif

# ECO=1 selects ECO 1 on the grade's frozen layout, and ECO=2 REV=B ECO 2 on revision B's, for eco,
# signoff, views, bench and picture. ECO 2's copy takes revision B's patches first.
ECO ?=
ifneq ($(ECO),)
ifneq ($(filter-out 1 2,$(ECO)),)
$(error ECO must be 1 or 2)
endif
ifneq ($(if $(filter 2,$(ECO)),B),$(REV))
$(error ECO 1 is on the 1.1 layout and ECO 2 on revision B: give ECO=1, or ECO=2 REV=B)
endif
ECO_NAME = eco$(ECO)
ECO_BUILD = $(BUILD)/$(ECO_NAME)
ECO_LEVEL = $(LEVEL)$(if $(REV),_$(REV_NAME))_$(ECO_NAME)
ECO_CONFIG = signoff/$(ECO_LEVEL).toml
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(REV_PATCHES) $(sort $(wildcard eco/$(ECO_NAME)_*.patch))
ECO_RTL = $(addprefix $(ECO_TREE)/,$(FROZEN_RTL))
export ECO_BUILD
endif

# Spare cells join the base layers between global placement and scan stitching, in revision B alone.
SPARES ?=
STITCH_START = $(BUILD)/place/$(if $(SPARES),7_spares,7_global).odb
export STITCH_START

# the set of SRAM macros that the scripts read
SRAM_MACROS = $(ROW_STORE_MACRO) fakeram7_64x256 fakeregfile_128x64

export BUILD NETLIST SDC_FUNC SDC_SHIFT HOT_SPOTS TIMING_SETTINGS ROW_STORE_MACRO SRAM_MACROS

include tools/tools.mk

.PHONY: eco-views eco-signoff eco-spares eco-picture eco-equivalence
.PHONY: all synth floorplan place image picture check test ci-flow signoff signoff-early clean FORCE \
	clock_tree route eco gds views congestion \
	test-model test-units bench equivalence check-fanout check-slvt check-four-state check-gate-latency \
	check-scan check-bad-inputs own-checks ci ci-first ci-second ci-grade ci-revb ci-rev drc-draws \
	frozen-start check-start rev-signoff check-spares check-spares-final rev-equivalence spare-power power-table compare-revc macro-clocks metal-trial \
	hold-buffers hold-margin stream-power clock-slews

all: place image

# Rewrite a stage's stamp only when the hash of one of its inputs changes, so that a stage reruns
# on new content and never on a new date alone.
$(BUILD)/stamps/%: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_inputs) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# synthesis
synth_inputs = $(RTL) tools/synth.tcl $(SDC_FUNC)
synth: $(NETLIST)
ifneq ($(REV),)
$(BUILD)/stamps/synth: $(BUILD)/design.json
endif
$(NETLIST): $(BUILD)/stamps/synth
	mkdir -p $(BUILD)/synth $(BUILD)/logs
	$(SYNTH) $(BUILD)/synth $(RTL) 2>&1 | tee $(BUILD)/logs/synth.log

# floorplan: outline, macros, pins, taps, grid and scan flops
floorplan_inputs = $(FLOORPLAN_FLOW)/floorplan.tcl $(FLOORPLAN_EXTRA) flow/libraries.tcl $(NETLIST)
macros_inputs = $(FLOORPLAN_FLOW)/macros.tcl $(MACROS_EXTRA) flow/libraries.tcl $(BUILD)/floorplan/1_floorplan.odb
pins_inputs = $(FLOORPLAN_FLOW)/pins.tcl $(PIN_ORDER) flow/libraries.tcl $(BUILD)/floorplan/2_macros.odb
taps_inputs = flow/taps.tcl flow/libraries.tcl $(BUILD)/floorplan/3_pins.odb
grid_inputs = flow/grid.tcl flow/libraries.tcl $(BUILD)/floorplan/4_taps.odb
scan_swap_inputs = flow/scan_swap.tcl flow/libraries.tcl $(BUILD)/floorplan/5_grid.odb

floorplan: $(BUILD)/floorplan/6_scan.odb

$(BUILD)/stamps/floorplan: $(NETLIST)
$(BUILD)/floorplan/1_floorplan.odb: $(BUILD)/stamps/floorplan
	mkdir -p $(@D) $(BUILD)/logs
	$(LAYOUT) $(FLOORPLAN_FLOW)/floorplan.tcl 2>&1 | tee $(BUILD)/logs/1_floorplan.log

$(BUILD)/stamps/macros: $(BUILD)/floorplan/1_floorplan.odb
$(BUILD)/floorplan/2_macros.odb: $(BUILD)/stamps/macros
	$(LAYOUT) $(FLOORPLAN_FLOW)/macros.tcl 2>&1 | tee $(BUILD)/logs/2_macros.log

$(BUILD)/stamps/pins: $(BUILD)/floorplan/2_macros.odb
$(BUILD)/floorplan/3_pins.odb: $(BUILD)/stamps/pins
	$(LAYOUT) $(FLOORPLAN_FLOW)/pins.tcl 2>&1 | tee $(BUILD)/logs/3_pins.log

$(BUILD)/stamps/taps: $(BUILD)/floorplan/3_pins.odb
$(BUILD)/floorplan/4_taps.odb: $(BUILD)/stamps/taps
	$(LAYOUT) flow/taps.tcl 2>&1 | tee $(BUILD)/logs/4_taps.log

$(BUILD)/stamps/grid: $(BUILD)/floorplan/4_taps.odb
$(BUILD)/floorplan/5_grid.odb: $(BUILD)/stamps/grid
	$(LAYOUT) flow/grid.tcl 2>&1 | tee $(BUILD)/logs/5_grid.log

$(BUILD)/stamps/scan_swap: $(BUILD)/floorplan/5_grid.odb
$(BUILD)/floorplan/6_scan.odb: $(BUILD)/stamps/scan_swap
	$(LAYOUT) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/6_scan.log

# placement: global, scan chains, repair and detailed placement
constraints = flow/constraints.tcl $(SDC_FUNC)
global_inputs = $(FLOORPLAN_FLOW)/global_place.tcl $(GLOBAL_EXTRA) flow/libraries.tcl $(constraints) $(BUILD)/floorplan/6_scan.odb
spares_inputs = flow/spares.tcl flow/spare_plan.py $(HOT_SPOTS) flow/libraries.tcl $(BUILD)/place/7_global.odb
stitch_inputs = flow/scan_stitch.tcl flow/libraries.tcl $(STITCH_START)
repair_inputs = flow/repair.tcl flow/libraries.tcl $(constraints) $(BUILD)/place/8_stitched.odb

place: $(BUILD)/place/celle_alf.def

$(BUILD)/stamps/global: $(BUILD)/floorplan/6_scan.odb
$(BUILD)/place/7_global.odb: $(BUILD)/stamps/global
	mkdir -p $(@D)
	$(LAYOUT) $(FLOORPLAN_FLOW)/global_place.tcl 2>&1 | tee $(BUILD)/logs/7_global.log

# spare groups, placed and fixed, with the logic legalized around them
$(BUILD)/stamps/spares: $(BUILD)/place/7_global.odb
$(BUILD)/place/7_spares.odb: $(BUILD)/stamps/spares
	$(LAYOUT) flow/spares.tcl 2>&1 | tee $(BUILD)/logs/7_spares.log

$(BUILD)/stamps/stitch: $(STITCH_START)
$(BUILD)/place/8_stitched.odb: $(BUILD)/stamps/stitch
	$(LAYOUT) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/8_stitch.log

$(BUILD)/stamps/repair: $(BUILD)/place/8_stitched.odb
$(BUILD)/place/celle_alf.def: $(BUILD)/stamps/repair
	$(LAYOUT) flow/repair.tcl 2>&1 | tee $(BUILD)/logs/9_repair.log

# clock trees, then global and detailed routing with fill
corners = flow/corners.tcl $(constraints)
clock_tree_inputs = flow/clock_tree.tcl $(TIMING_SETTINGS) flow/sram_branches.tcl $(corners) tools/tools.mk \
	$(BUILD)/place/9_placed.odb
global_route_inputs = flow/global_route.tcl $(TIMING_SETTINGS) $(corners) $(BUILD)/clock/10_clock_tree.odb
detail_route_inputs = flow/detail_route.tcl flow/route_faults.tcl $(TIMING_SETTINGS) $(corners) $(BUILD)/route/11_global_route.odb

clock_tree: $(BUILD)/clock/10_clock_tree.odb
route: $(BUILD)/route/12_routed.odb

$(BUILD)/stamps/clock_tree: $(BUILD)/place/celle_alf.def
$(BUILD)/clock/10_clock_tree.odb: $(BUILD)/stamps/clock_tree
	mkdir -p $(@D)
	$(LAYOUT) flow/clock_tree.tcl 2>&1 | tee $(BUILD)/logs/10_clock_tree.log

$(BUILD)/stamps/global_route: $(BUILD)/clock/10_clock_tree.odb
$(BUILD)/route/11_global_route.odb: $(BUILD)/stamps/global_route
	mkdir -p $(@D)
	$(LAYOUT) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/11_global_route.log

$(BUILD)/stamps/detail_route: $(BUILD)/route/11_global_route.odb
$(BUILD)/route/12_routed.odb: $(BUILD)/stamps/detail_route
	$(LAYOUT) flow/detail_route.tcl 2>&1 | tee $(BUILD)/logs/12_detail_route.log

# timing ECO on the routed layout, which writes the final database, DEF and netlist
eco_inputs = flow/eco.tcl flow/route_faults.tcl $(TIMING_SETTINGS) $(corners) $(BUILD)/route/12_routed.odb
ifeq ($(ECO),)
eco: $(BUILD)/final/celle_alf.def
else
eco: $(ECO_BUILD)/final/celle_alf.gds
endif

$(BUILD)/stamps/eco: $(BUILD)/route/12_routed.odb
$(BUILD)/final/celle_alf.def: $(BUILD)/stamps/eco
	mkdir -p $(@D)
	$(LAYOUT) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/13_eco.log

# GDS of the final layout, with the cells' own layouts and the SRAMs as black boxes
gds_inputs = flow/gds.py $(BUILD)/final/celle_alf.def
gds: $(BUILD)/final/celle_alf.gds

$(BUILD)/stamps/gds: $(BUILD)/final/celle_alf.def
$(BUILD)/final/celle_alf.gds: $(BUILD)/stamps/gds
	$(PYTHON_EXE) flow/gds.py $(BUILD)/final/celle_alf.def $@ 2>&1 | tee $(BUILD)/logs/14_gds.log

# Hand-off views of the final layout: abstract, netlist, GDS, constraints, and a timing view and
# parasitics for each corner, with the clock figures of the integration notes. Each corner is
# timed in a session of its own.
view_corners = slow typical fast
view_files = celle_alf.lef celle_alf.v celle_alf.gds clock_figures.txt \
	$(foreach corner,$(view_corners),celle_alf_$(corner).lib celle_alf_$(corner).spef \
	    celle_alf_func_$(corner).sdc celle_alf_shift_$(corner).sdc)
view_parasitics = $(foreach corner,$(view_corners),$(BUILD)/views/celle_alf_$(corner).spef)
ifeq ($(ECO),)
views: $(addprefix $(BUILD)/views/,$(view_files))
else
views: eco-views
endif

# keep the figures of each session, so that a later make does not repeat it
.SECONDARY: $(foreach mode,func shift,$(foreach corner,$(view_corners),$(BUILD)/views/arrival/$(mode)_$(corner).txt)) \
	$(BUILD)/views/clock/slow.txt $(BUILD)/views/clock/fast.txt \
	$(foreach corner,$(view_corners),$(BUILD)/views/raw/celle_alf_$(corner).lib \
	    $(BUILD)/views/raw/block_$(corner).txt $(BUILD)/views/raw/view_$(corner).txt)

$(BUILD)/views/celle_alf.lef: $(BUILD)/final/celle_alf.def flow/abstract.tcl flow/libraries.tcl
	mkdir -p $(@D)
	$(LAYOUT) flow/abstract.tcl 2>&1 | tee $(BUILD)/logs/15_abstract.log

$(BUILD)/views/celle_alf.v: $(BUILD)/final/celle_alf.def
	mkdir -p $(@D)
	cp $(BUILD)/final/celle_alf.v $@

$(BUILD)/views/celle_alf.gds: $(BUILD)/final/celle_alf.gds
	mkdir -p $(@D)
	cp $< $@

# The constraints for the chip, one file for each mode and corner, give every port delay as a
# number from that corner's clock arrivals, measured on the final layout as sign-off measures them.
$(BUILD)/views/arrival/%.txt: $(view_parasitics) $(SDC_FUNC) $(SDC_SHIFT) \
		flow/clock_arrival.tcl flow/view_libraries.tcl
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(LAYOUT) flow/clock_arrival.tcl \
		2>&1 | tee $(BUILD)/logs/17_arrival_$*.log

$(BUILD)/views/celle_alf_%.sdc: $(SDC_FUNC) $(SDC_SHIFT) flow/view_sdc.tcl $(BUILD)/views/arrival/%.txt
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) $(LAYOUT) flow/view_sdc.tcl \
		2>&1 | tee $(BUILD)/logs/18_view_sdc_$*.log

# insertion delay, skew and port register arrivals at the slow and fast corners
$(BUILD)/views/clock/%.txt: $(view_parasitics) $(SDC_FUNC) flow/clock_figures.tcl \
		flow/view_libraries.tcl
	CORNER=$* $(LAYOUT) flow/clock_figures.tcl 2>&1 | tee $(BUILD)/logs/19_clock_figures_$*.log

$(BUILD)/views/clock_figures.txt: $(BUILD)/views/clock/slow.txt $(BUILD)/views/clock/fast.txt
	cat $^ > $@

# The timing views are written without the input driving cells, whose delay the model would count
# into every arc from a port, and with scan_en free, so that they hold its checks for the shift mode.
$(BUILD)/views/model.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis 0 \[get_ports scan_en\]' $< > $@

$(BUILD)/views/celle_alf_%.spef: $(BUILD)/views/raw/celle_alf_%.lib
	@test -f $@

$(BUILD)/views/raw/celle_alf_%.lib: $(BUILD)/final/celle_alf.def $(BUILD)/views/model.sdc flow/timing_view.tcl \
		flow/view_libraries.tcl
	CORNER=$* $(LAYOUT) flow/timing_view.tcl 2>&1 | tee $(BUILD)/logs/16_timing_view_$*.log

# The timing model reads some ports looser than the block, a long wire from an input pin at hold
# by up to 12.8 ps (run 041). Time every port in the block, as sign-off does, and in the raw view
# under the corner's view SDC, both in OpenSTA, and move every check that the view reads looser.
TIMER = sta -no_init -no_splash -exit
$(BUILD)/views/raw/block_%.txt: $(BUILD)/views/celle_alf_%.spef $(BUILD)/views/celle_alf.v $(SDC_FUNC) flow/view_margin.tcl
	SIDE=block CORNER=$* $(TIMER) flow/view_margin.tcl 2>&1 | tee $(BUILD)/logs/16_view_margin_block_$*.log

$(BUILD)/views/raw/view_%.txt: $(BUILD)/views/raw/celle_alf_%.lib $(BUILD)/views/celle_alf_func_%.sdc \
		$(BUILD)/views/celle_alf.v flow/view_margin.tcl
	SIDE=view CORNER=$* $(TIMER) flow/view_margin.tcl 2>&1 | tee $(BUILD)/logs/16_view_margin_view_$*.log

$(BUILD)/views/celle_alf_%.lib: $(BUILD)/views/raw/celle_alf_%.lib $(BUILD)/views/raw/block_%.txt \
		$(BUILD)/views/raw/view_%.txt flow/view_margin.py
	python3 flow/view_margin.py $(wordlist 1,3,$^) $@ 2>&1 | tee $(BUILD)/logs/16_view_margin_$*.log

# SRAM clock arrivals against the registers' mean, and the hold buffers, at one corner of the views
MACRO_CORNER ?= fast
macro-clocks: $(BUILD)/views/celle_alf_$(MACRO_CORNER).lib
	CORNER=$(MACRO_CORNER) $(LAYOUT) flow/macro_clocks.tcl 2>&1 | tee $(BUILD)/logs/20_macro_clocks_$(MACRO_CORNER).log

# hold buffers of the final layout by the endpoint class that they serve, with sign-off's power report
hold-buffers: $(BUILD)/final/celle_alf.v
	python3 checks/hold_buffers.py $< --instances $(BUILD)/signoff/full/power/instances.tsv

# Hold slack of every endpoint as the tree stage's and the global route stage's repairs saw it, and
# on the final layout with sign-off's and with the flow's extraction; then what each estimate lost
# against sign-off's parasitics.
HOLD_DIR = $(BUILD)/hold
hold-margin: $(BUILD)/views/celle_alf_fast.spef
	mkdir -p $(HOLD_DIR)
	STAGE=clock OUTPUT=$(HOLD_DIR)/clock.tsv $(LAYOUT) flow/hold_slack.tcl > $(HOLD_DIR)/clock.log 2>&1
	STAGE=global OUTPUT=$(HOLD_DIR)/global.tsv $(LAYOUT) flow/hold_slack.tcl > $(HOLD_DIR)/global.log 2>&1
	STAGE=final SPEF=$(BUILD)/signoff/full/parasitics/FF.spef OUTPUT=$(HOLD_DIR)/signoff.tsv \
	    $(LAYOUT) flow/hold_slack.tcl > $(HOLD_DIR)/signoff.log 2>&1
	STAGE=final SPEF=$(BUILD)/views/celle_alf_fast.spef OUTPUT=$(HOLD_DIR)/flow.tsv \
	    $(LAYOUT) flow/hold_slack.tcl > $(HOLD_DIR)/flow.log 2>&1
	python3 checks/hold_margin.py $(HOLD_DIR)/clock.tsv $(HOLD_DIR)/signoff.tsv
	python3 checks/hold_margin.py $(HOLD_DIR)/global.tsv $(HOLD_DIR)/signoff.tsv
	python3 checks/hold_margin.py --near 30 $(HOLD_DIR)/flow.tsv $(HOLD_DIR)/signoff.tsv

# Slew on every clock pin of the final layout at the typical corner, the tree's own buffers and gates
# included, against sign-off's limit for register clock pins
clock-slews: $(BUILD)/views/celle_alf_typical.spef
	CORNER=typical $(LAYOUT) flow/clock_slews.tcl 2>&1 | tee $(BUILD)/logs/21_clock_slews.log

# README picture of the final layout: the cells of each picture, the macros, keep-out and pins
PICTURE = $(if $(filter 1125,$(GRADE)),doc/layout.png,doc/layout_$(GRADE).png)
ifneq ($(ECO),)
picture: eco-picture
else ifeq ($(REV),)
picture: $(PICTURE)
$(PICTURE): $(BUILD)/final/celle_alf.def flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $< $@
endif

# picture of the placed layout
image: $(BUILD)/place/celle_alf.png
$(BUILD)/place/celle_alf.png: $(BUILD)/place/celle_alf.def flow/image.tcl
	IMAGE_DEF=$< IMAGE=$@ $(VIEWER) flow/image.tcl

# nets whose global routes pass through a box, such as the tightest area that global routing names
BOX ?= 158.5 114.0 160.7 116.3
lefs = $(FLOW_HOME)/platforms/asap7/lef
CONGESTION_LAYOUT = $(if $(ECO),$(ECO_BUILD)/final/celle_alf,$(BUILD)/route/11_global_route)
congestion:
	python3 flow/congestion_nets.py $(CONGESTION_LAYOUT).guide $(CONGESTION_LAYOUT).def $(BOX) \
		$(wildcard $(lefs)/asap7sc7p5t_28_*_1x_220121a.lef) \
		$(foreach macro,$(SRAM_MACROS),$(lefs)/$(macro).lef)

# floorplan and scan targets on the placed layout, the compact outline's for revision C, with
# the row of halves of revisions F and G
TARGETS_ARGS = $(if $(filter C D E F G,$(REV)),--compact)$(if $(filter F G,$(REV)), --halves)
check: $(BUILD)/place/celle_alf.def
	python3 checks/layout_targets.py $(TARGETS_ARGS) $(BUILD)/place/celle_alf.def

test: check

# Run the flow through global placement and scan stitching, as on every landing. It fails on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected
# supply, and on the floorplan and scan targets.
ci-flow: $(BUILD)/place/8_stitched.odb
	MODE=func $(LAYOUT) flow/ci_check.tcl 2>&1 | tee $(BUILD)/logs/ci_check_func.log
	MODE=shift $(LAYOUT) flow/ci_check.tcl 2>&1 | tee $(BUILD)/logs/ci_check_shift.log
	python3 checks/layout_targets.py $(TARGETS_ARGS) $(BUILD)/place/8_stitched.def

# sign-off, early on a placed layout (CI gives the stitched one), and whole
EARLY_DEF ?= $(BUILD)/place/celle_alf.def
signoff-early: $(EARLY_DEF)
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) --early $(EARLY_DEF) --out $(BUILD)/signoff/early

# Rebuild to GDS and the hand-off views, run the whole sign-off and then every one of the project's
# own checks on the final views. All run even when one fails. SIGNOFF_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_ARGS ?=
ifneq ($(ECO),)
signoff: eco-signoff
else ifneq ($(REV),)
signoff: rev-signoff
else
signoff: $(BUILD)/final/celle_alf.gds views
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full; \
	result=$$?; \
	$(MAKE) -k own-checks CHECK_NETLIST=$(BUILD)/final/celle_alf.v CHECK_DEF=$(BUILD)/final/celle_alf.def || result=1; \
	exit $$result
endif

# The drc check runs the deck on a draw of windows. Run four more draws of the final layout (with
# ECO=1, the ECO layout) side by side, each in its own folder, and fail unless every one passes.
DRC_SEEDS ?= 1 2 3 4
DRC_CONFIG = $(if $(ECO),$(ECO_CONFIG),$(CONFIG))
DRC_BUILD = $(if $(ECO),$(ECO_BUILD),$(BUILD))
drc-draws: $(DRC_BUILD)/final/celle_alf.gds
	@mkdir -p $(DRC_BUILD)/logs
	@for seed in $(DRC_SEEDS); do \
	    echo "drc draws: seed $$seed"; \
	    signoff run $(DRC_CONFIG) -D build=$(SIGNOFF_BUILD) -j 2 --only drc --seed $$seed --out $(DRC_BUILD)/signoff/drc_seed$$seed \
	        > $(DRC_BUILD)/logs/drc_seed$$seed.log 2>&1 & \
	done; \
	wait; \
	result=0; \
	for seed in $(DRC_SEEDS); do \
	    grep -E '^(PASS|FAIL) +drc' $(DRC_BUILD)/logs/drc_seed$$seed.log | sed "s/^/seed $$seed: /"; \
	    grep -q '^PASS  drc' $(DRC_BUILD)/logs/drc_seed$$seed.log || { echo "drc draws: seed $$seed did not pass"; result=1; }; \
	done; \
	exit $$result

# function: reference model, unit benches and the sign-off bench group
test-model:
	python3 -m pytest model -q

test-units:
	tests/unit/run_units.sh

BENCH_CHECKS ?= lock,design,bench,mutants,coverage
ifeq ($(ECO),)
bench: $(if $(REV),$(BUILD)/design.json)
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench
else
bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) -D build=$(SIGNOFF_BUILD) --only $(BENCH_CHECKS) --out $(ECO_BUILD)/signoff/bench
endif

# equivalence of the stitched netlist with the RTL
EQ_NETLIST ?= $(BUILD)/place/celle_alf_stitched.v
ifneq ($(ECO),)
equivalence: eco-equivalence
else ifneq ($(REV),)
equivalence: rev-equivalence
else
equivalence: $(EQ_NETLIST)
	$(EQUIVALENCE) $(EQ_NETLIST) $(BUILD)/equivalence
endif

# own checks of the targets that sign-off does not measure
CHECK_NETLIST ?= $(NETLIST)
CHECK_DEF ?= $(BUILD)/place/celle_alf.def
check-fanout:
	NETLIST=$(CHECK_NETLIST) sta -no_init -no_splash -exit checks/fanout.tcl

check-slvt:
	NETLIST=$(CHECK_DEF) openroad -no_init -no_splash -exit checks/slvt_share.tcl

check-four-state:
	checks/four_state

check-gate-latency:
	checks/gate_latency $(CHECK_NETLIST)

check-scan:
	checks/scan_shift $(CHECK_DEF)

check-bad-inputs:
	tests/checks/run_bad_inputs.sh

own-checks: check-fanout check-slvt check-four-state check-gate-latency check-scan check-bad-inputs

# Landing checks of both grades, of revision B in both grades, ECO 2's bench in both grades,
# revisions C to F, and revision E at 1,250 MHz. The mutants and coverage run on ECO 2's patched RTL and bench, the newest, since the
# frozen RTL and benches cannot change. The checks run in two halves side by side, each in its own
# build folders and each one step at a time, so that the whole stays well within 20 minutes; each
# half's log is printed when both have ended, a failed half's last, and the run fails if either did.
ci: test-model test-units
	mkdir -p $(BUILD)/logs
	$(MAKE) ci-first > $(BUILD)/logs/ci_first.log 2>&1 & first=$$!; \
	$(MAKE) ci-second > $(BUILD)/logs/ci_second.log 2>&1 & second=$$!; \
	wait $$first && first=0 || first=$$?; \
	wait $$second && second=0 || second=$$?; \
	failed=; \
	for half in first second; do \
	    if [ $${!half} -eq 0 ]; then cat $(BUILD)/logs/ci_$$half.log; else failed="$$failed $$half"; fi; \
	done; \
	for half in $$failed; do cat $(BUILD)/logs/ci_$$half.log; done; \
	echo "ci: first half exit $$first, second half exit $$second"; \
	[ -z "$$failed" ]

# both grades and revisions C to F; revision E after D, whose netlist and layout it compares, and
# revision F after E, whose pins it compares
ci-first:
	$(MAKE) bench ci-flow equivalence BENCH_CHECKS=lock,design,bench
	$(MAKE) signoff-early EARLY_DEF=$(BUILD)/place/8_stitched.def
	$(MAKE) ci-grade GRADE=1250 BUILD=$(BUILD)/1250
	$(MAKE) ci-rev REV=C
	$(MAKE) ci-rev REV=D
	$(MAKE) ci-rev REV=E
	$(MAKE) ci-rev REV=F

# revision B in both grades, ECO 2's bench in both grades, revision E at 1,250 MHz and revision G
ci-second:
	$(MAKE) ci-revb REV=B BENCH_CHECKS=lock,design,bench
	$(MAKE) ci-revb REV=B GRADE=1250 BUILD=$(BUILD)/1250 BENCH_CHECKS=lock,design,bench
	$(MAKE) bench ECO=2 REV=B
	$(MAKE) bench ECO=2 REV=B GRADE=1250 BUILD=$(BUILD)/1250 BENCH_CHECKS=lock,design,bench
	$(MAKE) ci-rev REV=E GRADE=1250 BUILD=$(BUILD)/1250
	$(MAKE) ci-rev REV=G

# The faster grade shares the RTL, so its landing checks leave out mutants and coverage.
ci-grade:
	$(MAKE) bench ci-flow equivalence BENCH_CHECKS=lock,design,bench
	$(MAKE) signoff-early EARLY_DEF=$(BUILD)/place/8_stitched.def

# Revision B's landing checks: its bench on the patched copy, the flow through the spare stage and
# scan stitching with the spare check, equivalence of the stitched netlist and the early sign-off.
ci-revb:
	$(MAKE) bench ci-flow check-spares
	$(MAKE) equivalence REV_EQ_NETLIST=$(BUILD)/place/celle_alf_stitched.v
	$(MAKE) signoff-early EARLY_DEF=$(BUILD)/place/8_stitched.def

# Landing checks of revisions C to G: the design description of the copy, the flow through the
# spare stage and scan stitching with the compact outline's targets and the spare check, equivalence of
# the stitched netlist and the early sign-off. Revision C's RTL and bench are ECO 2's, whose bench runs
# in the other half, so revision C's bench does not run here. Revision D's bench runs with its comparison
# with revision C in RTL. Revision E's copy is revision D's, so its netlist and stitched layout are
# compared with revision D's in place of a bench. At 1,250 MHz revision E has a netlist of its own, whose
# copy is revision D's RTL. Revision F's RTL and bench equal no other level's, so its bench runs, and its
# stitched layout is held to revision E's pins. Revision G's RTL, bench and cases are its own, so its
# bench runs too.
comma := ,
REV_BENCH_CHECKS = lock$(comma)design$(if $(filter D F G,$(REV)),$(comma)bench)
ci-rev:
	$(MAKE) bench ci-flow check-spares BENCH_CHECKS=$(REV_BENCH_CHECKS)
	$(if $(filter D,$(REV)),$(MAKE) compare-revc)
	$(if $(filter E1125,$(REV)$(GRADE)),$(MAKE) check-start START_FILES="synth/celle_alf.v place/8_stitched.def")
	$(if $(filter F,$(REV)),$(MAKE) check-pins)
	$(MAKE) equivalence REV_EQ_NETLIST=$(BUILD)/place/celle_alf_stitched.v
	$(MAKE) signoff-early EARLY_DEF=$(BUILD)/place/8_stitched.def

# ECO: a patched copy of the frozen sources, its synthesis, the ECO script on the final layout that
# it starts from, and its own sign-off, views and picture
ifneq ($(ECO),)

# Copy the frozen sources and apply the patches in order. The copy's files all get one date, so
# that the own checks never find its RTL newer than a netlist built from the same content.
$(ECO_NAME)_tree_inputs = $(ECO_PATCHES) eco/design_paths.py $(shell find $(tree_parts) -type f | sort)
$(ECO_BUILD)/design.json: $(BUILD)/stamps/$(ECO_NAME)_tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	rsync -a $(tree_parts) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	find $(ECO_TREE) -exec touch -h -d @0 {} +
	python3 eco/design_paths.py $(ECO_TREE) $(ECO_TREE)/$(DESIGN) $@

# synthesis of the patched RTL, which equivalence compares with the ECO layout
$(ECO_NAME)_synth_inputs = $(ECO_RTL) tools/synth.tcl $(SDC_FUNC)
$(BUILD)/stamps/$(ECO_NAME)_synth: $(ECO_BUILD)/design.json
$(ECO_BUILD)/synth/celle_alf.v: $(BUILD)/stamps/$(ECO_NAME)_synth
	mkdir -p $(ECO_BUILD)/synth $(ECO_BUILD)/logs
	$(ECO_SYNTH) $(ECO_BUILD)/synth $(ECO_RTL) 2>&1 | tee $(ECO_BUILD)/logs/synth.log

# The ECO script on the final layout that it starts from. A start on revision B is first compared
# with the hashes of release 1.3, so that the ECO edits the released layout.
$(ECO_NAME)_layout_inputs = flow/$(ECO_NAME).tcl $(corners) $(BUILD)/final/celle_alf.odb $(ECO_RTL)
$(BUILD)/stamps/$(ECO_NAME)_layout: $(BUILD)/final/celle_alf.def $(ECO_BUILD)/design.json
$(ECO_BUILD)/final/celle_alf.def: $(BUILD)/stamps/$(ECO_NAME)_layout
	mkdir -p $(@D) $(ECO_BUILD)/logs
	$(if $(REV),grep ' $(BUILD)/final/' runs/release_1.3.sha256 | sha256sum -c -)
	$(LAYOUT) flow/$(ECO_NAME).tcl 2>&1 | tee $(ECO_BUILD)/logs/eco.log

$(ECO_BUILD)/final/celle_alf.gds: $(ECO_BUILD)/final/celle_alf.def flow/gds.py
	$(PYTHON_EXE) flow/gds.py $< $@ 2>&1 | tee $(ECO_BUILD)/logs/gds.log

# hand-off views of the ECO layout, by the frozen rules on the ECO's folder
eco-views: $(ECO_BUILD)/final/celle_alf.gds
	$(MAKE) views ECO= REV= BUILD=$(ECO_BUILD) NETLIST=$(ECO_BUILD)/synth/celle_alf.v \
	    -o $(ECO_BUILD)/final/celle_alf.def -o $(ECO_BUILD)/final/celle_alf.gds

# The whole sign-off of the ECO, then the own checks in the patched copy on the ECO layout. On
# revision B, the spare check follows, with the spares that the ECO used allowed off their ties, and
# the inventory of the spares left.
ECO_SPARE_CHECKS = $(if $(REV), \
	python3 checks/spares.py --final --used-allowed --hot-spots flow/hot_spots.txt --hot-spots $(BUILD)/route/hot_spots.txt \
	    $(ECO_BUILD)/final/celle_alf.def || result=1; \
	python3 checks/spares.py --inventory $(ECO_BUILD)/final/celle_alf.def || result=1;)
eco-signoff: $(ECO_BUILD)/synth/celle_alf.v eco-views $(if $(REV),$(BUILD)/route/hot_spots.txt)
	signoff run $(ECO_CONFIG) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff/full; \
	result=$$?; \
	$(MAKE) -C $(ECO_TREE) -k own-checks ECO= REV= GRADE=$(GRADE) BUILD=$(abspath $(ECO_BUILD)) \
	    CHECK_NETLIST=$(abspath $(ECO_BUILD))/final/celle_alf.v CHECK_DEF=$(abspath $(ECO_BUILD))/final/celle_alf.def \
	    || result=1; \
	$(ECO_SPARE_CHECKS) \
	exit $$result

# the spare check and inventory alone, on ECO 2's layout
eco-spares: $(ECO_BUILD)/final/celle_alf.def $(BUILD)/route/hot_spots.txt
	result=0; $(ECO_SPARE_CHECKS) exit $$result

# equivalence of the ECO netlist with the patched RTL, in the copy, where the design description
# names the patched RTL and the synthesis stages are the ECO's
eco-equivalence: $(ECO_BUILD)/synth/celle_alf.v $(ECO_BUILD)/final/celle_alf.def
	$(MAKE) -C $(realpath $(ECO_TREE)) equivalence ECO= REV= BUILD=$(realpath $(ECO_BUILD)) \
	    EQ_NETLIST=$(realpath $(ECO_BUILD))/final/celle_alf.v

# README picture of the ECO layout with the added cells, or with the spares that it used, marked
ECO_PICTURE = doc/layout$(if $(filter 1250,$(GRADE)),_1250)$(if $(REV),_$(REV_NAME))_$(ECO_NAME).png
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(ECO_BUILD)/final/celle_alf.def $(BUILD)/final/celle_alf.def flow/eco_picture.py flow/layout_picture.py
	$(PYTHON_EXE) flow/eco_picture.py $(BUILD)/final/celle_alf.def $< $@
endif

# Revision B: a patched copy of the frozen sources, the whole flow with the spare stage on it, and its
# own sign-off, equivalence, spare check and picture
ifneq ($(REV),)

# Copy the frozen sources and apply ECO 1's patches, as ECO 1 does.
tree_inputs = $(REV_PATCHES) $(REV_CASES) eco/design_paths.py $(shell find $(tree_parts) -type f | sort)
$(BUILD)/design.json: $(BUILD)/stamps/tree
	rm -rf $(REV_TREE)
	mkdir -p $(REV_TREE)
	rsync -a $(tree_parts) $(REV_TREE)/
	for patch in $(REV_PATCHES); do \
	    echo "revision $(REV): applying $$patch"; \
	    patch -d $(REV_TREE) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	$(if $(REV_CASES),rm -f $(REV_TREE)/tests/cases/*.hex && cp $(REV_CASES) $(REV_TREE)/tests/cases/)
	find $(REV_TREE) -exec touch -h -d @0 {} +
	python3 eco/design_paths.py $(REV_TREE) $(REV_TREE)/$(DESIGN) $@

# The grade's 1.1 final layout, which the frozen table compares with. Check it against the hashes of
# release 1.2 first, so that the comparison is with the released layout.
frozen-start:
	$(MAKE) eco REV= BUILD=$(GRADE_BUILD) NETLIST=$(GRADE_BUILD)/synth/celle_alf.v
	grep ' $(GRADE_BUILD)/final/' runs/release_1.2.sha256 | sha256sum -c -

# The whole sign-off, then the own checks in the patched copy and the spare check, all on the final
# layout, for revisions C, D and E the compact outline's targets, and for revisions D and E the
# comparison of the final netlist's output transfers with revision C's. Revision E first shows that its
# netlist and placed layout are revision D's.
rev-signoff: $(BUILD)/final/celle_alf.gds views $(if $(filter B,$(REV)),frozen-start) $(if $(filter E1125,$(REV)$(GRADE)),check-start) \
		$(BUILD)/route/hot_spots.txt
	signoff run $(CONFIG) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full; \
	result=$$?; \
	$(MAKE) -C $(REV_TREE) -k own-checks REV= GRADE=$(GRADE) BUILD=$(abspath $(BUILD)) ROW_STORE_MACRO=$(ROW_STORE_MACRO) \
	    CHECK_NETLIST=$(abspath $(BUILD))/final/celle_alf.v CHECK_DEF=$(abspath $(BUILD))/final/celle_alf.def \
	    || result=1; \
	python3 checks/spares.py --final --hot-spots $(HOT_SPOTS) --hot-spots $(BUILD)/route/hot_spots.txt \
	    $(BUILD)/final/celle_alf.def || result=1; \
	$(if $(filter C D E F G,$(REV)),python3 checks/layout_targets.py $(TARGETS_ARGS) $(BUILD)/final/celle_alf.def || result=1;) \
	$(if $(filter D E F,$(REV)),$(MAKE) gds REV=C GRADE=1125 BUILD=$(REVC_BUILD) && $(MAKE) compare-revc COMPARE=netlist || result=1;) \
	exit $$result

# Revision D's or E's output transfers against revision C's, cycle by cycle in every bench run, with
# the macro clock checks, in RTL and (COMPARE=netlist) on both final netlists. Revision C exists at
# 1,125 MHz alone, so the 1,250 MHz revision E is compared with it at its own period.
COMPARE ?= rtl
REVC_BUILD = $(patsubst %/1250,%,$(GRADE_BUILD))
compare-revc: $(BUILD)/design.json $(REVC_BUILD)/revc/design.json $(if $(filter netlist,$(COMPARE)),$(BUILD)/final/celle_alf.def)
	checks/compare_revisions --reference $(REVC_BUILD)/revc --revised $(BUILD) $(if $(filter netlist,$(COMPARE)),--netlist) \
	    --work $(BUILD)/compare/$(COMPARE)

ifneq ($(filter D E F,$(REV)),)
$(REVC_BUILD)/revc/design.json:
	$(MAKE) $@ REV=C GRADE=1125 BUILD=$(REVC_BUILD)
endif

# Revision E's synthesized netlist and placed layout against revision D's, file by file. CI gives the
# stages that it builds, through scan stitching. The 1,250 MHz grade has no revision D to compare with.
START_FILES ?= synth/celle_alf.v place/8_stitched.def place/celle_alf.def
ifeq ($(REV)$(GRADE),E1125)
check-start: $(addprefix $(BUILD)/,$(START_FILES))
	$(MAKE) $(addprefix $(GRADE_BUILD)/revd/,$(START_FILES)) REV=D BUILD=$(GRADE_BUILD)
	@for file in $(START_FILES); do \
	    cmp $(GRADE_BUILD)/revd/$$file $(BUILD)/$$file || { echo "check start: $$file differs from revision D's"; exit 1; }; \
	    echo "check start: $$file is revision D's, $$(sha256sum < $(BUILD)/$$file | cut -c1-16)"; \
	done
endif

# Revision F takes revision E's place in the chip, so its stitched layout must have revision E's
# pins exactly.
ifeq ($(REV),F)
.PHONY: check-pins
check-pins: $(BUILD)/place/8_stitched.odb
	$(MAKE) $(GRADE_BUILD)/reve/place/8_stitched.odb REV=E BUILD=$(GRADE_BUILD)
	python3 checks/same_pins.py $(GRADE_BUILD)/reve/place/8_stitched.def $(BUILD)/place/8_stitched.def
endif

# the spare check on the placed layout, as CI runs it, and on the final layout
check-spares: $(BUILD)/place/7_spares.odb
	python3 checks/spares.py --hot-spots $(HOT_SPOTS) $(BUILD)/place/7_spares.def

check-spares-final: $(BUILD)/final/celle_alf.def $(BUILD)/route/hot_spots.txt
	python3 checks/spares.py --final --hot-spots $(HOT_SPOTS) --hot-spots $(BUILD)/route/hot_spots.txt \
	    $(BUILD)/final/celle_alf.def

# power by component from the whole sign-off's power report of the final layout
power-table: $(BUILD)/final/celle_alf.v
	python3 flow/power_table.py $(BUILD)/signoff/full/power/instances.tsv $< $(POWER_TABLE_ARGS)

# Power of a picture stream at the full rate on the final netlist, after the same method has given
# sign-off's figure at the workload. It reads the whole sign-off's layout, parasitics and report.
stream-power: $(BUILD)/final/celle_alf.v $(BUILD)/signoff/full/report.json
	checks/stream_power $(BUILD)/stream_power $(BUILD)

# power of the spare cells at the typical corner, on the final layout's typical parasitics
spare-power: $(BUILD)/views/celle_alf_typical.spef
	CORNER=typical openroad -no_init -no_splash -exit flow/spare_power.tcl 2>&1 | tee $(BUILD)/logs/spare_power.log

# One-time trial of a metal-only change with the spares, outside the flow (runs/metal_trial)
metal-trial: $(BUILD)/final/celle_alf.def
	mkdir -p $(BUILD)/metal_trial
	TRIAL_OUT=$(BUILD)/metal_trial $(LAYOUT) runs/metal_trial/trial.tcl 2>&1 | tee $(BUILD)/logs/metal_trial.log
	$(PYTHON_EXE) flow/gds.py $(BUILD)/metal_trial/celle_alf.def $(BUILD)/metal_trial/celle_alf.gds

# Equivalence of the final netlist with the patched RTL, in the copy, whose design description names
# that RTL and whose synthesis stages are revision B's.
REV_EQ_NETLIST ?= $(BUILD)/final/celle_alf.v
rev-equivalence: $(REV_EQ_NETLIST)
	$(MAKE) -C $(realpath $(REV_TREE)) equivalence REV= BUILD=$(realpath $(BUILD)) ROW_STORE_MACRO=$(ROW_STORE_MACRO) \
	    EQ_NETLIST=$(realpath $(REV_EQ_NETLIST))

# README picture of the final layout with the spare groups marked
REV_PICTURE = doc/layout$(if $(filter 1250,$(GRADE)),_1250)_$(REV_NAME).png
ifeq ($(ECO),)
picture: $(REV_PICTURE)
endif
$(REV_PICTURE): $(BUILD)/final/celle_alf.def flow/spare_picture.py flow/layout_picture.py
	$(PYTHON_EXE) flow/spare_picture.py $< $@
endif

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/clock $(BUILD)/route $(BUILD)/final $(BUILD)/views \
		$(BUILD)/stamps $(BUILD)/logs

FORCE:
