# TOP LEVEL FLOW
# ORFS synthesis with the slices as a black box, then our own OpenROAD stages, each writing a database
# to build/lpc_top. A stage runs again when the content of its inputs changes: its stamp holds a hash of
# the inputs and is rewritten only when that hash differs, so file dates never start a stage.

TOP_DIR        := build/lpc_top
TOP_SCRIPTS    := flow/lpc_top
TOP_ORFS       := $(TOP_DIR)/orfs
TOP_RESULTS    := $(TOP_ORFS)/results/asap7/lpc_top/base
TOP_RTL        ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# Twelve threads: the top's layout runs beside the slice's sign-off run and the netlist simulations only.
# Its detailed route peaked at 28.4 GB at 9 threads, which leaves room on a machine of 47 GB.
TOP_THREADS    := 12
TOP_SLICE_VIEWS ?= build/lpc_slice/views
TOP_SLICE_FILES := $(TOP_SLICE_VIEWS)/lpc_slice.lef $(TOP_SLICE_VIEWS)/lpc_slice_slow.lib $(TOP_SLICE_VIEWS)/lpc_slice_fast.lib

# The platform sets its own DONT_USE_CELLS, so the list is given on ORFS's command line. DFFHQx4 has no
# scan twin and must not appear in the netlist.
TOP_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_COMMON     := $(TOP_SCRIPTS)/setup.tcl $(TOP_SCRIPTS)/settings.tcl $(TOP_SCRIPTS)/rc.tcl flow/lpc_top.sdc $(TOP_SLICE_FILES)
TOP_REPORTS    := $(TOP_COMMON) $(TOP_SCRIPTS)/clocks.tcl $(TOP_SLICE_VIEWS)/clock_balance.txt

# $(call top_stamp,inputs,settings): hash of the inputs' content and of the settings text
define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > /dev/null
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "top: $(notdir $@) inputs changed"; fi
endef

# $(call top_stage,script,database): one OpenROAD session with its log and its run time
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@echo "top: $(1)"
	@start=$$(date +%s); \
	FLOW_SCRIPTS=$(TOP_SCRIPTS) TOP_BUILD=$(TOP_DIR) TOP_THREADS=$(TOP_THREADS) TOP_SDC=flow/lpc_top.sdc \
	TOP_NETLIST=$(TOP_DIR)/synth.v SLICE_LEF=$(TOP_SLICE_VIEWS)/lpc_slice.lef \
	SLICE_LIB_SLOW=$(TOP_SLICE_VIEWS)/lpc_slice_slow.lib SLICE_LIB_FAST=$(TOP_SLICE_VIEWS)/lpc_slice_fast.lib \
	SLICE_BALANCE=$(TOP_SLICE_VIEWS)/clock_balance.txt \
	openroad -no_init -threads $(TOP_THREADS) -exit $(TOP_SCRIPTS)/$(1).tcl \
	  > $(TOP_DIR)/logs/$(2).log 2>&1 || { tail -40 $(TOP_DIR)/logs/$(2).log; echo "top: $(1) failed"; exit 1; }; \
	echo "top: $(1) took $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/logs/$(2).time; \
	grep '^STAGE' $(TOP_DIR)/logs/$(2).log
endef

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-pictures top-signoff top-early top-check \
        top-check-case top-eco-case top-vt-case top-ci top-clean top-force

top-synth:     $(TOP_DIR)/synth.v
top-floorplan: $(TOP_DIR)/2_pdn.odb
top-place:     $(TOP_DIR)/3_place.odb
top-cts:       $(TOP_DIR)/4_cts.odb
top-route:     $(TOP_DIR)/5_route.odb
top-final:     $(TOP_DIR)/final.gds doc/images/lpc_top_routed.png
top-pictures:  doc/images/lpc_top_placed.png doc/images/lpc_top_routed.png

top-force:

# SYNTHESIS
# yosys-slang gives the black box a parameter taken from a generate loop inside the slice RTL, and
# OpenSTA's netlist reader rejects it. The slice has no parameters, so it is removed from the netlist.
$(TOP_DIR)/stamps/synth: top-force
	$(call top_stamp,$(TOP_RTL) flow/lpc_top/config.mk,$(TOP_DONT_USE) $(TOP_RTL))

