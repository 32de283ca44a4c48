# Power of one routed level on its workload, per instance, at TT and SS

set level $::env(LEVEL)
set kit $::env(KIT_DIR)
set out $::env(POWER_DIR)
file mkdir $out

# Cells of both corners
# The kit's lists name the cells under the build they were made in, so each
# file is taken from this kit's own lib folder.
define_corners TT SS
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
set libraries {}
foreach corner {TT SS} {
  set handle [open $kit/lib_$corner.list]
  foreach lib [split [string trim [read $handle]] "\n"] {
    set path $kit/lib/[file tail $lib]
    read_liberty -corner $corner $path
    lappend libraries $corner $path
  }
  close $handle
  foreach lib $block_libs {
    set path [string map [list _TT. _$corner.] $lib]
    read_liberty -corner $corner $path
    lappend libraries $corner $path
  }
}

read_db $::env(DB_FILE)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)

# Parasitics
# An empty SPEF_FILE has the level extracted here with the kit's rules.
set spef $::env(SPEF_FILE)
if {$spef eq ""} {
  extract_parasitics -ext_model_file $kit/rcx_patterns.rules
  set spef $out/extracted.spef
  write_spef $spef
}
read_spef $spef
set_cmd_units -time ns

# Workload activity
# Lines of the form: set "::so::activity(NAME)" {DENSITY DUTY}, with density
# in transitions a second and '.' between hierarchy levels and before the pin.
set handle [open $::env(ACTIVITY_FILE)]
set line_number 0
set entries 0
while {[gets $handle line] >= 0} {
  incr line_number
  if {![string match {set "::so::activity(*} $line]} continue
  if {![regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]
      || ![string is double -strict $density] || ![string is double -strict $duty]
      || $density < 0 || $duty < 0 || $duty > 1} {
    error "power-report: $::env(ACTIVITY_FILE) line $line_number is cut or unreadable: [string range $line 0 100]"
  }
  set activity([subst -nocommands -novariables $name]) [list $density $duty]
  incr entries
}
close $handle
if {$entries == 0} {
  error "power-report: no activity line in $::env(ACTIVITY_FILE)"
}

# Ports, then pins, each group of equal values in one command
set port_groups [dict create]
set matched_ports 0
set output_ports 0
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {![info exists activity($name)]} continue
  set used($name) 1
  incr matched_ports
  if {[get_property $port direction] eq "input"} {
    dict lappend port_groups $activity($name) $port
  } else {
    incr output_ports
  }
}
dict for {values ports} $port_groups {
  lassign $values density duty
  set_power_activity -input_ports $ports -density [expr {$density * 1e-9}] -duty $duty
}

set pin_groups [dict create]
set matched_pins 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists activity($name)]} continue
  set used($name) 1
  incr matched_pins
  dict lappend pin_groups $activity($name) $pin
}
dict for {values pins} $pin_groups {
  lassign $values density duty
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
}
set unmatched [expr {$entries - [array size used]}]

# Annotation
# Every signal pin of a cell with a timing model counts. Pins on a clock
# network keep the activity that the tool works out from the clock, which
# must agree with the workload's to 1%.
set pin_count 0
set annotated 0
set source_other 0
set unannotated [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pin_count
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists used($name)]} {
      incr annotated
      lassign [get_property $pin activity] density duty source
      if {$source eq "clock"} {
        set wanted [lindex $activity($name) 0]
        if {abs($density - $wanted) > 0.01 * max($wanted, 1.0)} {
          incr source_other
        }
      } elseif {$source ne "user"} {
        incr source_other
      }
    } else {
      puts $unannotated $name
    }
  }
}
close $unannotated

# The tool's own totals
report_power -scene TT -digits 6 -format json > $out/tool_TT.json
report_power -scene SS -digits 6 -format json > $out/tool_SS.json
report_power -scene TT -digits 4

