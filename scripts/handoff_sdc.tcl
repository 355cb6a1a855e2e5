# ============================================================================
# handoff_sdc.tcl: self-contained constraints of the routed block
# ============================================================================

source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_FOLDER)
file mkdir $folder

# The final layout, or an ECO's
set layout [expr {[info exists ::env(VIEW_LAYOUT)] ? $::env(VIEW_LAYOUT) : "$build/final"}]
read_db $layout/$design.odb

if {$corner eq "slow"} {
  set libs $slow_libs
  set corner_name SS
} elseif {$corner eq "fast"} {
  # The older FF view of the RVT simple cells, as in the layout and sign-off
  set libs [concat [lsearch -all -inline -not [kit_libs FF] *_250407.lib.gz] $macro_libs]
  set corner_name FF
} else {
  error "handoff: unknown corner $corner"
}
foreach lib $libs {
  read_liberty $lib
}
read_spef $layout/$design.spef

# Settings of the layout tool that make it time gates as a parent's timer does
if {[info exists ::env(VIEW_TIMING_HOOK)]} {
  source $::env(VIEW_TIMING_HOOK)
}

# The functional mode as sign-off reads it, driving cells included
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Constraints as the session holds them
# ============================================================================

# write_sdc resolves the reference pin that the budgets count from. Its
# lines are read back in a safe interpreter, in which every SDC command
# only records its words and any other command is an error.
write_sdc -no_timestamp -digits 4 $folder/session.sdc

set reader [interp create -safe]
foreach kind {ports pins clocks lib_cells} {
  $reader eval [list proc get_$kind {names} "list $kind {*}\$names"]
}
set recorded {}
proc record {command args} {
  global recorded
  lappend recorded [list $command $args]
}
foreach command {
  current_design create_clock set_clock_uncertainty set_propagated_clock
  set_case_analysis set_timing_derate set_driving_cell set_load
  set_input_delay set_output_delay
} {
  $reader alias $command record $command
}
$reader invokehidden source $folder/session.sdc
interp delete $reader

# ---- Words back to SDC -------------------------------------------------------

proc sdc_word {word} {
  if {[llength $word] > 1 && [lindex $word 0] in {ports pins clocks lib_cells}} {
    return "\[get_[lindex $word 0] {[join [lrange $word 1 end]]}\]"
  }
  if {[string is double -strict $word]} {
    return [format %g $word]
  }
  return [list $word]
}

proc sdc_line {command words} {
  join [concat [list $command] [lmap word $words { sdc_word $word }]]
}

# ============================================================================
# Reference arrival
# ============================================================================

# Each port delay names the register nearest the mean clock arrival as its
# reference. The timer adds that register's late arrival to an input's
# -max delay and its early arrival to the -min delay, and subtracts the
# early one from an output's -max delay and the late one from its -min.
set references {}
foreach entry $recorded {
  lassign $entry command words
  set at [lsearch -exact $words -reference_pin]
  if {$at >= 0} {
    dict set references [lindex $words $at+1 1] 1
  }
}
if {[dict size $references] != 1} {
  error "handoff: expected one reference register, found [dict size $references]"
}
set reference [lindex [dict keys $references] 0]

with_output_to_variable text {
  report_arrival -digits 4 [get_pins $reference]
}
if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
  error "handoff: cannot read the clock arrival at $reference:\n$text"
}
set mean [mean_clock_arrival clk]

# ============================================================================
# Commands by kind
# ============================================================================

# The interface of a port is its name up to the first underscore
proc interface {port} {
  regsub {_.*} $port {} name
  return $name
}

set kept        {}
set delays      {}
set environment {}
set external    {}
foreach entry $recorded {
  lassign $entry command words
  switch -- $command {
    current_design {}
    create_clock {
      dict lappend kept clock [sdc_line $command $words]
      set period [lindex $words [lsearch -exact $words -period]+1]
    }
    set_propagated_clock {
      dict lappend kept clock [sdc_line $command $words]
    }
    set_clock_uncertainty {
      dict lappend kept clock [sdc_line $command $words]
      set side [string range [lindex $words 0] 1 end]
      set uncertainty($side) [lindex $words 1]
    }
    set_case_analysis {
      dict lappend kept mode [sdc_line $command $words]
    }
    set_timing_derate {
      dict lappend kept derate [sdc_line $command $words]
      set objects [lsearch -all -inline -regexp $words {^(lib_cells|cells|nets) }]
      set kinds   [lsearch -all -inline -regexp $words {^-(cell|net)_(delay|check)$}]
      if {![llength $objects] && ($kinds eq "" || "-cell_delay" in $kinds)} {
        set side [expr {"-late" in $words ? "late" : "early"}]
        set derate($side) [lindex $words end]
      }
    }
    set_driving_cell - set_load {
      set ports [lrange [lindex $words end] 1 end]
      set settings [lrange $words 0 end-1]
      foreach port $ports {
        dict lappend environment [list $command $settings] $port
      }
    }
    set_input_delay - set_output_delay {
      set value [lindex $words 0]
      set side  [expr {"-max" in $words ? "max" : "min"}]
      set ports [lrange [lindex $words end] 1 end]
      if {[lsearch -exact $words -reference_pin] < 0} {
        error "handoff: $command on $ports has no reference register"
      }
      set direction [expr {$command eq "set_input_delay" ? "in" : "out"}]
      if {$direction eq "in"} {
        set plain [expr {$value + ($side eq "max" ? $late : $early)}]
      } else {
        set plain [expr {$value - ($side eq "max" ? $early : $late)}]
      }
      foreach port $ports {
        set name [interface $port]
        dict lappend delays [list $name $command $side [format %.3f $plain]] $port
        if {[dict exists $external $name $direction $side]
            && [dict get $external $name $direction $side] != $value} {
          error "handoff: ${name}_* has more than one $side $direction delay"
        }
        dict set external $name $direction $side $value
      }
    }
    default {
      error "handoff: no rule for $command"
    }
  }
}

