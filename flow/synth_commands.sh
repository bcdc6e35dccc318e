#!/bin/sh
# Whole-design synthesis commands
# Arguments: top module, netlist, statistics file, block RAM declaration,
# the -G settings and the sources. The routed netlist and the simulation
# netlist of the release checks both take their commands from here.
set -eu
top=$1
netlist=$2
statistics=$3
declaration=$4
generics=$5
shift 5

# Keep the matcher and kinematics slots as separate modules, because
# flattened slots share one set of control registers that then drives all
# eight across the device. The ranker's crossbar slices and the timeline's
# window-tag copies stay separate so that each keeps its own decode or select.
cat <<COMMANDS
read_slang --keep-hierarchy -v $(yosys-config --datdir)/ecp5/cells_bb.v -v $declaration --top $top $generics $*
hierarchy -top $top
setattr -mod -unset keep_hierarchy A:keep_hierarchy
setattr -mod -set keep_hierarchy 1 matcher_slot* kinematics_slot* ranker_slice* window_tag_copy*
synth_ecp5 -nowidelut -top $top -json $netlist
tee -q -o $statistics stat
COMMANDS
