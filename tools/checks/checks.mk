CHECK_THREADS ?= 4
EQCHECK_BUDGET_S ?= 1200
EQCHECK_GOLDEN_X ?= free

# simulator runs, with CHECK_TOP, CHECK_SOURCES and CHECK_DIR in the environment
CHECK_SIM_RTL = $(SIM) -f tools/checks/rtl_sim.f
CHECK_SIM_NETLIST = $(SIM) -f tools/checks/netlist_sim.f

# equivalence: $(call eqcheck_reference,REFERENCE,FINDINGS,SOURCES), then the job from the template
eqcheck_reference = $(SYNTH) ref --top belay_harq $(addprefix --lib ,$(CHECK_LIBERTY)) \
    $(addprefix --remove-port ,$(EQCHECK_REMOVED_PORTS)) --findings $(2) -o $(1) $(3)
EQCHECK_TEMPLATE = tools/checks/eqcheck.yaml.in
EQCHECK_RUN = $(EQCHECK) --config
EQCHECK_VERDICT = Verdict:
