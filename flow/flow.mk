# ======================================================================
# flow.mk
# Implementation stages of the slice and the top
# ======================================================================
# A stage runs again when the hash of its inputs (scripts, constraints, RTL,
# settings and the previous stage's hash) differs from the one kept beside its
# output, whatever the file dates say.

FLOW_HOME ?= /opt/orfs/flow
DEPTH     ?= 16
ROUTE_ALLOW_OVERFLOW ?= 0
export ROUTE_ALLOW_OVERFLOW
ROUTE_ALLOW_DRC ?= 0
export ROUTE_ALLOW_DRC
# Detailed-route passes of the top (route_top.tcl).
TOP_DR_PASSES ?= 10
export TOP_DR_PASSES
TIME      := /usr/bin/time -f "%e s elapsed, %M kB peak"

SLICE_RTL := rtl/d2d_clock_gate.sv rtl/d2d_sram_64x256.sv rtl/d2d_crc32.sv \
             rtl/d2d_tx_framer.sv rtl/d2d_retry_engine.sv rtl/d2d_rx_checker.sv \
             rtl/d2d_slice.sv
TOP_RTL   := rtl/d2d_clock_gate.sv rtl/d2d_sync.sv rtl/d2d_sideband.sv rtl/d2d_mgmt.sv \
             rtl/d2d_stripe_tx.sv rtl/d2d_merge_rx.sv rtl/d2d_replay.sv \
             rtl/d2d_restripe_ctrl.sv rtl/d2d_link.sv rtl/d2d_adapter.sv

# The DEPTH trial builds beside the planned slice, never over it.
SLICE := build/d2d_slice$(if $(filter-out 16,$(DEPTH)),_depth$(DEPTH))
TOP   := build/d2d_adapter

SLICE_ENV := DESIGN=d2d_slice BUILD_DIR=$(SLICE) FLOW_HOME=$(FLOW_HOME)
TOP_ENV   := DESIGN=d2d_adapter BUILD_DIR=$(TOP) FLOW_HOME=$(FLOW_HOME)
OPENROAD  := openroad -no_splash -exit
ROUTED    := sh flow/routed.sh

# Stream-out with the kit's cell layouts. The SRAM has none and stays empty.
KIT      := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(KIT)/lef/fakeram7_64x256.lef
KIT_GDS  := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS      := klayout -zz -rd tech=$(KIT)/KLayout/asap7.lyt -rd gds="$(KIT_GDS)"

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output.
VIEWS := sh -c "CORNER=SS $(OPENROAD) flow/views.tcl && CORNER=FF $(OPENROAD) flow/views.tcl"
# The ECO stage runs three rounds, each on the previous one's routed result.
ECO   := sh -c "$(ROUTED) flow/eco.tcl && ECO_ROUND=2 $(ROUTED) flow/eco.tcl && ECO_ROUND=3 $(ROUTED) flow/eco.tcl"
# The top's ECO stage runs two rounds, the second on the first one's result.
ECO_TOP := sh -c "$(ROUTED) flow/eco_top.tcl && ECO_ROUND=2 $(ROUTED) flow/eco_top.tcl"

# ----------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------
# $(1) stage name, $(2) settings that enter the hash, $(3) command.
# The prerequisites of the target are the stage's inputs.
define run_stage
	@mkdir -p $(dir $@)
	@hash=$$( (echo "$(2)"; cat $(filter-out FORCE,$^)) | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $@ 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $@; \
	    echo "$(1): running"; \
	    $(TIME) -o $(dir $@)$(1).time env $(3) > $(dir $@)$(1).log 2>&1 \
	        || { tail -20 $(dir $@)$(1).log; exit 1; }; \
	    cat $(dir $@)$(1).time; \
	    echo $$hash > $@; \
	fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------
.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-check slice-cts \
        slice-route slice-eco slice-marker slice-patch slice-finish slice-gds slice-views slice-final
slice-synth:     $(SLICE)/synth.hash
slice-floorplan: $(SLICE)/floorplan.hash
slice-pdn:       $(SLICE)/pdn.hash
slice-place:     $(SLICE)/place.hash
slice-check:     $(SLICE)/check.hash
slice-cts:       $(SLICE)/cts.hash
slice-route:     $(SLICE)/route.hash
slice-eco:       $(SLICE)/eco.hash
slice-marker:    $(SLICE)/marker.hash
slice-patch:     $(SLICE)/patch.hash
slice-finish:    $(SLICE)/finish.hash
slice-gds:       $(SLICE)/gds.hash
slice-views:     $(SLICE)/views.hash $(SLICE)/views_tt.hash
slice-final:     $(SLICE)/gds.hash $(SLICE)/views.hash $(SLICE)/views_tt.hash

$(SLICE)/synth.hash: flow/synth.tcl $(SLICE_RTL) FORCE
	$(call run_stage,synth,DEPTH=$(DEPTH),$(SLICE_ENV) DEPTH=$(DEPTH) RTL_FILES="$(SLICE_RTL)" yosys -c flow/synth.tcl)

$(SLICE)/floorplan.hash: $(SLICE)/synth.hash flow/floorplan_slice.tcl flow/setup.tcl \
                         flow/scan_swap.tcl constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,floorplan,,$(SLICE_ENV) $(OPENROAD) flow/floorplan_slice.tcl)

