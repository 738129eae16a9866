# The project's SDC of one mode, read by the open timer with the level's final netlist, parasitics
# and Liberty alone, and written out with every latency reference and port budget resolved. The
# reference register is then one that this timer clocks in the mode at hand: in shift mode it passes
# no edge through a clock gate whose test enable is held at 1, and a reference behind one would leave
# every port untimed.
source [file join [file dirname [info script]] alone_design.tcl]

read_spef [require ALONE_SPEF]
set ::clock_tree_built 1
read_sdc [require ALONE_SDC]

# The top's file also carries the part that holds only flat (ALONE_FLAT_SDC), since the chip reads it
# flat. Its lines name the partitions' SRAMs, whose Liberty the session loads with no instance placed.
# A message while it is read stops the run, because the line would be left out of the file.
if {[info exists ::env(ALONE_FLAT_SDC)]} {
  with_output_to_variable messages [list read_sdc $::env(ALONE_FLAT_SDC)]
  if {[string trim $messages] ne ""} {
    error "$::env(ALONE_FLAT_SDC): $messages"
  }
}

write_sdc -no_timestamp [require ALONE_OUT]

# The timer writes the derates of the SRAMs of several libraries in an order that differs from run to
# run, so the top's file has each run of those lines sorted where it stands.
if {[info exists ::env(ALONE_FLAT_SDC)]} {
  set file [open $::env(ALONE_OUT)]
  set lines [split [read $file] "\n"]
  close $file
  set ordered {}
  set derates {}
  foreach line $lines {
    if {[string match {set_timing_derate * \[get_lib_cells *} $line]} {
      lappend derates $line
      continue
    }
    lappend ordered {*}[lsort $derates] $line
    set derates {}
  }
  lappend ordered {*}[lsort $derates]
  set file [open $::env(ALONE_OUT) w]
  puts -nonewline $file [join $ordered "\n"]
  close $file
}