# ---- Clock pin -------------------------------------------------------------

# A timing model counts from the clock pin, behind the closing driver. The
# worst setup path shows the pin's late arrival on its launching clock path
# and the early one on its capturing path.
with_output_to_variable text {
  report_checks -path_delay max -format full_clock_expanded -digits 4
}
set pin_arrivals [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+) \^ clk \(in\)} $text]
if {[llength $pin_arrivals] != 4} {
  error "handoff: cannot read the arrivals at the clock pin:\n$text"
}
set pin_late  [lindex $pin_arrivals 1]
set pin_early [expr {[lindex $pin_arrivals 3] - $period}]

# ---- Port lists --------------------------------------------------------------

# A bus whose every bit is in the list is written as name[*]
proc port_list {ports} {
  set buses {}
  set single {}
  foreach port $ports {
    if {[regexp {^(.*)\[\d+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    } else {
      lappend single $port
    }
  }
  dict for {bus bits} $buses {
    set pattern "$bus\[*\]"
    if {[llength $bits] == [llength [get_ports $pattern]]} {
      lappend single "$bus\[*\]"
    } else {
      lappend single {*}$bits
    }
  }
  return "\[get_ports {[join [lsort -dictionary $single]]}\]"
}

# ============================================================================
# Hand-off constraints
# ============================================================================

set sdc_file $folder/${design}_[string tolower $corner_name].sdc
set file [open $sdc_file w]
puts $file "# Generated by scripts/handoff_sdc.tcl (make views) from the final layout of $design; do not edit"
puts $file "# $design hand-off constraints, $corner_name corner, functional mode; times in ps, loads in fF"
puts $file "#"
puts $file "# Port delays count from the clock arrival at $reference,"
puts $file [format "# the register nearest the mean arrival of %.1f ps: late %.3f ps, early %.3f ps." $mean $late $early]
puts $file "# Inputs add the late arrival to -max and the early one to -min; outputs subtract"
puts $file "# the early arrival from -max and the late one from -min."

puts $file "\n# ---- Clock [string repeat - 66]\n"
puts $file [join [dict get $kept clock] \n]
if {[dict exists $kept mode]} {
  puts $file "\n# ---- Mode [string repeat - 67]\n"
  puts $file [join [dict get $kept mode] \n]
}
puts $file "\n# ---- Derates [string repeat - 64]\n"
puts $file [join [dict get $kept derate] \n]

puts $file "\n# ---- Drivers and loads [string repeat - 55]\n"
puts $file "# The drivers stand for the conditions the block was closed under; a parent"
puts $file "# that times the block with its own drivers leaves them out."
dict for {key ports} $environment {
  lassign $key command settings
  puts $file "[sdc_line $command $settings] [port_list $ports]"
}

set names [lsort -unique [lmap key [dict keys $delays] { lindex $key 0 }]]
foreach name $names {
  puts $file "\n# ---- ${name}_* [string repeat - [expr {70 - [string length $name]}]]\n"
  foreach command {set_input_delay set_output_delay} {
    foreach side {max min} {
      dict for {key ports} $delays {
        lassign $key interface_name key_command key_side value
        if {$interface_name ne $name || $key_command ne $command || $key_side ne $side} continue
        puts $file [format "%-16s -clock clk -%s %9s %s" $command $side $value [port_list $ports]]
      }
    }
  }
}
close $file

# ============================================================================
# Figures of the layout
# ============================================================================

# The budget and timing-model checks read these with the slacks below
set timing_file $folder/timing.tsv
set file [open $timing_file w]
puts $file "# Generated by scripts/handoff_sdc.tcl (make views) from the final layout of $design"
puts $file "corner\t$corner_name"
puts $file "period\t$period"
puts $file "uncertainty/setup\t$uncertainty(setup)"
puts $file "uncertainty/hold\t$uncertainty(hold)"
puts $file [format "arrival/mean\t%.4f" $mean]
puts $file "arrival/early\t$early\t$reference"
puts $file "arrival/late\t$late\t$reference"
puts $file [format "arrival/clk/early\t%.4f" $pin_early]
puts $file [format "arrival/clk/late\t%.4f" $pin_late]
puts $file "derate/early\t$derate(early)"
puts $file "derate/late\t$derate(late)"
dict for {name directions} $external {
  dict for {direction sides} $directions {
    dict for {side value} $sides {
      puts $file "external/$name/$direction/$side\t$value"
    }
  }
}

# Slews at the pins under the closing drivers and loads, where the
# timing model's tables are read
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set name [get_property $port full_name]
  puts $file [format "slew/%s/max\t%.3f" $name [get_property $port slew_max]]
  puts $file [format "slew/%s/min\t%.3f" $name [get_property $port slew_min]]
}
foreach {command settings} [join [dict keys $environment]] {
  if {$command eq "set_load"} {
    puts $file "load\t[lindex $settings end]"
  }
}
close $file

source scripts/port_timing.tcl
