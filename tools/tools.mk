# synthesis: gatesyn, with its own Tcl script
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_VERSION = gatesyn --version

# layout: laypnr, running OpenROAD Tcl
LAYOUT = laypnr -exit
LAYOUT_VERSION = laypnr -version

# equivalence: eqcheck, through its job script
PROVE_SCRIPT = tools/eqcheck.sh
PROVE = $(PROVE_SCRIPT)
PROVE_VERSION = eqcheck --version

# pictures: OpenROAD's own viewer, off screen
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# thread counts: synthesis and the layout stages always run on 8, whatever THREADS a make call gives,
# so that a layout never depends on the command line (4 and 8 gave the same layout, run 014);
# THREADS serves sign-off and the simulator
THREADS = 4
override FLOW_THREADS = 8
export CFR_THREADS = $(FLOW_THREADS)
export CFR_HOOKS = tools/hooks

# simulation: poppy, four-state, for the project's own benches
SIMULATE = poppy sim --timescale 1ns/1ps
SIMULATE_VERSION = poppy --version
export SIMULATE
# pinned threads, and an activity window whose {saif}, {start} and {end} the power run fills in
SIMULATE_THREADS = --threads $(THREADS) --build-threads $(THREADS)
SIMULATE_WINDOW = --activity {saif} --activity-scope cfr_tb.dut --activity-from {start} -timeout {end}

# GDS merge: KLayout's Python module, with the Python that carries it
MERGE = $(or $(PYTHON_EXE),python3)

# congestion map: the viewer's heat maps need its window, off screen
HEATMAP = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash
