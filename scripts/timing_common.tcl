# ==============================================================================
# timing_common.tcl : inputs, Liberty and verdict for the timing checks
# ==============================================================================

set check_failures {}

proc fail { reason } {
  lappend ::check_failures $reason
}

# Last line is "<name>: PASS" or "<name>: FAIL <reasons>"
proc finish { name } {
  if { [llength $::check_failures] > 0 } {
    puts "$name: FAIL [join $::check_failures {; }]"
    exit 1
  }
  puts "$name: PASS"
  exit 0
}

# A missing input ends the check at once
proc input { name variable { default "" } } {
  if { [info exists ::env($variable)] && $::env($variable) != "" } {
    set value $::env($variable)
  } else {
    set value $default
  }
  if { $value == "" } {
    fail "$variable is not set"
    finish $name
  }
  return $value
}

proc input_files { name variable { default "" } } {
  set files [input $name $variable $default]
  foreach file $files {
    if { ![file readable $file] } {
      fail "missing input $file ($variable)"
    }
  }
  if { [llength $::check_failures] > 0 } {
    finish $name
  }
  return $files
}

# ==============================================================================
# Liberty
# ==============================================================================

# Standard cells of one corner at all three thresholds, and the SRAM macros,
# which have a typical view only. At FF the kit has a second release of the
# SIMPLE library (250407), which ORFS does not read, so it is left out here too.
proc corner_libs { corner } {
  set dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set process [dict get {slow SS fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach file [lsort [glob $dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*]] {
      if { ![string match *250407* $file] } {
        lappend files $file
      }
    }
  }
  foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    lappend files $dir/$macro.lib
  }
  return $files
}

proc read_libs { files } {
  suppress_msg 1212
  foreach file $files {
    read_liberty $file
  }
}

# The kit's clock gates put the condition ENA + !ENA * SE on their falling
# CLK to GCLK arc. With scan_en held at 1 the condition is always true, so the
# timer disables the gate's unconditioned arc, the only one with the rising
# edge, and no flop behind a gate is timed in shift. Read a copy without the
# condition, as sign-off does. Returns the files to read.
proc mend_clock_gates { files folder } {
  set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set mended {}
  foreach file $files {
    set channel [open $file]
    if { [file extension $file] == ".gz" } {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    if { [regsub -all $pattern $text {\1} text] == 0 } {
      lappend mended $file
      continue
    }

    # Sessions may run side by side, so each writes its own file first
    file mkdir $folder
    set copy [file join $folder [regsub {\.gz$} [file tail $file] {}]]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    lappend mended $copy
  }
  return $mended
}

# ==============================================================================
# Flat design
# ==============================================================================

# The tile netlist with every u_laneN linked to the lane netlist, each level
# with its own SPEF. Returns a note on the parasitics for the report.
proc read_flat_design { tile_netlist lane_netlist tile_spef lane_spef } {
  read_verilog $lane_netlist
  read_verilog $tile_netlist
  link_design npe_tile

  set lanes [get_cells -quiet u_lane*]
  if { [llength $lanes] != 8 } {
    fail "[llength $lanes] lane instances linked, 8 expected"
  }
  read_spef $tile_spef
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
  return [parasitics_note [list $tile_spef $lane_spef]]
}

# Estimated SPEF is written by write_estimates.tcl under a name that says so
proc parasitics_note { files } {
  foreach file $files {
    if { [string match *estimate* [file tail $file]] } {
      return "placement estimates ([join $files {, }])"
    }
  }
  return "extracted SPEF ([join $files {, }])"
}

# ==============================================================================
# Clock arrivals
# ==============================================================================

# The worst slack query makes the timer find every arrival, which the path
# iterators below read
proc propagate_clocks { } {
  set_propagated_clock [all_clocks]
  sta::worst_slack_cmd max
}

# Early (min) or late (max) arrival of a clock at a pin for one transition
# there, less the time of the source edge that caused it, in ps; empty where
# the clock does not reach
proc clock_latency { pin clock transition side } {
  set vertex [lindex [$pin vertices] 0]
  set found ""
  set paths [$vertex path_iterator $transition $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name mark] || $name != $clock } {
      continue
    }
    set source_edge [expr { $mark == "^" ? "rise" : "fall" }]
    set time [sta::time_sta_ui [expr { [$path arrival] - [[sta::find_clock $clock] time $source_edge] }]]
    if { $found == "" } {
      set found $time
    } elseif { $side == "max" } {
      set found [expr { max($found, $time) }]
    } else {
      set found [expr { min($found, $time) }]
    }
  }
  $paths finish
  return $found
}
