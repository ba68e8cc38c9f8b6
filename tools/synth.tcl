# SETTINGS
# Words: name=value settings, then the RTL files in order.
array set setting {top {} out {} sdc {} dont_use {} macros {} blackbox {} blackbox_lib {} resets {} defines {} threads 4 effort medium}
set files {}
foreach word $argv {
    if {[regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
        if {![info exists setting($key)]} { error "synth.tcl: unknown setting $key" }
        set setting($key) $value
    } else {
        lappend files $word
    }
}
foreach key {top out sdc dont_use} {
    if {$setting($key) eq ""} { error "synth.tcl: $key= is required" }
}
set top $setting(top)
set out $setting(out)
file mkdir $out

# LIBRARIES
# Standard cells first, since the first Liberty sets the units; macro views follow at the slow corner.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $setting(macros) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view $setting(blackbox_lib) {
    read_liberty $view
}

# LAYOUT ESTIMATE
# The technology LEF gives wire loads from the metal stack, in place of the library's wire load model.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $setting(macros) {
    read_lef -library $kit/sg13g2_sram/lef/${macro}.lef
}

# CELL LIST
set dont_use {}
set handle [open $setting(dont_use)]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend dont_use $line }
}
close $handle
if {![llength $dont_use]} { error "synth.tcl: $setting(dont_use) lists no cell" }
set_dont_use $dont_use

# REGISTERS
# Registers keep their names and polarity so that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $setting(threads)
if {[llength $setting(resets)]} { set_reset_inputs $setting(resets) }

# SOURCES
set read_options [list -top $top]
foreach define $setting(defines) {
    lappend read_options -define $define
}
foreach module $setting(blackbox) {
    lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $setting(sdc)

# CLOCK GATES
# Instantiated gates (u_cell of each wrapper) stay as placed, also where an enable is constant.
set gates [get_cells -hierarchical *u_cell]
if {![llength $gates]} { error "synth.tcl: no instantiated clock gate found" }
set_dont_touch $gates
puts "clock gates kept: [llength $gates]"

# SYNTHESIS
synthesize -effort $setting(effort) -stages $out/stages

# RESULTS
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_design_area > $out/$top.area.txt
report_checks -path_count 20 > $out/$top.paths.txt
report_check_types -violators > $out/$top.drv.txt
report_self_check > $out/$top.self_check.txt
