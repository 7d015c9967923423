set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set inverted 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {[regexp $scan_exempt $master_name]} {
    continue
  }
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    error "[$inst getName] ($master_name) has no scan twin"
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
  set invert [expr {[lsearch -exact $scan_inverting_flops [lindex [split $master_name _] 0]] >= 0}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    $iterm disconnect
    switch $pin {
      CLK - QN {
        [$scan_flop findITerm $pin] connect $net
      }
      Q {
        [$scan_flop findITerm QN] connect $net
      }
      D {
        # The twin of a flop with a true output stores the inverse, so
        # its data input is inverted to keep the stored value.
        if {$invert} {
          set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] ${name}_data_inverter]
          set inverted_net [odb::dbNet_create $block ${name}_data_inverted]
          [$inverter findITerm A] connect $net
          [$inverter findITerm Y] connect $inverted_net
          [$scan_flop findITerm D] connect $inverted_net
          incr inverted
        } else {
          [$scan_flop findITerm D] connect $net
        }
      }
      default {
        error "$name ($master_name) has an unexpected pin $pin"
      }
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

puts "scan swap: $swapped flops, $inverted with an inverted data input"
