# Path exceptions and timed paths at the SRAM macro pins, in one mode

set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)

# Libraries, slow corner
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    error "Liberty $library cannot be read"
  }
  read_liberty $library
}

# Layout and constraints
foreach name {ODB SDC} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || ![file readable $::env($name)]} {
    error "$name [expr {[info exists ::env($name)] ? $::env($name) : {is not set and}}] cannot be read"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
unset -nocomplain ::env(LEVELGEN_ALL_MODES)
read_sdc $::env(SDC)

set core_clock [get_clocks -quiet clk]
if {![llength $core_clock]} {
  error "$::env(SDC) creates no clock clk"
}
set period [$core_clock period]

# Macro pins
set macros {}
set macro_inputs {}
set macro_outputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  lappend macros $cell
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      dict set clock_pins [[$iterm getMTerm] getName] 1
    }
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]
        || [dict exists $clock_pins [get_property $pin lib_pin_name]]} {
      continue
    }
    switch [get_property $pin direction] {
      input {
        lappend macro_inputs $pin
      }
      output {
        lappend macro_outputs $pin
      }
    }
  }
}
if {![llength $macros] || ![llength $macro_inputs] || ![llength $macro_outputs]} {
  error "$::env(ODB) has [llength $macros] macros with [llength $macro_inputs] input and\
    [llength $macro_outputs] output pins"
}

proc names {objects} {
  set found {}
  foreach object $objects {
    dict set found [get_full_name $object] 1
  }
  return $found
}
set input_names [names $macro_inputs]
set output_names [names $macro_outputs]

# Startpoints allowed to have no path
# In func each select register is held at 0, which keeps its collar on the functional inputs, so
# the collar's BIST command registers, the controller's and the select itself time no macro pin.
# test_mode and scan_en are held at 0 by case analysis in func and bist. They only switch in scan
# shift, whose own mode times them at 10 ns.
set test_ports {test_mode scan_en}
set bist_only {u_mbist_controller.* *.bist_select* *.bist_op_q* *.bist_address_q* *.bist_background_q*
  *.bist_inverted_q*}

proc allowed_untimed {name} {
  if {$name in $::test_ports} {
    return "test port"
  }
  if {$::mode eq "func"} {
    foreach pattern $::bist_only {
      if {[string match $pattern $name]} {
        return "BIST only"
      }
    }
  }
  return ""
}

# Exceptions as the timer holds them
# The constraints are written back out and each exception is read in a namespace of its own, where
# its command only records the objects. The coverage below errs towards a match: a path exception
# counts when each of its lists reaches some macro pin, and clocks match every path.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing
  set_clock_groups}
namespace eval ::captured {}
set captured {}
foreach command $exception_commands {
  proc ::captured::$command {args} "lappend ::captured \[list $command \$args\]"
}

set written [file rootname $::env(REPORT)].written.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text ""
foreach line [split [read $stream] \n] {
  append text $line \n
  if {[string index $line end] eq "\\" || ![info complete $text]} {
    continue
  }
  regexp {^\s*([a-z_]*)} $text -> command
  if {$command in $exception_commands} {
    namespace eval ::captured $text
  }
  set text ""
}
close $stream
file delete $written

proc object_type {object} {
  sta::object_type $object
}

# Pins for the fan-in and fan-out searches, or "all" where a clock names every path
proc search_pins {objects} {
  set pins {}
  foreach object $objects {
    switch [object_type $object] {
      Pin - Port {
        lappend pins $object
      }
      Instance {
        lappend pins {*}[get_pins -of_objects $object]
      }
      Net {
        lappend pins {*}[get_pins -quiet -of_objects $object] {*}[get_ports -quiet -of_objects $object]
      }
      default {
        return all
      }
    }
  }
  return $pins
}

proc fanout_names {objects} {
  set pins [search_pins $objects]
  if {$pins eq "all"} {
    return all
  }
  names [concat $pins [get_fanout -from $pins -flat -trace_arcs all]]
}

proc fanin_names {objects} {
  set pins [search_pins $objects]
  if {$pins eq "all"} {
    return all
  }
  names [concat $pins [get_fanin -to $pins -flat -trace_arcs all]]
}