$(TOP_DIR)/synth.v: $(TOP_DIR)/stamps/synth
	@echo "top: synthesis"
	@rm -rf $(TOP_ORFS)
	@mkdir -p $(TOP_DIR)/logs
	@start=$$(date +%s); \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/lpc_top/config.mk WORK_HOME=$(abspath $(TOP_ORFS)) \
	  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(TOP_RTL))" $(abspath $(TOP_RESULTS))/1_2_yosys.v \
	  > $(TOP_DIR)/logs/synth.log 2>&1 || { tail -40 $(TOP_DIR)/logs/synth.log; echo "top: synthesis failed"; exit 1; }; \
	echo "top: synthesis took $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/logs/synth.time
	@perl -0pe 's/lpc_slice #\(\n\s*\.\w+\([^()]*\)\n\s*\) /lpc_slice /g' $(TOP_RESULTS)/1_2_yosys.v > $@.new
	@if grep -q 'lpc_slice #' $@.new; then echo "top: a slice instance still has parameters"; exit 1; fi
	@mv $@.new $@
	@cp $(TOP_ORFS)/reports/asap7/lpc_top/base/synth_stat.txt $(TOP_DIR)/logs/

# FLOORPLAN AND POWER GRID
# The slice's views are read as they stand and never made from here: the stamps fail on a missing one.
$(TOP_DIR)/stamps/floorplan: top-force | $(TOP_DIR)/synth.v
	$(call top_stamp,$(TOP_DIR)/synth.v $(TOP_SCRIPTS)/floorplan.tcl $(TOP_COMMON))
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/stamps/floorplan
	$(call top_stage,floorplan,2_floorplan)

$(TOP_DIR)/stamps/pdn: top-force | $(TOP_DIR)/2_floorplan.odb
	$(call top_stamp,$(TOP_DIR)/2_floorplan.odb $(TOP_DIR)/floorplan.tcl $(TOP_SCRIPTS)/pdn.tcl $(TOP_COMMON))
$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/stamps/pdn
	$(call top_stage,pdn,2_pdn)

# SCAN FLOPS AND PLACEMENT
$(TOP_DIR)/stamps/scan: top-force | $(TOP_DIR)/2_pdn.odb
	$(call top_stamp,$(TOP_DIR)/2_pdn.odb $(TOP_SCRIPTS)/scan.tcl $(TOP_COMMON))
$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/stamps/scan
	$(call top_stage,scan,2_scan)

$(TOP_DIR)/stamps/gpl: top-force | $(TOP_DIR)/2_scan.odb
	$(call top_stamp,$(TOP_DIR)/2_scan.odb $(TOP_DIR)/floorplan.tcl $(TOP_SCRIPTS)/place.tcl $(TOP_COMMON))
$(TOP_DIR)/3_gpl.odb: $(TOP_DIR)/stamps/gpl
	$(call top_stage,place,3_gpl)

$(TOP_DIR)/stamps/stitch: top-force | $(TOP_DIR)/3_gpl.odb
	$(call top_stamp,$(TOP_DIR)/3_gpl.odb $(TOP_SCRIPTS)/stitch.tcl $(TOP_COMMON))
$(TOP_DIR)/3_stitch.odb: $(TOP_DIR)/stamps/stitch
	$(call top_stage,stitch,3_stitch)

$(TOP_DIR)/stamps/place: top-force | $(TOP_DIR)/3_stitch.odb
	$(call top_stamp,$(TOP_DIR)/3_stitch.odb $(TOP_SCRIPTS)/detail_place.tcl $(TOP_COMMON))
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/stamps/place
	$(call top_stage,detail_place,3_place)

# CLOCK TREE
$(TOP_DIR)/stamps/cts: top-force | $(TOP_DIR)/3_place.odb
	$(call top_stamp,$(TOP_DIR)/3_place.odb $(TOP_SCRIPTS)/cts.tcl $(TOP_REPORTS))
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/stamps/cts
	$(call top_stage,cts,4_cts)

