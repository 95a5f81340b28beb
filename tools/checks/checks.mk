CHECK_THREADS ?= 4
EQUIV_BUDGET_S ?= 1200
EQUIV_GOLDEN_X ?= free

# simulator runs, with CHECK_TOP, CHECK_SOURCES and CHECK_DIR in the environment
CHECK_SIM_RTL = $(SIM) -f tools/checks/rtl_sim.f
CHECK_SIM_NETLIST = $(SIM) -f tools/checks/netlist_sim.f

# equivalence: $(call equiv_reference,REFERENCE,FINDINGS,SOURCES), then the job from the template
equiv_reference = $(SYNTH) ref --top belay_harq $(addprefix --lib ,$(CHECK_LIBERTY)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(2) -o $(1) $(3)
EQUIV_TEMPLATE = tools/checks/equivalence.yaml.in
EQUIV_RUN = $(EQCHECK) --config
EQUIV_VERDICT = Verdict:
