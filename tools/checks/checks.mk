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

# registers whose next state differs, from a run that ended not equivalent; a point left undecided, or a list
# shorter than the count found, fails the derivation
EQUIV_DIFFERING = $(PYTHON) -c 'import json, sys; \
    diagnosis = json.load(open(sys.argv[1]))["diagnosis"]; \
    failing = diagnosis["failing"]; \
    complete = diagnosis["undecided"] == 0 and diagnosis["failing_found"] == len(failing) and failing; \
    print("\n".join(point["candidate"].rsplit(":", 1)[0] for point in failing)) if complete else sys.exit("equivalence: the differing registers are not all known")'
