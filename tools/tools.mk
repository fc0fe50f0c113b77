# Command lines of the synthesis, layout and picture tools (tools/README.rst names them)

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR SRAM_DIR THREADS

# synthesis: the script reads SYNTH_* from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# layout: one Tcl stage per call, pinned to THREADS
PNR = laypnr -no_splash -threads $(THREADS) -exit

# pictures, from DEF
VIEWER = env QT_QPA_PLATFORM=offscreen openroad -no_splash -threads 1 -exit
