# Cells of the clock network of a database
#
# Walks forward from the clk port: every cell that a clock net reaches is a cell of the clock network, and its output
# nets are clock nets in turn, until the walk stops at a flip-flop's CLK pin or a macro pin. The list therefore holds
# every cell that drives a clock net: the root and tree buffers, the clock gates and their early copies, and any
# other cell on a clock net. The walk fails where a clock net reaches a flip-flop other than at its CLK pin, or where
# it finds no register.
#
# Environment: CLOCK_CELLS_DB, the database; CLOCK_CELLS_OUT, the list to write, one line per cell: name and master.

proc fail {message} {
  puts "clock_cells: $message"
  puts "clock_cells: FAIL"
  exit 1
}

foreach name {CLOCK_CELLS_DB CLOCK_CELLS_OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set database $::env(CLOCK_CELLS_DB)
if {![file exists $database]} {
  fail "missing $database"
}
read_db $database
set block [ord::get_db_block]

set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "$database has no connected clk port"
}

set cells {}
set sinks 0
set seen [dict create [[$port getNet] getName] 1]
set nets [list [$port getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr sinks
      continue
    }
    if {[regexp {^sky130_fd_sc_hd__s?df} [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        fail "clock net [$net getName] reaches [$inst getName]/[[$iterm getMTerm] getName], a data pin of a flip-flop"
      }
      incr sinks
      continue
    }
    dict set cells [$inst getName] [$master getName]
    foreach output [$inst getITerms] {
      set next [$output getNet]
      if {![$output isOutputSignal] || $next eq "NULL" || [dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend nets $next
    }
  }
}
if {$sinks == 0 || [dict size $cells] == 0} {
  fail "the walk from clk found [dict size $cells] cells and $sinks register and macro clock pins"
}

set out [open $::env(CLOCK_CELLS_OUT) w]
puts $out "# cells of the clock network of $database, written by scripts/clock_cells.tcl: name and master"
foreach name [lsort -dictionary [dict keys $cells]] {
  puts $out "$name [dict get $cells $name]"
}
close $out
puts "clock_cells: [dict size $cells] cells on [dict size $seen] clock nets reach $sinks register and macro clock pins\
  in $database"
