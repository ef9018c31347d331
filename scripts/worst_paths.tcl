# The worst setup paths of one stage database at SS, one line each, for the path classes
source $::env(FLOW_DIR)/$::env(WORST_LEVEL)/setup.tcl
open_stage $::env(WORST_STAGE)

# Placed stages have no wires yet: time them on the placement's estimate, as the flow does
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  estimate_parasitics -placement
}

set count $::env(WORST_COUNT)
# The worst of every path group, then the worst of them all
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} {
  error "worst paths: [llength $paths] paths found, $count asked for"
}
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]

set file [open $::env(WORST_TSV) w]
puts $file "slack\tstartpoint\tendpoint"
foreach path $paths {
  puts $file [format "%.1f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $file
