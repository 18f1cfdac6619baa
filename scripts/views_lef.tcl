set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster leveler]
if {$master eq "NULL"} {
  puts "lef: no macro leveler"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# the abstract as read: size, each pin's shapes, each blocked layer
puts "lef size [um [$master getWidth]] [um [$master getHeight]] class [$master getType]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "lef pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName]\
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "lef obstruction [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
