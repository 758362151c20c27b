# Team tools and their options

# Layout results repeat exactly only at one thread count, so every run takes 8
THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VT := LVT RVT SLVT
SYNTH_LEAK_PRICE := 0.04
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_OPTIONS = $(SYNTH_VT) $(SYNTH_LEAK_PRICE) $(SYNTH_DONT_USE)
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route
PNR := laypnr
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
PNR_HOOKS := tools/pnr_hooks.tcl
ECO_HOOKS := tools/eco_hooks.tcl

# Pictures and other open-tool steps
VIEWER := openroad
VIEWER_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_splash -threads $(THREADS)

# Extraction that the timing ECO reads beside the router's own: the router's
# read the 830 MHz engine's clock trunks with about a fifth less coupling than
# sign-off's, and missed a hold failure of 5.5 ps there (tools/README.rst)
EXTRACT := openroad
EXTRACT_RUN = $(EXTRACT) -exit -no_splash -threads $(THREADS)

# Simulation, four-state, through its Verilator-compatible front end
SIM := poppy
SIM_BUILD = $(SIM) verilate

# Self-checking bench with assertions on, and the log lines of a failed
# assertion or a simulator error: $(1) top, $(2) build folder
SIM_ASSERT_BENCH = $(SIM_BUILD) --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
	--top-module $(1) -Mdir $(2) -o $(1)
SIM_FAILURE_LINES := Assertion failed\|%Error

# Equivalence
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config

# ---------------------------------------------------------------------------
# Simulation checks (scan shift, four-state reset)
# ---------------------------------------------------------------------------

# Run from X in four states, one top and one file list a run
SIM_CHECK_RUN = $(SIM) sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ps/1ps
SIM_CHECK_FILES = -f $(1) --top $(2)

# Run netlists at zero delay, with the cell models' paths and timing checks off
SIM_CHECK_NETLIST := -nospecify

# Scan shift command; the check fills in its own file list and top
SIM_SCAN_COMMAND = $(SIM_CHECK_RUN) $(SIM_CHECK_NETLIST) $(call SIM_CHECK_FILES,{files},{top})
