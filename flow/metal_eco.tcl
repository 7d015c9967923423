source [file dirname [file normalize [info script]]]/settings.tcl
source $flow_dir/settings_metal.tcl
set_thread_count $threads

set start_db $::env(METAL_START_DB)
set edit_list $::env(METAL_EDITS)
set metal_dir $::env(METAL_DIR)
file mkdir $metal_dir

read_db $start_db
set block [ord::get_db_block]

# edit list
set edits {}
set register_map {}
set channel [open $edit_list]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 3} { error "metal eco: unread line in $edit_list: $line" }
  if {[lindex $line 0] eq "map"} {
    lappend register_map [lrange $line 1 2]
  } else {
    lappend edits $line
  }
}
close $channel

# A spare takes part only from its tie or with an open output, and a cell of
# the base gives up an input pin alone.
proc spare_tie {inst} {
  regsub {_[a-z0-9]+_[0-9]+$} [$inst getName] {_tie} tie
  return $tie
}

# The spares and their ties are dont_touch in the base: the edits lift
# that for the spares that they wire and set it again after.
set untouched {}
foreach edit $edits {
  set name [lindex $edit 0]
  if {[string match spare_* $name] && ![dict exists $untouched $name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "metal eco: no instance $name" }
    dict set untouched $name [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set tie [$block findNet [spare_tie $inst]]
    if {$tie ne "NULL"} { $tie setDoNotTouch 0 }
  }
}

set changed {}
set created {}
foreach edit $edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "metal eco: no instance $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal eco: $inst_name has no pin $pin" }
  set old [$iterm getNet]
  set spare [string match spare_* $inst_name]
  if {$spare && [$iterm isInputSignal] && ($old eq "NULL" || [$old getName] ne [spare_tie $inst])} {
    error "metal eco: $inst_name/$pin is not on its island's tie"
  }
  if {$spare && [$iterm isOutputSignal] && $old ne "NULL"} {
    error "metal eco: $inst_name/$pin is not open"
  }
  if {!$spare && ![$iterm isInputSignal]} {
    error "metal eco: $inst_name/$pin of the base is not an input"
  }

  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![regexp $metal_new_net_pattern $net_name]} {
      error "metal eco: $net_name is neither a net of the base nor a new net"
    }
    set net [odb::dbNet_create $block $net_name]
    lappend created $net_name
  }
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}

dict for {name kept} $untouched {
  set inst [$block findInst $name]
  $inst setDoNotTouch $kept
  set tie [$block findNet [spare_tie $inst]]
  if {$tie ne "NULL"} { $tie setDoNotTouch 1 }
}

# every changed net keeps one driver and at least one load
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
  }
  if {$drivers != 1 || $loads == 0} {
    error "metal eco: $name has $drivers drivers and $loads loads after the edits"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[string match code_* $name] == 0 && [$net getSigType] ne "SIGNAL"} {
    error "metal eco: $name is a [$net getSigType] net"
  }
}

set channel [open $metal_dir/changed_nets.txt w]
puts $channel [join [lsort [dict keys $changed]] \n]
close $channel

set channel [open $metal_dir/register_map.txt w]
foreach pair $register_map {
  lassign $pair spare register
  if {[$block findInst $spare] eq "NULL"} { error "metal eco: no spare register $spare" }
  puts $channel "$spare $register"
}
close $channel

# pins whose paths the change alters: the base's rewired inputs and the
# spare registers' data inputs
set channel [open $metal_dir/changed_pins.txt w]
foreach edit $edits {
  lassign $edit inst_name pin
  if {![string match spare_* $inst_name]} { puts $channel $inst_name/$pin }
}
foreach pair $register_map { puts $channel [lindex $pair 0]/D }
close $channel

puts "metal eco: [llength $edits] connections, [llength $created] new nets, [dict size $changed] nets to route"
write_def $metal_dir/7_edited.def