$(SLICE)/pdn.hash: $(SLICE)/floorplan.hash flow/pdn_slice.tcl flow/setup.tcl FORCE
	$(call run_stage,pdn,,$(SLICE_ENV) $(OPENROAD) flow/pdn_slice.tcl)

$(SLICE)/place.hash: $(SLICE)/pdn.hash flow/place.tcl flow/setup.tcl flow/scan_stitch.tcl \
                     flow/scan_rejoin.tcl flow/layout_image.py constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,place,,$(SLICE_ENV) $(OPENROAD) flow/place.tcl)

$(SLICE)/check.hash: $(SLICE)/place.hash flow/check_place.tcl flow/setup.tcl \
                     constraints/d2d_slice.func.sdc constraints/d2d_slice.scan_shift.sdc FORCE
	$(call run_stage,check,,$(SLICE_ENV) $(OPENROAD) flow/check_place.tcl)

$(SLICE)/cts.hash: $(SLICE)/place.hash flow/cts.tcl flow/corners.tcl flow/stage_report.tcl \
                   constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,cts,,$(SLICE_ENV) $(OPENROAD) flow/cts.tcl)

# The slice's route leaves its markers to the ECO stage, and the ECO stage
# its last round's markers to the marker stage, which fails on any that
# remain.
$(SLICE)/route.hash: $(SLICE)/cts.hash flow/route.tcl flow/corners.tcl flow/stage_report.tcl \
                     constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,route,ROUTE_ALLOW_OVERFLOW=$(ROUTE_ALLOW_OVERFLOW),$(SLICE_ENV) ROUTE_ALLOW_DRC=1 $(ROUTED) flow/route.tcl)

$(SLICE)/eco.hash: $(SLICE)/route.hash flow/eco.tcl flow/corners.tcl flow/stage_report.tcl \
                   constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,eco,,$(SLICE_ENV) ROUTE_ALLOW_DRC=1 $(ECO))

$(SLICE)/marker.hash: $(SLICE)/eco.hash flow/eco_marker.tcl FORCE
	$(call run_stage,marker,,$(SLICE_ENV) $(OPENROAD) flow/eco_marker.tcl)

# The patch stage buffers input ports that meet logic bare and puts a delay
# cell in front of each pin that the ECO rounds left under the hold margin.
$(SLICE)/patch.hash: $(SLICE)/marker.hash flow/eco_patch.tcl flow/corners.tcl \
                     constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,patch,,$(SLICE_ENV) $(OPENROAD) flow/eco_patch.tcl)

$(SLICE)/finish.hash: $(SLICE)/patch.hash flow/finish.tcl flow/corners.tcl flow/stage_report.tcl flow/layout_image.py \
                      constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,finish,,$(SLICE_ENV) FINISH_FROM=eco_patch $(OPENROAD) flow/finish.tcl)

$(SLICE)/gds.hash: $(SLICE)/finish.hash flow/gds.py FORCE
	$(call run_stage,gds,,$(SLICE_ENV) $(GDS) -rd design=d2d_slice -rd def_file=$(SLICE)/final.def \
	    -rd out=$(SLICE)/final.gds -rd blocks="" -rd lefs="$(KIT_LEFS)" -r flow/gds.py)

$(SLICE)/views.hash: $(SLICE)/finish.hash flow/views.tcl flow/setup.tcl \
                     constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,views,,$(SLICE_ENV) $(VIEWS))

# The typical view serves only the top's sign-off, which reads every block at
# the typical corner for power, so the top's stages do not depend on it. The
# kit has one set of extraction rules, and the finish stage writes the same
# extraction at every corner, so the typical corner reads the slow file's.
$(SLICE)/views_tt.hash: $(SLICE)/finish.hash flow/views.tcl flow/setup.tcl \
                        constraints/d2d_slice.func.sdc FORCE
	$(call run_stage,views_tt,,$(SLICE_ENV) sh -c "cp $(SLICE)/final_ss.spef $(SLICE)/final_tt.spef \
	    && CORNER=TT $(OPENROAD) flow/views.tcl")

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------
.PHONY: top-synth top-floorplan top-pdn top-place top-check top-cts top-grt top-route \
        top-eco top-finish top-gds top-final
