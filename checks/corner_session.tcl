set corners {slow fast}

proc give_up {message} {
  puts "ERROR $message"
  exit 1
}

# Each corner is timed in a session of its own with only its own libraries, because arrivals
# read in a session with both corners mix them. Started without CHECK_CORNER, a check runs
# itself once a corner and collects the numbers of each session's FIGURE line.
proc corner_figures {script name count} {
  set results {}
  foreach corner $::corners {
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec [info nameofexecutable] -threads 4 -no_init -no_splash -exit $script 2>@1} output]
    set figures {}
    set reason "the $corner corner gave no figures"
    foreach line [split $output "\n"] {
      if {[regexp "^($name|  )" $line]} {
        puts $line
      }
      if {[regexp {^FIGURE [a-z]+ (.*)$} $line - numbers]} {
        set figures $numbers
      }
      if {[regexp {^ERROR (.*)$} $line - message]} {
        set reason "$corner corner: $message"
      }
    }
    if {$status != 0 || [llength $figures] != $count} {
      puts "FAIL $name: $reason"
      exit 1
    }
    dict set results $corner $figures
  }
  return $results
}

# One corner: its libraries, the database with the test case if one is named, the mode's
# constraints with the clocks propagated, and sign-off's parasitics of that corner.
proc open_corner {name sdc} {
  set corner $::env(CHECK_CORNER)
  set database $::env(CHECK_DB)
  if {![file exists $database]} {
    give_up "no database $database"
  }
  set suffix [string toupper $corner]
  read_liberty $::env(LIB_STDCELL_$suffix)
  read_liberty $::env(LIB_IO_$suffix)
  foreach lib $::env(LIB_SRAM_$suffix) {
    read_liberty $lib
  }
  read_db $database
  if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    uplevel #0 [list source $::env(CHECK_CASE)]
  }

  # no tree means a group selector still drives its sinks directly
  for {set group 0} {$group < 4} {incr group} {
    set selector [get_pins -quiet u_core.u_clock_groups.u_mux$group.u_mux/X]
    if {[llength $selector] != 1} {
      give_up "no group clock selector u_mux$group in $database"
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $selector] -filter "direction == input"]]
    if {$loads > 16} {
      give_up "no clock tree in $database: the selector of group $group drives $loads pins"
    }
  }

  set ::clock_tree_built 1
  read_sdc $sdc

  # The parasitics are sign-off's extraction of this layout. The router's own extraction takes the
  # pin shapes of an unrouted pad net as wire (about 1.6 pF on a bond pad net) and has no corner scaling.
  set variable CHECK_SPEF_$suffix
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable names no parasitics for the $corner corner"
  }
  set spef $::env($variable)
  if {![file exists $spef]} {
    give_up "no parasitics $spef: run sign-off on this layout first, which writes them there"
  }
  if {[file mtime $spef] < [file mtime $database]} {
    give_up "the parasitics $spef are older than $database: run sign-off on this layout first"
  }
  read_spef $spef
  puts "$name $corner: parasitics from $spef"
  return $corner
}