proc matching {candidates sets} {
  set found {}
  dict for {name -} $candidates {
    set all_match 1
    foreach set $sets {
      if {$set ne "all" && ![dict exists $set $name]} {
        set all_match 0
        break
      }
    }
    if {$all_match} {
      lappend found $name
    }
  }
  return $found
}

# Pins next to the macros, for disabled arcs and clock groups
proc near_names {} {
  if {![info exists ::near_pin_names]} {
    set ::near_pin_names [dict merge [names [get_fanin -to $::macro_inputs -flat -trace_arcs all]] \
      [names [get_fanout -from $::macro_outputs -flat -trace_arcs all]]]
  }
  return $::near_pin_names
}

proc near_clocks {} {
  set clocks {}
  foreach pin [get_fanin -to $::macro_inputs -flat -startpoints_only -trace_arcs all] {
    foreach clock [get_property $pin clocks] {
      dict set clocks [get_full_name $clock] 1
    }
  }
  foreach macro $::macros {
    foreach pin [get_pins -of_objects $macro] {
      foreach clock [get_property $pin clocks] {
        dict set clocks [get_full_name $clock] 1
      }
    }
  }
  return $clocks
}

set exception_rows {}
foreach entry $captured {
  lassign $entry command arguments
  set from {}
  set throughs {}
  set to {}
  set objects {}
  set clocks {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -glob -- $word {
      -from - -rise_from - -fall_from {
        lappend from {*}[lindex $arguments [incr index]]
      }
      -through - -rise_through - -fall_through {
        lappend throughs [lindex $arguments [incr index]]
      }
      -to - -rise_to - -fall_to {
        lappend to {*}[lindex $arguments [incr index]]
      }
      -group {
        lappend clocks {*}[lindex $arguments [incr index]]
      }
      -name - -comment {
        incr index
      }
      -* {
      }
      default {
        lappend objects {*}$word
      }
    }
  }

  set covered {}
  switch $command {
    set_clock_groups {
      set near_clocks [near_clocks]
      foreach clock $clocks {
        if {[dict exists $near_clocks [get_full_name $clock]]} {
          lappend covered "clock [get_full_name $clock]"
        }
      }
    }
    set_disable_timing {
      set near_pins [near_names]
      foreach object $objects {
        set type [object_type $object]
        if {$type ni {Pin Port Instance Net}} {
          lappend covered "library [get_full_name $object]"
          continue
        }
        dict for {name -} [names [search_pins [list $object]]] {
          if {[dict exists $near_pins $name]} {
            lappend covered $name
          }
        }
      }
    }
    default {
      # Paths that end at a macro input
      set sets [list [expr {[llength $from] ? [fanout_names $from] : "all"}]]
      foreach through $throughs {
        lappend sets [fanout_names $through]
      }
      if {[llength $to]} {
        set to_pins [search_pins $to]
        lappend sets [expr {$to_pins eq "all" ? "all" : [names $to_pins]}]
      }
      set covered [matching $::input_names $sets]

      # Paths that start at a macro output
      set sets {}
      if {[llength $from]} {
        set from_pins [search_pins $from]
        lappend sets [expr {$from_pins eq "all" ? "all" : [names $from_pins]}]
      }
      foreach through $throughs {
        lappend sets [fanin_names $through]
      }
      lappend sets [expr {[llength $to] ? [fanin_names $to] : "all"}]
      lappend covered {*}[matching $::output_names $sets]
    }
  }
  if {[llength $covered]} {
    lappend exception_rows [format "%-20s %6d  %s" $command [llength $covered] [lindex $covered 0]]
  }
}

# Timed paths from every startpoint
# Each register or port in the fan-in of a macro input needs a path to each pin that it reaches,
# captured by clk one period after its launch and without a path delay.
set startpoints {}
set start_objects {}
set tied_pins {}
set reached_pins {}
foreach pin $macro_inputs {
  foreach start [get_fanin -to $pin -flat -startpoints_only -trace_arcs all] {
    # A tie cell also starts the search, but holds its pin constant.
    if {[get_property $start is_register_clock]} {
      set name [get_full_name [get_property $start instance]]
    } elseif {[llength [get_ports -quiet [get_full_name $start]]]} {
      set name [get_full_name $start]
    } else {
      dict set tied_pins [get_full_name $pin] 1
      continue
    }
    dict set start_objects $name $start
    dict lappend startpoints $name $pin
    dict set reached_pins [get_full_name $pin] 1
  }
}
if {![dict size $startpoints]} {
  error "no register or port reaches a macro input"
}

