SIMULATOR := poppy

# SIMULATION OF THE OWN CHECKS
# simulate TOP, SOURCES, LIBRARIES, DEFINES, PLUSARGS: four states, RTL or netlist
simulate = $(SIMULATOR) sim --threads 2 $(addprefix -D,$(4)) $(2) $(addprefix -v ,$(3)) --top $(1) $(5)

# Netlists run with the kit's cell models, without their timing.
simulate_netlist = $(SIMULATOR) sim --threads 4 -nospecify $(addprefix -D,$(4)) $(2) $(addprefix -v ,$(3)) --top $(1) $(5)

# activity FILE, SCOPE, FROM_PS: SAIF from FROM_PS to the end of the run
activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# LAYOUT SESSIONS OF THE OWN CHECKS
CHECK_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads 2 -no_init
