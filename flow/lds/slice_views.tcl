# Placed-slice views for the top

source $::env(COMMON)/setup.tcl
source $::env(COMMON)/checks.tcl
source $::env(COMMON)/abstract.tcl
set_thread_count $::env(THREADS)

set views $::env(VIEWS)
set corner $::env(CORNER)
file mkdir $views

# Read one corner alone, so that the view has only its own delays
# The stitched database is read, so that the slices' scan outputs, which the top's RTL takes to its ports,
# have their arcs.
read_db [require_file $::env(SLICE)/4_1_scan.odb]
read_kit_corners [list $corner] [list $kit_dir/lib/NLDM/fakeram7_256x32.lib]

# Time with ideal clocks and placement wires
# The placed slice has no clock tree yet. Its views are read by a top that is timed with ideal clocks too,
# so both levels leave the insertion delay out alike.
set timing_model_view 1
read_sdc_strict $::env(PROJECT)/constraints/lds_slice_func.sdc
set_kit_parasitics
estimate_parasitics -placement

# Write the timing view
write_timing_model -library_name lds_slice_$corner -cell_name lds_slice $views/lds_slice_$corner.lib
puts "views: wrote lds_slice_$corner.lib"

# Stop here at the other corners
if {$corner ne "slow"} {
    exit
}

# Write the abstract, as the routed slice's
write_slice_abstract $views/lds_slice.lef
puts "views: wrote lds_slice.lef"
