# Bad input: the clock buffers above one core-clock register swapped for their RVT twins,
# which makes skew. Nets and routes stay as they are.
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# The RVT twin has the same footprint and pins, so the routed wires still meet them.
proc slow_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $name -> base]} { error "[$inst getName] ($name) has no faster Vt to leave" }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if {$twin eq "NULL"} { error "no RVT twin of $name" }
  return $twin
}

# the port at the root of a clock net, through buffers and clock gates
proc clock_root {net depth} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  if {$depth == 0} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach input {A CLK} {
      set from [[$iterm getInst] findITerm $input]
      if {$from ne "NULL" && [$from getNet] ne "NULL"} { return [clock_root [$from getNet] [expr {$depth - 1}]] }
    }
  }
  return ""
}

# Every buffer from the register up to the port is swapped, so that its branch arrives late.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_root $net 40] ne "clk"} continue
  set swapped {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL"} break
    set cell [[$driver getMaster] getName]
    set input [$driver findITerm [expr {[string match ICG* $cell] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { error "[$driver getName] ($cell) on the clock path has no A or CLK pin" }
    if {[string match BUF* $cell]} {
      if {![$driver swapMaster [slow_twin $driver]]} { error "[$driver getName] cannot take its RVT twin" }
      lappend swapped "[$driver getName] ($cell)"
    }
    set net [$input getNet]
  }
  if {![llength $swapped]} continue
  puts "above [$inst getName]: [join $swapped {, }] swapped for RVT"
  write_db $::env(FAULT_OUT)
  exit 0
}
error "no register on clk behind a clock buffer"