top-synth:     $(TOP)/synth.hash
top-floorplan: $(TOP)/floorplan.hash
top-pdn:       $(TOP)/pdn.hash
top-place:     $(TOP)/place.hash
top-check:     $(TOP)/check.hash
top-cts:       $(TOP)/cts.hash
top-grt:       $(TOP)/grt.hash
top-route:     $(TOP)/route.hash
top-eco:       $(TOP)/eco.hash
top-finish:    $(TOP)/finish.hash
top-gds:       $(TOP)/gds.hash
top-final:     $(TOP)/gds.hash

$(TOP)/synth.hash: flow/synth.tcl $(TOP_RTL) $(SLICE_RTL) FORCE
	$(call run_stage,synth,,$(TOP_ENV) RTL_FILES="$(TOP_RTL)" SLICE_FILES="$(SLICE_RTL)" yosys -c flow/synth.tcl)

$(TOP)/floorplan.hash: $(TOP)/synth.hash build/d2d_slice/views.hash flow/floorplan_top.tcl \
                       flow/setup.tcl flow/scan_swap.tcl constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,floorplan,,$(TOP_ENV) $(OPENROAD) flow/floorplan_top.tcl)

$(TOP)/pdn.hash: $(TOP)/floorplan.hash flow/pdn_top.tcl flow/setup.tcl FORCE
	$(call run_stage,pdn,,$(TOP_ENV) $(OPENROAD) flow/pdn_top.tcl)

$(TOP)/place.hash: $(TOP)/pdn.hash flow/place.tcl flow/lanes.tcl flow/setup.tcl flow/scan_stitch.tcl \
                   flow/scan_rejoin.tcl flow/layout_image.py constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,place,,$(TOP_ENV) $(OPENROAD) flow/place.tcl)

$(TOP)/check.hash: $(TOP)/place.hash flow/check_place.tcl flow/setup.tcl \
                   constraints/d2d_adapter.func.sdc constraints/d2d_adapter.scan_shift.sdc FORCE
	$(call run_stage,check,,$(TOP_ENV) $(OPENROAD) flow/check_place.tcl)

$(TOP)/cts.hash: $(TOP)/place.hash flow/cts_top.tcl $(wildcard flow/htree.tcl) flow/setup.tcl \
                 constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,cts,,$(TOP_ENV) $(OPENROAD) flow/cts_top.tcl)

# The top's global route (grt_top.tcl) and its detailed route (route_top.tcl)
# are stages with their own databases.
$(TOP)/grt.hash: $(TOP)/cts.hash flow/grt_top.tcl flow/corners.tcl flow/stage_report.tcl \
                 constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,grt,,$(TOP_ENV) $(OPENROAD) flow/grt_top.tcl)

$(TOP)/route.hash: $(TOP)/grt.hash flow/route_top.tcl flow/setup.tcl FORCE
	$(call run_stage,route,TOP_DR_PASSES=$(TOP_DR_PASSES),$(TOP_ENV) $(ROUTED) flow/route_top.tcl)

# The top's ECO stage (eco_top.tcl) buffers ports, repairs slew, setup and
# hold on the extracted route, and routes the changed nets again, in two
# rounds.
$(TOP)/eco.hash: $(TOP)/route.hash flow/eco_top.tcl flow/corners.tcl flow/stage_report.tcl \
                 constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,eco,,$(TOP_ENV) $(ECO_TOP))

$(TOP)/finish.hash: $(TOP)/eco.hash flow/finish.tcl flow/corners.tcl flow/stage_report.tcl flow/layout_image.py \
                    constraints/d2d_adapter.func.sdc FORCE
	$(call run_stage,finish,,$(TOP_ENV) $(ROUTED) flow/finish.tcl)

# The slices' own layout comes in ahead of the library cells.
$(TOP)/gds.hash: $(TOP)/finish.hash build/d2d_slice/gds.hash flow/gds.py FORCE
	$(call run_stage,gds,,$(TOP_ENV) $(GDS) -rd design=d2d_adapter -rd def_file=$(TOP)/final.def \
	    -rd out=$(TOP)/final.gds -rd blocks=build/d2d_slice/final.gds \
	    -rd lefs="$(KIT_LEFS) build/d2d_slice/views/d2d_slice.lef" -r flow/gds.py)
