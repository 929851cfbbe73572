# Parasitics of a routed DEF by OpenROAD's extractor, which the sign-off's extraction also uses

source [file join [file dirname [info script]] settings.tcl]
set def $::env(DEF)
set spef $::env(SPEF)

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { read_lef $lef }
read_def $def

# via resistance
# The technology LEF gives the cut layers none, so vias would extract as shorts. Each takes the platform's
# resistance for its layer (setRC.tcl, in kilohms), as in the sign-off's extraction.
set channel [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
set vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
close $channel
if {![llength $vias]} { error "setRC.tcl gives no via resistance" }
foreach {line layer kilohms} $vias {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
puts "extract: [llength [[ord::get_db_block] getNets]] nets of $def in $spef"