# ROUTING
$(TOP_DIR)/stamps/grt: top-force | $(TOP_DIR)/4_cts.odb
	$(call top_stamp,$(TOP_DIR)/4_cts.odb $(TOP_SCRIPTS)/grt.tcl $(TOP_REPORTS))
$(TOP_DIR)/5_grt.odb: $(TOP_DIR)/stamps/grt
	$(call top_stage,grt,5_grt)

$(TOP_DIR)/stamps/drt: top-force | $(TOP_DIR)/5_grt.odb
	$(call top_stamp,$(TOP_DIR)/5_grt.odb $(TOP_SCRIPTS)/drt.tcl $(TOP_REPORTS))
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/stamps/drt
	$(call top_stage,drt,5_route)

$(TOP_DIR)/stamps/fill: top-force | $(TOP_DIR)/5_route.odb
	$(call top_stamp,$(TOP_DIR)/5_route.odb $(TOP_SCRIPTS)/fill.tcl $(TOP_SCRIPTS)/fill_cells.tcl $(TOP_REPORTS))
$(TOP_DIR)/6_fill.odb: $(TOP_DIR)/stamps/fill
	$(call top_stage,fill,6_fill)

# The ECO mends what timing misses on the routed and extracted layout in rounds that route the die again.
# The last ECO then steps cells on the paths still failing to a faster threshold and gives a net still over
# the slew limit a repeater, with only the split nets routed, and writes the final database.
$(TOP_DIR)/stamps/eco: top-force | $(TOP_DIR)/6_fill.odb
	$(call top_stamp,$(TOP_DIR)/6_fill.odb $(TOP_SCRIPTS)/eco.tcl $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/fill_cells.tcl $(TOP_REPORTS))
$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/stamps/eco
	$(call top_stage,eco,6_eco)

$(TOP_DIR)/stamps/vt: top-force | $(TOP_DIR)/6_eco.odb
	$(call top_stamp,$(TOP_DIR)/6_eco.odb $(TOP_DIR)/6_eco_after.spef $(TOP_SCRIPTS)/vt.tcl $(TOP_SCRIPTS)/extracted.tcl $(TOP_SCRIPTS)/fill_cells.tcl $(TOP_REPORTS))
$(TOP_DIR)/final.odb: $(TOP_DIR)/stamps/vt
	$(call top_stage,vt,final)

# FINAL VIEWS
# Netlist, DEF and SPEF per corner from the final database, then the GDS merged with the slice's own
# GDS. The regfiles and the SRAMs inside the slice have no layout in the kit, so their cells stay empty.
$(TOP_DIR)/stamps/views: top-force | $(TOP_DIR)/final.odb
	$(call top_stamp,$(TOP_DIR)/final.odb $(TOP_SCRIPTS)/views.tcl $(TOP_SCRIPTS)/fill_cells.tcl $(TOP_COMMON))
$(TOP_DIR)/final.def: $(TOP_DIR)/stamps/views
	$(call top_stage,views,views)

TOP_SLICE_GDS ?= build/lpc_slice/final.gds
TOP_GDS_IN := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
              $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds \
              $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds $(TOP_SLICE_GDS)
TOP_LEFS   := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TOP_SLICE_VIEWS)/lpc_slice.lef

# KLayout reads the LEF paths in the technology file relative to the DEF's folder, and takes the format from
# the output's suffix, so the new file ends in .gds.
$(TOP_DIR)/stamps/gds: top-force | $(TOP_DIR)/final.def
	$(call top_stamp,$(TOP_DIR)/final.def $(TOP_GDS_IN) $(TOP_LEFS))
$(TOP_DIR)/final.gds: $(TOP_DIR)/stamps/gds
	@echo "top: GDS"
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP_DIR)/klayout.lyt --reference-dir $(TOP_DIR) --lef-files $(TOP_LEFS)
	@GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=lpc_top -rd in_def=$(TOP_DIR)/final.def \
	  -rd in_files="$(TOP_GDS_IN)" -rd seal_file="" -rd out_file=$(TOP_DIR)/final.new.gds -rd tech_file=$(TOP_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/gds.log; echo "top: GDS failed"; exit 1; }
	@if grep -q 'WARN.*via\|ERROR' $(TOP_DIR)/logs/gds.log; then grep 'WARN.*via\|ERROR' $(TOP_DIR)/logs/gds.log | head; \
	  echo "top: GDS written with errors"; exit 1; fi
	@mv $(TOP_DIR)/final.new.gds $@
	@grep 'ignored. Matches GDS_ALLOW_EMPTY' $(TOP_DIR)/logs/gds.log | sed 's/^/top: /'

