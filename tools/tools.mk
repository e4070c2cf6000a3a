# Tool commands

# synthesis: the script takes the output folder and the RTL files
SYNTH = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl

# place and route: runs one Tcl stage and exits
LAYOUT = laypnr -exit

# Bound the skew of laypnr's tree builder, in ps, which otherwise spends skew on timing and moves
# the port registers away from the mean arrival.
export CTS_ARGS = -max_skew 30

# pictures, from a DEF
VIEWER = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# equivalence: writes the reference, strips scan_out from a netlist copy and proves it
EQUIVALENCE = tools/equivalence.sh

# synthesis of an ECO's patched RTL into its own folder
ECO_SYNTH = gatesyn --run-record $(ECO_BUILD)/synth/run.json tools/synth.tcl

# The router names the tightest area of each global route in its log. Keep those boxes, in um, for
# the spare check.
$(BUILD)/route/hot_spots.txt: $(BUILD)/route/11_global_route.odb
	sed -n 's/.*Tightest area (\([0-9.]*\), \([0-9.]*\)) (\([0-9.]*\), \([0-9.]*\)) um: \([0-9]*\)%.*/\1 \2 \3 \4 global route, \5%/p' \
	    $(BUILD)/logs/11_global_route.log > $@
	test -s $@
