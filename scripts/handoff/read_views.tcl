# INPUTS
foreach name {LEVEL TECH_LEF CELL_LEFS LEF DEF LIBS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    puts "views: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
foreach file [list $::env(TECH_LEF) {*}$::env(CELL_LEFS) $::env(LEF) $::env(DEF) {*}$::env(LIBS)] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    puts "views: missing input $file"
    exit 1
  }
}
set faults 0
proc fault { text } {
  global faults
  puts "FAULT $text"
  incr faults
}

# ABSTRACT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(LEF)
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  puts "views: $::env(LEF) holds no macro $level"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um { value } {
  global dbu
  format %.3f [expr { double($value) / $dbu }]
}
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] in {POWER GROUND} } {
    lappend supplies [$mterm getName]
  } else {
    lappend signals [$mterm getName]
  }
}
puts "views: abstract $level [$master getType], [um [$master getWidth]] x [um [$master getHeight]] um,\
  [llength $signals] signal pins, supply pins [lsort $supplies]"
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  puts "views:   [$mterm getName] shapes by layer: $shapes"
}
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
puts "views:   obstructions on [lsort -unique $blocked]"
if { [llength $supplies] < 2 } {
  fault "the abstract has [llength $supplies] supply pins"
}
if { [llength $blocked] == 0 } {
  fault "the abstract has no obstructions"
}

# ABSTRACT AGAINST THE FINAL LAYOUT
# Every signal pin of the abstract must stand where the final DEF puts it, on
# the same layer, and the outline must be the die.
proc shapes_of { boxes } {
  set found {}
  foreach box $boxes {
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lsort $found
}
read_def $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
if { [$die dx] != [$master getWidth] || [$die dy] != [$master getHeight] } {
  fault "die [um [$die dx]] x [um [$die dy]] um in the DEF, [um [$master getWidth]] x [um [$master getHeight]] um in the abstract"
}
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set mterm [$master findMTerm [$bterm getName]]
  if { $mterm eq "NULL" } {
    fault "pin [$bterm getName] of the DEF is not in the abstract"
    continue
  }
  set in_def {}
  foreach bpin [$bterm getBPins] {
    lappend in_def {*}[$bpin getBoxes]
  }
  set in_lef {}
  foreach mpin [$mterm getMPins] {
    lappend in_lef {*}[$mpin getGeometry]
  }
  if { [shapes_of $in_def] ne [shapes_of $in_lef] } {
    fault "pin [$bterm getName]: [shapes_of $in_lef] in the abstract, [shapes_of $in_def] in the DEF"
  } else {
    incr placed
  }
}
set def_signals [llength [lmap bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } continue
  set bterm
}]]
if { $def_signals != [llength $signals] } {
  fault "[llength $signals] signal pins in the abstract, $def_signals in the DEF"
}
puts "views: $placed of [llength $signals] signal pins of the abstract match the final DEF in layer and shape"

# TIMING VIEWS
# Each Liberty view must give exactly the abstract's signal pins, and a
# clock-to-output arc and a setup arc from the core clock.
foreach lib $::env(LIBS) {
  set before [lmap library [get_libs -quiet *] { get_name $library }]
  read_liberty $lib
  set name [lmap library [get_libs -quiet *] {
    if { [get_name $library] in $before } continue
    get_name $library
  }]
  if { [llength $name] != 1 } {
    fault "$lib gave [llength $name] new libraries"
    continue
  }
  set cell [get_lib_cells -quiet $name/$level]
  if { $cell eq "" } {
    fault "$lib holds no cell $level"
    continue
  }
  set pins {}
  foreach port [get_lib_pins $name/$level/*] {
    if { [get_property $port direction] ni {power ground} } {
      lappend pins [get_property $port name]
    }
  }
  set missing [lmap pin $signals { if { $pin in $pins } continue; set pin }]
  set extra [lmap pin $pins { if { $pin in $signals } continue; set pin }]
  if { [llength $missing] || [llength $extra] } {
    fault "$name: pins of the abstract missing [lrange $missing 0 4], pins not in the abstract [lrange $extra 0 4]"
  }
  set roles {}
  set example ""
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    if { $example eq "" && $role eq "Reg Clk to Q" && [[$arc_set from] name] eq "clk_core" } {
      set example "[[$arc_set from] name] to [[$arc_set to] name], $role"
    }
  }
  puts "views: Liberty $name, [llength $pins] signal pins, arcs by role: $roles"
  if { $example eq "" || ![dict exists $roles setup] } {
    fault "$name: no clock-to-output arc from clk_core or no setup arc"
  } else {
    puts "views:   an arc of $name: $example"
  }
}

if { $faults } {
  puts "views: $level FAIL, $faults faults"
  exit 1
}
puts "views: $level PASS"
