# --------------------------------------------------------------------
# scan_chain_broken.tcl
# Bad input: one scan data pin of chain 5 left open
# --------------------------------------------------------------------

read_db $::env(CASE_SOURCE_DB)
set block [ord::get_db_block]

# The port may reach its first flip-flop through an input buffer.
set net [[$block findBTerm "scan_in\[5\]"] getNet]
set flop ""
while {$flop eq ""} {
  set buffer ""
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      set flop [$iterm getInst]
    } elseif {$pin eq "A"} {
      set buffer [$iterm getInst]
    }
  }
  if {$flop eq ""} {
    set net [[$buffer findITerm X] getNet]
  }
}
set next [[$flop findITerm Q] getNet]
foreach iterm [$next getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    puts "opened [$iterm getInst] SCD"
    break
  }
}
write_db $::env(CASE_DB)
