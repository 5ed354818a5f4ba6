# Bad input: every buffer of the core clock's tree swapped for its RVT twin, which adds
# insertion delay at every register. Nets and routes stay as they are.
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
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "no clk port" }

# every buffer of the tree, through the clock gates
set nets [list [$port getNet]]
set swapped 0
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match BUF* $cell]} {
      if {![$inst swapMaster [slow_twin $inst]]} { error "[$inst getName] cannot take its RVT twin" }
      incr swapped
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $cell] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
}
if {!$swapped} { error "no buffer in the tree of clk" }
puts "$swapped clock buffers swapped for RVT"
write_db $::env(FAULT_OUT)
