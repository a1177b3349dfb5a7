# Hand-off port classes and budgets

# Name the check's inputs
# The views of both revisions carry the design's name, and a hand-off folder carries the level's name.
proc handoff_inputs {} {
  set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "penticton_ecc"}]
  set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/$level/views"}]
  set views [string trimright $views /]
  set default_cell [expr {[file tail $views] eq "views" ? "penticton_ecc" : $level}]
  set cell [expr {[info exists ::env(CELL)] ? $::env(CELL) : $default_cell}]
  set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/$level/6_final.odb"}]
  return [dict create level $level views $views cell $cell database $database]
}

# Clock uncertainty of both clocks, in ps
set uncertainty_setup 25.0
set uncertainty_hold 8.0

# Class a port by its name
# Returns class, clock and maximum external delay in ps. The data budgets are the specification's, the scan
# ports get half of their chain's clock period as the functional constraints give them, and the scan enable is
# held at 0 in the functional mode. Test mode is a constant in every mode and has no budget. Chain 15 holds the
# reg_clk registers.
proc port_class {name} {
  switch -regexp -matchvar match -- $name {
    {^(clk|reg_clk)$} { return [list clock {} {}] }
    {^rst_n$} { return [list reset clk {}] }
    {^reg_rst_n$} { return [list reset reg_clk {}] }
    {^scan_en$} { return [list test clk 454.5] }
    {^test_mode$} { return [list constant {} {}] }
    {^scan_(in|out)\[15\]$} { return [list scan reg_clk 5000.0] }
    {^scan_(in|out)\[([0-9]|1[0-4])\]$} { return [list scan clk 454.5] }
    {^dfi_} { return [list data clk 320.0] }
    {^fab_} { return [list data clk 450.0] }
    {^sch_} { return [list data clk 410.0] }
    {^reg_} { return [list data reg_clk 4000.0] }
  }
  return [list unknown {} {}]
}

# Read the top module's ports from a netlist
# Returns a dict with the bit names mapped to their direction and the buses mapped to msb, lsb and
# direction. Reading stops at the first wire or instance, and any other line among the declarations is an
# error, so a netlist that this reader does not understand fails rather than giving a short list.
proc netlist_ports {netlist module} {
  set source [open $netlist]
  set number 0
  set header {}
  set state search
  set bits [dict create]
  set buses [dict create]
  while {[gets $source line] >= 0} {
    incr number
    set text [string trim $line]
    if {$state eq "search"} {
      if {[regexp "^module\\s+[string map {\\ \\\\} $module]\\s*\\((.*)$" $text -> rest]} {
        set state header
        set text $rest
      } else {
        continue
      }
    }
    if {$state eq "header"} {
      set done [regexp {^(.*)\);$} $text -> text]
      foreach name [split $text ,] {
        set name [string trim $name]
        if {$name eq ""} continue
        if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $name]} {
          close $source
          error "$netlist line $number: unparsed port name '$name'"
        }
        lappend header $name
      }
      if {$done} {
        set state declarations
      }
      continue
    }
    if {$text eq ""} continue
    if {[regexp {^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*);$} $text -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set bits $name $direction
      } else {
        dict set buses $name [list $msb $lsb $direction]
        set step [expr {$msb >= $lsb ? -1 : 1}]
        for {set index $msb} {$index != $lsb + $step} {incr index $step} {
          dict set bits "$name\[$index\]" $direction
        }
      }
      lappend declared $name
      continue
    }
    if {[regexp {^(wire\s|endmodule$|[A-Za-z_][A-Za-z0-9_$]*\s+\S+\s*\()} $text]} {
      break
    }
    close $source
    error "$netlist line $number: unparsed line '$text'"
  }
  close $source
  if {$state eq "search"} {
    error "$netlist defines no module $module"
  }
  if {$state eq "header"} {
    error "$netlist: the port list of $module does not end"
  }
  if {![info exists declared] || [lsort $declared] ne [lsort $header]} {
    error "$netlist: the port list of $module and its declarations differ"
  }
  return [dict create bits $bits buses $buses names $declared]
}