# Instances
# Physical cells without a timing model are counted by master, and every
# other leaf instance gets a line. A clock gate is a cell with a clock pin
# that is no register's clock.
set master_types [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    dict set master_types [$master getName] [$master getType]
  }
}
foreach inst [all_registers -cells] {
  set is_register($inst) 1
}
set physical [dict create]
set rows {}
set modeled {}
set registers {}
set leaf_count 0
foreach inst [sta::network_leaf_instances] {
  incr leaf_count
  set master [get_property $inst ref_name]
  set type [dict get $master_types $master]
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
      dict incr physical "$master\t$type"
      continue
    }
    lappend rows [list $inst $master $type 0 {0 0 0 0 0} 0 0]
    continue
  }
  set memory [get_property $cell is_memory]
  set register [expr {[info exists is_register($inst)] && !$memory}]
  set gate_clock 0
  set clocked 0
  set drives_function 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] eq "output"} {
      if {[llength [get_property $pin clocks]] > 0} {
        set clocked 1
      }
      set net [$pin net]
      if {$net ne "NULL" && ![string match spare_* [get_full_name $net]]} {
        set drives_function 1
      }
    } elseif {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      set gate_clock 1
    }
  }
  set flags [list $register [expr {$gate_clock && !$register && !$memory}] [get_property $cell is_buffer] \
    [get_property $cell is_inverter] $memory]
  if {$register} {
    lappend registers $inst
  }
  lappend modeled $inst
  lappend rows [list $inst $master $type 1 $flags $clocked $drives_function]
}

# Power of each cell, one corner at a time: a change of corner between
# two cells has the tool work the whole design out again.
foreach corner {TT SS} {
  set scene [sta::find_scene $corner]
  foreach inst $modeled {
    dict set power $inst $corner [lrange [sta::instance_power $inst $scene] 0 2]
  }
}

# Register clock pins
# A second pass with every other pin of the registers held still (no
# transitions, the same duty) leaves the internal power that the clock pin
# draws. Done last, since it changes the workload.
set still_groups [dict create]
foreach inst $registers {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [get_property $pin is_register_clock]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
      set duty [lindex $activity($name) 1]
    } else {
      set duty [lindex [get_property $pin activity] 1]
    }
    dict lappend still_groups $duty $pin
  }
}
dict for {duty members} $still_groups {
  set_power_activity -pins $members -density 0 -duty $duty
}
set scene [sta::find_scene TT]
foreach inst $registers {
  dict set power $inst clock_pin [lindex [sta::instance_power $inst $scene] 0]
}

# Outputs
set table [open $out/instances.tsv w]
puts $table [join {instance master type timing_model register clock_gate buffer inverter memory clock_output
  drives_function tt_internal_w tt_switching_w tt_leakage_w ss_internal_w ss_switching_w ss_leakage_w
  tt_clock_pin_internal_w} \t]
set none {0 0 0}
foreach row $rows {
  lassign $row inst master type model flags clocked drives
  set tt [expr {$model ? [dict get $power $inst TT] : $none}]
  set ss [expr {$model ? [dict get $power $inst SS] : $none}]
  set pin_internal [expr {[dict exists $power $inst clock_pin] ? [dict get $power $inst clock_pin] : 0}]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $master $type $model {*}$flags $clocked $drives \
    {*}$tt {*}$ss $pin_internal] \t]
}
close $table

set table [open $out/physical.tsv w]
puts $table "master\ttype\tcount"
dict for {key count} $physical {
  puts $table "$key\t$count"
}
close $table

set summary [open $out/run.tsv w]
foreach {key value} [list \
  level $level \
  database $::env(DB_FILE) \
  parasitics $spef \
  extraction_rules $kit/rcx_patterns.rules \
  parasitics_source [expr {$::env(SPEF_FILE) eq "" ? "extracted with $kit/rcx_patterns.rules" : "read"}] \
  constraints $::env(SDC_FILE) \
  mode func \
  activity $::env(ACTIVITY_FILE) \
  activity_entries $entries \
  activity_unmatched $unmatched \
  activity_ports $matched_ports \
  activity_output_ports $output_ports \
  activity_pins $matched_pins \
  pins $pin_count \
  pins_annotated $annotated \
  pins_source_other $source_other \
  leaf_instances $leaf_count \
  database_instances [llength [[ord::get_db_block] getInsts]] \
  instance_rows [llength $rows] \
  registers [llength $registers]] {
  puts $summary "$key\t$value"
}
foreach {corner path} $libraries {
  puts $summary "library_$corner\t$path"
}
close $summary
puts "power-report: $level written to $out"
