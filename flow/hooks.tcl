# tool hooks, where the tool offers more than OpenROAD's commands
set hooks $root_dir/tools/pnr_hooks_route.tcl
if {[file exists $hooks]} {
  source $hooks
}
proc hook {name args} {
  if {[llength [info procs ::hook_$name]]} {
    return [::hook_$name {*}$args]
  }
  return 0
}
