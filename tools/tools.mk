# ============================================================================
# tools.mk - tool commands of the implementation flow
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck

# Synthesis: $(call run_synth,out_dir)
# GUESS-223: the SRAM view has no setup arc on A_DLY, which the wrapper ties.
# GUESS-203: the slew limit on output ports is for the layout's repair.
SYNTH_ALLOW := --allow GUESS-223,GUESS-203
run_synth = mkdir -p $(1) && SYNTH_OUT=$(1) $(SYNTH_TOOL) --no-guess $(SYNTH_ALLOW) --run-record $(1)/run.json \
	tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }

# Cell count of a netlist: $(call run_count,netlist,report,lanes)
run_count = COUNT_NETLIST=$(1) COUNT_REPORT=$(2) COUNT_LANES=$(3) \
	$(SYNTH_TOOL) tools/count_cells.tcl > $(2).log 2>&1 || { tail -30 $(2).log; exit 1; }

# Layout stage: $(call run_pnr,script,in,out_dir)
# Under --no-guess a constraint that matches nothing, or any value the tool
# would otherwise guess, stops the stage.
# tools/stage.tcl names the checks by which each stage ends, and runs it.
run_pnr = mkdir -p $(3) && STAGE_SCRIPT=$(1) STAGE_IN=$(2) STAGE_OUT=$(3) $(PNR_TOOL) --no-guess \
	--run-record $(3)/run.json $(PNR_ALLOW) -exit tools/stage.tcl > $(3)/stage.log 2>&1 \
	|| { tail -40 $(3)/stage.log; exit 1; }
PNR_ALLOW :=

# Equivalence: $(call run_equiv,rtl,units_netlist,stages,work_dir) proves the
# RTL unit by unit, $(call run_equiv,netlists,golden,candidate,work_dir) one
# netlist against another register by register
run_equiv = tools/equiv.sh $(1) $(2) $(3) $(4)

# Points that differ between two netlists, registers paired by name:
# $(call run_eco_points,golden,candidate,points,work_dir)
run_eco_points = tools/eco_points.sh $(1) $(2) $(3) $(4)

# Simulation of a netlist or the RTL: $(call run_sim,work_dir,top,plusargs)
# reads work_dir/files.f, finds the testbench's includes in work_dir and
# writes work_dir/sim.log. Timing checks and specify paths are off, and
# FUNCTIONAL selects the SRAM model's plain behaviour.
SIM_TOOL    := poppy
SIM_THREADS ?= 3
run_sim = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) -DFUNCTIONAL -I $(1) -f $(1)/files.f \
	--top $(2) $(3) > $(1)/sim.log 2>&1