# PICTURES
# The routed top shows its signal wires and macros. The placed top is coloured by unit, which takes the
# nets of the placed database, so its DEF is written first.
TOP_PICTURE = $(or $(PYTHON_EXE),python3) scripts/layout_picture.py --lef $(TOP_LEFS) --width 300

doc/images/lpc_top_routed.png: $(TOP_DIR)/final.def
	$(TOP_PICTURE) --view routed --def $< --title "lpc_top, routed" --png $@ > $(TOP_DIR)/logs/picture.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/logs/picture.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/picture.log

$(TOP_DIR)/3_place.def: $(TOP_DIR)/3_place.odb
	ODB=$< DEF=$@ openroad -exit -no_init -no_splash scripts/layout_picture.tcl > $(TOP_DIR)/logs/place_def.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/logs/place_def.log; exit 1; }

doc/images/lpc_top_placed.png: $(TOP_DIR)/3_place.def
	$(TOP_PICTURE) --view units --def $< --title "lpc_top, placed" --png $@ > $(TOP_DIR)/logs/picture_placed.log 2>&1 \
	  || { tail -5 $(TOP_DIR)/logs/picture_placed.log; exit 1; }
	@tail -1 $(TOP_DIR)/logs/picture_placed.log

# SIGN-OFF
# The whole run on the final layout, which writes its figures to runs/signoff.csv for committing; drc
# alone takes most of its time at the top. Within make signoff the
# layout is taken as built (SIGNOFF_BUILT).
top-signoff: $(if $(SIGNOFF_BUILT),,$(TOP_DIR)/final.gds)
	signoff run signoff/lpc_top.toml --record -j 8 --out build/signoff/lpc_top -D slice_views=$(TOP_SLICE_VIEWS)

# CHECKS
# Sign-off's early run on the synthesized netlist, and the floorplan check on the placed database.
top-early: $(TOP_DIR)/synth.v
	@ls $(TOP_SLICE_FILES) > /dev/null
	signoff run signoff/lpc_top.toml --early $(TOP_DIR)/synth.v --out build/signoff/lpc_top.early \
	  -D slice_views=$(TOP_SLICE_VIEWS)

top-check: $(TOP_DIR)/3_place.odb
	TOP_BUILD=$(TOP_DIR) openroad -no_init -threads $(TOP_THREADS) -exit scripts/check_top_floorplan.tcl

# The check must fail on each bad case, on the items that the case breaks.
TOP_CASES := floorplan_bad:slice_orient,channels,link_repeaters,pin_sides,bumps_pads,bumps_config,strap_tracks,edge_bands,pin_clearance \
             chains_bad:chains_length,chains_cover,chains_domains,chains_report

