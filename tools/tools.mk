# the tools behind each step; the rest of the project names only these variables
SYNTHESIS_RUN = gatesyn tools/synth.tcl
LAYOUT_RUN = laypnr -exit
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit
EQUIVALENCE_RUN = eqcheck --config
REFERENCE_RUN = gatesyn ref
SIMULATION_RUN = poppy sim
# the synthesizer's summary line of a run: cells, registers, area and the clock's margin
SYNTHESIS_SUMMARY = grep -h "FLOW-040"
