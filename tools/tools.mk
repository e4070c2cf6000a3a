# Tool commands

# synthesis: the script takes the output folder and the RTL files
SYNTH = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# place and route: runs one Tcl stage and exits
LAYOUT = laypnr -exit

# pictures, from a DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