top-check-case: $(TOP_DIR)/3_place.odb
	@mkdir -p $(TOP_DIR)/logs
	@for entry in $(TOP_CASES); do \
	  name=$${entry%%:*}; items=$${entry#*:}; log=$(TOP_DIR)/logs/check_$$name.log; \
	  if TOP_BUILD=$(TOP_DIR) TOP_CHECK_CASE=tests/cases/top_$$name.tcl openroad -no_init -threads $(TOP_THREADS) \
	      -exit scripts/check_top_floorplan.tcl > $$log 2>&1; then \
	    echo "top: the check passed tests/cases/top_$$name.tcl"; exit 1; fi; \
	  for item in $${items//,/ }; do \
	    grep -q "^$$item *FAIL" $$log || { echo "top: tests/cases/top_$$name.tcl did not fail $$item"; exit 1; }; \
	  done; \
	  echo "top: the check fails tests/cases/top_$$name.tcl as it should"; \
	done

# The ECO must stop on a repair that judges nets on wire-load models. The case runs in a folder of its own
# beside the build, on the build's filled database and the route's SPEF.
top-eco-case: $(TOP_DIR)/6_fill.odb
	@rm -rf $(TOP_DIR)/eco_case
	@mkdir -p $(TOP_DIR)/eco_case/logs $(TOP_DIR)/eco_case/reports
	@ln -s $(abspath $(TOP_DIR))/6_fill.odb $(abspath $(TOP_DIR))/5_route.spef $(TOP_DIR)/eco_case/
	@if FLOW_SCRIPTS=$(TOP_SCRIPTS) TOP_BUILD=$(TOP_DIR)/eco_case TOP_THREADS=$(TOP_THREADS) TOP_SDC=flow/lpc_top.sdc \
	    SLICE_LIB_SLOW=$(TOP_SLICE_VIEWS)/lpc_slice_slow.lib SLICE_LIB_FAST=$(TOP_SLICE_VIEWS)/lpc_slice_fast.lib \
	    SLICE_BALANCE=$(TOP_SLICE_VIEWS)/clock_balance.txt \
	    TOP_ECO_CASE=tests/cases/top_eco_wire_load.tcl openroad -no_init -threads $(TOP_THREADS) \
	    -exit $(TOP_SCRIPTS)/eco.tcl > $(TOP_DIR)/eco_case/logs/eco.log 2>&1; then \
	  echo "top: the ECO passed tests/cases/top_eco_wire_load.tcl"; exit 1; fi
	@grep -q 'judged nets on wire-load models (EST-0027)' $(TOP_DIR)/eco_case/logs/eco.log \
	  || { tail -20 $(TOP_DIR)/eco_case/logs/eco.log; echo "top: the ECO failed tests/cases/top_eco_wire_load.tcl for another reason"; exit 1; }
	@echo "top: the ECO fails tests/cases/top_eco_wire_load.tcl as it should"

# The last ECO must stop when a cell other than a repeater moves. The case runs in a folder of its own
# beside the build, on the ECO's database and SPEF.
top-vt-case: $(TOP_DIR)/6_eco.odb
	@rm -rf $(TOP_DIR)/vt_case
	@mkdir -p $(TOP_DIR)/vt_case/logs $(TOP_DIR)/vt_case/reports
	@ln -s $(abspath $(TOP_DIR))/6_eco.odb $(abspath $(TOP_DIR))/6_eco_after.spef $(TOP_DIR)/vt_case/
	@if FLOW_SCRIPTS=$(TOP_SCRIPTS) TOP_BUILD=$(TOP_DIR)/vt_case TOP_THREADS=$(TOP_THREADS) TOP_SDC=flow/lpc_top.sdc \
	    SLICE_LIB_SLOW=$(TOP_SLICE_VIEWS)/lpc_slice_slow.lib SLICE_LIB_FAST=$(TOP_SLICE_VIEWS)/lpc_slice_fast.lib \
	    SLICE_BALANCE=$(TOP_SLICE_VIEWS)/clock_balance.txt \
	    TOP_VT_CASE=tests/cases/top_vt_moved_cell.tcl openroad -no_init -threads $(TOP_THREADS) \
	    -exit $(TOP_SCRIPTS)/vt.tcl > $(TOP_DIR)/vt_case/logs/vt.log 2>&1; then \
	  echo "top: the last ECO passed tests/cases/top_vt_moved_cell.tcl"; exit 1; fi
	@grep -q 'VT 1 cells moved' $(TOP_DIR)/vt_case/logs/vt.log \
	  || { tail -20 $(TOP_DIR)/vt_case/logs/vt.log; echo "top: the last ECO failed tests/cases/top_vt_moved_cell.tcl for another reason"; exit 1; }
	@echo "top: the last ECO fails tests/cases/top_vt_moved_cell.tcl as it should"

# CI runs the top on the views of the placed slice, which its own part of CI writes.
top-ci: slice-views-placed
	$(MAKE) --no-print-directory top-early top-check top-check-case TOP_SLICE_VIEWS=build/lpc_slice/views_placed

top-clean:
	rm -rf $(TOP_DIR)
