# Router snapshots

# Save the database after every iteration of the router
# A full route of this block takes longer than a working session. `make route
# ROUTE_RESUME=route_iterations/drt_iterN.odb` goes on from a snapshot, and the router then passes by the nets that
# already have wires in its first three iterations. A resumed route keeps its snapshots in a folder of its own.
# The ECO's route sets its own folder and snapshot before it sources this file.
if {![info exists snapshot_folder]} {
  set snapshot_folder route_iterations
  set snapshot_resume [expr {[info exists ::env(ROUTE_RESUME)] ? $::env(ROUTE_RESUME) : ""}]
}
set snapshot_dir $::env(RESULTS_DIR)/$snapshot_folder
if {$snapshot_resume ne ""} {
  set snapshot_dir $snapshot_dir/after_[file rootname [file tail $snapshot_resume]]
}
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1

# Write the violation report after every iteration
# The report step of detailed_route skips the first iteration, whose violations show where the route is hard.
set_debug_level DRT report 1
