# Constraints of one mode in plain SDC

set_thread_count $::env(HANDOFF_THREADS)

# Load the level at the slow corner, with its parasitics
source $::env(ASAP7)/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
source $::env(ASAP7)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)

# Read the mode's constraints on the built tree, then write them out with
# every port budget's reference register named, so that they need no
# procedure of the flow
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "sdc: [file tail $::env(HANDOFF_OUT)] written"