set untimed_rows {}
set mistimed_rows {}
set allowed {}
set pair_count 0
set timed_pairs 0
dict for {name pins} $startpoints {
  set start [dict get $start_objects $name]
  incr pair_count [llength $pins]
  set timed {}
  set wrong {}
  foreach path [find_timing_paths -from $start -to $pins -path_delay max -group_path_count [llength $pins] \
      -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set capture [get_property $path endpoint_clock]
    set capture [expr {$capture eq "" ? "no clock" : [get_full_name $capture]}]
    set interval [$path target_clk_time]
    if {[$path is_path_delay] || ![$path is_check] || $capture ne "clk" || abs($interval - $period) > 1e-15} {
      set time [format %.1f [sta::time_sta_ui $interval]]
      dict set wrong $end "captured by $capture at $time ps[expr {[$path is_path_delay] ? ", path delay" : ""}]"
    } else {
      dict set timed $end 1
    }
  }
  incr timed_pairs [dict size $timed]
  set missing [expr {[llength $pins] - [dict size $timed] - [dict size $wrong]}]
  if {!$missing && ![dict size $wrong]} {
    continue
  }
  set reason [allowed_untimed $name]
  if {$reason ne ""} {
    dict incr allowed $reason
    continue
  }
  if {$missing} {
    foreach pin $pins {
      set pin_name [get_full_name $pin]
      if {![dict exists $timed $pin_name] && ![dict exists $wrong $pin_name]} {
        break
      }
    }
    lappend untimed_rows [format "%-50s %4d of %4d  %s" $name $missing [llength $pins] $pin_name]
  }
  dict for {end how} $wrong {
    lappend mistimed_rows [format "%-50s %s  %s" $name $end $how]
  }
}

# Report
set verdict [expr {[llength $exception_rows] || [llength $untimed_rows] || [llength $mistimed_rows] ? "FAIL" : "PASS"}]
set allowed_text [join [lmap {reason count} $allowed {format "%d %s" $count $reason}] ", "]
set tied_only 0
foreach name [dict keys $tied_pins] {
  if {![dict exists $reached_pins $name]} {
    incr tied_only
  }
}
set summary [format "%s: %s, %d exceptions at macro pins, %d of %d startpoints untimed and %d mistimed,\
  %d of %d pairs timed at clk into %d input pins of %d macros (%d more tied off), allowed untimed: %s" $mode $verdict \
  [llength $exception_rows] [llength $untimed_rows] [dict size $startpoints] [llength $mistimed_rows] \
  $timed_pairs $pair_count [dict size $reached_pins] [llength $macros] $tied_only \
  [expr {$allowed_text eq "" ? "none" : $allowed_text}]]

set part $::env(REPORT).part
set file [open $part w]
puts $file "SRAM macro pins in the $mode mode at the slow corner"
puts $file "database    $::env(ODB)"
puts $file "constraints $::env(SDC)"
puts $file ""
puts $file "Path exceptions at macro pins ([llength $exception_rows])"
puts $file [format "%-20s %6s  %s" command pins first]
if {[llength $exception_rows]} {
  puts $file [join $exception_rows \n]
}
puts $file ""
puts $file "Startpoints without a path to some macro pin they reach ([llength $untimed_rows])"
puts $file [format "%-50s %12s  %s" startpoint untimed first]
if {[llength $untimed_rows]} {
  puts $file [join $untimed_rows \n]
}
puts $file ""
puts $file "Paths not captured by clk in one period ([llength $mistimed_rows])"
if {[llength $mistimed_rows]} {
  puts $file [join $mistimed_rows \n]
}
puts $file ""
puts $file $summary
close $file
file rename -force $part $::env(REPORT)

puts $summary
if {$verdict ne "PASS"} {
  exit 1
}
