# Build folders and testbench flags of the feature count
nf=${NF:-8}
case $nf in
  8) suffix="" nf_flags="" ;;
  9) suffix=-nf9 nf_flags=-GNF=9 ;;
  *) echo "NF is 8 or 9, not $nf"; echo "0 passed, 1 failed"; exit 1 ;;
esac
netlist_root=build/netlist$suffix
coverage_root=build/coverage$suffix
synth_dir=build/synth$suffix
